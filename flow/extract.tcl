source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT)/$::env(EXTRACT_STAGE).odb

# The database is not written back, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/$::env(EXTRACT_STAGE).spef
