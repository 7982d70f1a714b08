# ----------------------------------------------------------------------------
# check_netlist.tcl  Links the netlist with supplies against the kit's LEF
# ----------------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lto

set counts {}
set stream [open $::env(HANDOFF_COUNTS)]
foreach line [split [string trim [read $stream]] \n] {
  dict set counts {*}$line
}
close $stream

set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# Every supply pin of every instance must reach a supply net
set open 0
set supplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open
    } else {
      incr supplied
    }
  }
}

puts "check_netlist: [file tail $::env(HANDOFF_NETLIST)] linked against [llength $::env(HANDOFF_LEFS)] LEF files,\
  $instances instances (database [dict get $counts instances]), $supplied supply pins on VDD and VSS, $open not"
if {$instances != [dict get $counts instances] || $open || !$supplied} {
  error "check_netlist: [file tail $::env(HANDOFF_NETLIST)] does not match the database"
}
