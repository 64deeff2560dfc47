# Clock tree

set platform $::env(PLATFORM_DIR)
set sdc $::env(SDC_FUNC)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Read the slow and fast corners
# Cell libraries go ahead of the SRAM views in each corner, because the first
# Liberty sets the units (ps, fF) and the SRAM views use ns and pF.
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
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
# The platform's clock wire figure is 51 ohm/um, but the tree runs on M5 to
# M7 at about 19. The stock figure builds a much deeper tree.
set_wire_rc -clock -layer M5

# Walk a clock network from its port
# Returns the pins from the port through buffers and inverters, and through
# clock gates unless told to stop there.
proc clock_network_pins {port {through_gates 1}} {
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      lappend found $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      set is_buffer [expr {[regexp {^(BUF|INV|HB)} $master] && $name eq "A"}]
      set is_gate [expr {[string match ICG* $master] && $name eq "CLK" && $through_gates}]
      if {$is_buffer || $is_gate} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend found $output
            lappend nets $next
          }
        }
      }
    }
  }
  return $found
}

# Rising-edge latency of each register, in ps
# The max side holds the slow corner's late arrival, the min side the fast
# corner's early one. SRAMs and clock gates are left out, as they are no
# sinks of the register tree.
proc register_latencies {clock side} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock [get_clocks $clock]]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    dict set latencies [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that launch or capture a port path
# Clock ports and scan_en are left out, since sign-off holds scan_en constant.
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

# Report latency, port register spread and clock slew of both trees
proc report_trees {label} {
  set report [open $::report_dir/cts_$label.rpt w]
  set port_cells [port_registers]
  foreach clock {clk clk_cfg} {
    foreach side {max min} {
      set latencies [register_latencies $clock $side]
      set values [dict values $latencies]
      set average [mean $values]
      set worst_offset 0.0
      set worst_pin ""
      set count 0
      foreach cell $port_cells {
        set pin "$cell/CLK"
        if {![dict exists $latencies $pin]} {
          continue
        }
        incr count
        set offset [expr {[dict get $latencies $pin] - $average}]
        if {abs($offset) > abs($worst_offset)} {
          set worst_offset $offset
          set worst_pin $pin
        }
      }
      foreach line [list \
        [format "cts: %s %s %s latency mean %.1f ps, min %.1f, max %.1f over %d registers" $label $clock $side \
          $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]] \
        [format "cts: %s %s %s port registers %d, worst %+.1f ps from the mean at %s" $label $clock $side \
          $count $worst_offset $worst_pin]] {
        puts $line
        puts $report $line
      }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [clock_network_pins $clock] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set line [format "cts: %s %s worst clock pin slew %.1f ps at %s" $label $clock $worst $worst_pin]
    puts $line
    puts $report $line
  }
  close $report
}

# Report setup and hold at each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "cts: %s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Put a clock buffer in front of some loads of a net
# The buffer is built in odb rather than by insert_buffer, which left the
# parasitics estimate inconsistent (EST-0104) once a net had been split.
proc add_clock_buffer {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach load $loads {
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Detach the SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. They are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: detached [llength $sram_pins] SRAM clock pins"

# Find the key SRAM columns
# Abutting macros form one column, and the band is their common height.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set sram_columns {}
set band_low 1e12
set band_high -1e12
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x1 x2 y1 y2
  set band_low [expr {min($band_low, $y1)}]
  set band_high [expr {max($band_high, $y2)}]
  if {[llength $sram_columns] && $x1 - [lindex $sram_columns end 1] < 1000} {
    lset sram_columns end 1 $x2
  } else {
    lappend sram_columns [list $x1 $x2]
  }
}
puts "cts: key SRAM columns [join $sram_columns {, }] over y $band_low to $band_high"

# Split clock gates across the key SRAM columns
# In the second full pass the global router took gated clock nets that
# crossed a key SRAM around it, at up to 2.6 times the placement estimate,
# and the registers behind them arrived up to 150 ps late. A gate with at
# least 16 registers beside the SRAMs on each of two sides gets a copy for
# each further side, on the same clock and enables. Registers in the strips
# above and below the SRAMs, and sides with fewer registers, go to the copy
# whose registers lie nearest. Each gate then stands among its registers.
proc sink_side {x y} {
  if {$y < $::band_low || $y > $::band_high} {
    return -1
  }
  set side 0
  foreach column $::sram_columns {
    if {$x >= [lindex $column 1]} {
      incr side
    }
  }
  return $side
}

proc place_among {inst sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set best ""
  set best_distance 1e12
  foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$iterm getInst]
    }
  }
  lassign [$best getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set by_side [dict create]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    dict lappend by_side [sink_side $x $y] [list $iterm $x $y]
  }
  set major {}
  dict for {side sinks} $by_side {
    if {$side >= 0 && [llength $sinks] >= 16} {
      lappend major $side
    }
  }
  if {[llength $major] < 2} {
    continue
  }

  # Give every register a side
  set centres [dict create]
  foreach side $major {
    set xs {}
    set ys {}
    foreach sink [dict get $by_side $side] {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    dict set centres $side [list [mean $xs] [mean $ys]]
  }
  set groups [dict create]
  dict for {side sinks} $by_side {
    foreach sink $sinks {
      set home $side
      if {$side ni $major} {
        set best_distance 1e15
        dict for {candidate centre} $centres {
          set distance [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set home $candidate
          }
        }
      }
      dict lappend groups $home $sink
    }
  }

  # Keep the largest side on the gate and copy it for the others
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap side $major {list $side [llength [dict get $groups $side]]}]]] 0]
  set counts {}
  foreach side [lsort -integer $major] {
    set sinks [dict get $groups $side]
    lappend counts "side $side [llength $sinks]"
    if {$side == $largest} {
      place_among $inst $sinks
      continue
    }
    set name "[$inst getName]_side$side"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_side$side"]
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    place_among $copy $sinks
    incr gate_copies
  }
  incr split_gates
  puts "cts: split [$inst getName]: [join $counts {, }]"
}
detailed_placement
puts "cts: split $split_gates clock gates into $gate_copies more copies"

