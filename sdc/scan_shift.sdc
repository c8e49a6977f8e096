# CLOCKS
# One tester clock drives all three clock ports during shift.
create_clock -name scan_clk -period 50.0 [get_ports {clk_core clk_ro clk_apb}]
set_clock_uncertainty -setup 1.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode with the reset synchronizers bypassed, so every flop loads from its scan input and
# takes its reset straight from the port.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/common.sdc
source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester gets a fifth of the 50 ns shift cycle on each side, which leaves over 35 ns for the
# wire from the east edge to the first and last flop of each chain.
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and strobes the outputs on the same budget, and the
# resets, which reach every flop directly in this mode, are driven by it too.
set functional_inputs [get_ports {cand_data[*] cand_strobe cand_bcid[*] trig_in[*] l1a_accept l1a_id[*]
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] ro_ready rst_core_n rst_ro_n rst_apb_n}]
set functional_outputs [get_ports {trig_out[*] apb_prdata[*] apb_pready apb_pslverr ro_data[*] ro_valid}]
set_input_delay  {*}$outside -max 10.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0  $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0  $functional_outputs
