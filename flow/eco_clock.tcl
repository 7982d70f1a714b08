# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock-pin slew mended on the routed tree
# ----------------------------------------------------------------------------

source $::env(LTO_FLOW)/clock_lib.tcl

# In r10 a few leaf nets of the routed tree reached registers 30 to 65 um from
# their driver, with up to 246 ps of slew at SS, though placement estimated
# them clean. The registers of such a net that read over the limit get a
# driver of their own at their centre. Returns the names of the nets touched.
proc eco_clock_slew {limit} {
  set block [ord::get_db_block]
  set touched {}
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
      # Pin by pin: a list of escaped names as one pattern matched nothing
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins $pin]
      }
      incr added
      set name "lto_ckslew_$added"
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name $name
      set driver [[[lto_find_iterm [lindex $pins 0]] getNet] getFirstOutput]
      set inst [$driver getInst]
      $inst swapMaster [[ord::get_db] findMaster [lto_clock_slvt_master [[$inst getMaster] getName]]]
      lappend touched $net [[$driver getNet] getName]
      puts [format "eco_clock: %s, %d registers over %.0f ps behind %s" $net [llength $pins] $limit [$inst getName]]
    }
  }
  puts "eco_clock: $added drivers added"
  return $touched
}
