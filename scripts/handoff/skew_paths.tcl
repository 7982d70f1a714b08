# ----------------------------------------------------------------------------
# skew_paths.tcl  Worst paths through each scheduled sink
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "skew_paths: the session's time unit is not 1 ps"
}

set sram_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128}
set all {-group_path_count 1000000 -unique_paths_to_endpoint}

# Register name without bit indices and the mapper's cell suffix
proc group_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    set name [get_full_name [get_cells -of_objects $pin]]
  }
  regsub {\$_\S*$} $name {} name
  while {[regsub {\[\d+\]$} $name {} name]} {}
  return $name
}

proc keep {key side slack} {
  if {![dict exists $::worst $key $side] || $slack < [dict get $::worst $key $side]} {
    dict set ::worst $key $side $slack
  }
}

# ============================================================================
# Paths into and out of each macro
# ============================================================================

# Registers and inputs by group
set members {}
foreach object [concat [all_registers -cells] [all_inputs]] {
  dict lappend members [group_of $object] $object
}

set worst {}
set groups_in {}
foreach master $sram_masters {
  foreach macro [get_cells -quiet -filter "ref_name == $master" *] {

    # Start groups into the macro, found from its endpoints' worst paths and
    # then timed one group at a time, so that no group hides behind another.
    foreach side {max min} {
      foreach end [find_timing_paths -to $macro -path_delay $side -endpoint_path_count 50 {*}$all] {
        dict set groups_in [get_full_name $macro] [group_of [get_property $end startpoint]] 1
      }
    }
    foreach group [dict keys [dict get $groups_in [get_full_name $macro]]] {
      if {![dict exists $members $group]} {
        error "skew_paths: start group $group is neither registers nor inputs"
      }
      set starts [dict get $members $group]
      foreach side {max min} {
        foreach end [find_timing_paths -from $starts -to $macro -path_delay $side -endpoint_path_count 1 {*}$all] {
          set sink [get_full_name [get_property $end endpoint_clock_pin]]
          keep [list $sink in [group_of [get_property $end startpoint]]] $side [get_property $end slack]
        }
      }
    }

    # End groups out of the macro: each endpoint's worst path from it. The
    # read data is launched by rclk on the register files and clk elsewhere.
    set read_clock [expr {[llength [get_lib_pins -quiet $master/rclk]] ? "rclk" : "clk"}]
    set sink [get_full_name $macro]/$read_clock
    foreach side {max min} {
      foreach end [find_timing_paths -from $macro -path_delay $side -endpoint_path_count 1 {*}$all] {
        keep [list $sink out [group_of [get_property $end endpoint]]] $side [get_property $end slack]
      }
    }
  }
}

# ============================================================================
# Output
# ============================================================================

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set rows {}
foreach key [lsort [dict keys $worst]] {
  lassign $key sink direction group
  set setup [expr {[dict exists $worst $key max] ? [format %.1f [dict get $worst $key max]] : "null"}]
  set hold  [expr {[dict exists $worst $key min] ? [format %.1f [dict get $worst $key min]] : "null"}]
  lappend rows "    {\"sink\": [quoted $sink], \"direction\": \"$direction\", \"group\": [quoted $group],\
\"setup_ps\": $setup, \"hold_ps\": $hold}"
}
if {![llength $rows]} {
  error "skew_paths: no path into or out of the macros"
}

set database [file normalize $::env(HANDOFF_ODB)]
set stream [open $::env(HANDOFF_OUT) w]
puts $stream "{"
puts $stream "  \"generator\": \"scripts/handoff/skew_paths.tcl\","
puts $stream "  \"corner\": [quoted [string tolower $::env(HANDOFF_CORNER)]],"
puts $stream "  \"database\": [quoted $database],"
puts $stream "  \"database_bytes\": [file size $database],"
puts $stream "  \"database_mtime\": [file mtime $database],"
puts $stream "  \"sdc\": [quoted [file normalize $::env(HANDOFF_SDC)]],"
puts $stream "  \"parasitics\": [quoted $::env(HANDOFF_SPEF)],"
puts $stream "  \"paths\": \["
puts $stream [join $rows ",\n"]
puts $stream "  \]"
puts $stream "}"
close $stream
puts "skew_paths: [llength $rows] sink and group pairs at $::env(HANDOFF_CORNER)"
