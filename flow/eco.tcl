# ----------------------------------------------------------------------------
# eco.tcl  Timing repair round on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set step  $::env(LTO_ECO_STEP)
set out   $::env(LTO_ECO_DIR)
set block ""
file mkdir $out

# OpenSTA here accepts set_mode and define_scene, but timing the two modes in
# one session crashed (SIGSEGV in ArrivalVisitor::enqueueRefPinInputDelays),
# since both SDCs give port delays a -reference_pin. Each mode is therefore
# repaired in a session of its own: shift hold first, then func.
set mode_sdc [dict create func $::env(LTO_ECO_FUNC_SDC) shift $::env(LTO_ECO_SHIFT_SDC)]

# ============================================================================
# Procedures
# ============================================================================

# Liberty of both corners, the database, the routed parasitics of each corner
# and one mode's SDC, in the order that sign-off uses
proc eco_load {odb mode} {
  global block mode_sdc
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set block [ord::get_db_block]

  # Each corner reads the parasitics itself, because one shared read reduces
  # the wires with one corner's drivers (fast-corner hold 6 ps off sign-off's).
  foreach corner {slow fast} {
    set spef $::env(LTO_ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      error "eco: no parasitics $spef for the $corner corner"
    }
    read_spef -corner $corner $spef
  }

  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst slack, total negative slack and failing endpoints per corner, in ps
proc eco_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "eco: %-14s %-4s" $label $corner]
    foreach side {max min} {
      set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      append line [format "  %s %8.1f tns %9.1f (%d)" [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] [llength $failing]]
    }
    puts $line
  }
  puts [format "eco: %-14s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Location and master of every instance
proc eco_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Instances that are new, moved or of another master since the snapshot
proc eco_changed {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

proc eco_time {part start} {
  puts [format "eco: %s took %.1f min" $part [expr {([clock seconds] - $start) / 60.0}]]
}

# ============================================================================
# Report on a routed database
# ============================================================================

if {$step eq "report"} {
  eco_load $::env(LTO_ECO_ODB) $::env(LTO_ECO_MODE)
  eco_slack "$::env(LTO_ECO_MODE)"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_checks -path_delay min -scenes slow -format end -group_path_count 5
  exit
}

# ============================================================================
# Shift-mode hold
# ============================================================================

set hold_margin $::env(LTO_ECO_HOLD_MARGIN)

if {$step eq "shift"} {
  set start [clock seconds]
  eco_load $::env(LTO_RESULTS)/6_final.odb shift
  eco_slack "shift before"
  eco_time "shift load" $start
  set before [eco_cells]

  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -verbose

  # repair_timing can leave endpoints short of hold (RSZ-0064). Those get a
  # buffer of their own ahead of the pin, one round at a time.
  set round 0
  while {$round < $::env(LTO_ECO_HOLD_ROUNDS)} {
    set failing [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $failing]} {
      break
    }
    incr round
    set index 0
    foreach path $failing {
      set pin [get_full_name [$path pin]]
      if {[[$path pin] is_top_level_port]} {
        continue
      }
      insert_buffer -buffer_cell $::env(LTO_ECO_HOLD_CELL) -load_pins [get_pins $pin] \
        -buffer_name "eco_hold_${round}_$index" -net_name "eco_hold_net_${round}_$index"
      incr index
    }
    puts "eco: hold round $round, $index pins given a buffer"
    if {!$index} {
      break
    }
  }
  eco_slack "shift after"
  eco_time "shift repair" $start

  set changed [eco_changed $before]
  set added 0
  foreach name $changed {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  puts "eco: shift mode changed [llength $changed] instances, $added new"
  set file [open $out/6_eco_shift.txt w]
  puts $file [join $changed \n]
  close $file
  write_db $out/6_eco_shift.odb
  exit
}

# ============================================================================
# Func mode: repair and legalize
# ============================================================================

if {$step eq "func"} {
  set start [clock seconds]
  set shift_odb $out/6_eco_shift.odb
  if {![file exists $shift_odb]} {
    error "eco: run the shift step first ($shift_odb)"
  }
  eco_load $shift_odb func
  eco_slack "func before"
  eco_time "func load" $start
  set before [eco_cells]
  set file [open $out/6_eco_shift.txt]
  set shift_changed [split [string trim [read $file]] \n]
  close $file

  # ---- Repair ----

  set start [clock seconds]
  remove_fillers

  # Case analysis holds the mode pins, which hides their nets from design
  # repair. The test_mode inverter and the scan_clk gate read up to 1,090 ps of
  # slew at the three root muxes in r09. Repair runs with both pins free, and a
  # port that still drives its pins directly gets a buffer first.
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set net [$block findNet $port]
    set pins [llength [$net getITerms]]
    if {$pins > $::env(LTO_ECO_PORT_FANOUT)} {
      puts "eco: $port drives $pins pins, buffered"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name "lto_eco_${port}" -net_name "${port}_buffered"
    }
  }
  repair_design -verbose
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }

  repair_timing -hold -hold_margin $hold_margin -verbose

  # Buffer removal would take out the shift-mode hold buffers, which this
  # session does not time.
  repair_timing -setup -setup_margin $::env(LTO_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  eco_slack "func repaired"
  eco_time "func repair" $start

  # ---- Legalize ----

  # Unchanged cells stay where they are; only new, resized and shift-mode cells move
  set start [clock seconds]
  set changed [lsort -unique [concat [eco_changed $before] $shift_changed]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted -exact $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set changed [lsort -unique [concat [eco_changed $before] $shift_changed]]
  set added 0
  foreach name $changed {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  puts "eco: [llength $changed] instances new, moved or resized, $added new in func mode"
  eco_time "legalize" $start

  set file [open $out/6_eco_placed.txt w]
  puts $file [join $changed \n]
  close $file
  write_db $out/6_eco_placed.odb
  write_sdc -no_timestamp $out/6_1_fill.sdc
  exit
}

# ============================================================================
# Route and fill
# ============================================================================

if {$step ne "route"} {
  error "eco: unknown step $step"
}

# Routing needs no timing, so this session reads the database alone.
read_db $out/6_eco_placed.odb
set block [ord::get_db_block]

# r09's tree hook gave each enable AND the name of its own net, and the
# written parasitics of those 46 nets could not be read back (STA-1652,
# sign-off's parasitics check). The ANDs take names of their own.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match lto_gate_enable_* $name] && [$block findNet $name] ne "NULL"} {
    $inst rename [string map {lto_gate_enable_ lto_gate_and_} $name]
  }
}
set file [open $out/6_eco_placed.txt]
set changed [split [string trim [read $file]] \n]
close $file

proc eco_unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The wires of every net on a changed cell are routed again
set start [clock seconds]
set touched {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
eco_unroute [dict values $touched]
puts "eco: [dict size $touched] nets routed again"
set grt_args {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$grt_args
eco_time "global route" $start

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log

# A routed block can stop the router with DRT-1231 (a pin without access
# point) on nets that were not touched, which only the log names. Their wires
# are destroyed too, and the router runs again.
set start [clock seconds]
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
  incr attempt
  puts "eco: detailed_route stopped ($message)"
  set file [open $route_log]
  set text [read $file]
  close $file
  set stuck {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    foreach name [list $pin [string map {\\ {}} $pin]] {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set stuck [[$iterm getNet] getName] [$iterm getNet]
        break
      }
    }
  }
  if {![dict size $stuck] || $attempt > 3} {
    error "eco: detailed_route failed: $message"
  }
  puts "eco: [dict size $stuck] nets of pins without access routed again"
  eco_unroute [dict values $stuck]
}
eco_time "detailed route" $start

# Rerouted long nets can break the antenna rules again
set start [clock seconds]
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log] && $round < 3} {
  incr round
  if {[catch {repair_antennas} repaired] || !$repaired} {
    puts "eco: repair_antennas inserted nothing"
    break
  }
  detailed_route {*}$route_args
}
eco_time "antennas" $start

# ---- Fill and write ----

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/6_1_fill.odb
