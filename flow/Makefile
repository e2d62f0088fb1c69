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

.PHONY: all synth floorplan scan place stitch detail cts groute droute eco mesh final gds handoff ci check check-bad early clean FORCE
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
mesh: $(BUILD_DIR)/mesh.odb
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
# setup and hold misses are repaired by threshold-voltage swaps, which move no
# cell and touch no wire, and the result is timed again in a session of its own.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/droute.odb $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(FLOW)/vt_swap.tcl $(FLOW)/eco_report.tcl $(SETUP) $(FLOW_SDC) FORCE
	$(call stamp,)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(OPENROAD) -log $(BUILD_DIR)/extract.log $(FLOW)/extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/eco.log $(FLOW)/eco.tcl

# MESH SHARE
# West of the line buffers, VSS takes the M9 straps that lie under no VDD
# bump pad (flow/mesh.py). M9 carries no signal, so this touches no routing.
$(BUILD_DIR)/mesh.stamp: $(BUILD_DIR)/eco.odb $(FLOW)/mesh.py FORCE
	$(call stamp,)

$(BUILD_DIR)/mesh.odb: $(BUILD_DIR)/mesh.stamp
	MESH_IN=$(BUILD_DIR)/eco.odb MESH_OUT=$@ MESH_REPORT=$(BUILD_DIR)/mesh.rpt \
	  openroad -python -no_init -exit $(FLOW)/mesh.py > $(BUILD_DIR)/mesh.log 2>&1 || { tail -20 $(BUILD_DIR)/mesh.log; exit 1; }

# FILL AND FINAL DATABASE
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/mesh.odb $(FLOW)/final.tcl $(SETUP) $(FLOW_SDC) FORCE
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
# The layout views are written in openroad from the database, the timing
# views and resolved SDC in sta from the hand-off netlist and SPEF, which is
# what the chip team reads. Each corner's model is written in a session of
# its own, with only that corner's libraries loaded. Before the final
# database exists, try it with HANDOFF_DB=$(BUILD_DIR)/detail.odb HANDOFF_GDS=
# (no GDS). Every view is then read back and held to the database, and each
# check is first shown failing on its bad input in tests/cases.
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_GDS ?= $(BUILD_DIR)/6_final.gds
HANDOFF_SPEF_DIR ?= $(ROOT)/build/signoff/$(TOP)/parasitics
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_MODES := func shift capture bist
HANDOFF_ENV := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR)
HANDOFF_OPENROAD := $(HANDOFF_ENV) $(OPENROAD)
HANDOFF_STA := $(HANDOFF_ENV) sta -no_init -exit -threads $(THREADS)
HANDOFF_LOG := $(HANDOFF_DIR)/work
HANDOFF_CHECK := $(PYTHON) $(ROOT)/scripts/handoff_check.py --dir $(HANDOFF_DIR) --top $(TOP)
HANDOFF_BAD := $(HANDOFF_DIR)/bad
CASES := $(ROOT)/tests/cases

.PHONY: handoff-views handoff-check handoff-bad

handoff: $(HANDOFF_DB) $(HANDOFF_GDS)
	$(MAKE) -f $(FLOW)/Makefile handoff-views
	$(MAKE) -f $(FLOW)/Makefile handoff-bad
	$(MAKE) -f $(FLOW)/Makefile handoff-check

handoff-views:
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_LOG)
	HANDOFF_STEP=layout $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/layout.log $(FLOW)/handoff.tcl
	for corner in ss ff; do \
	  HANDOFF_STEP=parasitics HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/parasitics_$$corner.log $(FLOW)/handoff.tcl || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_STEP=sdc HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_STA) $(FLOW)/handoff.tcl \
	      > $(HANDOFF_LOG)/sdc_$${mode}_$$corner.log 2>&1 || { tail -5 $(HANDOFF_LOG)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF_STA) $(FLOW)/handoff.tcl \
	    > $(HANDOFF_LOG)/model_$$corner.log 2>&1 || { tail -5 $(HANDOFF_LOG)/model_$$corner.log; exit 1; }; \
	done
	SCAN_DB=$(HANDOFF_DB) SCAN_OUT=$(HANDOFF_DIR)/scan_chains.txt $(OPENROAD) -log $(HANDOFF_LOG)/scan_chains.log $(ROOT)/scripts/scan_chains.tcl
	$(PYTHON) $(ROOT)/scripts/test_port.py $(RTL_DIR)/skr_tap.sv $(HANDOFF_DIR)/test_port.txt --lanes $(LANES) --json $(HANDOFF_DIR)/test_port.json
	cp $(addprefix $(ROOT)/constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF_DIR)/sdc/
	$(if $(HANDOFF_GDS),$(KLAYOUT_PYTHON) $(FLOW)/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef)

