# Power-on clear: edits on release 1.0's final database

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

source [file join [file dirname [info script]] registers.tcl]
set rows [read_register_list $::env(REGISTERS)]

proc fail {text} {
  puts "por_clear: ERROR: $text"
  exit 1
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    fail "no cell $name in the libraries"
  }
  return $found
}

# A gate's output net takes the gate's name with _y, since Verilog keeps
# instance and net names in one name space
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot create the net $name"
  }
  return $net
}

# Create a cell at a point, in microns
proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    fail "cannot create the cell $name"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Centre of a cell, in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Driver of a net, a cell's or an SRAM's output
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "the net [$net getName] has no driving cell"
}

# Record places and connections, to find what the edits change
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

# Take the fill out
# Finishing fills every free site, and the new cells need those sites. The
# fill is placed again after routing.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict unset places [$inst getName]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "por_clear: $fill_count fill cells taken out"

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# Route globally again and start an incremental global route
# The global routes stored with a routed database no longer match every net,
# as in the timing ECO, so a fresh global route comes first. The layer
# adjustments are half the timing ECO's: with those, the incremental route
# of the 7,500 changed nets was still in its maze rounds after 35 minutes,
# since the unchanged nets' routes hold the capacity that they left.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
global_route -congestion_iterations 50
global_route -start_incremental

#
# Registered copy of rst_por_n
#

# Find the input buffer of rst_por_n that feeds the engine's reset gate
set reset_port [$block findBTerm rst_por_n]
if {$reset_port eq "NULL" || [$reset_port getNet] eq "NULL"} {
  fail "no port rst_por_n"
}
set reset_gate [$block findInst u_reset_gate.u_and]
if {$reset_gate eq "NULL"} {
  fail "no reset gate u_reset_gate.u_and"
}
set reset_buffer ""
foreach iterm [[$reset_port getNet] getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $reset_gate} {
          set reset_buffer $inst
        }
      }
    }
  }
}
if {$reset_buffer eq ""} {
  fail "no input buffer of rst_por_n drives u_reset_gate.u_and"
}
set reset_net ""
foreach output [$reset_buffer getITerms] {
  if {[$output isOutputSignal]} {
    set reset_net [$output getNet]
  }
}
lassign [centre $reset_buffer] reset_x reset_y
puts [format "por_clear: rst_por_n input buffer %s at (%.2f, %.2f) um, net %s" [$reset_buffer getName] $reset_x $reset_y [$reset_net getName]]

# Walk up a clock net to its source
# The copy must be clocked in every cycle, so its leaf must reach clk
# through buffers and inverters only, never through a clock gate.
proc reaches_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      return 0
    }
    set net [[pin $driver A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Choose the copy's clock leaf
# The copy is a port register, so its clock must arrive near the mean that
# sign-off holds port registers to (58.8 ps either side). Among ungated leaf
# nets of clk, the one with a flop nearest the input buffer whose middle
# arrival lies within 20 ps of the mean is taken. The middle is the late
# arrival less 6.15%, as in the timing ECO.
set clock_mean [mean_clock_arrival clk slow]
set best ""
set best_distance 1e9
set checked [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $reset_x) + abs($y - $reset_y)}]
  if {$distance >= $best_distance} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] [reaches_clock_port $net]
  }
  if {![dict get $checked [$net getName]]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  set middle [expr {[sta::time_sta_ui [$path arrival]] * (1.0 - 0.0615)}]
  if {abs($middle - $clock_mean) > 20.0} {
    continue
  }
  set best $inst
  set best_distance $distance
  set best_middle $middle
}
if {$best eq ""} {
  fail "no ungated clk leaf within 20 ps of the mean arrival"
}
set clock_net [[$best findITerm CLK] getNet]
puts [format "por_clear: copy clocked from %s (flop %s, %.1f um from the buffer, middle arrival %.1f ps, mean %.1f ps)" \
  [$clock_net getName] [$best getName] $best_distance $best_middle $clock_mean]

