# Bayreuth-JD block: simulation, flow, sign-off and hand-off views.
SHELL := /bin/bash
VARIANT ?= base
THREADS ?= 7
MUTANT_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/jd.toml
BUILD := build/$(VARIANT)

.PHONY: all release ci ci-parallel model-test format-draws cases bench mutants early check-floorplan signoff own-checks four-state scan-shift \
	check-utilization check-pins power-sources views check-handoff-sdc clean

all: place

# MODEL AND CASES
model-test:
	python3 model/test_model.py

# Random slots of the 64QAM note's kind in QPSK and 16QAM, 4,000 in all, against the reuse variant and the exact
# solution (numerics section, accuracy). Outside CI for its time; JD_MODEL_JOBS processes, 4 unless set.
format-draws:
	python3 model/format_draws.py

cases:
	python3 model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(MUTANT_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

include eco/qam64.mk
include eco/compare.mk

# FLOW
include eco/flow_qam64.mk
include flow/flow.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/jd_top.odb --out build/signoff/early

# CI: function, flow through global placement, constraints and floorplan targets
# The mutant runs and the flow go side by side. CI places without the timing reweights and the
# setup repair, because it judges constraints and the floorplan there and not slack.
ci: model-test
	$(MAKE) -j 2 ci-parallel THREADS=8 MUTANT_JOBS=6 TIMING_DRIVEN=0 SETUP_REPAIR=0

ci-parallel: mutants early check-floorplan power-sources

# OWN CHECKS
# What the sign-off command does not measure: scan shift through every chain, a four-state run,
# utilization by the specification's definition, the pin order of the interface specification,
# antennas on the SRAM nets with the strict deck, and the clock budget.
CHECK_DB ?= $(BUILD)/patch/final.odb
PIN_REFERENCE ?= $(if $(filter-out base,$(VARIANT)),build/base/patch/final.odb)

four-state: $(CHECK_DB)
	scripts/four_state.sh -o build/checks/$(VARIANT)/four_state $(CHECK_DB)

scan-shift: $(CHECK_DB)
	scripts/scan_shift.sh -o build/checks/$(VARIANT)/scan_shift $(CHECK_DB) $(BUILD)/place/chains.txt

check-utilization: $(CHECK_DB)
	JD_CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_utilization.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

check-pins: $(CHECK_DB)
	JD_CHECK_DB=$(CHECK_DB) JD_CHECK_OTHER=$(PIN_REFERENCE) $(OPENROAD) scripts/check_pins.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

include scripts/sram_antennas.mk
include scripts/mutants/mutants.mk
include scripts/clock_budget.mk

own-checks: four-state scan-shift check-utilization check-pins sram-antennas clock-budget

# IR FEED POINTS
# signoff/jd.sources.toml holds the points where the chip's TopMetal2 straps cross the block's TopMetal1 pins. It is
# written from the power grid and committed; this target fails when the grid no longer gives the committed points.
power-sources: $(BUILD)/pdn/jd_top.odb
	JD_CHECK_DB=$< JD_SOURCES_OUT=$(BUILD)/pdn/sources.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	@cmp -s $(BUILD)/pdn/sources.toml signoff/jd.sources.toml || \
	    { echo "power-sources: FAIL, signoff/jd.sources.toml differs from the points of $(BUILD)/pdn/sources.toml"; exit 1; }
	@echo "power-sources: PASS, signoff/jd.sources.toml matches the grid of $(BUILD)"

# HAND-OFF VIEWS
# GDS, abstract LEF and netlist, and for each corner a SPEF and a Liberty model, written one corner a session. The
# SDC of each mode and corner follows in a session of its own (flow/views_sdc.tcl), which reads that corner's SPEF.
views: final
	set -o pipefail; for corner in slow typical fast; do \
	    JD_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/final/views_$$corner.log || exit 1; \
	    for mode in func shift; do \
	        JD_VIEW_CORNER=$$corner JD_VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl 2>&1 | grep -v '^\[INFO' \
	            | tee $(BUILD)/final/views_$${mode}_$$corner.log || exit 1; \
	    done; \
	done

# Each written SDC is read in a fresh session with only the delivered netlist, SPEF and the kit's Liberty, and its
# worst slack by port group is compared with the flow's own constraints on the same database. Like the clock budget,
# it builds nothing.
check-handoff-sdc:
	@mkdir -p build/checks/$(VARIANT)
	set -o pipefail; $(OPENROAD) scripts/check_handoff_sdc.tcl 2>&1 | grep -v '^\[INFO' \
	    | tee build/checks/$(VARIANT)/handoff_sdc.txt

# SIGN-OFF
# The whole flow from a clean checkout to GDS, the sign-off command on it, and the own checks.
# SIGNOFF_ARGS=--record adds the run's row to runs/signoff.csv.
SIGNOFF_ARGS ?=
# The own checks run beside the sign-off command, since the strict antenna deck alone takes most of an hour. Each
# runs even when another fails (s14 stopped at the four-state run and left the other five unrun).
signoff: final power-sources
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(VARIANT) & run=$$!; \
	$(MAKE) -k own-checks THREADS=2; checks=$$?; wait $$run; exit $$(( $$? | checks ))

# RELEASE
# Both revisions from one command on an empty build folder. The base's grid database comes first, since the 64QAM
# revision starts from it. Both chains then run to GDS side by side. RELEASE_THREADS is each chain's thread count,
# two chains on one machine. SIGNOFF_ARGS=--record records both rows.
# Memory (runs/s20_margin.rst, memory): one sign-off run at seven threads peaks at 21.8 GiB resident (base) and
# 21.4 GiB (64QAM revision), and two of them beside the comparison and the own checks exceeded 48 GiB on a rebuild
# of release 1.0. So the sign-off runs go one after the other, each with its own checks (4.0 GiB) beside it. The
# base's starts as soon as its layout has ended, beside the revision's layout; the revision's starts when both its
# layout and the base's run have ended (its pin and macro checks read the base's final database), passed or not.
# The gate-level comparison (5.2 GiB) starts when both layouts have ended, and each revision's views follow its own
# sign-off run. Each step writes its exit status to build/release/STEP, and the release fails unless every step
# wrote 0. Each step's own make runs its jobs one at a time (-j 1), as the steps did before.
RELEASE_THREADS ?= 7
RELEASE_STEPS = layout-base layout-qam64 signoff-base signoff-qam64 compare views-base views-qam64

release:
	$(MAKE) pdn VARIANT=base THREADS=$(RELEASE_THREADS)
	rm -rf build/release && mkdir -p build/release
	$(MAKE) -k -j 4 release-step-views-base release-step-views-qam64 release-step-compare; \
	status=0; for step in $(RELEASE_STEPS); do \
	    result=$$(cat build/release/$$step 2>/dev/null || echo "did not run"); echo "release: $$step: $$result"; \
	    [ "$$result" = 0 ] || status=1; \
	done; exit $$status

# A layout that fails stops the steps that need it; a sign-off run or comparison that fails stops nothing.
release-step-layout-%:
	$(MAKE) -j 1 release-layout-$*; status=$$?; echo $$status > build/release/layout-$*; exit $$status

release-step-signoff-base: release-step-layout-base
	$(MAKE) -j 1 release-signoff-base; echo $$? > build/release/signoff-base

release-step-signoff-qam64: release-step-layout-base release-step-layout-qam64 release-step-signoff-base
	$(MAKE) -j 1 release-signoff-qam64; echo $$? > build/release/signoff-qam64

release-step-compare: release-step-layout-base release-step-layout-qam64
	$(MAKE) -j 1 release-compare; echo $$? > build/release/compare

release-step-views-%: release-step-signoff-%
	$(MAKE) -j 1 release-views-$*; echo $$? > build/release/views-$*

release-layout-%:
	$(MAKE) final VARIANT=$* BASE_READY=1 THREADS=$(RELEASE_THREADS)

release-signoff-%:
	$(MAKE) signoff VARIANT=$* BASE_READY=1 THREADS=$(RELEASE_THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# The gate-level comparison reads the revision's source copy that the layout phase wrote, which its sign-off run is
# reading too, so it calls the script and not regression-compare-gates (that target writes the copy anew).
release-compare:
	scripts/regression_compare.sh -j 2 -e $(COMPARE_ENABLE_BIT) -o $(COMPARE_OUT)/gates \
	    -R build/base/final/jd_top.v -S build/qam64/final/jd_top.v -s $(QAM64_SRC)

release-views-%:
	$(MAKE) views VARIANT=$* BASE_READY=1
	$(MAKE) check-handoff-sdc VARIANT=$* BASE_READY=1

clean:
	rm -rf build/*
