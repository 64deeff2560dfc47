# Metal revision 1: connection edits on release 2.0's final database

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
  puts "metal_rev1: ERROR: $text"
  exit 1
}

# Names without the escapes of a flattened hierarchy
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Lift dont_touch from cells and nets for an edit, and set it back after
# The tie pairs and spares are dont_touch, and odb refuses a connection
# change on such an object.
proc lift_dont_touch {objects} {
  set kept {}
  foreach object $objects {
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  return $kept
}

proc restore_dont_touch {kept} {
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

# Read the slow and fast corners with the start's parasitics, cell
# libraries first for the units. LIB_FLAVOURS names the threshold voltages
# in use, so that the script also runs on a scratch design.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(LIB_FLAVOURS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set report [open $report_dir/edit.rpt w]
proc say {text} {
  puts "metal_rev1: $text"
  puts $::report $text
}

#
# Metal revision bit 0: move its net from the tie-low to the tie-high cell
#

set low ""
set high ""
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {g_metal_revision\[0\]\.u_tie_pair\.g_cells\.u_low$} $name]} {
    lappend low $inst
  } elseif {[regexp {g_metal_revision\[0\]\.u_tie_pair\.g_cells\.u_high$} $name]} {
    lappend high $inst
  }
}
if {[llength $low] != 1 || [llength $high] != 1} {
  fail "found [llength $low] tie-low and [llength $high] tie-high cells for metal revision bit 0, not one each"
}
if {![string match TIELO* [[$low getMaster] getName]] || ![string match TIEHI* [[$high getMaster] getName]]} {
  fail "bit 0's tie pair is [[$low getMaster] getName] and [[$high getMaster] getName]"
}
set low_pin [$low findITerm L]
set high_pin [$high findITerm H]
set bit_net [$low_pin getNet]
if {$bit_net eq "NULL"} {
  fail "[$low getName] drives no net, so bit 0 is not 0 in this database"
}
if {[$high_pin getNet] ne "NULL"} {
  fail "[$high getName] already drives [[$high_pin getNet] getName]"
}
set bit_loads [expr {[llength [$bit_net getITerms]] - 1}]
set kept [lift_dont_touch [list $low $high $bit_net]]
$low_pin disconnect
$high_pin connect $bit_net
restore_dont_touch $kept
say "bit 0: [$bit_net getName] ($bit_loads loads) moved from [$low getName] to [$high getName]"

#
# High-fanout net: choose one, by query
#

# Follow a net back through buffers and inverters to its source, and give
# the names met on the way
proc source_names {net} {
  set names [list [$net getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $names
    }
    set inst [$driver getInst]
    lappend names [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $names
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return $names
    }
    set net [lindex $inputs 0]
    lappend names [$net getName]
  }
  return $names
}

# Leave out resets, scan, clocks, ties and spares, because the change may
# add delay only to a functional path that has room for it.
set excluded {rst|reset|por|scan|clk|clock|tie|spare|revision}
set min_loads $::env(MIN_LOADS)
set margin $::env(SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] < $min_loads} {
    continue
  }
  if {[regexp -nocase $excluded [join [lmap name [source_names $net] {plain $name}]]]} {
    continue
  }
  set usable 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]] || $pin_name in {SE SI CLK}} {
      set usable 0
      break
    }
  }
  if {!$usable} {
    continue
  }
  set driver_pin [sta::find_pin [$driver getName]]
  if {$driver_pin eq "NULL"} {
    fail "the timer has no pin for [[$driver getInst] getName]"
  }
  set slack [get_property $driver_pin slack_max]
  set hold [get_property $driver_pin slack_min]
  if {$slack eq "INF" || $hold eq "INF" || $slack < $margin || $hold < $hold_margin} {
    continue
  }
  lappend candidates [list [llength $loads] [$net getName] $slack $hold]
}
if {![llength $candidates]} {
  fail "no signal net with $min_loads loads or more, $margin ps of setup slack and $hold_margin ps of hold slack"
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]
foreach row [lrange $candidates 0 4] {
  say [format "candidate: %s, %d loads, setup slack %.1f ps, hold slack %.1f ps" [lindex $row 1] [lindex $row 0] \
    [lindex $row 2] [lindex $row 3]]
}
lassign [lindex $candidates 0] load_count net_name slack hold
set net [$block findNet $net_name]
say [format "chosen net: %s, %d loads, setup slack %.1f ps, hold slack %.1f ps" $net_name $load_count $slack $hold]

