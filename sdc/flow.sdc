source sdc/func.sdc

# TEST CONTROLS
# The flow repairs with both test controls free, so that the chains and the reset bypass are
# timed beside the functional paths and shift gets its hold buffers. Sign-off times each mode
# with its own case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

