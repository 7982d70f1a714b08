# ----------------------------------------------------------------------------
# eco.tcl  Timing repair round on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(LTO_FLOW)/eco_clock.tcl
source $::env(LTO_FLOW)/eco_sink.tcl
source $::env(LTO_FLOW)/eco_patch.tcl

set step  $::env(LTO_ECO_STEP)
set out   $::env(LTO_ECO_DIR)
# The round names its cells with its tag (eco), apart from earlier rounds'
set tag   $::env(LTO_ECO_TAG)
set block ""
set eco_slew_index 0
file mkdir $out

# OpenSTA here accepts set_mode and define_scene, but timing the two modes in
# one session crashed (SIGSEGV in ArrivalVisitor::enqueueRefPinInputDelays),
# since both SDCs give port delays a -reference_pin. Each mode is therefore
# repaired in a session of its own: func first, because its design repair
# rebuffers the scan_clk gate net into the root muxes and so moves the shift
# clocks, then shift hold on the result.
set mode_sdc [dict create func $::env(LTO_ECO_FUNC_SDC) shift $::env(LTO_ECO_SHIFT_SDC) \
  capture $::env(LTO_ECO_CAPTURE_SDC)]

# Sign-off times every mode at SS, TT and FF
set corner_libs [dict create \
  slow    [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
set corners $::env(LTO_ECO_CORNERS)

set hold_margin $::env(LTO_ECO_HOLD_MARGIN)
set slew_margin $::env(LTO_ECO_SLEW_MARGIN)

# ============================================================================
# Procedures
# ============================================================================

# The ICG cells' falling CLK to GCLK arc carries 'when (ENA) + (!ENA * SE)'.
# With scan_en held at 1 in shift mode OpenSTA then passes no clock through
# any clock gate, and every gated register launched and captured nothing: r09
# read +30 ps on shift hold while sign-off found -167 ps behind the gates. The
# condition is dropped in a run-time copy of each SEQ library.
proc eco_liberty {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy $::out/liberty/[file tail [regsub {\.gz$} $file {}]]
  file mkdir [file dirname $copy]
  set chan [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $chan
  }
  set text [read $chan]
  close $chan
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[^\n]*\n} \
    $text {\1} text]
  if {!$count} {
    error "eco: no clock gate arc condition found in $file"
  }
  set chan [open $copy w]
  puts -nonewline $chan $text
  close $chan
  return $copy
}

# Liberty of every corner, the database, the parasitics and one mode's SDC.
# A later parasitics file replaces the nets it holds, which is how the nets
# that an earlier session changed get their estimates over the routed ones.
# It is read under the corner's own name (eco_spef_set): read without it,
# it replaced the corner's whole set, and r11's and r12's shift sessions
# timed every other net without wires.
proc eco_load {odb mode spefs} {
  global block mode_sdc corner_libs corners
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner [eco_liberty $lib]
    }
  }
  read_db $odb
  set block [ord::get_db_block]

  # Each corner reads the parasitics itself, because one shared read reduces
  # the wires with one corner's drivers (fast-corner hold 6 ps off sign-off's).
  set first 1
  foreach spef $spefs {
    if {![file exists $spef]} {
      error "eco: no parasitics $spef"
    }
    foreach corner $corners {
      if {$first} {
        read_spef -corner $corner $spef
      } else {
        read_spef -corner $corner -name [eco_spef_set $corner] $spef
      }
    }
    set first 0
  }

  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst slack, total negative slack and failing endpoints per corner, in ps
proc eco_slack {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "eco: %-14s %-7s" $label $corner]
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

# Signal nets on the named instances
proc eco_nets {names} {
  set nets {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Copy of a parasitics file with only the named nets
proc eco_spef_subset {from to names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set in  [open $from]
  set dst [open $to w]
  set keep 1
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $wanted [string map {\\ {}} [lindex [split $line] 1]]]
      incr count $keep
    }
    if {$keep} {
      puts $dst $line
    }
  }
  close $in
  close $dst
  return $count
}

proc eco_read_list {file} {
  set chan [open $file]
  set names [split [string trim [read $chan]] \n]
  close $chan
  return $names
}

proc eco_write_list {file names} {
  set chan [open $file w]
  puts $chan [join $names \n]
  close $chan
}

proc eco_time {part start} {
  puts [format "eco: %s took %.1f min" $part [expr {([clock seconds] - $start) / 60.0}]]
}

