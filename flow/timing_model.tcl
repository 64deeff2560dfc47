# Timing model of the block with the sign-off derates

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out_dir $::env(MODEL_DIR)
file mkdir $out_dir

# Read the cells and macros of one corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the netlist, its parasitics and the written constraints
read_verilog $::env(MODEL_NETLIST)
link_design kse
read_spef $::env(MODEL_SPEF)
set sdc $::env(MODEL_SDC)
read_sdc $sdc

# Time as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_worst_slack -max
report_worst_slack -min

# Find the reference register of each clock in the constraints
set file [open $sdc r]
set text [read $file]
close $file
set clocks {}
foreach {-> clock pin} [regexp -all -inline {_delay [^\n]*-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
foreach clock [dict keys $references] {
  if {[dict size [dict get $references $clock]] != 1} {
    puts "timing_model: ERROR: $clock has [dict size [dict get $references $clock]] reference pins in $sdc"
    exit 1
  }
  lappend clocks $clock
}
if {[lsort $clocks] ne {clk clk_cfg}} {
  puts "timing_model: ERROR: $sdc gives reference pins for {$clocks}, not for clk and clk_cfg"
  exit 1
}

# Measure each reference register's early and late clock arrival
# The port delays count from these arrivals, the late one on late paths and
# the early one on early paths. The model counts from their mean, which the
# top level adds to its budgets.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
foreach clock $clocks {
  set pin [get_pins [dict keys [dict get $references $clock]]]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
        lappend found [ps [$path arrival]]
      }
    }
    $paths finish
    if {![llength $found]} {
      puts "timing_model: ERROR: no $side arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    set used($clock,$side) [tcl::mathfunc::$side {*}$found]
  }
  set reference($clock) [expr {round(($used($clock,min) + $used($clock,max)) * 500.0) / 1000.0}]
  puts [format "timing_model: %s reference %s, arrival early %.3f late %.3f mean %.3f ps" $clock [get_full_name $pin] \
    $used($clock,min) $used($clock,max) $reference($clock)]
}

# Take the clock of a path's start from its tag
proc start_clock {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [[$path start_path] tag] -> clock]} {
    error "no clock in the tag [[$path start_path] tag]"
  }
  return $clock
}

# Find the delay of the port's driving cell on one path
# The path starts before the driving cell, whose delay the timer reports on
# the port's own line. The top level adds its own driver, so this is taken
# off the internal delay.
sta::set_report_path_format full
sta::set_report_path_digits 6
proc drive_delay {end port} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set pattern "\\n\\s*(\\S+)\\s+\\S+\\s+\\S\\s+[string map {[ {\[} ] {\]}} $port] \\(in\\)"
  if {![regexp $pattern $text -> delay]} {
    error "no line of $port in the path\n$text"
  }
  return $delay
}

# Keep the worst value of an arc under its keys in one of the global tables
proc keep {name keys value side} {
  upvar #0 $name table
  if {![dict exists $table {*}$keys] || ($side eq "max" ? $value > [dict get $table {*}$keys] : $value < [dict get $table {*}$keys])} {
    dict set table {*}$keys $value
  }
}
foreach name {setup hold delay_max delay_min edge_max edge_min drives} {
  set $name {}
}

# Find the arcs that start at one input
# A setup arc is the time that data must arrive at the pin ahead of the
# capturing clock's edge at its pin, and a hold arc the time that it must
# stay after it. Both take the internal data path, the check and the capture
# clock path as sign-off times them, and add the difference between the
# reference arrival that the path's port delay used and the model's mean. An
# arc to an output is a combinational delay, corrected for both references,
# and kept for each edge at the input until the drivers are known.
proc input_arcs {port {only ""}} {
  global reference used drives
  set name [get_full_name $port]
  foreach side {max min} {
    if {$only ne "" && $side ne $only} {
      continue
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends]} {
        continue
      }
      set drive [drive_delay [lindex $ends 0] $name]
      dict set drives $name $edge $side $drive
      foreach end $ends {
        set path [$end path]
        set start [$path start_path]
        set launch [start_clock $path]
        set internal [expr {[ps [$path arrival]] - [ps [$start arrival]] - $drive}]
        set capture [get_name [$end target_clk]]
        set latency [ps [$end target_clk_delay]]
        set offset [expr {$used($launch,$side) - $reference($launch)}]
        if {[$end is_output_delay]} {
          set output [get_full_name [$end pin]]
          set value [expr {$internal + $offset - $latency + $reference($capture)}]
          keep delay_$side [list $output $name [dict get {^ rise v fall} [$end end_transition]] $edge] $value $side
        } elseif {$side eq "max"} {
          set value [expr {$internal + [ps [$end margin]] - $latency + $offset}]
          keep setup [list $name $capture $edge] $value max
        } else {
          set value [expr {[ps [$end margin]] + $latency - $internal - $offset}]
          keep hold [list $name $capture $edge] $value max
        }
      }
    }
  }
}

