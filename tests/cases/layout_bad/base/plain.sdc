# ----------------------------------------------------------------------------
# plain.sdc  Clocks with no slew limit on the clock path
# ----------------------------------------------------------------------------
# Units are ps and fF.

create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name dsp_clk  -period 1204.7 [get_ports dsp_clk]
create_clock -name reg_clk  -period 5000.0 [get_ports reg_clk]

# Data path only, so the clock-pin check does not apply
set_max_transition 320.0 -data_path [all_clocks]
