CONFIG := signoff/huckaback_skr.toml
SIGNOFF_OUT := build/signoff
JOBS ?= 8
FLOW_MAKE := $(MAKE) -f flow/Makefile THREADS=$(JOBS)

.PHONY: test lock function cases synth floorplan place stitch detail flow-ci early clean picture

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
synth floorplan place stitch detail:
	$(FLOW_MAKE) $@

clean:
	rm -rf build/flow build/signoff

# LAYOUT PICTURE
PICTURE_DB ?= build/flow/detail.odb
picture:
	DB=$(PICTURE_DB) DEF=build/flow/picture.def openroad -exit -no_init scripts/layout_picture.tcl
	python3 scripts/layout_picture.py build/flow/picture.def build/flow/layout.png 1600
