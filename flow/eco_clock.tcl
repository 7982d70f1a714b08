# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock-pin slew mending and latency trim on the routed tree
# ----------------------------------------------------------------------------

source $::env(LTO_FLOW)/clock_lib.tcl

# ============================================================================
# Routed parasitics of edited tree nets
# ============================================================================

# A cell put on a routed net has no node in the routed SPEF, so the timer
# reads no wire to it: a leaf buffer's input on clknet_5_9_0_u_solver.gclk
# read 34 ps early at SS once a cell took its place. The net's block is
# copied from the routed SPEF with the moved pin's node handed to the new
# cell, and read again for every corner. Only the short net between the new
# cell and the pin it sits beside stays without parasitics.

# A second read_spef for a corner replaces all of its parasitics, unless it
# names the corner's own set (-name CORNER): it then replaces only the nets
# that it holds.
proc eco_spef_set {corner} {
  return $corner
}

proc eco_spef_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_spef_open {file} {
  array unset ::eco_spef_name
  array unset ::eco_spef_id
  array unset ::eco_spef_line
  array unset ::eco_spef_block
  set ::eco_spef_file $file
  set ::eco_spef_header {}
  set chan [open $file]
  set in_map 0
  while {[gets $chan line] >= 0} {
    if {!$in_map} {
      if {$line eq "*NAME_MAP"} {
        set in_map 1
      } else {
        lappend ::eco_spef_header $line
      }
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      set ::eco_spef_name($id) $name
      set ::eco_spef_id([eco_spef_plain $name]) $id
    } elseif {$line ne ""} {
      break
    }
  }
  close $chan
  foreach line [split [exec grep -n {^\*D_NET } $file] \n] {
    if {[regexp {^(\d+):\*D_NET \*(\d+) } $line -> number id]} {
      set ::eco_spef_line($id) $number
    }
  }
  puts "eco_spef: [array size ::eco_spef_name] names and [array size ::eco_spef_line] nets indexed in $file"
}

# A net's block as read last, with every mapped name written out
proc eco_spef_block {net} {
  set key [eco_spef_plain $net]
  if {[info exists ::eco_spef_block($key)]} {
    return $::eco_spef_block($key)
  }
  if {![info exists ::eco_spef_id($key)] || ![info exists ::eco_spef_line($::eco_spef_id($key))]} {
    error "eco_spef: net $net has no block in $::eco_spef_file"
  }
  set start $::eco_spef_line($::eco_spef_id($key))
  set lines {}
  foreach line [split [exec sed -n "$start,/^\\*END/{p;/^\\*END/q;}" $::eco_spef_file] \n] {
    set words {}
    foreach word [split $line " "] {
      if {[regexp {^\*(\d+)(:.*)?$} $word -> id pin] && [info exists ::eco_spef_name($id)]} {
        set word $::eco_spef_name($id)$pin
      }
      lappend words $word
    }
    lappend lines [join $words " "]
  }
  if {[lindex $lines end] ne "*END"} {
    error "eco_spef: block of $net in $::eco_spef_file does not end"
  }
  set ::eco_spef_block($key) $lines
  return $lines
}

# Net blocks are read only through this procedure, so that every corner
# gets them and the shift session can read the same blocks. Each read costs
# a full timing update (about 10 s at 100,000 cells), so blocks are read
# together where they can be.
proc eco_spef_read {blocks} {
  set path $::out/6_eco_clock_part.spef
  set chan [open $path w]
  puts $chan [join $::eco_spef_header \n]
  dict for {net lines} $blocks {
    set ::eco_spef_block([eco_spef_plain $net]) $lines
    set ::eco_spef_kept([eco_spef_plain $net]) 1
    puts $chan [join $lines \n]
  }
  close $chan
  foreach corner $::corners {
    read_spef -corner $corner -name [eco_spef_set $corner] $path
  }
  file delete $path
}

# Keep a net's routed block for the shift session as it is
proc eco_spef_keep {net} {
  if {[catch {eco_spef_block $net}]} {
    return
  }
  set ::eco_spef_kept([eco_spef_plain $net]) 1
}

proc eco_spef_write {path} {
  set chan [open $path w]
  puts $chan [join $::eco_spef_header \n]
  set count 0
  foreach key [lsort [array names ::eco_spef_kept]] {
    puts $chan [join $::eco_spef_block($key) \n]
    incr count
  }
  close $chan
  puts "eco_spef: $count tree nets written with their routed parasitics to $path"
}

# The node of one pin ("inst:pin", plain names) handed to another pin
proc eco_spef_move {lines from to cell} {
  set result {}
  set found 0
  foreach line $lines {
    set words [split $line " "]
    set out {}
    set next_cell 0
    foreach word $words {
      if {$next_cell} {
        set word $cell
        set next_cell 0
      } elseif {[eco_spef_plain $word] eq $from} {
        set word $to
        incr found
      }
      if {$word eq "*D" && [lindex $words 0] eq "*I" && [lindex $words 1] eq $to} {
        set next_cell 1
      }
      lappend out $word
    }
    lappend result [join $out " "]
  }
  if {!$found} {
    error "eco_spef: no node $from in the block"
  }
  return $result
}