# Legalize with every placed cell locked but the named ones (a sorted list)
proc eco_legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted -exact $movable [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Slew and capacitance repair with the margin, at every loaded corner. New
# nets carry no wires here, so a pass can leave pins over; it runs again
# while that lowers the count.
#
# repair_design judges nets without their routed wires (EST-0027: wire load
# models), so on a routed database it buffers nets that the parasitics read
# clean: 8 buffers on 22 nets in a trial of the second round on r11, where
# the timer read 2 pins over. LTO_ECO_DESIGN_REPAIR = 0 leaves it out, and
# eco_mend_slew alone acts on what the timer reads.
proc eco_repair_design {label} {
  if {!$::env(LTO_ECO_DESIGN_REPAIR)} {
    puts [format "eco: %-14s design repair left out, slew violations %d, capacitance violations %d" $label \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return
  }
  set left -1
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin -verbose
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: %-14s pass %d, slew violations %d, capacitance violations %d" $label $pass \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {!$count || $count == $left} {
      break
    }
    set left $count
  }
  if {$count} {
    report_check_types -max_slew -max_capacitance -violators
  }
}

# A glob pattern that matches exactly one name
proc eco_pattern {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]" "*" "\\*" "?" "\\?"] $name]
}

# repair_design judges the nets it would edit without their wires, so it
# leaves pins over the limit where a weak driver meets a long routed wire
# (_141181_/A2 at 337 ps on r09's base). Each such driver is taken one size
# up, once. A net that still reads over the limit is bound by its wire (r10:
# net12051, 82 um long, at 337 ps behind a BUFx10 and again behind a BUFx12),
# so its pins over the limit get a buffer halfway between the driver and
# their centre. The step repeats while it lowers the count, up to three times.
proc eco_mend_slew {label} {
  set left -1
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count [eco_mend_slew_pass "$label $pass"]
    if {!$count || $count == $left} {
      break
    }
    set left $count
  }
}

# The reports print names without the escapes that the database keeps
proc eco_iterm {pin} {
  foreach name [list $pin [string map {\[ \\[ \] \\]} $pin]] {
    set iterm [$::block findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set eco_slew_sized [dict create]

proc eco_mend_slew_pass {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [eco_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: $label: no pin $pin in the database"
      continue
    }
    if {[$iterm isInputSignal]} {
      dict lappend nets [[$iterm getNet] getName] $iterm
    } elseif {![dict exists $nets [[$iterm getNet] getName]]} {
      dict set nets [[$iterm getNet] getName] {}
    }
  }
  set resized 0
  set buffered 0
  dict for {name loads} $nets {
    set net [$::block findNet $name]
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      puts "eco: $label: net $name has no driving cell"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[regexp {^(.*x)(\d+)f?(_ASAP7_75t_[RL])$} $master -> prefix size suffix]} {
      foreach step {3 4 5 6 8 10 12 16} {
        foreach candidate [list $prefix$step$suffix ${prefix}${step}f$suffix] {
          if {$step > $size && $bigger eq "" && [[ord::get_db] findMaster $candidate] ne "NULL"} {
            set bigger $candidate
          }
        }
      }
    }
    if {$bigger ne "" && ![dict exists $::eco_slew_sized $name]} {
      replace_cell [get_cells [eco_pattern [$inst getName]]] [lindex [get_lib_cells */$bigger] 0]
      dict set ::eco_slew_sized $name 1
      incr resized
      continue
    }
    if {![llength $loads]} {
      continue
    }
    set pins {}
    set xs {}
    set ys {}
    foreach term $loads {
      lappend pins [get_pins [eco_pattern [$term getName]]]
      lassign [lto_location $term] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [lto_stats $xs] n lo hi x
    lassign [lto_stats $ys] n lo hi y
    lassign [lto_location $driver] dx dy
    set index [incr ::eco_slew_index]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]] \
      -buffer_name "${::tag}_slew_${::step}_$index" -net_name "${::tag}_slew_net_${::step}_$index"
    incr buffered
  }
  set count [sta::max_slew_violation_count]
  puts [format "eco: %-14s %d slew drivers sized up, %d given a buffer, slew violations %d" $label \
    $resized $buffered $count]
  return $count
}

# Hold buffers ahead of each endpoint pin still short of the margin
proc eco_hold_rounds {prefix margin args} {
  set round 0
  while {$round < $::env(LTO_ECO_HOLD_ROUNDS)} {
    set failing [find_timing_paths {*}$args -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $failing]} {
      break
    }
    incr round
    set index 0
    set ports 0
    foreach path $failing {
      set pin [$path pin]
      if {[$pin is_top_level_port]} {
        incr ports
        continue
      }
      insert_buffer -buffer_cell $::env(LTO_ECO_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name "${prefix}_${round}_$index" -net_name "${prefix}_net_${round}_$index"
      incr index
    }
    puts "eco: $prefix round $round, $index pins given a buffer, $ports output ports left"
    if {!$index} {
      break
    }
  }
}

# Registers whose clock leaf this round changed, from their clock pins
proc eco_leaf_registers {pins} {
  return [lsort -unique [lmap pin $pins {string range $pin 0 [expr {[string last / $pin] - 1}]}]]
}

