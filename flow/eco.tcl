# Timing ECO

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# State that flow/eco_route.tcl keeps between its sessions
file delete -force $report_dir/eco_route_stops.txt $report_dir/eco_route_markers.txt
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
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Read parasitics
# The SPEF comes from a separate extraction session, since extraction
# rewrites the wires and this session saves the database.
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  puts "eco: ERROR: no SPEF of the routed database in ECO_SPEF"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the constraints on the extracted parasitics
# The port budgets take as reference the register nearest the mean clock
# arrival, chosen when the SDC is read. Read ahead of the SPEF, as in the
# sixth run, the choice was made without wires, and this stage read the
# worst setup, on dram_wready, 6 ps better than sign-off did (+5.0 against
# -1.0 ps); read after it, the same database and SPEF give sign-off's -1.0.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_slack before

# Count the violating endpoints
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "eco: $setup_ends setup and $hold_ends hold endpoints, $slew_pins slew and $cap_pins capacitance pins violate"
# Setup endpoints under 10 ps count too: on the sixth run this stage's
# extraction read +2.7 ps on a path that sign-off read at -3.3 ps.
set near_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]
puts "eco: $near_ends setup endpoints under 10 ps"

# Find port registers that the clock reaches far ahead of the mean
# The tree stage holds every register of a port path within sign-off's
# 58.8 ps of the mean arrival on estimates, and routing can push one over:
# on the ninth run sign-off read u_tag_store.pinned_q[9][1] 59.1 ps early.
# A register more than 50 ps early at the slow corner gets a clock buffer of
# its own below, which delays it by about 20 ps. The mean is sign-off's own,
# from the helper that the SDC sources. Sign-off sets the middle of each
# register's early and late arrival against it. This session holds the fast
# corner too, so the early arrival is the fast one, and the middle is taken
# as the late arrival less 6.15% of it: on the ninth run's final layout that
# half spread of the derates gave sign-off's figure within 0.5 ps at the
# earliest and the latest port register (-59.1 and +58.2 ps).
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk clk_cfg scan_en}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  return [dict keys $names]
}

