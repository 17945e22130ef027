# Extraction of a routed database

source flow/settings.tcl
set_thread_count $route_thread_count

# Read views and the database that the caller names
read_physical_views
read_db $::env(EXTRACT_DB)

# Extract with the kit's rules and write the SPEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DB)] written to [file tail $::env(EXTRACT_SPEF)]"
