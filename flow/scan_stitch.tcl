# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement, one domain each
# ----------------------------------------------------------------------------

# LTO_GATE_SPLIT = 1 splits clock gates at the macros first (a trial, off
# in the release flow), so that the chains follow the clones
if {[info exists ::env(LTO_GATE_SPLIT)] && $::env(LTO_GATE_SPLIT)} {
  source $::env(LTO_FLOW)/gate_split.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Chains of each domain, in scan port order
set chain_domains {
  core_clk 6
  dsp_clk  1
  reg_clk  1
}

# ----------------------------------------------------------------------------
# Domain of every scan flip-flop
# ----------------------------------------------------------------------------

# The loaded SDC defines no scan clock, so each CLK pin sees exactly one
# functional clock through its root mux, buffers and clock gates.
set members [dict create]
foreach domain [dict keys $chain_domains] {
  dict set members $domain {}
}
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] } {
    utl::error FLW 920 "[$inst getName] is a falling-edge scan flip-flop ($master)"
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if { [llength $clocks] != 1 || ![dict exists $members $clocks] } {
    utl::error FLW 921 "[$inst getName] CLK has clocks '$clocks', not one functional clock"
  }
  set box [$inst getBBox]
  set group [[[$inst findITerm CLK] getNet] getName]
  dict lappend members $clocks [list $inst \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $group]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over horizontal bands: each band is walked in x, the direction
# alternates from band to band. The band height sqrt(3 A / N) balances the
# sweeps across the domain against the zigzag inside a band.
proc serpentine { flops row_height } {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - $x_min + $row_height) \
    * ([tcl::mathfunc::max {*}$ys] - $y_min + $row_height) }]
  set rows [expr { max(1, round(sqrt(3.0 * $area / [llength $flops]) / $row_height)) }]
  set band_height [expr { $rows * $row_height }]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr { ($y - $y_min) / $band_height }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# Flip-flops behind one clock gate share a branch of the tree, so a link
# inside a group needs no hold buffer. Groups follow each other in the
# serpentine order of their centres, and each group is walked by location.
proc by_gate { flops row_height } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {group members} $groups {
    set xs [lmap flop $members { lindex $flop 1 }]
    set ys [lmap flop $members { lindex $flop 2 }]
    lappend centres [list $group \
      [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
  set order {}
  foreach group [serpentine $centres $row_height] {
    lappend order {*}[serpentine [dict get $groups $group] $row_height]
  }
  return $order
}

set chains {}
dict for {domain count} $chain_domains {
  set flops [dict get $members $domain]
  if { [llength $flops] < $count } {
    utl::error FLW 922 "$domain has [llength $flops] scan flip-flops for $count chains"
  }
  set order [by_gate $flops $row_height]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr { $k * $total / $count }]
    set last  [expr { ($k + 1) * $total / $count - 1 }]
    lappend chains [list $domain [lrange $order $first $last]]
  }
}

