# REGRESSION COMPARISON OF THE TWO REVISIONS
# Every run of the base bench on base and on qam64 with CONTROL[1] clear, LLR words compared one by one
# (runs/qam64_regression.rst). The gate-level target needs both final netlists from layout runs.
COMPARE_JOBS ?= 4
COMPARE_OUT ?= build/compare
COMPARE_ENABLE_BIT := 1
COMPARE_BASE_NETLIST ?= build/base/final/jd_top.v
COMPARE_QAM64_NETLIST ?= build/qam64/final/jd_top.v
SEQ_EQUIV_TIMEOUT ?= 1800

.PHONY: regression-compare regression-compare-gates regression-compare-selftest seq-equiv

regression-compare: qam64-src
	scripts/regression_compare.sh -j $(COMPARE_JOBS) -e $(COMPARE_ENABLE_BIT) -o $(COMPARE_OUT)/rtl -s $(QAM64_SRC)

# The netlists are not rebuilt here: each comes from its own layout run.
regression-compare-gates: qam64-src
	scripts/regression_compare.sh -j $(COMPARE_JOBS) -e $(COMPARE_ENABLE_BIT) -o $(COMPARE_OUT)/gates \
	    -R $(COMPARE_BASE_NETLIST) -S $(COMPARE_QAM64_NETLIST) -s $(QAM64_SRC)

regression-compare-selftest:
	scripts/regression_compare_selftest.sh -j $(COMPARE_JOBS) -o $(COMPARE_OUT)/selftest

seq-equiv: qam64-src
	scripts/seq_equiv.sh -t $(SEQ_EQUIV_TIMEOUT) -o $(COMPARE_OUT)/seq_equiv -s $(QAM64_SRC)
