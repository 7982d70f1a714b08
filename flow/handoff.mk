# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the lto block
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(LTO_BUILD)/handoff
HANDOFF_WORK    ?= $(LTO_BUILD)/handoff_work
HANDOFF_SCRIPTS  = $(LTO_TOP_DIR)/scripts/handoff
HANDOFF_READ     = $(HANDOFF_WORK)/read_back

# HANDOFF_SPEF = estimate takes placement parasitics, for a database that is
# not routed yet. Such a run writes no SPEF view, so 'handoff' fails.
HANDOFF_ODB  ?= $(LTO_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(LTO_RESULTS)/6_final.spef
HANDOFF_GDS  ?= $(LTO_RESULTS)/6_final.gds
HANDOFF_SKEW ?= $(LTO_SKEW_VIEW)
HANDOFF_SKEW_PATHS ?= $(LTO_SKEW_PATHS)

# The kit has one set of extraction rules, so every corner reads the same
# parasitics unless a corner's own SPEF is named.
HANDOFF_SPEF_SS ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_TT ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_FF ?= $(HANDOFF_SPEF)

# TT can be added for a read-back against sign-off's typical corner.
HANDOFF_MODES    = func shift capture
HANDOFF_CORNERS ?= SS FF
HANDOFF_MODELS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_PLATFORM   = $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR    = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_LIB_MENDED = $(HANDOFF_WORK)/liberty
HANDOFF_MACROS     = fakeregfile_128x64 fakeram7_128x64 fakeram_256x128

# Every threshold voltage is read, so that a change of the flow's list can't
# leave cells untimed. The file names are the platform's, which also skips
# the second SIMPLE_RVT_FF view (250407) that duplicates its cells. The
# sequential views are the mended copies below.
handoff_libs = \
  $(foreach vt,LVT RVT SLVT, \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_MENDED)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_LIB_DIR)/$(macro).lib)
handoff_mended = $(filter $(HANDOFF_LIB_MENDED)/%,$(call handoff_libs,$(1)))

HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)

HANDOFF_VIEWS = \
  $(HANDOFF_DIR)/lto.gds \
  $(HANDOFF_DIR)/lto.lef \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lto_$(model).lib) \
  $(HANDOFF_DIR)/lto.v \
  $(HANDOFF_DIR)/lto_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lto_$(corner).spef) \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lto_$(model).sdc) \
  $(HANDOFF_DIR)/$(notdir $(HANDOFF_SKEW)) \
  $(HANDOFF_DIR)/$(notdir $(HANDOFF_SKEW_PATHS))

# Inputs of every session that times the block
HANDOFF_TIMED = $(HANDOFF_ODB) $(filter-out estimate,$(HANDOFF_SPEF)) $(HANDOFF_SCRIPTS)/load.tcl

HANDOFF_THREADS ?= $(NUM_CORES)

# openroad or sta on a script, logged under the work folder:
# $(call handoff_run,TOOL,SCRIPT,LOG,ENVIRONMENT)
handoff_run = \
  mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_READ) && set -o pipefail && \
  env $(4) HANDOFF_ODB=$(HANDOFF_ODB) LTO_TOP_DIR=$(LTO_TOP_DIR) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
    $(1) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/$(2) \
    2>&1 | tee $(HANDOFF_WORK)/$(3).log

# The summary lines of a read-back, kept for the manifest:
# $(call handoff_read,LOG,PATTERN,VIEW)
handoff_read = grep -h "$(2)" $(HANDOFF_WORK)/$(1).log > $(HANDOFF_READ)/$(3).txt && test -s $(HANDOFF_READ)/$(3).txt

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-timing handoff-windows handoff-worst-paths handoff-skew handoff-manifest handoff-inputs

handoff: handoff-manifest handoff-worst-paths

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

# The kit ships no layout for its SRAM macros, so their cells stay empty.
$(HANDOFF_DIR)/lto.gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/lto.lef $(HANDOFF_SCRIPTS)/check_gds.py
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	mkdir -p $(@D) $(HANDOFF_READ)
	cp $< $@.part
	set -o pipefail; $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $@.part --lef $(HANDOFF_DIR)/lto.lef \
	  --macros $(HANDOFF_MACROS) --empty $(HANDOFF_MACROS) 2>&1 | tee $(HANDOFF_WORK)/check_gds.log
	$(call handoff_read,check_gds,^check_gds: .*read by,lto.gds)
	mv $@.part $@

