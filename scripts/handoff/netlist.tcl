# ----------------------------------------------------------------------------
# netlist.tcl  Final netlist, logical and with supplies
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

# Taps, fillers and decaps have supply pins only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT_PG)

# Counts for the read-backs
set block [ord::get_db_block]
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr physical_count }
}
set counts [open $::env(HANDOFF_COUNTS) w]
puts $counts "instances [llength [$block getInsts]]"
puts $counts "physical $physical_count"
close $counts
