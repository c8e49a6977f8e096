# CLOCKS
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
create_clock -name clk_ro   -period 10.0   [get_ports clk_ro]
create_clock -name clk_apb  -period 50.0   [get_ports clk_apb]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_ro]
set_clock_uncertainty -setup 1.5  [get_clocks clk_apb]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift and the reset bypass are held off here because scan_shift times them in its own mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/common.sdc
source /opt/signoff/sdc.tcl

# CANDIDATE AND TRIGGER BUSES, L1 (clk_core)
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 3.3 [get_ports {cand_data[*] cand_strobe cand_bcid[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cand_data[*] cand_strobe cand_bcid[*]}]
set_input_delay  {*}$outside -max 4.2 [get_ports {trig_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {trig_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {trig_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {trig_out[*]}]
set_input_delay  {*}$outside -max 3.7 [get_ports {l1a_accept l1a_id[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {l1a_accept l1a_id[*]}]

# APB (clk_apb)
set outside [at_mean_arrival clk_apb]
set_input_delay  {*}$outside -max 20.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# READOUT STREAM (clk_ro)
set outside [at_mean_arrival clk_ro]
set_output_delay {*}$outside -max 5.0 [get_ports {ro_data[*] ro_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_data[*] ro_valid}]
set_input_delay  {*}$outside -max 5.5 [get_ports ro_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports ro_ready]

# SCAN PORTS
# The last flop of each chain still drives its scan output here, so each chain's ports get a
# budget against their own domain.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_ro clk_apb}
for {set chain 0} {$chain < 8} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$outside -max 2.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS
# Every crossing is bounded to 8.0 ns of data path, just under the shortest period (clk_core),
# so a Gray pointer word or a held word settles within one cycle of the faster clock.
set crossing_bound 8.0

# In this mode the raw reset ports reach only the reset synchronizers and the synchronizers that
# carry each reset into the other domains. They are asynchronous inputs, so the data path is
# bounded and hold is not checked.
set reset_ports [get_ports {rst_core_n rst_ro_n rst_apb_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Output FIFO Gray pointers into their first synchronizer stage. The clocks are unrelated, so hold
# is not checked. One bit changes per write or read, and the bound keeps the word's skew below a
# clk_core cycle.
set gray_pins [get_pins {*u_read_gray_sync.stage1*/D *u_write_gray_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $gray_pins
set_false_path -hold -to $gray_pins

# Configuration and snapshot toggles into their first synchronizer stage. Each toggle changes only
# after the other side has answered, so no hold check applies.
set toggle_pins [get_pins {*u_config_request_sync.stage1*/D *u_config_ack_sync.stage1*/D
    *u_snapshot_request_sync.stage1*/D *u_snapshot_ack_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $toggle_pins
set_false_path -hold -to $toggle_pins

# Held configuration and counter words. They stay still from before their toggle leaves until the
# answer returns, and are captured only after the toggle has passed three stages.
set config_hold [get_pins {*u_apb_regs.config_hold_*/CLK}]
set config_core [get_pins {*u_apb_regs.core_latency*/D *u_apb_regs.core_sector_mask*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $config_hold -to $config_core
set_false_path -hold -from $config_hold -to $config_core
set counter_hold [get_pins {*u_apb_regs.counter_hold*/CLK}]
set counter_copy [get_pins {*u_apb_regs.counter_copy*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $counter_hold -to $counter_copy
set_false_path -hold -from $counter_hold -to $counter_copy
