# ----------------------------------------------------------------------------
# flow.mk  Make targets for the lto physical flow
# ----------------------------------------------------------------------------

LTO_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LTO_TOP_DIR  := $(abspath $(LTO_FLOW_DIR)/..)

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES  ?= 4

LTO_BUILD   ?= $(LTO_TOP_DIR)/build/flow
LTO_RESULTS  = $(LTO_BUILD)/results/asap7/lto/base
LTO_OUTLINE  = $(LTO_BUILD)/outline/outline.tcl

# The platform assigns DONT_USE_CELLS itself, so only the command line can
# extend it. DFFHQx4 has no scan twin, and SLVT is kept for the clock tree.
LTO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# Detailed routing, in the base flow and in the ECO round, takes 12 threads
# of its own, since it routes every net from the guides; every other stage
# and session takes 8.
LTO_STAGE_CORES ?= 8
LTO_ROUTE_CORES ?= 12

ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LTO_FLOW_DIR)/config.mk \
  DONT_USE_CELLS='$(LTO_DONT_USE)'
ORFS = $(ORFS_AT) NUM_CORES=$(LTO_STAGE_CORES)

.PHONY: synth netlist cells outline floorplan place flow-ci check-floorplan check-floorplan-selftest

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: netlist cells

netlist:
	$(ORFS) synth
	$(MAKE) --no-print-directory -f $(LTO_FLOW_DIR)/flow.mk outline

cells: $(LTO_BUILD)/reports/cells_by_unit.txt

$(LTO_BUILD)/reports/cells_by_unit.txt: $(LTO_RESULTS)/1_2_yosys.v $(LTO_FLOW_DIR)/count_cells.tcl $(LTO_FLOW_DIR)/count_cells.py
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-q -l $(LTO_BUILD)/logs/asap7/lto/base/1_3_count_cells.log -c $(LTO_FLOW_DIR)/count_cells.tcl"
	$(PYTHON_EXE) $(LTO_FLOW_DIR)/count_cells.py $(LTO_BUILD)/objects/asap7/lto/base/hier_stat.json \
	  $(LTO_BUILD)/reports/asap7/lto/base/synth_stat.txt > $@
	cat $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

outline: $(LTO_OUTLINE)

# The bounding box is frozen with the RTL; a later netlist of another area
# sized it anew (238.464 x 149.040 um in r09).
LTO_FROZEN_BOX = 238.086 148.770

$(LTO_OUTLINE): $(LTO_RESULTS)/1_2_yosys.v $(LTO_FLOW_DIR)/floorplan.py
	$(PYTHON_EXE) $(LTO_FLOW_DIR)/floorplan.py --netlist $(LTO_RESULTS)/1_2_yosys.v \
	  --platform $(FLOW_HOME)/platforms/asap7 --out $(dir $@) --box $(LTO_FROZEN_BOX)

floorplan: netlist
	if [ -f $(LTO_RESULTS)/2_1_floorplan.odb ] && [ $(LTO_OUTLINE) -nt $(LTO_RESULTS)/2_1_floorplan.odb ]; then \
	  $(ORFS) clean_floorplan; fi
	$(ORFS) floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: floorplan
	$(ORFS) place

# ----------------------------------------------------------------------------
# Clock tree, route and final database
# ----------------------------------------------------------------------------

.PHONY: cts route final

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(LTO_TOP_DIR)/Makefile tree-placed

route: cts
	$(ORFS_AT) NUM_CORES=$(LTO_ROUTE_CORES) route

final: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# ECO round on the routed database
# ----------------------------------------------------------------------------

