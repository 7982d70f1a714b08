# ----------------------------------------------------------------------------
# feed_ratio.tcl  Feed chain delays of the scheduled sinks
# ----------------------------------------------------------------------------

set top_dir [file normalize [file join [file dirname [info script]] ..]]
source $top_dir/flow/clock_lib.tcl

foreach name {LTO_FEED_ODB LTO_FEED_SPEF LTO_FEED_SDC LTO_FEED_CORNER LTO_FEED_JSON FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "feed_ratio: $name is not set"
  }
}
set odb_path  [file normalize $::env(LTO_FEED_ODB)]
set spef_path [file normalize $::env(LTO_FEED_SPEF)]
set sdc_path  [file normalize $::env(LTO_FEED_SDC)]
set corner    [string toupper $::env(LTO_FEED_CORNER)]
set plan_path [file normalize [expr {[info exists ::env(LTO_FEED_PLAN)] ? $::env(LTO_FEED_PLAN) : "$top_dir/flow/skew_plan.txt"}]]
set out_path  $::env(LTO_FEED_JSON)

if {$corner ni {SS FF}} {
  error "feed_ratio: corner $corner, expected SS or FF"
}
foreach path [list $odb_path $spef_path $sdc_path $plan_path] {
  if {![file exists $path]} {
    error "feed_ratio: no file $path"
  }
}

# ============================================================================
# Libraries
# ============================================================================

# The earliest dated copy of each library, as in scripts/clock_tree.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "feed_ratio: no $family ${vt}VT library at $corner in $lib_dir"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}

foreach lib $libraries {
  read_liberty $lib
}
read_db $odb_path

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "feed_ratio: the session's time unit is not 1 ps"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $spef_path

# ============================================================================
# Measurement
# ============================================================================

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc timed {value what} {
  if {![string is double -strict $value] || abs($value) >= 1e9} {
    error "feed_ratio: no $what (timer gives $value)"
  }
  return $value
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "feed_ratio: the timer has no pin $pin_name"
  }
  return [timed [get_property $pin arrival_max_rise] "rising arrival at [plain $pin_name]"]
}

proc slew {pin_name} {
  set pin [get_pins $pin_name]
  return [timed [get_property $pin slew_max_rise] "rising slew at [plain $pin_name]"]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Routed length of nets (um), from the detailed route
proc routed_lengths {nets} {
  sta::redirect_string_begin
  report_wire_length -net $nets -detailed_route
  set text [sta::redirect_string_end]
  set lengths {}
  foreach line [split $text "\n"] {
    if {[regexp {Net (\S+) detailed route wire length: ([0-9.]+)um} $line -> net length]} {
      dict set lengths $net $length
    }
  }
  foreach net $nets {
    if {![dict exists $lengths $net]} {
      error "feed_ratio: no detailed route length for net $net in:\n$text"
    }
  }
  return $lengths
}

# Mean register arrival of a clock, without SRAMs and clock gates
proc register_mean {clock} {
  if {[info exists ::register_mean($clock)]} {
    return $::register_mean($clock)
  }
  set count 0
  set sum 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[lto_is_sram $master] || [lto_is_icg $master]} {
      continue
    }
    set sum [expr {$sum + [timed [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]"]}]
    incr count
  }
  if {!$count} {
    error "feed_ratio: $clock has no register clock pin"
  }
  set ::register_mean($clock) [list [expr {$sum / $count}] $count]
  return $::register_mean($clock)
}

# Cells of the sink construction. The ECO round puts its trim buffers
# between the feed wire and the sink driver, so a walk that stopped at them
# would miss the feed and repeaters; LTO_FEED_TRIMS=0 stops there all the same.
set chain_cells {lto_cksink* eco_cktrim*}
if {[info exists ::env(LTO_FEED_TRIMS)] && $::env(LTO_FEED_TRIMS) eq "0"} {
  set chain_cells {lto_cksink*}
}

proc stage_kind {name} {
  foreach {pattern kind} {lto_cksinkfeed_* feed lto_cksinkrep_* repeater lto_cksink_* driver eco_cktrim_* trim} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  error "feed_ratio: $name is no known cell of a sink construction"
}

# Cells from the tree net to a macro clock pin, first cell first. The walk
# stops at a net with more than one load or at a cell outside the sink
# construction.
proc feed_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "feed_ratio: [plain [lto_pin_name $iterm]] has no net"
    }
    if {[loads $net] > 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      error "feed_ratio: net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set member 0
    foreach pattern $::chain_cells {
      if {[string match $pattern [$inst getName]]} {
        set member 1
      }
    }
    if {!$member} {
      break
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "feed_ratio: [$inst getName] has [llength $inputs] connected inputs, expected one"
    }
    set chain [linsert $chain 0 [list $inst [lindex $inputs 0] $driver $net $iterm]]
    set iterm [lindex $inputs 0]
  }
  if {![llength $chain]} {
    error "feed_ratio: [plain [lto_pin_name $iterm]] is not driven by a sink driver (net [$net getName])"
  }
  return $chain
}

# A full search first: a pin query on a graph without arrivals can crash the timer
report_worst_slack -max -digits 1

# ---- Scheduled sinks ----

set plan {}
set handle [open $plan_path]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] < 4} {
    error "feed_ratio: unparsed line in $plan_path: $line"
  }
  lappend plan [lrange $line 0 1]
}
close $handle
if {![llength $plan]} {
  error "feed_ratio: no sink in $plan_path"
}

