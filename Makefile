# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the lto block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON_EXE ?= python3
NUM_CORES  ?= 8

CONFIG     := signoff/lto.toml
SO_OUT     := build/signoff

include flow/flow.mk

# Sign-off, the project's checks and the hand-off views read the signed
# database: the closing step of the ECO round, which follows the round's route.
LTO_SIGNED        = $(LTO_CLOSE_DIR)
SIGNOFF_CONFIG    = $(CONFIG)
LTO_SIGNED_CHAINS = $(LTO_SCAN_CHAINS)

LTO_FINAL_ODB  = $(LTO_SIGNED)/6_final.odb
LTO_FINAL_SPEF = $(LTO_SIGNED)/6_final.spef
HANDOFF_ODB    = $(LTO_SIGNED)/6_final.odb
HANDOFF_SPEF   = $(LTO_SIGNED)/6_final.spef
HANDOFF_GDS    = $(LTO_SIGNED)/6_final.gds

include flow/checks.mk
include flow/handoff.mk

.PHONY: all ci cases check-model docs bench function mutants early picture clean

all: bench place

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

check-model:
	python3 tests/model/test_model.py

docs:
	for f in doc/*.rst; do \
	  python3 -c "import docutils.core,sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2})" $$f || exit 1; \
	done

# ----------------------------------------------------------------------------
# Function: testbench and mutants on the RTL
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SO_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SO_OUT)/function

mutants:
	signoff run $(CONFIG) --only mutants,coverage -j $(NUM_CORES) --out $(SO_OUT)/mutants

# ----------------------------------------------------------------------------
# Constraints on the placed database
# ----------------------------------------------------------------------------

early:
	signoff run $(CONFIG) --early $(LTO_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(SO_OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-model docs function reset-x-sim reset-x-selftest \
  flow-ci check-floorplan-selftest scan-sim scan-sim-selftest layout-checks-selftest early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block is rebuilt to GDS and repaired by the ECO round, then the
# sign-off command, the project's checks and the hand-off views run side by
# side, each with a log of its own under build/signoff/steps. Every step runs
# even when another fails, and the target fails, naming each failed step,
# unless each passed and the verdict is SIGNOFF PASS (an OPEN verdict, with
# every miss on the pending list, still fails). signoff-steps runs them alone
# on the databases that are there.
#
# Threads side by side stay within 15: 8 for the sign-off run, 2 for the
# checks (one tree session at a time, and the scan simulation) and 4 for the
# views. The two tree measurements that the checks and the views share are
# made first, beside the sign-off run, so that both never write them at once.
SIGNOFF_LOG            = $(SO_OUT)/signoff.log
SIGNOFF_JOBS          ?= 8
SIGNOFF_CHECK_THREADS ?= 2
SIGNOFF_VIEW_THREADS  ?= 4
STEP_LOGS              = $(SO_OUT)/steps
SIGNOFF_CHECKS         = layout-checks scan-sim-final reset-x-sim reset-x-sim-final reset-x-selftest-final

# $(call lto_step,TARGET,SETTINGS): one step into its own log and status file
lto_step = { $(MAKE) --no-print-directory $(2) $(1) > $(STEP_LOGS)/$(1).log 2>&1; \
  echo $$? > $(STEP_LOGS)/$(1).status; }

.PHONY: signoff signoff-steps signoff-run tree-measure scan-sim-final

signoff: final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p $(STEP_LOGS); rm -f $(STEP_LOGS)/*.log $(STEP_LOGS)/*.status
	@$(call lto_step,signoff-run) & \
	$(call lto_step,tree-measure,-j2 LTO_TREE_THREADS=$(SIGNOFF_CHECK_THREADS)); \
	{ for step in $(SIGNOFF_CHECKS); do \
	    $(call lto_step,$$step,NUM_CORES=$(SIGNOFF_CHECK_THREADS) LTO_TREE_THREADS=$(SIGNOFF_CHECK_THREADS)); done; } & \
	$(call lto_step,handoff,HANDOFF_THREADS=$(SIGNOFF_VIEW_THREADS) LTO_TREE_THREADS=$(SIGNOFF_VIEW_THREADS)) & \
	wait; failed=""; \
	for step in signoff-run tree-measure $(SIGNOFF_CHECKS) handoff; do \
	  status=$$(cat $(STEP_LOGS)/$$step.status 2>/dev/null || echo missing); \
	  echo "$$step: $$( [ "$$status" = 0 ] && echo passed || echo "FAIL (status $$status, log $(STEP_LOGS)/$$step.log)")"; \
	  [ "$$status" = 0 ] || { tail -5 $(STEP_LOGS)/$$step.log; failed="$$failed $$step"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

tree-measure: $(LTO_CHECKS)/func_ss.json $(LTO_CHECKS)/func_ff.json

# SIGNOFF_FLAGS=--release runs the steps with the release bars
SIGNOFF_FLAGS ?=

signoff-run:
	@mkdir -p $(SO_OUT)
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SO_OUT)/full 2>&1 | tee $(SIGNOFF_LOG)
	tail -1 $(SIGNOFF_LOG) | grep -q "^SIGNOFF PASS" || { echo "signoff-run: verdict is not SIGNOFF PASS"; exit 1; }

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim LTO_SCAN_ODB=$(LTO_FINAL_ODB) LTO_SCAN_CHAINS=$(LTO_SIGNED_CHAINS)

picture:
	$(PYTHON_EXE) scripts/layout_picture.py --odb $(LTO_RESULTS)/3_place.odb --out build/lto_place.png

clean:
	rm -rf build/flow build/signoff
