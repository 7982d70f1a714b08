# ----------------------------------------------------------------------------
# sink_vt_probe.tcl  Macro clock pin arrival against its driver's Vt
# ----------------------------------------------------------------------------
# Scratch timing only: each swap is undone and no database is written.
# Environment: LTO_PROBE_ODB, LTO_PROBE_SPEF, LTO_PROBE_SDC, LTO_PROBE_CORNER
# (SS or FF), LTO_PROBE_PIN (macro clock pin), LTO_PROBE_DRIVERS (instances).

set corner  [string toupper $::env(LTO_PROBE_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of one corner
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "sink_vt_probe: no $family ${vt}VT library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(LTO_PROBE_ODB)
read_sdc $::env(LTO_PROBE_SDC)
read_spef $::env(LTO_PROBE_SPEF)

set pin [get_pins $::env(LTO_PROBE_PIN)]
proc probe_arrival {} {
  return [get_property $::pin arrival_max_rise]
}
puts [format "sink_vt_probe: %s %s as built %.1f ps" $corner $::env(LTO_PROBE_PIN) [probe_arrival]]

# Each driver in each other flavour
set block [ord::get_db_block]
foreach name $::env(LTO_PROBE_DRIVERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "sink_vt_probe: no instance $name"
  }
  set built [[$inst getMaster] getName]
  foreach vt {L R SL} {
    regsub {_(L|R|SL)$} $built "_$vt" master
    if {$master eq $built} {
      continue
    }
    replace_cell $name $master
    puts [format "sink_vt_probe: %s %s %s %.1f ps" $corner $name $master [probe_arrival]]
    replace_cell $name $built
  }
}
