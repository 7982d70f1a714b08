# ----------------------------------------------------------------------------
# load.tcl  Final database at one corner with parasitics
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries and database
# ============================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_db $::env(HANDOFF_ODB)

# A cell without a timing view would drop out of every view silently.
set missing {}
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {$signal && [get_lib_cells -quiet */$name] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no $::env(HANDOFF_CORNER) timing view for: [lsort $missing]"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Estimation gives the tree its own wire, so the clocks must exist first: the
# SDC is read once before the tree is marked built, as in the flow.
if {$::env(HANDOFF_SPEF) eq "estimate"} {
  source $::env(LTO_TOP_DIR)/flow/setrc.tcl
  set ::clock_tree_built 0
  read_sdc $::env(HANDOFF_SDC)
  estimate_parasitics -placement
} else {
  read_spef $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
