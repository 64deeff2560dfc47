# Parasitic extraction

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# Extract with the seven-layer rules
# This runs in a session of its own and never writes the database, because
# extraction rewrites the wires it reads: a database saved after it broke
# the minimum-area rule 26,000 times and lost wires in the GDS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "extract: wrote $::env(OUT_SPEF)"
