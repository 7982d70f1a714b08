# ----------------------------------------------------------------------------
# eco.tcl  Timing repair round on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $::env(LTO_ECO_DIR)
file mkdir $out

# ---- Parasitics from the routed wires ----

foreach corner {slow fast} {
  if {![file exists $::env(LTO_ECO_SPEF_$corner)]} {
    error "eco: no parasitics $::env(LTO_ECO_SPEF_$corner) for the $corner corner"
  }
  read_spef -corner $corner $::env(LTO_ECO_SPEF_$corner)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Location and master of every instance, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---- Repair ----

remove_fillers
global_route -start_incremental

# The mode pins are held by case analysis, so the flow's port buffering and
# design repair left them alone (scan_en drove 10,110 pins from the port).
# They are buffered here with the case analysis lifted.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name "lto_eco_${port}" -net_name "${port}_buffered"
}
repair_design -verbose
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}

# The hold aim is a few ps above zero, since the repair reads the slow
# corner's wires for new nets.
repair_timing -hold -hold_margin $::env(LTO_ECO_HOLD_MARGIN) -verbose
repair_timing -setup -verbose

# Unchanged cells stay where they are; only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before $name] location master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter $iterations

# ---- Fill and write ----

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
