ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP ?= huckaback_skr
LANES ?= 4
CLOCK_PERIOD_PS ?= 943
THREADS ?= 8
RTL_DIR ?= $(ROOT)/rtl
BUILD_DIR ?= $(ROOT)/build/flow

export ROOT FLOW FLOW_HOME PLATFORM_DIR TOP LANES CLOCK_PERIOD_PS THREADS BUILD_DIR

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
PYTHON ?= python3

# The RTL list and top are design.json's, else every file in rtl/.
DESIGN_JSON := $(ROOT)/design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
endif

SETUP := $(FLOW)/setup.tcl
FLOW_SDC := $(ROOT)/constraints/flow.sdc

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds a hash of the stage's inputs and settings, and is rewritten only
# when that hash changes.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ cat $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan scan place stitch detail cts groute droute eco final gds handoff ci check check-bad early clean FORCE
all: detail

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb
stitch: $(BUILD_DIR)/stitch.odb
detail: $(BUILD_DIR)/detail.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
droute: $(BUILD_DIR)/droute.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# SYNTHESIS
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(FLOW)/synth.tcl FORCE
	$(call stamp,$(TOP) $(LANES) $(CLOCK_PERIOD_PS) $(RTL_FILES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.list
	RTL_LIST=$(BUILD_DIR)/rtl.list $(YOSYS) -q -l $(BUILD_DIR)/synth.log -c $(FLOW)/synth.tcl
	@sed -n '/design hierarchy/,/wires$$/p' $(BUILD_DIR)/synth_stat.txt | grep -v 'wires$$'

# FLOORPLAN, TAPS AND GRID
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log $(FLOW)/floorplan.tcl

# SCAN FLOPS
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/floorplan.odb $(FLOW)/scan.tcl $(SETUP) FORCE
	$(call stamp,)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/scan.log $(FLOW)/scan.tcl

# GLOBAL PLACEMENT
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/scan.odb $(FLOW)/place.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place.log $(FLOW)/place.tcl

# SCAN CHAINS
$(BUILD_DIR)/stitch.stamp: $(BUILD_DIR)/place.odb $(FLOW)/stitch.tcl $(SETUP) FORCE
	$(call stamp,)

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.stamp
	$(OPENROAD) -log $(BUILD_DIR)/stitch.log $(FLOW)/stitch.tcl

# REPAIR AND DETAILED PLACEMENT
$(BUILD_DIR)/detail.stamp: $(BUILD_DIR)/stitch.odb $(FLOW)/detail.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/detail.odb: $(BUILD_DIR)/detail.stamp
	$(OPENROAD) -log $(BUILD_DIR)/detail.log $(FLOW)/detail.tcl

# CLOCK TREE, HOLD REPAIR
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/detail.odb $(FLOW)/cts.tcl $(FLOW)/trunk.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) -log $(BUILD_DIR)/cts.log $(FLOW)/cts.tcl

# GLOBAL ROUTE AND REPAIR
$(BUILD_DIR)/groute.stamp: $(BUILD_DIR)/cts.odb $(FLOW)/groute.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.stamp
	$(OPENROAD) -log $(BUILD_DIR)/groute.log $(FLOW)/groute.tcl

# DETAILED ROUTE
$(BUILD_DIR)/droute.stamp: $(BUILD_DIR)/groute.odb $(FLOW)/droute.tcl $(SETUP) FORCE
	$(call stamp,)

$(BUILD_DIR)/droute.odb: $(BUILD_DIR)/droute.stamp
	$(OPENROAD) -log $(BUILD_DIR)/droute.log $(FLOW)/droute.tcl

# ECO ON THE ROUTED DATABASE
# The routed wires are extracted in a session of their own, then the last
# hold misses are repaired by threshold-voltage swaps, which move no cell and
# touch no wire, and the result is timed again in a session of its own.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/droute.odb $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(FLOW)/vt_swap.tcl $(FLOW)/eco_report.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(OPENROAD) -log $(BUILD_DIR)/extract.log $(FLOW)/extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/eco.log $(FLOW)/eco.tcl

# FILL AND FINAL DATABASE
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb $(FLOW)/final.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.stamp
	$(OPENROAD) -log $(BUILD_DIR)/final.log $(FLOW)/final.tcl

# GDS
# KLayout streams the DEF and merges the cell layouts. The fakeram has no
# layout of its own, so it stays an empty cell.
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }

# CHECKS
# ci stops at global placement with chains stitched, and holds that database
# to the floorplan and scan targets.
CHECK := $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

ci: $(BUILD_DIR)/stitch.odb
	CHECK_DB=$(BUILD_DIR)/stitch.odb $(CHECK)
	$(MAKE) -f $(FLOW)/Makefile check-bad

# Constraints and taps against the limits, on the placed database
early: $(BUILD_DIR)/stitch.odb
	cd $(ROOT) && signoff run signoff/$(TOP).toml --early $(BUILD_DIR)/stitch.odb

check: $(BUILD_DIR)/detail.odb
	CHECK_DB=$(BUILD_DIR)/detail.odb $(CHECK)

# The bad floorplan must fail the check, or the check proves nothing.
check-bad: $(BUILD_DIR)/stitch.odb
	@if CHECK_DB=$(BUILD_DIR)/stitch.odb CHECK_EDIT=$(ROOT)/tests/cases/floorplan_bad.tcl $(CHECK) \
	    > $(BUILD_DIR)/check_bad.log 2>&1; then \
	  echo "check-bad: the check passed a bad floorplan"; exit 1; \
	elif grep '^FAIL' $(BUILD_DIR)/check_bad.log; then \
	  echo "check-bad: failed as it must"; \
	else \
	  tail -3 $(BUILD_DIR)/check_bad.log; echo "check-bad: the check stopped without judging"; exit 1; \
	fi

clean:
	rm -rf $(BUILD_DIR)

# HAND-OFF VIEWS
# Each corner's timing view is written in an openroad session of its own, with
# only that corner's libraries loaded. Before the final database exists, try
# it with HANDOFF_DB=$(BUILD_DIR)/detail.odb HANDOFF_GDS= (no GDS copied).
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_GDS ?= $(BUILD_DIR)/6_final.gds
HANDOFF := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD)

handoff: $(HANDOFF_DB) $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)/sdc
	$(HANDOFF) -log $(HANDOFF_DIR)/layout.log $(FLOW)/handoff.tcl
	HANDOFF_CORNER=ss $(HANDOFF) -log $(HANDOFF_DIR)/ss.log $(FLOW)/handoff.tcl
	HANDOFF_CORNER=ff $(HANDOFF) -log $(HANDOFF_DIR)/ff.log $(FLOW)/handoff.tcl
	SCAN_DB=$(HANDOFF_DB) SCAN_OUT=$(HANDOFF_DIR)/scan_chains.txt $(OPENROAD) -log $(HANDOFF_DIR)/scan_chains.log $(ROOT)/scripts/scan_chains.tcl
	$(PYTHON) $(ROOT)/scripts/test_port.py $(RTL_DIR)/skr_tap.sv $(HANDOFF_DIR)/test_port.txt --lanes $(LANES) --json $(HANDOFF_DIR)/test_port.json
	cp $(addprefix $(ROOT)/constraints/,func.sdc shift.sdc capture.sdc bist.sdc) $(HANDOFF_DIR)/sdc/
	for corner in ss ff; do for mode in func shift capture bist; do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF) -log $(HANDOFF_DIR)/sdc_$${mode}_$$corner.log $(FLOW)/handoff.tcl || exit 1; \
	done; done
	$(if $(HANDOFF_GDS),cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds)