# Build both trees
# BUFx12 in LVT throughout, with small leaf clusters, which kept the register
# spread under 90 ps where a mix of BUFx4 to BUFx12 spread 100. The builder takes each gated
# branch behind an ICGx2 as a sub-tree and counts its insertion at the gate.
# Dummy loads are off, since with two corners loaded the builder finds no
# master for its dummy inverter (CTS-0118) and stops.
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -distance_between_buffers 30 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find the leaf buffers of the ungated clk tree
set leaves {}
foreach pin [clock_network_pins clk 0] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  foreach load [[$iterm getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      lappend leaves [$iterm getInst]
      break
    }
  }
}
puts "cts: clk has [llength $leaves] leaf buffers outside the clock gates"

# Give each SRAM a leaf buffer of its own
# An SRAM clock pin loads 25 fF, the pins of 60 flops, so it cannot share a
# leaf. Its buffer is driven from the net above the nearest register leaf
# and placed at the pin, which puts the SRAM at the registers' latency.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Place the buffer just outside the macro edge that holds the pin
  set macro_box [[$iterm getInst] getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - [$sram_buffer getWidth] - round(1.0 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clk on clkbuf_sram_%d, fed from %s %.1f um away" [[$iterm getInst] getName] $index \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Move tree buffers out of the SRAMs
# The builder puts each buffer on its branch without regard to the macros,
# and legalization then pushed those inside a key SRAM column to whichever
# edge lay nearest. In the fifth run the level 4 and 5 buffers above the miss
# table's registers, west of the first column, stood inside it and came out
# on its east edge, so the branch crossed the column three times, took five
# repeaters of the slew repair below, and its registers arrived 110 ps after
# the mean. Each buffer whose centre lies inside a macro (a key SRAM column
# or a tag SRAM, with a 2 um margin) moves, from the leaves up, to the point
# just outside the macro that is nearest in wire both to its driver and to
# the centre of its loads. The leaf buffers of the SRAMs are left at their
# pins.
proc macro_keepouts {margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach column $::sram_columns {
    lassign $column x1 x2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$::band_low - $margin}] \
      [expr {$x2 + $margin}] [expr {$::band_high + $margin}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc box_holding {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

proc median3 {a b c} {
  return [lindex [lsort -real [list $a $b $c]] 1]
}

proc buffer_height {inst heights} {
  upvar $heights memo
  set name [$inst getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set height 0
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
        set height [expr {max($height, 1 + [buffer_height $load memo])}]
      }
    }
  }
  set memo($name) $height
  return $height
}

proc clear_macros {margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_keepouts [expr {round($margin_um * $dbu)}]]
  set core [$block getCoreArea]
  set buffers {}
  array set heights {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers [list [buffer_height $inst heights] $inst]
  }
  set moved 0
  foreach entry [lsort -integer -index 0 $buffers] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    lassign [$inst getLocation] at_x at_y
    set at_x [expr {$at_x + $half_w}]
    set at_y [expr {$at_y + $half_h}]
    set box [box_holding $boxes $at_x $at_y]
    if {$box eq ""} {
      continue
    }

    # Centre of the loads, and the driver
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set load_x [mean $xs]
    set load_y [mean $ys]
    set from_x $at_x
    set from_y $at_y
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] ok from_x from_y
        }
      }
      foreach bterm [$input_net getBTerms] {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set from_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set from_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }

    # Try a point on each edge of the macro
    lassign $box x1 y1 x2 y2
    set along_x [expr {min(max([median3 $from_x $load_x $at_x], $x1), $x2)}]
    set along_y [expr {min(max([median3 $from_y $load_y $at_y], $y1), $y2)}]
    set best ""
    set best_cost 1e15
    foreach candidate [list [list $x1 $along_y] [list $x2 $along_y] [list $along_x $y1] [list $along_x $y2]] {
      lassign $candidate x y
      set x [expr {min(max($x, [$core xMin] + $half_w), [$core xMax] - $half_w)}]
      set y [expr {min(max($y, [$core yMin] + $half_h), [$core yMax] - $half_h)}]
      if {[box_holding $boxes $x $y] ne ""} {
        continue
      }
      set cost [expr {abs($x - $from_x) + abs($y - $from_y) + abs($x - $load_x) + abs($y - $load_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x y
    $inst setLocation [expr {round($x - $half_w)}] [expr {round($y - $half_h)}]
    incr moved
  }
  return $moved
}

set cleared [clear_macros 2.0]
puts "cts: moved $cleared tree buffers out of the SRAMs"

# Pull leaf buffers to their loads
# The builder puts each buffer at the centre of its cluster. Where that falls
# inside a key SRAM, legalization pushed the buffer to the SRAM's far edge:
# in the first full pass, leaf drivers of the spill and fill registers stood
# 45 um from their flops across an SRAM, and their routed nets reached 255 ps
# of clock slew at the slow corner where the placement estimate read 50. The
# tree is legalized first, and each leaf driver (a buffer that drives no
# other buffer) more than 20 um from the median of its loads moves onto the
# load nearest that median, which is a legal spot on the loads' side. The
# tree is then legalized again. The SRAM leaf buffers stay at their pins.
proc pull_leaf_buffers {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y [$iterm getInst]]
    }
    if {!$leaf || ![llength $loads]} {
      continue
    }
    set median_x [lindex [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] 0]
    set median_y [lindex [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] 1]
    lassign [$inst getLocation] at_x at_y
    if {abs($median_x - $at_x) + abs($median_y - $at_y) <= $limit_um * $dbu} {
      continue
    }
    set best ""
    set best_distance 1e12
    foreach load $loads {
      lassign $load x y load_inst
      set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $load_inst
      }
    }
    lassign [$best getLocation] to_x to_y
    $inst setLocation $to_x $to_y
    incr moved
  }
  detailed_placement
  return $moved
}

