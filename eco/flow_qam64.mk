# 64QAM REVISION
# The revision is synthesised from the sources that make qam64-src writes. Its start is the base's grid database
# (outline, pins, macros and grid), and from placement on it runs the base's own stage scripts.
# It does not start from the base's routed database. The added demapper logic, about 8% of the cells, lands by the
# llr_ pins in the most crowded part of the corridor, and after a new flat synthesis only the register names match
# the base's netlist, not the gate names. Patching the routed database would mean copying cones by hand and rerouting
# most of that region, so the revision is placed, clocked and routed afresh instead.
QAM64_DESIGN := build/qam64/design.json
BASE_START := build/base/pdn/jd_top.odb
CHECK_DB ?= $(BUILD)/patch/final.odb
MACRO_REFERENCE ?= $(if $(filter-out base,$(VARIANT)),build/base/patch/final.odb)

.PHONY: check-macros check-utilization-start

ifeq ($(VARIANT),qam64)
DESIGN_JSON := $(QAM64_DESIGN)
SIGNOFF_CONFIG := signoff/jd_qam64.toml

floorplan: $(BUILD)/pdn/jd_top.odb

$(QAM64_DESIGN): eco/qam64_model.patch eco/qam64_rtl.patch
	$(MAKE) qam64-src

$(BUILD)/synth/inputs.sha256: $(QAM64_DESIGN)

# The base's start database is made by the base's own rules, so that it always follows the base's scripts. make release
# builds it first and then sets BASE_READY, so that this make does not check the base's stages while the base's own
# chain runs beside it in the same build folder.
ifeq ($(BASE_READY),)
$(BASE_START): FORCE
	$(MAKE) pdn VARIANT=base
endif

$(BUILD)/pdn/inputs.sha256: $(BUILD)/synth/jd_top.v $(BASE_START) FORCE
	$(call stamp,$(BUILD)/synth/jd_top.v $(BASE_START) $(FLOW_COMMON) eco/qam64_start.tcl flow/jd_func.sdc)

$(BUILD)/pdn/jd_top.odb: $(BUILD)/pdn/inputs.sha256
	$(call run,pdn,JD_START=$(BASE_START) $(OPENROAD) eco/qam64_start.tcl)

own-checks: check-macros check-utilization-start
endif

# CHECKS
check-macros: $(CHECK_DB)
	JD_CHECK_DB=$(CHECK_DB) JD_CHECK_OTHER=$(MACRO_REFERENCE) $(OPENROAD) scripts/check_macros_frozen.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Utilization of the netlist as the flow starts, before placement adds buffers.
check-utilization-start: $(BUILD)/pdn/jd_top.odb
	JD_CHECK_DB=$< $(OPENROAD) scripts/check_utilization.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
