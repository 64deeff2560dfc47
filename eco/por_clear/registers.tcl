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

# Clock gate cells of one row
proc find_gates {block name} {
  set pattern "^[string map [list . {\.} {[*]} $::index_pattern] $name]\\.u_icg\$"
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}