set pulled [pull_leaf_buffers 20]
puts "cts: pulled $pulled leaf buffers to their loads"

# Propagate both clocks for the measurements
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_trees built

# Repair clock slew
# The builder does not read a slew limit, and a few of its nets reach 130 ps
# at the slow corner (BUFx12 driving 15 loads over 80 um, a clock port
# driving its root 70 um away). Each net over 50 ps gets the next larger
# driver, or a BUFx24 behind a port or a clock gate, which cannot be resized.
# A net with a load over 60 um from its driver goes straight to the mending
# below, because the global router's estimate of such a wire came out three
# times the placement estimate (143 ps in one repeater at the slow corner).
set ladder {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set mend_count 0
set mended [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  set slow_nets [dict create]
  set long_nets [dict create]
  foreach clock {clk clk_cfg} {
    foreach pin [clock_network_pins $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 50.0} {
        dict set slow_nets [[$iterm getNet] getName] 1
      }
      if {[get_property $pin direction] eq "output" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] from_x from_y
        foreach load [[$iterm getNet] getITerms] {
          lassign [$load getAvgXY] ok load_x load_y
          if {abs($load_x - $from_x) + abs($load_y - $from_y) > 60.0 * $dbu} {
            dict set slow_nets [[$iterm getNet] getName] 1
            dict set long_nets [[$iterm getNet] getName] 1
            break
          }
        }
      }
    }
  }
  if {[dict size $slow_nets] == 0} {
    break
  }
  set resized 0
  set moved 0
  set inserted 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set step [expr {$driver eq "" ? -1 : [lsearch $ladder [[$driver getMaster] getName]]}]
    if {$step >= 0 && $step < [llength $ladder] - 1 && ![dict exists $long_nets $name]} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
      incr resized
      continue
    }

    # Mend a net that already has the largest driver, once
    # The builder can leave a leaf driver 70 um from its flops. A repeater at
    # the centre of the loads then takes the long wire on its single input. A
    # net whose loads themselves lie far apart is cut into two halves along
    # the longer side of their box. The new buffers are only resized later,
    # since splitting again only lengthens the wires above them.
    if {$step >= 0 && ![dict exists $mended $name] && ![string match clkbuf_mend_* [$driver getName]]} {
      dict set mended $name 1
      set loads {}
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok load_x load_y
          lappend loads [list $iterm $load_x $load_y]
          lappend xs $load_x
          lappend ys $load_y
        }
      }
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      lassign [$driver getLocation] driver_x driver_y
      set reach [expr {abs([mean $xs] - $driver_x) + abs([mean $ys] - $driver_y)}]
      if {$reach > ($width + $height) / 2} {
        set groups [list $loads]
        incr moved
      } elseif {[llength $loads] >= 2} {
        set loads [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
        set half [expr {[llength $loads] / 2}]
        set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
        incr inserted 2
      } else {
        continue
      }
      foreach group $groups {
        set iterms {}
        set group_x {}
        set group_y {}
        foreach load $group {
          lassign $load iterm load_x load_y
          lappend iterms $iterm
          lappend group_x $load_x
          lappend group_y $load_y
        }

        # Chain repeaters from the driver to the loads, at most 40 um apart,
        # built from the loads back
        set target_x [mean $group_x]
        set target_y [mean $group_y]
        set span [expr {abs($target_x - $driver_x) + abs($target_y - $driver_y)}]
        set stages [expr {max(1, int(ceil($span / (40.0 * $dbu))))}]
        for {set stage $stages} {$stage >= 1} {incr stage -1} {
          set at_x [expr {$driver_x + ($target_x - $driver_x) * $stage / double($stages)}]
          set at_y [expr {$driver_y + ($target_y - $driver_y) * $stage / double($stages)}]
          set buffer [add_clock_buffer $net $iterms BUFx12_ASAP7_75t_L clkbuf_mend_[incr mend_count] $at_x $at_y]
          set iterms [list [$buffer findITerm A]]
        }
      }
      continue
    }
    if {$step >= 0} {
      continue
    }
    if {$driver ne ""} {
      lassign [$driver getLocation] at_x at_y
    } else {
      set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set at_x [$pin_box xMin]
      set at_y [$pin_box yMin]
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
    add_clock_buffer $net $iterms BUFx24_ASAP7_75t_L clkbuf_drive_[incr mend_count] $at_x $at_y
    incr inserted
  }
  estimate_parasitics -placement
  puts "cts: slew pass $pass, [dict size $slow_nets] nets over 50 ps, $resized drivers resized, $moved repeaters and $inserted other buffers added"
}
report_trees repaired

