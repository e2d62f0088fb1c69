CONFIG := signoff/huckaback_skr.toml
SIGNOFF_OUT := build/signoff
JOBS ?= 8
FLOW_MAKE := $(MAKE) -f flow/Makefile THREADS=$(JOBS)

.PHONY: test lock function cases synth floorplan place stitch detail cts groute droute final gds handoff flow-ci early clean picture own-checks scan-shift xprop vt-share signoff bump-sources

# CI
# Function first, then the flow through global placement with its checks, then the
# early sign-off of the placed database.
test: lock function flow-ci early

lock:
	signoff run $(CONFIG) --only lock --out $(SIGNOFF_OUT)/lock

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/function

flow-ci:
	$(FLOW_MAKE) ci

early:
	$(FLOW_MAKE) stitch
	signoff run $(CONFIG) --early build/flow/stitch.odb -j $(JOBS)

# TEST CASES
cases:
	python3 tests/gen_cases.py

# FLOW STAGES
synth floorplan place stitch detail cts groute droute final gds handoff:
	$(FLOW_MAKE) $@

clean:
	rm -rf build/flow build/signoff build/handoff

# LAYOUT PICTURE
PICTURE_DB ?= build/flow/detail.odb
picture:
	DB=$(PICTURE_DB) DEF=build/flow/picture.def openroad -exit -no_init scripts/layout_picture.tcl
	python3 scripts/layout_picture.py build/flow/picture.def build/flow/layout.png 1600

# THE PROJECT'S OWN CHECKS
# Each runs on the newest placed database and is shown failing once on its bad input.
OWN_DB ?= build/flow/detail.odb
own-checks: scan-shift xprop vt-share

scan-shift:
	python3 scripts/scan_shift_sim.py $(OWN_DB) --work build/scan_shift
	! python3 scripts/scan_shift_sim.py $(OWN_DB) --work build/scan_shift_bad --edit tests/cases/scan_shift_bad.tcl > build/scan_shift_bad.log 2>&1
	grep -q 'FAIL expected' build/scan_shift_bad.log

xprop:
	python3 scripts/xprop_reset_sim.py $(OWN_DB) --work build/xprop
	! python3 scripts/xprop_reset_sim.py $(OWN_DB) --work build/xprop_bad --sed tests/cases/xprop_reset_bad.sed > build/xprop_bad.log 2>&1
	grep -q 'test_mode is x after TRST' build/xprop_bad.log

vt-share:
	VT_DB=$(OWN_DB) openroad -exit -no_init scripts/vt_share.tcl
	! VT_DB=$(OWN_DB) VT_EDIT=tests/cases/vt_share_bad.tcl openroad -exit -no_init scripts/vt_share.tcl > build/vt_share_bad.log 2>&1
	grep -q '^FAIL' build/vt_share_bad.log

# IR-DROP FEED POINTS
# signoff/power_sources.toml is generated from the final database. The
# release run stops when the committed copy no longer matches the layout.
bump-sources:
	BUMP_DB=build/flow/6_final.odb BUMP_OUT=build/flow/power_sources.toml openroad -exit -no_init scripts/bump_sources.tcl
	@cmp -s build/flow/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the layout: copy build/flow/power_sources.toml"; exit 1; }

# RELEASE
# Rebuilds the layout to GDS from this checkout, then runs every check of the
# sign-off command and the project's own scripts on the final database. Every
# step runs, and the target fails if any of them failed.
signoff:
	$(FLOW_MAKE) gds
	@status=0; \
	$(MAKE) bump-sources || status=1; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) -k own-checks OWN_DB=build/flow/6_final.odb || status=1; \
	echo "make signoff: exit $$status"; exit $$status
