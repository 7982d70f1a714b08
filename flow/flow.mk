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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LTO_FLOW_DIR)/config.mk \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(LTO_DONT_USE)'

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

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# ECO rounds on the routed database
# ----------------------------------------------------------------------------

# Hold and the last setup misses are repaired on 6_final of the base run and
# the result is finished as the flow variant 'eco'. Func mode is repaired
# first, in a session of its own, then shift-mode hold in another on its
# result at SS, TT and FF, and a third session routes. Each mode is timed with
# sign-off's own constraints and the routed parasitics; the shift session
# reads estimates for the nets that func mode changed over them.
#
# A second round ('eco2') repeats the three sessions on the first round's
# routed result and its parasitics. It gates scan_out with test_mode, sizes
# cells for setup without new nets or pin swaps, and leaves out repair_design
# (which reads no wires) and the clock tree, so that what its sessions read
# holds once routed. Its route keeps the guides and destroys every wire, as
# the first round's does: routing only the changed nets (LTO_ECO2_REROUTE =
# changed) stopped on DRT-1231 in its third iteration in r12, 38 minutes in,
# at the D pin of an untouched flip-flop (u_solver.pa_ecu[0]), as r10's round
# had twice. Sign-off and the hand-off read its result.
LTO_ECO_DIR               = $(LTO_BUILD)/results/asap7/lto/eco
LTO_ECO_SPEF             ?= $(LTO_RESULTS)/6_final.spef
LTO_ECO_CORNERS          ?= slow typical fast
LTO_ECO_HOLD_MARGIN      ?= 10
LTO_ECO_PORT_HOLD_MARGIN ?= 35
LTO_ECO_SETUP_MARGIN     ?= 5
LTO_ECO_SETUP_MOVES      ?= all
LTO_ECO_SLEW_MARGIN      ?= 15
LTO_ECO_CLOCK_SLEW       ?= 60
LTO_ECO_HOLD_CELL        ?= BUFx2_ASAP7_75t_R
LTO_ECO_HOLD_ROUNDS      ?= 8
LTO_ECO_PORT_FANOUT      ?= 20
LTO_ECO_REROUTE          ?= all
LTO_ECO_SCAN_GATE        ?= 0
LTO_ECO_DESIGN_REPAIR    ?= 1

LTO_ECO2_DIR              = $(LTO_BUILD)/results/asap7/lto/eco2
LTO_ECO2_SPEF            ?= $(LTO_ECO_DIR)/6_final.spef
LTO_ECO2_HOLD_MARGIN     ?= 10
LTO_ECO2_SETUP_MARGIN    ?= 20
LTO_ECO2_SETUP_MOVES     ?= size
LTO_ECO2_CLOCK_SLEW      ?= off
LTO_ECO2_REROUTE         ?= all
LTO_ECO2_SCAN_GATE       ?= 1
LTO_ECO2_DESIGN_REPAIR   ?= 0

# $(call lto_eco_run,VARIANT,DIR,INPUT,TAG,SETTINGS): one session of a round
lto_eco_run = $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(LTO_FLOW_DIR)/eco.tcl \
  LTO_RESULTS=$(LTO_RESULTS) LTO_ECO_DIR=$(2) LTO_ECO_INPUT=$(3) LTO_ECO_TAG=$(4) \
  LTO_ECO_FUNC_SDC=$(LTO_TOP_DIR)/constraints/func.sdc LTO_ECO_SHIFT_SDC=$(LTO_TOP_DIR)/constraints/shift.sdc \
  LTO_ECO_CORNERS='$(LTO_ECO_CORNERS)' LTO_ECO_PORT_HOLD_MARGIN=$(LTO_ECO_PORT_HOLD_MARGIN) \
  LTO_ECO_SLEW_MARGIN=$(LTO_ECO_SLEW_MARGIN) LTO_ECO_HOLD_CELL=$(LTO_ECO_HOLD_CELL) \
  LTO_ECO_HOLD_ROUNDS=$(LTO_ECO_HOLD_ROUNDS) LTO_ECO_PORT_FANOUT=$(LTO_ECO_PORT_FANOUT) $(5)

LTO_ECO_SETTINGS = LTO_ECO_HOLD_MARGIN=$(LTO_ECO_HOLD_MARGIN) \
  LTO_ECO_SETUP_MARGIN=$(LTO_ECO_SETUP_MARGIN) LTO_ECO_SETUP_MOVES=$(LTO_ECO_SETUP_MOVES) \
  LTO_ECO_CLOCK_SLEW=$(LTO_ECO_CLOCK_SLEW) LTO_ECO_REROUTE=$(LTO_ECO_REROUTE) LTO_ECO_SCAN_GATE=$(LTO_ECO_SCAN_GATE) \
  LTO_ECO_DESIGN_REPAIR=$(LTO_ECO_DESIGN_REPAIR)
