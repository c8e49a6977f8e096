source flow/load.tcl
set start [clock seconds]
open_stage $results/3_scan.odb

# SUPPLY NETS
# The SRAMs take VDD! for the periphery and VDDARRAY! for the array, both from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_mem$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_mem$} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps across the whole block, which are also the
# block's supply pins. TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macro supply pins run upright on Metal4. Metal5 straps cross them over each macro and
# carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
stage_time pdn $start
