# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of the lto block
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]

# ============================================================================
# Mode
# ============================================================================

# test_mode high puts scan_clk on every tree root mux, so every domain shifts on one clock
set_case_analysis 1 [get_ports test_mode]

# scan_en is free. High, it selects the scan input of every flip-flop and
# opens every clock gate; the tester changes it between the last shift edge
# and the capture edge and back, so its paths to every scan-enable and clock
# gate test-enable pin are timed here, setup and hold, with the port budget.
# Free, it leaves each flip-flop's D and SI paths and each gate's enable
# timed at once, so this mode times the capture paths as well.

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# ============================================================================
# Ports against scan_clk
# ============================================================================

# The scan flip-flop keeps its D check while scan_en is high, so the functional
# ports and the resets take the shift budget as well as the scan ports.
set shift_inputs [get_ports {
  cap_valid cap_data[*] tap_ready far_status[*]
  reg_req reg_we reg_addr[*] reg_wdata[*]
  core_rst_n dsp_rst_n reg_rst_n
  scan_in[*] scan_en
}]
set shift_outputs [all_outputs]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000.0 $shift_inputs
set_input_delay  {*}$outside -min    0.0 $shift_inputs
set_output_delay {*}$outside -max 4000.0 $shift_outputs
set_output_delay {*}$outside -min    0.0 $shift_outputs
