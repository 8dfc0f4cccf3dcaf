# Bayreuth-JD block: simulation, flow, sign-off and hand-off views.
SHELL := /bin/bash
VARIANT ?= base
THREADS ?= 8
MUTANT_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/jd.toml
BUILD := build/$(VARIANT)

.PHONY: all ci ci-parallel model-test cases bench mutants early check-floorplan views clean

all: place

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(MUTANT_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# FLOW
include flow/flow.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/jd_top.odb --out build/signoff/early

# CI: function, flow through global placement, constraints and floorplan targets
# The mutant runs and the flow go side by side. CI places without the timing reweights and the
# setup repair, because it judges constraints and the floorplan there and not slack.
ci: model-test
	$(MAKE) -j 2 ci-parallel THREADS=8 MUTANT_JOBS=6 TIMING_DRIVEN=0 SETUP_REPAIR=0

ci-parallel: mutants early check-floorplan

clean:
	rm -rf build/*