# No chain ends on a synchronizer first stage: the crossing check takes a
# meta_q that reaches a port as a broken synchronizer. The last flip-flop
# that is not a first stage is moved to the end.
set chains [lmap chain $chains {
  lassign $chain domain order
  set end [expr { [llength $order] - 1 }]
  set swap $end
  while { $swap >= 0 && [string match *meta_q* [[lindex $order $swap] getName]] } {
    incr swap -1
  }
  if { $swap < 0 } {
    utl::error FLW 923 "A $domain chain holds only synchronizer first stages"
  }
  if { $swap != $end } {
    set moved [lindex $order $swap]
    set order [linsert [lreplace $order $swap $swap] end $moved]
  }
  list $domain $order
}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The shared tie is dont-touch so that the resizer leaves it alone until now.
# ODB refuses to disconnect a pin from a dont-touch net (ODB-0372).
set si_tie [$block findNet lto_scan_si_tie]
if { $si_tie ne "NULL" } {
  $si_tie setDoNotTouch 0
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Port buffering ran before the chains existed, so a scan port can meet a
# chain end with no buffer between.
proc port_buffer { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![[lindex $iterms 0] isInputSignal] } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
}

proc new_port_buffer { block port name } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
set lines {}
set old_nets {}
foreach chain $chains {
  lassign $chain domain order

  # Scan input port
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    utl::error FLW 924 "Port scan_in\[$index\] not found"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set buffer [port_buffer $net]
  if { $buffer eq "" } {
    set buffer [new_port_buffer $block $port "lto_scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "lto_scan_in_$index"]
    [$buffer findITerm Y] connect $net
  } else {
    set net [[$buffer findITerm Y] getNet]
  }

  set wire 0
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $net
    if { $previous ne "" } {
      set wire [expr { $wire + abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0]) \
        + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1]) }]
    }
    set net [output_net $block $inst]
    set previous $inst
  }

  # Scan output port, tied low in the RTL. A port buffer keeps its place and
  # takes the chain on its input instead of the tie.
  set port [$block findBTerm "scan_out\[$index\]"]
  if { $port eq "NULL" } {
    utl::error FLW 925 "Port scan_out\[$index\] not found"
  }
  set port_net [$port getNet]
  set buffer ""
  if { $port_net ne "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] \
        && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1 } {
        set buffer [$iterm getInst]
      }
    }
  }
  if { $buffer ne "" } {
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    if { $port_net ne "NULL" } {
      $port disconnect
    }
    set buffer [new_port_buffer $block $port "lto_scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "lto_scan_out_$index"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  }
  lappend old_nets $old_net

  lappend lines [format "%-6d %-9s %7d %10.1f  %s  %s" $index $domain [llength $order] \
    [expr { double($wire) / $dbu }] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# test_mode is held by case analysis in the flow, so port buffering left it
set port [$block findBTerm test_mode]
set net [$port getNet]
if { [port_buffer $net] eq "" } {
  set loads [$net getITerms]
  set buffered [odb::dbNet_create $block lto_test_mode]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [new_port_buffer $block $port lto_test_mode_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Shared tie and the ties of the scan outputs
proc remove_if_unused { block net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
foreach net [concat [list $si_tie] $old_nets] {
  remove_if_unused $block $net
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stitched [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 1] }]]
utl::info FLW 926 "Scan stitch: $stitched flip-flops in [llength $chains] chains"

file mkdir $::env(LTO_BUILD)/reports
set report [open $::env(LTO_BUILD)/reports/scan_chains.txt w]
puts $report "Scan chains stitched after global placement"
puts $report ""
puts $report "Every link joins QN to the next SI, so a chain of odd length inverts."
puts $report ""
puts $report [format "%-6s %-9s %7s %10s  %s  %s" chain domain length "wire (um)" "first flop" "last flop"]
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report [format "%-16s %7d" "flip-flops" $stitched]
close $report

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------

# Each scan_out bit is the AND of its chain's end and test_mode, so that it
# stays at 0 in func, as the RTL's tie does. The gate takes its port buffer's
# place and detailed placement moves it aside.
set test_mode_buffer [port_buffer [[$block findBTerm test_mode] getNet]]
if { $test_mode_buffer eq "" } {
  utl::error FLW 940 "test_mode has no port buffer to drive the scan_out gates"
}
set test_mode_net [[$test_mode_buffer findITerm Y] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

set index 0
foreach chain $chains {
  set chain_end [[[lindex $chain 1 end] findITerm QN] getNet]
  set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  if { [[$input getNet] getName] ne [$chain_end getName] } {
    utl::error FLW 941 "scan_out\[$index\] buffer [$buffer getName] is not driven by its chain's end"
  }

  set gate [odb::dbInst_create $block $gate_master lto_scan_out_gate_$index]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block lto_scan_out_gated_$index]
  $input disconnect
  $input connect $gated_net
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net
  incr index
}
global_connect

utl::info FLW 942 "Scan out gates: $index ports gated by [$test_mode_net getName]"

set report [open $::env(LTO_BUILD)/reports/scan_chains.txt a]
puts $report [format "%-16s %7d" "scan_out gates" $index]
puts $report ""
puts $report "Each scan_out bit is the AND of its chain's last flip-flop and test_mode."
close $report