# Find the clock to output arcs of one output
# Only paths from registers count here; paths from inputs are the inputs'
# combinational arcs. The arc is the late or early arrival at the pin less
# the arrival of the reference that the output delay counted from, plus the
# model's mean.
proc output_arcs {port} {
  global reference
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 50]
      foreach end $ends {
        set path [$end path]
        if {[llength [get_ports -quiet [get_full_name [[$path start_path] pin]]]]} {
          continue
        }
        set launch [start_clock $path]
        set capture [get_name [$end target_clk]]
        set value [expr {[ps [$path arrival]] - [ps [$end target_clk_delay]] + $reference($capture)}]
        keep edge_$side [list $name $launch $edge] $value $side
      }
    }
  }
}

# Gather the arcs of every port
set skipped {clk clk_cfg scan_en}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set start [clock seconds]
set count 0
foreach port $inputs {
  input_arcs $port
  if {[incr count] % 100 == 0} {
    puts "timing_model: $count of [llength $inputs] inputs, [expr {[clock seconds] - $start}] s"
  }
}
puts "timing_model: [llength $inputs] inputs in [expr {[clock seconds] - $start}] s"

# Leave the paths from inputs out of the outputs' arcs
# Those paths are the inputs' combinational arcs, and at an output whose
# worst paths all come from an input they would hide the register's.
set_false_path -from $inputs -to $outputs
set start [clock seconds]
foreach port $outputs {
  output_arcs $port
}
puts "timing_model: [llength $outputs] outputs in [expr {[clock seconds] - $start}] s"

# Time the outputs again at other loads
# The last stage before an output pin is common to all its paths, so each
# of the pin's arcs moves with the load as the pin's own slack does. The
# timer keeps a net's reduced parasitics once it has timed it, so the SPEF is
# read again after each change of load, and once more after the load of the
# constraints is set back.
set base_loads {}
foreach {-> load name} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $text] {
  dict set base_loads $name [format %g $load]
}
foreach port $outputs {
  if {![dict exists $base_loads [get_full_name $port]]} {
    puts "timing_model: ERROR: $sdc sets no load on [get_full_name $port]"
    exit 1
  }
}
set load_index [lsort -real -unique [concat {1 6 12 24} [dict values $base_loads]]]
proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}
set at_load {}
foreach load $load_index {
  set_load -pin_load $load $outputs
  read_spef $::env(MODEL_SPEF)
  foreach port $outputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set at_load $name $load $side $edge slack [number [get_property $port slack_${side}_$edge]]
        dict set at_load $name $load $side $edge slew [get_property $port slew_${side}_$edge]
      }
    }
  }
  puts "timing_model: outputs timed at $load fF"
}
foreach port $outputs {
  set_load -pin_load [dict get $base_loads [get_full_name $port]] $port
}
read_spef $::env(MODEL_SPEF)

# Give the shift of an output's arcs and its slew at each load
# A late arc grows by what the setup slack loses, and an early one by what
# the hold slack gains. A pin with no path of that kind keeps its value.
proc over_load {name side edge} {
  global at_load base_loads load_index
  set base [dict get $at_load $name [dict get $base_loads $name] $side $edge slack]
  set shifts {}
  set slews {}
  foreach load $load_index {
    set slack [dict get $at_load $name $load $side $edge slack]
    if {$base eq "" || $slack eq ""} {
      lappend shifts 0.0
    } else {
      lappend shifts [expr {$side eq "max" ? $base - $slack : $slack - $base}]
    }
    lappend slews [dict get $at_load $name $load $side $edge slew]
  }
  return [list $shifts $slews]
}