# Delay the early leaves
# Some leaves, most of them behind shallow clock gates, arrive up to 85 ps
# ahead of the mean, beyond the 58.8 ps that port registers may stray. Each
# leaf whose registers arrive over 25 ps early gets BUFx12 stages in front of
# its driver, one for about every 28 ps, at most four. Only nets that drive
# registers alone count as leaves, so no branch is delayed twice.
set latencies [register_latencies clk max]
set clock_mean [mean [dict values $latencies]]
set delayed 0
foreach pin [clock_network_pins clk] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_driver [$iterm getInst]
  set values {}
  set others 0
  foreach load [[$iterm getNet] getITerms] {
    set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    regsub -all {\\} $key {} key
    if {[dict exists $latencies $key]} {
      lappend values [dict get $latencies $key]
    } elseif {[$load isInputSignal]} {
      incr others
    }
  }
  if {![llength $values] || $others > 0 || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set early [expr {$clock_mean - [mean $values]}]
  if {$early < 25.0} {
    continue
  }
  set stages [expr {min(4, max(1, round($early / 28.0)))}]
  lassign [$leaf_driver getLocation] at_x at_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$leaf_driver findITerm A]
    add_clock_buffer [$input getNet] [list $input] BUFx12_ASAP7_75t_L clkbuf_skew_[incr mend_count] $at_x $at_y
  }
  incr delayed
}
estimate_parasitics -placement
puts [format "cts: delayed %d early leaves against a mean of %.1f ps" $delayed $clock_mean]

