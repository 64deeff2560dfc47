# Hand-off views of the routed block

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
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

# Set up the constraints for the view
# A timing model written with a driving cell counts that cell's delay into
# every arc, so the model leaves it out. The written SDC is read as sign-off
# reads it, in its mode and with the driving cell, so that it times the
# ports as sign-off does.
if {$kind eq "model"} {
  set ::kse_no_driving_cell 1
} else {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
}
set ::clock_tree_built 1

# Read the SPEF ahead of the SDC
# The port budgets take as reference the register nearest the mean clock
# arrival when the SDC is read, and sign-off chooses it on the extracted wires.
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

# Write the timing model with the mean clock arrival in its comment
# The budgets count from the mean arrival at the registers, which the model
# cannot carry as an arc, so the integrator reads it from the comment.
if {$kind eq "model"} {
  set lib_file $out_dir/kse_$corner.lib
  write_timing_model -library_name kse_$corner $lib_file
  set arrivals {}
  foreach clock {clk clk_cfg} {
    lappend arrivals "$clock [format %.1f [mean_clock_arrival $clock]] ps"
  }
  set comment "mean clock arrival at the registers from the clock pin: [join $arrivals {, }]"
  set file [open $lib_file r]
  set text [read $file]
  close $file
  if {[regsub {comment\s*: "";} $text "comment : \"$comment\";" text] != 1} {
    puts "views: ERROR: no empty comment in $lib_file"
    exit 1
  }
  set file [open $lib_file w]
  puts -nonewline $file $text
  close $file
  puts "views: wrote $lib_file, $comment"
  exit
}

# Write the constraints of the mode, and the netlist once
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "views: wrote $::env(VIEW_SDC_OUT) in mode $::SIGNOFF_MODE"
if {$::SIGNOFF_MODE eq "func"} {
  write_verilog $out_dir/kse.v
  puts "views: wrote $out_dir/kse.v"
}
