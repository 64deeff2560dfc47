# Spare cells and metal revision tie pairs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the blocked areas
# Macros count with the 1.08 um halo that cuts the rows around them, and the
# keep-out with its placement blockage.
set macro_halo [expr {round(1.08 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
      [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x y {margin_x 0} {margin_y 0}} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x + $margin_x >= $x1 && $x - $margin_x < $x2 && $y + $margin_y >= $y1 && $y - $margin_y < $y2} {
      return 0
    }
  }
  return 1
}

# Mark the tie pairs dont_touch
# Each metal revision bit has a tie-high and a tie-low cell, with the bit's net
# on one of them. Tie repair, repair_design and repair_timing skip them, so
# neither cell is replaced, removed or buffered here or in later stages.
set tie_pairs [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_metal_revision\[(\d+)\]\.u_tie_pair\..*u_(high|low)$} $name -> bit side]} {
    dict set tie_pairs $bit $side $inst
  }
}
if {[dict size $tie_pairs] != 4} {
  puts "place: ERROR: found [dict size $tie_pairs] metal revision tie pairs, not 4"
  exit 1
}
dict for {bit sides} $tie_pairs {
  if {[dict size $sides] != 2} {
    puts "place: ERROR: tie pair of metal revision bit $bit has [dict size $sides] cells, not 2"
    exit 1
  }
  dict for {side inst} $sides {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Collect the fixed cells of every row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_row_at {x y} {
  foreach entry $::rows {
    lassign $entry row x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $entry
    }
  }
  return ""
}

proc spare_clear {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return [expr {[spare_free $x1 $y1] && [spare_free [expr {$x2 - 1}] [expr {$y2 - 1}]]}]
}

# Place each tie pair beside the loads of its bit
# The two cells abut in one row on free sites next to the read select that
# loads the bit, and are fixed there, so that legalization keeps them side by
# side and the metal change finds them where it expects.
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
foreach bit [lsort -integer [dict keys $tie_pairs]] {
  set high [dict get $tie_pairs $bit high]
  set low [dict get $tie_pairs $bit low]
  set bit_net ""
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set bit_net [$iterm getNet]
      }
    }
  }
  if {$bit_net eq ""} {
    puts "place: ERROR: metal revision bit $bit has no net on its tie pair"
    exit 1
  }
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$bit_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    puts "place: ERROR: metal revision bit $bit drives no load"
    exit 1
  }
  set load_x [expr {$load_x / $loads}]
  set load_y [expr {$load_y / $loads}]

  # Take the free pair of sites nearest the loads, within 20 rows
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set search [expr {20 * $row_height}]
  set candidates {}
  foreach entry $rows {
    lassign $entry row x1 y1 x2 y2
    if {abs($y1 + $row_height / 2 - $load_y) > $search || $x2 < $load_x - $search || $x1 > $load_x + $search} {
      continue
    }
    set first [expr {max($x1, $load_x - $search)}]
    set first [expr {$x1 + (($first - $x1 + $site_width - 1) / $site_width) * $site_width}]
    for {set x $first} {$x + $pair_width <= min($x2, $load_x + $search)} {incr x $site_width} {
      lappend candidates [list [expr {hypot($x + $pair_width / 2 - $load_x, $y1 + $row_height / 2 - $load_y)}] $row $x $y1 $y2]
    }
  }
  set spot ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row x y1 y2
    if {[spare_clear $x $y1 [expr {$x + $pair_width}] $y2]} {
      set spot [list $row $x $y1]
      break
    }
  }
  if {$spot eq ""} {
    puts "place: ERROR: found no free sites for the tie pair of metal revision bit $bit"
    exit 1
  }
  lassign $spot row x y
  set high_width [[$high getMaster] getWidth]
  foreach inst [list $high $low] at [list $x [expr {$x + $high_width}]] {
    $inst setOrient [$row getOrient]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
  }
  lappend fixed_boxes [list $x $y [expr {$x + $pair_width}] [expr {$y + $row_height}]]
  puts [format "place: tie pair of metal revision bit %d at (%.3f, %.3f), %.2f um from its load, net %s" $bit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {hypot($x + $pair_width / 2 - $load_x, $y + $row_height / 2 - $load_y) / $dbu}] \
    [string map {\\ {}} [$bit_net getName]]]
}

