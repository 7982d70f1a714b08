# ----------------------------------------------------------------------------
# clock_slew_unread.sdc  A clock-path slew limit set from a variable
# ----------------------------------------------------------------------------
# Units are ps and fF.

create_clock -name core_clk -period 1176.5 [get_ports core_clk]

set clock_slew_limit 30.0
set_max_transition $clock_slew_limit -clock_path [all_clocks]
