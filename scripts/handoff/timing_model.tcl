# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set sram_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128}

# The model would carry any source latency into every clock arc.
set_clock_latency -source 0 [all_clocks]

set start [clock seconds]
set raw $::env(HANDOFF_OUT).raw
write_timing_model -library_name lto_${mode}_$corner -cell_name lto $raw
puts "write_timing_model: [expr {[clock seconds] - $start}] s"

# ============================================================================
# Arcs on the SRAM models
# ============================================================================

# An arc rests on an SRAM's typical-only view where a path between its port
# and a macro exists: an input captured at a macro pin, or an output
# launched from a macro.
set srams {}
foreach master $sram_masters {
  lappend srams {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $srams]} {
  error "timing_model: no instance of $sram_masters"
}

# An empty answer must come from the design, not from a search that finds nothing
if {![llength [find_timing_paths -from $srams -path_delay max -group_path_count 1]]} {
  error "timing_model: no timed path starts at an SRAM macro"
}

set estimates {}
set search {-path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
foreach path [find_timing_paths -from $srams -to [all_outputs] {*}$search] {
  lappend estimates [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -from [all_inputs] -to $srams {*}$search] {
  lappend estimates [get_full_name [get_property $path startpoint]]
}
set estimates [lsort -unique $estimates]
puts "timing_model: [llength $estimates] ports with arcs on the SRAM models: $estimates"

# ============================================================================
# Header and marks
# ============================================================================

set sram_note "every arc marked 'estimate' rests on the typical-only views of $sram_masters"
if {![llength $estimates]} {
  set sram_note "no port arc passes an SRAM macro, so no figure rests on their typical-only views"
}
set note "lto $mode mode at $corner, written by write_timing_model with one corner loaded,\
from constraints/$mode.sdc without set_driving_cell, with source latency 0;\
$sram_note"

set input [open $raw]
set output [open $::env(HANDOFF_OUT) w]
set marked 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment                        : \"$note\";"
  }
  puts $output $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin] && $pin in $estimates} {
    puts $output "$indent  /* estimate: timed against an SRAM macro's typical-only view */"
    incr marked
  }
}
close $input
close $output
file delete $raw

if {$marked != [llength $estimates]} {
  error "timing_model: marked $marked pins, expected [llength $estimates]"
}