# Delay early registers on inner nets
# The builder hangs a few registers straight on an inner net of the tree, a
# level or two ahead of the leaves. Those more than 30 ps early get a BUFx12
# of their own, or a short chain, at the register.
set latencies [register_latencies clk max]
set clock_mean [mean [dict values $latencies]]
set groups [dict create]
dict for {key latency} $latencies {
  set early [expr {$clock_mean - $latency}]
  if {$early < 30.0} {
    continue
  }
  set iterm [[$block findInst [string map {[ \\[ ] \\]} [file dirname $key]]] findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  dict lappend groups [[$iterm getNet] getName] [list $iterm $early]
}
set lifted 0
dict for {name members} $groups {
  set iterms {}
  set group_x {}
  set group_y {}
  set early 0.0
  foreach member $members {
    lassign $member iterm offset
    lassign [$iterm getAvgXY] ok load_x load_y
    lappend iterms $iterm
    lappend group_x $load_x
    lappend group_y $load_y
    set early [expr {max($early, $offset)}]
  }
  set net [$block findNet $name]
  set stages [expr {min(3, max(1, round($early / 28.0)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [add_clock_buffer $net $iterms BUFx12_ASAP7_75t_L clkbuf_skew_[incr mend_count] [mean $group_x] [mean $group_y]]
    set net [[$buffer findITerm A] getNet]
    set iterms [list [$buffer findITerm A]]
  }
  incr lifted [llength $members]
}
estimate_parasitics -placement
puts [format "cts: delayed %d early registers on inner nets against a mean of %.1f ps" $lifted $clock_mean]
report_trees skewed

# Lift late clock gates
# The registers behind a few gates arrive late: in the third full pass the
# command beat banks reached 70 ps after the mean once routed, where this
# estimate read 43, and 430 of their port registers broke the 58.8 ps limit.
# A gate whose registers arrive more than 20 ps after the mean is fed from
# the net above the buffer that drives it, one level up the tree. One lift
# was not enough on the sixth run's placement: the four beat gates arrived
# 79.5 ps late, and 64 ps after one level. Up to three rounds, the latencies
# measured again in between.
proc gated_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        regsub -all {\\} $key {} key
        lappend found $key
      }
    }
  }
  return $found
}

set lifted_gates 0
for {set round 1} {$round <= 3} {incr round} {
  set latencies [register_latencies clk max]
  set clock_mean [mean [dict values $latencies]]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set values {}
    foreach key [gated_registers [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $latencies $key]} {
        lappend values [dict get $latencies $key]
      }
    }
    if {![llength $values]} {
      continue
    }
    set late [expr {[mean $values] - $clock_mean}]
    if {$late <= 20.0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set driver_name [$driver getName]
    set old_net [$clock_pin getNet]
    $clock_pin connect [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
    incr lifted_gates
    incr count
    puts [format "cts: lifted %s, %d registers %.1f ps late, above %s" [$inst getName] [llength $values] $late $driver_name]
  }
  estimate_parasitics -placement
  puts [format "cts: lifted %d late clock gates in round %d against a mean of %.1f ps" $count $round $clock_mean]
  if {$count == 0} {
    break
  }
}
report_trees lifted

