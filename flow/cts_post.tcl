# ----------------------------------------------------------------------------
# cts_post.tcl  After the clock tree (POST_CTS_TCL)
# ----------------------------------------------------------------------------

source $::env(LTO_FLOW)/cts_tree.tcl

# Port budgets follow the tree: the SDC is read again with the tree marked
# built, and timing is repaired (setup, then hold).
set ::clock_tree_built 1
read_sdc $::env(LTO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