# Pins taken off a net: their nodes become wire, and wire that then leads
# nowhere is pruned
proc eco_spef_drop {lines pins} {
  set net [lindex [split [lindex $lines 0] " "] 1]
  set gone {}
  foreach pin $pins {
    dict set gone $pin 1
  }
  set renamed {}
  set index 0
  set section ""
  set kept {}
  foreach line $lines {
    set words [split $line " "]
    if {[string match {\**} [lindex $words 0]] && [lindex $words 0] ne "*I" && [lindex $words 0] ne "*P"} {
      set section [lindex $words 0]
    }
    if {$section eq "*CONN" && [lindex $words 0] eq "*I" && [dict exists $gone [eco_spef_plain [lindex $words 1]]]} {
      continue
    }
    set out {}
    foreach word $words {
      set plain [eco_spef_plain $word]
      if {[dict exists $gone $plain]} {
        if {![dict exists $renamed $plain]} {
          dict set renamed $plain "$net:[expr {900000 + [incr index]}]"
        }
        set word [dict get $renamed $plain]
      }
      lappend out $word
    }
    lappend kept [join $out " "]
  }

  # Nodes named in *CONN stay; other nodes of one resistor go, repeatedly
  set pinned {}
  set section ""
  foreach line $kept {
    set words [split $line " "]
    if {[lindex $words 0] in {*CONN *CAP *RES *END}} {
      set section [lindex $words 0]
    } elseif {$section eq "*CONN"} {
      dict set pinned [lindex $words 1] 1
    }
  }
  while {1} {
    set degree {}
    set section ""
    foreach line $kept {
      set words [split $line " "]
      if {[lindex $words 0] in {*CONN *CAP *RES *END}} {
        set section [lindex $words 0]
      } elseif {$section eq "*RES"} {
        dict incr degree [lindex $words 1]
        dict incr degree [lindex $words 2]
      }
    }
    set loose {}
    dict for {node count} $degree {
      if {$count <= 1 && ![dict exists $pinned $node]} {
        dict set loose $node 1
      }
    }
    if {![dict size $loose]} {
      break
    }
    set next {}
    set section ""
    foreach line $kept {
      set words [split $line " "]
      if {[lindex $words 0] in {*CONN *CAP *RES *END}} {
        set section [lindex $words 0]
      } elseif {$section in {*CAP *RES}} {
        set hit 0
        foreach word [lrange $words 1 end-1] {
          if {[dict exists $loose $word]} {
            set hit 1
          }
        }
        if {$hit} {
          continue
        }
      }
      lappend next $line
    }
    set kept $next
  }
  return $kept
}

# ============================================================================
# Clock-pin slew
# ============================================================================

# In r10 a few leaf nets of the routed tree reached registers 30 to 65 um from
# their driver, with up to 246 ps of slew at SS, though placement estimated
# them clean. The registers of such a net that read over the limit get a
# driver of their own at their centre. The old net's block gives the new
# driver the node of the register nearest to it and loses the branches to
# the others. Returns the register pins moved.
proc eco_clock_slew {limit} {
  set block [ord::get_db_block]
  set moved {}
  set added 0
  foreach {clock root} $::lto_clock_roots {
    lto_walk_clock $clock $root
    set high {}
    foreach sink $::lto_tree(sinks,$clock) {
      set pin [lindex $sink 0]
      if {[get_property [get_pins $pin] slew_max_rise] > $limit} {
        dict lappend high [[[lto_find_iterm $pin] getNet] getName] $pin
      }
    }
    dict for {net pins} $high {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [lto_location [lto_find_iterm $pin]] x y
        lappend xs $x
        lappend ys $y
      }
      lassign [lto_stats $xs] n lo hi x
      lassign [lto_stats $ys] n lo hi y
      set nearest ""
      set distance 1e9
      foreach pin $pins px $xs py $ys {
        if {abs($px - $x) + abs($py - $y) < $distance} {
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          set nearest $pin
        }
      }
      set lines [eco_spef_block $net]

      # Pin by pin: a list of escaped names as one pattern matched nothing
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins $pin]
      }
      incr added
      set name "${::tag}_ckslew_$added"
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name $name
      set driver [[[lto_find_iterm [lindex $pins 0]] getNet] getFirstOutput]
      set inst [$driver getInst]
      $inst swapMaster [[ord::get_db] findMaster [lto_clock_slvt_master [[$inst getMaster] getName]]]

      set others [lmap pin $pins {expr {$pin eq $nearest ? [continue] : [string map {/ :} [eco_spef_plain $pin]]}}]
      set lines [eco_spef_drop $lines $others]
      set lines [eco_spef_move $lines [string map {/ :} [eco_spef_plain $nearest]] "[$inst getName]:A" \
        [[$inst getMaster] getName]]
      eco_spef_read [dict create $net $lines]
      lappend moved {*}$pins
      puts [format "eco_clock: %s, %d registers over %.0f ps behind %s" $net [llength $pins] $limit [$inst getName]]
    }
  }
  puts "eco_clock: $added drivers added"
  return $moved
}

# ============================================================================
# Latency trim
# ============================================================================