# Place the copy beside the input buffer
set copy [new_cell DFFHQNx1_ASAP7_75t_L "u_scan_lock.noscan_por_q\$_DFF_P_" $reset_x $reset_y]
[pin $copy D] connect $reset_net
[pin $copy CLK] connect $clock_net
set clear_net [new_net por_clear]
[pin $copy QN] connect $clear_net

# Invert it for the data gates
set invert [new_cell INVx3_ASAP7_75t_L por_clear_invert $reset_x $reset_y]
[pin $invert A] connect $clear_net
set clear_n_net [new_net por_clear_n]
[pin $invert Y] connect $clear_n_net

#
# Key SRAM read after the power-on walk (review case P1)
#

# Net of a port after its input buffer
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $name"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[pin [$iterm getInst] Y] getNet]
    }
  }
  fail "no input buffer on the port $name"
}

proc find_one {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

# Take the cells off that drive nothing any more, back from a net
# A cell whose outputs have no load goes, and so on up its inputs. Flops,
# clock gates and macros stay.
set removed_cells {}
proc sweep_from {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram)} $master_name]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
  }
}

# Register power_walk_q's inverse beside it: power_walk_prev_n_q
# power_walk_q stands in a flop with only QN, whose net is the inverse that
# the new flop stores.
set power_walk [find_one "u_tag_store.power_walk\$_SDFFE_PN1P_"]
set power_walk_n_net [[pin $power_walk QN] getNet]
set walk_clock_net [[pin $power_walk CLK] getNet]
if {![reaches_clock_port $walk_clock_net]} {
  fail "power_walk_q is not clocked by an ungated clk leaf"
}
lassign [centre $power_walk] walk_x walk_y
set walk_copy [new_cell DFFHQNx1_ASAP7_75t_L "u_tag_store.power_walk_prev_n_q\$_DFF_P_" $walk_x $walk_y]
[pin $walk_copy D] connect $power_walk_n_net
[pin $walk_copy CLK] connect $walk_clock_net
set walk_copy_net [new_net power_walk_prev_q]
[pin $walk_copy QN] connect $walk_copy_net

# walk_read = previous power_walk_q AND NOT power_walk_q
set walk_read_gate [new_cell AND2x2_ASAP7_75t_L walk_read $walk_x $walk_y]
[pin $walk_read_gate A] connect $walk_copy_net
[pin $walk_read_gate B] connect $power_walk_n_net
set walk_read_net [new_net walk_read_y]
[pin $walk_read_gate Y] connect $walk_read_net

# The read reaches the key SRAMs only while the scan lock is set:
# walk_read_keys = walk_read AND lock, from the lock flop's QN through an
# inverter. power_walk_q is a scan flop, so after the lock has cleared a
# shift can make walk_read pulse; in the fifth edit's scan shift simulation
# each key SRAM took 247 accesses in the shift after the walk, with rst_n
# held low, and its output no longer showed what the walk left.
set lock [find_one "u_scan_lock.noscan_lock_q\$_SDFF_PN1_"]
lassign [centre $lock] lock_x lock_y
set lock_invert [new_cell INVx1_ASAP7_75t_L walk_read_lock $lock_x $lock_y]
[pin $lock_invert A] connect [[pin $lock QN] getNet]
set lock_net [new_net walk_read_lock_y]
[pin $lock_invert Y] connect $lock_net
set walk_keys_gate [new_cell AND2x2_ASAP7_75t_L walk_read_keys $walk_x $walk_y]
[pin $walk_keys_gate A] connect $walk_read_net
[pin $walk_keys_gate B] connect $lock_net
set walk_keys_net [new_net walk_read_keys_y]
[pin $walk_keys_gate Y] connect $walk_keys_net