# One round repairs 6_final of the base run, and its result is finished as
# the flow variant 'eco', which sign-off and the hand-off read. The func
# session mends clock-pin slew, trims the tree's latencies, repairs slew,
# hold and setup; the shift session repairs shift-mode hold at SS, TT and
# FF on its result; a third session routes. Each mode is timed with
# sign-off's own constraints and the routed parasitics, and the shift
# session reads estimates for the nets that func mode changed over them.
#
# Setup is repaired by sizing alone (size and threshold voltage), so that
# every net keeps its routed parasitics: in r11 a pin swap read 23 ps better
# in its session than once routed. The route keeps the guides and destroys
# every wire: routing only the changed nets stopped on DRT-1231 in r12 (38
# minutes in, at the D pin of an untouched flip-flop) as r10's round had
# twice.
LTO_ECO_DIR                = $(LTO_BUILD)/results/asap7/lto/eco
LTO_ECO_SPEF              ?= $(LTO_RESULTS)/6_final.spef
LTO_ECO_CORNERS           ?= slow typical fast
LTO_ECO_HOLD_MARGIN       ?= 10
LTO_ECO_HOLD_MARGIN_CLOCK ?= 40
LTO_ECO_PORT_HOLD_MARGIN  ?= 35
LTO_ECO_SETUP_MARGIN      ?= 20
LTO_ECO_SETUP_MOVES       ?= size
LTO_ECO_SLEW_MARGIN       ?= 15
LTO_ECO_CLOCK_SLEW        ?= 60
LTO_ECO_HOLD_CELL         ?= BUFx2_ASAP7_75t_R
LTO_ECO_HOLD_ROUNDS       ?= 8
LTO_ECO_PORT_FANOUT       ?= 20
LTO_ECO_REROUTE           ?= all

# repair_design reads no wires: on r12's base it put 120 buffers on nets
# where eco_mend_slew, which acts on what the timer reads, cleared all 149
# slew misses with 31 larger drivers and 10 buffers. One of its buffers left
# a func hold path that its session read at +10 ps 17.7 ps short at FF once
# the buffer's nets had wires.
LTO_ECO_DESIGN_REPAIR     ?= 0

# Clock trim: the spread each clock is brought toward at SS and FF, the
# moves it may make, the TT slew its moves may leave at a register, and how
# far below its start a move may take the worst setup slack at SS, its total
# and the worst hold slack (ps)
LTO_ECO_CLOCK_TRIM        ?= 1
LTO_ECO_CLOCK_TRIM_AIM    ?= 65
LTO_ECO_CLOCK_TRIM_MOVES  ?= 40
LTO_ECO_CLOCK_TRIM_SLEW   ?= 55
LTO_ECO_CLOCK_TRIM_WNS    ?= 5
LTO_ECO_CLOCK_TRIM_TNS    ?= 50
LTO_ECO_CLOCK_TRIM_HOLD   ?= 20

# The moves are one budget that core_clk, dsp_clk and reg_clk draw on in
# turn (shared), or each clock's own (clock). In r14 core_clk took 39 of the
# 40 shared moves and dsp_clk's wclk of u_capture.u_bank_0 was never tried.
LTO_ECO_CLOCK_TRIM_BUDGET ?= clock

LTO_ECO_SETTINGS = LTO_ECO_HOLD_MARGIN=$(LTO_ECO_HOLD_MARGIN) LTO_ECO_HOLD_MARGIN_CLOCK=$(LTO_ECO_HOLD_MARGIN_CLOCK) \
  LTO_ECO_SETUP_MARGIN=$(LTO_ECO_SETUP_MARGIN) LTO_ECO_SETUP_MOVES=$(LTO_ECO_SETUP_MOVES) \
  LTO_ECO_CLOCK_SLEW=$(LTO_ECO_CLOCK_SLEW) LTO_ECO_REROUTE=$(LTO_ECO_REROUTE) \
  LTO_ECO_DESIGN_REPAIR=$(LTO_ECO_DESIGN_REPAIR) LTO_ECO_CLOCK_TRIM=$(LTO_ECO_CLOCK_TRIM) \
  LTO_ECO_CLOCK_TRIM_AIM=$(LTO_ECO_CLOCK_TRIM_AIM) LTO_ECO_CLOCK_TRIM_MOVES=$(LTO_ECO_CLOCK_TRIM_MOVES) \
  LTO_ECO_CLOCK_TRIM_SLEW=$(LTO_ECO_CLOCK_TRIM_SLEW) LTO_ECO_CLOCK_TRIM_WNS=$(LTO_ECO_CLOCK_TRIM_WNS) \
  LTO_ECO_CLOCK_TRIM_TNS=$(LTO_ECO_CLOCK_TRIM_TNS) LTO_ECO_CLOCK_TRIM_HOLD=$(LTO_ECO_CLOCK_TRIM_HOLD) \
  LTO_ECO_CLOCK_TRIM_BUDGET=$(LTO_ECO_CLOCK_TRIM_BUDGET)

