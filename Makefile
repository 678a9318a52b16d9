# SETTINGS
DESIGN ?= iqpc_slice
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
THREADS ?= 8
SIGNOFF_THREADS ?= 12
# --record writes the run's figures to runs/signoff.csv; give it on the command line. --release
# compares the figures with that record and cannot share a run with --record.
SIGNOFF_FLAGS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(OUT)/lib
SDC ?= constraints/func.sdc
# ABC sees no wires, derates, uncertainty or setup time, so its target is the 1000 ps period less
# about 250 ps for them. At 1000 it left 23-bit ripple carries that missed by 190 ps after placement.
ABC_DELAY ?= 750
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Yosys and OpenROAD spend much of their time in the C library's allocator. With jemalloc they
# write the same netlist and databases byte for byte in less time (CI time record, Release 2.0).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
YOSYS ?= env LD_PRELOAD=$(JEMALLOC) yosys
OPENROAD ?= env LD_PRELOAD=$(JEMALLOC) openroad -no_init -threads $(THREADS) -exit
PYTHON ?= python3

export DESIGN OUT THREADS PLATFORM_DIR LIBRARY_DIR SDC ABC_DELAY

# STREAM VIEWS
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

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
.PHONY: all synth floorplan pdn scan global-place place cts global-route repair route eco closure power final gds signoff signoff-run ci-function ci-placement ci-early ci-floorplan corridor-check check clock-check congestion-check early model-check mutant-proof function-check dft-check ci clean

all: place

synth: $(OUT)/synth.v $(OUT)/synth_modules.rpt

floorplan: $(OUT)/floorplan.odb

pdn: $(OUT)/pdn.odb

scan: $(OUT)/scan.odb

global-place: $(OUT)/global_place.odb

place: $(OUT)/place.odb

cts: $(OUT)/cts.odb

global-route: $(OUT)/global_route.odb

repair: $(OUT)/repair.odb

route: $(OUT)/route.odb

eco: $(OUT)/eco.odb

closure: $(OUT)/closure.odb

power: $(OUT)/power.odb

final: $(OUT)/final.odb

gds: $(OUT)/final.gds

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksum of its own inputs and settings, and the
# stamp is rewritten only when that checksum changes. A fresh checkout over a kept build folder
# then reruns only the stages whose inputs changed in content.
STAMPS := $(OUT)/stamps

# Makes that run side by side check the same stamps, so each writes its checksum to a file of its
# own (the shell's process number) before it compares.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.$$; { cat $^; echo "$(1)"; } | md5sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMPS)/synth.md5: $(RTL) flow/synth.tcl
	$(call write_stamp,ABC_DELAY=$(ABC_DELAY))

$(STAMPS)/floorplan.md5: flow/floorplan.tcl flow/scan_replace.tcl flow/libraries.tcl
	$(call write_stamp,)

$(STAMPS)/pdn.md5: flow/pdn.tcl
	$(call write_stamp,)

$(STAMPS)/scan.md5: flow/scan_stitch.tcl flow/scan_rules.tcl
	$(call write_stamp,)

$(STAMPS)/global_place.md5: flow/global_place.tcl flow/passthrough.tcl flow/spares.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(STAMPS)/place.md5: flow/place.tcl flow/stage.tcl flow/libraries.tcl flow/layout_image.py $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(STAMPS)/cts.md5: flow/cts.tcl flow/cts_hold.tcl flow/cts_final.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(STAMPS)/global_route.md5: flow/global_route.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,SDC=$(SDC))

$(STAMPS)/repair.md5: flow/repair.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,$(REPAIR_STEPS))

$(STAMPS)/route.md5: flow/detail_route.tcl flow/stage.tcl flow/libraries.tcl
	$(call write_stamp,)

$(STAMPS)/eco.md5: flow/eco.tcl flow/eco_fixes.tcl flow/scan_rules.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,$(ECO_STEPS))

$(STAMPS)/closure.md5: flow/eco.tcl flow/eco_fixes.tcl flow/scan_rules.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,$(CLOSURE_STEPS))

$(STAMPS)/power.md5: flow/power_recovery.tcl flow/eco_extract.tcl flow/stage.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call write_stamp,$(POWER_STEPS))

$(STAMPS)/final.md5: flow/final.tcl flow/layout_image.py
	$(call write_stamp,)