# The tree is trimmed on its routed parasitics at SS and FF, the corners that
# the layout check reads. Only existing tree buffers change size, within
# their own family and threshold voltage, and delay cells go ahead of
# existing clock pins, at the pin. No net is split, no pin moves to another
# net, and no trial may make the latest register of a clock later.
set ::eco_trim_scenes {slow fast}
set ::eco_trim_index  0
set ::eco_trim_annotated 0
# SLVT delay cells add less at SS for the same delay at FF, which some
# scheduled pins need (their plan asks 0.55 of the SS offset at FF)
set ::eco_trim_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L}

# Late rising arrival of a clock pin, as the layout check reads it
proc eco_trim_arrival {pin scene} {
  sta::redirect_string_begin
  sta::report_arrival_wrt_clks $pin $scene 0 3
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> arrival] || ![string is double -strict $arrival]} {
    error "eco_trim: no rising arrival at [get_full_name $pin] ($scene)"
  }
  return $arrival
}

proc eco_trim_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise [list $scene] max 0 3], \
    [$vertex slew_scenes_string fall [list $scene] max 0 3])}]
}

# Buffer masters of one threshold voltage, weakest first
proc eco_trim_family {master} {
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return {}
  }
  if {![info exists ::eco_trim_families($vt)]} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^BUFx(\\d+)(f?)_ASAP7_75t_${vt}\$" [$candidate getName] -> size f]} {
          lappend found [list $size [expr {$f eq "f"}] [$candidate getName]]
        }
      }
    }
    set ::eco_trim_families($vt) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
  }
  return $::eco_trim_families($vt)
}

proc eco_trim_step {master step} {
  set family [eco_trim_family $master]
  set index [lsearch -exact $family $master]
  if {$index < 0} {
    return ""
  }
  return [lindex $family [expr {$index + $step}]]
}

proc eco_trim_read_plan {path} {
  set plan {}
  set chan [open $path]
  while {[gets $chan line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line pin clock ss ff
    dict set plan $pin [list $clock $ss $ff]
  }
  close $chan
  return $plan
}

# ---- Tree model ----

# Fills, for one clock, the driver and parent net of each tree net, the
# register and scheduled SRAM pins below each net, and the net of each pin
proc eco_trim_model {clock} {
  set root [lindex $::lto_clock_roots [expr {[lsearch $::lto_clock_roots $clock] + 1}]]
  lto_walk_clock $clock $root
  foreach key [array names ::trim $clock,*] {
    unset ::trim($key)
  }
  set nets {}
  foreach entry $::lto_tree(nets,$clock) {
    lassign $entry net gate driver
    dict set nets $net $driver
  }
  dict for {net driver} $nets {
    set ::trim($clock,below,$net) {}
    set ::trim($clock,srams,$net) {}
    set ::trim($clock,parent,$net) ""
    set ::trim($clock,driver,$net) ""
    if {$driver eq ""} {
      continue
    }
    set inst [[lto_find_iterm $driver] getInst]
    set ::trim($clock,driver,$net) [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getName]]} {
        set ::trim($clock,parent,$net) [[$iterm getNet] getName]
        set ::trim($clock,input,$net) [lto_pin_name $iterm]
      }
    }
  }
  set ::trim($clock,nets) [dict keys $nets]
  set ::trim($clock,pins) {}
  foreach sink $::lto_tree(sinks,$clock) {
    set pin [lindex $sink 0]
    lappend ::trim($clock,pins) $pin
    set net [[[lto_find_iterm $pin] getNet] getName]
    set ::trim($clock,net,$pin) $net
    while {$net ne ""} {
      lappend ::trim($clock,below,$net) $pin
      set net $::trim($clock,parent,$net)
    }
  }
  set ::trim($clock,planned) {}
  foreach pin $::lto_tree(other,$clock) {
    set key [eco_spef_plain $pin]
    if {![dict exists $::eco_trim_plan $key] || [lindex [dict get $::eco_trim_plan $key] 0] ne $clock} {
      continue
    }
    lappend ::trim($clock,planned) $pin
    set net [[[lto_find_iterm $pin] getNet] getName]
    set ::trim($clock,net,$pin) $net
    while {$net ne ""} {
      lappend ::trim($clock,srams,$net) $pin
      set net $::trim($clock,parent,$net)
    }
  }
}

# ---- Measurement ----

proc eco_trim_measure {pins} {
  foreach pin $pins {
    if {![info exists ::trim_pin($pin)]} {
      set ::trim_pin($pin) [get_pins $pin]
    }
    foreach scene $::eco_trim_scenes {
      set ::trim_arrival($pin,$scene) [eco_trim_arrival $::trim_pin($pin) $scene]
    }
  }
}

proc eco_trim_save {pins} {
  set saved {}
  foreach pin $pins {
    foreach scene $::eco_trim_scenes {
      lappend saved $pin $scene $::trim_arrival($pin,$scene)
    }
  }
  return $saved
}

proc eco_trim_restore {saved} {
  foreach {pin scene value} $saved {
    set ::trim_arrival($pin,$scene) $value
  }
}

