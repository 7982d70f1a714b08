# ----------------------------------------------------------------------------
# eco.tcl  Timing repair round on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(LTO_FLOW)/eco_clock.tcl

set step  $::env(LTO_ECO_STEP)
set out   $::env(LTO_ECO_DIR)
# Each round names its cells with a prefix of its own (eco in the first)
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
set mode_sdc [dict create func $::env(LTO_ECO_FUNC_SDC) shift $::env(LTO_ECO_SHIFT_SDC)]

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
  foreach spef $spefs {
    if {![file exists $spef]} {
      error "eco: no parasitics $spef"
    }
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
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

# The scan stitch drives each scan_out port's buffer from its chain's last
# flip-flop, and five of those flip-flops have no reset, so in func mode the
# port was unknown after reset (the RTL ties it low; the four-state reset
# simulation of r11's final netlist). Each port buffer takes an AND of the
# chain and test_mode instead, so that scan_out is 0 outside test. The gate
# sits at its buffer and is legalized with the round's other new cells; a
# port that already has its gate is left as it is.
proc eco_scan_out_gate {} {
  set block $::block
  set mode_net [[$block findBTerm test_mode] getNet]
  set test_mode NULL
  foreach iterm [$mode_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set test_mode [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$test_mode eq "NULL"} {
    error "eco: test_mode has no port buffer to take the scan_out gates from"
  }
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gated 0
  set kept 0
  for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
    set buffer NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "eco: scan_out\[$index\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set chain [$input getNet]
    set driver [$chain getFirstOutput]
    if {$driver ne "NULL" && [string match lto_scan_out_gate_* [[$driver getInst] getName]]} {
      incr kept
      continue
    }
    set gate [odb::dbInst_create $block $master lto_scan_out_gate_$index]
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block lto_scan_out_gated_$index]
    $input disconnect
    $input connect $net
    [$gate findITerm A] connect $chain
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $net
    incr gated
  }
  if {!$index} {
    error "eco: no scan_out port found"
  }
  puts "eco: scan_out gated with test_mode ([$test_mode getName]) on $gated ports, $kept already gated"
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

  set start [clock seconds]
  remove_fillers
  if {$::env(LTO_ECO_SCAN_GATE)} {
    eco_scan_out_gate
  }

  # Register clock pins at the end of a long routed leaf wire. A later round
  # leaves the tree as the first one left it (off).
  if {$::env(LTO_ECO_CLOCK_SLEW) ne "off"} {
    eco_clock_slew $::env(LTO_ECO_CLOCK_SLEW)
  }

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

  # The routed parasitics no longer fit the nets that changed here, and the
  # shift session must see the rebuffered scan_clk nets with their wires. Those
  # nets are written with placement estimates for it.
  estimate_parasitics -placement -spef_file $out/6_eco_estimated.spef
  set estimated [lindex [glob $out/6_eco_estimated*.spef] 0]
  set nets [eco_spef_subset $estimated $out/6_eco_func.spef [dict keys [eco_nets $changed]]]
  file delete {*}[glob $out/6_eco_estimated*.spef]
  puts "eco: $nets changed nets written with estimated parasitics"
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
  eco_load $func_odb shift [list $::env(LTO_ECO_SPEF) $out/6_eco_func.spef]
  eco_slack "shift before"
  eco_time "shift load" $start
  set before [eco_cells]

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
  set changed [lsort -unique [concat [eco_changed $before] $func_changed]]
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
  eco_time "legalize" $start
  eco_slack "shift placed"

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
puts "eco: [dict size $touched] nets routed again"
eco_unroute [dict values $touched]
eco_time "global route" $start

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