# Sort the loads by distance from the driver and take the farther half
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    lappend loads $iterm
  }
}
lassign [$driver getAvgXY] ok driver_x driver_y
if {!$ok} {
  fail "the driver of $net_name has no pin shape"
}
set ranked {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] ok x y
  lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]
set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
set centre_x 0
set centre_y 0
foreach row $far {
  set centre_x [expr {$centre_x + [lindex $row 2]}]
  set centre_y [expr {$centre_y + [lindex $row 3]}]
}
set centre_x [expr {$centre_x / [llength $far]}]
set centre_y [expr {$centre_y / [llength $far]}]
say [format "farther loads: %d, from %.2f um to %.2f um from the driver, centred at (%.2f, %.2f) um" \
  [llength $far] [expr {double([lindex $far end 0]) / $dbu}] [expr {double([lindex $far 0 0]) / $dbu}] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

#
# Spare buffer of the nearest cluster
#

# A spare is free while its output drives no net and its input is on a
# tie-low cell. Its cluster is the set of spares on the same tie-low net.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_} [plain [$inst getName]]]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {![llength $inputs]} {
    continue
  }
  set tie_net [[lindex $inputs 0] getNet]
  if {$tie_net eq "NULL"} {
    continue
  }
  set tie_driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie_driver $iterm
    }
  }
  if {$tie_driver eq ""} {
    continue
  }
  set box [$inst getBBox]
  dict lappend clusters [$tie_net getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inputs $outputs]
}
if {![dict size $clusters]} {
  fail "no spare cell on a tie-low net"
}
set best ""
dict for {tie_name members} $clusters {
  set sum_x 0
  set sum_y 0
  set buffers {}
  foreach member $members {
    lassign $member inst x y inputs outputs
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)} $master -> strength] && [llength $inputs] == 1 && [llength $outputs] == 1 &&
        [[lindex $outputs 0] getNet] eq "NULL"} {
      lappend buffers [list $strength $inst]
    }
  }
  if {![llength $buffers]} {
    continue
  }
  set distance [expr {abs($sum_x / [llength $members] - $centre_x) + abs($sum_y / [llength $members] - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set buffers [lsort -integer -decreasing -index 0 $buffers]
    set best [list $distance $tie_name [lindex $buffers 0 1] [llength $members]]
  }
}
if {$best eq ""} {
  fail "no spare cluster has a free buffer"
}
lassign $best distance tie_name spare cluster_size
set tie_net [$block findNet $tie_name]
say [format "spare: %s (%s) in the cluster on %s (%d cells), %.2f um from the loads' centre" [$spare getName] \
  [[$spare getMaster] getName] $tie_name $cluster_size [expr {double($distance) / $dbu}]]

# Record the spare put to use, for the spares check
set used_file [open $::env(SPARES_USED) w]
puts $used_file [plain [$spare getName]]
close $used_file

# Take the spare's input off the tie-low net and put it on the chosen net
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    set spare_in $iterm
  } elseif {[$iterm isOutputSignal]} {
    set spare_out $iterm
  }
}
set kept [lift_dont_touch [concat [list $spare $net $tie_net] [lsort -unique [lmap row $far {[lindex $row 1] getInst}]]]]
$spare_in disconnect
$spare_in connect $net

# Move the farther loads onto the spare's output
set new_name [$spare getName]_y
if {[$block findNet $new_name] ne "NULL"} {
  fail "a net named $new_name exists already"
}
set new_net [odb::dbNet_create $block $new_name]
$spare_out connect $new_net
foreach row $far {
  set iterm [lindex $row 1]
  $iterm disconnect
  $iterm connect $new_net
}
restore_dont_touch $kept
say "moved [llength $far] loads of $net_name to $new_name"

#
# Take the wires off the changed nets and write the patched database
#

set changed [list $bit_net $net $new_net $tie_net]
foreach changed_net $changed {
  if {[$changed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed_net getWire]
  }
}
set handle [open $::env(CHANGED_NETS) w]
foreach changed_net $changed {
  puts $handle [$changed_net getName]
}
close $handle
say "changed nets: [llength $changed] ([join [lmap changed_net $changed {$changed_net getName}] {, }])"
close $report

# List the dont_touch cells and nets, which the DEF does not carry
set handle [open $::env(DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "inst [$inst getName]"
  }
}
foreach dont_touch_net [$block getNets] {
  if {[$dont_touch_net isDoNotTouch]} {
    puts $handle "net [$dont_touch_net getName]"
  }
}
close $handle

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
puts "metal_rev1: wrote $::env(OUT_DB) and $::env(OUT_DEF)"
