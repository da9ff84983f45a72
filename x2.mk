# DERIVATIVE laudar_acq_x2
# Two FFT butterflies a cycle, on an outline of its own. Its sources are
# release 1.2.1's (the released RTL with the patches in eco/) under the top
# laudar_acq_x2, in a copy that flow/x2_source.py writes. Its stages have
# stamps and logs of their own under $(X2), so that the released builds
# and the derivative never share a file.
X2 := build/laudar_acq_x2
X2_SRC := $(X2)/src
X2_STAMPS := $(X2)/stamps
x2stamp = $(addprefix $(X2_STAMPS)/,$(addsuffix .md5,$(1)))
ORFS_X2 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config_x2.mk \
	X2_SOURCE=$(X2_SRC) \
	WORK_HOME=$(X2) \
	RESULTS_DIR=$(X2) \
	LOG_DIR=$(X2)/logs \
	REPORTS_DIR=$(X2)/reports \
	OBJECTS_DIR=$(X2)/objects \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

$(X2_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

X2_INPUTS := design_x2.json flow/x2_source.py $(FIX_PATCHES) $(shell python3 -c 'import json; d = json.load(open("design_x2.json")); print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))') $(wildcard sim/*.sv) design.json

.PHONY: x2-source x2-synth

x2-source: $(X2_SRC)/design.json

$(X2_SRC)/design.json: $(call x2stamp,$(X2_INPUTS))
	python3 flow/x2_source.py $(X2_SRC) $(FIX_PATCHES)

x2-synth: $(X2)/1_2_yosys.v

# Synthesis depends on the content of the patched RTL, so that a change of
# the bench alone synthesizes nothing again.
X2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_x2.json"))["files"]))')
$(call x2stamp,$(addprefix $(X2_SRC)/,$(X2_RTL))): $(X2_SRC)/design.json

$(X2)/1_2_yosys.v: $(call x2stamp,$(addprefix $(X2_SRC)/,$(X2_RTL)) $(FLOW_SDC) flow/config.mk flow/config_x2.mk flow/synth_butterfly_abc.tcl)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(X2)/reports
	@rm -f $(X2)/reports/synth_butterfly_abc.txt
	@start=$$(date +%s); \
	$(ORFS_X2) synth || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt
	@# The butterflies' own ABC run hangs on the stock script calling abc.
	@grep -q '^butterfly logic: ' $(X2)/logs/1_2_yosys.log || { echo "synthesis mapped the butterflies with the rest"; rm -f $@; exit 1; }

# STAGES
# The released stage scripts, with DESIGN_TOP naming the derivative so that
# flow/platform.tcl reads its settings.
define x2_stage
	@mkdir -p $(X2)/logs $(X2)/reports
	@start=$$(date +%s); \
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 $(OPENROAD) -log $(X2)/logs/$(notdir $(basename $@)).log $(patsubst $(X2_STAMPS)/%.md5,%,$<) || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt
endef

X2_PLATFORM := $(call x2stamp,flow/platform.tcl flow/laudar_acq_x2.tcl)

.PHONY: x2-floorplan x2-place

x2-floorplan: $(X2)/2_5_scan.odb

$(X2)/2_1_floorplan.odb: $(call x2stamp,flow/floorplan.tcl) $(X2)/1_2_yosys.v $(X2_PLATFORM)
	$(x2_stage)

$(X2)/2_2_pins.odb: $(call x2stamp,flow/pins.tcl) $(X2)/2_1_floorplan.odb
	$(x2_stage)

$(X2)/2_3_macros.odb: $(call x2stamp,flow/macros.tcl) $(X2)/2_2_pins.odb
	$(x2_stage)

$(X2)/2_4_pdn.odb: $(call x2stamp,flow/pdn.tcl) $(X2)/2_3_macros.odb
	$(x2_stage)

$(X2)/2_5_scan.odb: $(call x2stamp,flow/scan.tcl) $(X2)/2_4_pdn.odb
	$(x2_stage)

x2-place: $(X2)/3_place.odb

$(X2)/3_1_global_place.odb: $(call x2stamp,flow/global_place.tcl $(FLOW_SDC)) $(X2)/2_5_scan.odb $(STAMPS)/place_effort.txt
	$(x2_stage)

$(X2)/3_place.odb: $(call x2stamp,flow/detail_place.tcl flow/scan_enable_tree.tcl) $(X2)/3_1_global_place.odb
	$(x2_stage)

# SPARES
# Placed by the main flow after detailed placement and before the clock
# tree, in the plan of the specification (section Derivative laudar_acq_x2).
$(X2)/3_2_spares.odb: $(call x2stamp,flow/spare_design.py) $(X2)/3_place.odb
	@mkdir -p $(X2)/logs $(X2)/reports
	@start=$$(date +%s); \
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 $(OPENROAD) -python -log $(X2)/logs/3_2_spares.log flow/spare_design.py || exit 1; \
	echo "3_2_spares.odb $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt

# CLONING, SCAN AND CLOCK TREE
.PHONY: x2-cts x2-route x2-final x2-gds x2-signoff

$(X2)/4_1_clone.odb: $(call x2stamp,flow/clone.tcl flow/clone_undo.tcl) $(X2)/3_2_spares.odb
	$(x2_stage)
	@start=$$(date +%s); \
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 $(OPENROAD) -log $(X2)/logs/4_1_clone_undo.log flow/clone_undo.tcl || { rm -f $@; exit 1; }; \
	echo "4_1_clone_undo $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt

$(X2)/4_2_scan.odb: $(call x2stamp,flow/scan_chains.tcl) $(X2)/4_1_clone.odb
	$(x2_stage)

x2-cts: $(X2)/4_3_cts.odb

$(X2)/4_3_cts.odb: $(call x2stamp,flow/cts.tcl flow/scan_reorder.tcl) $(X2)/4_2_scan.odb
	$(x2_stage)

# ROUTING
x2-route: $(X2)/5_2_route.odb

$(X2)/5_1_grt.odb: $(call x2stamp,flow/global_route.tcl) $(X2)/4_3_cts.odb
	$(x2_stage)

$(X2)/5_2_route.odb: $(call x2stamp,flow/detail_route.tcl) $(X2)/5_1_grt.odb
	$(x2_stage)

# ECO, STAGE BALANCE AND FINAL DATABASE
# The ECO runs the released script under flow/eco_x2.tcl, which gives its
# repair_design a slew margin.
$(X2)/5_3_route.spef: $(call x2stamp,flow/extract.tcl) $(X2)/5_2_route.odb
	@mkdir -p $(X2)/logs
	@start=$$(date +%s); \
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 EXTRACT_FROM=5_2_route EXTRACT_TO=5_3_route $(OPENROAD) -log $(X2)/logs/5_3_extract.log flow/extract.tcl || exit 1; \
	echo "5_3_route.spef $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt

$(X2)/5_4_eco.odb: $(call x2stamp,flow/eco_x2.tcl flow/eco.tcl flow/eco_route.tcl) $(X2)/5_2_route.odb $(X2)/5_3_route.spef
	$(x2_stage)
	@for attempt in 1 2 3 4; do \
	  start=$$(date +%s); \
	  BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 ECO_ATTEMPT=$$attempt ECO_LOG=$(X2)/logs/5_4_eco_route_$$attempt.log \
	    $(OPENROAD) -log $(X2)/logs/5_4_eco_route_$$attempt.log flow/eco_route.tcl; \
	  status=$$?; \
	  echo "5_4_eco_route_$$attempt $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "the ECO router stopped four times"; exit 1

$(X2)/5_4_eco.spef: $(call x2stamp,flow/extract.tcl) $(X2)/5_4_eco.odb
	@mkdir -p $(X2)/logs
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 EXTRACT_FROM=5_4_eco EXTRACT_TO=5_4_eco $(OPENROAD) -log $(X2)/logs/5_4_extract.log flow/extract.tcl

$(X2)/5_5_balance.odb: $(call x2stamp,flow/stage_balance.tcl flow/stage_balance_butterflies.tcl) $(X2)/5_4_eco.odb $(X2)/5_4_eco.spef
	$(x2_stage)

x2-final: $(X2)/6_final.odb

# The first full pass took the routed database straight to fill
# (X2_FINAL_START=5_2_route), without the ECO and balance stages.
X2_FINAL_START ?= 5_5_balance

$(X2)/6_final.odb: $(call x2stamp,flow/final.tcl) $(X2)/$(X2_FINAL_START).odb
	@mkdir -p $(X2)/logs $(X2)/reports
	@start=$$(date +%s); \
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 FINAL_START=$(X2_FINAL_START) $(OPENROAD) -log $(X2)/logs/6_final.log flow/final.tcl || exit 1; \
	echo "6_final.odb $$(( $$(date +%s) - start )) s" >> $(X2)/reports/run_time.txt

$(X2)/6_final.spef: $(call x2stamp,flow/extract.tcl) $(X2)/6_final.odb
	@mkdir -p $(X2)/logs
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 EXTRACT_FROM=6_final EXTRACT_TO=6_final $(OPENROAD) -log $(X2)/logs/6_extract.log flow/extract.tcl

x2-gds: $(X2)/6_final.gds

$(X2)/6_final.gds: $(X2)/6_final.odb $(call x2stamp,flow/gds_dates.py)
	@rm -f $(X2)/6_1_merged.gds
	$(ORFS_X2) GDS_ALLOW_EMPTY='fake.*' do-klayout_tech do-klayout do-gds-merged
	$(GDS_DATES) $(X2)/6_1_merged.gds $@

# HAND-OFF VIEWS
# The released block's view scripts, with the derivative's names.
X2_VIEWS := $(X2)/views
.PHONY: x2-views x2-view-reports

x2-views: $(X2_VIEWS)/laudar_acq_x2.lef $(X2_VIEWS)/laudar_acq_x2_SS.lib $(X2_VIEWS)/laudar_acq_x2_FF.lib $(X2_VIEWS)/laudar_acq_x2_func.sdc $(X2_VIEWS)/laudar_acq_x2_shift.sdc

$(X2_VIEWS)/laudar_acq_x2.lef: $(call x2stamp,flow/views.tcl flow/platform.tcl) $(X2)/6_final.odb $(X2)/6_final.gds $(X2)/6_final.spef
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 $(OPENROAD) -log $(X2)/logs/views.log flow/views.tcl

# Liberty, one corner a session
$(X2_VIEWS)/laudar_acq_x2_%.lib: $(call x2stamp,flow/timing_view.tcl flow/platform.tcl constraints/laudar_acq_views.sdc $(FUNC_SDC)) $(X2)/6_final.odb $(X2)/6_final.spef
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 VIEW_CORNER=$* $(OPENROAD) -log $(X2)/logs/views_$*.log flow/timing_view.tcl

$(X2_VIEWS)/laudar_acq_x2_%.sdc: $(call x2stamp,flow/mode_view.tcl flow/platform.tcl constraints/laudar_acq_shift.sdc $(FUNC_SDC)) $(X2)/6_final.odb $(X2)/6_final.spef
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 VIEW_MODE=$* $(OPENROAD) -log $(X2)/logs/views_$*.log flow/mode_view.tcl

x2-view-reports: $(X2)/reports/model_vs_flat.rst $(X2)/reports/lef_summary.rst $(X2)/reports/clock_latency.rst

$(X2)/reports/model_vs_flat.rst: $(call x2stamp,scripts/model_vs_flat.tcl scripts/port_slack.tcl flow/platform.tcl $(FUNC_SDC)) $(X2_VIEWS)/laudar_acq_x2_SS.lib $(X2_VIEWS)/laudar_acq_x2_FF.lib $(X2_VIEWS)/laudar_acq_x2.lef
	DESIGN_TOP=laudar_acq_x2 tclsh scripts/model_vs_flat.tcl $(X2) laudar_acq_x2 > $@.tmp && mv $@.tmp $@

$(X2)/reports/lef_summary.rst: $(call x2stamp,scripts/lef_summary.tcl flow/platform.tcl) $(X2_VIEWS)/laudar_acq_x2.lef
	BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 LEF_FILE=$(X2_VIEWS)/laudar_acq_x2.lef LEF_SUMMARY=$@ $(OPENROAD) scripts/lef_summary.tcl

$(X2)/reports/clock_latency.rst: $(call x2stamp,scripts/clock_latency.tcl flow/platform.tcl $(FUNC_SDC)) $(X2)/6_final.odb $(X2)/6_final.spef
	@mkdir -p $(X2)/logs
	printf '.. list-table:: Clock insertion delay (ps)\n   :header-rows: 1\n\n   * - Clock\n     - Corner\n     - Sinks\n     - Earliest, early path\n     - Mean, late path\n     - Latest, late path\n' > $@.tmp
	for corner in SS FF; do \
	  BUILD_DIR=$(X2) DESIGN_TOP=laudar_acq_x2 CORNER=$$corner CHECK_DB=$(X2)/6_final.odb CHECK_SPEF=$(X2)/6_final.spef $(OPENROAD) -log $(X2)/logs/clock_latency_$$corner.log scripts/clock_latency.tcl > $@.$$corner || exit 1; \
	  grep -q FAIL $@.$$corner && { cat $@.$$corner; exit 1; }; \
	  sed -n '/^   \* - /,$$p' $@.$$corner >> $@.tmp; \
	done
	rows=$$(grep -c '^   \* - ``' $@.tmp); [ "$$rows" -eq 4 ] || { echo "clock_latency: $$rows rows, 4 expected"; exit 1; }
	mv $@.tmp $@

# SIGN-OFF
# 'make x2-signoff' writes the derivative's rows of the record; with
# RELEASE=1 it applies the release bars and compares with them. The own
# checks and the views follow either way.
X2_SIGNOFF_OUT ?= build/signoff/laudar_acq_x2

x2-signoff: $(X2)/6_final.gds $(X2)/6_final.spef x2-views
	@status=0; \
	signoff run signoff/laudar_acq_x2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(X2_SIGNOFF_OUT) || status=$$?; \
	$(MAKE) --no-print-directory x2-own-checks x2-view-reports || status=1; \
	exit $$status

# LAYOUT PICTURES
.PHONY: x2-image

x2-image: $(X2)/reports/3_place.png $(X2)/reports/3_place_units.png $(X2)/reports/6_final.png $(X2)/reports/6_final_units.png

$(X2)/reports/3_place.png: $(X2)/3_place.odb $(call x2stamp,flow/layout_image.py)
	klayout -zz -rd def_file=$(X2)/3_place.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=640 -rd height=401 -r flow/layout_image.py

$(X2)/reports/3_place_units.png: $(X2)/3_place.odb $(call x2stamp,flow/layout_image_units.py)
	klayout -zz -rd def_file=$(X2)/3_place.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=800 -rd hierarchy_prefix=u_acq. -r flow/layout_image_units.py

$(X2)/reports/6_final.png: $(X2)/6_final.odb $(call x2stamp,flow/layout_image_routed.py)
	klayout -zz -rd def_file=$(X2)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=640 -rd height=401 -r flow/layout_image_routed.py

$(X2)/reports/6_final_units.png: $(X2)/6_final.odb $(call x2stamp,flow/layout_image_units.py)
	klayout -zz -rd def_file=$(X2)/6_final.def -rd lefs=$(IMAGE_LEFS) -rd out=$@ -rd width=800 -rd hierarchy_prefix=u_acq. -r flow/layout_image_units.py

# OWN CHECKS
# Starting utilization and the floorplan, SLVT share, clock insertion delay
# and skew at SS, the butterfly stages (both butterflies, and each alone)
# and the spares, on the routed database.
.PHONY: x2-own-checks

x2-own-checks: $(X2)/6_final.odb $(X2)/6_final.spef
	BUILD_DIR=$(X2) scripts/own_checks_x2.sh $(X2)/6_final.odb $(X2)/6_final.spef
