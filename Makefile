DESIGN := laudar_acq
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)

THREADS ?= 8
# No stage's result may depend on Python's hash seed: every choice that
# reaches a database is made in a defined order (run record
# runs/2026-12-22-seeds.rst). The pinned seed is a guard on top of that.
# A seed given in the environment or on the command line takes its place,
# which is how the seed runs vary it.
PYTHONHASHSEED ?= 0
export PYTHONHASHSEED
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF := signoff run signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 10
# 'make signoff' writes the figures of the run to runs/signoff.csv (the
# record), which is committed. 'make signoff RELEASE=1' applies the release
# bars instead, under which any open item fails and the figures are compared
# with the committed record: the tool refuses to write the record in a
# release run (run F6).
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
EARLY_OUT ?= build/signoff/$(DESIGN).early

# CI places with PLACE_EFFORT=ci, which leaves the timing-driven mode out of
# global placement (see flow/global_place.tcl). Every other build keeps full.
PLACE_EFFORT ?= full
ifeq ($(filter full ci,$(PLACE_EFFORT)),)
$(error PLACE_EFFORT must be full or ci, not '$(PLACE_EFFORT)')
endif
export PLACE_EFFORT

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow reads its own SDC and the two files that it sources. The mode
# SDCs serve sign-off alone, so a change there rebuilds nothing.
FLOW_SDC := constraints/laudar_acq_flow.sdc constraints/laudar_acq_clocks.sdc constraints/laudar_acq_interfaces.sdc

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

# CONTENT STAMPS
# A stage depends on stamps of its sources rather than on the sources
# themselves. A stamp is rewritten only when the file's content changes, so a
# checkout laid anew over a kept build folder reruns only what changed.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

# The placement effort has a stamp of its own, so that a change of effort
# places again.
$(STAMPS)/place_effort.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(PLACE_EFFORT) | cmp -s - $@ || echo $(PLACE_EFFORT) > $@

# Run one OpenROAD stage: its script (the first prerequisite's source), its
# log and its run time.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	$(OPENROAD) -log $(BUILD)/logs/$(notdir $(basename $@)).log $(patsubst $(STAMPS)/%.md5,%,$<) || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt
endef

.PHONY: FORCE fix fix-source fix-synth fix-views fix-image all synth floorplan place global-place image cts route gds eco views view-reports signoff own-checks early check-floorplan stage-slack clean spare spare-views spare-image start-record

all: place

# SYNTHESIS
synth: $(BUILD)/1_2_yosys.v

$(BUILD)/1_2_yosys.v: $(call stamp,$(RTL) $(FLOW_SDC) flow/config.mk)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BUILD)/reports
	@start=$$(date +%s); \
	$(ORFS) synth || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

# FLOORPLAN
floorplan: $(BUILD)/2_5_scan.odb

$(BUILD)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(BUILD)/1_2_yosys.v $(call stamp,flow/platform.tcl)
	$(stage)

$(BUILD)/2_2_pins.odb: $(call stamp,flow/pins.tcl) $(BUILD)/2_1_floorplan.odb
	$(stage)

$(BUILD)/2_3_macros.odb: $(call stamp,flow/macros.tcl) $(BUILD)/2_2_pins.odb
	$(stage)

$(BUILD)/2_4_pdn.odb: $(call stamp,flow/pdn.tcl) $(BUILD)/2_3_macros.odb
	$(stage)

$(BUILD)/2_5_scan.odb: $(call stamp,flow/scan.tcl) $(BUILD)/2_4_pdn.odb
	$(stage)

# PLACEMENT
global-place: $(BUILD)/3_1_global_place.odb

$(BUILD)/3_1_global_place.odb: $(call stamp,flow/global_place.tcl) $(BUILD)/2_5_scan.odb $(call stamp,$(FLOW_SDC)) $(STAMPS)/place_effort.txt
	$(stage)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(call stamp,flow/detail_place.tcl) $(BUILD)/3_1_global_place.odb
	$(stage)

# LAYOUT PICTURE
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef,$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef,$(LEF_DIR)/fakeram_256x128.lef,$(LEF_DIR)/fakeregfile_128x64.lef

image: $(BUILD)/reports/3_place.png $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_units.png

