# ----------------------------------------------------------------------------
# eco_sink.tcl  Scheduled sinks brought to plan by threshold voltage
# ----------------------------------------------------------------------------

# A sink whose larger corner miss is within this margin of the tolerance, or
# over it, is taken up. Tolerance and margin are in ps.
set ::sink_tolerance 15.0
set ::sink_margin    3.0

# A swap on a sink chain may move the clock's registers only through the
# input load of the chain's first cell. It is kept only while no clock's
# latest register arrival or register spread rises by more than this (ps).
set ::sink_tree_allowance 0.5

# Chain cells tried, nearest the pin first
set ::sink_chain_depth 5

# ============================================================================
# Chains and flavours
# ============================================================================

# Clock buffers between the tree and a macro clock pin that drive nothing else
proc sink_chain {pin} {
  set chain {}
  set net [[lto_find_iterm $pin] getNet]
  while {[llength $chain] < $::sink_chain_depth} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![lto_is_clock_buffer [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  if {![llength $chain]} {
    error "eco_sink: no chain cell drives $pin alone"
  }
  return $chain
}

# The same cell in SLVT, LVT and RVT, where the kit has it
proc sink_flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    error "eco_sink: $master has no threshold-voltage suffix"
  }
  set flavours {}
  foreach vt {SL L R} {
    set twin ${base}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend flavours $twin
    }
  }
  return $flavours
}

proc sink_set_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    close_swap $inst $master
  }
}

# ============================================================================
# Offsets
# ============================================================================

# Offset of a scheduled pin from its clock's mean register arrival, per scene
proc sink_offsets {pin clock stats} {
  set offsets {}
  foreach scene $::eco_trim_scenes {
    dict set offsets $scene [expr {[eco_trim_arrival $::trim_pin($pin) $scene] - [dict get $stats $scene mean]}]
  }
  return $offsets
}

# Larger miss against the plan over the two corners
proc sink_miss {pin offsets} {
  lassign [dict get $::eco_trim_plan [eco_spef_plain $pin]] clock ss ff
  return [expr {max(abs([dict get $offsets slow] - $ss), abs([dict get $offsets fast] - $ff))}]
}

# ============================================================================
# Served paths
# ============================================================================

