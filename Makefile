# Ambleside-FEC implementation flow

include tools/tools.mk
include tools/power.mk

DESIGN := ambleside_fec

# Speed grades
# The 120 MHz macro builds under build/, the 140 MHz grade (GRADE=140) under build/grade_140/ from the
# same sources, with its own period, sign-off configuration and design description.
GRADE ?= 120
ifeq ($(GRADE),120)
CONFIG := $(DESIGN)
BUILD ?= build
CLOCK_PERIOD := 8.333
PICTURE ?= doc/placement.png
LAYOUT_PICTURE ?= doc/layout.png
CROSSTALK_OPEN :=
CLOCK_OPEN :=
else ifeq ($(GRADE),140)
CONFIG := $(DESIGN)_140
BUILD ?= build/grade_140
CLOCK_PERIOD := 7.142
PICTURE ?= doc/placement_140.png
LAYOUT_PICTURE ?= doc/layout_140.png
CROSSTALK_OPEN :=
# The grade's register skew at both corners stays over release 1.2's by more than 10% (tb/pending, clock_report)
CLOCK_OPEN := slow_skew_to_1.2 fast_skew_to_1.2
FOOTPRINT_LEF := build/views/$(DESIGN).lef
else
$(error GRADE is 120 or 140, not $(GRADE))
endif
# Release 1.0's die, rows and pins, whose pins both grades copy
export FOOTPRINT_DEF := signoff/$(DESIGN).footprint.def
export GRADE CLOCK_PERIOD

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(BUILD)/synth/$(DESIGN).v
FINAL := $(BUILD)/final
ECO_CHANGES := $(sort $(wildcard eco/*.tcl))
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export LAYOUT_PYTHON

export BUILD_DIR := $(BUILD)
export FLOW_HOME THREADS NETLIST

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/libraries.tcl $(CONSTRAINTS)

# Content stamps
# Each stage depends on a stamp that holds a hash of its inputs' contents. The stamp is rewritten only
# when that hash changes, so a stage reruns on a changed input and never on a new date alone.
STAMPS := $(BUILD)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place clock_tree global_route route fill eco_round metal_fill final gds clock_report timing picture layout_picture check clean FORCE
all: timing check

# Synthesis
$(STAMPS)/synth.in: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(stamp)
$(NETLIST): $(STAMPS)/synth.in
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(SYNTH) tools/synth.tcl $(BUILD)/synth constraints/flow.sdc $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst|total)' $(BUILD)/synth/results.rpt
synth: $(NETLIST)

# Layout stages: one script and one database each
# stage NAME, SCRIPT, UPSTREAM, EXTRA INPUTS
# The floorplan hashes the netlist itself, so an RTL edit that leaves the netlist alone stops there.
define layout_stage
$(STAMPS)/$(1).in: $(3) flow/$(2).tcl $(FLOW_COMMON) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1).odb: $(STAMPS)/$(1).in
	@mkdir -p $(BUILD)/logs
	$(PNR) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST),flow/check_macros.tcl $(FOOTPRINT_DEF)))
$(eval $(call layout_stage,2_scan,scan_insert,$(STAMPS)/1_floorplan.in,))
$(eval $(call layout_stage,3_grid,power_grid,$(STAMPS)/2_scan.in,))
$(eval $(call layout_stage,4_global_place,place,$(STAMPS)/3_grid.in,))
$(eval $(call layout_stage,5_scan_chains,scan_stitch,$(STAMPS)/4_global_place.in,))
$(eval $(call layout_stage,6_placed,legalize,$(STAMPS)/5_scan_chains.in,flow/spare_cells.tcl))

# A stage's stamp also needs its upstream database built first
$(STAMPS)/2_scan.in: | $(BUILD)/1_floorplan.odb
$(STAMPS)/3_grid.in: | $(BUILD)/2_scan.odb
$(STAMPS)/4_global_place.in: | $(BUILD)/3_grid.odb
$(STAMPS)/5_scan_chains.in: | $(BUILD)/4_global_place.odb
$(STAMPS)/6_placed.in: | $(BUILD)/5_scan_chains.odb

$(eval $(call layout_stage,7_clock_tree,clock_tree,$(STAMPS)/6_placed.in,flow/corners.tcl flow/clock_rule.tcl flow/em_corners.tcl flow/sram_ties.tcl))
$(eval $(call layout_stage,8_global_route,global_route,$(STAMPS)/7_clock_tree.in,flow/corners.tcl flow/noise.tcl flow/noise/holding.tsv flow/clock_rule.tcl))

$(eval $(call layout_stage,9_route,route,$(STAMPS)/8_global_route.in,flow/corners.tcl flow/crosstalk_repair.tcl flow/clock_balance.tcl flow/noise.tcl flow/noise_victims.tcl flow/noise/holding.tsv flow/noise/immunity.tsv flow/clock_rule.tcl))
$(eval $(call layout_stage,10_fill,fill,$(STAMPS)/9_route.in,flow/corners.tcl))
$(eval $(call layout_stage,11_eco,eco,$(STAMPS)/10_fill.in,flow/corners.tcl $(ECO_CHANGES) $(BUILD)/reports/junction_nets.txt))
$(eval $(call layout_stage,11_metal_fill,metal_fill,$(STAMPS)/11_eco.in,flow/corners.tcl flow/gds_merge.py flow/metal_windows.py))
$(eval $(call layout_stage,12_final,final,$(STAMPS)/11_metal_fill.in,flow/corners.tcl))

$(STAMPS)/7_clock_tree.in: | $(BUILD)/6_placed.odb
$(STAMPS)/8_global_route.in: | $(BUILD)/7_clock_tree.odb
$(STAMPS)/9_route.in: | $(BUILD)/8_global_route.odb
$(STAMPS)/10_fill.in: | $(BUILD)/9_route.odb
$(STAMPS)/11_eco.in: | $(BUILD)/10_fill.odb

# Nets that the ECO stage routes again, found on the filled layout
$(BUILD)/reports/junction_nets.txt: $(STAMPS)/10_fill.in flow/junction_nets.py | $(BUILD)/10_fill.odb
	@mkdir -p $(BUILD)/reports
	python3 flow/junction_nets.py $(BUILD)/10_fill.def > $@
	@echo "junction_nets: $$(wc -l < $@) nets to route again"
$(STAMPS)/11_metal_fill.in: | $(BUILD)/11_eco.odb
$(STAMPS)/12_final.in: | $(BUILD)/11_metal_fill.odb

# The final stage writes these beside its database
$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v: $(BUILD)/12_final.odb ;

floorplan: $(BUILD)/3_grid.odb
place: $(BUILD)/6_placed.odb
clock_tree: $(BUILD)/7_clock_tree.odb
global_route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
fill: $(BUILD)/10_fill.odb
eco_round: $(BUILD)/11_eco.odb
metal_fill: $(BUILD)/11_metal_fill.odb
final: $(BUILD)/12_final.odb

# GDS: the final DEF's wires with the kit's cell and SRAM layouts, merged in KLayout
$(STAMPS)/gds.in: $(STAMPS)/12_final.in flow/gds_merge.py FORCE | $(BUILD)/12_final.odb
	$(stamp)
$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds.in
	python3 flow/junction_nets.py --none $(FINAL)/$(DESIGN).def
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FINAL)/$(DESIGN).def $@ $(FLOW_HOME)/platforms/ihp-sg13g2 \
		> $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log
gds: $(FINAL)/$(DESIGN).gds

# Every 800 um window of Metal1 to Metal5 at 25% coverage or more on the final GDS, drawn metal and fill
# together, as the kit's density deck judges them (M1Fil.h to M5Fil.h). The deck's chip-wide rules on Activ and
# TopMetal2 are the chip's.
.PHONY: density
density: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(BUILD)/reports
	$(LAYOUT_PYTHON) flow/metal_windows.py $< --jobs $(THREADS) --report $(BUILD)/reports/windows.tsv --check

# Clock skew and insertion delay of the final layout at each corner
clock_report: $(BUILD)/12_final.odb
	$(call open_status,clock_report,(CLOCK_STAGE=12_final CLOCK_OPEN="$(CLOCK_OPEN)" $(PNR) flow/clock_report.tcl \
		> $(BUILD)/logs/clock_report.log 2>&1; result=$$?; [ $$result -eq 0 ] || tail -20 $(BUILD)/logs/clock_report.log; exit $$result))
	@cat $(BUILD)/reports/clock_12_final.txt

# Timing after placement, slow corner
$(STAMPS)/timing.in: $(STAMPS)/6_placed.in flow/timing.tcl $(FLOW_COMMON) FORCE | $(BUILD)/6_placed.odb
	$(stamp)
$(BUILD)/reports/timing_placed.txt: $(STAMPS)/timing.in
	@mkdir -p $(BUILD)/logs
	$(PNR) flow/timing.tcl > $(BUILD)/logs/timing.log 2>&1 || { tail -20 $(BUILD)/logs/timing.log; exit 1; }
	@cat $@
timing: $(BUILD)/reports/timing_placed.txt

# Layout picture for the README
$(STAMPS)/picture.in: $(STAMPS)/6_placed.in flow/picture.tcl FORCE | $(BUILD)/6_placed.odb
	$(stamp)
$(PICTURE): $(STAMPS)/picture.in
	@mkdir -p $(BUILD)/logs
	PICTURE=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
picture: $(PICTURE)

# Picture of the routed design
$(STAMPS)/layout_picture.in: $(STAMPS)/12_final.in flow/layout_picture.tcl FORCE | $(BUILD)/12_final.odb
	$(stamp)
$(LAYOUT_PICTURE): $(STAMPS)/layout_picture.in
	PICTURE=$@ $(VIEWER) flow/layout_picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/layout_picture.log; exit 1; }
layout_picture: $(LAYOUT_PICTURE)

# Release 1.0's die and pins and the layout's own floorplan rows, on the final layout or on a stage's
# (FOOTPRINT_STAGE=6_placed in CI). Those rows must keep release 1.0's and may add only the pin-edge pieces. The row pieces along the pin edges are out of the layout from the grid stage
# until the SRAM ties are placed on the built tree.
FOOTPRINT_STAGE ?= final
FOOTPRINT_ROWS := --floorplan $(BUILD)/1_floorplan.def \
	$(if $(filter 3_grid 4_global_place 5_scan_chains 6_placed,$(FOOTPRINT_STAGE)),--rows-out 'ROW_PIN_*')
.PHONY: footprint
footprint:
	python3 scripts/check_footprint.py $(FOOTPRINT_ROWS) \
		$(if $(filter final,$(FOOTPRINT_STAGE)),$(FINAL)/$(DESIGN).def,$(BUILD)/$(FOOTPRINT_STAGE).def)

# Spare modules against the placement grid, on the final layout held to the placed one too, or on a stage's
# layout alone (CI)
SPARE_STAGE ?= final
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: spares
spares:
	@mkdir -p $(BUILD)/reports
	python3 flow/spare_check.py --lef $(CELL_LEF) --liberty $(CELL_LIBERTY) --report $(BUILD)/reports/spares.txt \
		$(if $(filter final,$(SPARE_STAGE)),$(FINAL)/$(DESIGN).def --placed $(BUILD)/6_placed.def,$(BUILD)/$(SPARE_STAGE).def)

# Cells and area of the final layout by the step that placed them, against an earlier release's final DEF
# (RECOUNT_BEFORE, such as a build of that release's commit), and by the first stage whose DEF holds each cell
RECOUNT_STAGES := 4_global_place 6_placed 7_clock_tree 8_global_route 9_route
.PHONY: recount
recount: $(BUILD)/12_final.odb
	@test -n "$(RECOUNT_BEFORE)" || { echo "recount: give RECOUNT_BEFORE, the earlier final DEF"; exit 1; }
	python3 flow/recount.py --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --before $(RECOUNT_BEFORE) \
		$(foreach stage,$(RECOUNT_STAGES),$(if $(wildcard $(BUILD)/$(stage).def),--stage $(stage)=$(BUILD)/$(stage).def)) \
		$(FINAL)/$(DESIGN).def

# Buffers and repeaters of a final layout by the bound that needs them, each judged as if it alone were taken
# out, in both modes at both corners, plain and under the crosstalk bound (CAUSE_DB, the final database by default),
# and with CAUSE_BEFORE, an earlier layout's cells.tsv, the change of each class by cause
CAUSE_DB ?= $(FINAL)/$(DESIGN).odb
CAUSES := $(BUILD)/reports/buffer_causes
CAUSE_VIEWS := func:slow:0 shift:slow:0 func:slow:1 shift:slow:1 func:fast:0 shift:fast:0 func:fast:1 shift:fast:1
FAST_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
.PHONY: buffer_causes
buffer_causes:
	@test -f $(CAUSE_DB) || { echo "buffer_causes: FAIL, no $(CAUSE_DB)"; exit 1; }
	@mkdir -p $(CAUSES) $(BUILD)/logs
	@for view in $(CAUSE_VIEWS); do \
		set -- $$(echo $$view | tr : ' '); \
		CAUSE_DB=$(CAUSE_DB) CAUSE_MODE=$$1 CAUSE_CORNER=$$2 CAUSE_BOUND=$$3 CAUSE_OUT=$(CAUSES)/$$1_$$2_$$3.tsv \
			$(PNR) flow/buffer_causes.tcl > $(BUILD)/logs/buffer_causes_$$1_$$2_$$3.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/buffer_causes_$$1_$$2_$$3.log; exit 1; }; \
		grep -h "^timing\|^buffer causes" $(BUILD)/logs/buffer_causes_$$1_$$2_$$3.log; \
	done
	python3 flow/buffer_causes.py --slow-lib $(CELL_LIBERTY) --fast-lib $(FAST_LIBERTY) --lef $(CELL_LEF) \
		--bus-segment-length $$(sed -n 's/^set bus_segment_length //p' flow/settings.tcl) \
		$(foreach mode,func shift,--setup $(CAUSES)/$(mode)_slow_0.tsv --setup-bound $(CAUSES)/$(mode)_slow_1.tsv \
			--hold $(CAUSES)/$(mode)_fast_0.tsv --hold-bound $(CAUSES)/$(mode)_fast_1.tsv) \
		--cells $(CAUSES)/cells.tsv | tee $(BUILD)/reports/buffer_causes.txt
	$(if $(CAUSE_BEFORE),python3 flow/cause_change.py $(CAUSE_BEFORE) $(CAUSES)/cells.tsv | tee -a $(BUILD)/reports/buffer_causes.txt)

# Tie nets of asynchronous pins held inactive, on the final layout or on a stage's (TIE_STAGE=6_placed in CI)
TIE_STAGE ?= final
# The SRAMs' tied inputs are held to the same reach. Their own ties are placed on the built tree, so on a stage
# before it the repair's ties still serve them and their distance is an open kind.
TIES_OPEN ?= $(if $(filter 1_floorplan 2_scan 3_grid 4_global_place 5_scan_chains 6_placed,$(TIE_STAGE)),sram-far)
SRAM_LEFS := $(foreach master,$(shell sed -n 's/^set sram_masters {\(.*\)}/\1/p' flow/settings.tcl),\
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(master).lef)
.PHONY: ties
ties:
	@mkdir -p $(BUILD)/reports
	$(call open_status,ties,python3 flow/tie_check.py --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
		--liberty $(CELL_LIBERTY) $(foreach kind,$(TIES_OPEN),--open $(kind)) --report $(BUILD)/reports/ties.txt \
		$(if $(filter final,$(TIE_STAGE)),$(FINAL)/$(DESIGN).def,$(BUILD)/$(TIE_STAGE).def))

# Floorplan and scan targets, on the floorplan and on the placed design
check: $(BUILD)/1_floorplan.odb $(BUILD)/6_placed.odb
	CHECK_STAGE=1_floorplan $(PNR) flow/check.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/logs/check_floorplan.log; exit 1; }
	CHECK_STAGE=6_placed $(PNR) flow/check.tcl > $(BUILD)/logs/check_placed.log 2>&1 \
		|| { tail -30 $(BUILD)/logs/check_placed.log; exit 1; }
	@cat $(BUILD)/reports/check_1_floorplan.txt $(BUILD)/reports/check_6_placed.txt

# Sign-off
# Both grades are rebuilt from nothing, synthesis to GDS, the 120 MHz macro first because the grade
# takes its pins from it. The sign-off command then judges the two layouts side by side, each on
# SIGNOFF_THREADS cores, and after it each of the project's own checks runs on each grade. A check is a
# make target that fails on a miss; add more to SIGNOFF_SCRIPTS. Every one runs even when an earlier
# one fails, and any failure fails the target. With --record the two runs go one after the other,
# because both write runs/signoff.csv.
SIGNOFF_GRADES ?= 120 140
SIGNOFF_SCRIPTS ?= footprint spares ties check clock_report density xprop scan-final shift_path path_report lanes crosstalk em
SIGNOFF_THREADS ?= 7
# Options for the sign-off command, such as --record after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run signoff-scripts
signoff:
	@for grade in $(SIGNOFF_GRADES); do $(MAKE) --no-print-directory GRADE=$$grade clean || exit 1; done
	@for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade gds layout_picture views || exit 1; \
	done
	@failed=""; \
	if [ -n "$(findstring --record,$(SIGNOFF_FLAGS))" ]; then \
		for grade in $(SIGNOFF_GRADES); do \
			$(MAKE) --no-print-directory GRADE=$$grade signoff-run || failed="$$failed sign-off-$$grade"; \
		done; \
	else \
		runs=""; \
		for grade in $(SIGNOFF_GRADES); do \
			$(MAKE) --no-print-directory GRADE=$$grade signoff-run & runs="$$runs $$grade:$$!"; \
		done; \
		for run in $$runs; do wait $${run#*:} || failed="$$failed sign-off-$${run%%:*}"; done; \
	fi; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade signoff-scripts || failed="$$failed scripts-$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -s tb/pending ]; then \
		echo "signoff: nothing failed for grades $(SIGNOFF_GRADES) but the open items of tb/pending:"; cat tb/pending; \
	else echo "signoff: the sign-off command and every project check passed for grades $(SIGNOFF_GRADES)"; fi

# One grade's sign-off run, its output kept in the grade's logs
signoff-run:
	@mkdir -p $(BUILD)/logs
	@status=0; signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/logs/signoff.log 2>&1 || status=$$?; \
	sed 's/^/$(CONFIG): /' $(BUILD)/logs/signoff.log; \
	exit $$status

# open_status NAME, COMMAND: runs a check's script; its exit status 3, a miss of open kinds alone, leaves
# $(BUILD)/reports/NAME.open behind, and any failure still fails the target
define open_status
	@rm -f $(BUILD)/reports/$(1).open
	@status=0; $(2) || status=$$?; \
	if [ $$status -eq 3 ]; then touch $(BUILD)/reports/$(1).open; fi; exit $$status
endef

# A check that ran in full and found only misses of the kinds it was told are open leaves NAME.open in the
# reports (exit status 3 of its script, see open_status). Such a check is reported as open, not failed, if
# its name heads a row of tb/pending, as the sign-off command reports its own pending rows.
signoff-scripts:
	@rm -f $(BUILD)/reports/*.open; failed=""; open=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
		if ! $(MAKE) --no-print-directory $$script; then \
			if [ -f $(BUILD)/reports/$$script.open ] && [ -f tb/pending ] && grep -q "^$$script " tb/pending; then \
				open="$$open $$script"; \
			else failed="$$failed $$script"; fi; \
		fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: $(CONFIG) open, listed in tb/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: $(CONFIG) failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: every other project check passed for $(CONFIG)"; \
	else echo "signoff: every project check passed for $(CONFIG)"; fi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/final $(BUILD)/*.odb $(BUILD)/*.def

# Equivalence of the placed netlist with the RTL
PLACED_NETLIST := $(BUILD)/6_placed.v
SYNTH_HINTS := $(BUILD)/synth/hints

.PHONY: equiv
$(STAMPS)/netlist.in: $(STAMPS)/6_placed.in flow/write_netlist.tcl FORCE | $(BUILD)/6_placed.odb
	$(stamp)
$(PLACED_NETLIST): $(STAMPS)/netlist.in
	@mkdir -p $(BUILD)/logs
	NETLIST_STAGE=6_placed $(PNR) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/write_netlist.log; exit 1; }
equiv: $(PLACED_NETLIST) $(NETLIST)
	$(EQUIVALENCE) $(BUILD)/equiv $(PLACED_NETLIST) $(SYNTH_HINTS) $(RTL_FILES)

# Continuous integration
# The function checks need only the sources, so they run beside the flow, on 6 cores against its 8.
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_JOBS := 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LOGS := $(BUILD)/logs/ci

.PHONY: ci ci-model ci-function ci-early
ci-model:
	python3 -m unittest model.test_model
	python3 doc/gen_base_table.py --check
	python3 scripts/gen_grade_design.py --check

# signoff_run LOG, OPTIONS: only PASS, OPEN and PARTIAL pass, as the last line of the run.
# OPTIONS must not hold a bare comma, which would split the call's arguments.
define signoff_run
	@mkdir -p $(CI_LOGS)
	@status=0; signoff run $(SIGNOFF_CONFIG) $(2) > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
	cat $(CI_LOGS)/$(1).log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(CI_LOGS)/$(1).log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'; then \
		echo "ci: sign-off run $(1) failed (exit $$status)"; exit 1; \
	fi
endef

ci-function:
	$(call signoff_run,function,--only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function)

ci-early: $(BUILD)/6_placed.odb
	$(call signoff_run,early,--early $(BUILD)/6_placed.def -j $(THREADS) --out $(BUILD)/signoff/ci-early)

# ci_step NAME, COMMAND: runs one step, times it, and stops the target when it fails
define ci_step
start=$$(date +%s); \
if $(2); then result=passed; else result=FAILED; failed=1; fi; \
echo "ci: $(1) $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/steps.txt; \
[ -z "$$failed" ]
endef

ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/steps.txt
	@$(call ci_step,model,$(MAKE) --no-print-directory ci-model)
	@$(call ci_step,release bench,$(MAKE) --no-print-directory ci-release)
	@{ $(call ci_step,function,$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.out 2>&1); } & function=$$!; \
	flow=0; \
	{ $(call ci_step,place,$(MAKE) --no-print-directory place) && \
	  $(call ci_step,equiv,$(MAKE) --no-print-directory equiv) && \
	  $(call ci_step,early,$(MAKE) --no-print-directory ci-early) && \
	  $(call ci_step,check,$(MAKE) --no-print-directory check) && \
	  $(call ci_step,footprint,$(MAKE) --no-print-directory footprint FOOTPRINT_STAGE=6_placed) && \
	  $(call ci_step,spares,$(MAKE) --no-print-directory spares SPARE_STAGE=6_placed) && \
	  $(call ci_step,ties,$(MAKE) --no-print-directory ties TIE_STAGE=6_placed || test -f build/reports/ties.open) && \
	  $(call ci_step,scan,$(MAKE) --no-print-directory scan-sim) && \
	  $(call ci_step,xprop,$(MAKE) --no-print-directory xprop) && \
	  $(call ci_step,base def,$(MAKE) --no-print-directory base-def-check); } || flow=1; \
	{ $(call ci_step,grade-140 place,$(MAKE) --no-print-directory GRADE=140 place) && \
	  $(call ci_step,grade-140 equiv,$(MAKE) --no-print-directory GRADE=140 equiv) && \
	  $(call ci_step,grade-140 early,$(MAKE) --no-print-directory GRADE=140 ci-early) && \
	  $(call ci_step,grade-140 check,$(MAKE) --no-print-directory GRADE=140 check) && \
	  $(call ci_step,grade-140 footprint,$(MAKE) --no-print-directory GRADE=140 footprint FOOTPRINT_STAGE=6_placed) && \
	  $(call ci_step,grade-140 spares,$(MAKE) --no-print-directory GRADE=140 spares SPARE_STAGE=6_placed) && \
	  $(call ci_step,grade-140 ties,$(MAKE) --no-print-directory GRADE=140 ties TIE_STAGE=6_placed || test -f build/grade_140/reports/ties.open) && \
	  $(call ci_step,grade-140 scan,$(MAKE) --no-print-directory GRADE=140 scan-sim) && \
	  $(call ci_step,grade-140 base def,$(MAKE) --no-print-directory GRADE=140 base-def-check); } || flow=1; \
	wait $$function || flow=1; \
	cat $(CI_LOGS)/function.out; \
	echo "ci: steps"; cat $(CI_LOGS)/steps.txt; \
	echo "ci: $$(grep -c ' passed in ' $(CI_LOGS)/steps.txt) passed, $$(grep -c ' FAILED in ' $(CI_LOGS)/steps.txt) failed"; \
	exit $$flow

# The released layout rebuilt
# The sources on main must still rebuild the release's final layout exactly. Each grade's final DEF is compared
# with its released hash in signoff/base_def.sha256, a line in sha256sum's format
# for each grade, rebuilt at the release's 8 threads.
BASE_DEF_HASHES := signoff/base_def.sha256
BASE_DEF_THREADS := 8

.PHONY: base-def-check
base-def-check:
	@$(MAKE) --no-print-directory THREADS=$(BASE_DEF_THREADS) final
	@line=$$(grep -E '^[0-9a-f]{64}  $(FINAL)/$(DESIGN).def$$' $(BASE_DEF_HASHES)); \
	if [ -z "$$line" ]; then echo "base-def-check: $(BASE_DEF_HASHES) has no released hash for $(FINAL)/$(DESIGN).def"; exit 1; fi; \
	echo "$$line" | sha256sum --check --strict

# Scan shift and four-state reset simulations
# The scan simulation reads a stitched netlist, the placed one unless SCAN_NETLIST names another
# (the final netlist, for one). A netlist under $(BUILD) that is missing or older than its database
# is written from that database first. Layout is never started from here.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DATABASE ?= $(SCAN_NETLIST:.v=.odb)
SCAN_SHIFT ?= bash tools/scan_shift.sh
XPROP ?= bash tools/xprop.sh
SIM_OUT := $(BUILD)/sim

.PHONY: scan-sim scan-final xprop
scan-sim:
	@if [ ! -f $(SCAN_NETLIST) ] || [ $(SCAN_DATABASE) -nt $(SCAN_NETLIST) ]; then \
		if [ ! -f $(SCAN_DATABASE) ]; then \
			echo "SCAN FAIL: neither $(SCAN_NETLIST) nor $(SCAN_DATABASE) exists"; exit 1; \
		fi; \
		mkdir -p $(BUILD)/logs; \
		NETLIST_STAGE=$(patsubst $(BUILD)/%.odb,%,$(SCAN_DATABASE)) $(PNR) flow/write_netlist.tcl \
			> $(BUILD)/logs/scan_netlist.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/scan_netlist.log; echo "SCAN FAIL: $(SCAN_NETLIST) could not be written"; exit 1; }; \
	fi
	@$(SCAN_SHIFT) $(SIM_OUT)/scan_shift $(SCAN_NETLIST)

xprop:
	@$(XPROP) $(SIM_OUT)/xprop $(RTL_FILES)

# The scan shift simulation on the final netlist, for sign-off
scan-final:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL)/$(DESIGN).v

# Mutants that survive the bench, in the model and in differential runs of the RTL against changed copies
DIFFERENTIAL ?= bash tools/differential.sh

.PHONY: survivors
survivors:
	python3 -m model.survivors
	python3 tests/survivors/run_differential.py --work $(BUILD)/survivors --simulate "$(DIFFERENTIAL)"

# Edge-memory nets across the corridor (design review R9)
corridor: $(BUILD)/4_global_place.odb
	$(PNR) flow/corridor_report.tcl > $(BUILD)/logs/corridor.log 2>&1 || { tail -20 $(BUILD)/logs/corridor.log; exit 1; }
	@cat $(BUILD)/reports/corridor_4_global_place.txt

# Lane groups against their posterior macros: register centres, write-bus length and slack
LANE_STAGE ?= 12_final
.PHONY: lanes
lanes: $(BUILD)/$(LANE_STAGE).odb
	LANE_STAGE=$(LANE_STAGE) $(PNR) flow/lane_report.tcl > $(BUILD)/logs/lanes.log 2>&1 || { tail -20 $(BUILD)/logs/lanes.log; exit 1; }
	@cat $(BUILD)/reports/lanes_$(LANE_STAGE).txt

# Hand-off views
# Each mode and corner gets a router session with that corner alone loaded. The functional sessions
# extract the parasitics, and the shift sessions time from the SPEF so written. The slow sessions
# also write their mode's flat SDC, and the functional one the abstract LEF, whose obstructions are
# then cut back from the pins. The views are read from the final database and checked against the
# RTL top, the die and the technology LEF.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
FEED_PITCH ?= 75.6
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
BLOATED_LEF := $(BUILD)/reports/$(DESIGN)_bloated.lef
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).v \
	$(VIEWS)/power_sources.toml $(VIEWS)/power_ends.toml \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_shift_$(corner).lib \
		$(VIEWS)/$(DESIGN)_$(corner).spef)

# view_session MODE, CORNER, TARGETS, EXTRA INPUTS
define view_session
$(3) &: $(BUILD)/12_final.odb flow/views.tcl $(FLOW_COMMON) $(4)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) flow/views.tcl > $(BUILD)/logs/views_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/logs/views_$(1)_$(2).log; exit 1; }
endef

$(eval $(call view_session,func,slow,$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef $(BLOATED_LEF) $(VIEWS)/$(DESIGN).sdc))
$(eval $(call view_session,func,fast,$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.spef))
$(eval $(call view_session,shift,slow,$(VIEWS)/$(DESIGN)_shift_slow.lib $(VIEWS)/$(DESIGN)_shift.sdc,$(VIEWS)/$(DESIGN)_slow.spef))
$(eval $(call view_session,shift,fast,$(VIEWS)/$(DESIGN)_shift_fast.lib,$(VIEWS)/$(DESIGN)_fast.spef))

$(VIEWS)/$(DESIGN).lef: $(BLOATED_LEF) flow/pin_access.py
	python3 flow/pin_access.py --tech $(TECH_LEF) --output $@ $(BLOATED_LEF)

$(VIEWS)/$(DESIGN).v: $(BUILD)/12_final.odb
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN).v $@

$(VIEWS)/power_sources.toml: $(BUILD)/12_final.odb flow/feed_points.py
	@mkdir -p $(VIEWS)
	python3 flow/feed_points.py --pitch $(FEED_PITCH) $(FINAL)/$(DESIGN).def > $@

# Release 1.0's outline and pins as a LEF abstract, which each grade's LEF must match
RELEASE_LEF := $(BUILD)/reports/release_1.0.lef
$(RELEASE_LEF): signoff/$(DESIGN).footprint.def scripts/footprint_lef.py
	@mkdir -p $(dir $@)
	python3 scripts/footprint_lef.py --footprint $< --output $@

.PHONY: views
views: $(VIEW_FILES) $(RELEASE_LEF)
	python3 flow/check_views.py --top $(DESIGN) --rtl rtl/$(DESIGN).v --def $(FINAL)/$(DESIGN).def \
		--tech $(TECH_LEF) --lef $(VIEWS)/$(DESIGN).lef \
		$(foreach corner,$(VIEW_CORNERS),--liberty func $(corner) $(VIEWS)/$(DESIGN)_$(corner).lib \
			--liberty shift $(corner) $(VIEWS)/$(DESIGN)_shift_$(corner).lib) \
		--sdc func $(VIEWS)/$(DESIGN).sdc constraints/func.sdc --sdc shift $(VIEWS)/$(DESIGN)_shift.sdc constraints/shift.sdc \
		--clock-period $(CLOCK_PERIOD) --footprint $(RELEASE_LEF) $(if $(FOOTPRINT_LEF),--footprint $(FOOTPRINT_LEF))

# Worst paths through the shift network on the final layout at the slow corner, timed once with the
# slow view's parasitics and once with none, and the wires' share of their delay
.PHONY: shift_path
shift_path: $(BUILD)/12_final.odb $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/reports/shift_path*
	SHIFT_PARASITICS=extracted $(PNR) flow/shift_path.tcl > $(BUILD)/logs/shift_path_extracted.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/shift_path_extracted.log; exit 1; }
	SHIFT_PARASITICS=none $(PNR) flow/shift_path.tcl > $(BUILD)/logs/shift_path_none.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/shift_path_none.log; exit 1; }
	@python3 flow/wire_share.py $(BUILD)/reports > $(BUILD)/reports/shift_path.txt
	@cat $(BUILD)/reports/shift_path.txt

# Worst path of each group on the final layout, setup at the slow corner and hold at the fast one, each
# corner in a session of its own on its view's parasitics, with the utilization and standard-cell density
.PHONY: path_report
path_report: $(BUILD)/12_final.odb $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/reports/path_report_*.txt
	REPORT_CORNER=slow $(PNR) flow/path_report.tcl > $(BUILD)/logs/path_report_slow.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/path_report_slow.log; exit 1; }
	REPORT_CORNER=fast $(PNR) flow/path_report.tcl > $(BUILD)/logs/path_report_fast.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/path_report_fast.log; exit 1; }
	@cat $(BUILD)/reports/path_report_slow.txt $(BUILD)/reports/path_report_fast.txt

# Crosstalk bound on the final layout and the hand-off parasitics: setup at the slow corner with every coupling
# capacitance counted twice and hold at the fast corner with none, in both modes, each mode and corner in a
# session of its own, then the noise analysis of every coupled net in each mode against its receivers' immunity
# curves. CROSSTALK_FLAGS=--curve-scale FACTOR scales every curve, only to test the check.
CROSSTALK_FLAGS ?=

.PHONY: crosstalk
crosstalk: $(BUILD)/12_final.odb $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(BUILD)/reports/crosstalk*
	@for mode in func shift; do for corner in slow fast; do \
		CROSSTALK_MODE=$$mode CROSSTALK_CORNER=$$corner $(PNR) flow/crosstalk.tcl \
			> $(BUILD)/logs/crosstalk_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/crosstalk_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call open_status,crosstalk,python3 flow/crosstalk.py --reports $(BUILD)/reports --views $(VIEWS) \
		--design $(DESIGN) --environment constraints/environment.sdc --open $(CROSSTALK_OPEN) $(CROSSTALK_FLAGS))

# Noise tables
# The receivers' immunity curves and the drivers' holding resistance, simulated from the kit's cell netlists.
# Only this target writes flow/noise, so that a layout stage never starts a characterization of its own. The
# check covers every cell and pin of the Liberty and simulates a sample of cells again.
NOISE_JOBS ?= 4
NOISE_WORK := $(BUILD)/noise_work

.PHONY: noise_tables noise_tables_check
noise_tables:
	@mkdir -p $(NOISE_WORK)
	python3 scripts/characterize_noise.py --jobs $(NOISE_JOBS) --work $(NOISE_WORK)

noise_tables_check:
	@mkdir -p $(NOISE_WORK)
	python3 scripts/characterize_noise.py --check --jobs $(NOISE_JOBS) --work $(NOISE_WORK)

# Supply feed at the straps' ends only
# The feed points of a chip without a TopMetal2 grid over the block. feed_ends fails when the committed file
# differs from the one of the layout just built, and ir_ends runs the sign-off's power and drop checks with it.
FEED_ENDS := signoff/$(DESIGN).power_ends.toml
LAYOUT_JOBS := 4

$(VIEWS)/power_ends.toml: $(BUILD)/12_final.odb flow/feed_points.py
	@mkdir -p $(VIEWS)
	python3 flow/feed_points.py --ends $(FINAL)/$(DESIGN).def > $@

.PHONY: feed_ends ir_ends
feed_ends: $(VIEWS)/power_ends.toml
	@cmp -s $< $(FEED_ENDS) || { echo "feed_ends: $(FEED_ENDS) differs from $<"; exit 1; }
	@echo "feed_ends: $(FEED_ENDS) is the layout's"

ir_ends: feed_ends
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D feed_points=$(FEED_ENDS) -D final=$(FINAL) \
		-D synth=$(BUILD)/synth -j $(LAYOUT_JOBS) --out $(BUILD)/signoff/ir_ends

# Metal-only trial change through a spare inverter, on a scratch copy of the final layout (not released)
# The changed RTL is a patched copy, synthesized for the equivalence check. The sign-off command then
# compares the changed layout's cells with the final layout's and its netlist with the changed RTL.
TRIAL := $(BUILD)/trial
TRIAL_CONFIG := trials/spare_inverter/ambleside_fec_trial.toml

.PHONY: spare_trial
spare_trial: $(BUILD)/12_final.odb
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)/rtl $(BUILD)/logs
	cp $(RTL_FILES) $(TRIAL)/rtl/
	patch -s -d $(TRIAL) -p1 < trials/spare_inverter/phase_valid.patch
	sed 's|"rtl/|"$(TRIAL)/rtl/|' design.json > $(TRIAL)/design.json
	$(SYNTH) tools/synth.tcl $(TRIAL)/synth constraints/flow.sdc $(TRIAL)/rtl/*.v \
		> $(BUILD)/logs/trial_synth.log 2>&1 || { tail -20 $(BUILD)/logs/trial_synth.log; exit 1; }
	TRIAL_DIR=$(TRIAL) $(PNR) trials/spare_inverter/eco.tcl > $(BUILD)/logs/trial_eco.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/trial_eco.log; exit 1; }
	@grep '^trial:' $(BUILD)/logs/trial_eco.log
	$(LAYOUT_PYTHON) flow/gds_merge.py $(TRIAL)/final/$(DESIGN).def $(TRIAL)/final/$(DESIGN).gds $(FLOW_HOME)/platforms/ihp-sg13g2 \
		> $(BUILD)/logs/trial_gds.log 2>&1 || { tail -20 $(BUILD)/logs/trial_gds.log; exit 1; }
	signoff run $(TRIAL_CONFIG) --only frozen,equiv -D trial=$(TRIAL) -j $(THREADS) --out $(BUILD)/signoff/trial \
		> $(BUILD)/logs/trial_signoff.log 2>&1; status=$$?; cat $(BUILD)/logs/trial_signoff.log; exit $$status

# DRC of the trial layout beside the final layout it came from
# The kit's KLayout deck runs its main rules and density on each GDS, in DRC_JOBS processes of one thread each,
# and the trial may have no marker that the final layout lacks. The final layout's run is kept while its GDS
# stands.
PDK_ROOT ?= /opt/pdk
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_JOBS := 4
DRC_FINAL := $(BUILD)/reports/drc_final
DRC_TRIAL := $(TRIAL)/drc

# drc_run GDS, RUN FOLDER: the deck's own exit status is left aside, since markers and a crash both give 1
define drc_run
	rm -rf $(2)
	mkdir -p $(2)
	$(LAYOUT_PYTHON) $(DRC_DECK) --path=$(1) --topcell=$(DESIGN) --run_dir=$(2) --mp=$(DRC_JOBS) --density_thr=1 \
		--disable_extra_rules > $(2)/output.log 2>&1 || true
endef

$(DRC_FINAL)/output.log: $(FINAL)/$(DESIGN).gds
	$(call drc_run,$<,$(DRC_FINAL))

.PHONY: trial_drc
trial_drc: $(DRC_FINAL)/output.log
	@test $(TRIAL)/final/$(DESIGN).gds -nt $(FINAL)/$(DESIGN).gds \
		|| { echo "trial_drc: no trial GDS newer than the final one, run make spare_trial first"; exit 1; }
	$(call drc_run,$(TRIAL)/final/$(DESIGN).gds,$(DRC_TRIAL))
	python3 flow/drc_compare.py $(DRC_FINAL) $(DRC_TRIAL) --report $(BUILD)/reports/trial_drc.txt

# Electromigration
# The grid is solved at the sign-off's cell powers, which are the typical corner's, and at the slow and fast
# corners' powers on the same workload, each fed at the sign-off's points and at the strap ends alone. The
# nets take their charge from the slow and fast hand-off parasitics. The workload's activity and the typical
# powers come from the sign-off's output folder, which must be of this layout. EM_SCALE below 1 tightens
# every limit, to see the check fail.
EM_DIR := $(BUILD)/reports/em
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
EM_FEEDS := grid signoff/$(DESIGN).power.toml ends $(FEED_ENDS)
EM_SCALE ?= 1.0

# em_sessions LOG STEM, COMMAND, ITEMS: the command once for each item, side by side, with the item in $$item
define em_sessions
	@sessions=""; for item in $(3); do \
		( $(2) > $(BUILD)/logs/$(1)_$$item.log 2>&1 || { tail -20 $(BUILD)/logs/$(1)_$$item.log; exit 1; } ) & \
		sessions="$$sessions $$!"; \
	done; status=0; for session in $$sessions; do wait $$session || status=1; done; exit $$status
endef

# Gated clocks at the caps: the workload's second and third codewords decode at 3 rounds and 18 iterations, back
# to back, from edge 24,584 on, so the clock gates' shares are counted over those two codeword periods on the
# RTL. EM_GATE_TABLE names a table to take instead of the simulation.
GATE_DUTY ?= bash tools/gate_duty.sh
EM_CAP_RUN ?= workload
EM_CAP_WINDOW ?= 24584 24576
EM_GATE_TABLE ?=

.PHONY: em
em: $(BUILD)/12_final.odb $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	@rm -rf $(EM_DIR) $(BUILD)/reports/em.txt
	@mkdir -p $(EM_DIR) $(BUILD)/logs
	@if [ -n "$(EM_GATE_TABLE)" ]; then cp $(EM_GATE_TABLE) $(EM_DIR)/gate_duty.tsv; \
	else PERIOD_NS=$(CLOCK_PERIOD) $(GATE_DUTY) $(BUILD)/gate_duty $(EM_DIR)/gate_duty.tsv $(EM_CAP_RUN) $(EM_CAP_WINDOW) \
		> $(BUILD)/logs/gate_duty.log 2>&1 || { tail -20 $(BUILD)/logs/gate_duty.log; exit 1; }; fi
	@python3 flow/signoff_inputs.py --name $(CONFIG) --def $(FINAL)/$(DESIGN).def $(SIGNOFF_OUT) \
		activity/activity.tcl power/instances.tsv
	@cp $(SIGNOFF_OUT)/power/instances.tsv $(EM_DIR)/power_typ.tsv
	$(call em_sessions,em_power,EM_CORNER=$$item EM_DIR=$(EM_DIR) EM_SPEF=$(VIEWS)/$(DESIGN)_$$item.spef \
		EM_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl EM_GATE_DUTY=$(EM_DIR)/gate_duty.tsv THREADS=2 \
		$(POWER_ANALYSIS) flow/em_power.tcl,slow fast)
	$(call em_sessions,em_grid,EM_CORNER=$$item EM_DIR=$(EM_DIR) EM_FEEDS="$(EM_FEEDS)" THREADS=1 \
		$(POWER_ANALYSIS) flow/em_grid.tcl,typ slow fast)
	$(call open_status,em,python3 flow/em_check.py --title "$(CONFIG) at $(CLOCK_PERIOD) ns" \
		--signoff-dir $(SIGNOFF_OUT) --grid-dir $(EM_DIR) --gate-duty $(EM_DIR)/gate_duty.tsv \
		--corners typ slow fast --feeds grid ends \
		--nets slow=$(EM_DIR)/nets_slow.tsv fast=$(EM_DIR)/nets_fast.tsv --pins slow=$(EM_DIR)/pins_slow.tsv fast=$(EM_DIR)/pins_fast.tsv \
		--def $(FINAL)/$(DESIGN).def --tech $(TECH_LEF) --scale $(EM_SCALE) --report $(BUILD)/reports/em.txt)

# Cases on a released design and on netlists
# Status bit 13 (phase_limit) entered the sources after release 1.4, so on release 1.4's RTL and netlists the cases
# that the bit adds or changes must fail, each on phase_limit, and every other case must pass. Each case runs in a
# simulation of its own, from the bench and cases of this checkout. Release 1.4's RTL comes from git, so CI needs no
# layout of that release; a release 1.4 netlist is given as NETLIST_FILE. bench-cases and bench-final run the same
# cases on this checkout's RTL and on the grade's final netlist, where every one must pass.
RELEASE_COMMIT := afd7b67
RELEASE_SOURCE := build/release_$(RELEASE_COMMIT)
BENCH_CASES ?= bash tools/bench_cases.sh
BENCH_OUT := $(BUILD)/bench_cases
PHASE_LIMIT_CASES := limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
SINGLE_CASES = $(shell sed -n 's/.*"+test=\([a-z_,]*\)".*/\1/p' design.json | tr ',' ' ')
NETLIST_FILE ?=
FINAL_NETLIST ?= $(FINAL)/$(DESIGN).v
BENCH := tb/ambleside_fec_tb.sv

# bench_cases WORK, SOURCES, NAME, RELEASED: every case alone. With RELEASED set the phase_limit cases must fail and
# the rest pass. Each of those failures must end on its count of mismatches, with no assertion error after reset,
# and its log must hold at least one mismatch and none but the missing phase_limit. A run stopped at the bench's
# limit of reported mismatches is not taken, since it never reached the rest of its case. Without RELEASED every
# case must pass.
LIMIT_MISMATCH := MISMATCH edge [0-9]+: word [0-9]+ \(status\) has phase_limit 0, expected 1, phase_corr -?[0-9]+
define bench_cases
	@status=0; PERIOD_NS=$(CLOCK_PERIOD) $(BENCH_CASES) $(1) "$(SINGLE_CASES)" $(BENCH) $(2) || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then echo "bench: some run on $(3) gave no verdict"; exit 1; fi; \
	wrong=""; while read -r result name rest; do \
		name=$${name%:}; want=PASS; \
		if [ -n "$(4)" ]; then case " $(PHASE_LIMIT_CASES) " in *" $$name "*) want=FAIL;; esac; fi; \
		if [ "$$result" != "$$want" ]; then wrong="$$wrong $$name"; \
		elif [ $$want = FAIL ] && ! { \
			grep -qxE "FAIL $$name: BENCH FAIL test=$$name: [0-9]+ mismatches, 0 assertion errors after reset; first $(LIMIT_MISMATCH)" $(1)/results.txt && \
			[ "$$(grep -c '^BENCH ' $(1)/run.$$name.log)" = 1 ] && \
			grep -qxE "BENCH FAIL test=$$name: [0-9]+ mismatches" $(1)/run.$$name.log && \
			grep -qxE "$(LIMIT_MISMATCH)" $(1)/run.$$name.log && \
			! grep '^MISMATCH' $(1)/run.$$name.log | grep -qvxE "$(LIMIT_MISMATCH)"; }; then \
			wrong="$$wrong $$name"; fi; \
	done < $(1)/results.txt; \
	count=$$(wc -l < $(1)/results.txt); \
	if [ $$count -ne $(words $(SINGLE_CASES)) ]; then echo "bench: $$count results on $(3), not $(words $(SINGLE_CASES))"; exit 1; fi; \
	if [ -n "$$wrong" ]; then echo "bench: unexpected results on $(3) for:$$wrong"; exit 1; fi; \
	if [ -n "$(4)" ]; then echo "bench: on $(3) exactly the phase_limit cases fail, each on phase_limit: $(PHASE_LIMIT_CASES)"; \
	else echo "bench: every case passes alone on $(3): $(SINGLE_CASES)"; fi
endef

.PHONY: release-source bench-release bench-netlist bench-cases bench-final
release-source:
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_SOURCE)

bench-release: release-source
	$(call bench_cases,$(BENCH_OUT)/release_rtl,$(RELEASE_SOURCE)/rtl/*.v,the RTL of $(RELEASE_COMMIT),released)

bench-netlist:
	@test -n "$(NETLIST_FILE)" || { echo "bench-netlist: give NETLIST_FILE, a final netlist of release 1.4"; exit 1; }
	$(call bench_cases,$(BENCH_OUT)/release_netlist,$(NETLIST_FILE),the netlist $(NETLIST_FILE),released)

bench-cases:
	$(call bench_cases,$(BENCH_OUT)/rtl,$(RTL_FILES),this checkout's RTL,)

bench-final: $(FINAL_NETLIST)
	$(call bench_cases,$(BENCH_OUT)/final,$(FINAL_NETLIST),the final netlist $(FINAL_NETLIST),)

# In CI: the committed cases against the model, then the cases on release 1.4's RTL
.PHONY: ci-release
ci-release:
	@mkdir -p $(BUILD)/logs
	python3 tests/gen_cases.py --check > $(BUILD)/logs/cases_check.log || { tail -3 $(BUILD)/logs/cases_check.log; exit 1; }
	$(MAKE) --no-print-directory bench-release
