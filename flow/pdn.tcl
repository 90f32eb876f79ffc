source flow/load.tcl
load_stage 2_4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins. The chip's M8 straps cross them, so nothing goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# The M7 straps run to the die edge, so that every chip M8 strap crossing the block lands on them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default M6-M7 via arrays stand 34 nm apart and break the V6 spacing of 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# Every SRAM has its supply rails on M4. The core M5 straps pass over the macros and drop onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/2_5_pdn.odb