$(BUILD)/reports/6_final_units.png: $(BUILD)/6_final.odb $(call stamp,flow/layout_image_units.py)
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=800 -r flow/layout_image_units.py

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.odb $(call stamp,flow/layout_image_routed.py)
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=640 -rd height=406 -r flow/layout_image_routed.py

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb $(call stamp,flow/layout_image.py)
	klayout -zz -rd def_file=$(BUILD)/3_place.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=640 -rd height=406 -r flow/layout_image.py

# CLONING, SCAN AND CLOCK TREE
$(BUILD)/4_1_clone.odb: $(call stamp,flow/clone.tcl flow/clone_undo.tcl) $(BUILD)/3_place.odb
	$(stage)
	@start=$$(date +%s); \
	$(OPENROAD) -log $(BUILD)/logs/4_1_clone_undo.log flow/clone_undo.tcl || { rm -f $@; exit 1; }; \
	echo "4_1_clone_undo $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

$(BUILD)/4_2_scan.odb: $(call stamp,flow/scan_chains.tcl) $(BUILD)/4_1_clone.odb
	$(stage)

cts: $(BUILD)/4_3_cts.odb

$(BUILD)/4_3_cts.odb: $(call stamp,flow/cts.tcl) $(call stamp,flow/scan_reorder.tcl) $(BUILD)/4_2_scan.odb
	$(stage)

# ROUTING
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.odb: $(call stamp,flow/global_route.tcl) $(BUILD)/4_3_cts.odb
	$(stage)

$(BUILD)/5_2_route.odb: $(call stamp,flow/detail_route.tcl) $(BUILD)/5_1_grt.odb
	$(stage)

# ECO
# Slew, setup and hold are repaired once more on extracted parasitics of
# the routed database, and only the touched nets are routed again. The
# final database, GDS, SPEF and views come from its result.
eco: $(BUILD)/5_4_eco.odb

$(BUILD)/5_3_route.spef: $(call stamp,flow/extract.tcl) $(BUILD)/5_2_route.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	EXTRACT_FROM=5_2_route EXTRACT_TO=5_3_route $(OPENROAD) -log $(BUILD)/logs/5_3_extract.log flow/extract.tcl || exit 1; \
	echo "5_3_route.spef $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

$(BUILD)/5_4_eco.odb: $(call stamp,flow/eco.tcl flow/eco_route.tcl) $(BUILD)/5_2_route.odb $(BUILD)/5_3_route.spef
	$(stage)
	@for attempt in 1 2 3 4; do \
	  start=$$(date +%s); \
	  ECO_ATTEMPT=$$attempt ECO_LOG=$(BUILD)/logs/5_4_eco_route_$$attempt.log \
	    $(OPENROAD) -log $(BUILD)/logs/5_4_eco_route_$$attempt.log flow/eco_route.tcl; \
	  status=$$?; \
	  echo "5_4_eco_route_$$attempt $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "the ECO router stopped four times"; exit 1

# BUTTERFLY STAGE BALANCE
# Threshold swaps in place on the worst butterfly stage's worst path, until
# the stages' worst setup slacks lie within 50 ps (the requirements' limit is
# 60 ps). No wire changes, so the ECO database's extraction serves. The ECO
# stage writes that SPEF itself; the rule below remakes it if it is missing.
$(BUILD)/5_4_eco.spef: $(call stamp,flow/extract.tcl) $(BUILD)/5_4_eco.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	EXTRACT_FROM=5_4_eco EXTRACT_TO=5_4_eco $(OPENROAD) -log $(BUILD)/logs/5_4_extract.log flow/extract.tcl || exit 1; \
	echo "5_4_eco.spef $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

$(BUILD)/5_5_balance.odb: $(call stamp,flow/stage_balance.tcl) $(BUILD)/5_4_eco.odb $(BUILD)/5_4_eco.spef
	$(stage)

# FINAL DATABASE AND PARASITICS
$(BUILD)/6_final.odb: $(call stamp,flow/final.tcl) $(BUILD)/5_5_balance.odb
	$(stage)

$(BUILD)/6_final.spef: $(call stamp,flow/extract.tcl) $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	EXTRACT_FROM=6_final EXTRACT_TO=6_final $(OPENROAD) -log $(BUILD)/logs/6_extract.log flow/extract.tcl || exit 1; \
	echo "6_final.spef $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

gds: $(BUILD)/6_final.gds

