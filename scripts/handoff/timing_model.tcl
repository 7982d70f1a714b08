# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The model would carry any source latency into every clock arc.
set_clock_latency -source 0 [all_clocks]

set start [clock seconds]
write_timing_model -library_name lto_$::env(HANDOFF_CORNER) -cell_name lto $::env(HANDOFF_OUT)
puts "write_timing_model: [expr {[clock seconds] - $start}] s"
