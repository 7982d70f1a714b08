# ----------------------------------------------------------------------------
# leaf_nets.tcl  Clock leaf and sink chain nets, lengths, slews, congestion
# ----------------------------------------------------------------------------

set top_dir [file normalize [file join [file dirname [info script]] ..]]
source $top_dir/flow/clock_lib.tcl

foreach name {LTO_LEAF_ODB LTO_LEAF_CORNER LTO_LEAF_SDC LTO_LEAF_PARASITICS LTO_LEAF_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leaf_nets: $name is not set"
  }
}

set odb_path    [file normalize $::env(LTO_LEAF_ODB)]
set corner      [string toupper $::env(LTO_LEAF_CORNER)]
set sdc_path    [file normalize $::env(LTO_LEAF_SDC)]
set parasitics  $::env(LTO_LEAF_PARASITICS)
set out_path    $::env(LTO_LEAF_TSV)
set clock_names [expr {[info exists ::env(LTO_LEAF_CLOCKS)] ? $::env(LTO_LEAF_CLOCKS) : {core_clk dsp_clk}}]
set plan_path   [file normalize [expr {[info exists ::env(LTO_LEAF_PLAN)] ? $::env(LTO_LEAF_PLAN) : "$top_dir/flow/skew_plan.txt"}]]
set chain_path  [expr {[info exists ::env(LTO_LEAF_CHAIN_TSV)] ? $::env(LTO_LEAF_CHAIN_TSV) : "[file rootname $out_path]_chains.tsv"}]

if {$corner ni {SS FF}} {
  error "leaf_nets: corner $corner, expected SS or FF"
}
if {$parasitics ni {placement global_route spef}} {
  error "leaf_nets: parasitics $parasitics, expected placement, global_route or spef"
}
foreach path [list $odb_path $sdc_path $plan_path] {
  if {![file isfile $path]} {
    error "leaf_nets: no file $path"
  }
}
if {$parasitics eq "spef"} {
  if {![info exists ::env(LTO_LEAF_SPEF)] || ![file isfile $::env(LTO_LEAF_SPEF)]} {
    error "leaf_nets: spef parasitics need LTO_LEAF_SPEF set to an existing file"
  }
  set spef_path [file normalize $::env(LTO_LEAF_SPEF)]
}

# ============================================================================
# Libraries and design
# ============================================================================

# Same library choice as the tree measurement: the earliest dated file of each
# family and threshold.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "leaf_nets: no $family ${vt}VT library at $corner in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $odb_path
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "leaf_nets: the session's time unit is not 1 ps"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
switch $parasitics {
  placement {
    source $top_dir/flow/setrc.tcl
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      error "leaf_nets: $odb_path holds no global routes"
    }
    source $top_dir/flow/setrc.tcl
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $spef_path
  }
}

# A full search first: a pin query on a graph without arrivals can crash the timer
report_worst_slack -max -digits 1

# ============================================================================
# Leaf nets
# ============================================================================

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set leaf_nets {}
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "leaf_nets: no clock $clock_name in $sdc_path"
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm  [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {[lto_is_sram $master] || [lto_is_icg $master]} {
      continue
    }
    set net [$iterm getNet]
    set id  [$net getId]
    if {![info exists net_clocks($id)]} {
      lappend leaf_nets $net
      set net_clocks($id) {}
      set net_registers($id) {}
    }
    if {$clock_name ni $net_clocks($id)} {
      lappend net_clocks($id) $clock_name
    }
    lappend net_registers($id) $pin
  }
}
if {![llength $leaf_nets]} {
  error "leaf_nets: no register clock pins of $clock_names"
}
puts "leaf_nets: [llength $leaf_nets] leaf nets of $clock_names"

# ============================================================================
# Scheduled sink chains
# ============================================================================

