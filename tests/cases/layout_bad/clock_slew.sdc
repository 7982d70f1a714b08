# ----------------------------------------------------------------------------
# clock_slew.sdc  A clock-path slew limit tighter than the tree
# ----------------------------------------------------------------------------
# Units are ps and fF.

create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name dsp_clk  -period 1204.7 [get_ports dsp_clk]
create_clock -name reg_clk  -period 5000.0 [get_ports reg_clk]

set_max_transition 30.0 -clock_path [get_clocks {core_clk dsp_clk}]
set_max_transition 25.0 -clock_path \
  [get_clocks reg_clk]
