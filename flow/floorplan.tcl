# Floorplan

set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC_FUNC)
set out_db $::env(OUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count 4

# Read the seven-metal technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_lef $platform/lef/$macro.lef
}

# Read the cell libraries ahead of the SRAM views, which use ns and pF
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design kse
read_sdc $sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set swap_area 0.0
set key_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x128 { lappend key_srams [$inst getName] }
      fakeram7_64x21 { lappend tag_srams [$inst getName] }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Add the area that the scan swap will add to each flop it changes
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt] && ![string match *secret_* [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      puts "floorplan: ERROR: no SDFHx${drive}_ASAP7_75t_$vt for $name"
      exit 1
    }
    incr flop_count
    set swap_area [expr {$swap_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
if {[llength $key_srams] != 4 || [llength $tag_srams] != 4} {
  puts "floorplan: ERROR: found [llength $key_srams] key and [llength $tag_srams] tag SRAMs, not 4 and 4"
  exit 1
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: scan swap adds %.1f um2 over %d flops (%.4f um2 each)" $swap_area $flop_count [expr {$flop_count ? $swap_area / $flop_count : 0}]]

# Size the outline
# The outline was fixed at RTL freeze (commit 3e65e5c): a die of 204.768 x
# 136.620 um with a 2.16 um margin, a core of 3,712 sites by 490 rows. The
# sum below, at 48% of the cells after the scan swap, the taps and the
# macros, is the one that sized it, and is kept as a check: the frozen core
# must stay within two points of it either way. Taps are estimated at seven
# 0.108 x 0.27 cells a row (endcaps at each macro cut and taps in a
# checkerboard), then counted after tapcell.
set utilization 0.48
set margin 2.16
set row 0.27
set site 0.054
set tap_area 0.02916
set core_width [expr {3712 * $site}]
set core_height [expr {490 * $row}]
set rows 490
set taps [expr {$rows * 7}]
set need [expr {$cell_area + $swap_area + $macro_area + $taps * $tap_area}]
set frozen_utilization [expr {$need / ($core_width * $core_height)}]
puts [format "floorplan: frozen core at %.1f%% of the cells, swap, taps and macros (sized at %.0f%%)" \
  [expr {100 * $frozen_utilization}] [expr {100 * $utilization}]]
if {abs($frozen_utilization - $utilization) > 0.02} {
  puts [format "floorplan: ERROR: the netlist needs %.1f%% of the frozen core, more than two points from %.0f%%" \
    [expr {100 * $frozen_utilization}] [expr {100 * $utilization}]]
  exit 1
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Keep-out box
set keepout_width 24.0
set keepout_height 20.0
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
lassign $keepout kx1 ky1 kx2 ky2

# Place the key SRAMs by stripe
# The stripe order follows the generate index in the instance name. Origins sit on a
# 0.432 um grid in x (sites, M3 and M5 tracks) and 2.16 um in y (rows and M4 tracks),
# so every M4 pin lands on a track in either orientation.
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set key_srams [lsort -dictionary $key_srams]
set tag_srams [lsort -dictionary $tag_srams]
set key_master [$db findMaster fakeram_256x128]
set key_width [um [$key_master getWidth]]
set key_height [um [$key_master getHeight]]
set channel 12.0
set west_band [expr {0.27 * $core_width}]
set key_y [snap [expr {$margin + ($core_height - $key_height) / 2.0}] 2.16]
set m0_x [snap [expr {$margin + $west_band}] 0.432]
set m1_x [expr {ceil(($m0_x + $key_width) / 0.432) * 0.432}]
set m2_x [snap [expr {$m1_x + $key_width + $channel}] 0.432]
set m3_x [expr {ceil(($m2_x + $key_width) / 0.432) * 0.432}]
set stripe 0
foreach inst $key_srams x [list $m0_x $m1_x $m2_x $m3_x] orient {R0 MY R0 MY} {
  puts [format "floorplan: M%d %s at (%.3f, %.3f) %s" $stripe $inst $x $key_y $orient]
  place_macro -macro_name $inst -location [list $x $key_y] -orientation $orient -exact
  incr stripe
}
set key_east [expr {$m3_x + $key_width}]

# Place the tag SRAMs by way
# They stand in one row in the south strip of the west band, in back-to-back pairs
# (R0 then MY), so ways 1 and 2 share a pin channel as M1 and M2 do.
set tag_master [$db findMaster fakeram7_64x21]
set tag_width [um [$tag_master getWidth]]
set tag_height [um [$tag_master getHeight]]
set tag_channel 6.048
set tag_row_width [expr {4 * $tag_width + $tag_channel + 0.432}]
set tag_x [snap [expr {$margin + ($west_band - $tag_row_width) / 2.0}] 0.432]
set tag_y [snap [expr {$margin + ($key_y - $margin - $tag_height) / 2.0}] 2.16]
set tag_x1 [expr {ceil(($tag_x + $tag_width) / 0.432) * 0.432}]
set tag_x2 [snap [expr {$tag_x1 + $tag_width + $tag_channel}] 0.432]
set tag_x3 [expr {ceil(($tag_x2 + $tag_width) / 0.432) * 0.432}]
set way 0
foreach inst $tag_srams x [list $tag_x $tag_x1 $tag_x2 $tag_x3] orient {R0 MY R0 MY} {
  puts [format "floorplan: way %d %s at (%.3f, %.3f) %s" $way $inst $x $tag_y $orient]
  place_macro -macro_name $inst -location [list $x $tag_y] -orientation $orient -exact
  incr way
}

# Cut rows under the keep-out
# tapcell cuts rows at macros only, so rows that reach into the keep-out are rebuilt
# to end at its west edge before the taps go in.
foreach row_obj [$block getRows] {
  set box [$row_obj getBBox]
  if {[um [$box yMax]] <= $ky1 || [um [$box xMax]] <= $kx1} {
    continue
  }
  set name [$row_obj getName]
  set site_obj [$row_obj getSite]
  set origin [$row_obj getOrigin]
  set orient [$row_obj getOrient]
  set spacing [$row_obj getSpacing]
  set sites [expr {([dbu $kx1] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row_obj
  odb::dbRow_create $block $name $site_obj [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# Block the keep-out for placement and on every layer up to M7
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer_name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
}

# Insert taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Place pins along one edge, evenly and on track
# Edges west and east carry M4 pins, north and south M5 pins. The pitch is the largest
# whole number of tracks that spreads the list over the span.
proc place_pin_row {pins edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_obj [[ord::get_db_tech] findLayer $layer]
  set track_pitch [um [$layer_obj getPitch]]
  set offset 0.012
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set tracks [expr {int(floor(($end - $start) / $count / $track_pitch))}]
  if {$tracks < 2} {
    puts [format "floorplan: ERROR: %d pins need %.2f um on the %s edge, which has %.2f" \
      $count [expr {$count * 2 * $track_pitch}] $edge [expr {$end - $start}]]
    exit 1
  }
  set pitch [expr {$tracks * $track_pitch}]
  set first [expr {$start + (($end - $start) - ($count - 1) * $pitch) / 2.0}]
  set first [expr {$offset + ceil(($first - $offset) / $track_pitch) * $track_pitch}]
  set width [um [$layer_obj getWidth]]
  set x_max [um [$die xMax]]
  set y_max [um [$die yMax]]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list 0.096 $along]; set size [list 0.192 $width] }
      east  { set location [list [expr {$x_max - 0.096}] $along]; set size [list 0.192 $width] }
      south { set location [list $along 0.096]; set size [list $width 0.192] }
      north { set location [list $along [expr {$y_max - 0.096}]]; set size [list $width 0.192] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "floorplan: %-28s %4d pins on %s %s, pitch %.3f um (%d tracks), %.2f to %.2f um" \
    [lindex $pins 0] $count $edge $layer $pitch $tracks $first [expr {$first + ($count - 1) * $pitch}]]
}
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place XTS pins on the west edge
set edge_margin 4.32
place_pin_row [concat [ports xts_req_*] [ports xts_rsp_*]] west M4 $edge_margin [expr {$die_height - $edge_margin}]

# Place DRAM pins on the east edge, below the keep-out
set dram_pins [concat [ports dram_ar*] [ports dram_r*] [ports dram_aw*] [ports dram_w*] [ports dram_b*]]
place_pin_row $dram_pins east M4 $edge_margin [expr {$ky1 - $edge_margin}]

# Place command pins on the south edge under the key SRAMs
# The core clock and the two engine resets sit among them, at the middle of the key SRAM row, which is
# near the centre of the flops that the tree must reach.
set cmd_pins [ports cmd_*]
set half [expr {[llength $cmd_pins] / 2}]
set south_pins [concat [lrange $cmd_pins 0 [expr {$half - 1}]] clk rst_n rst_por_n [lrange $cmd_pins $half end]]
place_pin_row $south_pins south M5 $m0_x $key_east

# Place scan and AXI4-Lite pins on the south edge to the east
# scan_ pins sit next to the command port, and clk_cfg with rst_cfg_n lead the cfg_ group
# that their front end serves.
set scan_pins [concat scan_en [ports scan_in*] [ports scan_out*]]
set cfg_pins [concat clk_cfg rst_cfg_n [ports cfg_*]]
set east_start [expr {$key_east + 2.16}]
set east_end [expr {$die_width - $edge_margin}]
set scan_end [expr {$east_start + ($east_end - $east_start) * [llength $scan_pins] / double([llength $scan_pins] + [llength $cfg_pins])}]
place_pin_row $scan_pins south M5 $east_start $scan_end
place_pin_row $cfg_pins south M5 $scan_end $east_end

# Place internal key pins on the north edge, west of the keep-out
place_pin_row [concat ikey_valid [ports ikey_key*]] north M5 $m2_x [expr {$kx1 - $edge_margin}]

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    puts "floorplan: ERROR: pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  exit 1
}

# Report utilization after taps
set tap_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
set core_box [$block getCoreArea]
set core_um2 [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
puts [format "floorplan: %d taps, utilization %.2f%% now and %.2f%% after the scan swap" \
  $tap_count [expr {100.0 * $placed_area / $core_um2}] [expr {100.0 * ($placed_area + $swap_area) / $core_um2}]]

write_db $out_db