# The SRAM macros have no layout, so their cells stay empty in the GDS.
# The merged GDS carries the time of the run in its library and structure
# records; the final GDS has those dates set to zero, so that two runs that
# draw the same layout give the same file.
GDS_DATES := python3 flow/gds_dates.py

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(call stamp,flow/gds_dates.py)
	@rm -f $(BUILD)/6_1_merged.gds
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-klayout_tech do-klayout do-gds-merged
	$(GDS_DATES) $(BUILD)/6_1_merged.gds $@

# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
FUNC_SDC := constraints/laudar_acq_func.sdc constraints/laudar_acq_clocks.sdc constraints/laudar_acq_interfaces.sdc

views: $(VIEWS)/laudar_acq.lef $(VIEWS)/laudar_acq_SS.lib $(VIEWS)/laudar_acq_FF.lib $(VIEWS)/laudar_acq_func.sdc $(VIEWS)/laudar_acq_shift.sdc

# LEF, netlist, GDS and SPEF at SS and FF
$(VIEWS)/laudar_acq.lef: $(call stamp,flow/views.tcl flow/platform.tcl) $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.spef
	$(stage)

# Liberty, one corner a session
$(VIEWS)/laudar_acq_%.lib: $(call stamp,flow/timing_view.tcl flow/platform.tcl constraints/laudar_acq_views.sdc $(FUNC_SDC)) $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	VIEW_CORNER=$* $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/timing_view.tcl || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

# SDC of each mode
$(VIEWS)/laudar_acq_%.sdc: $(call stamp,flow/mode_view.tcl flow/platform.tcl constraints/laudar_acq_shift.sdc $(FUNC_SDC)) $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	VIEW_MODE=$* $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/mode_view.tcl || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

# VIEW REPORTS
# The Liberty models against flat timing of the routed block, and the
# abstract's size, pins and obstructions, for the integration notes.
view-reports: $(BUILD)/reports/model_vs_flat.rst $(BUILD)/reports/lef_summary.rst $(BUILD)/reports/clock_latency.rst

$(BUILD)/reports/model_vs_flat.rst: $(call stamp,scripts/model_vs_flat.tcl scripts/port_slack.tcl flow/platform.tcl $(FUNC_SDC)) $(VIEWS)/laudar_acq_SS.lib $(VIEWS)/laudar_acq_FF.lib $(VIEWS)/laudar_acq.lef
	tclsh scripts/model_vs_flat.tcl $(BUILD) > $@.tmp && mv $@.tmp $@

$(BUILD)/reports/lef_summary.rst: $(call stamp,scripts/lef_summary.tcl flow/platform.tcl) $(VIEWS)/laudar_acq.lef
	LEF_FILE=$(VIEWS)/laudar_acq.lef LEF_SUMMARY=$@ $(OPENROAD) scripts/lef_summary.tcl

# Clock insertion delay at SS and FF, one corner a session.
$(BUILD)/reports/clock_latency.rst: $(call stamp,scripts/clock_latency.tcl flow/platform.tcl $(FUNC_SDC)) $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(BUILD)/logs
	printf '.. list-table:: Clock insertion delay (ps)\n   :header-rows: 1\n\n   * - Clock\n     - Corner\n     - Sinks\n     - Earliest, early path\n     - Mean, late path\n     - Latest, late path\n' > $@.tmp
	for corner in SS FF; do \
	  CORNER=$$corner CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) -log $(BUILD)/logs/clock_latency_$$corner.log scripts/clock_latency.tcl > $@.$$corner || exit 1; \
	  grep -q FAIL $@.$$corner && { cat $@.$$corner; exit 1; }; \
	  sed -n '/^   \* - /,$$p' $@.$$corner >> $@.tmp; \
	done
	rows=$$(grep -c '^   \* - ``' $@.tmp); [ "$$rows" -eq 4 ] || { echo "clock_latency: $$rows rows, 4 expected"; exit 1; }
	mv $@.tmp $@

# RELEASE 1.1: SPARE CELLS
# Release 1.0's final database is the start. Spare clusters go into sites
# under its fill, their tie nets are routed with every released wire held
# as fixed metal, and the sites left open are filled again. Release 1.1's
# final database, GDS, parasitics and views go to their own folder.
SPARE := $(BUILD)/spare
SPARE_VIEWS := $(SPARE)/views
ORFS_SPARE := $(ORFS) RESULTS_DIR=$(SPARE) LOG_DIR=$(SPARE)/logs OBJECTS_DIR=$(SPARE)/objects REPORTS_DIR=$(SPARE)/reports

