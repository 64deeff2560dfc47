# Hand-off views of the routed block

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set in_db $::env(IN_DB)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
set_thread_count 4

# Read the final database
read_db $in_db

# Read one corner only
# With several corners loaded, a timing model gets the slow corner's clock to
# output at every corner, which hides hold misses at the top level.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read constraints without the driving cell
# A timing model written with a driving cell counts that cell's delay into
# every arc, so the views session leaves it out.
set ::kse_no_driving_cell 1
set ::clock_tree_built 1
# The SPEF goes first: the port budgets take as reference the register
# nearest the mean clock arrival when the SDC is read, and sign-off chooses
# it on the extracted wires.
read_spef $::env(SPEF)
read_sdc $::env(SDC_FUNC)

# Write the timing model
write_timing_model -library_name kse_$corner $out_dir/kse_$corner.lib
puts "views: wrote $out_dir/kse_$corner.lib"

# Write the corner-free views once
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/kse.lef
  write_verilog $out_dir/kse.v
  write_sdc -no_timestamp $out_dir/kse.sdc
  puts "views: wrote kse.lef, kse.v and kse.sdc"
}
