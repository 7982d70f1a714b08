# ----------------------------------------------------------------------------
# cts_pre.tcl  Ahead of the clock tree (PRE_CTS_TCL)
# ----------------------------------------------------------------------------
# 1. Each tree root mux (core, dsp, reg) is synthesized as a small RVT AO21.
#    It is the first stage of its tree, so it takes the LVT x2 cell of the
#    same function.
# 2. The SRAM clock pins are the scheduled sinks of the skew schedule. They
#    are taken off their nets here, so the tree builder does not put them on
#    a macro tree of its own, and cts_post.tcl joins them to the built tree
#    at their planned latency.

source $::env(LTO_FLOW)/clock_lib.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Root muxes ----

foreach net_name {core_root_clk dsp_root_clk reg_root_clk} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "cts_pre: no net $net_name"
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    error "cts_pre: net $net_name has no driver"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set wanted [lto_clock_root_master $master]
  if {$wanted ne $master} {
    set new [$db findMaster $wanted]
    if {$new == "NULL"} {
      error "cts_pre: no master $wanted for root mux [$inst getName] ($master)"
    }
    $inst swapMaster $new
    puts "cts_pre: root mux [$inst getName] $master -> $wanted"
  }
  lto_place_at_port $inst [lto_clock_port $net_name]
}

# ---- Clock gates at the centre of their registers ----

# Placement leaves a gate beside its enable logic, and the builder then runs
# a buffered wire from the gate to the middle of its registers (150 ps on the
# solver). The gate goes to that middle instead.
foreach {clock root} {core_clk core_root_clk dsp_clk dsp_root_clk reg_clk reg_root_clk} {
  lto_walk_clock $clock $root
  foreach gate $::lto_tree(gates,$clock) {
    set xs {}
    set ys {}
    foreach sink $::lto_tree(sinks,$clock) {
      if {![lto_below [lindex $sink 1] $gate]} {
        continue
      }
      lassign [[[lto_find_iterm [lindex $sink 0]] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set inst [$block findInst $gate]
      $inst setLocation [expr {round([lindex [lto_stats $xs] 3])}] [expr {round([lindex [lto_stats $ys] 3])}]
      $inst setPlacementStatus PLACED
    }
  }
}

# ---- Scheduled sinks off the nets ----

set ::lto_scheduled_sinks {}
foreach inst [$block getInsts] {
  if {![lto_is_sram [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![lto_is_clock_mterm [$iterm getMTerm]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "cts_pre: clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    lappend ::lto_scheduled_sinks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::lto_scheduled_sinks] != 12} {
  error "cts_pre: found [llength $::lto_scheduled_sinks] SRAM clock pins, the plan has 12"
}
set out [open $::env(RESULTS_DIR)/4_0_scheduled_sinks.txt w]
foreach sink $::lto_scheduled_sinks {
  puts $out [join $sink " "]
}
close $out
puts "cts_pre: [llength $::lto_scheduled_sinks] SRAM clock pins taken off the tree"
