# Ambleside-FEC implementation flow

include tools/tools.mk

DESIGN := ambleside_fec
BUILD ?= build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(BUILD)/synth/$(DESIGN).v
PICTURE ?= doc/placement.png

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

.PHONY: all synth floorplan place timing picture check clean FORCE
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

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST),flow/check_macros.tcl))
$(eval $(call layout_stage,2_scan,scan_insert,$(STAMPS)/1_floorplan.in,))
$(eval $(call layout_stage,3_grid,power_grid,$(STAMPS)/2_scan.in,))
$(eval $(call layout_stage,4_global_place,place,$(STAMPS)/3_grid.in,))
$(eval $(call layout_stage,5_scan_chains,scan_stitch,$(STAMPS)/4_global_place.in,))
$(eval $(call layout_stage,6_placed,legalize,$(STAMPS)/5_scan_chains.in,))

# A stage's stamp also needs its upstream database built first
$(STAMPS)/2_scan.in: | $(BUILD)/1_floorplan.odb
$(STAMPS)/3_grid.in: | $(BUILD)/2_scan.odb
$(STAMPS)/4_global_place.in: | $(BUILD)/3_grid.odb
$(STAMPS)/5_scan_chains.in: | $(BUILD)/4_global_place.odb
$(STAMPS)/6_placed.in: | $(BUILD)/5_scan_chains.odb

floorplan: $(BUILD)/3_grid.odb
place: $(BUILD)/6_placed.odb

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

# Floorplan and scan targets, on the floorplan and on the placed design
check: $(BUILD)/1_floorplan.odb $(BUILD)/6_placed.odb
	CHECK_STAGE=1_floorplan $(PNR) flow/check.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/logs/check_floorplan.log; exit 1; }
	CHECK_STAGE=6_placed $(PNR) flow/check.tcl > $(BUILD)/logs/check_placed.log 2>&1 \
		|| { tail -30 $(BUILD)/logs/check_placed.log; exit 1; }
	@cat $(BUILD)/reports/check_1_floorplan.txt $(BUILD)/reports/check_6_placed.txt

# Later stages
# Clock tree, routing, GDS and the hand-off views follow the placed database here, and the signoff
# target runs the sign-off command on each level once they exist.

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def
