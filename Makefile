# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the lto block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON_EXE ?= python3
NUM_CORES  ?= 8

CONFIG     := signoff/lto.toml
SO_OUT     := build/signoff

include flow/flow.mk

# Sign-off, the project's checks and the hand-off views read the database of
# the second ECO round, which repairs the first round's routed result.
LTO_SIGNED     = $(LTO_ECO2_DIR)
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

ci: check-model docs function reset-x-sim reset-x-selftest flow-ci check-floorplan-selftest scan-sim scan-sim-selftest \
  layout-checks-selftest early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block is rebuilt to GDS and repaired by the two ECO rounds, then the
# sign-off command and the project's own checks run one after another. Every
# step runs even when an earlier one fails, and the target fails unless each
# passed and the verdict is SIGNOFF PASS (an OPEN verdict, with every miss on
# the pending list, still fails). signoff-steps runs the checks alone on the
# databases that are there.
SIGNOFF_LOG = $(SO_OUT)/signoff.log
SIGNOFF_STEPS = layout-checks scan-sim-final reset-x-sim reset-x-sim-final reset-x-selftest-final handoff

.PHONY: signoff signoff-steps signoff-run scan-sim-final

signoff: final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p $(SO_OUT); failed=""; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff-run"; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run:
	@mkdir -p $(SO_OUT)
	set -o pipefail; signoff run $(CONFIG) -j $(NUM_CORES) --out $(SO_OUT)/full 2>&1 | tee $(SIGNOFF_LOG)
	tail -1 $(SIGNOFF_LOG) | grep -q "^SIGNOFF PASS" || { echo "signoff-run: verdict is not SIGNOFF PASS"; exit 1; }

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim LTO_SCAN_ODB=$(LTO_FINAL_ODB)

picture:
	$(PYTHON_EXE) scripts/layout_picture.py --odb $(LTO_RESULTS)/3_place.odb --out build/lto_place.png

clean:
	rm -rf build/flow build/signoff