set plan {}
set handle [open $plan_path]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields pin clock ss ff
  if {[llength $fields] < 4 || ![string match */* $pin] || ![string is double -strict $ss] || ![string is double -strict $ff]} {
    close $handle
    error "leaf_nets: line $number of $plan_path not understood: $line"
  }
  lappend plan [list $pin $clock]
}
close $handle
if {![llength $plan]} {
  error "leaf_nets: no scheduled sinks in $plan_path"
}

proc plan_iterm {pin} {
  foreach name [list $pin [string map {[ \\[ ] \\]} $pin]] {
    set iterm [$::block findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "leaf_nets: scheduled sink $pin is not in $::odb_path"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# The nets from the tree net's last buffer down to the pin, tree side first.
# The trim renames and resizes the chain's cells, so the walk follows
# connectivity: back through buffers whose input net has no other load.
proc sink_chain {pin} {
  set iterm [plan_iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "leaf_nets: scheduled sink $pin is not connected"
  }
  set chain {}
  while {1} {
    set chain [linsert $chain 0 $net]
    if {[llength $chain] > 40} {
      error "leaf_nets: the chain to $pin runs past 40 nets"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "leaf_nets: chain net [$net getName] to $pin has no driver"
    }
    set inst [$driver getInst]
    if {![lto_is_clock_buffer [[$inst getMaster] getName]]} {
      break
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "leaf_nets: [$inst getName] on the chain to $pin has no input net"
    }
    set upstream [$input getNet]
    if {[llength [net_loads $upstream]] != 1} {
      break
    }
    set net $upstream
  }
  return $chain
}

set chains {}
set chain_nets {}
foreach entry $plan {
  lassign $entry pin clock
  set chain [sink_chain $pin]
  dict set chains $pin [list $clock $chain]
  lappend chain_nets {*}$chain
}
puts "leaf_nets: [llength $chain_nets] chain nets to [llength $plan] scheduled sinks"

# ============================================================================
# Global-route congestion
# ============================================================================

# Usage and capacity of every gcell, as the global route step stored them,
# summed into prefix tables per layer so that each net's box costs four reads.
# The grid holds a gcell under a macro obstruction as used to capacity, so a
# box over an SRAM reads as congested on M2-M4; the macros column names them.
set route_layers {M2 M3 M4 M5 M6 M7}
set grid [$block getGCellGrid]
set congestion 0
if {$grid ne "NULL"} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns [llength $grid_x]
  set rows    [llength $grid_y]
  set stored 0.0
  foreach layer_name $route_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set usage_sum {}
    set capacity_sum {}
    set full_sum {}
    for {set x 0} {$x <= $columns} {incr x} {
      lappend usage_sum 0
      lappend capacity_sum 0
      lappend full_sum 0
    }
    for {set y 0} {$y < $rows} {incr y} {
      set usage_row 0
      set capacity_row 0
      set full_row 0
      lappend usage_sum 0
      lappend capacity_sum 0
      lappend full_sum 0
      set above [expr {$y * ($columns + 1)}]
      for {set x 0} {$x < $columns} {incr x} {
        set usage    [$grid getUsage $layer $x $y]
        set capacity [$grid getCapacity $layer $x $y]
        set usage_row    [expr {$usage_row + $usage}]
        set capacity_row [expr {$capacity_row + $capacity}]
        if {$capacity > 0 && $usage >= $capacity} {
          incr full_row
        }
        incr above
        lappend usage_sum    [expr {$usage_row + [lindex $usage_sum $above]}]
        lappend capacity_sum [expr {$capacity_row + [lindex $capacity_sum $above]}]
        lappend full_sum     [expr {$full_row + [lindex $full_sum $above]}]
      }
    }
    set stored [expr {$stored + [lindex $capacity_sum end]}]
    set prefix($layer_name,usage)    $usage_sum
    set prefix($layer_name,capacity) $capacity_sum
    set prefix($layer_name,full)     $full_sum
  }
  set congestion [expr {$stored > 0}]
}

proc box_sum {table x0 y0 x1 y1} {
  set width [expr {$::columns + 1}]
  return [expr {[lindex $table [expr {($y1 + 1) * $width + $x1 + 1}]]
              - [lindex $table [expr {$y0 * $width + $x1 + 1}]]
              - [lindex $table [expr {($y1 + 1) * $width + $x0}]]
              + [lindex $table [expr {$y0 * $width + $x0}]]}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [string map {\\ {}} [$inst getName]] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc macros_under {x0 y0 x1 y1} {
  set names {}
  foreach macro $::macro_boxes {
    lassign $macro name left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      lappend names $name
    }
  }
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}

proc ratio {usage capacity} {
  if {$capacity > 0} {
    return [format %.2f [expr {double($usage) / $capacity}]]
  }
  return -
}

proc grid_index {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} {
      break
    }
    incr index
  }
  return [expr {max($index - 1, 0)}]
}

# ============================================================================
# Wire lengths by layer
# ============================================================================

# The router writes its per-layer lengths to a file only; it is read back here.
proc layer_lengths {nets flag tag} {
  set path $::out_path.$tag.csv
  grt::create_wl_report_file $path 1
  utl::redirectStringBegin
  foreach net $nets {
    grt::report_net_wire_length $net [expr {$flag eq "global"}] [expr {$flag eq "detailed"}] 1 $path
  }
  utl::redirectStringEnd
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $path
  set header [regexp -all -inline {\S+} [lindex $lines 0]]
  set result {}
  foreach text [lrange $lines 1 end] {
    set line [regexp -all -inline {\S+} $text]
    if {![llength $line]} {
      continue
    }
    if {[llength $line] < 6 || ![string is double -strict [lindex $line 2]]} {
      error "leaf_nets: router length line not understood: $text"
    }
    set name [lindex $line 1]
    set parts {}
    foreach column [lrange $header 5 end] value [lrange $line 5 end] {
      if {$value ne "" && $value > 0} {
        lappend parts [format "%s:%.1f" [string map {_wl ""} $column] $value]
      }
    }
    dict set result $name [list [lindex $line 2] [join $parts ,]]
  }
  return $result
}

set detailed {}
set routed [grt::have_detailed_route $block]
if {$routed} {
  set detailed [layer_lengths [concat $leaf_nets $chain_nets] detailed drt]
}
set global {}
if {$parasitics eq "global_route"} {
  set global [layer_lengths [concat $leaf_nets $chain_nets] global grt]
}

# ============================================================================
# Report
# ============================================================================

proc steiner_length {points} {
  set xs [stt::new_xy]
  set ys [stt::new_xy]
  foreach point $points {
    lassign $point x y
    stt::xy_push $xs [expr {round($x * $::dbu)}]
    stt::xy_push $ys [expr {round($y * $::dbu)}]
  }
  sta::redirect_string_begin
  stt::report_flute_tree $xs $ys 0
  set text [sta::redirect_string_end]
  stt::delete_xy $xs
  stt::delete_xy $ys
  if {![regexp {Wire length = (\d+)} $text -> length]} {
    error "leaf_nets: no tree length in the Steiner report"
  }
  return [expr {double($length) / $::dbu}]
}

set columns_out {net clocks driver_cell sinks registers box_um hpwl_um steiner_um routed_um routed_layers
  grt_um grt_layers macros driver_arrival_ps driver_slew_ps slew_max_ps arrival_max_ps arrival_min_ps arrival_max_pin}
if {$congestion} {
  lappend columns_out box_gcells
  foreach layer_name $route_layers {
    lappend columns_out use_$layer_name
  }
  lappend columns_out use_all full_gcells
}

set out [open $out_path.part w]
puts $out "# leaf_nets.tcl database $odb_path corner $corner parasitics $parasitics sdc $sdc_path"
puts $out [join $columns_out "\t"]

foreach net $leaf_nets {
  set id [$net getId]
  set name [$net getName]
  set driver ""
  set points {}
  set sinks 0
  set slew_max 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $net_registers($id) 0]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_pin $pin
      set points [linsert $points 0 [lto_location $iterm]]
      continue
    }
    incr sinks
    lappend points [lto_location $iterm]
    set slew_max [expr {max($slew_max, [pin_slew $pin])}]
  }
  if {$driver eq ""} {
    error "leaf_nets: net $name has no driver"
  }

  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set hpwl [expr {$x1 - $x0 + $y1 - $y0}]

  set latest ""
  set earliest ""
  foreach pin $net_registers($id) {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }

  set row [list $name [join $net_clocks($id) ,] [[[$driver getInst] getMaster] getName] $sinks \
    [llength $net_registers($id)] [format %.2f,%.2f,%.2f,%.2f $x0 $y0 $x1 $y1] [format %.2f $hpwl] [format %.2f [steiner_length $points]]]
  foreach lengths [list $detailed $global] {
    if {[dict exists $lengths $name]} {
      lassign [dict get $lengths $name] total layers
      lappend row [format %.2f $total] $layers
    } else {
      lappend row - -
    }
  }
  lappend row [macros_under $x0 $y0 $x1 $y1] [format %.2f [get_property $driver_pin arrival_max_rise]] [format %.2f [pin_slew $driver_pin]] \
    [format %.2f $slew_max] [format %.2f [lindex $latest 0]] [format %.2f $earliest] [string map {\\ {}} [lindex $latest 1]]

  if {$congestion} {
    set gx0 [grid_index $grid_x [expr {round($x0 * $dbu)}]]
    set gx1 [grid_index $grid_x [expr {round($x1 * $dbu)}]]
    set gy0 [grid_index $grid_y [expr {round($y0 * $dbu)}]]
    set gy1 [grid_index $grid_y [expr {round($y1 * $dbu)}]]
    lappend row [expr {($gx1 - $gx0 + 1) * ($gy1 - $gy0 + 1)}]
    set usage_all 0.0
    set capacity_all 0.0
    set full 0
    foreach layer_name $route_layers {
      set usage    [box_sum $prefix($layer_name,usage) $gx0 $gy0 $gx1 $gy1]
      set capacity [box_sum $prefix($layer_name,capacity) $gx0 $gy0 $gx1 $gy1]
      incr full    [box_sum $prefix($layer_name,full) $gx0 $gy0 $gx1 $gy1]
      set usage_all    [expr {$usage_all + $usage}]
      set capacity_all [expr {$capacity_all + $capacity}]
      lappend row [ratio $usage $capacity]
    }
    lappend row [ratio $usage_all $capacity_all] $full
  }
  puts $out [join $row "\t"]
}
close $out
file rename -force $out_path.part $out_path
puts "leaf_nets: [llength $leaf_nets] nets written to $out_path (parasitics $parasitics, congestion [expr {$congestion ? "from the stored gcell grid" : "not stored"}])"

# ============================================================================
# Chain report
# ============================================================================

# A chain net that the router does not report stops the script where the
# database holds a route, rather than showing as unrouted
proc chain_lengths {lengths name kind} {
  if {[dict exists $lengths $name]} {
    lassign [dict get $lengths $name] total layers
    return [list [format %.2f $total] [expr {$layers eq "" ? "-" : $layers}]]
  }
  if {$kind} {
    error "leaf_nets: no routed length for chain net $name"
  }
  return {- -}
}

proc timed {value pin} {
  if {![string is double -strict $value] || abs($value) >= 1e9} {
    error "leaf_nets: the timer gives no figure at [get_full_name $pin]"
  }
  return [format %.2f $value]
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet [lto_pin_name $iterm]]
  if {$pin eq ""} {
    error "leaf_nets: the timer has no pin [lto_pin_name $iterm]"
  }
  return $pin
}

# A chain net has two pins and routes within 10% of its Steiner length
# unless it detours, so a lower ratio is flagged than for the leaves
set chain_detour 1.2

set out [open $chain_path.part w]
puts $out "# leaf_nets.tcl chains database $odb_path corner $corner parasitics $parasitics plan $plan_path"
puts $out [join {sink clock stage net driver driver_cell loads hpwl_um steiner_um routed_um routed_over_steiner
  routed_layers grt_um grt_layers driver_arrival_ps load_arrival_ps load_slew_ps} "\t"]
dict for {sink entry} $chains {
  lassign $entry clock chain
  set stage 0
  set chain_routed 0.0
  set chain_steiner 0.0
  foreach net $chain {
    incr stage
    set name [$net getName]
    set driver [$net getFirstOutput]
    set loads [net_loads $net]
    set points [list [lto_location $driver]]
    if {[llength [$net getBTerms]]} {
      error "leaf_nets: chain net $name reaches a port"
    }
    foreach load $loads {
      lappend points [lto_location $load]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set steiner [steiner_length $points]
    lassign [chain_lengths $detailed $name $routed] routed_length routed_layers
    lassign [chain_lengths $global $name [expr {$parasitics eq "global_route"}]] grt_length grt_layers
    set ratio -
    if {$routed_length ne "-" && $steiner > 0} {
      set ratio [format %.2f [expr {$routed_length / $steiner}]]
      set chain_routed [expr {$chain_routed + $routed_length}]
    }
    set chain_steiner [expr {$chain_steiner + $steiner}]
    set load_pin [sta_pin [lindex $loads 0]]
    puts $out [join [list [string map {\\ {}} $sink] $clock $stage [string map {\\ {}} $name] \
      [string map {\\ {}} [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName] [llength $loads] \
      [format %.2f $hpwl] [format %.2f $steiner] $routed_length $ratio $routed_layers $grt_length $grt_layers \
      [timed [get_property [sta_pin $driver] arrival_max_rise] [sta_pin $driver]] \
      [timed [get_property $load_pin arrival_max_rise] $load_pin] [timed [pin_slew $load_pin] $load_pin]] "\t"]
    if {$ratio ne "-" && $ratio >= $::chain_detour} {
      puts "leaf_nets: detour on the chain to [string map {\\ {}} $sink]: [string map {\\ {}} $name] routed $routed_length um against a Steiner length of [format %.2f $steiner] um ($routed_layers)"
    }
  }
  if {$routed} {
    puts [format "leaf_nets: chain to %s, %d nets, routed %.2f um against a Steiner length of %.2f um" \
      [string map {\\ {}} $sink] [llength $chain] $chain_routed $chain_steiner]
  }
}
close $out
file rename -force $chain_path.part $chain_path
puts "leaf_nets: [llength $chain_nets] chain nets of [dict size $chains] scheduled sinks written to $chain_path"
