# ----------------------------------------------------------------------------
# patch.mk  Functional ECO of release 1.4 on the release 1.3 database
# ----------------------------------------------------------------------------

# The release's RTL, testbench and flow stay as they are, so that make
# rebuilds the release 1.3 database. The change (the PASS_ERROR interrupt
# cause and the ID revision) is eco/pass_error.patch, applied to a copy of
# rtl/ and tb/ in build/eco/src. eco/design.json names that copy, and the ECO
# sign-off configuration (signoff/lto_eco.toml) reads it.

LTO_PATCH       = $(LTO_TOP_DIR)/eco/pass_error.patch
LTO_PATCH_SRC   = $(LTO_TOP_DIR)/build/eco/src
LTO_PATCH_STAGE = $(LTO_TOP_DIR)/build/eco/stage

.PHONY: eco-src eco-synth

# The copy is made in a staging folder and synchronized by content, so that
# a file's date changes only when its content does.
eco-src:
	rm -rf $(LTO_PATCH_STAGE) && mkdir -p $(LTO_PATCH_STAGE) $(LTO_PATCH_SRC)
	cp -r $(LTO_TOP_DIR)/rtl $(LTO_TOP_DIR)/tb $(LTO_PATCH_STAGE)/
	cd $(LTO_PATCH_STAGE) && patch -p1 --forward --no-backup-if-mismatch -r - < $(LTO_PATCH)
	rsync -r --checksum --delete $(LTO_PATCH_STAGE)/ $(LTO_PATCH_SRC)/
	rm -rf $(LTO_PATCH_STAGE)

# The patched copy is synthesized with the release's synthesis script and
# settings, as the flow variant patch_synth; its netlist is the ECO
# configuration's files.synth, against which equiv proves the edited database.
LTO_PATCH_SYNTH_DIR = $(LTO_BUILD)/results/asap7/lto/patch_synth
LTO_PATCH_RTL = $(addprefix $(LTO_PATCH_SRC)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(f[len("build/eco/src/"):] for f in json.load(open("$(LTO_TOP_DIR)/eco/design.json"))["files"]))'))

eco-synth: eco-src
	$(ORFS) FLOW_VARIANT=patch_synth LTO_RTL='$(LTO_PATCH_RTL)' synth

# ----------------------------------------------------------------------------
# ECO stage on the release 1.3 closed database
# ----------------------------------------------------------------------------

# patch:       netlist edit (flow/eco_patch.tcl), new cells legalized with every
#              start cell locked, hold on the edited registers in func, shift
#              and capture on estimates for the edited nets, route of the
#              changed nets, report
# patch_fix:   hold at SS, TT and FF in func, shift and capture wherever it
#              fails after that route, with a margin on the edited registers,
#              and setup at SS by sizing new cells; route of its cells, report
# patch_close: the release's closing step (threshold-voltage swaps and the
#              sink pass, guarded in func, shift and capture) on the final
#              wires, finished to GDS
#
# The route keeps every untouched wire (LTO_ECO_REROUTE=changed). Where the
# router stops on a pin without access (DRT-1231) that net is routed again
# too, and 6_eco_route_stuck.txt lists it.
LTO_PATCH_START       ?= $(LTO_CLOSE_DIR)
LTO_PATCH_CHAINS      ?= $(LTO_SCAN_CHAINS)
LTO_PATCH_DIR          = $(LTO_BUILD)/results/asap7/lto/patch
LTO_PATCH_FIX_DIR      = $(LTO_BUILD)/results/asap7/lto/patch_fix
LTO_PATCH_CLOSE_DIR    = $(LTO_BUILD)/results/asap7/lto/patch_close
LTO_PATCH_HOLD_MARGIN ?= 10

# The router reads about 1,800 markers on r20's untouched wires (939 M1
# spacing among them, the same count in every attempt of run r22) and no
# iteration clears them, so the keep-wires route would run all 64. It stops
# after iteration 2; the sign-off deck judges the GDS.
LTO_PATCH_ROUTE_ITERATIONS ?= 2

# $(call lto_patch_run,INPUT,THREADS,SPEF,VARIANT,DIR,STEP)
lto_patch_run = $(call lto_eco_run,$(1),$(2),$(3)) FLOW_VARIANT=$(4) LTO_ECO_DIR=$(5) LTO_ECO_TAG=patch \
  LTO_ECO_REROUTE=changed LTO_PATCH_EDIT_DIR=$(LTO_PATCH_DIR) LTO_PATCH_CHAINS=$(LTO_PATCH_CHAINS) \
  LTO_PATCH_HOLD_MARGIN=$(LTO_PATCH_HOLD_MARGIN) DETAILED_ROUTE_END_ITERATION=$(LTO_PATCH_ROUTE_ITERATIONS) \
  LTO_ECO_STEP=$(6) RUN_LOG_NAME_STEM=6_$(subst -,_,$(6))

.PHONY: eco-patch eco-patch-edit eco-patch-route eco-patch-repair eco-patch-fix-route eco-patch-close

eco-patch: eco-patch-edit eco-patch-route eco-patch-repair eco-patch-fix-route eco-patch-close

