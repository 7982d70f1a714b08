# ----------------------------------------------------------------------------
# eco_patch.tcl  Netlist edit of the PASS_ERROR ECO
# ----------------------------------------------------------------------------

# The edit is written against the release 1.3 closed database. Each existing
# net that new logic joins is named below with the cell that drives it, and
# the edit stops if the database differs. Register outputs are QN pins, so a
# register's net carries its inverted state.

# ============================================================================
# Edit helpers
# ============================================================================

proc patch_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the start database"
  }
  return $inst
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name in the start database"
  }
  return $net
}

# Net on a pin, checked against the expected name where one is given
proc patch_pin_net {inst_name pin {expected ""}} {
  set iterm [[patch_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $inst_name/$pin is not connected"
  }
  set name [[$iterm getNet] getName]
  if {$expected ne "" && $name ne $expected} {
    error "patch: $inst_name/$pin is on $name, not $expected"
  }
  return [$iterm getNet]
}

# A net whose driver is the named instance of the named master
proc patch_driven {net_name inst_name master} {
  set net [patch_net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $inst_name
      || [[[$driver getInst] getMaster] getName] ne $master} {
    error "patch: $net_name is not driven by $master $inst_name"
  }
  return $net
}

proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set was [$iterm getNet]
  if {$was ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return [expr {$was eq "NULL" ? "-" : [$was getName]}]
}

# New cell with its pins on the given nets; the listing records it
proc patch_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "patch: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $pins {
    patch_connect $inst $pin $net
  }
  lappend ::patch_added $inst
  lappend ::patch_listing [format "added      %-44s %-22s %s" $name $master \
    [join [lmap {pin net} $pins {string cat $pin "=" [$net getName]}] " "]]
  return $inst
}

proc patch_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::patch_nets $net
  return $net
}

proc patch_reconnect {inst_name pin net} {
  set was [patch_connect [patch_inst $inst_name] $pin $net]
  lappend ::patch_reconnected $inst_name
  lappend ::patch_nets $net [patch_net $was]
  lappend ::patch_listing [format "reconnected %-43s %-22s %s -> %s" $inst_name/$pin "" $was [$net getName]]
}

proc patch_remove {inst_name} {
  set inst [patch_inst $inst_name]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::patch_nets $net
    }
  }
  odb::dbInst_destroy $inst
  lappend ::patch_listing [format "removed    %-44s %s" $inst_name $master]
}

# ============================================================================
# The edit
# ============================================================================

