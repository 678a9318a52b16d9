# RELEASE 1.1: DAC CLIP COUNTER
# The patches apply to a copy of the checkout, and the frozen synthesis script runs on that copy
# with the release's library views. Release 1.0's sources and stages are untouched.
DAC_CLIPS := $(BUILD)/dac_clips
DAC_CLIPS_SOURCE := $(DAC_CLIPS)/source
DAC_CLIPS_PATCHES := $(sort $(wildcard eco/dac_clips/*.patch))
DAC_CLIPS_COPIED := rtl tb flow constraints scripts model tests eco Makefile design.json

# The makes of the ECO's own folder read this file too, with OUT set to that folder. The rules
# below belong to the make of the checkout alone, since in those makes they would name the
# folder's own targets again.
ifneq ($(OUT),$(DAC_CLIPS))

.PHONY: dac-clips-source dac-clips-synth

dac-clips-source: $(DAC_CLIPS_SOURCE)/applied

$(DAC_CLIPS_SOURCE)/applied: $(DAC_CLIPS_PATCHES) $(RTL) $(wildcard tb/*.sv) Makefile eco/dac_clips/eco.mk
	rm -rf $(DAC_CLIPS_SOURCE)
	mkdir -p $(DAC_CLIPS_SOURCE)
	cp -a $(DAC_CLIPS_COPIED) $(DAC_CLIPS_SOURCE)/
	for patch in $(DAC_CLIPS_PATCHES); do \
	  patch -d $(DAC_CLIPS_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

dac-clips-synth: $(DAC_CLIPS)/synth.v

$(DAC_CLIPS)/synth.v: $(DAC_CLIPS_SOURCE)/applied | $(LIBRARIES)
	$(MAKE) --no-print-directory -C $(DAC_CLIPS_SOURCE) synth OUT=$(abspath $(DAC_CLIPS)) \
	  LIBRARY_DIR=$(abspath $(LIBRARY_DIR))

# FUNCTION
# Bench, coverage and mutants on the patched design, beside those of release 1.0.
.PHONY: dac-clips-function

dac-clips-function: $(DAC_CLIPS_SOURCE)/applied
	signoff run signoff/$(DESIGN)_dac_clips.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/dac_clips_function

# FUNCTIONAL ECO
# The cones of the new and changed registers come from the patched netlist and go into release
# 1.0's final database, and release 1.0's ECO route stage routes the nets that changed. The stage
# writes its routed result as route.odb of its own folder, so that
# release 1.0's timing ECO, final and GDS rules run on it unchanged. Every make of that folder
# treats route.odb as given (-o), since its own rule there would rebuild it from a floorplan.
DAC_CLIPS_STAMPS := $(DAC_CLIPS)/stamps
DAC_CLIPS_SCRIPTS := $(sort $(wildcard eco/dac_clips/*.tcl eco/dac_clips/*.py)) eco/dac_clips/registers.txt
DAC_CLIPS_MAKE = $(MAKE) --no-print-directory OUT=$(DAC_CLIPS) LIBRARY_DIR=$(LIBRARY_DIR) -o $(DAC_CLIPS)/route.odb

.PHONY: dac-clips dac-clips-signoff dac-clips-handoff

dac-clips: $(DAC_CLIPS)/final.gds

$(DAC_CLIPS_STAMPS)/functional.md5: $(DAC_CLIPS_SCRIPTS) flow/stage.tcl flow/libraries.tcl
	$(call write_stamp,)

$(DAC_CLIPS)/route.odb: $(OUT)/final.odb $(DAC_CLIPS)/synth.v $(DAC_CLIPS_STAMPS)/functional.md5
	@mkdir -p $(DAC_CLIPS)/logs
	@rm -f $(DAC_CLIPS)/eco.odb $(DAC_CLIPS)/final.odb $(DAC_CLIPS)/final.gds
	$(PYTHON) eco/dac_clips/cone.py $(DAC_CLIPS)/synth.v eco/dac_clips/registers.txt $(DAC_CLIPS)/cone.json
	ECO_INPUT=$(OUT)/final.odb ECO_CONE=$(DAC_CLIPS)/cone.json ECO_OUTPUT=$(DAC_CLIPS)/functional.odb \
	  OUT=$(DAC_CLIPS) $(OPENROAD) -log $(DAC_CLIPS)/logs/functional.log eco/dac_clips/functional.tcl
	@mkdir -p $(DAC_CLIPS)/functional_route
	ECO_INPUT=$(DAC_CLIPS)/functional.odb OUT=$(DAC_CLIPS)/functional_route \
	  $(OPENROAD) -log $(DAC_CLIPS)/logs/functional_route.log flow/eco_route.tcl
	mv $(DAC_CLIPS)/functional_route/eco.odb $@
	@cat $(DAC_CLIPS)/functional.rpt $(DAC_CLIPS)/functional_route/eco.rpt

$(DAC_CLIPS)/final.gds: $(DAC_CLIPS)/route.odb | $(LIBRARIES)
	$(DAC_CLIPS_MAKE) gds

# SIGN-OFF
# The signoff command on the ECO's result, then release 1.0's own checks on the ECO's databases.
DAC_CLIPS_SIGNOFF_STEPS := dac-clips-signoff-run dac-clips-clock-check dac-clips-congestion-check \
  dac-clips-corridor-check dac-clips-dft-check

.PHONY: $(DAC_CLIPS_SIGNOFF_STEPS)

dac-clips-signoff: $(DAC_CLIPS)/final.gds
	$(call run_steps,,$(DAC_CLIPS_SIGNOFF_STEPS),dac_clips_signoff)

# The steps run side by side once the GDS stands, so none of them names the stages again: each
# would check the patched copy and its stamps at the same time as the others.
dac-clips-signoff-run:
	signoff run signoff/$(DESIGN)_dac_clips.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/dac_clips

dac-clips-clock-check dac-clips-corridor-check dac-clips-dft-check:
	$(DAC_CLIPS_MAKE) $(patsubst dac-clips-%,%,$@)

# The map reads the ECO's final placement, globally routed afresh with the routing stages' settings.
dac-clips-congestion-check:
	$(DAC_CLIPS_MAKE) congestion-check CONGESTION_ODB=$(DAC_CLIPS)/final.odb

# HAND-OFF
# make handoff builds the views of release 1.1 beside those of release 1.0.
handoff: dac-clips-handoff

dac-clips-handoff: $(DAC_CLIPS)/final.gds
	$(DAC_CLIPS_MAKE) handoff

endif
