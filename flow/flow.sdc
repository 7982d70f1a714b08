# ----------------------------------------------------------------------------
# flow.sdc  Functional constraints with the test pins left free
# ----------------------------------------------------------------------------

source $::env(LTO_ROOT)/constraints/func.sdc

# Port buffering and design repair skip a net held by case analysis, which
# left scan_en driving 10,110 pins from its port in run r08. Sign-off holds
# it in each mode's own constraints. test_mode stays held, because free it
# carries an unclocked arrival through every root mux into the clock arrivals
# that the tree hook balances; the scan stitch buffers its port.
unset_case_analysis [get_ports scan_en]

# Free, scan_en reaches every scan-enable pin as a path of its own. It takes
# a bound of two core_clk periods, so that repair sees its tree, and no hold
# check, because the tester holds it steady around every shift and capture.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0.0 [get_ports scan_en]
set_max_delay 2353.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