# One session of the round: $(call lto_eco_run,INPUT,THREADS,SPEF)
lto_eco_run = $(ORFS_AT) NUM_CORES=$(2) FLOW_VARIANT=eco run RUN_SCRIPT=$(LTO_FLOW_DIR)/eco.tcl \
  LTO_RESULTS=$(LTO_RESULTS) LTO_ECO_DIR=$(LTO_ECO_DIR) LTO_ECO_INPUT=$(1) LTO_ECO_TAG=eco LTO_ECO_SPEF=$(3) \
  LTO_ECO_FUNC_SDC=$(LTO_TOP_DIR)/constraints/func.sdc LTO_ECO_SHIFT_SDC=$(LTO_TOP_DIR)/constraints/shift.sdc \
  LTO_ECO_CAPTURE_SDC=$(LTO_TOP_DIR)/constraints/capture.sdc \
  LTO_ECO_CORNERS='$(LTO_ECO_CORNERS)' LTO_ECO_PORT_HOLD_MARGIN=$(LTO_ECO_PORT_HOLD_MARGIN) \
  LTO_ECO_SLEW_MARGIN=$(LTO_ECO_SLEW_MARGIN) LTO_ECO_HOLD_CELL=$(LTO_ECO_HOLD_CELL) \
  LTO_ECO_HOLD_ROUNDS=$(LTO_ECO_HOLD_ROUNDS) LTO_ECO_PORT_FANOUT=$(LTO_ECO_PORT_FANOUT) $(LTO_ECO_SETTINGS)

.PHONY: eco eco-shift eco-func eco-route eco-finish eco-close eco-report

eco: eco-func eco-shift eco-route eco-finish eco-close

eco-func:
	test -f $(LTO_RESULTS)/6_final.odb
	test -f $(LTO_ECO_SPEF)
	$(call lto_eco_run,$(LTO_RESULTS)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_ECO_SPEF)) LTO_ECO_STEP=func RUN_LOG_NAME_STEM=6_eco_func

eco-shift:
	$(call lto_eco_run,$(LTO_RESULTS)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_ECO_SPEF)) LTO_ECO_STEP=shift RUN_LOG_NAME_STEM=6_eco_shift

# From guides with every wire destroyed the route takes as long as the base
# route (73.9 and 77.4 min at 12 threads in r11 and r12), and it peaked at
# 33 GB at 8 threads.
eco-route:
	$(call lto_eco_run,$(LTO_RESULTS)/6_final.odb,$(LTO_ROUTE_CORES),$(LTO_ECO_SPEF)) LTO_ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route

eco-finish:
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Closing step on the round's routed result, finished as the variant
# 'close': the last setup and slew misses are mended by threshold-voltage
# swaps, which keep every wire, so nothing is routed again. In r14 the
# round's sessions read setup +20.1 ps at SS and sign-off -7.3 ps once
# routed, with one pin 2.8 ps over the slew limit. Scheduled sinks are put
# back toward their plan the same way (flow/eco_sink.tcl), because the
# round's route moved the lane 2 vector memory 15 ps from where the trim
# had timed it in r18. Shift and capture then check hold on every swap.
LTO_CLOSE_DIR = $(LTO_BUILD)/results/asap7/lto/close
lto_close_run = $(call lto_eco_run,$(LTO_ECO_DIR)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_ECO_DIR)/6_final.spef) \
  FLOW_VARIANT=close LTO_ECO_DIR=$(LTO_CLOSE_DIR) LTO_ECO_CLOSE_SPEF=$(LTO_ECO_DIR)/6_final.spef

eco-close:
	test -f $(LTO_ECO_DIR)/6_final.spef
	mkdir -p $(LTO_CLOSE_DIR)
	cp $(LTO_ECO_DIR)/6_1_fill.sdc $(LTO_CLOSE_DIR)/6_1_fill.sdc
	$(lto_close_run) LTO_ECO_STEP=close-func RUN_LOG_NAME_STEM=6_close_func
	$(lto_close_run) LTO_ECO_STEP=close-shift RUN_LOG_NAME_STEM=6_close_shift
	$(lto_close_run) LTO_ECO_STEP=close-capture RUN_LOG_NAME_STEM=6_close_capture
	$(ORFS) FLOW_VARIANT=close do-6_report do-gds

# Slack of one mode on a routed database, e.g. the base run's before the
# round: LTO_ECO_ODB=.../base/6_final.odb LTO_ECO_MODE=shift. The round's
# own result is read with its own parasitics, and its hold is set beside
# what the round's session read.
LTO_ECO_ODB         ?= $(LTO_ECO_DIR)/6_final.odb
LTO_ECO_MODE        ?= func
LTO_ECO_REPORT_SPEF ?= $(if $(filter $(LTO_RESULTS)/%,$(LTO_ECO_ODB)),$(LTO_ECO_SPEF),$(dir $(LTO_ECO_ODB))6_final.spef)