handoff-lef: $(HANDOFF_DIR)/lto.lef

$(HANDOFF_DIR)/lto.lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/check_lef.tcl | handoff-inputs
	$(call handoff_run,openroad,abstract.tcl,abstract,HANDOFF_OUT=$@.part)
	grep -q "^MACRO lto$$" $@.part
	$(call handoff_run,openroad,check_lef.tcl,check_lef,HANDOFF_LEF=$@.part)
	$(call handoff_read,check_lef,^check_lef: .*macro,lto.lef)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

handoff-netlist: $(HANDOFF_DIR)/lto.v $(HANDOFF_DIR)/lto_pg.v

# The netlist with supplies is linked against the kit's LEF here; the logical
# one is read with the Liberty by every timing read-back below.
$(HANDOFF_DIR)/lto.v $(HANDOFF_DIR)/lto_pg.v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl \
    $(HANDOFF_SCRIPTS)/check_netlist.tcl | handoff-inputs
	$(call handoff_run,openroad,netlist.tcl,netlist,HANDOFF_OUT=$(HANDOFF_DIR)/lto.v.part \
	  HANDOFF_OUT_PG=$(HANDOFF_DIR)/lto_pg.v.part HANDOFF_COUNTS=$(HANDOFF_WORK)/netlist_counts.txt)
	$(call handoff_run,openroad,check_netlist.tcl,check_netlist,HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/lto_pg.v.part HANDOFF_COUNTS=$(HANDOFF_WORK)/netlist_counts.txt)
	$(call handoff_read,check_netlist,^check_netlist:,lto_pg.v)
	mv $(HANDOFF_DIR)/lto.v.part $(HANDOFF_DIR)/lto.v
	mv $(HANDOFF_DIR)/lto_pg.v.part $(HANDOFF_DIR)/lto_pg.v

handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lto_$(corner).spef)

define handoff_spef
$(HANDOFF_DIR)/lto_$(1).spef: $(filter-out estimate,$(HANDOFF_SPEF_$(1))) | handoff-inputs
	@test "$(HANDOFF_SPEF_$(1))" != estimate || { echo "handoff: parasitics are estimated, so there is no SPEF to hand off"; exit 1; }
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# ----------------------------------------------------------------------------
# Timing: Liberty models and constraints
# ----------------------------------------------------------------------------

# The kit's clock gates time CLK to GCLK with a rise arc that has no
# condition and a fall arc under (ENA) + (!ENA * SE). With scan_en held at 1
# OpenSTA takes that condition as met and disables the unconditioned arc, so
# no rising edge passes a gate and every register behind one goes untimed in
# shift. The condition is dropped from each gate's fall arc, as sign-off does
# with the kit's views, and the count must equal the file's clock gates.
$(HANDOFF_LIB_MENDED)/asap7sc7p5t_SEQ_%.lib: $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	sed -e '/timing_type : combinational_fall;/{n;/^[[:space:]]*when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	gates=$$(grep -c '^[[:space:]]*cell *(ICG' $<); \
	  mended=$$(( $$(wc -l < $<) - $$(wc -l < $@.part) )); \
	  echo "$(@F): $$mended clock gate arcs mended of $$gates gates"; \
	  test $$gates -gt 0 && test $$mended -eq $$gates
	mv $@.part $@

# The macro paths of the skew schedule are timed with the same views.
$(LTO_CHECKS)/paths_ss.json: $(call handoff_mended,SS)
$(LTO_CHECKS)/paths_ff.json: $(call handoff_mended,FF)

# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written from a copy of each mode's SDC without set_driving_cell
# (continued lines included).
$(HANDOFF_WORK)/%_undriven.sdc: $(LTO_TOP_DIR)/constraints/%.sdc
	mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{' -e ':join' -e '/\\$$/{' -e 'N' -e 'b join' -e '}' -e 'd' -e '}' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

handoff-lib: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lto_$(model).lib)