# Check that both libraries will hold the same arcs
# A timer drops an early arc that has no late twin, with a warning only.
foreach kind {edge delay} {
  set arcs {}
  foreach side {max min} {
    dict set arcs $side {}
    dict for {pin sources} [set ${kind}_$side] {
      foreach source [dict keys $sources] {
        dict lappend arcs $side "$source -> $pin"
      }
    }
  }
  set late [lsort [dict get $arcs max]]
  set early [lsort [dict get $arcs min]]
  if {$late ne $early} {
    set differing {}
    foreach arc [concat $late $early] {
      if {!($arc in $late && $arc in $early)} {
        lappend differing $arc
      }
    }
    puts "timing_model: ERROR: [llength $differing] $kind arcs have a late or an early value only: [lrange $differing 0 9]"
    exit 1
  }
  puts "timing_model: [llength $late] $kind arcs, each with a late and an early value"
}

# Drop the derates of one arc for the selftest
# The port's setup arcs are found again with every derate at 1.0, which must
# make that port read better at the top level than the block gives.
set library kse_$corner
if {[info exists ::env(MODEL_DROP_DERATE)] && $::env(MODEL_DROP_DERATE) ne ""} {
  set victim $::env(MODEL_DROP_DERATE)
  if {![dict exists $setup $victim]} {
    puts "timing_model: ERROR: $victim has no setup arc"
    exit 1
  }
  set before [dict get $setup $victim]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach macro {fakeram_256x128 fakeram7_64x21} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
  }
  dict unset setup $victim
  input_arcs [get_ports $victim] max
  dict for {clock edges} $before {
    dict for {edge value} $edges {
      puts [format "timing_model: selftest: %s setup to %s, %s, %.2f ps with derates, %.2f ps without" \
        $victim $clock $edge $value [dict get $setup $victim $clock $edge]]
    }
  }
  set library kse_${corner}_no_derate
}

# Describe each pin: capacitance, bus and direction
# An input's capacitance is its whole net, wire included, as the driver at
# the top level sees it. The late library takes the largest and the early
# one the smallest, as the block's own driver sees them.
set scene [sta::cmd_scene]
set buses {}
foreach port [concat $inputs $outputs [get_ports {clk clk_cfg scan_en}]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set loads {max 0.0 min 0.0}
  set net [get_nets -quiet $name]
  if {$direction eq "input" && $net ne ""} {
    foreach side {max min} {
      dict set loads $side [expr {[$net capacitance $scene $side] * 1e15}]
    }
  }
  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict lappend buses $base [list $name $bit $direction $loads]
}

# Measure each input's driver as a top level with a lumped load sees it
# The block's driver sees the port net's wires and a top level only the
# model's pin capacitance, which moves the driver's delay either way. A
# second design, in which each input drives a load of its pin's capacitance
# with the same driving cell and derates, replaces the block here, and each
# arc takes the difference.
set probe_file $out_dir/${library}_probe.v
set file [open $probe_file w]
set probed [dict keys $drives]
set names {}
for {set index 0} {$index < [llength $probed]} {incr index} {
  lappend names in$index out$index
}
puts $file "module kse_probe ([join $names {, }]);"
for {set index 0} {$index < [llength $probed]} {incr index} {
  puts $file "  input in$index;"
  puts $file "  output out$index;"
  puts $file "  assign out$index = in$index;"
}
puts $file "endmodule"
close $file
set driver [regexp -inline -line {^set_driving_cell .*-lib_cell .*$} $text]
set derates [regexp -all -inline -line {^set_timing_derate (?:-early|-late) [0-9.]+$} $text]
if {[llength $driver] != 1 || [llength $derates] != 2} {
  puts "timing_model: ERROR: $sdc has no driving cell or no global derates to probe with"
  exit 1
}
read_verilog $probe_file
file delete $probe_file
link_design kse_probe
foreach command $derates {
  eval $command
}
sta::set_analysis_type_cmd on_chip_variation
create_clock -name probe -period 1000
set_input_delay 0 -clock probe [all_inputs]
set_output_delay 0 -clock probe [all_outputs]
eval [regsub {\[get_ports \{[^\}]*\}\]$} [lindex $driver 0] {}] [list [all_inputs]]
set loads {}
foreach bits [dict values $buses] {
  foreach bit $bits {
    dict set loads [lindex $bit 0] [lindex $bit 3]
  }
}
set corrections {}
for {set index 0} {$index < [llength $probed]} {incr index} {
  set name [lindex $probed $index]
  set_load -max -pin_load [dict get $loads $name max] [get_ports out$index]
  set_load -min -pin_load [dict get $loads $name min] [get_ports out$index]
}
for {set index 0} {$index < [llength $probed]} {incr index} {
  set name [lindex $probed $index]
  dict for {edge sides} [dict get $drives $name] {
    dict for {side drive} $sides {
      set end [lindex [find_timing_paths -${edge}_from [get_ports in$index] -path_delay $side] 0]
      dict set corrections $name $edge $side [expr {$drive - [ps [[$end path] arrival]]}]
    }
  }
}
set worst 0.0
dict for {name edges} $corrections {
  dict for {edge sides} $edges {
    dict for {side value} $sides {
      set worst [expr {max($worst, abs($value))}]
    }
  }
}
puts [format "timing_model: top level driver differs from the block's by up to %.3f ps over %d inputs" $worst [llength $probed]]