eco-report:
	$(call lto_eco_run,$(LTO_ECO_ODB),$(LTO_STAGE_CORES),$(LTO_ECO_REPORT_SPEF)) LTO_ECO_STEP=report \
	  LTO_ECO_ODB=$(LTO_ECO_ODB) LTO_ECO_MODE=$(LTO_ECO_MODE) RUN_LOG_NAME_STEM=6_eco_report_$(LTO_ECO_MODE)

# The count per unit (cells) is left out of CI for time: it synthesizes again.
flow-ci: place check-floorplan

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------

LTO_CHECK_SDC ?= $(LTO_TOP_DIR)/constraints/func.sdc
LTO_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
  $(foreach m,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
LTO_CHECK = $(PYTHON_EXE) $(LTO_TOP_DIR)/scripts/check_floorplan.py \
  --floorplan $(LTO_RESULTS)/2_floorplan.odb --placed $(LTO_RESULTS)/3_place.odb \
  --outline $(LTO_OUTLINE) --settings $(LTO_FLOW_DIR)/config.mk \
  --sdc $(LTO_CHECK_SDC) --libs $(LTO_CHECK_LIBS)

check-floorplan:
	cd $(LTO_TOP_DIR) && $(LTO_CHECK)

# Each bad case must fail with the message in its .expect file
check-floorplan-selftest:
	@cd $(LTO_TOP_DIR) && for case in tests/cases/floorplan_bad/*.args; do \
	  expect="$$(cat $${case%.args}.expect)"; \
	  if $(LTO_CHECK) $$(cat $$case) > $(LTO_BUILD)/selftest.log 2>&1; then \
	    echo "selftest: $$case passed the check"; exit 1; fi; \
	  if ! grep -qF "$$expect" $(LTO_BUILD)/selftest.log; then \
	    cat $(LTO_BUILD)/selftest.log; echo "selftest: $$case failed without '$$expect'"; exit 1; fi; \
	  echo "selftest: $$case caught ($$expect)"; \
	done

# ----------------------------------------------------------------------------
# Scan chains and reset simulation
# ----------------------------------------------------------------------------

# The chains are stitched in the global placement step (POST_GLOBAL_PLACE_TCL).
# LTO_SCAN_ODB can name the final database once it exists.
LTO_SCAN_CHAINS = $(LTO_BUILD)/reports/scan_chains.txt
LTO_SCAN_ODB   ?= $(LTO_RESULTS)/3_place.odb
LTO_SCAN_SIM    = $(PYTHON_EXE) $(LTO_TOP_DIR)/scripts/scan_shift_sim.py --odb $(LTO_SCAN_ODB) \
  --chains $(LTO_SCAN_CHAINS) --out $(LTO_BUILD)/scan_sim --threads $(NUM_CORES)
LTO_RESET_SIM   = $(PYTHON_EXE) $(LTO_TOP_DIR)/scripts/reset_x_sim.py --out $(LTO_BUILD)/reset_x

# Netlist of the final database, written beside it by the report step
LTO_RESET_NETLIST  ?= $(LTO_FINAL_ODB:.odb=.v)
LTO_RESET_SIM_FINAL = $(PYTHON_EXE) $(LTO_TOP_DIR)/scripts/reset_x_sim.py --netlist $(LTO_RESET_NETLIST)

.PHONY: scan-stitch scan-sim scan-sim-selftest reset-x-sim reset-x-selftest
.PHONY: reset-x-netlist reset-x-sim-final reset-x-selftest-final

scan-stitch: floorplan
	$(ORFS) $(LTO_RESULTS)/3_3_place_gp.odb
	cat $(LTO_SCAN_CHAINS)

scan-sim: $(LTO_SCAN_ODB) $(LTO_SCAN_CHAINS)
	$(LTO_SCAN_SIM)

# One flip-flop is bypassed in a copy of the netlist, so its chain is one
# short. In another copy one scan_out gate has test_mode tied high.
scan-sim-selftest: $(LTO_SCAN_ODB) $(LTO_SCAN_CHAINS)
	@mkdir -p $(LTO_BUILD)/scan_sim
	@if $(LTO_SCAN_SIM) --break-link bypass > $(LTO_BUILD)/scan_sim/selftest.log 2>&1; then \
	  cat $(LTO_BUILD)/scan_sim/selftest.log; echo "selftest: the shortened chain passed"; exit 1; fi
	@grep "fails\|bypass at" $(LTO_BUILD)/scan_sim/selftest.log
	@grep -q "flops expected, [0-9]* found" $(LTO_BUILD)/scan_sim/selftest.log || \
	  { cat $(LTO_BUILD)/scan_sim/selftest.log; echo "selftest: failed without finding the short chain"; exit 1; }
	@echo "selftest: shortened chain caught"
	@if $(LTO_SCAN_SIM) --break-link ungate > $(LTO_BUILD)/scan_sim/selftest_gate.log 2>&1; then \
	  cat $(LTO_BUILD)/scan_sim/selftest_gate.log; echo "selftest: the open gate passed"; exit 1; fi
	@grep "ungate at\|with test_mode low" $(LTO_BUILD)/scan_sim/selftest_gate.log
	@grep -q "scan_out is [01]* with test_mode low" $(LTO_BUILD)/scan_sim/selftest_gate.log || \
	  { cat $(LTO_BUILD)/scan_sim/selftest_gate.log; echo "selftest: failed without finding the open gate"; exit 1; }
	@echo "selftest: open scan_out gate caught"

reset-x-sim:
	$(LTO_RESET_SIM)

# core_rst_n is never asserted, so the core domain keeps its unknown state
reset-x-selftest:
	@mkdir -p $(LTO_BUILD)/reset_x
	@if $(LTO_RESET_SIM) --skip-reset core > $(LTO_BUILD)/reset_x/selftest.log 2>&1; then \
	  cat $(LTO_BUILD)/reset_x/selftest.log; echo "selftest: the run without core reset passed"; exit 1; fi
	@grep -q "reset_x: FAIL ([0-9]* findings)" $(LTO_BUILD)/reset_x/selftest.log || \
	  { cat $(LTO_BUILD)/reset_x/selftest.log; echo "selftest: failed for another reason"; exit 1; }
	@tail -3 $(LTO_BUILD)/reset_x/selftest.log
	@echo "selftest: unknown outputs caught without core reset"

# A netlist older than the database beside it is stale
reset-x-netlist:
	@test -f "$(LTO_RESET_NETLIST)" || { echo "reset_x: FAIL (no netlist at '$(LTO_RESET_NETLIST)')"; exit 1; }
	@test ! "$(LTO_RESET_NETLIST:.v=.odb)" -nt "$(LTO_RESET_NETLIST)" || \
	  { echo "reset_x: FAIL ($(LTO_RESET_NETLIST) is older than its database)"; exit 1; }

reset-x-sim-final: reset-x-netlist
	$(LTO_RESET_SIM_FINAL) --out $(LTO_BUILD)/reset_x_final

# core_rst_n is never asserted on the final netlist. The match names the
# functional outputs, so a finding at scan_out alone cannot pass the selftest.
reset-x-selftest-final: reset-x-netlist
	@mkdir -p $(LTO_BUILD)/reset_x_final_selftest
	@if $(LTO_RESET_SIM_FINAL) --out $(LTO_BUILD)/reset_x_final_selftest --skip-reset core \
	  > $(LTO_BUILD)/reset_x_final_selftest/selftest.log 2>&1; then \
	  cat $(LTO_BUILD)/reset_x_final_selftest/selftest.log; echo "selftest: the run without core reset passed"; exit 1; fi
	@grep -q "reset_x: FAIL ([0-9]* findings)" $(LTO_BUILD)/reset_x_final_selftest/selftest.log || \
	  { cat $(LTO_BUILD)/reset_x_final_selftest/selftest.log; echo "selftest: failed for another reason"; exit 1; }
	@grep -q "ns \(cap_ready\|tap_valid\|tap_data\|reg_ack\|reg_rdata\|reg_irq\) \|no reg_ack" \
	  $(LTO_BUILD)/reset_x_final_selftest/selftest.log || \
	  { cat $(LTO_BUILD)/reset_x_final_selftest/selftest.log; echo "selftest: no unknown functional output"; exit 1; }
	@tail -3 $(LTO_BUILD)/reset_x_final_selftest/selftest.log
	@echo "selftest: unknown outputs caught without core reset on the final netlist"
