# ----------------------------------------------------------------------------
# check_lib.tcl  Reads a written block model back
# ----------------------------------------------------------------------------

set path $::env(HANDOFF_LIB)
read_liberty $path

set cell [get_lib_cells -quiet */lto]
if {$cell eq ""} {
  error "$path holds no cell lto"
}
set pins [get_lib_pins -quiet [get_full_name $cell]/*]

# Arc kinds counted in the text
set file [open $path]
set text [read $file]
close $file
set checks [regexp -all {timing_type\s*:\s*"?(setup|hold)_(rising|falling)} $text]
set launches [regexp -all {timing_type\s*:\s*"?(rising|falling)_edge} $text]

puts "[file tail $path]: [get_name [$cell liberty_library]]/lto, [llength $pins] pins, $checks setup and hold arcs, $launches clock-to-output arcs"
if {![llength $pins] || !$checks || !$launches} {
  error "$path is missing pins or arcs"
}
