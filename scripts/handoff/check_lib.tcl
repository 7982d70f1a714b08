# ----------------------------------------------------------------------------
# check_lib.tcl  Times a top with the written block model
# ----------------------------------------------------------------------------

set path $::env(HANDOFF_LIB)
read_liberty $path

set cell [get_lib_cells -quiet */lto]
if {$cell eq ""} {
  error "$path holds no cell lto"
}
set library [get_name [$cell liberty_library]]

# ============================================================================
# Top with one instance
# ============================================================================

# Bus widths come from the bit pins of the model
set widths {}
set clocks {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_name $pin]
  if {[get_property $pin direction] in {internal ground power}} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    dict set directions $bus [get_property $pin direction]
  } else {
    dict set widths $name 0
    dict set directions $name [get_property $pin direction]
  }
  if {[get_property $pin is_clock]} {
    lappend clocks $name
  }
}

set top [file rootname $::env(HANDOFF_ARRIVALS)].v
set stream [open $top w]
puts $stream "module lto_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
  lappend connections ".$name\($name\)"
}
puts $stream "  lto u_lto ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $top
link_design lto_top

# ============================================================================
# Arrivals
# ============================================================================

# Clocks at the block's pins, propagated: with ideal clocks the timer
# takes the model's clock tree path out of each clock-to-output arc.
set period 100000.0
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set data_inputs {}
dict for {name direction} $directions {
  if {$direction eq "input" && $name ni $clocks} {
    lappend data_inputs $name
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports [lmap name $data_inputs {string cat $name*}]]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set search {-group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
set launches 0
set table [open $::env(HANDOFF_ARRIVALS) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -to [all_outputs] {*}$search] {
    set slack [get_property $end slack]
    set arrival [expr {$side eq "max" ? $period - $slack : $slack}]
    set key "[get_full_name [get_property $end endpoint]] $side [get_full_name [get_property $end startpoint_clock]]"
    if {![info exists seen($key)] || $arrival > $seen($key)} {
      set seen($key) $arrival
    }
  }
}
foreach key [lsort [array names seen]] {
  puts $table "$key [format %.2f $seen($key)]"
  incr launches
}
close $table

set checks 0
foreach side {max min} {
  incr checks [llength [find_timing_paths -path_delay $side -from [all_inputs] {*}$search]]
}

puts "[file tail $path]: $library/lto, [dict size $widths] ports, clocks $clocks, $checks input checks and $launches output arrivals timed in a top"
if {!$checks || !$launches} {
  error "$path: the model times no input or no output"
}

# ============================================================================
# Against the slow model
# ============================================================================

# With both corners loaded in one session the fast model took the slow
# clock-to-output, so each fast arrival must lie below its slow one.
if {[info exists ::env(HANDOFF_SLOW_ARRIVALS)] && $::env(HANDOFF_SLOW_ARRIVALS) ne ""} {
  set slow {}
  set stream [open $::env(HANDOFF_SLOW_ARRIVALS)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port side clock arrival
    dict set slow "$port $side $clock" $arrival
  }
  close $stream
  set stream [open $::env(HANDOFF_ARRIVALS)]
  set faster 0
  set slower {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port side clock arrival
    set key "$port $side $clock"
    if {![dict exists $slow $key]} {
      lappend slower "$key (not in the slow model)"
    } elseif {$arrival < [dict get $slow $key]} {
      incr faster
    } else {
      lappend slower "$key $arrival ps against [dict get $slow $key] ps"
    }
  }
  close $stream
  puts "[file tail $path]: $faster output arrivals below the slow model's, [llength $slower] not"
  if {[llength $slower]} {
    error "$path: arrivals not below the slow model: [lrange $slower 0 9]"
  }
}
