# Bayreuth-JD block: simulation, flow, sign-off and hand-off views.
SHELL := /bin/bash
VARIANT ?= base
THREADS ?= 8
SIGNOFF_CONFIG := signoff/jd.toml
BUILD := build/$(VARIANT)

.PHONY: all ci model-test cases bench mutants early check-floorplan signoff views clean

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

# FLOW
include flow/flow.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/jd_top.odb --out build/signoff/early

# CI: function, flow through global placement, constraints and floorplan targets
ci: model-test mutants early check-floorplan

clean:
	rm -rf build/*
