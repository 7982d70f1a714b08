# ----------------------------------------------------------------------------
# check_timing.tcl  Times the hand-off netlist, SDC and SPEF at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lto

set counts {}
set stream [open $::env(HANDOFF_COUNTS)]
foreach line [split [string trim [read $stream]] \n] {
  dict set counts {*}$line
}
close $stream
set logical [expr {[dict get $counts instances] - [dict get $counts physical]}]
set instances [llength [get_cells *]]

# Any warning means an object or option that did not survive the round trip.
set log ""
sta::with_output_to_variable log { read_sdc $::env(HANDOFF_SDC) }
puts $log
set warnings [regexp -all -line -nocase {^.*warning.*$} $log]

# A driver without a load (an unread input, an unused macro output) has no
# wire and so no parasitics. Only drivers with loads count.
read_spef $::env(HANDOFF_SPEF)
set annotation ""
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match -nocase "found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set port [get_ports -quiet [get_full_name $net]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "check_timing: unannotated drivers without a load: $unloaded, with loads: [llength $unannotated] [lrange $unannotated 0 9]"

# Checks and clocks as sign-off times the database. The tree is built, so an
# ideal clock means the SDC view lost its set_propagated_clock.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ideal {}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}

set setup [format %.1f [worst_slack -max]]
set hold  [format %.1f [worst_slack -min]]

# Slacks of the database in the session that wrote the SDC view
set stream [open $::env(HANDOFF_SLACKS)]
set database [string trim [read $stream]]
close $stream
if {![regexp {^setup (\S+) hold (\S+)$} $database -> database_setup database_hold]} {
  error "check_timing: unparsed slacks in $::env(HANDOFF_SLACKS): $database"
}
set equal [expr {$setup == $database_setup && $hold == $database_hold}]

puts "check_timing: [file tail $::env(HANDOFF_NETLIST)] $instances instances (database $logical without physical cells),\
  [file tail $::env(HANDOFF_SDC)] [llength [all_clocks]] clocks ([llength $ideal] ideal) and $warnings warnings,\
  [file tail $::env(HANDOFF_SPEF)] [llength $unannotated] unannotated drivers with loads ($unloaded without); $::env(HANDOFF_CORNER) setup $setup ps,\
  hold $hold ps ([expr {$equal ? "equal to" : "against"}] the database's $database_setup and $database_hold ps)"
if {$instances != $logical || $warnings || ![llength [all_clocks]] || [llength $ideal] || [llength $unannotated] || !$equal} {
  error "check_timing: the views do not read back cleanly"
}
