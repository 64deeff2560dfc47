# Scan flop swap

set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]

# Find the internal scan enable, the output of the lock's mask on scan_en
# Every test enable of the ordinary clock gates is on it already, and the SE
# pins of the scan flops join it here.
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  puts "scan_swap: ERROR: no scan_en port net"
  exit 1
}
set scan_en ""
foreach iterm [[$scan_en_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match AND2* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SE"} {
        set scan_en $output
      }
    }
  }
}
if {$scan_en eq ""} {
  puts "scan_swap: ERROR: found no AND gate on scan_en that drives a clock gate's SE pin"
  exit 1
}
set gate_enables 0
set other_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq $scan_en} {
    incr gate_enables
  } elseif {$enable_net ne "NULL" && [llength [$enable_net getBTerms]]} {
    puts "scan_swap: ERROR: clock gate [$inst getName] takes its test enable from a port"
    exit 1
  } else {
    incr other_enables
  }
}
puts "scan_swap: internal scan enable [$scan_en getName] drives $gate_enables clock gate test enables"
puts "scan_swap: $other_enables clock gates take another test enable (the power-on clear's OR, or a tie)"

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

  # Keep the secret registers and the flops of the scan lock off the chains
  if {[string match *secret_* $name] || [string match u_scan_lock.* $name]} {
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
set lock_flops [llength [lsearch -all $kept u_scan_lock.*]]
puts [format "scan_swap: %d flops swapped, %.1f um2 added, %d secret and %d lock flops kept plain" \
  $total $added_area [expr {[llength $kept] - $lock_flops}] $lock_flops]
if {$total == 0} {
  puts "scan_swap: ERROR: no flop was swapped"
  exit 1
}
if {[llength $kept] == $lock_flops} {
  puts "scan_swap: ERROR: found no secret_ register to keep off the chains"
  exit 1
}

# Require the five flops of the scan lock
# The fifth is the registered copy of rst_por_n (noscan_por_q), which drives
# the power-on clear and holds the listed clock gates open.
if {$lock_flops != 5} {
  puts "scan_swap: ERROR: found $lock_flops flops in the scan lock, not 5"
  exit 1
}
if {[llength [lsearch -all -glob $kept {u_scan_lock.noscan_por_q*}]] != 1} {
  puts "scan_swap: ERROR: found no registered copy u_scan_lock.noscan_por_q among the lock flops"
  exit 1
}

# Connect supplies of the new instances
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $out_db
puts "scan_swap: wrote $out_db"
