# REGRESSION COMPARISON OF THE TWO REVISIONS
# Every run of the base bench on base and on qam64 with CONTROL[1] clear, LLR words compared one by one
# (runs/qam64_regression.rst). The gate-level target needs both final netlists from layout runs.
COMPARE_JOBS ?= 4
COMPARE_OUT ?= build/compare
COMPARE_ENABLE_BIT := 1
COMPARE_BASE_NETLIST ?= build/base/final/jd_top.v
COMPARE_QAM64_NETLIST ?= build/qam64/final/jd_top.v
SEQ_EQUIV_TIMEOUT ?= 1800
LANE_EQUIV_TIMEOUT ?= 1200
REFERENCE_COMMIT ?= d2e350c

.PHONY: regression-compare regression-compare-gates regression-compare-selftest seq-equiv lane-equiv reference-src \
	release-equiv

regression-compare: qam64-src
	scripts/regression_compare.sh -j $(COMPARE_JOBS) -e $(COMPARE_ENABLE_BIT) -o $(COMPARE_OUT)/rtl -s $(QAM64_SRC)

# The netlists are not rebuilt here: each comes from its own layout run.
regression-compare-gates: qam64-src
	scripts/regression_compare.sh -j $(COMPARE_JOBS) -e $(COMPARE_ENABLE_BIT) -o $(COMPARE_OUT)/gates \
	    -R $(COMPARE_BASE_NETLIST) -S $(COMPARE_QAM64_NETLIST) -s $(QAM64_SRC)

regression-compare-selftest:
	scripts/regression_compare_selftest.sh -j $(COMPARE_JOBS) -o $(COMPARE_OUT)/selftest

# The MAC lane is the same file in both revisions, so it is cut and compared at its pins; the script fails if the
# file differs. The sequencer differs (the revision's formats at E = 10 with the enable set) and is proved with the
# rest of the block, with the enable tied to 0.
SEQ_EQUIV_SAME ?= rtl/jd_mac_lane.v

seq-equiv: qam64-src
	scripts/seq_equiv.sh -t $(SEQ_EQUIV_TIMEOUT) $(addprefix -i ,$(SEQ_EQUIV_SAME)) -o $(COMPARE_OUT)/seq_equiv \
	    -s $(QAM64_SRC)

# MAC LANE AGAINST RELEASE 1.0
# Every signed 16-bit pair through the Booth functions, then the lane against release 1.0's lane with
# those functions in place of its products.
lane-equiv:
	scripts/lane_equiv.sh -j $(COMPARE_JOBS) -t $(LANE_EQUIV_TIMEOUT) -r $(REFERENCE_COMMIT) -o $(COMPARE_OUT)/lane_equiv

# RTL AGAINST RELEASE 1.0
# Both revisions against release 1.0's RTL, the 64QAM one with release 1.0's patches. The MAC lane is cut out of
# these proofs and proved apart by lane-equiv, whose reference is the same commit.
REFERENCE_SRC := build/compare/reference

reference-src:
	rm -rf $(REFERENCE_SRC)
	mkdir -p $(REFERENCE_SRC)/base $(REFERENCE_SRC)/qam64
	git archive --format=tar $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_SRC)/base
	git archive --format=tar $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_SRC)/qam64
	git -C $(REFERENCE_SRC)/qam64 init -q
	set -e; for patch in $(QAM64_PATCHES); do git -C $(REFERENCE_SRC)/qam64 apply --whitespace=nowarn $$patch; done
	rm -rf $(REFERENCE_SRC)/qam64/.git

release-equiv: qam64-src reference-src lane-equiv
	scripts/seq_equiv.sh -n -c jd_mac_lane -t $(SEQ_EQUIV_TIMEOUT) -r $(REFERENCE_SRC)/base -s . \
	    -o $(COMPARE_OUT)/release_equiv_base
	scripts/seq_equiv.sh -n -c jd_mac_lane -t $(SEQ_EQUIV_TIMEOUT) -r $(REFERENCE_SRC)/qam64 -s $(QAM64_SRC) \
	    -o $(COMPARE_OUT)/release_equiv_qam64
