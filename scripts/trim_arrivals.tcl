# ----------------------------------------------------------------------------
# trim_arrivals.tcl  Trimmed clock cell arrivals, session against routed
# ----------------------------------------------------------------------------

set top_dir [file normalize [file join [file dirname [info script]] ..]]
source $top_dir/flow/clock_lib.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trim_arrivals: $name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} {
    error "trim_arrivals: no file $path"
  }
  return [file normalize $path]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_lines {path} {
  set handle [open [existing $path]]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

set step [setting LTO_TRIM_STEP]
if {$step ni {measure compare}} {
  error "trim_arrivals: step $step, expected measure or compare"
}

# ============================================================================
# Measure: one database and its parasitics at one corner
# ============================================================================

if {$step eq "measure"} {
  set view      [setting LTO_TRIM_VIEW]
  set odb_path  [existing [setting LTO_TRIM_ODB]]
  set base_path [existing [setting LTO_TRIM_BASE_ODB]]
  set sdc_path  [existing [setting LTO_TRIM_SDC]]
  set spefs     [lmap path [setting LTO_TRIM_SPEF] {existing $path}]
  set corner    [string toupper [setting LTO_TRIM_CORNER]]
  set out_path  [setting LTO_TRIM_OUT]
  set plan_path [existing [expr {[info exists ::env(LTO_TRIM_PLAN)] ? $::env(LTO_TRIM_PLAN) : "$top_dir/flow/skew_plan.txt"}]]
  set clock_names [expr {[info exists ::env(LTO_TRIM_CLOCKS)] ? $::env(LTO_TRIM_CLOCKS) : {core_clk dsp_clk}}]
  if {$view ni {session routed}} {
    error "trim_arrivals: view $view, expected session or routed"
  }
  if {![dict exists {SS slow FF fast} $corner]} {
    error "trim_arrivals: corner $corner, expected SS or FF"
  }
  set scene [dict get {SS slow FF fast} $corner]

  # ---- Plan ----

  set plan {}
  set number 0
  foreach line [read_lines $plan_path] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields pin clock ss ff
    if {[llength $fields] < 4 || ![string match */* $pin] || ![string is double -strict $ss] || ![string is double -strict $ff]} {
      error "trim_arrivals: line $number of $plan_path not understood: $line"
    }
    lappend plan [list $pin $clock [expr {$corner eq "SS" ? $ss : $ff}]]
  }
  if {![llength $plan]} {
    error "trim_arrivals: no scheduled sinks in $plan_path"
  }

  # ---- Base masters ----

  # The base is read into a database of its own and dropped before the
  # round's database comes in, so only one design is held at a time
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_path
  set base_chip [$base_db getChip]
  if {$base_chip eq "NULL"} {
    error "trim_arrivals: $base_path holds no design"
  }
  set base_masters {}
  foreach inst [[$base_chip getBlock] getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $base_db
  puts "trim_arrivals: [dict size $base_masters] instances on the base"

  # ============================================================================
  # Libraries and design
  # ============================================================================

  # Same library choice as the tree measurement: the earliest dated file of
  # each family and threshold
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners $scene
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {L R SL} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        error "trim_arrivals: no $family ${vt}VT library at $corner in $lib_dir"
      }
      read_liberty -corner $scene [lindex $found 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
    read_liberty -corner $scene [existing $lib_dir/$macro.lib]
  }

  read_db $odb_path
  set block [ord::get_db_block]
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    error "trim_arrivals: the session's time unit is not 1 ps"
  }

  # ============================================================================
  # Constraints and parasitics
  # ============================================================================

  set ::clock_tree_built 1
  read_sdc $sdc_path
  set_propagated_clock [all_clocks]

  # As in the round's sessions: the first file sets every net, and each later
  # one, read under the corner's own name, replaces only the nets it holds.
  # A later file must not leave more drivers without parasitics, because a
  # read under another name drops the earlier nets without a message.
  proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "trim_arrivals: parasitic annotation report not understood: $text"
    }
    return [list $count $partial]
  }

  set first 1
  foreach spef $spefs {
    if {$first} {
      read_spef -corner $scene $spef
    } else {
      read_spef -corner $scene -name $scene $spef
    }
    lassign [unannotated] count partial
    if {!$first && $count > $missing} {
      error "trim_arrivals: [file tail $spef] left $count drivers without parasitics, $missing before it"
    }
    puts "trim_arrivals: [file tail $spef] read, $count drivers without parasitics and $partial partly without"
    set missing $count
    set first 0
  }

  # A full search first: a pin query on a graph without arrivals can crash the timer
  report_worst_slack -max -digits 1

  # ============================================================================
  # Arrivals
  # ============================================================================

  proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "trim_arrivals: no pin [plain $name] in $::odb_path"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) >= 1e9} {
      error "trim_arrivals: no rising arrival at [plain $name]"
    }
    return [format %.2f $value]
  }

  set rows {}

  # ---- Tree cells that the round added or resized ----

  set cells {}
  foreach {clock root} $::lto_clock_roots {
    lto_walk_clock $clock $root
    foreach entry $::lto_tree(nets,$clock) {
      lassign $entry net gate driver
      if {$driver eq ""} {
        continue
      }
      set inst [[lto_find_iterm $driver] getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set was [expr {[dict exists $base_masters $name] ? [dict get $base_masters $name] : "-"}]
      if {$was ne $master && ![dict exists $cells $name]} {
        dict set cells $name 1
        lappend rows [list cell [plain $name] $clock $was $master [plain $driver] [arrival $driver]]
      }
    }
  }
  puts "trim_arrivals: [dict size $cells] tree cells new or resized since the base"

  # ---- Scheduled sinks ----

  foreach entry $plan {
    lassign $entry pin clock planned
    if {[catch {lto_find_iterm [string map {[ \\[ ] \\]} $pin]} iterm] || $iterm eq "NULL"} {
      error "trim_arrivals: scheduled sink $pin is not in $odb_path"
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      error "trim_arrivals: scheduled sink $pin has no driven net in $odb_path"
    }
    set driver [[[[$iterm getNet] getFirstOutput] getInst] getName]
    lappend rows [list sink $pin $clock $planned [plain $driver] [arrival [lto_pin_name $iterm]]]
  }

  # ---- Registers ----

  foreach clock $clock_names {
    if {![info exists ::lto_tree(sinks,$clock)] || ![llength $::lto_tree(sinks,$clock)]} {
      error "trim_arrivals: no registers below $clock"
    }
    set sum 0.0
    set high ""
    set low ""
    foreach sink $::lto_tree(sinks,$clock) {
      set pin [lindex $sink 0]
      set value [arrival $pin]
      set sum [expr {$sum + $value}]
      if {$high eq "" || $value > [lindex $high 0]} {
        set high [list $value [plain $pin]]
      }
      if {$low eq "" || $value < [lindex $low 0]} {
        set low [list $value [plain $pin]]
      }
    }
    set registers [llength $::lto_tree(sinks,$clock)]
    lappend rows [list clock $clock $registers {*}$high {*}$low [format %.2f [expr {$sum / $registers}]]]
    puts [format "trim_arrivals: %s %d registers, latest %s, earliest %s, mean %.2f ps" $clock $registers \
      [lindex $high 0] [lindex $low 0] [expr {$sum / $registers}]]
  }

  set out [open $out_path.part w]
  puts $out "# trim_arrivals.tcl measure"
  puts $out [join [list view $view] "\t"]
  puts $out [join [list corner $corner] "\t"]
  puts $out [join [list database $odb_path] "\t"]
  puts $out [join [list base $base_path] "\t"]
  puts $out [join [list parasitics {*}$spefs] "\t"]
  foreach row $rows {
    puts $out [join $row "\t"]
  }
  close $out
  file rename -force $out_path.part $out_path
  puts "trim_arrivals: $view view at $corner written to $out_path"
  exit
}

# ============================================================================
# Compare: the session's view against the routed one
# ============================================================================

set log_path   [existing [setting LTO_TRIM_LOG]]
set table_path [setting LTO_TRIM_TABLE]
set csv_path   [setting LTO_TRIM_CSV]

proc load_view {path} {
  set view [dict create cells {} sinks {} clocks {}]
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    set rest [lrange $fields 1 end]
    switch -- $kind-[llength $rest] {
      view-1 - corner-1 - database-1 - base-1 {
        dict set view $kind [lindex $rest 0]
      }
      cell-6 {
        lassign $rest name clock was master pin value
        dict set view cells $name [dict create clock $clock was $was master $master pin $pin arrival $value]
      }
      sink-5 {
        lassign $rest pin clock planned driver value
        dict set view sinks $pin [dict create clock $clock plan $planned driver $driver arrival $value]
      }
      clock-7 {
        lassign $rest name registers high high_pin low low_pin mean
        dict set view clocks $name [dict create registers $registers latest $high latest_pin $high_pin \
          earliest $low earliest_pin $low_pin mean $mean]
      }
      default {
        if {$kind eq "parasitics" && [llength $rest]} {
          dict set view parasitics $rest
        } else {
          error "trim_arrivals: line $number of $path not understood: $line"
        }
      }
    }
  }
  foreach key {view corner database base parasitics} {
    if {![dict exists $view $key]} {
      error "trim_arrivals: $path gives no $key"
    }
  }
  return $view
}

set session [load_view [existing [setting LTO_TRIM_SESSION]]]
set routed  [load_view [existing [setting LTO_TRIM_ROUTED]]]
if {[dict get $session view] ne "session" || [dict get $routed view] ne "routed"} {
  error "trim_arrivals: LTO_TRIM_SESSION and LTO_TRIM_ROUTED must hold the session and the routed view"
}
if {[dict get $session corner] ne [dict get $routed corner]} {
  error "trim_arrivals: the views were measured at [dict get $session corner] and [dict get $routed corner]"
}
if {[dict get $session base] ne [dict get $routed base]} {
  error "trim_arrivals: the views were compared with two bases"
}
set corner [dict get $session corner]

# ---- Moves from the round's log ----

# Every committed trim move and every clock-pin slew driver that the func
# session printed. A trim or slew line of another form stops the comparison.
set moves {}
set changes ""
set number 0
foreach line [read_lines $log_path] {
  incr number
  if {[regexp {^eco_trim: (\S+) .*: (\S+) (\S+) -> (\S+), \d+ registers below} $line -> clock inst from to]} {
    dict lappend moves [plain $inst] "trim resize"
  } elseif {[regexp {^eco_trim: (\S+) .*: (\S+) \((\S+)\) ahead of (\S+), \d+ registers below} $line -> clock inst master pin]} {
    dict lappend moves [plain $inst] "trim delay"
  } elseif {[regexp {^eco_clock: \S+, \d+ registers over .* behind (\S+)$} $line -> inst]} {
    dict lappend moves [plain $inst] "slew driver"
  } elseif {[regexp {^eco_trim: (\d+) changes} $line -> changes]} {
  } elseif {[regexp {registers below|registers over} $line]} {
    error "trim_arrivals: line $number of $log_path not understood: $line"
  }
}
set trim_count 0
dict for {inst kinds} $moves {
  foreach kind $kinds {
    if {[string match trim* $kind]} {
      incr trim_count
    }
  }
}
if {$changes eq ""} {
  error "trim_arrivals: $log_path gives no count of trim changes"
}
if {$trim_count != $changes} {
  error "trim_arrivals: $trim_count trim moves read from $log_path, which counts $changes"
}

# Every trim move must show in both databases as a new or resized tree cell
foreach view [list $session $routed] {
  dict for {inst kinds} $moves {
    if {[lsearch -glob $kinds trim*] >= 0 && ![dict exists [dict get $view cells] $inst]} {
      error "trim_arrivals: trim move on $inst is not a changed tree cell of [dict get $view database]"
    }
  }
}
set names [lsort -unique [concat [dict keys [dict get $session cells]] [dict keys [dict get $routed cells]]]]
foreach name $names {
  foreach view [list $session $routed] {
    if {![dict exists [dict get $view cells] $name]} {
      error "trim_arrivals: tree cell $name changed in one view only, not in [dict get $view database]"
    }
  }
}

# ============================================================================
# Report
# ============================================================================

proc difference {a b} {
  return [format %+.2f [expr {$b - $a}]]
}

proc mean_of {view clock} {
  if {![dict exists $view clocks $clock]} {
    error "trim_arrivals: no register mean of $clock in [dict get $view database]"
  }
  return [dict get $view clocks $clock mean]
}

set text {}
set csv [list [join {section name clock base_master round_master move pin session_ps routed_ps routed_minus_session_ps
  plan_ps session_off_plan_ps routed_off_plan_ps} ,]]

lappend text "Clock arrivals at $corner (arrival_max_rise, ps): the round's func session against its routed result"
lappend text "  session: [dict get $session database]"
lappend text "           [join [dict get $session parasitics] "\n           "]"
lappend text "  routed:  [dict get $routed database]"
lappend text "           [join [dict get $routed parasitics] "\n           "]"
lappend text "  base:    [dict get $session base]"
lappend text ""

# ---- Cells ----

set order {}
foreach name $names {
  set cell [dict get $session cells $name]
  set move [expr {[dict exists $moves $name] ? [join [dict get $moves $name] ", "] : "not in the log"}]
  lappend order [list [dict get $cell clock] $move $name]
}
set format "%-9s %-34s %-22s %-22s %-26s %9s %9s %8s"
lappend text [format $format clock cell "base master" "round master" move session routed diff]
foreach entry [lsort -index 0 [lsort -index 1 [lsort -index 2 $order]]] {
  lassign $entry clock move name
  set was_cell [dict get $session cells $name]
  set now_cell [dict get $routed cells $name]
  set master [dict get $now_cell master]
  if {[dict get $was_cell master] ne $master} {
    set master "[dict get $was_cell master]/$master"
  }
  set a [dict get $was_cell arrival]
  set b [dict get $now_cell arrival]
  lappend text [format $format $clock $name [dict get $was_cell was] $master $move $a $b [difference $a $b]]
  lappend csv [join [list cell $name $clock [dict get $was_cell was] $master "\"$move\"" [dict get $now_cell pin] \
    $a $b [difference $a $b] {} {} {}] ,]
}
lappend text ""

# ---- Scheduled sinks ----

set format "%-48s %-8s %-26s %6s %9s %8s %9s %8s %8s"
lappend text [format $format "scheduled sink" clock driver plan session "off plan" routed "off plan" diff]
foreach pin [dict keys [dict get $session sinks]] {
  if {![dict exists $routed sinks $pin]} {
    error "trim_arrivals: sink $pin missing from [dict get $routed database]"
  }
  set was [dict get $session sinks $pin]
  set now [dict get $routed sinks $pin]
  set clock [dict get $was clock]
  set planned [dict get $was plan]
  set a [dict get $was arrival]
  set b [dict get $now arrival]
  set off_a [format %+.2f [expr {$a - [mean_of $session $clock] - $planned}]]
  set off_b [format %+.2f [expr {$b - [mean_of $routed $clock] - $planned}]]
  lappend text [format $format $pin $clock [dict get $now driver] $planned $a $off_a $b $off_b [difference $a $b]]
  lappend csv [join [list sink "\"$pin\"" $clock {} {} {} "\"$pin\"" $a $b [difference $a $b] $planned $off_a $off_b] ,]
}
lappend text ""

# ---- Registers ----

set format "%-9s %-9s %9s %9s %8s   %s"
lappend text [format $format clock figure session routed diff "register (session / routed)"]
foreach clock [dict keys [dict get $session clocks]] {
  if {![dict exists $routed clocks $clock]} {
    error "trim_arrivals: clock $clock missing from [dict get $routed database]"
  }
  set was [dict get $session clocks $clock]
  set now [dict get $routed clocks $clock]
  if {[dict get $was registers] != [dict get $now registers]} {
    puts "trim_arrivals: $clock has [dict get $was registers] registers in the session and [dict get $now registers] routed"
  }
  foreach figure {latest earliest mean} {
    set a [dict get $was $figure]
    set b [dict get $now $figure]
    set pins ""
    if {$figure ne "mean"} {
      set pins "[dict get $was ${figure}_pin] / [dict get $now ${figure}_pin]"
    }
    lappend text [format $format $clock $figure $a $b [difference $a $b] $pins]
    lappend csv [join [list register $figure $clock {} {} {} "\"$pins\"" $a $b [difference $a $b] {} {} {}] ,]
  }
}

set out [open $table_path.part w]
puts $out [join $text "\n"]
close $out
file rename -force $table_path.part $table_path
set out [open $csv_path.part w]
puts $out [join $csv "\n"]
close $out
file rename -force $csv_path.part $csv_path
puts [join $text "\n"]
puts "trim_arrivals: [llength $names] tree cells, [dict size [dict get $session sinks]] sinks; $table_path and $csv_path written"