$(STAMPS)/gds.md5: $(KLAYOUT_TEMPLATE) flow/gds_image.py
	$(call write_stamp,$(STREAM_LEFS) $(STREAM_GDS))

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

# The grid check of each supply runs beside the scan stage, and global placement waits for both.
$(OUT)/pdn_check_%.txt: $(OUT)/pdn.odb flow/pdn_check.tcl
	SUPPLY_NET=$* $(OPENROAD) -log $(OUT)/logs/pdn_check_$*.log flow/pdn_check.tcl
	@touch $@

$(OUT)/scan.odb: $(OUT)/pdn.odb $(STAMPS)/scan.md5
	$(OPENROAD) -log $(OUT)/logs/scan.log flow/scan_stitch.tcl

$(OUT)/global_place.odb: $(OUT)/scan.odb $(STAMPS)/global_place.md5 | $(OUT)/pdn_check_VDD.txt $(OUT)/pdn_check_VSS.txt
	$(OPENROAD) -log $(OUT)/logs/global_place.log flow/global_place.tcl

$(OUT)/place.odb: $(OUT)/global_place.odb $(STAMPS)/place.md5
	$(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl
	openroad -python -no_init -exit flow/layout_image.py $@ $(OUT)/place.png

# The tree and setup at SS, hold at FF, then setup and hold again at SS, one corner a session.
$(OUT)/cts.odb: $(OUT)/place.odb $(STAMPS)/cts.md5
	$(OPENROAD) -log $(OUT)/logs/cts.log flow/cts.tcl
	CORNER=FF $(OPENROAD) -log $(OUT)/logs/cts_hold.log flow/cts_hold.tcl
	$(OPENROAD) -log $(OUT)/logs/cts_final.log flow/cts_final.tcl

$(OUT)/global_route.odb: $(OUT)/cts.odb $(STAMPS)/global_route.md5
	$(OPENROAD) -log $(OUT)/logs/global_route.log flow/global_route.tcl

# Hold is repaired at FF in each mode, then setup and hold at SS in func, one session each.
REPAIR_STEPS := func:FF shift:FF capture:FF func:SS

$(OUT)/repair.odb: $(OUT)/global_route.odb $(STAMPS)/repair.md5
	@rm -f $(OUT)/repair.rpt
	cp $(OUT)/global_route.odb $(OUT)/repair_0.odb
	@step_count=0; \
	for step in $(REPAIR_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; next=$$((step_count + 1)); \
	  MODE=$$mode CORNER=$$corner REPAIR_INPUT=$(OUT)/repair_$$step_count.odb REPAIR_OUTPUT=$(OUT)/repair_$$next.odb \
	    $(OPENROAD) -log $(OUT)/logs/repair_$${mode}_$$corner.log flow/repair.tcl || exit 1; \
	  rm $(OUT)/repair_$$step_count.odb; \
	  step_count=$$next; \
	done; \
	mv $(OUT)/repair_$$step_count.odb $@
	@cat $(OUT)/repair.rpt

$(OUT)/route.odb: $(OUT)/repair.odb $(STAMPS)/route.md5
	$(OPENROAD) -log $(OUT)/logs/detail_route.log flow/detail_route.tcl

# ECO on the routed database, one mode a session with SS, TT and FF loaded, then one detailed
# route of what the sessions changed. Before each session a session of its own extracts the
# database as it stands and writes only the SPEF, because a database that OpenRCX has extracted
# no longer routes. The repair session reads the SPEF for every net that still has wires and
# estimates the nets that earlier sessions changed. Func goes first, because it holds every
# at-speed path, then capture, which times most of the same paths, and shift last. Each session
# keeps its hold buffers off the nets that an earlier mode needs for setup (flow/eco.tcl).
ECO_STEPS := func capture shift

# Power recovery on the routed database once the ECO is routed. LVT cells with setup slack to
# spare move to RVT, which keeps every footprint and wire (flow/power_recovery.tcl). One
# extraction serves a session for each mode, in the ECO's order, and each mode is then checked
# again on an extraction of the result. A failure leaves no power.odb behind. The stage has a
# database and a stamp of its own, so a change to it does not repeat the ECO.
POWER_STEPS := func capture shift

# One ECO round: $(1) names its reports, logs and database, $(2) is the database it starts from.
define eco_round
	@rm -f $(OUT)/$(1).rpt $(OUT)/$(1)_setup_*.nets
	cp $(2) $(OUT)/$(1)_0.odb
	@step_count=0; \
	for mode in $(3); do \
	  next=$$((step_count + 1)); \
	  ECO_INPUT=$(OUT)/$(1)_$$step_count.odb ECO_SPEF=$(OUT)/$(1)_$$step_count.spef \
	    $(OPENROAD) -log $(OUT)/logs/$(1)_extract_$$mode.log flow/eco_extract.tcl || exit 1; \
	  ECO_NAME=$(1) MODE=$$mode ECO_INPUT=$(OUT)/$(1)_$$step_count.odb ECO_SPEF=$(OUT)/$(1)_$$step_count.spef \
	    ECO_OUTPUT=$(OUT)/$(1)_$$next.odb \
	    $(OPENROAD) -log $(OUT)/logs/$(1)_$$mode.log flow/eco.tcl || exit 1; \
	  rm $(OUT)/$(1)_$$step_count.odb $(OUT)/$(1)_$$step_count.spef; \
	  step_count=$$next; \
	done; \
	ECO_NAME=$(1) ECO_INPUT=$(OUT)/$(1)_$$step_count.odb ECO_OUTPUT=$(OUT)/$(1).odb \
	  $(OPENROAD) -log $(OUT)/logs/$(1)_route.log flow/eco_route.tcl || exit 1; \
	rm $(OUT)/$(1)_$$step_count.odb
	@cat $(OUT)/$(1).rpt
endef

$(OUT)/eco.odb: $(OUT)/route.odb $(STAMPS)/eco.md5
	$(call eco_round,eco,$(OUT)/route.odb,$(ECO_STEPS))

$(OUT)/power.odb: $(OUT)/eco.odb $(STAMPS)/power.md5
	@rm -f $(OUT)/power.rpt $(OUT)/power_swapped.txt $(OUT)/power_baseline_*.tcl
	cp $(OUT)/eco.odb $(OUT)/power_0.odb
	ECO_INPUT=$(OUT)/power_0.odb ECO_SPEF=$(OUT)/power.spef \
	  $(OPENROAD) -log $(OUT)/logs/power_extract.log flow/eco_extract.tcl
	@step_count=0; \
	for mode in $(POWER_STEPS); do \
	  next=$$((step_count + 1)); \
	  MODE=$$mode POWER_INPUT=$(OUT)/power_$$step_count.odb POWER_SPEF=$(OUT)/power.spef \
	    POWER_OUTPUT=$(OUT)/power_$$next.odb \
	    $(OPENROAD) -log $(OUT)/logs/power_$$mode.log flow/power_recovery.tcl || exit 1; \
	  rm $(OUT)/power_$$step_count.odb; \
	  step_count=$$next; \
	done; \
	ECO_INPUT=$(OUT)/power_$$step_count.odb ECO_SPEF=$(OUT)/power_check.spef \
	  $(OPENROAD) -log $(OUT)/logs/power_extract_check.log flow/eco_extract.tcl || exit 1; \
	for mode in $(POWER_STEPS); do \
	  MODE=$$mode POWER_INPUT=$(OUT)/power_$$step_count.odb POWER_SPEF=$(OUT)/power_check.spef POWER_OUTPUT= \
	    $(OPENROAD) -log $(OUT)/logs/power_check_$$mode.log flow/power_recovery.tcl || exit 1; \
	done; \
	rm $(OUT)/power.spef $(OUT)/power_check.spef; \
	mv $(OUT)/power_$$step_count.odb $@
	@cat $(OUT)/power.rpt

# CLOSURE
# A second ECO round on the swapped database, which mends what the swaps and the ECO route left:
# nets rerouted after the ECO timed their estimates, and cells that the swaps slowed. It also
# makes the structural mends of flow/eco_fixes.tcl, which find nothing on a database stitched and
# built by the present flow.
CLOSURE_STEPS := func capture shift

$(OUT)/closure.odb: $(OUT)/power.odb $(STAMPS)/closure.md5
	$(call eco_round,closure,$(OUT)/power.odb,$(CLOSURE_STEPS))

$(OUT)/final.odb: $(OUT)/closure.odb $(STAMPS)/final.md5
	$(OPENROAD) -log $(OUT)/logs/final.log flow/final.tcl
	openroad -python -no_init -exit flow/layout_image.py $@ $(OUT)/final.png

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the technology file is
# written beside the DEF. The macros have no layout and stay empty cells.
$(OUT)/klayout.lyt: $(STAMPS)/gds.md5
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(OUT)

$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 \
	  || { cat $(OUT)/logs/gds.log; rm -f $@; exit 1; }
	@if grep -q "ERROR" $(OUT)/logs/gds.log; then grep "ERROR" $(OUT)/logs/gds.log; rm -f $@; exit 1; fi
	klayout -zz -rd gds=$@ -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$(OUT)/final_layout.png \
	  -r flow/gds_image.py

# HAND-OFF
include flow/handoff.mk

# CHECKS
# CI stops after global placement, so the floorplan, scan and early checks read that database
# there and the placed one in a full build.
CHECK_ODB ?= $(OUT)/place.odb
CHECK_LEGAL ?= 1

check: $(CHECK_ODB) scripts/check_floorplan.tcl flow/passthrough.tcl
	CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) -log $(OUT)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl

early: $(CHECK_ODB)
	signoff run signoff/$(DESIGN).toml --early $(CHECK_ODB) -j $(THREADS) --out $(BUILD)/signoff/early

# Insertion, skew, port register arrival, SLVT share and utilization after the clock tree. A routed
# database is extracted first and timed on its SPEF; CLOCK_SPEF= (empty) times a database before
# routing on placement estimates.
CLOCK_ODB ?= $(OUT)/final.odb
CLOCK_SPEF ?= $(OUT)/clock_check.spef

clock-check: $(CLOCK_ODB) scripts/clock_report.tcl flow/eco_extract.tcl
	@if [ -n "$(CLOCK_SPEF)" ]; then \
	  ECO_INPUT=$(CLOCK_ODB) ECO_SPEF=$(CLOCK_SPEF) $(OPENROAD) -log $(OUT)/logs/clock_extract.log \
	    flow/eco_extract.tcl || exit 1; \
	fi; \
	failed=0; \
	for corner in SS TT FF; do \
	  CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) \
	    -log $(OUT)/logs/clock_report_$$corner.log scripts/clock_report.tcl || failed=1; \
	done; \
	test $$failed -eq 0

