# ----------------------------------------------------------------------------
# abstract.tcl  LEF abstract of the final block
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc um {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  if {[llength $box] == 4} {
    lassign $box x0 y0 x1 y1
  } else {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ============================================================================
# Outline
# ============================================================================

# The notch is the routing obstruction on M1 that meets the die's northeast
# corner. LEF has no L-shaped SIZE, and the kit's OVERLAP layer is commented
# out, so the L is given by the obstructions and by pins that stay out of it.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
      && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "abstract: no obstruction at the northeast corner of the die, so the notch is unknown"
}
lassign $notch notch_x notch_y

set south [list [$die xMin] [$die yMin] [$die xMax] $notch_y]
set west  [list [$die xMin] $notch_y $notch_x [$die yMax]]

proc in_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

set lef [open $::env(HANDOFF_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"
puts $lef "  SYMMETRY X Y ;"

# ============================================================================
# Signal pins
# ============================================================================

set clocks {core_clk dsp_clk reg_clk scan_clk}
set signals 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  set use [expr {$name in $clocks ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        error "abstract: pin $name lies in the notch"
      }
      puts $lef "    PORT"
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
      puts $lef "    END"
      incr shapes
    }
  }
  if {!$shapes} {
    error "abstract: pin $name has no shape"
  }
  puts $lef "  END $name"
  incr signals
}

# ============================================================================
# Supply pins
# ============================================================================

# The M8 and M9 straps of each rail are its pins. Vias and the straps below
# stay inside the obstructions.
set supplies {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {[in_notch $sbox]} {
        error "abstract: a [$net getName] strap on $layer lies in the notch"
      }
      dict lappend shapes $layer [rect $sbox]
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $shapes $layer]} {
      error "abstract: [$net getName] has no strap on $layer"
    }
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$type eq "POWER" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT"
  foreach layer {M8 M9} {
    puts $lef "      LAYER $layer ;"
    foreach shape [lsort -unique [dict get $shapes $layer]] {
      puts $lef "        $shape"
    }
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
  lappend supplies [$net getName]
}
if {[llength $supplies] != 2} {
  error "abstract: expected two supply nets, found [llength $supplies] ($supplies)"
}

# ============================================================================
# Obstructions
# ============================================================================

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "abstract: no layer $layer in the technology"
  }
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $south]"
  puts $lef "      [rect $west]"
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract: [$block getName] [um [$die xMax]] x [um [$die yMax]] um, notch from ([um $notch_x], [um $notch_y]),\
  $signals signal pins, supplies $supplies on M8 and M9, obstructions M1 to M7"
