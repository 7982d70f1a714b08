# ----------------------------------------------------------------------------
# port_windows.tcl  Input windows split into data and clock parts
# ----------------------------------------------------------------------------
# Environment as for scripts/handoff/timing_model.tcl, with HANDOFF_SDC the
# mode's own SDC (driving cells included) and PORT_WINDOWS_OUT the table.

source $::env(LTO_TOP_DIR)/scripts/handoff/load.tcl

# Timed as the view writer times its windows
sta::set_analysis_type_cmd on_chip_variation

set ps 1e12

# ============================================================================
# Clock arrivals
# ============================================================================

# Mean and reference register as the SDC resolves them
set means {}
set arrivals {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins corners
  if {![dict size $corners]} continue
  dict set means $name [expr {[lindex [dict values $corners] 0] * $ps}]
  dict for {pin times} $pins {
    dict set arrivals $name [get_full_name [$pin instance]] [expr {[lindex [dict values $times] 0] * $ps}]
  }
}

set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] name label
  regexp {^(.*)/[^/]+$} $label -> instance
  dict set references $name $instance
}

# Driver delay at each clock pin, read at the pin's first load
set clock_ports {}
set drive {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    set loads {}
    set edges [[lindex [$source vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      lappend loads [[$edges next] to_pin]
    }
    $edges finish
    foreach side {min max} {
      set values [lmap load $loads {get_property $load arrival_${side}_rise}]
      dict set drive [get_name $clock] $side [tcl::mathfunc::min {*}$values]
    }
  }
}

# ============================================================================
# Port paths
# ============================================================================

set output [open $::env(PORT_WINDOWS_OUT) w]
puts $output [join {port edge side clock register slack data latency margin window
  cells buffers hold_buffers register_arrival mean reference reference_arrival instances} \t]

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set clock [get_name [$end target_clk]]
        set points [get_property $end points]
        set data [expr {[$end data_arrival_time] * $ps - [get_property [lindex $points 1] arrival]}]
        set capture [expr {$side eq "max" ? "min" : "max"}]
        set latency [expr {[$end target_clk_delay] * $ps - [dict get $drive $clock $capture]}]
        set margin [expr {[$end margin] * $ps}]
        if {$side eq "max"} {
          set window [expr {$data + $margin - $latency}]
        } else {
          set window [expr {$latency + $margin - $data}]
        }

        # Cells between the pin and the register
        set register [get_full_name [[$end pin] instance]]
        set cells {}
        foreach point $points {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} continue
          set instance [$pin instance]
          if {[get_full_name $instance] eq $register} continue
          dict set cells [get_full_name $instance] [get_name [$instance cell]]
        }
        set buffers 0
        set hold 0
        dict for {instance master} $cells {
          if {[regexp {^(BUF|HB)} $master]} { incr buffers }
          if {[regexp {^hold} [lindex [split $instance /] end]]} { incr hold }
        }

        set reference [expr {[dict exists $references $clock] ? [dict get $references $clock] : "-"}]
        set register_arrival [expr {[dict exists $arrivals $clock $register] ? [dict get $arrivals $clock $register] : "nan"}]
        set reference_arrival [expr {[dict exists $arrivals $clock $reference] ? [dict get $arrivals $clock $reference] : "nan"}]
        puts $output [join [list $name $rf $side $clock $register \
          {*}[lmap value [list [expr {[$end slack] * $ps}] $data $latency $margin $window] {format %.2f $value}] \
          [dict size $cells] $buffers $hold \
          [format %.2f $register_arrival] [format %.2f [dict get $means $clock]] $reference [format %.2f $reference_arrival] \
          [join [dict keys $cells] ,]] \t]
      }
    }
  }
}
close $output

puts "port_windows: clock pin drivers (ps) $drive"
puts "port_windows: means (ps) [dict map {clock value} $means {format %.2f $value}]"
puts "port_windows: references $references"
