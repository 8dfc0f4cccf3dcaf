# CLOCK BUDGET
# The routed database is measured with its own extraction, the tree stage's with placement estimates. The target
# measures what is built and builds nothing, so that a check never starts a stage.
CLOCK_STAGE ?= $(if $(wildcard $(BUILD)/patch/final.odb),patch,$(if $(wildcard $(BUILD)/size/final.odb),size,$(if $(wildcard $(BUILD)/eco/final.odb),eco,$(if $(wildcard $(BUILD)/route/final.odb),route,cts))))
CLOCK_ODB ?= $(if $(filter cts,$(CLOCK_STAGE)),$(BUILD)/cts/jd_top.odb,$(BUILD)/$(CLOCK_STAGE)/final.odb)
CLOCK_SPEF ?= $(if $(filter cts,$(CLOCK_STAGE)),,$(BUILD)/$(CLOCK_STAGE)/jd_top.spef)

.PHONY: clock-budget
clock-budget:
	@mkdir -p $(BUILD)/clock_budget
	set -o pipefail; ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) JD_THREADS=$(THREADS) TMPDIR=$${TMPDIR:-/tmp} \
		openroad -no_init -exit scripts/clock_budget.tcl 2>&1 | grep -v '^\[INFO' \
		| tee $(BUILD)/clock_budget/$(CLOCK_STAGE).txt