set early_clock_pins {}
set late_clock_pins {}
set skew_limit 50.0
sta::worst_slack_cmd max
foreach clock {clk clk_cfg} {
  set clock_mean [mean_clock_arrival $clock slow]
  set worst 0.0
  foreach cell [port_registers] {
    set pin [get_pins -quiet $cell/CLK]
    if {![llength $pin] || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set late [sta::time_sta_ui [$path arrival]]
    set offset [expr {$late * (1.0 - 0.0615) - $clock_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {$offset < -$skew_limit} {
      lappend early_clock_pins [get_full_name $pin]
      puts [format "eco: port register clock %s arrives %.1f ps before the %s mean" [get_full_name $pin] [expr {-$offset}] $clock]
    } elseif {$offset > $skew_limit} {
      lappend late_clock_pins [list [get_full_name $pin] $clock_mean]
      puts [format "eco: port register clock %s arrives %.1f ps after the %s mean" [get_full_name $pin] $offset $clock]
    }
  }
  puts [format "eco: %s port registers reach at most %+.1f ps from the mean %.1f ps" $clock $worst $clock_mean]
}
puts "eco: [llength $early_clock_pins] port register clock pins more than $skew_limit ps early"
puts "eco: [llength $late_clock_pins] port register clock pins more than $skew_limit ps late"

# Find register clock pins with slow slew
# Sign-off holds registers' clock pins to 60 ps at the typical corner. On the
# clean run of the held-wait RTL at 952c5c3 it read 70.4 ps at TT on
# u_spill_ctrl.g_fill[2].block_q[119]/CLK and 56.4 ps on block_q[118], the
# far loads of one 44 um leaf; the slow corner read 76.6 and 63.0 ps there,
# 1.09 to 1.12 times as much, and every other register clock pin was under
# 36 ps at SS. A register clock pin over 55 ps at the slow corner (about 50
# ps at TT) moves below, with the other pins of its leaf over that slew, onto
# a clock buffer of its own at their centre, fed from the leaf.
set clock_slew_limit 55.0
# Register clock pins over the limit, worst first, as {pin slew}
proc slow_register_clock_pins {limit} {
  set slow {}
  set worst {"" 0.0}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
    if {$slew > $limit} {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }
  puts [format "eco: %d register clock pins over %.1f ps of slew at the slow corner, worst %.1f ps at %s" \
    [llength $slow] $limit [lindex $worst 1] [lindex $worst 0]]
  return [lsort -real -decreasing -index 1 $slow]
}
set slow_clock_pins {}
foreach entry [slow_register_clock_pins $clock_slew_limit] {
  lappend slow_clock_pins [lindex $entry 0]
  puts [format "eco: register clock pin %s has %.1f ps of slew at the slow corner" {*}$entry]
}

# Read the router's markers on the input database
# ECO_MARKERS names the detailed router's report of the database that this
# round reads. Each marker between a supply and a signal net leads to a cell
# move below.
if {![info exists ::env(ECO_MARKERS)] || ![file exists $::env(ECO_MARKERS)]} {
  puts "eco: ERROR: no marker report of the input database in ECO_MARKERS"
  exit 1
}
set markers {}
set handle [open $::env(ECO_MARKERS)]
set marker_type ""
set marker_nets {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> marker_type]} {
    set marker_nets {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set marker_nets {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend marker_nets [string range $source 4 end]
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $marker_type $marker_nets $x1 $y1 $x2 $y2 $layer]
  } elseif {[string trim $line] ne "" && ![string match "*violation type*" $line]} {
    puts "eco: ERROR: unread line in $::env(ECO_MARKERS): $line"
    exit 1
  }
}
close $handle
set marker_count [llength $markers]
puts "eco: $marker_count router markers on the input database"

if {$near_ends == 0 && $hold_ends == 0 && $slew_pins == 0 && $cap_pins == 0 && $marker_count == 0 &&
    [llength $early_clock_pins] == 0 && [llength $late_clock_pins] == 0 && [llength $slow_clock_pins] == 0} {
  write_db $::env(OUT_DB)
  puts "eco: nothing to mend, wrote $::env(OUT_DB) unchanged"
  exit 0
}

# Record each instance's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold voltage on the failing paths
# Only LVT cells of the data paths go to SLVT. The two flavours share their
# layout and pins, so every routed wire stays valid and the database needs no
# new routing. A first version inserted buffers and routed again: with the
# old wires kept, the detailed router read 2.36 million violations and did
# not converge, and with every wire destroyed it rerouted from fresh guides
# and lost 400 ps of setup. The resizer's own flavour swap crashed on the
# routed database (signal 11 in repair_timing -sequence vt_swap), so the
# swaps are made here, path by path.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $faster]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Paths under 10 ps of setup slack are swapped too: the swap is exact on the
# extracted wires, while the repairs below time the nets they change on
# estimates, which can take a few ps from paths that end the swap at zero.
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 10]
  if {![llength $ends]} {
    break
  }
  set swapped [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [faster_master $inst]
      if {$master ne ""} {
        $inst swapMaster $master
        dict set swapped [$inst getName] 1
      }
    }
  }
  puts "eco: round $round, [llength $ends] failing endpoints, [dict size $swapped] cells to SLVT"
  if {![dict size $swapped]} {
    break
  }
}
report_slack after

# Check that only the flavour changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: ERROR: new instance $name"
    exit 1
  }
  set old [dict get $before $name]
  set master [$inst getMaster]
  if {$old eq [$master getName]} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} new_stem
  if {$old_stem ne $new_stem || [$old_master getWidth] != [$master getWidth] ||
      [$old_master getHeight] != [$master getHeight]} {
    puts "eco: ERROR: $name changed from $old to [$master getName], not only its flavour"
    exit 1
  }
  incr swapped
}
puts "eco: swapped $swapped instances to another flavour, no wire changed"
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "eco: $setup_ends setup and $hold_ends hold endpoints, $slew_pins slew and $cap_pins capacitance pins violate after the swap"

# With ECO_SWAP_ONLY=1 the stage ends here, with no wire changed: the
# fallback when the routed repair below cannot be routed.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY) == 1} {
  puts "eco: ECO_SWAP_ONLY is set, so the routed repair is left out"
  set setup_ends 0
  set hold_ends 0
  set slew_pins 0
  set cap_pins 0
  set marker_count 0
  set early_clock_pins {}
  set late_clock_pins {}
  set slow_clock_pins {}
}