# Enable each key SRAM in that cycle: ce_in = old enable OR walk_read_keys
set key_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend key_srams $inst
  }
}
if {[llength $key_srams] != 4} {
  fail "[llength $key_srams] key SRAMs, not 4"
}
set index 0
foreach sram $key_srams {
  set enable_pin [pin $sram ce_in]
  set enable_net [$enable_pin getNet]
  set driver [driver_of $enable_net]
  lassign [centre [$driver getInst]] x y
  set gate [new_cell OR2x2_ASAP7_75t_L walk_read_ce_[incr index] $x $y]
  [pin $gate A] connect $enable_net
  [pin $gate B] connect $walk_keys_net
  set read_net [new_net walk_read_ce_${index}_y]
  [pin $gate Y] connect $read_net
  $enable_pin disconnect
  $enable_pin connect $read_net
}

# Clear the scan lock at the edge of that read
# next lock = NOT rst_por_n OR a key input OR (lock AND NOT (walk_read AND
# NOT relock)), rebuilt from new cells; the old next-state cone, which took
# walk_last, is taken off where nothing else reads it.
set relock [find_one "u_scan_lock.noscan_relock_q\$_SDFF_PN0_"]
set keep [new_cell AOI21x1_ASAP7_75t_L scan_lock_keep $lock_x $lock_y]
[pin $keep A1] connect $walk_read_net
[pin $keep A2] connect [[pin $relock QN] getNet]
[pin $keep B] connect [[pin $lock QN] getNet]
set keep_net [new_net scan_lock_keep_y]
[pin $keep Y] connect $keep_net
set inputs [new_cell OR3x1_ASAP7_75t_L scan_lock_inputs $lock_x $lock_y]
[pin $inputs A] connect [port_net ikey_valid]
[pin $inputs B] connect [port_net cmd_valid]
[pin $inputs C] connect [port_net dram_rvalid]
set inputs_net [new_net scan_lock_inputs_y]
[pin $inputs Y] connect $inputs_net
set reset_invert [new_cell INVx1_ASAP7_75t_L scan_lock_reset $lock_x $lock_y]
[pin $reset_invert A] connect $reset_net
set reset_invert_net [new_net scan_lock_reset_y]
[pin $reset_invert Y] connect $reset_invert_net
set next [new_cell OR3x1_ASAP7_75t_L scan_lock_next $lock_x $lock_y]
[pin $next A] connect $inputs_net
[pin $next B] connect $keep_net
[pin $next C] connect $reset_invert_net
set next_net [new_net scan_lock_next_y]
[pin $next Y] connect $next_net
set old_next_net [[pin $lock D] getNet]
[pin $lock D] disconnect
[pin $lock D] connect $next_net
sweep_from $old_next_net
puts "por_clear: key SRAMs read in the cycle after the power-on walk; the scan lock's old next state took [llength $removed_cells] cells off: [join $removed_cells {, }]"
set handle [open $report_dir/removed_cells.txt w]
puts $handle [join $removed_cells \n]
close $handle

#
# Gates at the D pins and the test enables
#

# Rows cleared through their data select
# S5 loads s4_read ? read_data : 0, and its 512 flops stand at the key SRAMs'
# pin faces, partly in the 12 um channel between two SRAMs. With a gate at
# each D pin, the first route left 2,670 of its 2,939 markers on the new
# nets there after five iterations, and 5,581 markers in all. A gate on each
# net of the select's buffer tree that reaches the data gates clears the
# row instead: their select then reads 0 while por_clear is high, so each
# flop loads zero.
set select_rows {u_key_store.g_stripe[*].key_q}

# The input of a flop's AND2 data driver that does not come from an SRAM
proc select_input {flop} {
  set driver [driver_of [[pin $flop D] getNet]]
  set gate [$driver getInst]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    fail "[$flop getName]/D is driven by [[$gate getMaster] getName], not by an AND2 of its select and data"
  }
  set selects {}
  foreach name {A B} {
    set input [pin $gate $name]
    lassign [walk_to_root $input] net load
    if {![string match fakeram* [[[[driver_of $net] getInst] getMaster] getName]]} {
      lappend selects $input
    }
  }
  if {[llength $selects] != 1} {
    fail "[$gate getName] has [llength $selects] inputs that do not come from an SRAM"
  }
  return [lindex $selects 0]
}

