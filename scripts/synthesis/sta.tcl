source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc

# One derate of 5% for every cell, the SRAMs' 10% included, and no wires
set_timing_derate -late 1.05
set_timing_derate -early 0.95
report_wns
report_tns
report_checks -path_delay max -group_path_count 400 -format end
