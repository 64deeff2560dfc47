# Power-on clear: slack at the cleared registers before the edits

set platform $::env(PLATFORM_DIR)
set report_file $::env(SLACK_REPORT)
file mkdir [file dirname $report_file]
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Read the slow and fast corners, cell libraries first for the units
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x21} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Read the register list
source [file join [file dirname [info script]] registers.tcl]
set rows [read_register_list $::env(REGISTERS)]

# Gate threshold
# An AND2x2 beside the flop with a fanout of one takes about 15 ps at SS
# with its wire. A D pin with less slack than this gets no gate at D, and
# its register needs another way to its clear.
set gate_threshold 25.0

set report [open $report_file w]
puts $report [format "%-34s %6s %9s %9s %9s %6s %9s %9s  %s" register flops setup median hold "< 25" "gate ENA" "gate CLK" decision]
puts $report [format "%-34s %6s %9s %9s %9s %6s %9s %9s" "" "" "worst ps" "ps" "worst ps" "ps" "ps" "ps"]
set total 0
set failed 0
foreach row $rows {
  lassign $row rtl_name netlist_name count load gate_name holds
  set flops [find_flops $block $netlist_name]
  if {[llength $flops] != $count} {
    puts "slack_report: ERROR: $netlist_name matches [llength $flops] flops, the list gives $count"
    set failed 1
    continue
  }
  set setup {}
  set hold_worst 1e9
  foreach inst $flops {
    set pin [get_pins [$inst getName]/D]
    lappend setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$hold < $hold_worst} {
      set hold_worst $hold
    }
  }
  set setup [lsort -real $setup]
  set under 0
  foreach value $setup {
    if {$value < $gate_threshold} {
      incr under
    }
  }
  set gate_slack "-"
  set gate_arrival "-"
  set gates [find_gates $block $flops $gate_name]
  if {$gate_name ne "-"} {
    if {[llength $gates] == 0} {
      puts "slack_report: ERROR: no clock gate matches $gate_name"
      set failed 1
      continue
    }
    set gate_slack 1e9
    set gate_arrival 1e9
    foreach gate $gates {
      set gate_slack [expr {min($gate_slack, [get_property [get_pins [$gate getName]/ENA] slack_max])}]
      set clock_pin [get_pins [$gate getName]/CLK]
      set arrival [lindex [get_property $clock_pin arrival_max_rise] 0]
      set gate_arrival [expr {min($gate_arrival, $arrival)}]
    }
    set gate_slack [format %.1f $gate_slack]
    set gate_arrival [format %.1f $gate_arrival]
  }
  set decision [expr {$under == 0 ? "gate at D" : "other way"}]
  puts $report [format "%-34s %6d %9.1f %9.1f %9.1f %6d %9s %9s  %s" $rtl_name [llength $flops] [lindex $setup 0] \
    [lindex $setup [expr {[llength $setup] / 2}]] $hold_worst $under $gate_slack $gate_arrival $decision]
  incr total [llength $flops]
}
puts $report "total $total flops"
puts $report "setup at SS and hold at FF at the D pins; gate ENA is the worst setup slack at SS at the clock gates'"
puts $report "functional enables, gate CLK the earliest clock arrival at SS at the gates, which the clear's test enable"
puts $report "path from the registered copy must meet one period after"
close $report
set handle [open $report_file]
puts [read $handle]
close $handle
if {$failed} {
  exit 1
}
