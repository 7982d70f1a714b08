# ----------------------------------------------------------------------------
# check_sdc.tcl  Reads written constraints back on the netlist
# ----------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lto

# Any warning means an object or option that did not survive the round trip.
set log ""
sta::with_output_to_variable log { read_sdc $::env(HANDOFF_SDC) }
puts $log
set warnings [regexp -all -line -nocase {^.*warning.*$} $log]

puts "[file tail $::env(HANDOFF_SDC)]: [llength [all_clocks]] clocks, $warnings warnings"
if {$warnings || ![llength [all_clocks]]} {
  error "$::env(HANDOFF_SDC) does not read back cleanly"
}