define spare_stage
	@mkdir -p $(SPARE)/logs $(SPARE)/reports
	@start=$$(date +%s); \
	THREADS=$(THREADS) $(OPENROAD) $(1) -log $(SPARE)/logs/$(notdir $(basename $@)).log $(patsubst $(STAMPS)/%.md5,%,$<) > $(SPARE)/logs/$(notdir $(basename $@)).out 2>&1 || { tail -n 20 $(SPARE)/logs/$(notdir $(basename $@)).out; exit 1; }; \
	echo "spare/$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt
endef

spare: $(SPARE)/6_final.odb

$(SPARE)/7_1_place.odb: $(call stamp,flow/spare_place.py flow/spare_sites.py) $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@mkdir -p $(SPARE)/reports
	python3 flow/spare_sites.py $(BUILD)/6_final.gds $(SPARE)/released_routing.txt
	$(call spare_stage,-python)

$(SPARE)/7_2_route.odb: $(call stamp,flow/spare_route.py) $(SPARE)/7_1_place.odb
	$(call spare_stage,-python)

$(SPARE)/6_final.odb: $(call stamp,flow/spare_final.tcl) $(SPARE)/7_2_route.odb
	$(call spare_stage)

$(SPARE)/6_final.spef: $(call stamp,flow/extract.tcl) $(SPARE)/6_final.odb
	@mkdir -p $(SPARE)/logs
	@start=$$(date +%s); \
	BUILD_DIR=$(SPARE) EXTRACT_FROM=6_final EXTRACT_TO=6_final $(OPENROAD) -log $(SPARE)/logs/6_extract.log flow/extract.tcl || exit 1; \
	echo "spare/6_final.spef $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

$(SPARE)/6_final.gds: $(SPARE)/6_final.odb $(call stamp,flow/gds_dates.py)
	@rm -f $(SPARE)/6_1_merged.gds
	@mkdir -p $(SPARE)/logs $(SPARE)/objects
	$(ORFS_SPARE) GDS_ALLOW_EMPTY='fake.*' do-klayout_tech do-klayout do-gds-merged
	$(GDS_DATES) $(SPARE)/6_1_merged.gds $@

# Release 1.1's unit picture, with the spare clusters marked.
spare-image: $(SPARE)/reports/6_final_units.png

$(SPARE)/reports/6_final_units.png: $(SPARE)/6_final.odb $(call stamp,flow/layout_image_units.py)
	@mkdir -p $(SPARE)/reports
	klayout -zz -rd def_file=$(SPARE)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=800 -r flow/layout_image_units.py

spare-views: $(SPARE_VIEWS)/laudar_acq.lef $(SPARE_VIEWS)/laudar_acq_SS.lib $(SPARE_VIEWS)/laudar_acq_FF.lib $(SPARE_VIEWS)/laudar_acq_func.sdc $(SPARE_VIEWS)/laudar_acq_shift.sdc

$(SPARE_VIEWS)/laudar_acq.lef: $(call stamp,flow/views.tcl flow/platform.tcl) $(SPARE)/6_final.odb $(SPARE)/6_final.gds $(SPARE)/6_final.spef
	@mkdir -p $(SPARE)/logs
	BUILD_DIR=$(SPARE) $(OPENROAD) -log $(SPARE)/logs/views.log flow/views.tcl

$(SPARE_VIEWS)/laudar_acq_%.lib: $(call stamp,flow/timing_view.tcl flow/platform.tcl constraints/laudar_acq_views.sdc $(FUNC_SDC)) $(SPARE)/6_final.odb $(SPARE)/6_final.spef
	@mkdir -p $(SPARE)/logs
	BUILD_DIR=$(SPARE) VIEW_CORNER=$* $(OPENROAD) -log $(SPARE)/logs/views_$*.log flow/timing_view.tcl

$(SPARE_VIEWS)/laudar_acq_%.sdc: $(call stamp,flow/mode_view.tcl flow/platform.tcl constraints/laudar_acq_shift.sdc $(FUNC_SDC)) $(SPARE)/6_final.odb $(SPARE)/6_final.spef
	@mkdir -p $(SPARE)/logs
	BUILD_DIR=$(SPARE) VIEW_MODE=$* $(OPENROAD) -log $(SPARE)/logs/views_$*.log flow/mode_view.tcl