# Latest, earliest and mean register arrival per scene, and each scheduled
# pin's miss against its plan
proc eco_trim_stats {clock} {
  set stats [dict create miss {}]
  foreach scene $::eco_trim_scenes {
    set high -1e9
    set low 1e9
    set sum 0.0
    set high_pin ""
    set low_pin ""
    foreach pin $::trim($clock,pins) {
      set value $::trim_arrival($pin,$scene)
      set sum [expr {$sum + $value}]
      if {$value > $high} {
        set high $value
        set high_pin $pin
      }
      if {$value < $low} {
        set low $value
        set low_pin $pin
      }
    }
    set mean [expr {$sum / [llength $::trim($clock,pins)]}]
    dict set stats $scene [dict create high $high low $low mean $mean spread [expr {$high - $low}] \
      high_pin $high_pin low_pin $low_pin]
    foreach pin $::trim($clock,planned) {
      lassign [dict get $::eco_trim_plan [eco_spef_plain $pin]] plan_clock ss ff
      set planned [expr {$scene eq "slow" ? $ss : $ff}]
      dict set stats miss $pin $scene [expr {$::trim_arrival($pin,$scene) - $mean - $planned}]
    }
  }
  return $stats
}

# Sum over registers and scenes of the time each lies below its floor
proc eco_trim_deficit {clock floors} {
  set total 0.0
  foreach scene $::eco_trim_scenes {
    set floor [dict get $floors $scene]
    foreach pin $::trim($clock,pins) {
      if {$::trim_arrival($pin,$scene) < $floor} {
        set total [expr {$total + $floor - $::trim_arrival($pin,$scene)}]
      }
    }
  }
  return $total
}

# Misses past the aim count once, and past 3 ps inside the check's 15 ps
# tolerance five times, so that both corners are brought inside it first
proc eco_trim_sram_cost {stats {pins ""}} {
  set cost 0.0
  dict for {pin misses} [dict get $stats miss] {
    if {$pins ne "" && $pin ni $pins} {
      continue
    }
    foreach scene $::eco_trim_scenes {
      set miss [expr {abs([dict get $misses $scene])}]
      set cost [expr {$cost + max(0.0, $miss - $::eco_trim_sram_aim) + 4.0 * max(0.0, $miss - 12.0)}]
    }
  }
  return $cost
}

# Worst TT slew at the register and SRAM clock pins of a net
proc eco_trim_net_slew {net} {
  set worst 0.0
  set db_net [[ord::get_db_block] findNet $net]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![lto_is_register [$master getName]] && ![lto_is_sram [$master getName]]} {
      continue
    }
    set worst [expr {max($worst, [eco_trim_slew [get_pins [lto_pin_name $iterm]] typical])}]
  }
  return $worst
}

# ---- Moves ----

# A move is {resize INST MASTER} or {delay PIN CELL}. Resizing keeps every
# net's routed parasitics. A committed delay cell takes over the node of the
# pin it stands beside in the net's block. In a trial the cell reads that
# pin's wire delay and slew from annotations instead, and so does the pin
# once the cell is out again, because a SPEF read costs a full timing update;
# the blocks of the nets that trials touched are read again, and the
# annotations removed, by eco_trim_settle.

proc eco_trim_wire_edge {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set edge ""
  while {[$edges has_next]} {
    set candidate [$edges next]
    if {[$candidate role] eq "wire"} {
      set edge $candidate
    }
  }
  $edges finish
  if {$edge eq ""} {
    error "eco_trim: no wire into [get_full_name $pin]"
  }
  return $edge
}

proc eco_trim_wire_record {pin} {
  set edge [eco_trim_wire_edge $pin]
  set vertex [lindex [$pin vertices] 0]
  set record {}
  foreach corner $::corners {
    foreach side {min max} {
      foreach arc [$edge timing_arcs] {
        dict set record delay $corner $side [$arc to_edge_name] [$edge arc_delay $arc $corner $side]
      }
      foreach edge_name {rise fall} {
        dict set record slew $corner $side $edge_name [$vertex slew_scenes_string $edge_name [list $corner] $side 0 4]
      }
    }
  }
  return $record
}

proc eco_trim_wire_annotate {pin record} {
  set edge [eco_trim_wire_edge $pin]
  foreach corner $::corners {
    foreach side {min max} {
      foreach arc [$edge timing_arcs] {
        sta::set_arc_delay $edge $arc $corner $side [dict get $record delay $corner $side [$arc to_edge_name]]
      }
      foreach edge_name {rise fall} {
        set_assigned_transition -scene $corner -$edge_name -$side [dict get $record slew $corner $side $edge_name] $pin
      }
    }
  }
}

proc eco_trim_apply {move trial} {
  lassign $move kind target value
  set block [ord::get_db_block]
  if {$kind eq "resize"} {
    set inst [$block findInst $target]
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $value]
    return [list resize $target $old]
  }
  set iterm [lto_find_iterm $target]
  set net [[$iterm getNet] getName]
  set record [eco_trim_wire_record [get_pins $target]]

  # A net that an earlier delay cell made has no routed block
  if {[catch {eco_spef_block $net} lines]} {
    set lines ""
  }
  incr ::eco_trim_index
  insert_buffer -buffer_cell [string map {_SL _L} $value] -load_pins [get_pins $target] -location [lto_location $iterm] \
    -buffer_name "${::tag}_cktrim_$::eco_trim_index" -net_name "${::tag}_cktrim_net_$::eco_trim_index"
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$inst getMaster] getName] ne $value} {
    $inst swapMaster [[ord::get_db] findMaster $value]
  }
  set name [$inst getName]
  if {$trial} {
    eco_trim_wire_annotate [get_pins $name/A] $record
  }
  if {!$trial && $lines ne ""} {
    set ::eco_trim_pending($net) [eco_spef_move $lines [string map {/ :} [eco_spef_plain $target]] "$name:A" $value]
  }
  return [list delay $target $name $net $record $lines]
}

