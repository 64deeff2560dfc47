# Power grid

set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count 4
read_db $in_db
set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Connect supplies on every cell, tap and macro
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M2 rails double the M1 rails as in the stock platform. They halve the rail resistance
# and give the M2 to M5 via stacks a landing, and the M2 tracks already skip the rail line.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Wide M5 straps
# The grid's share of M6 and M7 is used up, so the drop is cut on M5. Straps
# of 0.6 um take about a quarter of the M5 tracks in the core, where signals
# used a fifth of M5 at global route. In an own static analysis at the second
# pass's power (an estimate), 0.12 um straps dropped 3.51% on VDD and 0.6 um
# straps 2.87%, and with the channel pair, the tag SRAM straps and the SRAM halo
# below, 2.66% on VDD and 2.49% on VSS.
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.072 -pitch 5.376 -offset 0.36 -snap_to_grid

# Add a pair at the west row end of the channel between the middle key SRAMs
# The clock tree runs down this channel, and its rows start about 3 um short of the
# first core strap. The pair stands 0.3 um clear of the SRAM halo, because pdngen
# dropped a strap 0.06 um from the halo over the whole height of the SRAM.
set key_east_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend key_east_edges [um [[$inst getBBox] xMax]]
  }
}
set channel_row_end [expr {[lindex [lsort -real $key_east_edges] 1] + 1.08}]
set core_west [um [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 \
  -offset [expr {$channel_row_end + 0.3 - $core_west}] -number_of_straps 1 -snap_to_grid

# Upper straps
# Each 0.544 um strap with its 0.072 um wide-metal spacing blocks 11 tracks of 0.064 um.
# A VDD and VSS pair every 5.632 um (88 tracks) blocks 22 of 88, which is 25.0% of the
# tracks on M6 and on M7. By drawn width alone the share is 2 x 0.544 / 5.632 = 19.3%.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.272 -pitch 5.632 -offset 1.0 -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.272 -pitch 5.632 -offset 1.0 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at the via rule pitch, since the default arrays break V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grids
# Dense M5 straps cross the macros' M4 VDD and VSS rails, which alternate every 0.384 um
# over the whole macro. A tag SRAM draws several times the current per area of a key
# SRAM, so its straps are 0.504 um wide.
# The halo below each SRAM is 1.0 um, not 1.08 um. A 1.08 um halo ends on the VSS rail
# of the last row beneath the SRAM, and pdngen left that rail without vias to M5.
define_pdn_grid -name key_sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.0 1.08 1.08}
add_pdn_stripe -grid key_sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.48 -snap_to_grid
add_pdn_connect -grid key_sram -layers {M4 M5}
add_pdn_connect -grid key_sram -layers {M5 M6}
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells fakeram7_64x21 -halo {1.08 1.0 1.08 1.08}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.504 -spacing 0.576 -pitch 2.16 -offset 0.48 -snap_to_grid
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

pdngen

# Add supply pins at the strap ends on the die edge
# M7 straps feed from the north and south edges, M6 straps from the west and east.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set feed_length [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count [dict create north 0 south 0 west 0 east 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      set edges {}
      if {$layer_name eq "M7" && $y2 >= [$die yMax]} { lappend edges north [list $x1 [expr {$y2 - $feed_length}] $x2 $y2] }
      if {$layer_name eq "M7" && $y1 <= [$die yMin]} { lappend edges south [list $x1 $y1 $x2 [expr {$y1 + $feed_length}]] }
      if {$layer_name eq "M6" && $x1 <= [$die xMin]} { lappend edges west [list $x1 $y1 [expr {$x1 + $feed_length}] $y2] }
      if {$layer_name eq "M6" && $x2 >= [$die xMax]} { lappend edges east [list [expr {$x2 - $feed_length}] $y1 $x2 $y2] }
      foreach {edge rect} $edges {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus FIRM
        dict incr count $edge
      }
    }
  }
  puts "pdn: $net_name feeds north [dict get $count north], south [dict get $count south], west [dict get $count west], east [dict get $count east]"
  dict for {edge number} $count {
    if {$number == 0} {
      puts "pdn: ERROR: $net_name has no feed on the $edge edge"
      exit 1
    }
  }
}

# Check both supplies
set failed 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/pdn_$net_name.rpt} result]} {
    puts "pdn: ERROR: check_power_grid $net_name: $result"
    set failed 1
  } else {
    puts "pdn: check_power_grid $net_name passed"
  }
}
if {$failed} {
  exit 1
}

write_db $out_db
