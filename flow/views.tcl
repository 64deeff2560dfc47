# Hand-off constraints and netlist of the routed block

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
set_thread_count 4

# Read the final database
read_db $::env(IN_DB)

# Read one corner only
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints as sign-off reads them, in its mode and with the
# driving cell, so that the written SDC times the ports as sign-off does
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1

# Read the SPEF ahead of the SDC
# The port budgets take as reference the register nearest the mean clock
# arrival when the SDC is read, and sign-off chooses it on the extracted wires.
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

# Write the constraints of the mode, and the netlist once
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "views: wrote $::env(VIEW_SDC_OUT) in mode $::SIGNOFF_MODE"
if {$::SIGNOFF_MODE eq "func"} {
  write_verilog $out_dir/kse.v
  puts "views: wrote $out_dir/kse.v"
}
