# HAND-OFF VIEWS
# The views that chip integration takes, built from the final database and the GDS into
# $(HANDOFF), each read back once by the tool that integration would use. A read-back that fails
# stops the target. The SPEF comes from an extraction session of its own, which never writes the
# database back.
HANDOFF := $(OUT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
STA ?= sta -no_init -threads $(THREADS) -exit

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(HANDOFF)/$(DESIGN)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

HANDOFF_CHECKS := $(HANDOFF)/checks/gds.rpt $(HANDOFF)/checks/abstract.rpt \
  $(HANDOFF)/checks/netlist.rpt $(HANDOFF)/checks/scan_shift.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/model_$(corner).rpt $(HANDOFF)/checks/spef_$(corner).rpt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/checks/sdc_$(mode).rpt)

HANDOFF_SESSION := flow/stage.tcl flow/libraries.tcl
HANDOFF_TIME = /usr/bin/time -a -o $(HANDOFF)/times.txt -f "$(@F) %e s"

export HANDOFF

# Reports that only a pattern rule names, kept after the run.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/flat_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/work/arrival_$(mode).rpt)

.PHONY: handoff

# The scan shift simulation is the longest step, so it comes first.
handoff: $(OUT)/final.gds $(OUT)/final.odb $(HANDOFF)/checks/scan_shift.rpt $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "== hand-off views of $(DESIGN) in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS)
	@cat $(HANDOFF)/work/arrival_*.rpt
	@cat $(HANDOFF_CHECKS)

# GDS
$(HANDOFF)/$(DESIGN).gds: $(OUT)/final.gds
	@mkdir -p $(@D)/work
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(OUT)/final.odb flow/handoff/views.tcl
	@mkdir -p $(HANDOFF)/work
	$(HANDOFF_TIME) $(OPENROAD) -log $(HANDOFF)/work/views.log flow/handoff/views.tcl

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF is a copy of one extraction.
$(HANDOFF)/work/extracted.spef: $(OUT)/final.odb flow/handoff/extract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TIME) $(OPENROAD) -log $(HANDOFF)/work/extract.log flow/handoff/extract.tcl

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/work/extracted.spef
	cp $< $@

# CONSTRAINTS
# One session a mode with the three corners and their parasitics, to find the reference registers.
$(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/work/arrival_%.rpt: $(OUT)/final.odb $(HANDOFF)/work/extracted.spef \
    flow/handoff/constraints.tcl $(HANDOFF_SESSION) $(CONSTRAINTS) | $(LIBRARIES)
	$(HANDOFF_TIME) env MODE=$* SPEF=$(HANDOFF)/work/extracted.spef \
	  $(OPENROAD) -log $(HANDOFF)/work/constraints_$*.log flow/handoff/constraints.tcl

# TIMING MODELS
# One session a corner, with the functional constraints.
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/work/flat_%.txt: $(OUT)/final.odb $(HANDOFF)/$(DESIGN)_%.spef \
    $(HANDOFF)/$(DESIGN)_func.sdc flow/handoff/timing_model.tcl $(HANDOFF_SESSION) | $(LIBRARIES)
	$(HANDOFF_TIME) env CORNER=$* $(OPENROAD) -log $(HANDOFF)/work/timing_model_$*.log flow/handoff/timing_model.tcl

# READ-BACKS
# Each check keeps its tool's output in a log and its result lines, which start with the view's
# name or FAIL, in its report. The report is kept only when the check ends with its PASS line.
define handoff_check
	@mkdir -p $(@D)
	@rm -f $@
	@$(HANDOFF_TIME) env $(1) > $@.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|GDS|LEF|LIBERTY|ABSTRACT|MODEL|SPEF|SDC|NETLIST|CHAIN|SCAN SHIFT|chain lengths)' $@.log > $@.new; \
	  cat $@.new; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $@.new || ! grep -q '$(2)' $@.new; then \
	    tail -n 5 $@.log; echo "read-back $(@F) failed, log $@.log"; rm -f $@.new; exit 1; \
	  fi; \
	  mv $@.new $@
endef

# The final stage writes the DEF beside its database.
$(HANDOFF)/checks/gds.rpt: $(HANDOFF)/$(DESIGN).gds $(OUT)/final.odb flow/handoff/check_gds.py
	$(call handoff_check,$(PYTHON) flow/handoff/check_gds.py $< $(OUT)/final.def $(DESIGN),GDS READ-BACK PASS)

$(HANDOFF)/checks/abstract.rpt: $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
    $(OUT)/final.odb flow/handoff/check_abstract.tcl
	$(call handoff_check,LEF_FILE=$< LIBERTY_FILES="$(filter %.lib,$^)" $(OPENROAD) flow/handoff/check_abstract.tcl,ABSTRACT READ-BACK PASS)

$(HANDOFF)/checks/model_%.rpt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/work/flat_%.txt $(HANDOFF)/$(DESIGN).v \
    flow/handoff/check_paths.tcl
	$(call handoff_check,CORNER=$* $(STA) flow/handoff/check_paths.tcl,MODEL READ-BACK PASS)

$(HANDOFF)/checks/spef_%.rpt: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN).v flow/handoff/check_spef.tcl | $(LIBRARIES)
	$(call handoff_check,CORNER=$* $(STA) flow/handoff/check_spef.tcl,SPEF READ-BACK PASS)

$(HANDOFF)/checks/sdc_%.rpt: $(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/$(DESIGN).v flow/handoff/check_sdc.tcl | $(LIBRARIES)
	$(call handoff_check,MODE=$* $(STA) flow/handoff/check_sdc.tcl,SDC READ-BACK PASS)

$(HANDOFF)/checks/netlist.rpt: $(HANDOFF)/$(DESIGN)_pg.v $(OUT)/final.odb flow/handoff/check_netlists.tcl
	$(call handoff_check,NETLIST_FILE=$< $(OPENROAD) flow/handoff/check_netlists.tcl,NETLIST READ-BACK PASS)

# The scan shift simulation of make dft-check, on the hand-off netlist instead of the database.
$(HANDOFF)/checks/scan_shift.rpt: $(HANDOFF)/$(DESIGN).v $(wildcard scripts/scan_shift/*.py scripts/scan_shift/*.sv)
	$(call handoff_check,$(PYTHON) scripts/scan_shift/run.py $< --work $(HANDOFF)/work/scan_shift \
	  --report $(OUT)/scan_chains.rpt,SCAN SHIFT PASS)