# Lift late branches
# Branches that reach the west band across a key SRAM column take the slew
# repair's repeaters on top of the builder's levels: with the buffers moved
# out of the SRAMs, the miss table's registers still arrived 66 ps after the
# mean at this point in a trial on the fifth run's placement, where the
# routed fourth pass had read up to 139 ps against the limit of 58.8. Each
# buffer whose ungated registers arrive on average more than 25 ps after the
# mean, and whose driver's do not, is fed from the net above that driver,
# one level up, unless its driver would then stand more than 60 um away (the
# slew repair's limit). Two rounds, the latencies measured again in between.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_distance {inst net} {
  set at [[$inst findITerm A] getAvgXY]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [$iterm getAvgXY]
      return [expr {abs([lindex $at 1] - [lindex $from 1]) + abs([lindex $at 2] - [lindex $from 2])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {abs([lindex $at 1] - [$box xMin]) + abs([lindex $at 2] - [$box yMin])}]
  }
  return 0
}

set lifted_branches 0
for {set round 1} {$round <= 2} {incr round} {
  set latencies [register_latencies clk max]
  set clock_mean [mean [dict values $latencies]]
  set late [dict create]
  foreach pin [clock_network_pins clk 0] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set values {}
    foreach key [gated_registers [[$inst findITerm Y] getNet]] {
      if {[dict exists $latencies $key]} {
        lappend values [dict get $latencies $key]
      }
    }
    if {[llength $values] && [mean $values] - $clock_mean > 25.0} {
      dict set late [$inst getName] [list $inst [expr {[mean $values] - $clock_mean}] [llength $values]]
    }
  }
  set count 0
  dict for {name entry} $late {
    lassign $entry inst offset registers
    set parent [driver_of [[$inst findITerm A] getNet]]
    if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]] || [dict exists $late [$parent getName]]} {
      continue
    }
    set above [[$parent findITerm A] getNet]
    set old_net [[$inst findITerm A] getNet]
    [$inst findITerm A] connect $above
    if {[pin_distance $inst $above] > 60.0 * $dbu} {
      [$inst findITerm A] connect $old_net
      continue
    }
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set parent_name [$parent getName]
    if {$loads == 0} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $old_net
    }
    incr count
    puts [format "cts: lifted %s, %d registers %.1f ps late, above %s" $name $registers $offset $parent_name]
  }
  estimate_parasitics -placement
  incr lifted_branches $count
  if {$count == 0} {
    break
  }
}
puts [format "cts: lifted %d late branches" $lifted_branches]
report_trees branches

# Balance clk_cfg to clk
# Each tree is built alone, so the smaller clk_cfg tree arrives early. Delay
# buffers go at the root of the earlier tree, one at a time, until the means
# at the slow corner lie within 9 ps of each other, or a buffer has carried
# the gap past zero. A buffer moves a mean by about 25 ps, so on the sixth
# run's placement, with 9 ps as the only test, buffers went on each tree in
# turn, the gap swinging between -16.0 and +9.6 ps.
set chain 0
set last_gap 0.0
while {$chain < 40} {
  set core_mean [mean [dict values [register_latencies clk max]]]
  set cfg_mean [mean [dict values [register_latencies clk_cfg max]]]
  set gap [expr {$core_mean - $cfg_mean}]
  if {abs($gap) < 9.0 || $gap * $last_gap < 0} {
    break
  }
  set last_gap $gap
  set early [expr {$gap > 0 ? "clk_cfg" : "clk"}]
  set root_net [[$block findBTerm $early] getNet]
  set root_load ""
  foreach load [$root_net getITerms] {
    set root_load [$load getInst]
  }
  lassign [$root_load getLocation] load_x load_y
  insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]] \
    -buffer_name clkdelay_${early}_$chain -net_name clkdelay_${early}_net
  estimate_parasitics -placement
  incr chain
  puts [format "cts: delay buffer %d on %s, gap was %.1f ps" $chain $early $gap]
}
puts [format "cts: clk mean %.1f ps, clk_cfg mean %.1f ps at the slow corner after %d delay buffers" \
  $core_mean $cfg_mean $chain]

