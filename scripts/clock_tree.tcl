# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock arrivals and slews at one corner
# ----------------------------------------------------------------------------

set top_dir [file normalize [file join [file dirname [info script]] ..]]
source $top_dir/flow/clock_lib.tcl

set odb_path [file normalize $::env(LTO_TREE_ODB)]
set corner   [string toupper $::env(LTO_TREE_CORNER)]
set sdc_path [file normalize $::env(LTO_TREE_SDC)]
set spef     [expr {[info exists ::env(LTO_TREE_SPEF)] ? $::env(LTO_TREE_SPEF) : ""}]
set out_path $::env(LTO_TREE_JSON)

if {$corner ni {SS FF}} {
  error "clock_tree: corner $corner, expected SS or FF"
}
if {![file exists $odb_path]} {
  error "clock_tree: no database $odb_path"
}

# ============================================================================
# Libraries
# ============================================================================

# One library per family and threshold; the kit ships some twice with later
# dates, and the earliest is the one the platform reads.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "clock_tree: no $family ${vt}VT library at $corner in $lib_dir"
    }
    lappend libraries [lindex $found 0]
  }
}

# The macros have a single view, read at both corners
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}

foreach lib $libraries {
  read_liberty $lib
}
read_db $odb_path

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "clock_tree: the session's time unit is not 1 ps"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [file normalize $spef]"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $top_dir/flow/setrc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (setRC.tcl and flow/setrc.tcl)"
}

# ============================================================================
# Measurement
# ============================================================================

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A number, or null where the timer has none
proc figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return [format %.3f $value]
  }
  return null
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Worst slew at the clock pins of a clock
proc note_slew {clock pin} {
  set slew [pin_slew $pin]
  if {![info exists ::clock_slew($clock)] || $slew > [lindex $::clock_slew($clock) 0]} {
    set ::clock_slew($clock) [list $slew [plain [get_full_name $pin]]]
  }
}

# The timer puts the SDC's driving cell and the wire to the port's loads on
# the edges out of the port, and its report gives that sum as the port's
# arrival. It is read here at the earliest load.
proc port_arrival {clock} {
  set earliest ""
  foreach source [get_property $clock sources] {
    set edges [[lindex [$source vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set arrival [get_property [[$edges next] to_pin] arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    $edges finish
  }
  return $earliest
}

set block [ord::get_db_block]

# A full search first: a pin query on a graph without arrivals can crash the timer
report_worst_slack -max -digits 1

# ---- Registers ----

set clock_entries {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  set registers 0
  set sum 0.0
  set low ""
  set high ""
  set ::clock_slew($name) {0.0 ""}
  set ::clock_gates($name) 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[lto_is_sram $master] || [lto_is_icg $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    incr registers
    set sum [expr {$sum + $arrival}]
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [plain [get_full_name $pin]]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [plain [get_full_name $pin]]]
    }
    note_slew $name $pin
  }
  set mean [expr {$registers ? $sum / $registers : ""}]
  lappend clock_entries [list $name $sources [port_arrival $clock] $registers $low $high $mean]
}

# ---- Clock gates and SRAM clock pins ----

set macro_entries {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lto_is_icg $master]} {
    set pin [get_pins [lto_pin_name [$inst findITerm CLK]]]
    foreach clock [get_property $pin clocks] {
      incr ::clock_gates([get_name $clock])
      note_slew [get_name $clock] $pin
    }
  } elseif {[lto_is_sram $master]} {
    foreach iterm [$inst getITerms] {
      if {![lto_is_clock_mterm [$iterm getMTerm]]} {
        continue
      }
      set pin [get_pins [lto_pin_name $iterm]]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      foreach name $clocks {
        note_slew $name $pin
      }
      lappend macro_entries [list [plain [lto_pin_name $iterm]] $clocks \
        [get_property $pin arrival_max_rise] [pin_slew $pin]]
    }
  }
}

foreach entry $clock_entries {
  lassign $entry name sources port registers low high mean
  puts "clock_tree: $name port [figure $port] ps, $registers registers from [figure [lindex $low 0]]\
    to [figure [lindex $high 0]] ps, mean [figure $mean] ps, $::clock_gates($name) gates"
}

# ============================================================================
# Report
# ============================================================================

set out [open $out_path.part w]
puts $out "\{"
puts $out "  \"generator\": \"scripts/clock_tree.tcl\","
puts $out "  \"database\": [quoted $odb_path],"
puts $out "  \"database_bytes\": [file size $odb_path],"
puts $out "  \"database_mtime\": [file mtime $odb_path],"
puts $out "  \"corner\": [quoted [string tolower $corner]],"
puts $out "  \"sdc\": [quoted $sdc_path],"
puts $out "  \"parasitics\": [quoted $parasitics],"
puts $out "  \"libraries\": \[[join [lmap lib $libraries {quoted [file tail $lib]}] {, }]\],"

set items {}
foreach entry $clock_entries {
  lassign $entry name sources port registers low high mean
  lassign $::clock_slew($name) slew slew_pin
  lappend items [join [list \
    "    [quoted $name]: \{" \
    "      \"sources\": \[[join [lmap s $sources {quoted $s}] {, }]\]," \
    "      \"port_arrival_ps\": [figure $port]," \
    "      \"registers\": $registers," \
    "      \"gates\": $::clock_gates($name)," \
    "      \"arrival_min_ps\": [figure [lindex $low 0]]," \
    "      \"arrival_min_pin\": [quoted [lindex $low 1]]," \
    "      \"arrival_max_ps\": [figure [lindex $high 0]]," \
    "      \"arrival_max_pin\": [quoted [lindex $high 1]]," \
    "      \"arrival_mean_ps\": [figure $mean]," \
    "      \"slew_max_ps\": [figure $slew]," \
    "      \"slew_max_pin\": [quoted $slew_pin]" \
    "    \}"] "\n"]
}
puts $out "  \"clocks\": \{\n[join $items ",\n"]\n  \},"

set items {}
foreach entry $macro_entries {
  lassign $entry pin clocks arrival slew
  lappend items [format "    \{\"pin\": %s, \"clocks\": \[%s\], \"arrival_ps\": %s, \"slew_ps\": %s\}" \
    [quoted $pin] [join [lmap c $clocks {quoted $c}] {, }] [figure $arrival] [figure $slew]]
}
puts $out "  \"macro_clock_pins\": \[\n[join $items ",\n"]\n  \]"
puts $out "\}"
close $out
file rename -force $out_path.part $out_path
puts "clock_tree: $corner written to $out_path (parasitics $parasitics)"