# Global route usage over the pass-through corridor, all layers and M5 and M7 alone, as maps and
# figures. Any map cell of the corridor above 100% fails.
CORRIDOR_HALF_WIDTH := 15.0

CONGESTION_ODB ?= $(OUT)/repair.odb

congestion-check: $(CONGESTION_ODB) flow/congestion_map.tcl flow/congestion_image.py
	CONGESTION_ODB=$(CONGESTION_ODB) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) \
	  -exit -log $(OUT)/logs/congestion_map.log flow/congestion_map.tcl
	@failed=0; \
	for layer in all M5 M7; do \
	  $(PYTHON) flow/congestion_image.py $(OUT)/congestion_$$layer.csv $(OUT)/congestion_$$layer.png \
	    $(OUT)/congestion_$$layer.rpt $(CORRIDOR_HALF_WIDTH) || failed=1; \
	  cat $(OUT)/congestion_$$layer.rpt; \
	done; \
	test $$failed -eq 0

# Clock wires inside the pass-through corridor on the routed database: M6 only on the bus layers,
# M5 to M7, apart from via stubs. Leaf wiring below M5 is counted but allowed.
CORRIDOR_ODB ?= $(OUT)/final.odb

corridor-check: $(CORRIDOR_ODB) scripts/corridor_clock.tcl
	CORRIDOR_ODB=$(CORRIDOR_ODB) CORRIDOR_HALF_WIDTH=$(CORRIDOR_HALF_WIDTH) $(OPENROAD) \
	  -log $(OUT)/logs/corridor_clock.log scripts/corridor_clock.tcl

