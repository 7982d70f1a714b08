# ----------------------------------------------------------------------------
# gate_split.tcl  Clock gates split at the macros between their registers
# ----------------------------------------------------------------------------

# The builder clusters only trees of a few hundred sinks, so a small gated
# tree whose registers lie on both sides of a macro gets leaves that cross
# it, and such leaves routed at up to 3.6 times their Steiner length across
# the vector macro column (run r17). Here, after global placement and ahead
# of the scan stitch, a gate whose registers face each other across a macro
# gives the registers on one side to a clone of its own. The clone shares
# the gate's clock, enable and test enable, so every register keeps its
# clock and its enable; the chains follow the clones.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Gates of more registers than this are left whole: the builder clusters
# their trees, and a split moved the solver gate's centre beyond the top
# net's reach, so it took a driver of its own 48 ps later and the aim rose
# from 316.0 to 352.2 ps (run r19, first trial)
set split_most [expr {[info exists ::env(LTO_SPLIT_MOST)] ? $::env(LTO_SPLIT_MOST) : 600}]

# Macro boxes in DBU
set split_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend split_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

# Macros stacked in a column with narrow gaps between them (the vector
# macros, with soft blockages between) act as one obstacle: registers in a
# gap still face each other across the column. Boxes whose x ranges overlap
# and whose vertical gap is at most 15 um are merged.
set split_gap [expr {15 * $dbu}]
set merged 1
while {$merged} {
  set merged 0
  set count [llength $split_boxes]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
      lassign [lindex $split_boxes $i] ax1 ay1 ax2 ay2 an
      lassign [lindex $split_boxes $j] bx1 by1 bx2 by2 bn
      set overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set gap [expr {max($ay1, $by1) - min($ay2, $by2)}]
      if {$overlap > 0 && $gap <= $split_gap} {
        set box [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
          [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}] "$an+$bn"]
        set split_boxes [lreplace [lreplace $split_boxes $j $j] $i $i $box]
        set merged 1
      }
    }
  }
}
foreach box $split_boxes {
  lassign $box x1 y1 x2 y2 names
  utl::info FLW 952 [format "Split obstacle %.2f %.2f %.2f %.2f: %s" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $names]
}

# {iterm x y} entries split at the first macro that has registers of the
# set facing each other across it, then each part again
proc split_at_macros {entries boxes} {
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    set west 0
    set east 0
    foreach entry $entries {
      lassign $entry iterm x y
      if {$y < $ylo || $y > $yhi} {
        continue
      }
      if {$x < $xlo} {
        incr west
      } elseif {$x > $xhi} {
        incr east
      }
    }
    if {$west && $east} {
      set middle [expr {($xlo + $xhi) / 2}]
      set a {}
      set b {}
      foreach entry $entries {
        if {[lindex $entry 1] < $middle} {
          lappend a $entry
        } else {
          lappend b $entry
        }
      }
      return [concat [split_at_macros $a $boxes] [split_at_macros $b $boxes]]
    }
  }
  return [list $entries]
}

proc split_centre {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set split {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDF* $master] || [string match DFF* $master])} {
      set box [[$iterm getInst] getBBox]
      lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $registers] < 2 || [llength $registers] > $split_most} {
    continue
  }
  set parts [split_at_macros $registers $split_boxes]
  if {[llength $parts] > 1} {
    lappend split [list $inst $gclk $parts]
  }
}

set lines {}
set clones 0
foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $split] {
  lassign $item gate gclk parts
  # The gate keeps its largest part; each other part takes a clone
  set parts [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set name "[$gate getName]_side_$index"
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 950 "Clock gate clone $name exists already"
    }
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_side_$index"]
    [$clone findITerm GCLK] connect $net
    foreach entry [lindex $parts $index] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[split_centre [lindex $parts $index]]
    $clone setPlacementStatus PLACED
    incr clones
  }
  lappend lines [format "%-40s %5d  %s" [$gate getName] \
    [tcl::mathop::+ {*}[lmap part $parts {llength $part}]] [join [lmap part $parts {llength $part}] " "]]
}
global_connect
utl::info FLW 951 "Clock gates split at macros: [llength $split] gates, $clones clones"

file mkdir $::env(LTO_BUILD)/reports
set report [open $::env(LTO_BUILD)/reports/gate_split.txt w]
puts $report "Clock gates split after global placement where their registers face each other across a macro"
puts $report ""
puts $report [format "%-40s %5s  %s" gate regs "registers per part (the gate keeps the first)"]
foreach line $lines {
  puts $report $line
}
close $report