# Walk up from an input pin through buffers to the first net that another
# cell drives; return that net and its load on the way to the pin
proc walk_to_root {load} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$load getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      fail "[[$load getInst] getName]/[[$load getMTerm] getName] reaches a port or nothing"
    }
    set driver [driver_of $net]
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name]} {
      return [list $net $load]
    }
    set load [pin [$driver getInst] A]
  }
  fail "no root within 32 buffers of [[$load getInst] getName]"
}

# Two rows can share a clock gate, which is opened once
set opened [dict create]
set data_sinks {}
set enable_sinks {}
set gate_count 0
set enable_count 0
foreach row $rows {
  lassign $row rtl_name netlist_name count load gate_name holds
  set flops [find_flops $block $netlist_name]
  if {[llength $flops] != $count} {
    fail "$netlist_name matches [llength $flops] flops, the list gives $count"
  }

  # Hold each clock gate open at its test enable: SE = scan enable OR por_clear
  set gates [find_gates $block $flops $gate_name]
  if {$gate_name ne "-" && ![llength $gates]} {
    fail "no clock gate matches $gate_name"
  }
  foreach clock_gate $gates {
    if {[dict exists $opened [$clock_gate getName]]} {
      continue
    }
    dict set opened [$clock_gate getName] 1
    set enable_pin [pin $clock_gate SE]
    set enable_net [$enable_pin getNet]
    if {$enable_net eq "NULL"} {
      fail "[$clock_gate getName]/SE is not connected"
    }
    lassign [centre $clock_gate] x y
    set gate [new_cell OR2x2_ASAP7_75t_L por_clear_se_[incr enable_count] $x $y]
    [pin $gate A] connect $enable_net
    set opened_net [new_net por_clear_se_${enable_count}_y]
    [pin $gate Y] connect $opened_net
    $enable_pin disconnect
    $enable_pin connect $opened_net
    lappend enable_sinks [list $x $y [pin $gate B]]
  }

  # A register that release 1.1 loads only with a port's valid
  # D = (d AND load AND NOT por_clear) OR (q AND NOT load AND NOT por_clear),
  # made of one AND2 and one OR2 for the row and, for each flop, a NOR2 of
  # (load OR por_clear) with QN and an AO21. The valid is taken after the
  # port's input buffer.
  set load_port [$block findBTerm $load]
  if {$load_port ne "NULL"} {
    set load_net [port_net $load]
    set xs [lmap flop $flops {lindex [centre $flop] 0}]
    set ys [lmap flop $flops {lindex [centre $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set take [new_cell AND2x2_ASAP7_75t_L por_clear_take_[incr gate_count] $x $y]
    [pin $take A] connect $load_net
    set take_net [new_net por_clear_take_${gate_count}_y]
    [pin $take Y] connect $take_net
    lappend data_sinks [list $x $y [pin $take B]]
    set hold [new_cell OR2x2_ASAP7_75t_L por_clear_hold_[incr enable_count] $x $y]
    [pin $hold A] connect $load_net
    set hold_net [new_net por_clear_hold_${enable_count}_y]
    [pin $hold Y] connect $hold_net
    lappend enable_sinks [list $x $y [pin $hold B]]
    foreach flop $flops {
      set data_pin [pin $flop D]
      set data_net [$data_pin getNet]
      set output_net [[pin $flop QN] getNet]
      if {$data_net eq "NULL" || $output_net eq "NULL"} {
        fail "[$flop getName] has no D or QN net"
      }
      lassign [centre $flop] x y
      set keep [new_cell NOR2x1_ASAP7_75t_L por_clear_keep_[incr gate_count] $x $y]
      [pin $keep A] connect $hold_net
      [pin $keep B] connect $output_net
      set keep_net [new_net por_clear_keep_${gate_count}_y]
      [pin $keep Y] connect $keep_net
      set gate [new_cell AO21x1_ASAP7_75t_L por_clear_d_[incr gate_count] $x $y]
      [pin $gate A1] connect $take_net
      [pin $gate A2] connect $data_net
      [pin $gate B] connect $keep_net
      set gated_net [new_net por_clear_d_${gate_count}_y]
      [pin $gate Y] connect $gated_net
      $data_pin disconnect
      $data_pin connect $gated_net
    }
    puts "por_clear: [llength $flops] flops of $rtl_name load only with $load, from [$load_net getName]"
    continue
  }

  # Clear a row through its data select
  if {$rtl_name in $select_rows} {
    set roots [dict create]
    foreach flop $flops {
      set select_pin [select_input $flop]
      dict set roots [[$select_pin getNet] getName] [[$select_pin getInst] getName]/[[$select_pin getMTerm] getName] $select_pin
    }
    foreach root_name [dict keys $roots] {
      set root_net [$block findNet $root_name]
      set loads [dict values [dict get $roots $root_name]]
      # Only the row's data gates move to the gated net. The select's
      # tree also feeds deeper buffers and the hold path of the select's
      # own flop, which keep the ungated select.
      set driver [driver_of $root_net]
      lassign [centre [$driver getInst]] x y
      set gate [new_cell AND2x2_ASAP7_75t_L por_clear_select_[incr gate_count] $x $y]
      [pin $gate A] connect $root_net
      set gated_net [new_net por_clear_select_${gate_count}_y]
      [pin $gate Y] connect $gated_net
      foreach load $loads {
        $load disconnect
        $load connect $gated_net
      }
      lappend data_sinks [list $x $y [pin $gate B]]
    }
    puts "por_clear: $rtl_name cleared through its select, one gate on each of the [dict size $roots] select nets that reach its data gates"
    continue
  }

  # Clear each flop: D = d AND NOT por_clear
  # Flops whose D net drives nothing but D pins of this row share one gate.
  set groups [dict create]
  foreach flop $flops {
    set data_net [[pin $flop D] getNet]
    if {$data_net eq "NULL"} {
      fail "[$flop getName]/D is not connected"
    }
    dict lappend groups [$data_net getName] $flop
  }
  set row_flops [dict create]
  foreach flop $flops {
    dict set row_flops [$flop getName] 1
  }
  set shared 0
  foreach data_name [dict keys $groups] {
    set data_net [$block findNet $data_name]
    set group [dict get $groups $data_name]
    set only_row 1
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $row_flops [[$iterm getInst] getName]]} {
        set only_row 0
      }
    }
    if {$only_row && [llength $group] > 1} {
      set parts [list $group]
      incr shared
    } else {
      set parts [lmap flop $group {list $flop}]
    }
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex [centre $flop] 0}]] / double([llength $part])}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex [centre $flop] 1}]] / double([llength $part])}]
      set gate [new_cell AND2x2_ASAP7_75t_L por_clear_d_[incr gate_count] $x $y]
      [pin $gate A] connect $data_net
      set gated_net [new_net por_clear_d_${gate_count}_y]
      [pin $gate Y] connect $gated_net
      foreach flop $part {
        set data_pin [pin $flop D]
        $data_pin disconnect
        $data_pin connect $gated_net
      }
      lappend data_sinks [list $x $y [pin $gate B]]
    }
  }
  if {$shared} {
    puts "por_clear: $rtl_name has $shared D nets that only its own flops read, each with one gate"
  }

}
puts "por_clear: $gate_count data gates and $enable_count test enable gates, [dict size $opened] clock gates held open"