# Scan shift through every chain, clock controller pulses and the four-state reset run on the
# placed netlist. They take about 25 minutes together, so they run with the full build, not in CI.
DFT_ODB ?= $(OUT)/final.odb

dft-check: $(DFT_ODB)
	$(PYTHON) scripts/scan_shift/run.py $(DFT_ODB)
	$(PYTHON) scripts/occ_pulses/run.py $(DFT_ODB)
	$(PYTHON) scripts/reset_xcheck/run.py $(DFT_ODB)

# The generators rewrite the committed vectors, so a difference means they are stale.
model-check:
	$(PYTHON) model/transforms.py
	$(PYTHON) model/slice_model.py
	$(PYTHON) model/bin_schedule.py --check
	$(PYTHON) model/closed_loop.py
	$(PYTHON) model/generate_cases.py
	$(PYTHON) model/generate_engine_cases.py
	git diff --exit-code --stat -- tests/cases

# The drawn carry-save sum mutant of the forward 16-point twiddle multiplier changes no output of
# its stage (Verification, section Coverage and mutants).
mutant-proof:
	$(PYTHON) scripts/multiplier_mutant/run.py

function-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

# STEPS SIDE BY SIDE
# The steps of the first list run one after another, then those of the second side by side, each
# as a make of its own with its own log. Every step runs even after another fails. Once all have
# ended, the end of each log is printed, or the whole log of a failed step, and the last line
# counts them.
# Sub-makes get no -o from GNU make. A build that keeps a database with -o names it in KEEP too,
# so that the steps below keep it as well (make -o F signoff KEEP=F); in build Q6 the check
# steps began the build again from the scan stage.
KEEP ?=
KEEP_FLAGS := $(foreach file,$(KEEP),-o $(file))

