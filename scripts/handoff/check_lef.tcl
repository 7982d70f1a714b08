# ----------------------------------------------------------------------------
# check_lef.tcl  Reads the LEF abstract back against the database
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
read_lef $::env(HANDOFF_LEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]

set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster [$block getName]]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  error "check_lef: $::env(HANDOFF_LEF) holds no macro [$block getName]"
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check_lef: $text"
}

# ============================================================================
# Outline
# ============================================================================

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
lassign $notch notch_x notch_y
set l_area [expr {double([$die dx]) * [$die dy] - double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]

proc in_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

# ============================================================================
# Obstructions
# ============================================================================

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    fault "obstruction on $layer enters the notch"
  }
  dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY]}]
}
if {[lsort [dict keys $covered]] ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
  fault "obstructions on [lsort [dict keys $covered]], expected M1 to M7"
}
dict for {layer area} $covered {
  if {abs($area - $l_area) > 1.0} {
    fault "obstruction on $layer covers [expr {$area / 1e6}] um2, the L [expr {$l_area / 1e6}] um2"
  }
}

# ============================================================================
# Pins
# ============================================================================

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "no pin $name"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault "$name is [$mterm getIoType], [$bterm getIoType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]
                      || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
      if {!$edge} {
        fault "$name on [[$box getTechLayer] getName] does not reach the die edge"
      }
      if {[in_notch $box]} {
        fault "$name lies in the notch"
      }
    }
  }
  if {[lsort $shapes] ne [lsort $expected]} {
    fault "$name shapes differ from the database: $shapes against $expected"
  }
}
if {$pins != [llength [$master getMTerms]] - 2} {
  fault "[llength [$master getMTerms]] pins in the abstract, $pins signals and two supplies in the database"
}

# ============================================================================
# Supply pins
# ============================================================================

set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      if {[in_notch $box]} {
        fault "[$mterm getName] strap lies in the notch"
      }
    }
  }
  if {[lsort [dict keys $layers]] ne {M8 M9}} {
    fault "[$mterm getName] on [dict keys $layers], expected M8 and M9"
  }
  lappend supplies "[$mterm getName] [$mterm getSigType] ($layers)"
}
if {[llength $supplies] != 2} {
  fault "[llength $supplies] supply pins, expected two"
}

puts "check_lef: [file tail $::env(HANDOFF_LEF)] read into OpenROAD, macro [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  L of [format %.1f [expr {$l_area / 1e6}]] um2, $pins signal pins on the edges, [join $supplies {, }],\
  obstructions on [dict keys $covered]"
if {[llength $faults]} {
  error "check_lef: [llength $faults] faults in $::env(HANDOFF_LEF)"
}
