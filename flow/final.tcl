source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT)/$::env(ROUTED_STAGE).odb

# FILL
# Every row is filled so that each n-well reaches a tap. Plain fillers only, since decap cells
# placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The DEF is written from the routed database before any extraction, which would drop the router's patches
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def

write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT)/6_final.v