proc eco_cells_named {names} {
  set cells {}
  foreach name $names {
    lappend cells {*}[get_cells -quiet [eco_pattern $name]]
  }
  return $cells
}

# Registers on a changed leaf take hold buffers to a margin of their own at
# FF: where the first round changed clock leaves, routed hold fell 40 ps
# short of what its session read
proc eco_leaf_hold {cells} {
  if {[llength $cells]} {
    eco_hold_rounds ${::tag}_clock_hold $::env(LTO_ECO_HOLD_MARGIN_CLOCK) -scenes fast -to $cells
  }
}

# Worst hold slack of every corner, overall and at the registers on changed
# leaves, in ps
proc eco_hold_figures {cells} {
  set figures {}
  foreach corner $::corners {
    set leaf ""
    if {[llength $cells]} {
      set paths [find_timing_paths -path_delay min -scenes $corner -to $cells -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set leaf [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
      }
    }
    lappend figures $corner [format %.1f [expr {[sta::worst_slack_scene $corner min] * 1e12}]] $leaf
  }
  return $figures
}

# The session's own hold is kept beside its result, so that eco-report can
# give the gap to the routed hold
proc eco_hold_record {mode cells access} {
  set chan [open $::out/6_eco_session_hold.txt $access]
  foreach {corner worst leaf} [eco_hold_figures $cells] {
    puts $chan [format "%-6s %-8s %8s %8s" $mode $corner $worst [expr {$leaf eq "" ? "-" : $leaf}]]
  }
  close $chan
}

# Routing level of a wire or guide shape
proc eco_level {net layer} {
  set level [$layer getRoutingLevel]
  if {!$level} {
    error "eco: [$net getName] has a shape on [$layer getName], which is not a routing layer"
  }
  return $level
}

# Routed length per routing level in dbu, of a net's guides. A guide runs
# for its length past its first gcell, so the guides of a via stack count
# nothing.
proc eco_guide_runs {net} {
  set runs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr runs [eco_level $net [$guide getLayer]] [expr {abs([$box dx] - [$box dy])}]
  }
  return $runs
}

# Layers that a net's guides run on, in um
proc eco_runs_text {runs} {
  set tech [ord::get_db_tech]
  set text {}
  foreach level [lsort -integer [dict keys $runs]] {
    set length [dict get $runs $level]
    if {$length > 0} {
      lappend text [format "%s %.1f" [[$tech findRoutingLayer $level] getName] \
        [expr {double($length) / [$tech getDbUnitsPerMicron]}]]
    }
  }
  return [expr {[llength $text] ? [join $text] : "-"}]
}

# Whether guides run on a layer below the clock layers (low), on the clock
# layers alone (high) or nowhere past one gcell (none)
proc eco_runs_use {runs low high} {
  set use none
  dict for {level length} $runs {
    if {$length <= 0 || $level < $low} {
      continue
    }
    if {$level < $high} {
      return low
    }
    set use high
  }
  return $use
}

# Every rerouted clock net, with the layers of its guides in the base route,
# which its wires followed, and in this global route. A net that moves
# between the layers that only leaves may use (MIN_ROUTING_LAYER up to
# MIN_CLK_ROUTING_LAYER) and the clock layers alone is marked. Whether a net
# is a leaf comes from the Liberty, as in the global router, so a cell
# without Liberty on a clock net stops the step.
proc eco_clock_layers {base file} {
  set tech [ord::get_db_tech]
  set low  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
  set span "$::env(MIN_ROUTING_LAYER)-[[$tech findRoutingLayer [expr {$high - 1}]] getName]"
  set lines [list [format "%-40s %-4s %-50s %-50s %s" net leaf "base route (um)" "global route (um)" move]]
  set count 0
  set moved 0
  foreach name [lsort [dict keys $base]] {
    set was [dict get $base $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: rerouted net $name is not in the block"
    }
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf no
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[get_property [get_cells [eco_pattern [$inst getName]]] liberty_cell] eq "NULL"} {
        error "eco: no Liberty for [$inst getName] ([[$inst getMaster] getName]) on clock net $name"
      }
      if {[get_property [get_pins [eco_pattern [$iterm getName]]] is_register_clock]} {
        set leaf yes
      }
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: rerouted clock net $name has no guides"
    }
    set now [eco_guide_runs $net]
    set move ""
    switch [eco_runs_use $was $low $high]-[eco_runs_use $now $low $high] {
      low-high { set move "$span to clock layers only" }
      high-low { set move "clock layers to $span" }
    }
    if {$move ne ""} {
      incr moved
    }
    incr count
    lappend lines [string trimright [format "%-40s %-4s %-50s %-50s %s" $name $leaf [eco_runs_text $was] [eco_runs_text $now] $move]]
  }
  set chan [open $file w]
  puts $chan [join $lines \n]
  close $chan
  puts "eco: $count rerouted clock nets, $moved moved between $span and the clock layers alone"
}