set entries {}
foreach item $plan {
  lassign $item pin_name clock

  set iterm [lto_find_iterm [string map {[ \\[ ] \\]} $pin_name]]
  if {$iterm == "NULL"} {
    error "feed_ratio: no pin $pin_name"
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {![lto_is_sram $master] || ![lto_is_clock_mterm [$iterm getMTerm]]} {
    error "feed_ratio: $pin_name is not a macro clock pin ($master)"
  }
  set macro_pin [lto_pin_name $iterm]
  set clocks [lmap c [get_property [get_pins $macro_pin] clocks] {get_name $c}]
  if {$clocks ne [list $clock]} {
    error "feed_ratio: $pin_name carries {$clocks}, the plan gives $clock"
  }

  set chain [feed_chain $iterm]
  set tap_pin [lto_pin_name [lindex $chain 0 1]]
  set tree_net [[[lindex $chain 0 1] getNet] getName]
  set lengths [routed_lengths [lmap stage $chain {[lindex $stage 3] getName}]]

  set stages {}
  set cell_total 0.0
  set wire_total 0.0
  set length_total 0.0
  foreach stage $chain {
    lassign $stage inst input output net load
    set in_name   [lto_pin_name $input]
    set out_name  [lto_pin_name $output]
    set load_name [lto_pin_name $load]
    set cell_delay [expr {[arrival $out_name] - [arrival $in_name]}]
    set wire_delay [expr {[arrival $load_name] - [arrival $out_name]}]
    set length [dict get $lengths [$net getName]]
    set cell_total   [expr {$cell_total + $cell_delay}]
    set wire_total   [expr {$wire_total + $wire_delay}]
    set length_total [expr {$length_total + $length}]
    lappend stages [list [$inst getName] [stage_kind [$inst getName]] [[$inst getMaster] getName] [arrival $in_name] [slew $in_name] \
      $cell_delay [$net getName] $length $wire_delay [plain $load_name] [slew $load_name]]
  }

  set tap_arrival [arrival $tap_pin]
  set pin_arrival [arrival $macro_pin]
  set chain_delay [expr {$pin_arrival - $tap_arrival}]
  if {abs($cell_total + $wire_total - $chain_delay) > 0.01} {
    error "feed_ratio: stages of $pin_name add up to [format %.3f [expr {$cell_total + $wire_total}]] ps,\
      the chain gives [format %.3f $chain_delay] ps"
  }
  lassign [register_mean $clock] mean registers

  lappend entries [list $pin_name $clock [plain $tree_net] [plain $tap_pin] $tap_arrival $pin_arrival \
    $chain_delay $cell_total $wire_total $length_total $mean $registers $stages]
  set kinds [join [lmap stage $stages {lindex $stage 1}] -]
  puts [format "feed_ratio: %s %-46s %-30s %6.1f um, chain %6.1f ps (cells %6.1f, wire %5.1f), tap to mean %6.1f ps" \
    $corner $pin_name $kinds $length_total $chain_delay $cell_total $wire_total [expr {$mean - $tap_arrival}]]
}

# ============================================================================
# Report
# ============================================================================

proc ps {value} {
  return [format %.3f $value]
}

set out [open $out_path.part w]
puts $out "\{"
puts $out "  \"generator\": \"scripts/feed_ratio.tcl\","
puts $out "  \"database\": [quoted $odb_path],"
puts $out "  \"spef\": [quoted $spef_path],"
puts $out "  \"sdc\": [quoted $sdc_path],"
puts $out "  \"plan\": [quoted $plan_path],"
puts $out "  \"corner\": [quoted [string tolower $corner]],"
puts $out "  \"chain_cells\": \[[join [lmap pattern $chain_cells {quoted $pattern}] {, }]\],"
puts $out "  \"libraries\": \[[join [lmap lib $libraries {quoted [file tail $lib]}] {, }]\],"
set items {}
foreach entry $entries {
  lassign $entry pin_name clock tree_net tap_pin tap_arrival pin_arrival chain_delay cell_total wire_total \
    length_total mean registers stages
  set stage_items [lmap stage $stages {
    lassign $stage inst kind master in_arrival in_slew cell_delay net length wire_delay load_name load_slew
    format {{"cell": %s, "kind": %s, "master": %s, "input_arrival_ps": %s, "input_slew_ps": %s, "cell_delay_ps": %s, "net": %s, "length_um": %s, "wire_delay_ps": %s, "load_pin": %s, "load_slew_ps": %s}} \
      [quoted $inst] [quoted $kind] [quoted $master] [ps $in_arrival] [ps $in_slew] [ps $cell_delay] [quoted $net] $length \
      [ps $wire_delay] [quoted $load_name] [ps $load_slew]
  }]
  lappend items [join [list \
    "    \{" \
    "      \"pin\": [quoted $pin_name]," \
    "      \"clock\": [quoted $clock]," \
    "      \"tree_net\": [quoted $tree_net]," \
    "      \"tap_pin\": [quoted $tap_pin]," \
    "      \"tap_arrival_ps\": [ps $tap_arrival]," \
    "      \"pin_arrival_ps\": [ps $pin_arrival]," \
    "      \"chain_delay_ps\": [ps $chain_delay]," \
    "      \"cell_delay_ps\": [ps $cell_total]," \
    "      \"wire_delay_ps\": [ps $wire_total]," \
    "      \"length_um\": [format %.2f $length_total]," \
    "      \"registers\": $registers," \
    "      \"register_mean_ps\": [ps $mean]," \
    "      \"tap_to_mean_ps\": [ps [expr {$mean - $tap_arrival}]]," \
    "      \"stages\": \[\n        [join $stage_items ",\n        "]\n      \]" \
    "    \}"] "\n"]
}
puts $out "  \"sinks\": \[\n[join $items ",\n"]\n  \]"
puts $out "\}"
close $out
file rename -force $out_path.part $out_path
puts "feed_ratio: $corner, [llength $entries] sinks written to $out_path"