eco-patch-edit:
	test -f $(LTO_PATCH_START)/6_final.odb
	test -f $(LTO_PATCH_CHAINS)
	mkdir -p $(LTO_PATCH_DIR)
	cp $(LTO_PATCH_START)/6_1_fill.sdc $(LTO_PATCH_DIR)/6_1_fill.sdc
	$(call lto_patch_run,$(LTO_PATCH_START)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_PATCH_START)/6_final.spef,patch,$(LTO_PATCH_DIR),patch-edit)
	for step in patch-estimate patch-pre-func patch-pre-shift patch-pre-capture; do \
	  $(call lto_patch_run,$(LTO_PATCH_START)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_PATCH_START)/6_final.spef,patch,$(LTO_PATCH_DIR),$$step) || exit 1; \
	done

eco-patch-route:
	$(call lto_patch_run,$(LTO_PATCH_DIR)/6_eco_placed.odb,$(LTO_ROUTE_CORES),$(LTO_PATCH_START)/6_final.spef,patch,$(LTO_PATCH_DIR),route)
	$(ORFS) FLOW_VARIANT=patch do-6_report

eco-patch-repair:
	mkdir -p $(LTO_PATCH_FIX_DIR)
	cp $(LTO_PATCH_DIR)/6_1_fill.sdc $(LTO_PATCH_FIX_DIR)/6_1_fill.sdc
	for mode in func shift capture; do \
	  $(call lto_patch_run,$(LTO_PATCH_DIR)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_PATCH_DIR)/6_final.spef,patch_fix,$(LTO_PATCH_FIX_DIR),patch-$$mode) || exit 1; \
	done

# A repair that added no cell leaves the wires as they are
eco-patch-fix-route:
	if grep -q . $(LTO_PATCH_FIX_DIR)/6_eco_placed.txt; then \
	  $(call lto_patch_run,$(LTO_PATCH_FIX_DIR)/6_eco_placed.odb,$(LTO_ROUTE_CORES),$(LTO_PATCH_DIR)/6_final.spef,patch_fix,$(LTO_PATCH_FIX_DIR),route); \
	else \
	  cp $(LTO_PATCH_FIX_DIR)/6_eco_placed.odb $(LTO_PATCH_FIX_DIR)/6_1_fill.odb; \
	fi
	$(ORFS) FLOW_VARIANT=patch_fix do-6_report

lto_patch_close_run = $(call lto_patch_run,$(LTO_PATCH_FIX_DIR)/6_final.odb,$(LTO_STAGE_CORES),$(LTO_PATCH_FIX_DIR)/6_final.spef,patch_close,$(LTO_PATCH_CLOSE_DIR),$(1)) \
  LTO_ECO_CLOSE_SPEF=$(LTO_PATCH_FIX_DIR)/6_final.spef

eco-patch-close:
	mkdir -p $(LTO_PATCH_CLOSE_DIR)
	cp $(LTO_PATCH_FIX_DIR)/6_1_fill.sdc $(LTO_PATCH_CLOSE_DIR)/6_1_fill.sdc
	$(call lto_patch_close_run,close-func)
	$(call lto_patch_close_run,close-shift)
	$(call lto_patch_close_run,close-capture)
	$(ORFS) FLOW_VARIANT=patch_close do-6_report do-gds

# ----------------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------------

LTO_ECO_CONFIG = signoff/lto_eco.toml

.PHONY: eco-bench eco-function

eco-bench: eco-src
	signoff run $(LTO_ECO_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/eco_bench

eco-function: eco-src
	signoff run $(LTO_ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/eco_function

# ----------------------------------------------------------------------------
# Four-state reset simulation of the patched copy
# ----------------------------------------------------------------------------

# The reset bench expects the release 1.3 ID, so the patched copy is run
# with the revision 02 value.
LTO_PATCH_ID      = 4C544F02
LTO_PATCH_RESET_X = $(LTO_BUILD)/reset_x_eco
LTO_RESET_SIM_ECO = $(PYTHON_EXE) $(LTO_TOP_DIR)/scripts/reset_x_sim.py --design eco/design.json \
                    --id $(LTO_PATCH_ID)

.PHONY: eco-reset-x-sim eco-reset-x-selftest

eco-reset-x-sim: eco-src
	$(LTO_RESET_SIM_ECO) --out $(LTO_PATCH_RESET_X)

# core_rst_n is never asserted, so the core domain keeps its unknown state
eco-reset-x-selftest: eco-src
	@mkdir -p $(LTO_PATCH_RESET_X)/selftest
	@if $(LTO_RESET_SIM_ECO) --out $(LTO_PATCH_RESET_X)/selftest --skip-reset core \
	  > $(LTO_PATCH_RESET_X)/selftest/selftest.log 2>&1; then \
	  cat $(LTO_PATCH_RESET_X)/selftest/selftest.log; echo "selftest: the run without core reset passed"; exit 1; fi
	@grep -q "reset_x: FAIL ([0-9]* findings)" $(LTO_PATCH_RESET_X)/selftest/selftest.log || \
	  { cat $(LTO_PATCH_RESET_X)/selftest/selftest.log; echo "selftest: failed for another reason"; exit 1; }
	@tail -3 $(LTO_PATCH_RESET_X)/selftest/selftest.log
	@echo "selftest: unknown outputs caught without core reset on the patched copy"