# ============================================================================
# Report on a routed database
# ============================================================================

if {$step eq "report"} {
  eco_load $::env(LTO_ECO_ODB) $::env(LTO_ECO_MODE) [list $::env(LTO_ECO_SPEF)]
  eco_slack "$::env(LTO_ECO_MODE)"
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
  }
  report_check_types -max_slew -violators

  # Gap between the session's hold and the routed hold, for the round's own result
  set record $::env(LTO_ECO_DIR)/6_eco_session_hold.txt
  if {[file normalize $::env(LTO_ECO_ODB)] eq [file normalize $::env(LTO_ECO_DIR)/6_final.odb] && [file exists $record]} {
    set leaves $::env(LTO_ECO_DIR)/6_eco_clock_leaves.txt
    set cells [expr {[file exists $leaves] ? [eco_cells_named [eco_read_list $leaves]] : {}}]
    set session {}
    foreach line [eco_read_list $record] {
      lassign $line mode corner worst leaf
      if {$mode eq $::env(LTO_ECO_MODE)} {
        dict set session $corner [list $worst $leaf]
      }
    }
    foreach {corner worst leaf} [eco_hold_figures $cells] {
      if {![dict exists $session $corner]} {
        continue
      }
      lassign [dict get $session $corner] was was_leaf
      set line [format "eco: hold %-7s routed %7.1f ps, session %7.1f ps, gap %+6.1f ps" $corner $worst $was \
        [expr {$worst - $was}]]
      if {$leaf ne "" && $was_leaf ne "-"} {
        append line [format "; changed leaves routed %7.1f ps, session %7.1f ps, gap %+6.1f ps" $leaf $was_leaf \
          [expr {$leaf - $was_leaf}]]
      }
      puts $line
    }
  }
  exit
}

# ============================================================================
# Closing step: threshold-voltage swaps on the routed result
# ============================================================================

# The last setup and slew misses after the round's route are mended by
# threshold voltage alone. An RVT cell and its LVT twin share one footprint
# and pin layout, so every wire stays as routed and the round's parasitics
# still hold. A swap that leaves a hold path short, in func here or in shift
# in the next session, is undone.
set close_margin 3.0
set close_hold   2.0

proc close_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set twin [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $twin] ne "NULL"} {
        return $twin
      }
      return ""
    }
  }
  return ""
}

proc close_swap {inst master} {
  replace_cell [get_cells [eco_pattern [$inst getName]]] [lindex [get_lib_cells */$master] 0]
}

# Data-path instances of a path, from its launch on
proc close_path_insts {path_end} {
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] eq [$path_end pin]} {
    set pins [lreverse $pins]
  }
  set insts {}
  set launched 0
  foreach pin $pins {
    set iterm [eco_iterm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      set launched 1
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] && ([$master isBlock] || [regexp {^S?DF} [$master getName]])} {
      set launched 1
      continue
    }
    if {$launched && [$iterm isOutputSignal]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Undo swaps on hold paths below the hold floor; returns the number undone
proc close_guard_hold {swapped} {
  set undone 0
  set failing [find_timing_paths -path_delay min -slack_max $::close_hold -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $failing {
    foreach inst [close_path_insts $path] {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        close_swap $inst [dict get $swapped $name]
        dict unset ::close_swapped $name
        incr undone
        puts "eco: close undone $name, hold [format %.1f [expr {[$path slack] * 1e12}]] ps at [get_full_name [$path pin]]"
      }
    }
  }
  return $undone
}

if {$step eq "close-func"} {
  set start [clock seconds]
  eco_load $::env(LTO_ECO_INPUT) func [list $::env(LTO_ECO_CLOSE_SPEF)]
  eco_slack "close before"

  # Scheduled sinks first, on the round's own wires
  set sink_swaps [sink_pass $::env(LTO_FLOW)/skew_plan.txt]

  set ::close_swapped {}

  # Setup at SS, a few rounds over the worst paths
  for {set round 1} {$round <= 6} {incr round} {
    set failing [find_timing_paths -path_delay max -scenes slow -slack_max $close_margin \
      -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $failing]} {
      break
    }
    set count 0
    foreach path $failing {
      foreach inst [close_path_insts $path] {
        set master [[$inst getMaster] getName]
        set twin [close_faster $master]
        # SLVT stays with the clock tree, except where nothing else is left
        if {$twin eq "" || ([string match *_SL $twin] && $round < 4)} {
          continue
        }
        if {![dict exists $::close_swapped [$inst getName]]} {
          dict set ::close_swapped [$inst getName] $master
        }
        close_swap $inst $twin
        incr count
      }
    }
    puts "eco: close setup round $round, [llength $failing] endpoints under $close_margin ps, $count cells swapped"
    if {!$count} {
      break
    }
  }

  # Slew: the driver of each pin over the limit
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set over [lsort -unique [lmap line [split $text \n] {
    expr {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] ? $pin : [continue]}
  }]]
  foreach pin $over {
    set iterm [eco_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set twin [close_faster $master]
    if {$twin ne ""} {
      if {![dict exists $::close_swapped [$inst getName]]} {
        dict set ::close_swapped [$inst getName] $master
      }
      close_swap $inst $twin
      puts "eco: close slew at $pin, driver [$inst getName] $master -> $twin"
    }
  }

  set undone [close_guard_hold $::close_swapped]
  puts "eco: close func, [dict size $::close_swapped] cells swapped, $undone undone for hold"
  set sink_swaps [sink_guard $sink_swaps "close func"]
  eco_slack "close func"
  eco_write_list $out/6_close_swaps.txt [lmap {name master} $::close_swapped {list $name $master}]
  eco_write_list $out/6_close_sink_swaps.txt $sink_swaps
  write_db $out/6_close_func.odb
  eco_time "close func" $start
  exit
}