# One corner a session: with both loaded, the fast model gets the slow
# clock-to-output. Each model is then timed in a top of its own, and the
# output arrivals of every faster corner must all lie below the slow one's.
# $(call handoff_model,MODE,CORNER)
define handoff_model
$(HANDOFF_DIR)/lto_$(1)_$(2).lib: $(HANDOFF_TIMED) $(call handoff_mended,$(2)) $(HANDOFF_WORK)/$(1)_undriven.sdc \
    $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/check_lib.tcl \
    $(if $(filter-out SS,$(2)),$(HANDOFF_DIR)/lto_$(1)_SS.lib) | handoff-inputs
	$(call handoff_run,openroad,timing_model.tcl,timing_model_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_undriven.sdc HANDOFF_OUT=$$@.part)
	$(call handoff_run,sta,check_lib.tcl,check_lib_$(1)_$(2),HANDOFF_LIB=$$@.part \
	  HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt \
	  $(if $(filter-out SS,$(2)),HANDOFF_SLOW_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_SS.txt))
	$(call handoff_read,check_lib_$(1)_$(2),^lto_$(1)_$(2).lib.part: ,lto_$(1)_$(2).lib)
	mv $$@.part $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

handoff-sdc: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lto_$(model).sdc)

# Each port budget counts from the register nearest the mean clock arrival,
# which differs between corners, so each corner has its own resolved SDC.
# Netlist, constraints and parasitics of each mode and corner are then read
# together in sta, as a top would read them, and must give the worst slacks
# that the session writing the SDC view read on the database.
# $(call handoff_constraints,MODE,CORNER)
define handoff_constraints
$(HANDOFF_DIR)/lto_$(1)_$(2).sdc: $(LTO_TOP_DIR)/constraints/$(1).sdc $(HANDOFF_TIMED) $(call handoff_mended,$(2)) \
    $(HANDOFF_SCRIPTS)/sdc.tcl | handoff-inputs
	$(call handoff_run,openroad,sdc.tcl,sdc_$(1)_$(2),HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
	  HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@.part \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_$(1)_$(2).txt)
	mv $$@.part $$@

$(HANDOFF_READ)/timing_$(1)_$(2).txt: $(HANDOFF_DIR)/lto.v $(HANDOFF_DIR)/lto_$(2).spef $(HANDOFF_DIR)/lto_$(1)_$(2).sdc \
    $(call handoff_mended,$(2)) $(HANDOFF_SCRIPTS)/check_timing.tcl
	$(call handoff_run,sta,check_timing.tcl,check_timing_$(1)_$(2),HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/lto.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/lto_$(1)_$(2).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/lto_$(2).spef \
	  HANDOFF_COUNTS=$(HANDOFF_WORK)/netlist_counts.txt HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_$(1)_$(2).txt)
	$(call handoff_read,check_timing_$(1)_$(2),^check_timing: lto.v,timing_$(1)_$(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(mode),$(corner)))))

handoff-timing: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_READ)/timing_$(model).txt)

# Input windows split into register clock, pin-to-register path and clock
# latency, one table for each mode and corner, so that two releases' windows
# can be set side by side (scripts/handoff/port_windows.py --dir --runs)
HANDOFF_WINDOWS     = $(HANDOFF_WORK)/windows
HANDOFF_WINDOWS_TAG ?= final

define handoff_windows
$(HANDOFF_WINDOWS)/$(HANDOFF_WINDOWS_TAG)_$(1)_$(2).tsv: $(HANDOFF_TIMED) $(call handoff_mended,$(2)) \
    $(LTO_TOP_DIR)/constraints/$(1).sdc $(HANDOFF_SCRIPTS)/port_windows.tcl | handoff-inputs
	mkdir -p $(HANDOFF_WINDOWS)
	$(call handoff_run,openroad,port_windows.tcl,port_windows_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(LTO_TOP_DIR)/constraints/$(1).sdc PORT_WINDOWS_OUT=$$@.part)
	mv $$@.part $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_windows,$(mode),$(corner)))))

handoff-windows: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WINDOWS)/$(HANDOFF_WINDOWS_TAG)_$(model).tsv)

# ----------------------------------------------------------------------------
# Worst paths for the run record
# ----------------------------------------------------------------------------

# Each session is named MODE_CORNER_CHECK and loads the mode's own SDC, the
# corner's Liberty and its SPEF under that corner, with propagated clocks.
# The tables are not views, so the manifest leaves them out.
HANDOFF_WORST_DIR   ?= $(HANDOFF_DIR)/worst_paths
HANDOFF_WORST       ?= func_SS_setup func_FF_hold shift_FF_hold capture_FF_hold
HANDOFF_WORST_COUNT ?= 10