# Move each input arc by its driver's difference
# A setup arc and a late delay grow by what the top level's driver is faster,
# a hold arc shrinks by it, and an early delay grows by it.
foreach group {setup hold} side {max min} sign {1 -1} {
  dict for {name clocks} [set $group] {
    dict for {clock edges} $clocks {
      dict for {edge value} $edges {
        dict set $group $name $clock $edge [expr {$value + $sign * [dict get $corrections $name $edge $side]}]
      }
    }
  }
}
foreach side {max min} {
  set moved {}
  dict for {output sources} [set delay_$side] {
    dict for {source ends} $sources {
      dict for {end starts} $ends {
        dict for {edge value} $starts {
          keep moved [list $output $source $end] [expr {$value + [dict get $corrections $source $edge $side]}] $side
        }
      }
    }
  }
  set delay_$side $moved
}

# Round a value up for the late side and down for the early one
proc rounded {value side scale} {
  return [expr {($side eq "max" ? ceil($value * $scale) : floor($value * $scale)) / $scale}]
}

# Write one value table, rounded to 1 fs
proc table {file indent kind value {side max}} {
  if {[llength $value] == 1} {
    puts $file [format {%s  %s (scalar) { values ("%.3f"); }} $indent $kind [rounded $value $side 1000.0]]
    return
  }
  set values [lmap item $value {format %.3f [rounded $item $side 1000.0]}]
  puts $file "$indent  $kind (load) \{ values (\"[join $values {, }]\"); \}"
}

# Write one timing group with its rise and fall values
# A transition that no path takes gets the other's value. Checks and late
# delays are rounded up and early delays down, and so are the capacitances
# of the two libraries, so that rounding never makes the model read better
# than the block.
proc arc {file indent related attribute values tables {side max} {output ""}} {
  set rise [expr {[dict exists $values rise] ? [dict get $values rise] : [dict get $values fall]}]
  set fall [expr {[dict exists $values fall] ? [dict get $values fall] : $rise}]
  puts $file "$indent  timing () {"
  puts $file "$indent    related_pin : \"$related\";"
  puts $file "$indent    $attribute;"
  if {$output eq ""} {
    table $file "$indent  " [lindex $tables 0] $rise $side
    table $file "$indent  " [lindex $tables 1] $fall $side
  } else {
    foreach edge {rise fall} kind {cell_rise cell_fall} {
      lassign [over_load $output $side $edge] shifts slews
      table $file "$indent  " $kind [lmap shift $shifts {expr {[set $edge] + $shift}}] $side
      dict set transitions $edge $slews
    }
    table $file "$indent  " rise_transition [dict get $transitions rise]
    table $file "$indent  " fall_transition [dict get $transitions fall]
  }
  puts $file "$indent  }"
}

# Write the arcs of one pin in the late or the early library
proc pin_timing {file indent name direction side} {
  global setup hold
  if {$direction eq "input"} {
    foreach {check group} {setup_rising setup hold_rising hold} {
      if {[dict exists [set $group] $name]} {
        dict for {clock values} [dict get [set $group] $name] {
          arc $file $indent $clock "timing_type : $check" $values {rise_constraint fall_constraint}
        }
      }
    }
    return
  }

  # Clock to output, then the combinational arcs that end here
  upvar #0 edge_$side edges delay_$side delays
  if {[dict exists $edges $name]} {
    dict for {clock values} [dict get $edges $name] {
      arc $file $indent $clock "timing_type : rising_edge" $values {} $side $name
    }
  }
  if {[dict exists $delays $name]} {
    dict for {source values} [dict get $delays $name] {
      arc $file $indent $source "timing_sense : non_unate" $values {} $side $name
    }
  }
}