LTO_ECO2_SETTINGS = LTO_ECO_HOLD_MARGIN=$(LTO_ECO2_HOLD_MARGIN) \
  LTO_ECO_SETUP_MARGIN=$(LTO_ECO2_SETUP_MARGIN) LTO_ECO_SETUP_MOVES=$(LTO_ECO2_SETUP_MOVES) \
  LTO_ECO_CLOCK_SLEW=$(LTO_ECO2_CLOCK_SLEW) LTO_ECO_REROUTE=$(LTO_ECO2_REROUTE) LTO_ECO_SCAN_GATE=$(LTO_ECO2_SCAN_GATE) \
  LTO_ECO_DESIGN_REPAIR=$(LTO_ECO2_DESIGN_REPAIR)

LTO_ECO_RUN  = $(call lto_eco_run,eco,$(LTO_ECO_DIR),$(LTO_RESULTS)/6_final.odb,eco,$(LTO_ECO_SETTINGS) LTO_ECO_SPEF=$(LTO_ECO_SPEF))
LTO_ECO2_RUN = $(call lto_eco_run,eco2,$(LTO_ECO2_DIR),$(LTO_ECO_DIR)/6_final.odb,eco2,$(LTO_ECO2_SETTINGS) LTO_ECO_SPEF=$(LTO_ECO2_SPEF))

.PHONY: eco eco-shift eco-func eco-route eco-finish eco-report
.PHONY: eco2 eco2-shift eco2-func eco2-route eco2-finish eco2-report

eco: eco-func eco-shift eco-route eco-finish

eco-func:
	test -f $(LTO_RESULTS)/6_final.odb
	$(LTO_ECO_RUN) LTO_ECO_STEP=func RUN_LOG_NAME_STEM=6_eco_func

eco-shift:
	$(LTO_ECO_RUN) LTO_ECO_STEP=shift RUN_LOG_NAME_STEM=6_eco_shift

# The first round's route starts from guides with every wire destroyed, as
# long as the base route (1 h 57 min at 8 threads in r11), so it has a thread
# count of its own. It peaked at 33 GB at 8 threads.
LTO_ECO_ROUTE_CORES ?= 12

eco-route:
	$(LTO_ECO_RUN) LTO_ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route NUM_CORES=$(LTO_ECO_ROUTE_CORES)

eco-finish:
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco2: eco2-func eco2-shift eco2-route eco2-finish

eco2-func:
	test -f $(LTO_ECO_DIR)/6_final.odb
	test -f $(LTO_ECO2_SPEF)
	$(LTO_ECO2_RUN) LTO_ECO_STEP=func RUN_LOG_NAME_STEM=6_eco_func

eco2-shift:
	$(LTO_ECO2_RUN) LTO_ECO_STEP=shift RUN_LOG_NAME_STEM=6_eco_shift

eco2-route:
	$(LTO_ECO2_RUN) LTO_ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route NUM_CORES=$(LTO_ECO_ROUTE_CORES)

eco2-finish:
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

# Slack of one mode on a routed database, e.g. the base run's before the
# rounds: LTO_ECO_ODB=.../base/6_final.odb LTO_ECO_MODE=shift. A round's
# own result is read with its own parasitics.
LTO_ECO_ODB         ?= $(LTO_ECO2_DIR)/6_final.odb
LTO_ECO_MODE        ?= func
LTO_ECO_REPORT_SPEF ?= $(if $(filter $(LTO_RESULTS)/%,$(LTO_ECO_ODB)),$(LTO_ECO_SPEF),$(dir $(LTO_ECO_ODB))6_final.spef)

eco-report:
	$(call lto_eco_run,eco,$(LTO_ECO_DIR),$(LTO_ECO_ODB),eco,$(LTO_ECO_SETTINGS)) LTO_ECO_STEP=report \
	  LTO_ECO_ODB=$(LTO_ECO_ODB) LTO_ECO_MODE=$(LTO_ECO_MODE) \
	  LTO_ECO_SPEF=$(LTO_ECO_REPORT_SPEF) RUN_LOG_NAME_STEM=6_eco_report_$(LTO_ECO_MODE)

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