proc eco_trim_undo {undo} {
  set block [ord::get_db_block]
  lassign $undo kind target value net record lines
  if {$kind eq "resize"} {
    [$block findInst $target] swapMaster [[ord::get_db] findMaster $value]
    return
  }
  set iterm [lto_find_iterm $target]
  set short [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy [$block findInst $value]
  odb::dbNet_destroy $short
  $iterm connect [$block findNet $net]
  eco_trim_wire_annotate [get_pins $target] $record
  if {$lines ne ""} {
    set ::eco_trim_pending($net) $lines
  }
}

proc eco_trim_settle {} {
  set blocks {}
  foreach net [lsort [array names ::eco_trim_pending]] {
    dict set blocks $net $::eco_trim_pending($net)
  }
  array unset ::eco_trim_pending
  if {!$::eco_trim_annotated && ![dict size $blocks]} {
    return
  }
  sta::remove_delay_slew_annotations
  set ::eco_trim_annotated 0
  if {[dict size $blocks]} {
    eco_spef_read $blocks
  }
}

# The net whose loads a move can change (the parent of the net that the
# resized cell drives, or the net of the pin that gets a delay cell), and
# the net whose clock pins the move can slow
proc eco_trim_scope {clock move} {
  lassign $move kind target value
  if {$kind eq "resize"} {
    foreach net $::trim($clock,nets) {
      if {$::trim($clock,driver,$net) eq $target} {
        return [list $::trim($clock,parent,$net) $net]
      }
    }
    error "eco_trim: $target drives no net of $clock"
  }
  set net [[[lto_find_iterm $target] getNet] getName]
  set inst [[lto_find_iterm $target] getInst]
  foreach candidate $::trim($clock,nets) {
    if {$::trim($clock,driver,$candidate) eq [$inst getName]} {
      return [list $net $candidate]
    }
  }
  return [list $net $net]
}

# Trial of a move: the figures it gives, with the tree left as it was.
# Returns {stats deficit}, or "" where the move breaks the slew guard.
proc eco_trim_trial {clock move {floors ""}} {
  lassign [eco_trim_scope $clock $move] scope driven
  set pins [concat $::trim($clock,below,$scope) $::trim($clock,srams,$scope)]
  set slew_before [eco_trim_net_slew $driven]
  set saved [eco_trim_save $pins]
  set undo [eco_trim_apply $move 1]
  if {[lindex $move 0] eq "delay"} {
    set ::eco_trim_annotated 1
  }
  eco_trim_measure $pins
  set slew [eco_trim_net_slew $driven]
  set stats [eco_trim_stats $clock]
  set deficit [expr {$floors eq "" ? 0.0 : [eco_trim_deficit $clock $floors]}]
  eco_trim_undo $undo
  eco_trim_restore $saved
  if {$slew > max($::eco_trim_slew_limit, $slew_before)} {
    return ""
  }
  return [list $stats $deficit]
}

# Worst setup slack and its total at SS, and worst hold slack at any corner
# (ps), for the timing guard of a committed move
proc eco_trim_timing {} {
  set hold 1e9
  foreach corner $::corners {
    set hold [expr {min($hold, [sta::worst_slack_scene $corner min] * 1e12)}]
  }
  return [dict create setup [expr {[sta::worst_slack_scene slow max] * 1e12}] \
    tns [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}] hold $hold]
}

# A move is kept where data timing stays within the guard: the worst setup
# slack at SS, its total and the worst hold slack each no further below
# where the trim began (or 0 for the worst slacks) than its allowance.
proc eco_trim_guard {} {
  set now [eco_trim_timing]
  set start $::eco_trim_timing_start
  set misses {}
  if {[dict get $now setup] < min([dict get $start setup], 0.0) - $::eco_trim_wns_allowance} {
    lappend misses [format "setup %.1f ps" [dict get $now setup]]
  }
  if {[dict get $now tns] < [dict get $start tns] - $::eco_trim_tns_allowance} {
    lappend misses [format "setup total %.1f ps" [dict get $now tns]]
  }
  if {[dict get $now hold] < min([dict get $start hold], 0.0) - $::eco_trim_hold_allowance} {
    lappend misses [format "hold %.1f ps" [dict get $now hold]]
  }
  return $misses
}

