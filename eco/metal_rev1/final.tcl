# Metal revision 1: final database, DEF, netlist and SPEF from the spliced DEF

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_PREFIX)
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Set dont_touch again on the cells and nets that had it, since the DEF
# does not carry it
set handle [open $::env(DONT_TOUCH)]
set count 0
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  set kind [lindex [split $line] 0]
  set name [string range $line [expr {[string length $kind] + 1}] end]
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    puts "metal_final: ERROR: no $kind $name for dont_touch"
    exit 1
  }
  $object setDoNotTouch 1
  incr count
}
close $handle
puts "metal_final: $count cells and nets set dont_touch"

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches
write_db $out.odb
write_def $out.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v
puts "metal_final: wrote $out.odb, $out.def and $out.v"

# Extract with the seven-layer rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
puts "metal_final: extracted $out.spef"
