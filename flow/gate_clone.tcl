# ----------------------------------------------------------------------------
# gate_clone.tcl  Large clock gates cloned by placement cluster
# ----------------------------------------------------------------------------

# A gate of several thousand registers grew a five-level tree of its own that
# held the latest register of its clock (the solver's, in runs r10 to r12),
# and one of 104 registers spread over the core took 155 ps. Such gates are
# split here by location, after global placement and ahead of the scan
# stitch, so that the chains follow the clones. The clones share the gate's
# clock, enable and test enable, and the tree step gives them one driver.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clone_size   [expr { [info exists ::env(LTO_CLONE_SIZE)] ? $::env(LTO_CLONE_SIZE) : 400 }]
set clone_spread [expr { [info exists ::env(LTO_CLONE_SPREAD)] ? $::env(LTO_CLONE_SPREAD) : 100 }]
set clone_least  16

# Halve {iterm x y} entries by the wider side, in proportion to the parts
# their count asks for, until each part is small and compact enough
proc clone_split { entries size spread least dbu } {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $entries]
  set wide [expr { max($width, $height) > $spread * $dbu && $count >= 2 * $least }]
  if { $count <= $size && !$wide } {
    return [list $entries]
  }
  set parts [expr { max(2, int(ceil(double($count) / $size))) }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $entries]
  set cut [expr { round(double($count) * ($parts / 2) / $parts) }]
  return [concat [clone_split [lrange $sorted 0 [expr { $cut - 1 }]] $size $spread $least $dbu] \
    [clone_split [lrange $sorted $cut end] $size $spread $least $dbu]]
}

proc clone_centre { entries } {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

# ----------------------------------------------------------------------------
# Gates over the limits
# ----------------------------------------------------------------------------

set large {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if { $gclk eq "NULL" } {
    continue
  }
  set registers {}
  set macros {}
  foreach iterm [$gclk getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "CLK" && ([string match SDF* $master] || [string match DFF* $master]) } {
      lappend registers [list $iterm {*}[[$iterm getInst] getLocation]]
    } elseif { [string match fake* $master] && $pin in {clk wclk rclk} } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend macros [list $iterm $x $y]
    }
  }
  if { ![llength $registers] } {
    continue
  }
  set clusters [clone_split $registers $clone_size $clone_spread $clone_least $dbu]
  if { [llength $clusters] > 1 } {
    lappend large [list $inst $gclk $clusters $macros]
  }
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------

# A clone of the gate, its output net and the pins moved onto it
proc clone_gate { block gate gclk suffix entries } {
  set name "[$gate getName]_clone_$suffix"
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 930 "Clone $name exists already"
  }
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gclk getName]_clone_$suffix"]
  [$clone findITerm GCLK] connect $net
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation {*}[clone_centre $entries]
  $clone setPlacementStatus PLACED
}

# The macros' clock pins of a cloned gate get a clone of their own, which
# the tree step hooks early enough for their planned offset.
set lines {}
set clones 0
foreach item [lsort -index 0 -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $large] {
  lassign $item gate gclk clusters macros
  $gate setLocation {*}[clone_centre [lindex $clusters 0]]
  $gate setPlacementStatus PLACED
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    clone_gate $block $gate $gclk $index [lindex $clusters $index]
    incr clones
  }
  if { [llength $macros] } {
    clone_gate $block $gate $gclk sram $macros
    incr clones
  }
  set sizes [lmap cluster $clusters { llength $cluster }]
  lappend lines [format "%-40s %6d %3d %3d  %s" [$gate getName] [tcl::mathop::+ {*}$sizes] \
    [llength $clusters] [llength $macros] [join $sizes " "]]
}
global_connect
utl::info FLW 931 "Clock gates cloned: [llength $large] gates, $clones clones"

file mkdir $::env(LTO_BUILD)/reports
set report [open $::env(LTO_BUILD)/reports/gate_clones.txt w]
puts $report "Clock gates cloned after global placement: parts of at most $clone_size registers and\
  $clone_spread um, none under $clone_least registers"
puts $report ""
puts $report [format "%-40s %6s %3s %3s  %s" gate registers parts macros "registers per part"]
foreach line $lines {
  puts $report $line
}
close $report
