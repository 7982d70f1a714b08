# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the lto block
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(LTO_BUILD)/handoff
HANDOFF_WORK    ?= $(LTO_BUILD)/handoff_work
HANDOFF_SCRIPTS  = $(LTO_TOP_DIR)/scripts/handoff

# HANDOFF_SPEF = estimate takes placement parasitics, for a database that is
# not routed yet. Such a run writes no SPEF view, so 'handoff' fails.
HANDOFF_ODB  ?= $(LTO_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(LTO_RESULTS)/6_final.spef
HANDOFF_GDS  ?= $(LTO_RESULTS)/6_final.gds
HANDOFF_SKEW ?= $(LTO_SKEW_VIEW)

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS FF

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MACROS  = fakeregfile_128x64 fakeram7_128x64 fakeram_256x128

# Every threshold voltage is read, so that a change of the flow's list can't
# leave cells untimed. The file names are the platform's, which also skips
# the second SIMPLE_RVT_FF view (250407) that duplicates its cells.
handoff_libs = \
  $(foreach vt,LVT RVT SLVT, \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_LIB_DIR)/$(macro).lib)

HANDOFF_VIEWS = \
  $(HANDOFF_DIR)/lto.gds \
  $(HANDOFF_DIR)/lto.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lto_$(corner).lib) \
  $(HANDOFF_DIR)/lto.v \
  $(HANDOFF_DIR)/lto_pg.v \
  $(HANDOFF_DIR)/lto.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lto_$(mode).sdc) \
  $(HANDOFF_DIR)/$(notdir $(HANDOFF_SKEW))

# Inputs of every session that times the block
HANDOFF_TIMED = $(HANDOFF_ODB) $(filter-out estimate,$(HANDOFF_SPEF)) $(HANDOFF_SCRIPTS)/load.tcl

# openroad or sta on a script, logged under the work folder:
# $(call handoff_run,TOOL,SCRIPT,LOG,ENVIRONMENT)
handoff_run = \
  mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) && set -o pipefail && \
  env $(4) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
    LTO_TOP_DIR=$(LTO_TOP_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(1) -no_init -no_splash -exit -threads $(NUM_CORES) $(HANDOFF_SCRIPTS)/$(2) \
    2>&1 | tee $(HANDOFF_WORK)/$(3).log

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-skew handoff-manifest handoff-inputs

handoff: handoff-manifest

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# An empty HANDOFF_SPEF would silently time without wires.
handoff-inputs:
	@test -n "$(strip $(HANDOFF_SPEF))" || { echo "handoff: HANDOFF_SPEF is empty (name a SPEF, or 'estimate')"; exit 1; }
	@for file in $(HANDOFF_ODB) $(filter-out estimate,$(HANDOFF_SPEF)); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# ----------------------------------------------------------------------------
# Layout: GDS and LEF abstract
# ----------------------------------------------------------------------------

handoff-gds: $(HANDOFF_DIR)/lto.gds

$(HANDOFF_DIR)/lto.gds: $(HANDOFF_GDS)
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

handoff-lef: $(HANDOFF_DIR)/lto.lef

$(HANDOFF_DIR)/lto.lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl | handoff-inputs
	$(call handoff_run,openroad,abstract.tcl,abstract,HANDOFF_OUT=$@.part)
	grep -q "^MACRO lto$$" $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

handoff-netlist: $(HANDOFF_DIR)/lto.v $(HANDOFF_DIR)/lto_pg.v

$(HANDOFF_DIR)/lto.v $(HANDOFF_DIR)/lto_pg.v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl | handoff-inputs
	$(call handoff_run,openroad,netlist.tcl,netlist,HANDOFF_OUT=$(HANDOFF_DIR)/lto.v.part HANDOFF_OUT_PG=$(HANDOFF_DIR)/lto_pg.v.part)
	mv $(HANDOFF_DIR)/lto.v.part $(HANDOFF_DIR)/lto.v
	mv $(HANDOFF_DIR)/lto_pg.v.part $(HANDOFF_DIR)/lto_pg.v

handoff-spef: $(HANDOFF_DIR)/lto.spef

$(HANDOFF_DIR)/lto.spef: $(filter-out estimate,$(HANDOFF_SPEF)) | handoff-inputs
	@test "$(HANDOFF_SPEF)" != estimate || { echo "handoff: parasitics are estimated, so there is no SPEF to hand off"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Timing: Liberty models and constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written from a copy of func.sdc without set_driving_cell
# (continued lines included).
$(HANDOFF_WORK)/func_undriven.sdc: $(LTO_TOP_DIR)/constraints/func.sdc
	mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{' -e ':join' -e '/\\$$/{' -e 'N' -e 'b join' -e '}' -e 'd' -e '}' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

handoff-lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lto_$(corner).lib)

# One corner a session: with both loaded, the fast model gets the slow
# clock-to-output.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lto_$(corner).lib): $(HANDOFF_DIR)/lto_%.lib: \
    $(HANDOFF_TIMED) $(HANDOFF_WORK)/func_undriven.sdc $(HANDOFF_SCRIPTS)/timing_model.tcl \
    $(HANDOFF_SCRIPTS)/check_lib.tcl | handoff-inputs
	$(call handoff_run,openroad,timing_model.tcl,timing_model_$*,HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SDC=$(HANDOFF_WORK)/func_undriven.sdc HANDOFF_OUT=$@.part)
	$(call handoff_run,sta,check_lib.tcl,check_lib_$*,HANDOFF_LIB=$@.part)
	mv $@.part $@

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lto_$(mode).sdc)

# Resolved at the slow corner, then read back on the hand-off netlist
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lto_$(mode).sdc): $(HANDOFF_DIR)/lto_%.sdc: \
    $(LTO_TOP_DIR)/constraints/%.sdc $(HANDOFF_TIMED) $(HANDOFF_DIR)/lto.v \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl | handoff-inputs
	$(call handoff_run,openroad,sdc.tcl,sdc_$*,HANDOFF_CORNER=SS HANDOFF_MODE=$* \
	  HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_SDC=$< HANDOFF_OUT=$@.part)
	$(call handoff_run,sta,check_sdc.tcl,check_sdc_$*,HANDOFF_LIBS="$(call handoff_libs,SS)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/lto.v HANDOFF_SDC=$@.part)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Skew schedule and manifest
# ----------------------------------------------------------------------------

handoff-skew:
	$(MAKE) skew-schedule
	@test -s $(HANDOFF_SKEW) || { echo "handoff: skew-schedule wrote no $(HANDOFF_SKEW)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	[ $(abspath $(dir $(HANDOFF_SKEW))) = $(abspath $(HANDOFF_DIR)) ] || cp $(HANDOFF_SKEW) $(HANDOFF_DIR)/

handoff-manifest: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-skew
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --database $(HANDOFF_ODB) \
	  --out $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_VIEWS)
	cat $(HANDOFF_DIR)/MANIFEST.txt
