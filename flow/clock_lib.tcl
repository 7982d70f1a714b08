# ----------------------------------------------------------------------------
# clock_lib.tcl  Clock tree walking and latency helpers
# ----------------------------------------------------------------------------
# Shared by the tree hooks of the flow (cts_pre.tcl, cts_post.tcl) and the
# project's tree measurement (scripts/clock_tree.tcl). Hook scripts are
# sourced inside a procedure, so all state lives in :: variables.

# Functional clock ports and the root net behind each root mux
set ::lto_clock_roots {core_clk core_root_clk dsp_clk dsp_root_clk reg_clk reg_root_clk}

proc lto_is_sram {master} {
  return [string match fake* $master]
}

proc lto_is_icg {master} {
  return [string match ICG* $master]
}

proc lto_is_clock_buffer {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]}]
}

proc lto_is_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]}]
}

proc lto_is_clock_mterm {mterm} {
  return [expr {[$mterm getName] in {clk wclk rclk CLK}}]
}

# SLVT x2 cell of the same function for a tree root mux
proc lto_clock_root_master {master} {
  if {![regexp {^(.*)x[0-9p]+(f?)_ASAP7_75t_(R|L|SL)$} $master -> base f vt]} {
    error "unexpected root mux master $master"
  }
  return "${base}x2${f}_ASAP7_75t_SL"
}

# Clock cells of the tree move to SLVT, within the 25% cap of the cells
proc lto_clock_slvt_master {master} {
  if {[regexp {^(BUFx(12f?|16f|24))_ASAP7_75t_L$} $master -> base]} {
    return "${base}_ASAP7_75t_SL"
  }
  if {[lto_is_icg $master]} {
    return ICGx3_ASAP7_75t_SL
  }
  return $master
}

proc lto_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk the tree below a net. Fills, for the clock given:
#   ::lto_tree(sinks,CLOCK)       {pin gate} of every register clock pin
#   ::lto_tree(gates,CLOCK)       ICG instances, parents ahead of children
#   ::lto_tree(parent,ICG)        the gate (or "root") that clocks an ICG
#   ::lto_tree(nets,CLOCK)        {net gate driver_pin} of every tree net
#   ::lto_tree(other,CLOCK)       pins of any other cell that the tree reaches
proc lto_walk_clock {clock root_net} {
  set block [ord::get_db_block]
  set net [$block findNet $root_net]
  if {$net == "NULL"} {
    error "no clock net $root_net"
  }
  foreach key {sinks gates nets other} {
    set ::lto_tree($key,$clock) {}
  }
  lto_walk_net $clock $net root
}

proc lto_walk_net {clock net gate} {
  set driver [$net getFirstOutput]
  set driver_pin [expr {$driver == "NULL" ? "" : [lto_pin_name $driver]}]
  lappend ::lto_tree(nets,$clock) [list [$net getName] $gate $driver_pin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lto_is_icg $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend ::lto_tree(other,$clock) [lto_pin_name $iterm]
        continue
      }
      set name [$inst getName]
      lappend ::lto_tree(gates,$clock) $name
      set ::lto_tree(parent,$name) $gate
      set out [[$inst findITerm GCLK] getNet]
      if {$out != "NULL"} {
        lto_walk_net $clock $out $name
      }
    } elseif {[lto_is_clock_buffer $master]} {
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] != "NULL"} {
          lto_walk_net $clock [$o getNet] $gate
        }
      }
    } elseif {[lto_is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ::lto_tree(sinks,$clock) [list [lto_pin_name $iterm] $gate]
    } else {
      lappend ::lto_tree(other,$clock) [lto_pin_name $iterm]
    }
  }
}

# Latest rising arrival at a pin (ps), from the loaded timing
proc lto_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

# Is a gate the given one or below it?
proc lto_below {gate ancestor} {
  while {$gate ne "root"} {
    if {$gate eq $ancestor} {
      return 1
    }
    set gate $::lto_tree(parent,$gate)
  }
  return [expr {$ancestor eq "root"}]
}

# Depth of a gate: 0 for root, 1 for a gate on the root nets, ...
proc lto_gate_depth {gate} {
  set depth 0
  while {$gate ne "root"} {
    incr depth
    set gate $::lto_tree(parent,$gate)
  }
  return $depth
}

# Arrival of every sink of a clock: list of {pin gate arrival}
proc lto_sink_arrivals {clock} {
  set result {}
  foreach sink $::lto_tree(sinks,$clock) {
    lassign $sink pin gate
    lappend result [list $pin $gate [lto_arrival $pin]]
  }
  return $result
}

proc lto_stats {values} {
  set n [llength $values]
  if {!$n} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach v $values {
    set sum [expr {$sum + $v}]
  }
  return [list $n [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $n}]]
}

proc lto_clock_port {root_net} {
  set i [lsearch $::lto_clock_roots $root_net]
  if {$i < 1} {
    error "no clock port for $root_net"
  }
  return [lindex $::lto_clock_roots [expr {$i - 1}]]
}

# Put an instance inside the core next to a port; placement legalizes it
proc lto_place_at_port {inst port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set pin   [$bterm getBBox]
  set core  [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - [$master getWidth] - 1000)}]
  set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - [$master getHeight] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] moved beside port $port ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
}

# First net below a net that has more than one load, following single buffers
proc lto_first_fanout_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![lto_is_clock_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set next ""
    foreach o [$inst getITerms] {
      if {[$o isOutputSignal]} {
        set next [$o getNet]
      }
    }
    if {$next eq "" || $next == "NULL"} {
      return $net
    }
    set net $next
  }
}

proc lto_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set bb [[$iterm getInst] getBBox]
    set x [expr {([$bb xMin] + [$bb xMax]) / 2}]
    set y [expr {([$bb yMin] + [$bb yMax]) / 2}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc lto_find_iterm {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    error "no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

