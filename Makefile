DESIGN := laudar_acq
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)

OPENROAD := openroad -exit -no_init -threads 8
SIGNOFF := signoff run signoff/$(DESIGN).toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the
# platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(BUILD) \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Run one OpenROAD stage: its script, its log and its run time.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	$(OPENROAD) -log $(BUILD)/logs/$(notdir $(basename $@)).log $< || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt
endef

.PHONY: all synth floorplan place global-place cts route gds signoff ci-flow early check-floorplan stage-slack clean

all: place

# SYNTHESIS
synth: $(BUILD)/1_2_yosys.v

$(BUILD)/1_2_yosys.v: $(RTL) $(CONSTRAINTS) flow/config.mk
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@start=$$(date +%s); \
	$(ORFS) synth || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

# FLOORPLAN
floorplan: $(BUILD)/2_5_scan.odb

$(BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(BUILD)/1_2_yosys.v flow/platform.tcl
	$(stage)

$(BUILD)/2_2_pins.odb: flow/pins.tcl $(BUILD)/2_1_floorplan.odb
	$(stage)

$(BUILD)/2_3_macros.odb: flow/macros.tcl $(BUILD)/2_2_pins.odb
	$(stage)

$(BUILD)/2_4_pdn.odb: flow/pdn.tcl $(BUILD)/2_3_macros.odb
	$(stage)

$(BUILD)/2_5_scan.odb: flow/scan.tcl $(BUILD)/2_4_pdn.odb
	$(stage)

# PLACEMENT
global-place: $(BUILD)/3_1_global_place.odb

$(BUILD)/3_1_global_place.odb: flow/global_place.tcl $(BUILD)/2_5_scan.odb $(CONSTRAINTS)
	$(stage)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: flow/detail_place.tcl $(BUILD)/3_1_global_place.odb
	$(stage)

# LATER STAGES
cts route gds signoff:
	@echo "make $@: this stage has no script yet"
	@exit 1

# CHECKS
early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $<

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

stage-slack: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/stage_slack.tcl

ci-flow: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $<
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
