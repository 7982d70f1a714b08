# ----------------------------------------------------------------------------
# worst_paths.tcl  Worst paths of one mode at one corner
# ----------------------------------------------------------------------------

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side   $::env(HANDOFF_PATH_DELAY)
set count  $::env(HANDOFF_PATH_COUNT)

if {$::env(HANDOFF_SPEF) eq "estimate"} {
  error "worst_paths: estimated parasitics give no sign-off paths, so a SPEF must be named"
}

# ============================================================================
# Corner, database and parasitics
# ============================================================================

define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)

# A cell without a timing view would leave its paths out of the table.
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
  set signal [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]
  if {$signal && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  error "worst_paths: no $corner timing view for: [lsort $missing]"
}

read_spef -corner $corner $::env(HANDOFF_SPEF)

# A driver without a load has no wire, so only loaded drivers must be annotated.
set annotation ""
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match -nocase "found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $loads] || ($port ne "" && [get_property $port direction] eq "output")} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "worst_paths: [llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Checks as sign-off times them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "worst_paths: the session's time unit is not 1 ps"
}

# ============================================================================
# Paths
# ============================================================================

# One path for each endpoint. Every path group gives its own worst, so the
# list is cut to the count after sorting.
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1]
set rows {}
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  lappend rows [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} {
  error "worst_paths: no $side path in $mode at $corner"
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# mode $mode corner $corner delay $side database [file normalize $::env(HANDOFF_ODB)] parasitics [file normalize $::env(HANDOFF_SPEF)]"
foreach row $rows {
  lassign $row slack startpoint endpoint launch capture
  puts $stream [join [list [format %.1f $slack] $startpoint $endpoint $launch $capture] \t]
}
close $stream
puts "worst_paths: $mode $corner $side, [llength $rows] paths, worst [format %.1f [lindex $rows 0 0]] ps"
