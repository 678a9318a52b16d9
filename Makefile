# SETTINGS
DESIGN ?= iqpc_slice
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
THREADS ?= 8
SIGNOFF_THREADS ?= 12
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(OUT)/lib
SDC ?= constraints/func.sdc
# ABC sees no wires, derates, uncertainty or setup time, so its target is the 1000 ps period less
# about 250 ps for them. At 1000 it left 23-bit ripple carries that missed by 190 ps after placement.
ABC_DELAY ?= 750
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads $(THREADS) -exit
PYTHON ?= python3

export DESIGN OUT THREADS PLATFORM_DIR LIBRARY_DIR SDC ABC_DELAY

# LIBRARIES
# The kit ships most views compressed; the tools read plain copies from the build folder.
KIT_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBRARIES := $(addprefix $(LIBRARY_DIR)/,$(KIT_LIBRARIES))

$(LIBRARY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIBRARY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# STAGES
.PHONY: all synth floorplan pdn scan place cts ci-flow check clock-check early model-check function-check dft-check ci clean

all: place

synth: $(OUT)/synth.v $(OUT)/synth_modules.rpt

floorplan: $(OUT)/floorplan.odb

pdn: $(OUT)/pdn.odb

scan: $(OUT)/scan.odb

place: $(OUT)/place.odb

cts: $(OUT)/cts.odb

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksum of its own inputs and settings, and the
# stamp is rewritten only when that checksum changes. A fresh checkout over a kept build folder
# then reruns only the stages whose inputs changed in content.
STAMPS := $(OUT)/stamps

define write_stamp
	@mkdir -p $(@D)
	@{ cat $^; echo "$(1)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.md5: $(RTL) flow/synth.tcl
	$(call write_stamp,ABC_DELAY=$(ABC_DELAY))

$(STAMPS)/floorplan.md5: flow/floorplan.tcl flow/scan_replace.tcl flow/libraries.tcl
	$(call write_stamp,)

$(STAMPS)/pdn.md5: flow/pdn.tcl
	$(call write_stamp,)

$(STAMPS)/scan.md5: flow/scan_stitch.tcl
	$(call write_stamp,)

$(STAMPS)/place.md5: flow/place.tcl flow/libraries.tcl flow/layout_image.py $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(STAMPS)/cts.md5: flow/cts.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(OUT)/synth.v: $(STAMPS)/synth.md5 | $(LIBRARIES)
	@mkdir -p $(OUT)/logs
	/usr/bin/time -f "synthesis %e s" -o $(OUT)/synth_time.txt \
	  $(YOSYS) -q -l $(OUT)/logs/synth.log -c flow/synth.tcl
	@cat $(OUT)/synth_time.txt

# A second pass keeps the hierarchy only for the cell count by module.
$(OUT)/synth_modules.rpt: $(STAMPS)/synth.md5 | $(LIBRARIES)
	@mkdir -p $(OUT)/logs
	SYNTH_HIERARCHICAL=1 $(YOSYS) -q -l $(OUT)/logs/synth_modules.log -c flow/synth.tcl

$(OUT)/floorplan.odb: $(OUT)/synth.v $(STAMPS)/floorplan.md5
	$(OPENROAD) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl

$(OUT)/pdn.odb: $(OUT)/floorplan.odb $(STAMPS)/pdn.md5
	$(OPENROAD) -log $(OUT)/logs/pdn.log flow/pdn.tcl

$(OUT)/scan.odb: $(OUT)/pdn.odb $(STAMPS)/scan.md5
	$(OPENROAD) -log $(OUT)/logs/scan.log flow/scan_stitch.tcl

$(OUT)/place.odb: $(OUT)/scan.odb $(STAMPS)/place.md5
	$(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl
	openroad -python -no_init -exit flow/layout_image.py $@ $(OUT)/place.png

$(OUT)/cts.odb: $(OUT)/place.odb $(STAMPS)/cts.md5
	$(OPENROAD) -log $(OUT)/logs/cts.log flow/cts.tcl

# CHECKS
check: $(OUT)/place.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(OUT)/place.odb $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

early: $(OUT)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Insertion, skew, port register arrival, SLVT share and utilization after the clock tree.
clock-check: $(OUT)/cts.odb scripts/clock_report.tcl
	CORNER=SS CLOCK_ODB=$(OUT)/cts.odb $(OPENROAD) -log $(OUT)/logs/clock_report_SS.log scripts/clock_report.tcl
	CORNER=FF CLOCK_ODB=$(OUT)/cts.odb $(OPENROAD) -log $(OUT)/logs/clock_report_FF.log scripts/clock_report.tcl

# Scan shift through every chain, clock controller pulses and the four-state reset run on the
# placed netlist. They take about 25 minutes together, so they run with the full build, not in CI.
dft-check: $(OUT)/place.odb
	$(PYTHON) scripts/scan_shift/run.py $(OUT)/place.odb
	$(PYTHON) scripts/occ_pulses/run.py $(OUT)/place.odb
	$(PYTHON) scripts/reset_xcheck/run.py $(OUT)/place.odb

# The generators rewrite the committed vectors, so a difference means they are stale.
model-check:
	$(PYTHON) model/transforms.py
	$(PYTHON) model/slice_model.py
	$(PYTHON) model/bin_schedule.py --check
	$(PYTHON) model/closed_loop.py
	$(PYTHON) model/generate_cases.py
	$(PYTHON) model/generate_engine_cases.py
	git diff --exit-code --stat -- tests/cases

function-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := model-check function-check ci-flow early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "step $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow: place check

clean:
	rm -rf $(OUT)