# Returns 1 where the move is kept
proc eco_trim_commit {clock move reason} {
  lassign [eco_trim_scope $clock $move] scope driven
  set pins [concat $::trim($clock,below,$scope) $::trim($clock,srams,$scope)]
  set before [eco_trim_save $pins]
  lassign $move kind target value
  set undo [eco_trim_apply $move 0]
  eco_trim_settle
  set misses [eco_trim_guard]
  if {[llength $misses]} {
    eco_trim_undo $undo
    if {$kind eq "delay"} {
      set ::eco_trim_annotated 1
    }
    eco_trim_settle
    eco_trim_measure $pins
    lappend ::eco_trim_refused $move
    puts "eco_trim: $clock $reason: [lrange $move 0 2] refused, [join $misses {, }]"
    return 0
  }
  if {$kind eq "resize"} {
    set inst [[ord::get_db_block] findInst $target]
    set text "$target [lindex $undo 2] -> $value"
  } else {
    set inst [[ord::get_db_block] findInst [lindex $undo 2]]
    set text "[lindex $undo 2] ($value) ahead of $target"
    set ::trim_moved($target) 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      eco_spef_keep [[$iterm getNet] getName]
    }
  }
  lappend ::trim_touched [$inst getName]
  set moved {}
  foreach pin $::trim($clock,below,$driven) {
    dict set moved $pin 1
  }
  eco_trim_model $clock
  eco_trim_measure $pins

  # Shift of the registers below the changed cell
  set shift {slow 0.0 fast 0.0}
  foreach {pin scene value} $before {
    if {[dict exists $moved $pin]} {
      set delta [expr {$::trim_arrival($pin,$scene) - $value}]
      if {abs($delta) > abs([dict get $shift $scene])} {
        dict set shift $scene $delta
      }
    }
  }
  set count [dict size $moved]
  set shift_ss [dict get $shift slow]
  set shift_ff [dict get $shift fast]
  set timing [eco_trim_timing]
  lappend ::eco_trim_changes [format "%s %s: %s, %d registers below, moved by up to %+.1f ps at SS and %+.1f ps at FF\
    (setup %.1f ps, total %.1f ps; hold %.1f ps)" $clock $reason $text $count $shift_ss $shift_ff \
    [dict get $timing setup] [dict get $timing tns] [dict get $timing hold]]
  puts "eco_trim: [lindex $::eco_trim_changes end]"
  return 1
}

# Tree buffers above a set of pins
proc eco_trim_ancestors {clock pins} {
  set found {}
  foreach pin $pins {
    set net $::trim($clock,net,$pin)
    while {$net ne ""} {
      set driver $::trim($clock,driver,$net)
      if {$driver ne "" && [llength [eco_trim_family [[[[ord::get_db_block] findInst $driver] getMaster] getName]]]} {
        dict set found $driver $net
      }
      set net $::trim($clock,parent,$net)
    }
  }
  return $found
}

proc eco_trim_master {inst} {
  return [[[[ord::get_db_block] findInst $inst] getMaster] getName]
}