# $(call handoff_worst,MODE,CORNER,CHECK)
define handoff_worst
$(HANDOFF_WORST_DIR)/$(1)_$(2)_$(3).txt: $(HANDOFF_TIMED) $(call handoff_mended,$(2)) $(LTO_TOP_DIR)/constraints/$(1).sdc \
    $(HANDOFF_SCRIPTS)/worst_paths.tcl $(HANDOFF_SCRIPTS)/worst_paths.py | handoff-inputs
	mkdir -p $(HANDOFF_WORST_DIR) $(HANDOFF_WORK)/worst_paths
	rm -f $(HANDOFF_WORK)/worst_paths/$(1)_$(2)_$(3).tsv
	$(call handoff_run,openroad,worst_paths.tcl,worst_paths_$(1)_$(2)_$(3),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_PATH_DELAY=$(if $(filter setup,$(3)),max,min) HANDOFF_PATH_COUNT=$(HANDOFF_WORST_COUNT) \
	  HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(LTO_TOP_DIR)/constraints/$(1).sdc HANDOFF_OUT=$(HANDOFF_WORK)/worst_paths/$(1)_$(2)_$(3).tsv)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/worst_paths.py $(HANDOFF_WORK)/worst_paths/$(1)_$(2)_$(3).tsv \
	  --count $(HANDOFF_WORST_COUNT) --out $$@.part
	mv $$@.part $$@
endef

handoff_worst_session = $(if $(filter setup hold,$(word 3,$(1))),,$(error handoff: HANDOFF_WORST names the \
  check '$(word 3,$(1))', which is neither setup nor hold))$(call handoff_worst,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
$(foreach session,$(HANDOFF_WORST),$(eval $(call handoff_worst_session,$(subst _, ,$(session)))))

handoff-worst-paths: $(foreach session,$(HANDOFF_WORST),$(HANDOFF_WORST_DIR)/$(session).txt)

# ----------------------------------------------------------------------------
# Skew schedule and manifest
# ----------------------------------------------------------------------------

handoff-skew:
	$(MAKE) --no-print-directory skew-schedule
	@for view in $(HANDOFF_SKEW) $(HANDOFF_SKEW_PATHS); do \
	  test -s $$view || { echo "handoff: skew-schedule wrote no $$view"; exit 1; }; done
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_SKEW) $(HANDOFF_SKEW_PATHS); do \
	  [ $$(dirname $$(realpath $$view)) = $$(realpath $(HANDOFF_DIR)) ] || cp $$view $(HANDOFF_DIR)/; done

# Notes on what the kit does not allow, with each view's read-back
HANDOFF_NOTES = \
  --note "lto.gds: the kit ships no layout for $(HANDOFF_MACROS) (LEF and Liberty only), so their cells are empty and take the memories' own layout at the top; the register files (fakeregfile_128x64) have none in any kit view" \
  --note "lto.lef: LEF has no L-shaped SIZE and the kit's OVERLAP layer is commented out, so SIZE is the bounding box and the L is the M1 to M7 obstructions; the notch holds no pin, strap or obstruction" \
  --note "lto_SS.spef, lto_FF.spef: the kit has one set of extraction rules, so both are the same extraction unless HANDOFF_SPEF_SS or HANDOFF_SPEF_FF names another" \
  --note "lto_*.lib, lto_*.sdc: timed with the kit's SEQ views less the condition (ENA) + (!ENA * SE) on each clock gate's CLK to GCLK fall arc; with the views as shipped and scan_en held at 1, OpenSTA passes no rising edge through a gate and drops every register behind one from shift" \
  --note "lto_*.lib: the header comment of each model says whether any arc rests on the SRAM macros' typical-only views, and each such pin is marked 'estimate'" \
  --note "$(notdir $(HANDOFF_SKEW_PATHS)): every slack rests on the SRAM macros' typical-only views and is an estimate"

handoff-manifest: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-timing handoff-skew
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --database $(HANDOFF_ODB) --read-back $(HANDOFF_READ) \
	  --out $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_NOTES) $(HANDOFF_VIEWS)
	cat $(HANDOFF_DIR)/MANIFEST.txt