# Worst setup slack (slow scene) and worst hold slack (every loaded scene) of
# the paths into and out of a macro, in ps
proc sink_served_slack {inst} {
  set name [eco_pattern [$inst getName]]
  set inputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins $name/[$mterm getName]]
    if {[lto_is_clock_mterm $mterm]} {
      lappend clocks $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
  set slack {}
  foreach {side scenes} [list max slow min [sta::scenes]] {
    set worst ""
    foreach {key pins} [list -to $inputs -from $clocks] {
      if {![llength $pins]} {
        continue
      }
      if {$side eq "max"} {
        set paths [find_timing_paths -path_delay max -scenes $scenes $key $pins -group_path_count 1 \
          -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay min $key $pins -group_path_count 1 -endpoint_path_count 1]
      }
      foreach path $paths {
        set value [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
    }
    dict set slack $side $worst
  }
  return $slack
}

# A macro with no timed path on either side fails, as a check that cannot run
proc sink_served_ok {slack} {
  foreach {side floor} [list max $::close_margin min $::close_hold] {
    set value [dict get $slack $side]
    if {$value eq "" || $value < $floor} {
      return 0
    }
  }
  return 1
}

proc sink_slack_text {slack} {
  set parts {}
  foreach {side label} {max setup min hold} {
    set value [dict get $slack $side]
    lappend parts [expr {$value eq "" ? "$label none" : [format "%s %+.1f" $label $value]}]
  }
  return [join $parts ", "]
}

# ============================================================================
# The pass
# ============================================================================

# Every scheduled sink is read at SS and FF. For each one taken up, every
# combination of flavours on its chain is timed, and the one whose larger
# corner miss is smallest is kept, fewer swaps first on a tie. Returns the
# swaps as {pin instance built_master} triples.
proc sink_pass {plan_path} {
  set start [clock seconds]
  set ::eco_trim_plan [eco_trim_read_plan $plan_path]
  set swaps {}
  set ::sink_rows {}
  set ::sink_tree_before {}

  foreach clock {core_clk dsp_clk reg_clk} {
    eco_trim_model $clock
    eco_trim_measure [concat $::trim($clock,pins) $::trim($clock,planned)]
    set stats [eco_trim_stats $clock]
    dict set ::sink_tree_before $clock $stats
    set ::sink_pins($clock) $::trim($clock,pins)
    foreach pin $::trim($clock,planned) {
      set before [sink_offsets $pin $clock $stats]
      set miss [sink_miss $pin $before]
      set chain [sink_chain $pin]
      set built [lmap inst $chain {[$inst getMaster] getName}]
      set best [list $miss 0 $built $before]

      if {$miss >= $::sink_tolerance - $::sink_margin} {
        set choices [lmap master $built {sink_flavours $master}]
        set combos {{}}
        foreach options $choices {
          set next {}
          foreach combo $combos {
            foreach master $options {
              lappend next [concat $combo [list $master]]
            }
          }
          set combos $next
        }
        foreach combo $combos {
          foreach inst $chain master $combo {
            sink_set_master $inst $master
          }
          set offsets [sink_offsets $pin $clock $stats]
          set changed 0
          foreach master $combo was $built {
            incr changed [expr {$master ne $was}]
          }
          set value [sink_miss $pin $offsets]
          if {$value < [lindex $best 0] - 0.05 || (abs($value - [lindex $best 0]) <= 0.05 && $changed < [lindex $best 1])} {
            set best [list $value $changed $combo $offsets]
          }
        }
        foreach inst $chain master [lindex $best 2] {
          sink_set_master $inst $master
        }
        puts [format "eco_sink: %s %d chain cells, %d combinations, miss %.1f ps as built, %.1f ps at best" \
          [eco_spef_plain $pin] [llength $chain] [llength $combos] $miss [lindex $best 0]]
      }

      # The chosen flavours stay only while the sink's paths keep their floors
      set chosen [lindex $best 2]
      set name [eco_spef_plain $pin]
      if {$chosen ne $built} {
        set macro [[lto_find_iterm $pin] getInst]
        set slack [sink_served_slack $macro]
        if {![sink_served_ok $slack]} {
          puts "eco_sink: $name swaps undone, served paths [sink_slack_text $slack]"
          foreach inst $chain master $built {
            sink_set_master $inst $master
          }
          set chosen $built
        } else {
          puts "eco_sink: $name served paths [sink_slack_text $slack]"
          foreach inst $chain master $chosen was $built {
            if {$master ne $was} {
              lappend swaps [list $pin [$inst getName] $was]
              puts "eco_sink: $name [$inst getName] $was -> $master"
            }
          }
        }
      }
      lappend ::sink_rows [list $pin $clock $before]
    }
  }

  set swaps [sink_tree_guard $swaps]
  sink_table $::sink_rows
  puts [format "eco_sink: %d swaps on %d sinks, took %.1f min" [llength $swaps] \
    [llength [lsort -unique [lmap swap $swaps {lindex $swap 0}]]] [expr {([clock seconds] - $start) / 60.0}]]
  return $swaps
}

# Registers read again after the swaps; a clock whose latest arrival or
# spread rose by more than the allowance has its sinks' swaps undone
proc sink_tree_guard {swaps} {
  set kept {}
  foreach clock {core_clk dsp_clk reg_clk} {
    set pins [lmap swap $swaps {expr {[lindex [dict get $::eco_trim_plan [eco_spef_plain [lindex $swap 0]]] 0] eq $clock ? $swap : [continue]}}]
    eco_trim_model $clock
    eco_trim_measure [concat $::trim($clock,pins) $::trim($clock,planned)]
    set before [dict get $::sink_tree_before $clock]
    set after [eco_trim_stats $clock]
    set rise 0
    foreach scene $::eco_trim_scenes {
      set latest [expr {[dict get $after $scene high] - [dict get $before $scene high]}]
      set spread [expr {[dict get $after $scene spread] - [dict get $before $scene spread]}]
      puts [format "eco_sink: %-8s %s latest %.1f -> %.1f ps, spread %.1f -> %.1f ps" $clock \
        [dict get {slow SS fast FF} $scene] [dict get $before $scene high] [dict get $after $scene high] \
        [dict get $before $scene spread] [dict get $after $scene spread]]
      if {$latest > $::sink_tree_allowance || $spread > $::sink_tree_allowance} {
        set rise 1
      }
    }
    if {$rise && [llength $pins]} {
      puts "eco_sink: $clock registers moved, [llength $pins] swaps undone"
      foreach swap $pins {
        lassign $swap pin name master
        close_swap [$::block findInst $name] $master
      }
      eco_trim_measure [concat $::trim($clock,pins) $::trim($clock,planned)]
      set after [eco_trim_stats $clock]
    } else {
      lappend kept {*}$pins
    }
    dict set ::sink_tree_after $clock $after
  }
  return $kept
}

# Every scheduled sink before and after the pass, at SS and FF
proc sink_table {rows} {
  puts "eco_sink: pin                                              clock     plan SS/FF   before SS/FF     after SS/FF      miss before/after"
  foreach row $rows {
    lassign $row pin clock before
    lassign [dict get $::eco_trim_plan [eco_spef_plain $pin]] plan_clock ss ff
    set after [sink_offsets $pin $clock [dict get $::sink_tree_after $clock]]
    puts [format "eco_sink: %-48s %-8s %5.0f %5.0f  %7.1f %7.1f  %7.1f %7.1f  %6.1f %6.1f" [eco_spef_plain $pin] $clock \
      $ss $ff [dict get $before slow] [dict get $before fast] [dict get $after slow] [dict get $after fast] \
      [sink_miss $pin $before] [sink_miss $pin $after]]
  }
}

# Swaps of an earlier session whose served paths now miss a floor are undone
proc sink_guard {swaps label} {
  set kept {}
  set macros {}
  foreach swap $swaps {
    lassign $swap pin name master
    dict lappend macros $pin $swap
  }
  dict for {pin group} $macros {
    set macro [[lto_find_iterm $pin] getInst]
    set slack [sink_served_slack $macro]
    if {[sink_served_ok $slack]} {
      puts "eco_sink: $label [eco_spef_plain $pin] served paths [sink_slack_text $slack]"
      lappend kept {*}$group
      continue
    }
    puts "eco_sink: $label [eco_spef_plain $pin] swaps undone, served paths [sink_slack_text $slack]"
    foreach swap $group {
      lassign $swap pin name master
      close_swap [$::block findInst $name] $master
    }
  }
  return $kept
}