proc eco_trim_report {clock label} {
  set stats [eco_trim_stats $clock]
  foreach scene $::eco_trim_scenes {
    set s [dict get $stats $scene]
    puts [format "eco_trim: %-8s %-6s %s: latest %.1f ps, earliest %.1f ps, spread %.1f ps, mean %.1f ps (%d registers)" \
      $clock $label [dict get {slow SS fast FF} $scene] [dict get $s high] [dict get $s low] [dict get $s spread] \
      [dict get $s mean] [llength $::trim($clock,pins)]]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $::trim($clock,pins) {
    set slew [eco_trim_slew $::trim_pin($pin) typical]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  puts [format "eco_trim: %-8s %-6s worst clock-pin slew at TT %.1f ps (%s)" $clock $label $worst [eco_spef_plain $worst_pin]]
  dict for {pin misses} [dict get $stats miss] {
    puts [format "eco_trim: %-8s %-6s %s off its plan by %+.1f ps at SS and %+.1f ps at FF" $clock $label \
      [eco_spef_plain $pin] [dict get $misses slow] [dict get $misses fast]]
  }
  return $stats
}

# ---- Late registers ----

# The buffers above the latest registers are taken one size up while that
# lowers the spread at SS plus FF and leaves no latest register later.
proc eco_trim_late {clock} {
  for {set attempt 0} {$attempt < $::eco_trim_moves && $::eco_trim_moves_done < $::eco_trim_moves} {incr attempt} {
    set stats [eco_trim_stats $clock]
    set excess 0.0
    set late {}
    foreach scene $::eco_trim_scenes {
      set s [dict get $stats $scene]
      set excess [expr {$excess + max(0.0, [dict get $s spread] - $::eco_trim_aim)}]
      foreach pin $::trim($clock,pins) {
        if {$::trim_arrival($pin,$scene) > [dict get $s high] - 3.0} {
          lappend late $pin
        }
      }
    }
    if {$excess <= 0.0} {
      return
    }
    set best ""
    set best_excess $excess
    dict for {inst net} [eco_trim_ancestors $clock [lsort -unique $late]] {
      set bigger [eco_trim_step [eco_trim_master $inst] 1]
      if {$bigger eq ""} {
        continue
      }
      set candidate [list resize $inst $bigger]
      if {$candidate in $::eco_trim_refused} {
        continue
      }
      set trial [eco_trim_trial $clock $candidate]
      if {$trial eq ""} {
        continue
      }
      set after [lindex $trial 0]
      set trial_excess 0.0
      set later 0
      foreach scene $::eco_trim_scenes {
        set s [dict get $after $scene]
        set trial_excess [expr {$trial_excess + max(0.0, [dict get $s spread] - $::eco_trim_aim)}]
        if {[dict get $s high] > [dict get $stats $scene high] + 0.05} {
          set later 1
        }
      }
      if {!$later && $trial_excess < $best_excess - 0.5} {
        set best $candidate
        set best_excess $trial_excess
      }
    }
    if {$best eq ""} {
      return
    }
    incr ::eco_trim_moves_done [eco_trim_commit $clock $best "late registers"]
  }
}

# ---- Early registers ----

# Floors lie the aim below the latest register, which no move may pass. The
# nets whose registers can all take some delay are tried with their driver a
# size down or a delay cell ahead of its clock pin, largest gain first, and
# the move that lowers the time spent below the floors most is kept.
proc eco_trim_early {clock} {
  set stats [eco_trim_stats $clock]
  set ceilings {}
  set floors {}
  foreach scene $::eco_trim_scenes {
    dict set ceilings $scene [dict get $stats $scene high]
    dict set floors $scene [expr {[dict get $stats $scene high] - $::eco_trim_aim}]
  }
  set attempts 0
  set refused {}
  while {$::eco_trim_moves_done < $::eco_trim_moves && [incr attempts] <= 2 * $::eco_trim_moves} {
    set deficit [eco_trim_deficit $clock $floors]
    if {$deficit <= 0.0} {
      return
    }
    set stats [eco_trim_stats $clock]

    # Gain that a net's registers could take, capped by its headroom
    set ranked {}
    foreach net $::trim($clock,nets) {
      if {$::trim($clock,parent,$net) eq "" || ![llength $::trim($clock,below,$net)]} {
        continue
      }
      set gain 0.0
      set room 1
      foreach scene $::eco_trim_scenes {
        set floor [dict get $floors $scene]
        set high -1e9
        foreach pin $::trim($clock,below,$net) {
          set high [expr {max($high, $::trim_arrival($pin,$scene))}]
        }
        set headroom [expr {[dict get $ceilings $scene] - 1.0 - $high}]
        if {$headroom < [dict get {slow 4.0 fast 2.5} $scene]} {
          set room 0
          break
        }
        set step [expr {min($headroom, [dict get {slow 20.0 fast 12.0} $scene])}]
        foreach pin $::trim($clock,below,$net) {
          set below [expr {$floor - $::trim_arrival($pin,$scene)}]
          if {$below > 0} {
            set gain [expr {$gain + min($below, $step)}]
          }
        }
      }
      if {!$room || $gain <= 0.0} {
        continue
      }
      set driver $::trim($clock,driver,$net)
      set moves {}
      set smaller [eco_trim_step [eco_trim_master $driver] -1]
      if {$smaller ne ""} {
        lappend moves [list resize $driver $smaller]
      }
      foreach cell $::eco_trim_delay_cells {
        lappend moves [list delay $::trim($clock,input,$net) $cell]
      }
      # A group of registers whose delay the guard refused is not tried again,
      # through another cell or a cell stacked on the first, until a move has
      # been kept
      set group [list [llength $::trim($clock,below,$net)] [lindex [lsort $::trim($clock,below,$net)] 0]]
      if {$group in $refused} {
        continue
      }
      set moves [lmap candidate $moves {expr {$candidate in $::eco_trim_refused ? [continue] : $candidate}}]
      if {[llength $moves]} {
        lappend ranked [list $net $gain $moves $group]
      }
    }
    set best ""
    set best_deficit [expr {$deficit - 1.0}]
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 $::eco_trim_tries] {
      lassign $entry net gain moves group
      foreach candidate $moves {
        set trial [eco_trim_trial $clock $candidate $floors]
        if {$trial eq ""} {
          continue
        }
        lassign $trial after trial_deficit
        set later 0
        foreach scene $::eco_trim_scenes {
          if {[dict get $after $scene high] > [dict get $ceilings $scene] + 0.05} {
            set later 1
          }
        }
        # Scheduled pins below the net move with it
        set srams $::trim($clock,srams,$net)
        if {[llength $srams] && [eco_trim_sram_cost $after $srams] > [eco_trim_sram_cost $stats $srams] + 1.0} {
          set later 1
        }
        if {!$later && $trial_deficit < $best_deficit} {
          set best $candidate
          set best_deficit $trial_deficit
          set best_group $group
        }
      }
    }
    if {$best eq ""} {
      eco_trim_settle
      return
    }
    if {[eco_trim_commit $clock $best "early registers"]} {
      incr ::eco_trim_moves_done
      set refused {}
    } else {
      lappend refused $best_group
    }
  }
  eco_trim_settle
}

# ---- Scheduled SRAM pins ----

# Each scheduled pin's driver chain (its sink driver and the delay buffers
# above it that drive nothing else) is sized, or the sink driver gets a
# delay cell, while that brings the pin nearer its plan at SS and FF. The
# registers' latest arrival may not grow, nor their spread by more than
# 0.5 ps where it is past the aim (a smaller cell on a shared net speeds up
# the registers beside it a little).
proc eco_trim_srams {clock} {
  foreach pin $::trim($clock,planned) {
    for {set round 0} {$round < 8 && $::eco_trim_moves_done < $::eco_trim_moves} {incr round} {
      set stats [eco_trim_stats $clock]
      set cost [eco_trim_sram_cost $stats [list $pin]]
      if {$cost <= 0.0} {
        break
      }
      set chain {}
      set net $::trim($clock,net,$pin)
      while {$net ne "" && $::trim($clock,driver,$net) ne ""} {
        set driver $::trim($clock,driver,$net)
        if {![llength [eco_trim_family [eco_trim_master $driver]]]} {
          break
        }
        lappend chain $driver $net
        set parent $::trim($clock,parent,$net)
        set loads 0
        foreach iterm [[[ord::get_db_block] findNet $parent] getITerms] {
          incr loads [expr {![$iterm isOutputSignal]}]
        }
        if {$loads > 1} {
          break
        }
        set net $parent
      }
      if {![llength $chain]} {
        break
      }
      set misses [dict get $stats miss $pin]
      set late [expr {[dict get $misses slow] + [dict get $misses fast] > 0}]
      set moves {}
      foreach {driver net} $chain {
        set other [eco_trim_step [eco_trim_master $driver] [expr {$late ? 1 : -1}]]
        if {$other ne ""} {
          lappend moves [list resize $driver $other]
        }
      }
      if {!$late} {
        foreach cell $::eco_trim_delay_cells {
          lappend moves [list delay "[lindex $chain 0]/A" $cell]
        }
      }
      set best ""
      set best_cost [expr {$cost - 0.5}]
      foreach candidate $moves {
        if {$candidate in $::eco_trim_refused} {
          continue
        }
        set trial [eco_trim_trial $clock $candidate]
        if {$trial eq ""} {
          continue
        }
        set after [lindex $trial 0]
        set worse 0
        foreach scene $::eco_trim_scenes {
          set s [dict get $after $scene]
          if {[dict get $s high] > [dict get $stats $scene high] + 0.05 ||
              [dict get $s spread] > max($::eco_trim_aim, [dict get $stats $scene spread]) + 0.5} {
            set worse 1
          }
        }
        set trial_cost [eco_trim_sram_cost $after [list $pin]]
        if {!$worse && $trial_cost < $best_cost} {
          set best $candidate
          set best_cost $trial_cost
        }
      }
      if {$best eq ""} {
        break
      }
      incr ::eco_trim_moves_done [eco_trim_commit $clock $best "plan of [eco_spef_plain $pin]"]
    }
    eco_trim_settle
  }
}

# ---- Trim ----

# Returns the register pins whose leaf the trim changed: the leaf driver was
# resized or given a delay cell, or the pin itself got one.
proc eco_clock_trim {plan_path} {
  if {$::eco_trim_budget ni {shared clock}} {
    error "eco_trim: LTO_ECO_CLOCK_TRIM_BUDGET is shared or clock, not $::eco_trim_budget"
  }
  set start [clock seconds]
  set ::eco_trim_plan [eco_trim_read_plan $plan_path]
  set ::eco_trim_changes {}
  set ::trim_touched {}
  set ::eco_trim_moves_done 0
  set ::eco_trim_refused {}
  array unset ::trim_moved
  set ::eco_trim_timing_start [eco_trim_timing]
  set summary {}
  foreach clock {core_clk dsp_clk reg_clk} {
    eco_trim_model $clock
    eco_trim_measure [concat $::trim($clock,pins) $::trim($clock,planned)]
    dict set summary $clock before [eco_trim_report $clock before]
  }
  foreach clock {core_clk dsp_clk reg_clk} {
    if {$::eco_trim_budget eq "clock"} {
      set ::eco_trim_moves_done 0
    }
    eco_trim_late $clock
    eco_trim_early $clock
    eco_trim_srams $clock
  }

  # The whole tree is read again, so that the figures below are the timer's
  # own and not the trial cache's
  set leaves {}
  foreach clock {core_clk dsp_clk reg_clk} {
    eco_trim_model $clock
    eco_trim_measure [concat $::trim($clock,pins) $::trim($clock,planned)]
    dict set summary $clock after [eco_trim_report $clock after]
    foreach pin $::trim($clock,pins) {
      set net $::trim($clock,net,$pin)
      set driver $::trim($clock,driver,$net)
      if {[info exists ::trim_moved($pin)] || [lsearch -exact $::trim_touched $driver] >= 0 ||
          [info exists ::trim($clock,input,$net)] && [info exists ::trim_moved($::trim($clock,input,$net))]} {
        lappend leaves $pin
      }
    }
  }

  puts "eco_trim: [llength $::eco_trim_changes] changes, [llength $leaves] registers on changed leaves"
  puts "eco_trim: clock      corner  latest before/after  earliest before/after  spread before/after"
  dict for {clock entry} $summary {
    foreach scene $::eco_trim_scenes {
      set b [dict get $entry before $scene]
      set a [dict get $entry after $scene]
      puts [format "eco_trim: %-10s %-6s  %7.1f %7.1f        %7.1f %7.1f          %6.1f %6.1f" $clock \
        [dict get {slow SS fast FF} $scene] [dict get $b high] [dict get $a high] [dict get $b low] [dict get $a low] \
        [dict get $b spread] [dict get $a spread]]
    }
  }
  set timing [eco_trim_timing]
  foreach {key label} {setup "setup at SS" tns "setup total at SS" hold "hold, worst corner"} {
    puts [format "eco_trim: %-18s %8.1f ps before, %8.1f ps after" $label \
      [dict get $::eco_trim_timing_start $key] [dict get $timing $key]]
  }
  puts [format "eco: clock trim took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  return $leaves
}
