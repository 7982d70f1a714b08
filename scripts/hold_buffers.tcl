# ----------------------------------------------------------------------------
# hold_buffers.tcl  Where the hold buffers of a database sit
# ----------------------------------------------------------------------------

read_db $::env(LTO_HOLD_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock gate (or root net) behind a clock pin, through tree buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Hold buffers: the flow names them hold*
set counts [dict create]
set lengths [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / 1e6}]

  # Only the first buffer of a chain is counted as a path
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    dict incr counts buffers
    continue
  }
  dict incr counts buffers

  # Forward to the endpoints through buffers
  set ends {}
  set length 1
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load] && [string match hold* [$load getName]]} {
        lappend frontier [[$load findITerm Y] getNet]
        incr length
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends "port"
    }
  }

  # Back to the launching instance through buffers
  set source "port"
  set net $input
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set launch [$driver getInst]
    if {[is_buffer $launch]} {
      set net [[$launch findITerm A] getNet]
      continue
    }
    set clk [$launch findITerm CLK]
    set source [expr {$clk eq "NULL" ? "logic" : [clock_source $clk]}]
    break
  }

  set first 1
  foreach end $ends {
    if {$end eq "port"} {
      dict incr counts "output port"
      dict incr lengths "output port" $length
      continue
    }
    set pin [[$end getMTerm] getName]
    set master [[[$end getInst] getMaster] getName]
    set clk [[$end getInst] findITerm CLK]
    if {[string match fake* $master]} {
      set kind "macro pin"
    } elseif {$pin in {SI D SE} && $clk ne "NULL"} {
      set kind "$pin pin"
    } else {
      set kind "logic ahead of a D pin"
      set clk "NULL"
    }
    if {$source in {port logic}} {
      set pair "from $source"
    } elseif {$clk eq "NULL"} {
      set pair "gate not traced"
    } else {
      set pair [expr {[clock_source $clk] eq $source ? "same clock gate" : "other clock gate"}]
    }
    dict incr counts "$kind, $pair"
    if {$first} {
      dict incr lengths "$kind, $pair" $length
      set first 0
    }
  }
}

puts [format "hold buffers: %d, %.1f um2" [dict get $counts buffers] $total_area]
puts "Each chain of hold buffers is counted once for every endpoint that it"
puts "reaches, and its buffers go to the kind of its first endpoint."
puts ""
puts [format "  %-42s %9s %9s" "endpoint, launch against capture" endpoints buffers]
foreach key [lsort [dict keys $counts]] {
  if {$key ne "buffers"} {
    puts [format "  %-42s %9d %9d" $key [dict get $counts $key] [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0}]]
  }
}