proc patch_edit {} {
  set ::patch_added {}
  set ::patch_nets {}
  set ::patch_reconnected {}
  set ::patch_listing {}

  # ---- Existing terms ----

  set pass_reg   {u_reg_bridge.irq_pass_q$_SDFFE_PP0P_}
  set enable_reg {u_reg_bridge.irq_enable_q\[1\]$_SDFFE_PP0P_}

  set core_leaf   [patch_pin_net $pass_reg CLK]
  set scan_enable [patch_pin_net $pass_reg SE]
  set pass_n      [patch_pin_net $pass_reg QN _001304_]

  # Reset and the two write strobes, from the D logic of irq_enable_q[1] and
  # irq_pass_q (both OA211 with ~core_reset on C or B)
  patch_driven _018065_ _169571_ OA211x2_ASAP7_75t_R
  set reset_n        [patch_pin_net _169571_ C net12990]
  set irq_enable_n   [patch_pin_net _169571_ A2 _072926_]
  patch_driven _017864_ _169346_ OA211x2_ASAP7_75t_R
  set irq_status_n   [patch_pin_net _169346_ A1 _017818_]

  # Pass ending and its flags, held by the sequencer
  set done_n    [patch_pin_net {u_sequencer.st_done_pulse$_SDFF_PP0_} QN _001320_]
  set divzero_n [patch_pin_net {u_sequencer.st_divzero$_SDFF_PP0_} QN _010479_]
  set tapsat_n  [patch_pin_net {u_sequencer.st_tapsat$_SDFF_PP0_} QN _001357_]

  # Write data bit 2, true polarity
  set wdata2 [patch_driven _072935_ _150686_ INVx1_ASAP7_75t_R]
  patch_pin_net _150686_ A [[patch_pin_net {u_reg_bridge.cmd_wdata_q\[2\]$_DFF_P_} QN] getName]

  # Address decodes: ID (0x000), IRQ_STATUS (0x005), not IRQ_ENABLE (0x006)
  set id_select         [patch_driven _038748_ _110037_ AND4x1_ASAP7_75t_L]
  set status_select     [patch_driven _038736_ _110025_ AND4x1_ASAP7_75t_L]
  set enable_select_n   [patch_driven _038743_ _110032_ OR4x1_ASAP7_75t_L]
  patch_pin_net _169299_ B _038736_

  # Interrupt level terms (pass & enable 0) | (far & enable 1)
  patch_driven _014413_ _169192_ AND2x2_ASAP7_75t_R
  set level_terms [patch_pin_net _169192_ B _017724_]
  patch_pin_net {u_reg_bridge.irq_level_q$_SDFF_PP0_} D _014413_

  # Read data: each bit is AO21/AO22 of a register-select term and the OR of
  # its address terms. Bit 0's OAI21 _110516_ carries the ID's 1 on B (not
  # the ID select).
  patch_pin_net {u_reg_bridge.rsp_xhold_q\[0\]$_DFFE_PP_} D _014746_
  patch_pin_net {u_reg_bridge.rsp_xhold_q\[1\]$_DFFE_PP_} D _014757_
  patch_pin_net {u_reg_bridge.rsp_xhold_q\[2\]$_DFFE_PP_} D _014768_
  patch_driven _014757_ _110497_ AO21x1_ASAP7_75t_R
  set bit1_terms [patch_pin_net _110497_ A2 _039175_]
  patch_driven _014768_ _110475_ AO22x1_ASAP7_75t_L
  set bit2_terms [patch_pin_net _110475_ B2 _039157_]
  patch_driven _039197_ _110516_ OAI21x1_ASAP7_75t_R
  patch_pin_net _110516_ B _038868_
  patch_driven _038868_ _110165_ INVx1_ASAP7_75t_R
  patch_pin_net _110165_ A _038748_
  set noise0_n   [patch_pin_net _110516_ A1 _002458_]
  set noise_lo_n [patch_pin_net _110516_ A2 net10170]
  set bit0_id    [patch_net _039197_]

  # Scan chain link out of irq_pass_q
  set next_si ""
  foreach iterm [$pass_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_si [[$iterm getInst] getName]
    }
  }
  if {$next_si eq ""} {
    error "patch: irq_pass_q's QN feeds no scan input"
  }
  set ::patch_next_si $next_si

  # ---- PASS_ERROR and its enable ----

  # set_n = ~(done & (divzero | tapsat))
  # error_or_set = irq_error | set
  # D = ~core_reset & (irq_error | set) & (~write_irq_status | set | ~wdata[2])
  set set_n        [patch_new_net lto_patch_net_error_set_n]
  set error_or_set [patch_new_net lto_patch_net_error_or_set]
  set keep_n       [patch_new_net lto_patch_net_error_keep]
  set error_d      [patch_new_net lto_patch_net_error_d]
  set error_n      [patch_new_net lto_patch_net_error_qn]
  set enable_d     [patch_new_net lto_patch_net_enable2_d]
  set enable_hold  [patch_new_net lto_patch_net_enable2_hold]
  set enable_n     [patch_new_net lto_patch_net_enable2_qn]

  patch_cell lto_patch_error_set AO21x1_ASAP7_75t_R \
    [list A1 $divzero_n A2 $tapsat_n B $done_n Y $set_n]
  patch_cell lto_patch_error_or NAND2x1_ASAP7_75t_R \
    [list A $error_n B $set_n Y $error_or_set]
  patch_cell lto_patch_error_keep NAND2x1_ASAP7_75t_R \
    [list A $set_n B $wdata2 Y $keep_n]
  patch_cell lto_patch_error_next OA211x2_ASAP7_75t_R \
    [list A1 $irq_status_n A2 $keep_n B $reset_n C $error_or_set Y $error_d]

  # D = ~core_reset & (wdata[2] | ~write_irq_enable) & (enable2 | write_irq_enable)
  patch_cell lto_patch_enable2_hold NAND2x1_ASAP7_75t_R \
    [list A $enable_n B $irq_enable_n Y $enable_hold]
  patch_cell lto_patch_enable2_next OA211x2_ASAP7_75t_R \
    [list A1 $wdata2 A2 $irq_enable_n B $enable_hold C $reset_n Y $enable_d]

  # The flops are the scan swap's flop, on irq_pass_q's leaf, and follow it
  # in its chain: irq_pass_q -> irq_error_q -> irq_enable_q[2] -> next
  patch_cell {u_reg_bridge.irq_error_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L \
    [list CLK $core_leaf D $error_d SE $scan_enable SI $pass_n QN $error_n]
  patch_cell {u_reg_bridge.irq_enable_q\[2\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L \
    [list CLK $core_leaf D $enable_d SE $scan_enable SI $error_n QN $enable_n]
  patch_reconnect $next_si SI $enable_n

  # ---- Interrupt level ----

  set error_enabled [patch_new_net lto_patch_net_level_error]
  set level_any     [patch_new_net lto_patch_net_level_any]
  patch_cell lto_patch_level_error NOR2x1_ASAP7_75t_R \
    [list A $error_n B $enable_n Y $error_enabled]
  patch_cell lto_patch_level_any OR2x2_ASAP7_75t_R \
    [list A $level_terms B $error_enabled Y $level_any]
  patch_reconnect _169192_ B $level_any

  # ---- Read data ----

  # Bit 0 loses the ID's 1: OAI21 with B held high is NOR2
  patch_remove _110516_
  patch_cell lto_patch_read0 NOR2x1_ASAP7_75t_R \
    [list A $noise0_n B $noise_lo_n Y $bit0_id]

  # Bit 1 gains the ID select
  set bit1_any [patch_new_net lto_patch_net_read1]
  patch_cell lto_patch_read1 OR2x2_ASAP7_75t_R \
    [list A $bit1_terms B $id_select Y $bit1_any]
  patch_reconnect _110497_ A2 $bit1_any

  # Bit 2 gains IRQ_STATUS (irq_error | set) and IRQ_ENABLE (enable 2)
  set enable_read [patch_new_net lto_patch_net_read2_enable]
  set bit2_any    [patch_new_net lto_patch_net_read2]
  patch_cell lto_patch_read2_enable NOR2x1_ASAP7_75t_R \
    [list A $enable_n B $enable_select_n Y $enable_read]
  patch_cell lto_patch_read2 AO211x2_ASAP7_75t_R \
    [list A1 $status_select A2 $error_or_set B $enable_read C $bit2_terms Y $bit2_any]
  patch_reconnect _110475_ B2 $bit2_any

  return $pass_reg
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean place of the cells it shares a net with
# (new cells and nets of more than 16 pins left out), then the legalizer
# puts it in the nearest free sites with every start cell locked.
proc patch_place {} {
  set placed {}
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $::patch_added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ([lsearch -exact $::patch_added $neighbour] >= 0 && ![dict exists $placed $neighbour])} {
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} {
        error "patch: [$inst getName] has no placed neighbour"
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }

  remove_fillers
  eco_legalize [lsort [lmap inst $::patch_added {$inst getName}]]

  foreach inst $::patch_added {
    lassign [$inst getLocation] x y
    lappend ::patch_listing [format "placed     %-44s at %8.3f %8.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# The chain that holds irq_pass_q is found by walking scan inputs back to
# its scan_in port, through hold buffers, and its length in the stitch
# report grows by the two new flops.
proc patch_chain_of {inst_name} {
  set inst [patch_inst $inst_name]
  set steps 0
  while {1} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "patch: the scan path of $inst_name ends at [$net getName] without a scan_in port"
      }
      set inst [$driver getInst]
      if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
        break
      }
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {[incr steps] > 5000} {
      error "patch: the scan path of $inst_name does not reach a scan_in port"
    }
  }
}

proc patch_chains {from to chain added} {
  set in  [open $from]
  set out [open $to w]
  set found 0
  while {[gets $in line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] >= 3 && [lindex $fields 0] eq $chain && [string is integer [lindex $fields 2]]} {
      set length [lindex $fields 2]
      regsub {^(\s*\S+\s+\S+\s+)\d+} $line "\\1[expr {$length + $added}]" line
      set found 1
    }
    if {[regexp {^flip-flops\s+(\d+)} $line -> count]} {
      regsub {\d+} $line [expr {$count + $added}] line
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "patch: chain $chain is not in $from"
  }
}

# ============================================================================
# Timing repair after the ECO route
# ============================================================================

# Registers that the edit gave new or changed logic: their data pins keep a
# hold margin of their own.
set patch_endpoints {
  {u_reg_bridge.irq_error_q$_SDFFE_PP0P_}
  {u_reg_bridge.irq_enable_q\[2\]$_SDFFE_PP0P_}
  {u_reg_bridge.irq_level_q$_SDFF_PP0_}
  {u_reg_bridge.rsp_xhold_q\[0\]$_DFFE_PP_}
  {u_reg_bridge.rsp_xhold_q\[1\]$_DFFE_PP_}
  {u_reg_bridge.rsp_xhold_q\[2\]$_DFFE_PP_}
}

# One mode's session: hold at SS, TT and FF wherever it fails, a margin on
# the edited registers and the scan link after them, and setup at SS by
# sizing new cells alone. Start cells keep their size and place here; the
# closing step's threshold-voltage swaps follow on the final wires.
proc patch_repair {mode margin prefix} {
  global block out

  set new_cells [lsearch -all -inline -not -exact [eco_read_list $out/6_patch_cells.txt] ""]
  set endpoints [concat $::patch_endpoints [lsearch -all -inline -not -exact [eco_read_list $out/6_patch_chain.txt] ""]]
  set before [eco_cells]

  repair_timing -hold -hold_margin 0 -verbose
  eco_hold_rounds ${prefix}_hold 0
  set endpoint_cells [eco_cells_named $endpoints]
  if {[llength $endpoint_cells] != [llength $endpoints]} {
    error "patch: [llength $endpoint_cells] of the [llength $endpoints] edited registers found"
  }
  eco_hold_rounds ${prefix}_edit_hold $margin -to $endpoint_cells
  foreach corner $::corners {
    set line [format "patch: %-7s edited registers %-7s" $mode $corner]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $endpoint_cells -group_path_count 1] 0]
      append line [format "  %s %8.1f ps" [dict get {max setup min hold} $side] [expr {[$path slack] * 1e12}]]
    }
    puts $line
  }

  if {$mode eq "func" && [sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    set_dont_touch [get_cells *]
    unset_dont_touch [eco_cells_named $new_cells]
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    unset_dont_touch [get_cells *]
  }

  # Only the session's new cells move
  set added [lmap name [eco_changed $before] {expr {[dict exists $before $name] ? [continue] : $name}}]
  set changed [eco_changed $before]
  set all_new [lsort -unique [concat $new_cells $added]]
  if {[llength $added]} {
    remove_fillers
  }
  eco_legalize $all_new

  set moved {}
  foreach name $changed {
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      lappend moved "$name $master"
    }
  }
  puts "patch: $mode session added [llength $added] cells, changed [llength $moved] start or earlier cells"
  foreach line $moved {
    puts "patch: $mode changed $line"
  }
  eco_write_list $out/6_patch_cells.txt $all_new
  return $changed
}

# ============================================================================
# Wires in the way of the new cells
# ============================================================================

# New cells take sites that held fill, and the kept wires of other nets can
# pass through them on the cells' own layers (the LVS trace of r22 found
# untouched nets shorted into both new flip-flops). Every signal net with a
# wire shape on M1, V1 or M2 inside a new cell's box loses its wires too.
proc patch_blocking_nets {insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lindex $boxes 0] lo_x lo_y hi_x hi_y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set lo_x [expr {min($lo_x, $x0)}]
    set lo_y [expr {min($lo_y, $y0)}]
    set hi_x [expr {max($hi_x, $x1)}]
    set hi_y [expr {max($hi_y, $y1)}]
  }
  set own {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
  }

  set found {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $own [$net getName]]} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] >= $lo_x && [$box xMin] <= $hi_x && [$box yMax] >= $lo_y && [$box yMin] <= $hi_y} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set hit 0
    while {!$hit && [$walker getNextPath $path]} {
      while {!$hit && [$walker getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[$rect isVia]} {
          set via [$rect getTechVia]
          if {$via eq "NULL"} {
            set via [$rect getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$rect getTechLayer] getName]
        }
        if {[lsearch -exact {M1 V1 M2} $layer] < 0} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
