# ----------------------------------------------------------------------------
# cts_pre.tcl  Ahead of the clock tree (PRE_CTS_TCL)
# ----------------------------------------------------------------------------
# 1. Each tree root mux (core, dsp, reg) is synthesized as a small RVT AO21.
#    It is the first stage of its tree, so it takes the SLVT x2 cell of the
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

# ---- Nested clock gates folded ----

# A gate behind a unit gate put a second gate and a second tree on its
# registers' clock path (492 ps at SS in run r08). It takes the unit gate's
# own clock instead, and the unit enable joins its enable through an AND.
# Both gates take scan_en on SE, so shift is unchanged.
set nested {}
foreach inst [$block getInsts] {
  if {![lto_is_icg [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver != "NULL" && [lto_is_icg [[[$driver getInst] getMaster] getName]]} {
    lappend nested [list $inst [$driver getInst]]
  }
}
# The port behind a net and the buffers of its tree
proc lto_source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set ::lto_enable_gates {}
foreach pair $nested {
  lassign $pair gate parent
  if {[lto_source_port [[$gate findITerm SE] getNet]] ne "scan_en" ||
      [lto_source_port [[$parent findITerm SE] getNet]] ne "scan_en"} {
    error "cts_pre: [$gate getName] or [$parent getName] takes SE from elsewhere than scan_en"
  }
  # The AND and its net take different names: with equal names the written
  # parasitics named the AND's pins ambiguously (STA-1652 on r09's SPEF).
  set index [llength $::lto_enable_gates]
  set and [odb::dbInst_create $block $and_master "lto_gate_and_$index"]
  set enable [odb::dbNet_create $block "lto_gate_enable_$index"]
  [$and findITerm A] connect [[$parent findITerm ENA] getNet]
  [$and findITerm B] connect [[$gate findITerm ENA] getNet]
  [$and findITerm Y] connect $enable
  [$gate findITerm ENA] disconnect
  [$gate findITerm ENA] connect $enable
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$parent findITerm CLK] getNet]
  lappend ::lto_enable_gates [list $and $gate]
}
puts "cts_pre: [llength $nested] nested clock gates folded onto their parent's clock"

# A grandchild handled ahead of its parent would stay nested, and the tree
# hook leaves such a gate where the builder hangs it.
foreach inst [$block getInsts] {
  if {![lto_is_icg [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver != "NULL" && [lto_is_icg [[[$driver getInst] getMaster] getName]]} {
    error "cts_pre: [$inst getName] is still clocked by gate [[$driver getInst] getName] after the fold"
  }
}

# ---- Clock gates to SLVT ----

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lto_is_icg $master]} {
    $inst swapMaster [$db findMaster [lto_clock_slvt_master $master]]
  }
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

# Each enable AND sits beside its gate
foreach pair $::lto_enable_gates {
  lassign $pair and gate
  $and setLocation {*}[$gate getLocation]
  $and setPlacementStatus PLACED
}
global_connect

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