# RELEASE 1.2: METAL-ONLY FIX
# Release 1.1's final database is the start. The RTL and bench changes are
# patches in eco/, applied to a copy of the released sources, and the copy
# is synthesized by the released synthesis script. The fix maps the cones
# that differ onto spare cells and routes the changed nets in metal.
FIX := $(BUILD)/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_VIEWS := $(FIX)/views
ORFS_FIX := $(ORFS) WORK_HOME=$(FIX) RESULTS_DIR=$(FIX) LOG_DIR=$(FIX)/logs OBJECTS_DIR=$(FIX)/objects REPORTS_DIR=$(FIX)/reports

fix-source: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(call stamp,flow/fix_source.py design.json $(FIX_PATCHES) $(RTL) $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))') $(wildcard sim/*.sv))
	python3 flow/fix_source.py $(FIX_SRC) $(FIX_PATCHES)

fix-synth: $(FIX)/1_2_yosys.v

# Synthesis reads only the patched RTL, so a change of the bench patch
# alone synthesizes nothing again.
$(call stamp,$(addprefix $(FIX_SRC)/,$(RTL))): $(FIX_SRC)/design.json

$(FIX)/1_2_yosys.v: $(call stamp,$(addprefix $(FIX_SRC)/,$(RTL)) $(FLOW_SDC) flow/config.mk)
	@mkdir -p $(FIX)/reports
	@start=$$(date +%s); \
	$(ORFS_FIX) synth VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FIX_SRC)/design.json"))["files"]))')" || exit 1; \
	echo "fix/1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt

define fix_stage
	@mkdir -p $(FIX)/logs $(FIX)/reports
	@start=$$(date +%s); \
	BUILD_DIR=$(BUILD) FIX_DIR=$(FIX) THREADS=$(THREADS) $(1) > $(FIX)/logs/$(notdir $(basename $@)).out 2>&1 || { tail -n 20 $(FIX)/logs/$(notdir $(basename $@)).out; exit 1; }; \
	echo "fix/$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/run_time.txt
endef

fix: $(FIX)/6_final.odb

# The patch is found by comparing the patched netlist with release 1.1's
# netlist, and bound to spares by their places in release 1.1's DEF.
$(call stamp,$(FIX)/1_2_yosys.v): $(FIX)/1_2_yosys.v

$(FIX)/fix_edits.json: $(call stamp,flow/fix_map.py $(FIX)/1_2_yosys.v) $(SPARE)/6_final.odb
	$(call fix_stage,FIX_NETLIST=$(FIX)/1_2_yosys.v RELEASED_NETLIST=$(SPARE)/6_final.v RELEASED_DEF=$(SPARE)/6_final.def LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM python3 flow/fix_map.py)

$(FIX)/8_1_edit.odb: $(call stamp,flow/fix_edit.py) $(FIX)/fix_edits.json
	$(call fix_stage,FIX_START=$(SPARE)/6_final.odb $(OPENROAD) -python -log $(FIX)/logs/8_1_edit.log flow/fix_edit.py)

$(FIX)/8_2_route.odb: $(call stamp,flow/fix_route.py) $(FIX)/8_1_edit.odb
	$(call fix_stage,FIX_EDITED_DB=$(FIX)/8_1_edit.odb FIX_NET_LIST=$(FIX)/changed_nets.txt FIX_ROUTED_DB=$@ $(OPENROAD) -python -log $(FIX)/logs/8_2_route.log flow/fix_route.py)

$(FIX)/6_final.odb: $(call stamp,flow/fix_final.tcl) $(FIX)/8_2_route.odb
	$(call fix_stage,$(OPENROAD) -log $(FIX)/logs/6_final.log flow/fix_final.tcl)

$(FIX)/6_final.spef: $(call stamp,flow/extract.tcl) $(FIX)/6_final.odb
	$(call fix_stage,BUILD_DIR=$(FIX) EXTRACT_FROM=6_final EXTRACT_TO=6_final $(OPENROAD) -log $(FIX)/logs/6_extract.log flow/extract.tcl)

$(FIX)/6_final.gds: $(FIX)/6_final.odb $(call stamp,flow/gds_dates.py)
	@rm -f $(FIX)/6_1_merged.gds
	@mkdir -p $(FIX)/logs $(FIX)/objects
	$(ORFS_FIX) GDS_ALLOW_EMPTY='fake.*' do-klayout_tech do-klayout do-gds-merged
	$(GDS_DATES) $(FIX)/6_1_merged.gds $@

