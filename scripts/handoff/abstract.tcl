# ----------------------------------------------------------------------------
# abstract.tcl  LEF abstract of the final block
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

# Every layer in use is blocked over the whole block, as in the stock flow.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