# Mend the rest with new and resized cells
# The routed cells are locked while the new and resized ones are legalized,
# and only nets that gained or lost a pin, or whose cells moved or changed,
# lose their wires and are routed again. An earlier version that let
# legalization move any cell left the detailed router 2.36 million
# violations. Changed nets are timed on global-route estimates, the rest on the
# extracted parasitics.
if {$setup_ends > 0 || $hold_ends > 0 || $slew_pins > 0 || $cap_pins > 0 || $marker_count > 0 ||
    [llength $early_clock_pins] > 0 || [llength $late_clock_pins] > 0 || [llength $slow_clock_pins] > 0} {
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Size up the drivers of nets over the slew limit on the extracted wires
  # repair_design times the nets that it checks on global-route estimates,
  # which can read less wire than the extraction, most of all on nets that
  # run round an SRAM column, and then leaves a slow net as it is. So the
  # driver of each net with a pin over the slew limit is sized up here
  # first, judged on the extracted wires, which stay on the net while only
  # its driver's master changes: the smallest larger drive of the same
  # function and flavour that brings every pin of the net within 90% of
  # the limit (the margin that repair_design keeps below), without taking
  # a pin of the driver's input nets over that share. A net that no size
  # brings to that share takes the smallest size within the limit, or else
  # the smallest within 5% of the lowest worst pin that a size gives, and
  # its far loads are split off below; a net whose driver has no larger
  # size is driven from a buffer beside that driver. This
  # runs on the extracted parasitics alone, ahead of the global route and
  # its estimates, which edits made after them leave stale (EST-0104 in
  # repair_design). The next round checks the result on its own extraction.
  proc limit_violators {} {
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    set found {}
    set kind ""
    foreach line [split $report \n] {
      if {[regexp {^\s*max (slew|capacitance)\s*$} $line -> kind]} {
        continue
      }
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit value slack] ||
          $kind eq ""} {
        puts "eco: ERROR: unread line of the limit report: $line"
        exit 1
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        puts "eco: ERROR: no pin or port $name from the limit report: $line"
        exit 1
      }
      lappend found [list $kind $pin $limit $value]
    }
    return $found
  }
  proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  proc worst_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
  }
  # Masters of one function and flavour, by drive, as {drive name}
  set ::eco_drives [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> function drive fast flavour] &&
          ![string match SDF* $name] && ![string match ICG* $name] && ![string match DFFHQx4* $name]} {
        dict lappend ::eco_drives "$function $flavour" [list [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}] $name]
      }
    }
  }
  set violators [limit_violators]
  set slew_limit ""
  set slow_nets [dict create]
  foreach entry $violators {
    lassign $entry kind pin limit value
    if {$kind ne "slew"} {
      continue
    }
    set slew_limit [expr {$slew_limit eq "" ? $limit : min($slew_limit, $limit)}]
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set slow_nets [get_full_name $net] $net
    }
  }
  set sized 0
  set unmended {}
  set isolated {}
  dict for {net_name net} $slow_nets {
    set target [expr {0.9 * $slew_limit}]
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    set before_slew [worst_net_slew $net]
    if {$before_slew <= $target} {
      puts [format "eco: slow net %s is within %.1f ps after the sizes above (worst pin %.1f ps)" $net_name $target $before_slew]
      continue
    }
    if {$driver eq ""} {
      puts [format "eco: slow net %s (worst pin %.1f ps) has no cell driver, left to repair_design" $net_name $before_slew]
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set old_master [$inst getMaster]
    set db_net [$iterm getNet]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} [$old_master getName] -> function drive fast flavour] ||
        [$inst isDoNotTouch] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" ||
        ![dict exists $::eco_drives "$function $flavour"]} {
      if {![$inst isDoNotTouch] && ![$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL"} {
        lappend isolated [list $net_name $iterm]
        puts [format "eco: slow net %s (worst pin %.1f ps) has a driver %s of %s that is not sized here, it gets a buffer beside it" \
          $net_name $before_slew [$inst getName] [$old_master getName]]
      } else {
        puts [format "eco: slow net %s (worst pin %.1f ps) has a driver %s of %s that is not sized here, left to repair_design" \
          $net_name $before_slew [$inst getName] [$old_master getName]]
      }
      continue
    }
    set old_drive [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
    set inputs {}
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $driver]] {
      if {[get_property $pin direction] eq "input"} {
        foreach input_net [get_nets -quiet -of_objects $pin] {
          lappend inputs $input_net
        }
      }
    }
    set input_before 0.0
    foreach input_net $inputs {
      set input_before [expr {max($input_before, [worst_net_slew $input_net])}]
    }
    set chosen ""
    set trials {}
    foreach candidate [lsort -real -index 0 [dict get $::eco_drives "$function $flavour"]] {
      lassign $candidate candidate_drive candidate_name
      if {$candidate_drive <= $old_drive} {
        continue
      }
      set master [[ord::get_db] findMaster $candidate_name]
      $inst swapMaster $master
      set slew [worst_net_slew $net]
      set input_slew 0.0
      foreach input_net $inputs {
        set input_slew [expr {max($input_slew, [worst_net_slew $input_net])}]
      }
      if {$input_slew > max($input_before, $target)} {
        continue
      }
      lappend trials [list $slew $master]
      if {$slew <= $target} {
        set chosen $master
        break
      }
    }
    # Short of the target: the smallest size within the limit itself, or
    # else the smallest within 5% of the lowest worst pin that a size gives
    set best [list $before_slew $old_master]
    if {$chosen ne ""} {
      set best [lindex $trials end]
    } elseif {[llength $trials]} {
      set lowest [lindex [lsort -real -index 0 $trials] 0 0]
      if {$lowest < $before_slew} {
        foreach trial $trials {
          if {[lindex $trial 0] <= max($slew_limit, 1.05 * $lowest)} {
            set best $trial
            break
          }
        }
      }
    }
    $inst swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $old_master} {
      incr sized
    }
    if {$chosen eq ""} {
      lappend unmended [list $net_name $net $driver]
    }
    puts [format "eco: slow net %s: driver %s from %s to %s, worst pin %.1f to %.1f ps on the extracted wires (target %.1f ps)%s" \
      $net_name [$inst getName] [$old_master getName] [[lindex $best 1] getName] $before_slew [lindex $best 0] $target \
      [expr {$chosen eq "" ? ", left to repair_design" : ""}]]
  }
  puts "eco: [dict size $slow_nets] nets with a pin over the slew limit on the extracted wires, $sized drivers sized up"
  # Give the slow loads of a net that no size mends a buffer of their own
  # A net whose driver and loads lie on both sides of an SRAM column stays
  # slow on its far loads at any drive, since their wire runs round or over
  # the column. The loads still over 90% of the limit move to a new buffer
  # placed at the one of them nearest the driver, so that the driver's wire
  # ends at one input and the buffer drives the far loads' short wires. The
  # next round times both nets on their own extraction.
  set split_count 0
  foreach entry $unmended {
    lassign $entry net_name net driver
    set target [expr {0.9 * $slew_limit}]
    set iterm [sta::sta_to_db_pin $driver]
    set db_net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] driver_x driver_y
    set slow_loads {}
    set nearest ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [pin_slew $pin] <= $target} {
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      lappend slow_loads $load
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    if {![llength $slow_loads]} {
      continue
    }
    set n [incr split_count]
    while {[$block findInst split_slew_$n] ne "NULL" || [$block findNet net_split_slew_$n] ne "NULL"} {
      incr n 1000
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] split_slew_$n]
    set output [odb::dbNet_create $block net_split_slew_$n]
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $output
    foreach load $slow_loads {
      $load disconnect
      $load connect $output
    }
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    puts [format "eco: slow net %s: %d loads over %.1f ps moved to split_slew_%d at (%.1f, %.1f) um" $net_name \
      [llength $slow_loads] $target $n [expr {[lindex $nearest 1] / double([$block getDbUnitsPerMicron])}] \
      [expr {[lindex $nearest 2] / double([$block getDbUnitsPerMicron])}]]
  }
  puts "eco: $split_count slow nets split by a buffer at their far loads"
  # Drive each slow net whose driver has no larger size (a scan flop, say)
  # from a strong buffer beside that driver, which takes all its loads; the
  # next round sizes or splits the buffer's net like any other.
  set isolate_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  if {$isolate_master eq "NULL"} {
    puts "eco: ERROR: no master BUFx12f_ASAP7_75t_L"
    exit 1
  }
  set isolate_count 0
  foreach entry $isolated {
    lassign $entry net_name iterm
    set db_net [$iterm getNet]
    set xy [$iterm getAvgXY]
    set n [incr isolate_count]
    while {[$block findInst drive_slew_$n] ne "NULL" || [$block findNet net_drive_slew_$n] ne "NULL"} {
      incr n 1000
    }
    set buffer [odb::dbInst_create $block $isolate_master drive_slew_$n]
    set output [odb::dbNet_create $block net_drive_slew_$n]
    set loads {}
    foreach load [$db_net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    foreach bterm [$db_net getBTerms] {
      puts "eco: ERROR: slow net $net_name drives port [$bterm getName], which is not moved here"
      exit 1
    }
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $xy end-1] [lindex $xy end]
    $buffer setPlacementStatus PLACED
    puts [format "eco: slow net %s: its %d loads moved to drive_slew_%d beside its driver" $net_name [llength $loads] $n]
  }
  puts "eco: $isolate_count slow nets with a driver of no larger size driven from a buffer beside it"

  # Route globally again, then repair inside an incremental global route
  # The global routes stored with a routed database no longer matched every
  # net (RSZ-0074), and without any the resizer crashed in the router's
  # callback on its first resize. A fresh global route gives the resizer
  # routes of its own for the nets it changes, timed on global-route
  # estimates. The other nets keep their extracted parasitics, read again
  # over the estimates.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.10
  # Nets with a pin outside their fresh global route lose their wires
  # On the first layout with held command waits, the second round's fresh
  # global route left the pins of the three flops that the first round's
  # marker step had moved outside the routes of their nets (EST-0026 on
  # nine nets), and repair_design stopped on one of them with RSZ-0074
  # (net10286, 18 of 19 pins). With those nets' detailed wires taken off
  # ahead of the global route, every pin lay on its route. Such nets are
  # found by the estimate's own warning, lose their wires, and are routed
  # again below with the changed nets; the global route is then made again
  # and read again. The resizer's tree builder found one more net
  # that the estimate had passed (_42814_, 1 of 2 loads, on the same
  # database): a repair that stops with RSZ-0074 ends the session with
  # status 5, and flow/eco.sh starts the round again with that net listed
  # in ECO_UNWIRE_FILE, whose nets lose their wires here first.
  proc pins_off_routes {} {
    tee -variable log -quiet {estimate_parasitics -global_routing}
    set nets [dict create]
    foreach line [split $log \n] {
      if {[regexp {EST-0026\] Missing route to pin (\S+) in net (\S+)\.$} $line -> pin net]} {
        dict lappend nets $net $pin
      } elseif {[string match *EST-0026* $line]} {
        puts "eco: ERROR: unread estimate warning: $line"
        exit 1
      }
    }
    return $nets
  }
  # A repair that stops on RSZ-0074 ends the session with status 5
  proc repair {args} {
    if {[catch {uplevel 1 $args} message]} {
      if {[string match *RSZ-0074* $message]} {
        puts "eco: [lindex $args 0] stopped on RSZ-0074, the session ends for flow/eco.sh"
        exit 5
      }
      puts "eco: ERROR: [lindex $args 0] stopped: $message"
      exit 1
    }
  }
  set ::eco_unwired [dict create]
  if {![info exists ::env(ECO_UNWIRE_FILE)] || ![file exists $::env(ECO_UNWIRE_FILE)]} {
    puts "eco: ERROR: no list of nets to take the wires off in ECO_UNWIRE_FILE (run flow/eco.sh)"
    exit 1
  }
  set handle [open $::env(ECO_UNWIRE_FILE)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco: ERROR: no net $name from $::env(ECO_UNWIRE_FILE)"
      exit 1
    }
    puts "eco: net $name stopped an earlier session's repair with RSZ-0074, its wires come off"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::eco_unwired $name 1
  }
  close $handle
  # Take the wires off the signal nets of a warning; a clock net's warning
  # is only logged, since the resizer leaves clock nets alone
  proc unwire_stranded {stranded} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort [dict keys $stranded]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco: ERROR: no net $name from the estimate's warning"
        exit 1
      }
      set pins [join [lsort -unique [dict get $stranded $name]] {, }]
      if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net $name has $pins outside its global route, the repairs leave it alone"
        continue
      }
      puts "eco: net $name has $pins outside its global route, its wires come off"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::eco_unwired $name 1
      incr count
    }
    return $count
  }
  # The estimate outside the incremental route and the one inside it can
  # name different nets: on the clean run's routed database at 952c5c3 the
  # first named none and the second a leaf clock net and net10515. Both are
  # read, the second up to three times; a signal net that it still names
  # with its wires off is held dont_touch through the repairs, so that no
  # repair builds its tree.
  global_route -congestion_iterations 50
  set unwired_now [unwire_stranded [pins_off_routes]]
  set ::eco_stranded_held {}
  for {set pass 1} {1} {incr pass} {
    if {$unwired_now > 0} {
      global_route -congestion_iterations 50
    }
    global_route -start_incremental
    set stranded [pins_off_routes]
    set again [dict create]
    foreach name [dict keys $stranded] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco: ERROR: no net $name from the estimate's warning"
        exit 1
      }
      if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net $name has pins outside its global route, the repairs leave it alone"
      } elseif {[dict exists $::eco_unwired $name] || $pass == 3} {
        puts "eco: net $name has pins outside its global route with its wires off, it is held dont_touch through the repairs"
        if {![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend ::eco_stranded_held $net
        }
      } else {
        dict set again $name [dict get $stranded $name]
      }
    }
    if {![dict size $again]} {
      break
    }
    global_route -end_incremental
    set unwired_now [unwire_stranded $again]
  }
  puts "eco: [dict size $::eco_unwired] nets lost their wires and [llength $::eco_stranded_held] are held for pins outside their global route"
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  # Repair design on the nets that violate only
  # repair_design builds a tree from the global route of every net that it
  # checks, and on the second round of the first layout with held command
  # waits eight sessions in turn stopped with RSZ-0074, each on another
  # net (_42814_, _38047_, _18341_, ...) with one load outside its
  # tree, while the round read slew over the limit on the pins of a single
  # net and no capacitance over it. Every signal net but those with a pin
  # over the slew or capacitance limit on the extracted parasitics is set
  # dont_touch for this repair alone, so that only those are checked; with
  # that the round passed in its first session and buffered its one slow
  # net. The sessions and the unwire list of flow/eco.sh stay for a net
  # that still stops the resizer.
  set repair_nets [dict create]
  foreach entry [limit_violators] {
    foreach net [get_nets -quiet -of_objects [lindex $entry 1]] {
      dict set repair_nets [get_full_name $net] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $repair_nets [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "eco: repair_design checks [dict size $repair_nets] nets with pins over a limit, [llength $held_nets] other signal nets held"
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 && [dict size $repair_nets] == 0} {
    puts "eco: ERROR: slew or capacitance pins violate, and the limit report named no net"
    exit 1
  }
  # Buffer removal merges nets, which the incremental global route cannot
  # follow (GRT-0013), so it is left out.
  repair repair_design -slew_margin 10 -cap_margin 10
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Delay each early port register by a clock buffer of its own, ahead of
  # the timing repairs, which then time the paths with it
  set delay_count 0
  foreach pin_name $early_clock_pins {
    set flop [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
    lassign [$flop getLocation] flop_x flop_y
    insert_buffer -load_pins [list $pin_name] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$flop_x / double([$block getDbUnitsPerMicron])}] [expr {$flop_y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name clkskew_[incr delay_count] -net_name clkskew_net
  }
  puts "eco: $delay_count clock buffers put in front of early port registers"

  # Lift each leaf of late port registers onto a clock buffer of its own
  # The tree stage's delay chains can leave a leaf of port registers late:
  # on the first release 2.0 layout sign-off read 59 registers of one leaf up
  # to 73.8 ps after the mean. The late registers of a leaf move to a new
  # buffer fed from the latest net up their clock path that the clock reaches
  # at least one buffer delay ahead of the mean, so they land near it.
  set lift_delay 30.0
  set leaves [dict create]
  foreach entry $late_clock_pins {
    lassign $entry pin_name clock_mean
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $clock_mean]
  }
  set lift_count 0
  # The clock buffers put in above leave the arrivals stale, and a stale
  # vertex has no arrival path: time the design again before the walk (on
  # the release 2.0 layout the walk found no path after 43 such buffers).
  sta::worst_slack_cmd max
  dict for {leaf_name entries} $leaves {
    set target [expr {[lindex $entries 0 1] / (1.0 - 0.0615) - $lift_delay}]
    set net [$block findNet $leaf_name]
    set source ""
    for {set depth 0} {$depth < 40 && $source eq ""} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin "[[$driver getInst] getName]/A"] vertices] 0] rise max]
      if {$path eq "NULL" || $path eq ""} {
        puts "eco: no arrival at [[$driver getInst] getName]/A, the walk up from $leaf_name stops"
        break
      }
      set net [$input getNet]
      if {[sta::time_sta_ui [$path arrival]] <= $target} {
        set source $net
      }
    }
    if {$source eq ""} {
      puts "eco: no net ahead of $leaf_name reaches [format %.1f $target] ps, its late registers stay"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clkbuf_lift_[incr lift_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($sum_x / double([llength $entries]))}] [expr {round($sum_y / double([llength $entries]))}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $entries] late port registers of $leaf_name moved to $name on [$source getName]"
  }
  # Give the slow register clock pins of each leaf a clock buffer of their own
  set slow_leaves [dict create]
  foreach pin_name $slow_clock_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    dict lappend slow_leaves [[$iterm getNet] getName] $iterm
  }
  set slew_count 0
  dict for {leaf_name iterms} $slow_leaves {
    set leaf [$block findNet $leaf_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clkbuf_slew_[incr slew_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($sum_x / double([llength $iterms]))}] [expr {round($sum_y / double([llength $iterms]))}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $iterms] slow register clock pins of $leaf_name moved to $name"
  }
  puts "eco: $slew_count clock buffers put in front of slow register clock pins"

  # Setup keeps 5 ps for the estimates of the nets that it changes.
  repair repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
  # The changed nets are timed on global-route estimates, which on the fourth
  # pass read fast-corner hold 14.5 ps better than the extracted wires did
  # (+6.0 against -8.5 ps), so hold is repaired with 10 ps to spare.
  # Setup keeps 10 ps too: in the sixth run, hold buffers that this repair
  # put on the trunk of ikey_key[15], ahead of its branch to the key compare,
  # left that compare 3.3 ps short at sign-off where the estimate read +0.7.
  repair repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose
  foreach net $::eco_stranded_held {
    $net setDoNotTouch 0
  }

  # Move the cells at the markers off the supply via stacks
  # The sixth run's routing stage left one M3 spacing marker between VSS and
  # a scan enable net, 14 nm above the M3 pad of a VSS via stack from M2 to
  # M5, and neither 64 iterations nor routing that net again in the ECO
  # cleared it; the fourth pass had one at the same spot. The flop's scan
  # enable pin runs along its VSS rail, under the stack, and its access via
  # lands beside the pad. For each marker between a supply and a signal net,
  # the signal net's cell nearest the marker moves along its row to the
  # nearest free sites where no supply via sits on either of its rails, and
  # its nets are routed again.
  set dbu [$block getDbUnitsPerMicron]
  # Vias from M2 up, which put a pad on M3; those from M1 to M2 run along
  # the whole rail.
  set stacks {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $stacks]} {
    puts "eco: ERROR: no supply via from M2 found"
    exit 1
  }
  set moved 0
  set ::eco_give_way [dict create]
  foreach marker $markers {
    lassign $marker marker_type marker_nets x1 y1 x2 y2 layer
    set supplies {}
    set signals {}
    foreach name $marker_nets {
      if {$name in {VDD VSS}} {
        lappend supplies $name
      } else {
        lappend signals $name
      }
    }
    if {![llength $supplies] || ![llength $signals]} {
      puts "eco: marker $marker_type on $layer at ($x1, $y1) is not between a supply and a signal net, no cell moves"
      continue
    }
    set mx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set my [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set nearest ""
    set nearest_distance [expr {2 * $dbu}]
    foreach name $signals {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco: ERROR: no net $name from the marker report"
        exit 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $mx, $mx - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $my, $my - [$box yMax]))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      puts "eco: ERROR: no movable cell of [join $signals {, }] within 2 um of the marker at ($x1, $y1)"
      exit 1
    }
    set box [$nearest getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    # Rows up to 20 above and below, sites up to 100 to either side
    # The second marker of the sixth run lies in the channel between the key
    # SRAM columns, whose rows are full within three rows and 200 sites.
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set window_x1 [expr {[$box xMin] - 100 * $site}]
    set window_x2 [expr {[$box xMax] + 100 * $site}]
    set window_y1 [expr {[$box yMin] - 20 * $height}]
    set window_y2 [expr {[$box yMax] + 20 * $height}]
    # Cells, hard blockages and supply vias, by row
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $window_y1 && [$row_box yMax] <= $window_y2 &&
          [$row_box yMax] - [$row_box yMin] == $height &&
          [$row_box xMax] > $window_x1 && [$row_box xMin] < $window_x2} {
        lappend rows $row
      }
    }
    # A placed core cell without a scan enable pin may give way; flops,
    # fixed cells and blockages may not, since a flop pushed aside could land
    # under a via stack in the same way.
    set shapes {}
    foreach other [$block getInsts] {
      if {$other ne $nearest} {
        set yields [expr {[$other getPlacementStatus] eq "PLACED" && [[$other getMaster] getType] eq "CORE" &&
                          [[$other getMaster] findMTerm SE] eq "NULL"}]
        lappend shapes [list [$other getBBox] $yields]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend shapes [list [$blockage getBBox] 0]
      }
    }
    set taken [dict create]
    foreach entry $shapes {
      lassign $entry shape yields
      if {[$shape xMax] <= $window_x1 || [$shape xMin] >= $window_x2 ||
          [$shape yMax] <= $window_y1 || [$shape yMin] >= $window_y2} {
        continue
      }
      foreach row $rows {
        set row_box [$row getBBox]
        if {[$shape yMax] > [$row_box yMin] && [$shape yMin] < [$row_box yMax]} {
          dict lappend taken [$row_box yMin] [list [$shape xMin] [$shape xMax] $yields]
        }
      }
    }
    set vias [dict create]
    foreach stack $stacks {
      lassign $stack sx1 sy1 sx2 sy2
      if {$sx2 <= $window_x1 - 2 * $site || $sx1 >= $window_x2 + 2 * $site} {
        continue
      }
      foreach row $rows {
        set row_box [$row getBBox]
        if {$sy2 >= [$row_box yMin] && $sy1 <= [$row_box yMax]} {
          dict lappend vias [$row_box yMin] [list $sx1 $sx2]
        }
      }
    }
    # Every site in reach, nearest first
    set candidates {}
    foreach row $rows {
      set row_box [$row getBBox]
      set y [$row_box yMin]
      set first [expr {max([$row_box xMin], $window_x1)}]
      set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site - 1) / $site) * $site}]
      for {set x $first} {$x + $width <= min([$row_box xMax], $window_x2)} {incr x $site} {
        set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$cost > 0} {
          lappend candidates [list $cost $x $y [$row getOrient]]
        }
      }
    }
    # The nearest free sites clear of the vias, or else the nearest sites
    # clear of the vias where only cells without a scan enable stand, which
    # then give way in legalization
    set best ""
    set clear ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x y orient
      set free 1
      foreach span [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}] {
        if {[lindex $span 1] > $x - 2 * $site && [lindex $span 0] < $x + $width + 2 * $site} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set yields 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          if {![lindex $span 2]} {
            set yields 0
            break
          }
        }
      }
      if {$free} {
        set best $candidate
        break
      }
      if {$yields && $clear eq ""} {
        set clear $candidate
      }
    }
    set displaced {}
    if {$best eq ""} {
      if {$clear eq ""} {
        puts "eco: ERROR: no sites clear of the supply vias within 100 sites and 20 rows of [$nearest getName]"
        exit 1
      }
      set best $clear
      lassign $best cost x y orient
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $nearest && [$other_box xMax] > $x && [$other_box xMin] < $x + $width &&
            [$other_box yMax] > $y && [$other_box yMin] < $y + $height} {
          if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] getType] ne "CORE" ||
              [[$other getMaster] findMTerm SE] ne "NULL"} {
            puts "eco: ERROR: [$other getName] cannot give way to [$nearest getName]"
            exit 1
          }
          lappend displaced $other
          dict set ::eco_give_way [$other getName] 1
        }
      }
    }
    lassign $best cost x y orient
    set old_x [$box xMin]
    set old_y [$box yMin]
    $nearest setOrient $orient
    $nearest setLocation $x $y
    incr moved
    puts [format "eco: marker %s on %s at (%.3f, %.3f) between %s and %s: %s moves by (%.3f, %.3f) um, %d cells give way" \
      $marker_type $layer $x1 $y1 [join $supplies {, }] [join $signals {, }] [$nearest getName] \
      [expr {double($x - $old_x) / $dbu}] [expr {double($y - $old_y) / $dbu}] [llength $displaced]]
  }
  puts "eco: $moved cells moved off the supply via stacks at $marker_count markers"

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_give_way $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Keep a site free on each side of every new or resized cell
  # On the fourth pass the routed ECO's detailed route stopped with DRT-1231
  # on the scan enable pin of an unchanged flop, beside a new hold buffer
  # that legalization had put against it.
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
      lappend padded $inst
    }
  }
  # set_placement_padding takes timing instances only, so the placer's own
  # command is called with each database instance.
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  puts "eco: [llength $padded] new or resized cells padded by a site on each side"

  # Free every cell where the new ones find no room beside the locked cells
  # (DPL-0036 on the second pass's database, with 96 hold buffers left over).
  # The nets of every cell that moves are routed again below.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalizing around the locked cells failed ($message), legalizing with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every changed net
  set changed_insts [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      dict set changed_insts $name 1
      incr added
    } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed_insts $name 1
    }
  }
  set rerouted 0
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] ||
                       [dict exists $::eco_unwired $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed_nets $name
      incr rerouted
    }
  }
  puts "eco: $added cells added and [expr {[dict size $changed_insts] - $added}] changed or moved, $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Connect supplies of the new cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  # The changed nets are routed in detail by flow/eco_route.tcl, in a
  # session of its own: on the fourth pass's database, a second
  # detailed_route in the session whose first had stopped on DRT-1231 kept
  # 1,293 markers between untouched nets over twenty iterations.
  set route_db $::env(ROUTE_DB)
  report_slack mended
  slow_register_clock_pins $clock_slew_limit
}

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_$corner.rpt
}

if {[info exists route_db]} {
  write_db $route_db
  puts "eco: wrote $route_db for the detailed route of the changed nets"
} else {
  write_db $::env(OUT_DB)
  puts "eco: wrote $::env(OUT_DB), no wire changed"
}
