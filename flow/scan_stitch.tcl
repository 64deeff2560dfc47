# Scan chain stitching

# Work on the open block, or read IN_DB when run alone
set stitch_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$stitch_alone} {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/kse/scan_chains.txt"}]
set order_file [file join [file dirname $chain_file] scan_order.txt]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along a serpentine. Strips hold equal counts, so that chains
# cut from whole strips have equal lengths.
proc scan_serpentine {flops strips} {
  set by_y [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $by_y]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set row [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$strip % 2 == 0} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
  }
  return $ordered
}

# Remove a tie cell or pass-through buffer that drives nothing, and then the
# tie behind such a buffer
proc scan_remove_idle {inst} {
  while {$inst ne "" && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          return
        }
      }
    }
    set feed ""
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
    odb::dbInst_destroy $inst
    set inst ""
    if {$feed ne ""} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
  }
}

# Group the scan flops by clock port
set groups [dict create clk {} clk_cfg {}]
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [scan_clock_port $clock_net]
  }
  set clock [dict get $clock_of_net $net_name]
  if {![dict exists $groups $clock]} {
    puts "scan_stitch: ERROR: [$inst getName] is clocked from '$clock', not from clk or clk_cfg"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict lappend groups $clock [list $inst $x $y]
}
set core_flops [llength [dict get $groups clk]]
set cfg_flops [llength [dict get $groups clk_cfg]]
puts "scan_stitch: $core_flops clk flops, $cfg_flops clk_cfg flops"
if {$core_flops < 15 || $cfg_flops == 0} {
  puts "scan_stitch: ERROR: too few scan flops on clk or on clk_cfg"
  exit 1
}

# Cut chains 0 to 14 from the clk flops, two strips each, and chain 15 from
# the clk_cfg flops, so that no chain mixes clocks. Every path in this block
# is synchronous and there is no synchronizer, so no chain can end on one.
set chains {}
set core_order [scan_serpentine [dict get $groups clk] 30]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $core_flops / 15}]
  set last [expr {($chain + 1) * $core_flops / 15 - 1}]
  lappend chains [list $chain clk [lrange $core_order $first $last]]
}
lappend chains [list 15 clk_cfg [scan_serpentine [dict get $groups clk_cfg] 2]]

# Stitch each chain from scan_in to scan_out. SDFH has only QN, so the
# chain inverts at every flop and scan_out shows scan_in inverted when the
# chain is odd in length. The chain ends on the lock's mask gate, which holds
# scan_out low while the lock is set.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_lines {}
set order_lines {}
foreach entry $chains {
  lassign $entry chain clock flops
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    lappend order_lines "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Find the lock's mask gate on scan_out. Its chain input is tied low in
  # the RTL and is freed from the tie here.
  # Synthesis may have put a buffer between the gate and the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set mask ""
  set net [$port getNet]
  for {set depth 0} {$depth < 4 && $mask eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match AND2* $cell]} {
      set mask $driver
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$mask eq ""} {
    puts "scan_stitch: ERROR: scan_out\[$chain\] is not driven by the lock's AND gate"
    exit 1
  }
  set tail [$mask findITerm A]
  set tie_net [$tail getNet]
  set tie ""
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
    puts "scan_stitch: ERROR: the chain input of [$mask getName] is not tied low"
    exit 1
  }
  $tail disconnect
  scan_remove_idle $tie

  # Drive the mask from the last flop through a buffer placed beside it
  set last [lindex $flops end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set tail_net [odb::dbNet_create $block "scan_tail_net_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $tail_net
  $tail connect $tail_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  set first_name [string map {\\ {}} [[lindex $flops 0 0] getName]]
  set last_name [string map {\\ {}} [$last getName]]
  lappend chain_lines "$chain $clock [llength $flops] $first_name $last_name"
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops, $first_name to $last_name"
}

# Check that no SI pin is left on its own flop's QN, the placeholder of the swap
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loose
  }
}
if {$loose} {
  puts "scan_stitch: ERROR: $loose SI pins still on their own QN"
  exit 1
}

# Check chain lengths
set lengths [lmap entry [lrange $chains 0 14] {llength [lindex $entry 2]}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan_stitch: chains 0 to 14 hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {$spread > 1} {
  puts "scan_stitch: ERROR: chains 0 to 14 differ by $spread flops"
  exit 1
}

# Write the chain list for the checks and the shift simulation
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# generated by flow/scan_stitch.tcl: chain clock flops first last (each flop inverts)"
puts $out [join $chain_lines "\n"]
close $out
set out [open $order_file w]
puts $out "# generated by flow/scan_stitch.tcl: chain position flop, from scan_in"
puts $out [join $order_lines "\n"]
close $out
puts "scan_stitch: wrote $chain_file and $order_file"

if {$stitch_alone} {
  write_db $::env(OUT_DB)
  puts "scan_stitch: wrote $::env(OUT_DB)"
}
