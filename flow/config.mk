# ----------------------------------------------------------------------------
# config.mk  ORFS design configuration of the lto block
# ----------------------------------------------------------------------------

LTO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LTO_FLOW  := $(LTO_ROOT)/flow
LTO_BUILD ?= $(LTO_ROOT)/build/flow

export LTO_ROOT LTO_FLOW LTO_BUILD

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = lto
export DESIGN_NICKNAME = lto
export PLATFORM        = asap7
export WORK_HOME       = $(LTO_BUILD)

LTO_RTL ?= $(addprefix $(LTO_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("$(LTO_ROOT)/design.json"))["files"]))' 2>/dev/null))
export VERILOG_FILES = $(LTO_RTL)

LTO_SDC ?= $(LTO_ROOT)/flow/flow.sdc
export LTO_SDC
export SDC_FILE = $(LTO_SDC)

ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL: design.json lists no files and LTO_RTL is empty)
endif
ifeq ($(wildcard $(SDC_FILE)),)
  $(error SDC $(SDC_FILE) not found: write it or pass LTO_SDC)
endif

export NUM_CORES ?= 4

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# SLVT serves only the clock tree (cts_tree.tcl swaps its buffers and gates);
# flow.mk bars it from synthesis and repair.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

LTO_MACROS = fakeregfile_128x64 fakeram7_128x64 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach m,$(LTO_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LTO_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit ships no layout for the register files.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(LTO_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176.5
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc -booth
export ADDER_MAP_FILE         =

# The stock speed script left ripple chains in counters, adders and the
# multiplier partial products (-347 ps at synthesis). The area script maps
# with the clock period as its delay target, and every core path met at
# synthesis with it and Booth multipliers.
export ABC_AREA               = 1

# Registers per inferred clock gate, at least
export LTO_CLOCK_GATE_MIN ?= 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

LTO_OUTLINE_DIR = $(LTO_BUILD)/outline
export LTO_OUTLINE = $(LTO_OUTLINE_DIR)/outline.tcl
-include $(LTO_OUTLINE_DIR)/outline.mk

export FOOTPRINT_TCL       = $(LTO_FLOW)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(LTO_FLOW)/macros.tcl
export PDN_TCL             = $(LTO_FLOW)/pdn.tcl

# The swap replaces instances, which leaves the loaded SDC's exceptions
# without their registers. It runs after the grid, in a step that writes no
# SDC, so every later step reads the constraints again by name.
export POST_PDN_TCL        = $(LTO_FLOW)/scan_swap.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16

# Repair ahead of placement took 4.4 minutes at 91,000 cells, and timing-driven
# placement removes the buffers again, so only the buffers are removed here.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export LAYER_PARASITICS_FILE = $(LTO_FLOW)/setrc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          ?= 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_DETAIL_PLACE_TCL   = $(LTO_FLOW)/place_check.tcl

# Chains are stitched by location after global placement
export POST_GLOBAL_PLACE_TCL  = $(LTO_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Run r08 repaired hold to +20 ps at global route and sign-off read +8.2 ps
# at FF on the routed layout, 11.8 ps less than the flow's aim.
export HOLD_SLACK_MARGIN = 12
export TNS_END_PERCENT   = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins come off before the tree and are joined after it at
# their planned latency; the gated and free branches are balanced by the
# project's hook, so the builder's own macro-against-register delay chains
# (13 buffers, 330 ps, in the stock trial on r07) are turned off.
export PRE_CTS_TCL  = $(LTO_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LTO_FLOW)/cts_post.tcl
#
# Without a size or diameter the builder clustered sinks by its buffers' max
# capacitance alone, and 14 register clock nets with sinks on both sides of
# the solver's vector macro column (about 21 um wide with halos) routed at
# 1.5 to 3.3 times their Steiner length (r15). A 20 um diameter keeps every
# cluster on one side; 16 sinks keeps the leaf loads near r15's.
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 16 \
  -no_insertion_delay -dont_use_dummy_load -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# 1 puts a feed buffer beside the tree net's driver ahead of each SRAM's
# sink driver, so the wire to the macro leaves the registers' tree net. The
# sink drivers loaded the solver's tree nets by 26 ps at the tree step (r16);
# 0 builds release 1.1's schedule.
export LTO_SCHEDULE_FEED ?= 1

# 1 splits each clock gate of at most 600 registers whose registers face
# each other across a macro or the vector macro column, after global
# placement (flow/gate_split.tcl). It took the detoured leaves across the
# column from 16 to 4 at global route (run r19), but no run with it has been
# routed in detail, so the release flow leaves it off.
export LTO_GATE_SPLIT ?= 0