define run_steps
	@mkdir -p $(OUT)/logs
	@for step in $(1); do \
	  $(MAKE) --no-print-directory $(KEEP_FLAGS) $$step > $(OUT)/logs/$(3)_$$step.out 2>&1; \
	  echo $$? > $(OUT)/logs/$(3)_$$step.status; \
	done; \
	for step in $(2); do \
	  rm -f $(OUT)/logs/$(3)_$$step.status; \
	  ( $(MAKE) --no-print-directory $(KEEP_FLAGS) $$step > $(OUT)/logs/$(3)_$$step.out 2>&1; \
	    echo $$? > $(OUT)/logs/$(3)_$$step.status ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(1) $(2); do \
	  echo "== $$step"; \
	  if [ "$$(cat $(OUT)/logs/$(3)_$$step.status 2>/dev/null)" = "0" ]; then \
	    tail -n 40 $(OUT)/logs/$(3)_$$step.out; \
	    passed=$$((passed + 1)); \
	  else \
	    cat $(OUT)/logs/$(3)_$$step.out; \
	    failed=$$((failed + 1)); \
	    echo "step $$step failed"; \
	  fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# SIGN-OFF
# The whole build from the checkout to the GDS, then side by side the signoff command on it and
# the project's own clock, congestion, corridor, scan, clock controller and four-state checks.
SIGNOFF_STEPS := signoff-run clock-check congestion-check corridor-check dft-check

signoff: $(OUT)/final.gds
	$(call run_steps,,$(SIGNOFF_STEPS),signoff)

signoff-run: $(OUT)/final.gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(DESIGN)

# CONTINUOUS INTEGRATION
# The model checks rewrite the committed vectors that the bench reads, so the bench checks follow
# them. Beside these, the flow takes the design through global placement. The
# early sign-off checks read the scan database, which the first placement by wire length has
# placed, while global placement runs, and the floorplan and scan check reads its result.
ci:
	$(call run_steps,,ci-function ci-placement,ci)

# The flow is the longer job, and synthesis and the stages up to scan run mostly on one thread. The
# function checks run at a lower priority, so that their two dozen simulation jobs take the cores
# that the flow leaves idle rather than slow its single-threaded steps.
ci-function:
	@nice -n 10 $(MAKE) --no-print-directory model-check && \
	  nice -n 10 $(MAKE) --no-print-directory mutant-proof && \
	  nice -n 10 $(MAKE) --no-print-directory function-check

# The early sign-off checks beside global placement run at the function checks' priority and take
# what global placement leaves. More threads did not shorten global placement (README, open item
# on CI time).

ci-placement:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target scan $(OUT)/pdn_check_VDD.txt $(OUT)/pdn_check_VSS.txt && \
	  $(MAKE) --no-print-directory -j 2 --output-sync=target ci-early ci-floorplan

ci-early:
	@nice -n 10 $(MAKE) --no-print-directory early CHECK_ODB=$(OUT)/scan.odb

ci-floorplan:
	@$(MAKE) --no-print-directory global-place && \
	  $(MAKE) --no-print-directory check CHECK_ODB=$(OUT)/global_place.odb CHECK_LEGAL=0

clean:
	rm -rf $(OUT)