#
# Buffer trees
#

# Split sinks into groups of at most limit sinks within span um
# Each split halves a group across its longer side.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Drive each group from a buffer placed at the group's sink nearest its
# centre, which lies in the rows, and return the buffers' inputs as sinks
proc buffer_level {sinks limit span master_name prefix} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $limit $span] {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    set nearest [lindex [lsort -real -index 2 [lmap sink $group {
      list [lindex $sink 0] [lindex $sink 1] [expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}]
    }]] 0]
    lassign $nearest x y
    set buffer [new_cell $master_name ${prefix}_[incr index] $x $y]
    set net [new_net ${prefix}_${index}_y]
    [pin $buffer Y] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    lappend next [list $x $y [pin $buffer A]]
  }
  return $next
}

# Build a tree from a root net to its sinks
# Leaves drive up to 16 gates within 30 um; each level above drives up to
# 8 buffers, over a span that grows with the level, until 8 or fewer are
# left for a buffer beside the root.
proc build_tree {root_net sinks prefix root_x root_y} {
  set level 0
  set limit 16
  set span 30.0
  set master_name BUFx4f_ASAP7_75t_L
  while {[llength $sinks] > 8} {
    set sinks [buffer_level $sinks $limit $span $master_name ${prefix}_[incr level]]
    puts "por_clear: $prefix level $level has [llength $sinks] buffers"
    set limit 8
    set span [expr {$span * 3.0}]
    set master_name BUFx12f_ASAP7_75t_L
  }
  # Drive what is left from one strong buffer beside the root
  # On the fourth edit the top buffers hung on the copy's QN and on the
  # inverter themselves: 95 and 87 fF, 1.2 ns of slew at SS, and every
  # clear path missed setup by up to 590 ps once routed and extracted.
  set root [new_cell BUFx16f_ASAP7_75t_L ${prefix}_root $root_x $root_y]
  [pin $root A] connect $root_net
  set net [new_net ${prefix}_root_y]
  [pin $root Y] connect $net
  foreach sink $sinks {
    [lindex $sink 2] connect $net
  }
  return $level
}