# Legalize the tree
# The repeaters, delay buffers and lifted feeds added since stand on straight
# lines between their ends, some of them inside an SRAM.
set cleared [clear_macros 2.0]
puts "cts: moved $cleared tree buffers out of the SRAMs after the skew buffers"
set pulled [pull_leaf_buffers 20]
puts "cts: pulled $pulled leaf buffers to their loads after the skew buffers"
estimate_parasitics -placement
report_trees balanced

# Order each scan chain by clock leaf
# The chains were cut by position before the tree existed, so neighbours on
# a chain often hang on different leaves or behind different clock gates. In
# the second full pass the shift paths took 2,205 of the 3,340 endpoints that
# hold repair mended at this stage, with about two buffers each. Each chain
# keeps its flops and its ports, and is walked one leaf net at a time, the
# nearest leaf next, so that most shift paths join two flops of one leaf.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc nearest_flop {flops x y} {
  set best ""
  set best_distance 1e15
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  return [list $best $best_distance]
}

set chain_file $::env(SCAN_CHAINS)
set chain_lines {}
set order_lines {}
set leaf_hops_before 0
set leaf_hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set inst [chain_next [$port getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [chain_next [[$inst findITerm QN] getNet]]
  }
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {[llength $flops] == 0 || $out_buffer eq "NULL"} {
    puts "cts: ERROR: chain $chain cannot be traced from its ports"
    exit 1
  }
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr leaf_hops_before
    }
    set previous $leaf
  }

  # Walk the leaves from the scan_in pin
  set by_leaf [dict create]
  foreach flop $flops {
    dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set at_x [$box xMin]
  set at_y [$box yMin]
  set ordered {}
  while {[dict size $by_leaf]} {
    set best_leaf ""
    set best_distance 1e15
    dict for {leaf members} $by_leaf {
      set distance [lindex [nearest_flop $members $at_x $at_y] 1]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
      }
    }
    set members [dict get $by_leaf $best_leaf]
    dict unset by_leaf $best_leaf
    while {[llength $members]} {
      set flop [lindex [nearest_flop $members $at_x $at_y] 0]
      lappend ordered $flop
      set members [lsearch -all -inline -not -exact $members $flop]
      lassign [$flop getLocation] at_x at_y
    }
    incr leaf_hops_after
  }
  incr leaf_hops_after -1

  # Stitch the chain again, from the net that fed its first flop
  set source [[[lindex $flops 0] findITerm SI] getNet]
  set position 0
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
    lappend order_lines "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source
  $out_buffer setLocation {*}[[lindex $ordered end] getLocation]
  set clock [expr {$chain == 15 ? "clk_cfg" : "clk"}]
  set first_name [string map {\\ {}} [[lindex $ordered 0] getName]]
  set last_name [string map {\\ {}} [[lindex $ordered end] getName]]
  lappend chain_lines "$chain $clock [llength $ordered] $first_name $last_name"
}
detailed_placement
puts "cts: scan chains change leaf $leaf_hops_before times before ordering, $leaf_hops_after after"

# Write the chain list again for the checks and the shift simulation
set out [open $chain_file w]
puts $out "# generated by flow/cts.tcl: chain clock flops first last (each flop inverts)"
puts $out [join $chain_lines "\n"]
close $out
set out [open $::env(SCAN_ORDER) w]
puts $out "# generated by flow/cts.tcl: chain position flop, from scan_in"
puts $out [join $order_lines "\n"]
close $out
puts "cts: wrote $chain_file and $::env(SCAN_ORDER)"
estimate_parasitics -placement

# Set port budgets from the tree
# The SDC reads the registers' mean arrival once the tree is built, and sets
# every port delay against the register nearest that mean.
set ::clock_tree_built 1
read_sdc $sdc

estimate_parasitics -placement
report_slack tree

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_slack setup
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
report_slack hold

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack final
report_trees final

# Write reports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_design_area

# Connect supplies of the new buffers
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT_DB)
puts "cts: wrote $::env(OUT_DB)"
