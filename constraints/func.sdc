# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of the lto block
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name dsp_clk  -period 1204.7 [get_ports dsp_clk]
create_clock -name reg_clk  -period 5000.0 [get_ports reg_clk]

set_clock_uncertainty -setup  35.3 [get_clocks core_clk]
set_clock_uncertainty -setup  36.2 [get_clocks dsp_clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold    8.0 [get_clocks {core_clk dsp_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]

# ============================================================================
# Mode
# ============================================================================

# test_mode low selects the functional clock at every tree root mux
set_case_analysis 0 [get_ports test_mode]

# scan_en low keeps every scan flip-flop on its D input and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Registers of one clock whose instance names match a pattern. An empty
# result stops the read, because the exception would then cover the clock.
proc domain_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register of $clock matches $pattern"
  }
  return $found
}

# ============================================================================
# core_clk
# ============================================================================

# Synchronizer first stages
set core_meta [domain_registers core_clk *meta_q*]

# Toggles and in-reset levels from dsp_clk and reg_clk reach core_clk only at
# the first stage of an lto_sync. The path is bounded to one core_clk period
# without clock latency, and hold is not checked because that stage is allowed
# to go metastable.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks {dsp_clk reg_clk}] -to $core_meta
set_false_path -hold -from [get_clocks {dsp_clk reg_clk}] -to $core_meta

# Held data
set core_held_in [concat [domain_registers dsp_clk *_xhold_q*] [domain_registers reg_clk *_xhold_q*]]

# Registers named *_xhold_q stay stable while their toggle crosses, and
# core_clk samples them only after the synchronized toggle says so. The path
# is bounded to one core_clk period so that the data settles before that
# qualifier can arrive, and hold is not checked for the same reason.
set_max_delay 1176.5 -ignore_clock_latency -from $core_held_in -to [get_clocks core_clk]
set_false_path -hold -from $core_held_in -to [get_clocks core_clk]

# ============================================================================
# dsp_clk
# ============================================================================

# ---- Capture bus ----

set outside [at_mean_arrival dsp_clk]
set_input_delay  {*}$outside -max 530.0 [get_ports {cap_valid cap_data[*]}]
set_input_delay  {*}$outside -min   0.0 [get_ports {cap_valid cap_data[*]}]
set_output_delay {*}$outside -max 480.0 [get_ports cap_ready]
set_output_delay {*}$outside -min   0.0 [get_ports cap_ready]

# ---- Tap bus ----

set outside [at_mean_arrival dsp_clk]
set_input_delay  {*}$outside -max 590.0 [get_ports tap_ready]
set_input_delay  {*}$outside -min   0.0 [get_ports tap_ready]
set_output_delay {*}$outside -max 590.0 [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$outside -min   0.0 [get_ports {tap_valid tap_data[*]}]

# ---- Far-end status ----

set outside [at_mean_arrival dsp_clk]
set_input_delay  {*}$outside -max 470.0 [get_ports {far_status[*]}]
set_input_delay  {*}$outside -min   0.0 [get_ports {far_status[*]}]

# ---- Crossings into dsp_clk ----

set dsp_meta [domain_registers dsp_clk *meta_q*]

# Toggles and the core in-reset level reach dsp_clk only at the first stage of
# an lto_sync. The path is bounded to one dsp_clk period without clock latency,
# and hold is not checked because that stage is allowed to go metastable.
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks core_clk] -to $dsp_meta
set_false_path -hold -from [get_clocks core_clk] -to $dsp_meta

set dsp_held_in [domain_registers core_clk *_xhold_q*]

# Held core data is sampled by dsp_clk only after its synchronized toggle
# arrives. It is bounded to one dsp_clk period and has no hold check.
set_max_delay 1204.7 -ignore_clock_latency -from $dsp_held_in -to [get_clocks dsp_clk]
set_false_path -hold -from $dsp_held_in -to [get_clocks dsp_clk]

# ============================================================================
# reg_clk
# ============================================================================

# ---- Register port ----

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 2000.0 $reg_inputs
set_input_delay  {*}$outside -min    0.0 $reg_inputs
set_output_delay {*}$outside -max 2200.0 $reg_outputs
set_output_delay {*}$outside -min    0.0 $reg_outputs

# ---- Crossings into reg_clk ----

set reg_meta [domain_registers reg_clk *meta_q*]

# The bridge acknowledge toggle and the core in-reset level reach reg_clk only
# at the first stage of an lto_sync. The path is bounded to one reg_clk period
# without clock latency, and hold is not checked because that stage is allowed
# to go metastable.
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $reg_meta
set_false_path -hold -from [get_clocks core_clk] -to $reg_meta

set reg_held_in [domain_registers core_clk *_xhold_q*]

# Held read data is sampled by reg_clk only after its synchronized toggle
# arrives. It is bounded to one reg_clk period and has no hold check.
set_max_delay 5000.0 -ignore_clock_latency -from $reg_held_in -to [get_clocks reg_clk]
set_false_path -hold -from $reg_held_in -to [get_clocks reg_clk]

# ============================================================================
# Resets
# ============================================================================

# Each reset pin is asynchronous and feeds only the first stage of its own
# domain's reset synchronizer. The path is bounded to one period of that
# domain, and hold is not checked because the synchronizer absorbs a release
# near the clock edge.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# An input delay of 0 gives each reset path a launch clock, so the timer
# checks it at all. The maximum delays above and below set its bound.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set outside [at_mean_arrival dsp_clk]
set_input_delay {*}$outside 0.0 [get_ports dsp_rst_n]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside 0.0 [get_ports reg_rst_n]

# dsp_rst_n is bounded like core_rst_n, to one dsp_clk period and without hold.
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_false_path -hold -from [get_ports dsp_rst_n]

# reg_rst_n is bounded like core_rst_n, to one reg_clk period and without hold.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# scan_out takes no bound. The stitch gates each bit with test_mode, which is
# held low above, so the port is constant 0 and has no path to time.

# The scan inputs carry no data in this mode, but the stitched chains join
# them to flip-flops. Each is bounded to one period of its chain's clock, and
# hold is not checked because the tester does not move them here. Chains 0 to
# 5 are in the core domain.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_false_path -hold -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]

# As for the resets, an input delay of 0 gives each scan input path a launch
# clock, and the maximum delay sets the bound.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set outside [at_mean_arrival dsp_clk]
set_input_delay {*}$outside 0.0 [get_ports {scan_in[6]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside 0.0 [get_ports {scan_in[7]}]

# Chain 6 is in the dsp domain, bounded to one dsp_clk period without hold.
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports {scan_in[6]}]
set_false_path -hold -from [get_ports {scan_in[6]}]

# Chain 7 is in the reg domain, bounded to one reg_clk period without hold.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports {scan_in[7]}]
set_false_path -hold -from [get_ports {scan_in[7]}]