# Find the nearest point with room for a cluster
proc spare_room {x y} {
  set step [expr {$::sample / 2}]
  set nearest ""
  set nearest_distance 1e18
  for {set dy -16} {$dy <= 16} {incr dy} {
    for {set dx -16} {$dx <= 16} {incr dx} {
      set at_x [expr {round($x + $dx * $step)}]
      set at_y [expr {round($y + $dy * $step)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest_distance && [spare_free $at_x $at_y $::margin_x $::margin_y]} {
        set nearest_distance $distance
        set nearest [list $at_x $at_y]
      }
    }
  }
  if {$nearest eq ""} {
    puts [format "place: ERROR: no room for a spare cluster near (%.2f, %.2f)" \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    exit 1
  }
  return $nearest
}

# Lay a grid of clusters over the core
# The grid is the coarsest whose cells reach no further than 19 um from their
# centre, which leaves 1 um of the 20 um bound for legalization. A grid cell
# with at least 5% free sites gets one cluster near the centroid of its free
# area, at the nearest point where two rows of about 3 um fit clear of the SRAM
# halos and the keep-out. Grid cells over an SRAM get none, and those cut by an
# SRAM or the keep-out put theirs in the strip that remains.
set sample [expr {round(1.08 * $dbu)}]
set margin_x [expr {round(3.0 * $dbu)}]
set margin_y [expr {$row_height * 2}]
set reach [expr {19.0 * $dbu}]
set core_width [$core dx]
set core_height [$core dy]
set best ""
for {set columns 1} {$columns <= 40} {incr columns} {
  for {set grid_rows 1} {$grid_rows <= 40} {incr grid_rows} {
    set half_diagonal [expr {hypot(double($core_width) / $columns, double($core_height) / $grid_rows) / 2}]
    if {$half_diagonal <= $reach && ($best eq "" || $columns * $grid_rows < [lindex $best 0] * [lindex $best 1])} {
      set best [list $columns $grid_rows]
    }
  }
}
lassign $best columns grid_rows
set cell_width [expr {double($core_width) / $columns}]
set cell_height [expr {double($core_height) / $grid_rows}]
set centres {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx1 [expr {[$core xMin] + $column * $cell_width}]
    set gy1 [expr {[$core yMin] + $row_index * $cell_height}]
    set free {}
    for {set y [expr {$gy1 + $sample / 2}]} {$y < $gy1 + $cell_height} {set y [expr {$y + $sample}]} {
      for {set x [expr {$gx1 + $sample / 2}]} {$x < $gx1 + $cell_width} {set x [expr {$x + $sample}]} {
        if {[spare_free $x $y]} {
          lappend free [list $x $y]
        }
      }
    }
    set total [expr {int(ceil($cell_width / $sample) * ceil($cell_height / $sample))}]
    if {[llength $free] < 0.05 * $total} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $free {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $free]}]
    set mean_y [expr {$sum_y / [llength $free]}]
    lappend centres [spare_room $mean_x $mean_y]
  }
}
puts [format "place: spare grid of %d by %d cells of %.2f x %.2f um, %d clusters" $columns $grid_rows \
  [expr {$cell_width / $dbu}] [expr {$cell_height / $dbu}] [llength $centres]]

# Add clusters where free sites lie beyond the reach
# A grid cell that an SRAM splits can leave part of its free area far from
# the centroid, such as the strip below the tag SRAMs. The farthest free
# point gets a cluster of its own until every free point is within reach.
set free_points {}
set free_distances {}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
  for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    if {[spare_free $x $y]} {
      set nearest 1e18
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      lappend free_points [list $x $y]
      lappend free_distances $nearest
    }
  }
}
while 1 {
  set farthest 0.0
  set farthest_index -1
  set index 0
  foreach distance $free_distances {
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_index $index
    }
    incr index
  }
  if {$farthest <= $reach} {
    break
  }
  lassign [lindex $free_points $farthest_index] far_x far_y
  set centre [spare_room $far_x $far_y]
  lappend centres $centre
  puts [format "place: free point (%.2f, %.2f) is %.2f um from a cluster, added a cluster at (%.2f, %.2f)" \
    [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}] [expr {$farthest / $dbu}] \
    [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}]]
  set updated {}
  foreach point $free_points distance $free_distances {
    lappend updated [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
  }
  set free_distances $updated
}
puts [format "place: %d clusters, every free site within %.2f um of one" [llength $centres] [expr {$farthest / $dbu}]]

# Build the clusters
# Every input is tied to the cluster's own tie-low cell and every output is
# left open. The flop's clock pin is on the tie too, so the clock tree never
# reaches it, and it is no scan flop, so the chains leave it out. Everything
# but the flop is dont_touch: a dont_touch flop stops the tree builder
# (ODB-0370), and with its pins on a dont_touch net no repair can reach it.
set spare_kinds {
  inv_small INVx1 inv_large INVx4 buf_small BUFx2 buf_large BUFx4 nand2 NAND2x1 nor2 NOR2x1
  and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 ao22 AO22x1 flop DFFHQNx1
}
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} {
  puts "place: ERROR: no VDD or VSS net for the spare cells"
  exit 1
}
set cluster 0
set spare_count 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%02d" $cluster]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind cell} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      puts "place: ERROR: no master ${cell}_ASAP7_75t_L"
      exit 1
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr spare_count
  }

  # Connect supplies and mark the cells once connected
  # odb refuses a connection to a dont_touch net, and global_connect skips
  # dont_touch cells, so the supply pins are joined here.
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $power_net
      } elseif {$type eq "GROUND"} {
        $iterm connect $ground_net
      }
    }
  }
  foreach inst $members {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # Stack the cluster in two rows at its centre for legalization to settle
  set entry [spare_row_at $centre_x $centre_y]
  if {$entry eq ""} {
    puts "place: ERROR: cluster $prefix centre is in no row"
    exit 1
  }
  lassign $entry row x1 y1 x2 y2
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set line_width [expr {$width / 2}]
  set x [expr {$centre_x - $line_width / 2}]
  set y $y1
  set upper [spare_row_at $centre_x [expr {$y1 + $row_height + 1}]]
  if {$upper eq ""} {
    set upper [spare_row_at $centre_x [expr {$y1 - 1}]]
  }
  set start_x $x
  foreach inst $members {
    if {$x - $start_x >= $line_width && $upper ne "" && $y == $y1} {
      set row [lindex $upper 0]
      set y [lindex $upper 2]
      set x $start_x
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {($x / $site_width) * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}

# Measure the reach of the clusters over the placed logic
# Global placement can leave a few cells over a halo until legalization, so
# the bound is judged on the legal placement by the spare check.
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e18
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "place: %d spare cells in %d clusters, every globally placed logic cell within %.2f um of a cluster centre (farthest %s)" \
  $spare_count $cluster [expr {$farthest / $dbu}] [string map {\\ {}} $farthest_name]]
