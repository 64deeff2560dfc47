# Power-on clear: register list

# Read the register list into rows of six fields
# A line that does not have them stops the stage.
proc read_register_list {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      puts "registers: ERROR: cannot read the line '$line' of $path"
      exit 1
    }
    lappend rows $fields
  }
  close $handle
  if {![llength $rows]} {
    puts "registers: ERROR: no register in $path"
    exit 1
  }
  return $rows
}

# Turn a name with [*] for each generate index into a regular expression
# Flops are named NAME[BIT]$_CELL_ by synthesis, or NAME$_CELL_ for one bit,
# and the database keeps the brackets escaped with a backslash.
set index_pattern {\\?\[[0-9]+\\?\]}
proc name_pattern {name} {
  set pattern [string map [list . {\.} {[*]} $::index_pattern] $name]
  return "^${pattern}(${::index_pattern})?\\\$"
}

# Instances of one row, found by name
proc find_flops {block name} {
  set pattern [name_pattern $name]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock gates that the flops of one row sit behind, found by walking up
# each flop's clock through buffers and inverters. This also finds the
# copies of a gate that the clock tree stage made (u_icg_side1). Every gate
# found must carry the row's gate name; a row with no gate must reach the
# clock port ungated.
proc find_gates {block flops gate_name} {
  set gates [dict create]
  set prefix [string map [list {[*]} $::index_pattern . {\.}] $gate_name]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 32 && $gate eq ""} {incr depth} {
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        puts "registers: ERROR: the clock of [$flop getName] has no driver"
        exit 1
      }
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set gate $driver
      } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
        set net [[$driver findITerm A] getNet]
      } else {
        puts "registers: ERROR: the clock of [$flop getName] passes $master_name [$driver getName]"
        exit 1
      }
    }
    if {$gate_name eq "-"} {
      if {$gate ne ""} {
        puts "registers: ERROR: [$flop getName] sits behind [$gate getName], the list gives no gate"
        exit 1
      }
      continue
    }
    if {$gate eq "" || ![regexp "^${prefix}\\.u_icg" [$gate getName]]} {
      puts "registers: ERROR: [$flop getName] does not sit behind a copy of $gate_name"
      exit 1
    }
    dict set gates [$gate getName] $gate
  }
  return [dict values $gates]
}