# Shift and capture each check hold on the swaps of the sessions before
foreach {mode input output} {shift 6_close_func.odb 6_close_shift.odb capture 6_close_shift.odb 6_1_fill.odb} {
  if {$step ne "close-$mode"} {
    continue
  }
  set start [clock seconds]
  eco_load $out/$input $mode [list $::env(LTO_ECO_CLOSE_SPEF)]
  set ::close_swapped {}
  foreach line [eco_read_list $out/6_close_swaps.txt] {
    if {$line ne ""} {
      dict set ::close_swapped {*}$line
    }
  }
  set undone [close_guard_hold $::close_swapped]
  puts "eco: close $mode, $undone undone for hold"
  set sink_swaps [sink_guard [lsearch -all -inline -not -exact [eco_read_list $out/6_close_sink_swaps.txt] ""] "close $mode"]
  eco_slack "close $mode"
  eco_write_list $out/6_close_swaps.txt [lmap {name master} $::close_swapped {list $name $master}]
  eco_write_list $out/6_close_sink_swaps.txt $sink_swaps
  write_db $out/$output
  eco_time "close $mode" $start
  exit
}

# ============================================================================
# Func mode: design repair, hold and setup
# ============================================================================

if {$step eq "func"} {
  set start [clock seconds]
  eco_load $::env(LTO_ECO_INPUT) func [list $::env(LTO_ECO_SPEF)]
  eco_slack "func before"
  eco_time "func load" $start
  set before [eco_cells]

  # ---- Clock tree ----

  set start [clock seconds]
  remove_fillers
  eco_spef_open $::env(LTO_ECO_SPEF)

  # Register clock pins at the end of a long routed leaf wire
  set leaves {}
  if {$::env(LTO_ECO_CLOCK_SLEW) ne "off"} {
    set leaves [eco_clock_slew $::env(LTO_ECO_CLOCK_SLEW)]
  }
  if {$::env(LTO_ECO_CLOCK_TRIM)} {
    set ::eco_trim_aim              $::env(LTO_ECO_CLOCK_TRIM_AIM)
    set ::eco_trim_moves            $::env(LTO_ECO_CLOCK_TRIM_MOVES)
    set ::eco_trim_budget           $::env(LTO_ECO_CLOCK_TRIM_BUDGET)
    set ::eco_trim_slew_limit       $::env(LTO_ECO_CLOCK_TRIM_SLEW)
    set ::eco_trim_wns_allowance    $::env(LTO_ECO_CLOCK_TRIM_WNS)
    set ::eco_trim_tns_allowance    $::env(LTO_ECO_CLOCK_TRIM_TNS)
    set ::eco_trim_hold_allowance   $::env(LTO_ECO_CLOCK_TRIM_HOLD)
    set ::eco_trim_sram_aim         4.0
    set ::eco_trim_tries            3
    lappend leaves {*}[eco_clock_trim $::env(LTO_FLOW)/skew_plan.txt]
  }
  set leaf_registers [eco_leaf_registers $leaves]
  eco_write_list $out/6_eco_clock_leaves.txt $leaf_registers
  set leaf_cells [eco_cells_named $leaf_registers]
  puts "eco: [llength $leaf_registers] registers on changed clock leaves"
  eco_time "clock tree" $start

  # ---- Design repair ----

  set start [clock seconds]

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
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name "lto_${tag}_${port}" -net_name "${port}_buffered"
    }
  }
  eco_repair_design "func free"
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
  eco_repair_design "func held"
  eco_mend_slew "func held"

  # Hold follows the slew repair, whose larger drivers speed up short paths
  repair_timing -hold -hold_margin $hold_margin -verbose
  eco_leaf_hold $leaf_cells

  # Buffer removal would take out hold buffers of the base run that only
  # shift mode needs, and this session does not time shift mode.
  # LTO_ECO_SETUP_MOVES = size keeps every net as routed: only cells change
  # size or threshold voltage. A pin swap leaves a net's routed parasitics on
  # the pin it left, and a new buffer's nets carry none, so both read better
  # here than once routed. In r11 a pin swap took _170505_/ENA from -45.4 to
  # -22.0 ps in the first round's session, and the routed result read -49.7.
  set setup_args [list -setup_margin $::env(LTO_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose]
  switch $::env(LTO_ECO_SETUP_MOVES) {
    all  {}
    size { lappend setup_args -skip_pin_swap -skip_buffering -skip_gate_cloning }
    default { error "eco: LTO_ECO_SETUP_MOVES is all or size, not $::env(LTO_ECO_SETUP_MOVES)" }
  }
  repair_timing -setup {*}$setup_args
  eco_repair_design "func repaired"
  eco_slack "func repaired"
  eco_hold_record func $leaf_cells w
  eco_time "func repair" $start

  set changed [eco_changed $before]
  set added 0
  foreach name $changed {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  puts "eco: func mode changed [llength $changed] instances, $added new"
  eco_write_list $out/6_eco_func.txt $changed
  write_db $out/6_eco_func.odb
  write_sdc -no_timestamp $out/6_1_fill.sdc

  # The routed parasitics no longer fit the nets that new cells joined, and
  # the shift session must see the rebuffered scan_clk nets with their wires.
  # Those nets are written with placement estimates for it. A resized cell's
  # nets keep their routed parasitics: estimated, the leaf clock net of a
  # resized flip-flop (clknet_leaf_78_u_correlator.clk) read its registers'
  # clock early enough to leave a func hold path 32 ps short at FF.
  estimate_parasitics -placement -spef_file $out/6_eco_estimated.spef
  set estimated [lindex [glob $out/6_eco_estimated*.spef] 0]
  set new_cells [lmap name $changed {expr {[dict exists $before $name] ? [continue] : $name}}]
  set nets [eco_spef_subset $estimated $out/6_eco_func.spef [dict keys [eco_nets $new_cells]]]
  file delete {*}[glob $out/6_eco_estimated*.spef]
  puts "eco: $nets changed nets written with estimated parasitics"

  # Tree nets that the clock steps edited keep their routed wires, read last
  file delete -force $out/6_eco_clock.spef
  if {[array size ::eco_spef_kept]} {
    eco_spef_write $out/6_eco_clock.spef
  }
  exit
}

# ============================================================================
# Shift-mode hold, slew check and legalization
# ============================================================================

if {$step eq "shift"} {
  set start [clock seconds]
  set func_odb $out/6_eco_func.odb
  if {![file exists $func_odb]} {
    error "eco: run the func step first ($func_odb)"
  }
  set spefs [list $::env(LTO_ECO_SPEF) $out/6_eco_func.spef]
  if {[file exists $out/6_eco_clock.spef]} {
    lappend spefs $out/6_eco_clock.spef
  }
  eco_load $func_odb shift $spefs
  eco_slack "shift before"
  eco_time "shift load" $start
  set before [eco_cells]
  set leaf_cells [eco_cells_named [eco_read_list $out/6_eco_clock_leaves.txt]]

  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -verbose

  # repair_timing can leave endpoints short of hold (RSZ-0064). Those get a
  # buffer of their own ahead of the pin, one round at a time. An output port
  # cannot take a load-pin buffer, so it is only counted.
  eco_hold_rounds ${tag}_hold $hold_margin

  # Port paths count from the register nearest the mean clock arrival, which
  # sign-off picks at each corner alone and this session once for all three;
  # at FF the two differed by some 30 ps on r09's base (scan_in[2] to
  # SI pins). Paths from ports therefore keep a margin of their own.
  eco_hold_rounds ${tag}_port_hold $::env(LTO_ECO_PORT_HOLD_MARGIN) -from [all_inputs]
  eco_leaf_hold $leaf_cells
  eco_slack "shift hold"

  # The hold buffers load nets that were near the slew limit, and the slew
  # repair can in turn speed up short paths again
  eco_repair_design "shift repaired"
  eco_mend_slew "shift repaired"
  eco_hold_rounds ${tag}_hold_last $hold_margin
  eco_time "shift repair" $start

  # ---- Legalize ----

  # Unchanged cells stay where they are; only new, resized and func-mode cells move
  set start [clock seconds]
  set func_changed [eco_read_list $out/6_eco_func.txt]
  eco_legalize [lsort -unique [concat [eco_changed $before] $func_changed]]
  eco_time "legalize" $start
  eco_slack "shift placed"
  eco_hold_record shift $leaf_cells a

  set changed [lsort -unique [concat [eco_changed $before] $func_changed]]
  set added 0
  foreach name [eco_changed $before] {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  puts "eco: [llength $changed] instances new, moved or resized, $added new in shift mode"
  eco_write_list $out/6_eco_placed.txt $changed
  write_db $out/6_eco_placed.odb
  exit
}

# ============================================================================
# Functional ECO: netlist edit and timing repair
# ============================================================================

# The edit works on the database alone. Its new cells, and the nets of
# reconnected pins and of the removed cell, are what the route step routes
# again.
if {$step eq "patch-edit"} {
  set start [clock seconds]
  read_db $::env(LTO_ECO_INPUT)
  set block [ord::get_db_block]
  set pass_reg [patch_edit]
  global_connect
  patch_place
  foreach name [patch_blocking_nets $::patch_added] {
    lappend ::patch_nets [$block findNet $name]
    lappend ::patch_listing [format "in the way %s" $name]
  }
  set chain [patch_chain_of $pass_reg]
  patch_chains $::env(LTO_PATCH_CHAINS) $out/scan_chains.txt $chain 2
  puts "patch: chain $chain takes the two new flops after $pass_reg"

  set added [lmap inst $::patch_added {$inst getName}]
  eco_write_list $out/6_patch_edit.txt $::patch_listing
  eco_write_list $out/6_patch_cells.txt $added
  eco_write_list $out/6_patch_chain.txt [list $::patch_next_si]
  eco_write_list $out/6_patch_nets.txt [lsort -unique [lmap net $::patch_nets {$net getName}]]
  foreach line $::patch_listing {
    puts "patch: $line"
  }
  puts "patch: [llength $added] cells added, [llength [lsearch -all $::patch_listing removed*]] removed,\
    [llength [lsearch -all $::patch_listing reconnected*]] pins reconnected,\
    [llength [lsearch -all $::patch_listing {in the way*}]] nets in the way of new cells"
  write_db $out/6_patch_edit.odb
  eco_time "patch edit" $start
  exit
}

# The edited nets have no wires yet: their parasitics are estimated from the
# placement for the sessions ahead of the route
if {$step eq "patch-estimate"} {
  set start [clock seconds]
  eco_load $out/6_patch_edit.odb func [list $::env(LTO_ECO_SPEF)]
  set nets [concat [dict keys [eco_nets [eco_read_list $out/6_patch_cells.txt]]] [eco_read_list $out/6_patch_nets.txt]]
  estimate_parasitics -placement -spef_file $out/6_patch_all.spef
  set estimated [lindex [glob $out/6_patch_all*.spef] 0]
  set count [eco_spef_subset $estimated $out/6_patch_edit.spef [lsort -unique $nets]]
  file delete {*}[glob $out/6_patch_all*.spef]
  puts "patch: $count edited nets written with estimated parasitics"
  eco_time "patch estimate" $start
  exit
}

# Each mode in a session of its own: before the route on the start's
# parasitics and estimates for the edited nets (patch-pre-MODE), and after it
# on the ECO route's own parasitics (patch-MODE). Estimates for the nets of
# cells that earlier sessions added are read after those.
proc patch_session {mode first_input spefs routed prefix} {
  global out
  set start [clock seconds]
  if {$mode eq "func"} {
    file delete -force $out/6_patch_estimated.spef $out/6_patch_changed.txt
    set input $first_input
  } else {
    set input $out/[dict get {shift 6_patch_func.odb capture 6_patch_shift.odb} $mode]
    if {[file exists $out/6_patch_estimated.spef]} {
      lappend spefs $out/6_patch_estimated.spef
    }
  }
  eco_load $input $mode $spefs
  eco_slack "patch $mode before"
  set changed [patch_repair $mode $::env(LTO_PATCH_HOLD_MARGIN) $prefix]
  eco_slack "patch $mode after"

  if {$mode ne "func"} {
    set changed [concat [eco_read_list $out/6_patch_changed.txt] $changed]
  }
  set all_changed [lsort -unique $changed]
  set all_changed [lsearch -all -inline -not -exact $all_changed ""]
  eco_write_list $out/6_patch_changed.txt $all_changed
  set repaired [lmap name $all_changed {expr {[lsearch -exact $routed $name] < 0 ? $name : [continue]}}]
  if {$mode eq "capture"} {
    eco_write_list $out/6_eco_placed.txt [lsort -unique [concat $repaired [lsearch -all -inline -not -exact $routed ""]]]
    puts "patch: [llength $repaired] cells added or changed by the repair sessions"
    write_db $out/6_eco_placed.odb
  } else {
    if {[llength $repaired]} {
      estimate_parasitics -placement -spef_file $out/6_patch_all.spef
      set estimated [lindex [glob $out/6_patch_all*.spef] 0]
      set nets [eco_spef_subset $estimated $out/6_patch_estimated.spef [dict keys [eco_nets $repaired]]]
      file delete {*}[glob $out/6_patch_all*.spef]
      puts "patch: $nets nets of the session's cells written with estimated parasitics"
    }
    write_db $out/6_patch_$mode.odb
  }
  eco_time "patch $mode" $start
}

foreach mode {func shift capture} {
  if {$step eq "patch-pre-$mode"} {
    # The edit's own cells are routed with the session's
    set spefs [list $::env(LTO_ECO_SPEF) $out/6_patch_edit.spef]
    if {$mode eq "capture"} {
      file copy -force $out/6_patch_nets.txt $out/6_eco_placed_nets.txt
    }
    patch_session $mode $out/6_patch_edit.odb $spefs \
      [lsearch -all -inline -not -exact [eco_read_list $out/6_patch_cells.txt] ""] ${tag}_pre_$mode
    exit
  }
  if {$step eq "patch-$mode"} {
    set edit $::env(LTO_PATCH_EDIT_DIR)
    if {$mode eq "func"} {
      foreach file {6_patch_cells.txt 6_patch_chain.txt} {
        file copy -force $edit/$file $out/$file
      }
    }
    if {$mode eq "capture"} {
      eco_write_list $out/6_eco_placed_nets.txt {}
    }
    patch_session $mode $edit/6_final.odb [list $::env(LTO_ECO_SPEF)] {} ${tag}_$mode
    exit
  }
}

# ============================================================================
# Route and fill
# ============================================================================

if {$step ne "route"} {
  error "eco: unknown step $step"
}

# Routing needs no timing, but the global router takes a clock net for a
# leaf, and lets it use the layers below MIN_CLK_ROUTING_LAYER, only where
# the Liberty marks one of its pins as a register clock pin. Both corners'
# Liberty is therefore read as for the base route. Read without it, every
# clock net counts as a non-leaf and a rerouted leaf is held to M4-M7.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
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
set changed [eco_read_list $out/6_eco_placed.txt]

# ---- Global route ----

# Only the nets on new, moved or resized cells lose their wires, and the
# global router then routes exactly the nets without wires (2,966 in 0.1 min
# on r09's base), keeping every other net's wires and guides. Its incremental
# marks do not serve here, because the edits were made in the timing
# sessions: between -start_incremental and -end_incremental, 1,548 of 2,288
# such nets, all made by those sessions, were left without guides.
proc eco_unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -allow_congestion -verbose
}

set start [clock seconds]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set touched [eco_nets $changed]
if {[file exists $out/6_eco_placed_nets.txt]} {
  foreach name [eco_read_list $out/6_eco_placed_nets.txt] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
puts "eco: [dict size $touched] nets routed again"

# The base route's guides are kept for the report. A net that has wires but
# no guides would leave the report without its base layers, so it stops.
set base_runs [dict create]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
    error "eco: $name is routed but has no guides from the base route"
  }
  dict set base_runs $name [eco_guide_runs $net]
}
eco_unroute [dict values $touched]
eco_time "global route" $start
eco_clock_layers $base_runs $::env(REPORTS_DIR)/6_eco_clock_layers.rpt