# READ-BACK CHECKS
# Every check runs, and the target fails at the end if any of them failed.
handoff-check:
	@rm -f $(HANDOFF_LOG)/failed
	$(if $(HANDOFF_GDS),$(KLAYOUT_PYTHON) $(ROOT)/scripts/handoff_check.py gds --dir $(HANDOFF_DIR) --top $(TOP) || echo gds >> $(HANDOFF_LOG)/failed)
	$(HANDOFF_CHECK) lef || echo lef >> $(HANDOFF_LOG)/failed
	$(HANDOFF_CHECK) netlist || echo netlist >> $(HANDOFF_LOG)/failed
	for corner in ss ff; do \
	  $(HANDOFF_CHECK) liberty --corner $$corner || echo liberty_$$corner >> $(HANDOFF_LOG)/failed; \
	  $(HANDOFF_CHECK) spef --corner $$corner || echo spef_$$corner >> $(HANDOFF_LOG)/failed; \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_CHECK) sdc --corner $$corner --mode $$mode || echo sdc_$${mode}_$$corner >> $(HANDOFF_LOG)/failed; \
	  done; \
	  MODEL_TIMING_SIDE=model HANDOFF_CORNER=$$corner $(HANDOFF_STA) $(ROOT)/scripts/model_timing.tcl \
	    > $(HANDOFF_LOG)/model_timing_$${corner}_model.log 2>&1 || { tail -3 $(HANDOFF_LOG)/model_timing_$${corner}_model.log; echo model_timing_$$corner >> $(HANDOFF_LOG)/failed; }; \
	  MODEL_TIMING_SIDE=netlist HANDOFF_CORNER=$$corner $(HANDOFF_STA) $(ROOT)/scripts/model_timing.tcl \
	    > $(HANDOFF_LOG)/model_timing_$${corner}_netlist.log 2>&1 || echo model_timing_$$corner >> $(HANDOFF_LOG)/failed; \
	  grep -E '^(ok|FAIL|shown|model_timing)' $(HANDOFF_LOG)/model_timing_$${corner}_netlist.log; \
	done
	@if [ -s $(HANDOFF_LOG)/failed ]; then echo "handoff: read-back checks failed: $$(sort -u $(HANDOFF_LOG)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "handoff: every view read back"

# BAD INPUTS
# Each check must fail on its bad input with a FAIL line, or it proves
# nothing. A check that stops without judging fails this target too.
define handoff_bad
	@if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "handoff-bad: $(1) passed its bad input"; exit 1; \
	elif grep -q '^FAIL' $(HANDOFF_BAD)/$(1).log && ! grep -q 'could not run' $(HANDOFF_BAD)/$(1).log; then \
	  echo "handoff-bad: $(1) failed as it must: $$(grep -m1 '^FAIL' $(HANDOFF_BAD)/$(1).log)"; \
	else tail -3 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad: $(1) stopped without judging"; exit 1; fi
endef

handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	$(if $(HANDOFF_GDS),$(KLAYOUT_PYTHON) $(CASES)/handoff_gds_bad.py $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_BAD)/$(TOP).gds)
	$(if $(HANDOFF_GDS),$(call handoff_bad,gds,$(KLAYOUT_PYTHON) $(ROOT)/scripts/handoff_check.py gds --dir $(HANDOFF_DIR) --top $(TOP) --file $(HANDOFF_BAD)/$(TOP).gds))
	rm -f $(HANDOFF_BAD)/$(TOP).gds
	sed -f $(CASES)/handoff_lef_bad.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	$(call handoff_bad,lef,$(HANDOFF_CHECK) lef --file $(HANDOFF_BAD)/$(TOP).lef)
	sed -f $(CASES)/handoff_netlist_bad.sed $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_BAD)/$(TOP).v
	$(call handoff_bad,netlist,$(HANDOFF_CHECK) netlist --file $(HANDOFF_BAD)/$(TOP).v)
	rm -f $(HANDOFF_BAD)/$(TOP).v
	$(PYTHON) $(CASES)/handoff_liberty_bad.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_BAD)/$(TOP)_ss.lib
	$(call handoff_bad,liberty,$(HANDOFF_CHECK) liberty --corner ss --file $(HANDOFF_BAD)/$(TOP)_ss.lib)
	sed -f $(CASES)/handoff_spef_bad.sed $(HANDOFF_DIR)/$(TOP)_ss.spef > $(HANDOFF_BAD)/$(TOP)_ss.spef
	$(call handoff_bad,spef,$(HANDOFF_CHECK) spef --corner ss --file $(HANDOFF_BAD)/$(TOP)_ss.spef)
	rm -f $(HANDOFF_BAD)/$(TOP)_ss.spef
	sed -f $(CASES)/handoff_sdc_bad.sed $(HANDOFF_DIR)/sdc/$(TOP)_func_ss.sdc > $(HANDOFF_BAD)/$(TOP)_func_ss.sdc
	$(call handoff_bad,sdc,$(HANDOFF_CHECK) sdc --corner ss --mode func --file $(HANDOFF_BAD)/$(TOP)_func_ss.sdc)
	$(PYTHON) $(CASES)/handoff_model_bad.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_BAD)/model_$(TOP)_ss.lib
	MODEL_TIMING_SIDE=model MODEL_TIMING_LIB=$(HANDOFF_BAD)/model_$(TOP)_ss.lib MODEL_TIMING_WORK=$(HANDOFF_BAD) HANDOFF_CORNER=ss \
	  $(HANDOFF_STA) $(ROOT)/scripts/model_timing.tcl > $(HANDOFF_BAD)/model_timing_model.log 2>&1
	$(call handoff_bad,model_timing,MODEL_TIMING_SIDE=netlist MODEL_TIMING_WORK=$(HANDOFF_BAD) HANDOFF_CORNER=ss $(HANDOFF_STA) $(ROOT)/scripts/model_timing.tcl)
