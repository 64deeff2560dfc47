# Scan flop swap

set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  puts "scan_swap: ERROR: no scan_en net"
  exit 1
}

# Swap each plain flop for the scan flop of the same drive and Vt. SDFH has
# the same CLK, D and QN pins as DFFHQN, so only SE and SI are new. SI takes
# the flop's own QN until the chains are stitched after global placement.
# Tied to scan_en instead, the 7,000 SI pins made one net that timing-driven
# placement buffered into a chain.
set swapped [dict create]
set kept {}
set added_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]

  # Keep the secret registers off the chains
  if {[string match *secret_* $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    puts "scan_swap: ERROR: $name is a $master_name, which has no SDFH twin"
    exit 1
  }
  set scan_name SDFH${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    puts "scan_swap: ERROR: no master $scan_name"
    exit 1
  }

  # Rebuild the instance under its own name on the scan master
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "scan_q_$name"]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]

  dict incr swapped "$master_name -> $scan_name"
  set added_area [expr {$added_area + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report the swap
set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %6d %s" $count $pair]
  incr total $count
}
puts [format "scan_swap: %d flops swapped, %.1f um2 added, %d secret flops kept plain" $total $added_area [llength $kept]]
if {$total == 0} {
  puts "scan_swap: ERROR: no flop was swapped"
  exit 1
}
if {[llength $kept] == 0} {
  puts "scan_swap: ERROR: found no secret_ register to keep off the chains"
  exit 1
}

# Connect supplies of the new instances
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $out_db
puts "scan_swap: wrote $out_db"