fix-views: $(FIX_VIEWS)/laudar_acq.lef $(FIX_VIEWS)/laudar_acq_SS.lib $(FIX_VIEWS)/laudar_acq_FF.lib $(FIX_VIEWS)/laudar_acq_func.sdc $(FIX_VIEWS)/laudar_acq_shift.sdc

$(FIX_VIEWS)/laudar_acq.lef: $(call stamp,flow/views.tcl flow/platform.tcl) $(FIX)/6_final.odb $(FIX)/6_final.gds $(FIX)/6_final.spef
	@mkdir -p $(FIX)/logs
	BUILD_DIR=$(FIX) $(OPENROAD) -log $(FIX)/logs/views.log flow/views.tcl

$(FIX_VIEWS)/laudar_acq_%.lib: $(call stamp,flow/timing_view.tcl flow/platform.tcl constraints/laudar_acq_views.sdc $(FUNC_SDC)) $(FIX)/6_final.odb $(FIX)/6_final.spef
	@mkdir -p $(FIX)/logs
	BUILD_DIR=$(FIX) VIEW_CORNER=$* $(OPENROAD) -log $(FIX)/logs/views_$*.log flow/timing_view.tcl

$(FIX_VIEWS)/laudar_acq_%.sdc: $(call stamp,flow/mode_view.tcl flow/platform.tcl constraints/laudar_acq_shift.sdc $(FUNC_SDC)) $(FIX)/6_final.odb $(FIX)/6_final.spef
	@mkdir -p $(FIX)/logs
	BUILD_DIR=$(FIX) VIEW_MODE=$* $(OPENROAD) -log $(FIX)/logs/views_$*.log flow/mode_view.tcl

# The window of the fix, with its spares, registers and new wires.
fix-image: $(FIX)/reports/6_final_fix.png

$(FIX)/reports/6_final_fix.png: $(FIX)/6_final.odb $(call stamp,flow/layout_image_fix.py)
	@mkdir -p $(FIX)/reports
	klayout -zz -rd def_file=$(FIX)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd edits_file=$(FIX)/fix_edits.json -rd out=$@ -rd width=560 -rd height=560 -r flow/layout_image_fix.py

# SIGN-OFF
# Every result is rebuilt from the checkout first. Release 1.0's final
# database must give the figures of release 1.0's record, and release
# 1.1's those of release 1.1's record. The sign-off and the own checks
# then judge release 1.2, the fix on release 1.1.
SIGNOFF_FIX := signoff run signoff/laudar_acq_eco.toml

signoff: $(BUILD)/reports/start_record.txt $(SPARE)/reports/start_record.txt $(FIX)/6_final.gds $(FIX)/6_final.spef fix-views
	@status=0; \
	$(SIGNOFF_FIX) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(FIX)/6_final.odb $(FIX)/6_final.spef
	SPARE_USED=$(FIX)/spares_used.txt FIX_EDITS=$(FIX)/fix_edits.json RTL_DIR=$(FIX_SRC)/rtl scripts/own_checks.sh $(FIX)/6_final.odb $(FIX)/6_final.spef

# START
# The checks that give release 1.0's recorded figures, run on the start.
START_CHECKS := bench,goals,size,placement,routing,power,slack,constrained,exceptions,sdc
START_OUT := build/signoff/start

start-record: $(BUILD)/reports/start_record.txt $(SPARE)/reports/start_record.txt

$(BUILD)/reports/start_record.txt: $(call stamp,runs/signoff-1.0.csv scripts/start_record.py) $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/reports
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only $(START_CHECKS) --out $(START_OUT) -D odb=$(BUILD)/6_final.odb -D gds=$(BUILD)/6_final.gds
	python3 scripts/start_record.py $(START_OUT)/report.json runs/signoff-1.0.csv > $@.tmp; \
	status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Release 1.1's figures, from its own configuration on its final database.
START_SPARE_OUT := build/signoff/start-1.1

$(SPARE)/reports/start_record.txt: $(call stamp,runs/signoff-1.1.csv scripts/start_record.py) $(SPARE)/6_final.odb $(SPARE)/6_final.gds
	@mkdir -p $(SPARE)/reports
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only $(START_CHECKS) --out $(START_SPARE_OUT)
	python3 scripts/start_record.py $(START_SPARE_OUT)/report.json runs/signoff-1.1.csv > $@.tmp; \
	status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# CHECKS
early: $(BUILD)/3_place.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --out $(EARLY_OUT) --early $<

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

stage-slack: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/stage_slack.tcl

clean:
	rm -rf $(BUILD)

include x2.mk