build_tree $clear_n_net $data_sinks por_clear_n $reset_x $reset_y
build_tree $clear_net $enable_sinks por_clear $reset_x $reset_y

#
# Legalize the new cells only
#

set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}

# Keep a site free on each side of every new cell, as the timing ECO does:
# a new cell against an unchanged flop once stopped the detailed route with
# DRT-1231 on that flop's scan enable pin.
set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] [$inst getLocation]
  dpl::set_padding_inst $inst 1 1
}
# Keep the new cells 1 um clear of the SRAMs while they are legalized, so
# that no new pin sits against a macro's edge. In the third edit, the wire
# of a gate whose flop stands in the channel between two key SRAMs ran along
# an SRAM's edge and left two M2 spacing markers to the macro; that gate
# stood 4 um from the edge, so the halo alone does not prevent such a wire.
set halo [expr {round(1.0 * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
puts "por_clear: [llength $new_cells] new cells, [llength $locked] cells locked, [llength $blockages] SRAMs kept 1 um clear"
if {[catch {detailed_placement} message]} {
  fail "legalizing the new cells around the locked ones failed: $message"
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far the new cells moved from their targets
set worst 0.0
set total 0.0
set worst_name ""
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  set total [expr {$total + $moved}]
  if {$moved > $worst} {
    set worst $moved
    set worst_name [$inst getName]
  }
}
puts [format "por_clear: new cells moved %.2f um on average from their targets, at most %.2f um (%s)" \
  [expr {$total / [llength $new_cells]}] $worst $worst_name]

# Check that no unchanged cell moved
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "por_clear: ERROR: $name moved or changed"
    incr moved_count
  }
}
if {$moved_count} {
  fail "$moved_count unchanged cells moved"
}

#
# Route globally and write the database for the detailed route
#

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "por_clear: [llength $new_cells] cells added, $rerouted nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/edit_congestion.rpt

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Time the new nets on their global routes and the others on the SPEF
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
foreach corner {slow fast} {
  puts [format "por_clear: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps (global routes on the new nets)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
write_db $::env(OUT_DB)
puts "por_clear: wrote $::env(OUT_DB)"