# Write the late and the early library
# Liberty holds one delay for each arc, so the late arcs go in the library
# that a timer reads with -max and the early ones in the one read with -min.
# Both hold the same setup and hold arcs.
set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set temperature [dict get {SS 100 TT 25 FF 0} $corner]
set comment "reference clock arrival: clk [format %.3f $reference(clk)] ps, clk_cfg [format %.3f $reference(clk_cfg)] ps"
foreach side {max min} {
  set lib_file $out_dir/${library}_$side.lib
  set file [open $lib_file w]
  puts $file "/* Written by flow/timing_model.tcl from $::env(MODEL_NETLIST), $::env(MODEL_SPEF) and $sdc at $corner, [dict get {max late min early} $side] arcs */"
  puts $file "library (${library}_$side) {"
  puts $file "  comment : \"$comment\";"
  puts $file "  delay_model : table_lookup;"
  puts $file "  time_unit : \"1ps\";"
  puts $file "  capacitive_load_unit (1, ff);"
  puts $file "  voltage_unit : \"1V\";"
  puts $file "  current_unit : \"1mA\";"
  puts $file "  pulling_resistance_unit : \"1kohm\";"
  puts $file "  leakage_power_unit : \"1nW\";"
  foreach edge {rise fall} {
    puts $file "  input_threshold_pct_$edge : 50;"
    puts $file "  output_threshold_pct_$edge : 50;"
    puts $file "  slew_lower_threshold_pct_$edge : 10;"
    puts $file "  slew_upper_threshold_pct_$edge : 90;"
  }
  puts $file "  nom_process : 1;"
  puts $file "  nom_voltage : $voltage;"
  puts $file "  nom_temperature : $temperature;"
  puts $file "  lu_table_template (load) \{"
  puts $file "    variable_1 : total_output_net_capacitance;"
  puts $file "    index_1 (\"[join $load_index {, }]\");"
  puts $file "  \}"
  dict for {base bits} $buses {
    if {[lindex $bits 0 1] eq ""} {
      continue
    }
    set indices [lmap bit $bits {lindex $bit 1}]
    puts $file "  type (${base}_type) {"
    puts $file "    base_type : array;"
    puts $file "    data_type : bit;"
    puts $file "    bit_width : [llength $indices];"
    puts $file "    bit_from : [tcl::mathfunc::max {*}$indices];"
    puts $file "    bit_to : [tcl::mathfunc::min {*}$indices];"
    puts $file "    downto : true;"
    puts $file "  }"
  }
  puts $file "  cell (kse) {"
  puts $file "    is_macro_cell : true;"
  puts $file "    dont_touch : true;"
  puts $file "    dont_use : true;"

  # Give each clock pin the mean reference arrival as its tree path
  # A timer with ideal clocks then counts every arc from the reference
  # register, as the written constraints do.
  foreach clock {clk clk_cfg} {
    set loads [lindex [dict get $buses $clock] 0 3]
    puts $file "    pin ($clock) {"
    puts $file "      direction : input;"
    puts $file "      clock : true;"
    puts $file [format "      capacitance : %.4f;" [rounded [dict get $loads $side] $side 1e4]]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      puts $file "      timing () {"
      puts $file "        timing_type : $type;"
      puts $file "        timing_sense : positive_unate;"
      table $file "      " cell_rise $reference($clock)
      table $file "      " cell_fall $reference($clock)
      puts $file "      }"
    }
    puts $file "    }"
  }
  dict for {base bits} $buses {
    if {$base in {clk clk_cfg}} {
      continue
    }
    set bus [expr {[lindex $bits 0 1] ne ""}]
    set indent [expr {$bus ? "      " : "    "}]
    if {$bus} {
      puts $file "    bus ($base) \{"
      puts $file "      bus_type : ${base}_type;"
      puts $file "      direction : [lindex $bits 0 2];"
    }
    foreach bit $bits {
      lassign $bit name index direction loads
      puts $file "$indent  pin (\"$name\") {"
      puts $file "$indent    direction : $direction;"
      if {$direction eq "input"} {
        puts $file [format "$indent    capacitance : %.4f;" [rounded [dict get $loads $side] $side 1e4]]
      }
      pin_timing $file "$indent  " $name $direction $side
      puts $file "$indent  }"
    }
    if {$bus} {
      puts $file "    \}"
    }
  }
  puts $file "  }"
  puts $file "}"
  close $file
  puts "timing_model: wrote $lib_file, $comment"
}
