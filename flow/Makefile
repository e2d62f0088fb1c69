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

.PHONY: all synth floorplan scan place stitch detail ci check check-bad early clean FORCE
all: detail

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb
stitch: $(BUILD_DIR)/stitch.odb
detail: $(BUILD_DIR)/detail.odb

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