# ---- Detailed route ----

# A detailed route on the routed base reads every untouched net's wires and
# still walks the whole die in its first passes (21 minutes each on r10). On
# r10 it stopped twice with DRT-1231 (a pin without access point) in its
# third pass, on scan-enable pins of flip-flops that the round had not
# touched, and each restart walked the whole die again. With every signal
# wire destroyed and the guides kept, the router starts as the flow's own
# route does, from guides alone, where no run has met DRT-1231 (the r10 base
# route took 86 minutes). LTO_ECO_REROUTE = changed keeps the untouched wires.
if {$::env(LTO_ECO_REROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed routed signal nets destroyed, guides kept"
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "eco: $unguided nets of two or more pins have no guides"
  }
} elseif {$::env(LTO_ECO_REROUTE) ne "changed"} {
  error "eco: LTO_ECO_REROUTE is all or changed, not $::env(LTO_ECO_REROUTE)"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log

# A routed block can stop the router with DRT-1231 (a pin without access
# point) on nets that were not touched. Their wires are destroyed too, and
# the router runs again.
set start [clock seconds]
set attempt 0
file delete -force $out/6_eco_route_stuck.txt
while {[catch {detailed_route {*}$route_args} message]} {
  incr attempt
  puts "eco: detailed_route stopped ($message)"
  flush stdout
  after 2000
  set chan [open $route_log]
  set text "[read $chan]\n$message"
  close $chan
  set stuck {}
  foreach {line pin} [regexp -all -inline {DRT-1231\]? Pin (\S+) does not have access point} $text] {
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
  puts "eco: [dict size $stuck] nets of pins without access routed again: [join [dict keys $stuck] {, }]"
  set chan [open $out/6_eco_route_stuck.txt a]
  puts $chan [join [dict keys $stuck] \n]
  close $chan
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
