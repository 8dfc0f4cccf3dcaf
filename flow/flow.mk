VARIANT ?= base
THREADS ?= 7
BUILD ?= build/$(VARIANT)
DESIGN_JSON ?= design.json
TIMING_DRIVEN ?= 1
SETUP_REPAIR ?= 1

export JD_VARIANT := $(VARIANT)
export JD_THREADS := $(THREADS)
export JD_BUILD := $(BUILD)
export JD_DESIGN := $(DESIGN_JSON)
export JD_TIMING_DRIVEN := $(TIMING_DRIVEN)
export JD_SETUP_REPAIR := $(SETUP_REPAIR)
export TMPDIR ?= /tmp

SHELL := /bin/bash
OPENROAD := openroad -no_init -exit
# The sources are listed when the stamp is written, not when make starts: the 64QAM revision's design description is
# itself made by this run, and a list read at the start left its sources out of the first stamp, so that the next
# make saw a changed stamp and synthesised again.
RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/config.tcl flow/setup.tcl
PIN_ORDER := $(wildcard doc/interface.rst)

.PHONY: synth floorplan pdn place trial-route check-floorplan flow-times unit-cells FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/jd_top.v
ifneq ($(VARIANT),qam64)
floorplan: $(BUILD)/floorplan/jd_top.odb
endif
pdn: $(BUILD)/pdn/jd_top.odb
place: $(BUILD)/place/jd_top.odb
trial-route: $(BUILD)/trial_route/route.txt

# HASH STAMPS
# A stage reruns when the content of its inputs or settings changes, not their dates: each stamp is rewritten only
# when the checksums of its inputs differ from the ones it holds.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to its folder and records its wall-clock time.
define run
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	set -o pipefail; $(2) 2>&1 | tee $(BUILD)/$(1)/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt; \
	cat $(BUILD)/$(1)/time.txt; exit $$status
endef

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) flow/config.tcl flow/synth.tcl)

# The 64QAM revision takes its floorplan and power grid from the base's database (eco/flow_qam64.mk).
ifneq ($(VARIANT),qam64)
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/jd_top.v FORCE
	$(call stamp,$(BUILD)/synth/jd_top.v $(FLOW_COMMON) flow/floorplan.tcl flow/jd_func.sdc $(PIN_ORDER))

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/jd_top.odb FORCE
	$(call stamp,$(BUILD)/floorplan/jd_top.odb $(FLOW_COMMON) flow/pdn.tcl flow/jd_func.sdc)
endif

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/jd_top.odb FORCE
	$(call stamp,$(BUILD)/pdn/jd_top.odb $(FLOW_COMMON) flow/place.tcl flow/jd_func.sdc,timing_driven=$(TIMING_DRIVEN) setup_repair=$(SETUP_REPAIR))

$(BUILD)/trial_route/inputs.sha256: $(BUILD)/place/jd_top.odb FORCE
	$(call stamp,$(BUILD)/place/jd_top.odb $(FLOW_COMMON) flow/trial_route.tcl)

# STAGES
$(BUILD)/synth/jd_top.v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl)

ifneq ($(VARIANT),qam64)
$(BUILD)/floorplan/jd_top.odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn/jd_top.odb: $(BUILD)/pdn/inputs.sha256
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
endif

$(BUILD)/place/jd_top.odb: $(BUILD)/place/inputs.sha256
	$(call run,place,$(OPENROAD) flow/place.tcl)

# The trial global route and the pictures stay out of CI's path.
$(BUILD)/trial_route/route.txt: $(BUILD)/trial_route/inputs.sha256
	$(call run,trial_route,$(OPENROAD) flow/trial_route.tcl)

# CHECKS
check-floorplan: $(BUILD)/place/jd_top.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/place/check_floorplan.txt; exit $${PIPESTATUS[0]}

# Cells by unit from a synthesis without flattening, for the specification's size table.
unit-cells:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/unit_cells.log -c scripts/unit_cells.tcl
	@cat $(BUILD)/unit_cells/unit_cells.txt

flow-times:
	@cat $(wildcard $(BUILD)/*/time.txt)

FORCE:

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts route final eco size patch
cts: $(BUILD)/cts/jd_top.odb
route: $(BUILD)/route/final.odb
final: $(BUILD)/final/jd_top.gds
eco: $(BUILD)/eco/final.odb
size: $(BUILD)/size/final.odb
patch: $(BUILD)/patch/final.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/jd_top.odb FORCE
	$(call stamp,$(BUILD)/place/jd_top.odb $(FLOW_COMMON) flow/cts.tcl flow/jd_func.sdc)

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/jd_top.odb FORCE
	$(call stamp,$(BUILD)/cts/jd_top.odb $(FLOW_COMMON) flow/route.tcl flow/jd_func.sdc)

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/final.odb FORCE
	$(call stamp,$(BUILD)/route/final.odb $(FLOW_COMMON) flow/eco.tcl flow/jd_func.sdc)

$(BUILD)/size/inputs.sha256: $(BUILD)/eco/final.odb FORCE
	$(call stamp,$(BUILD)/eco/final.odb $(BUILD)/eco/jd_top.spef $(FLOW_COMMON) flow/size.tcl flow/clock_pin_slew.tcl flow/jd_func.sdc)

$(BUILD)/patch/inputs.sha256: $(BUILD)/size/final.odb FORCE
	$(call stamp,$(BUILD)/size/final.odb $(BUILD)/size/jd_top.spef $(FLOW_COMMON) flow/patch.tcl)

$(BUILD)/final/inputs.sha256: $(BUILD)/patch/final.odb FORCE
	$(call stamp,$(BUILD)/patch/final.odb $(FLOW_COMMON) flow/final.tcl flow/stream.py)

$(BUILD)/cts/jd_top.odb: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/route/final.odb: $(BUILD)/route/inputs.sha256
	$(call run,route,$(OPENROAD) flow/route.tcl)

$(BUILD)/final/jd_top.gds: $(BUILD)/final/inputs.sha256
	$(call run,final,$(OPENROAD) flow/final.tcl)

$(BUILD)/eco/final.odb: $(BUILD)/eco/inputs.sha256
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

$(BUILD)/size/final.odb: $(BUILD)/size/inputs.sha256
	$(call run,size,$(OPENROAD) flow/size.tcl)

# Fixes of the last DRC findings on the touched-up database, as a stage of its own.
$(BUILD)/patch/final.odb: $(BUILD)/patch/inputs.sha256
	$(call run,patch,$(OPENROAD) flow/patch.tcl)
