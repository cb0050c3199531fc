# Layout stages from floorplan to GDS and views, for each level
# The router's command line, $(PNR), and THREADS come from the tools include.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_ROOT ?= build
PYTHON ?= python3

NETLIST_mlse_detector ?= $(LAYOUT_ROOT)/mlse_detector/synth.v
NETLIST_mlse_bank ?= $(LAYOUT_ROOT)/mlse_bank/synth.v
SDC_mlse_detector ?= constraints/mlse_detector_func.sdc
SDC_mlse_bank ?= constraints/mlse_bank_func.sdc

# The top sees the partition through its abstract and one timing view a corner.
# Placement times the slow corner alone, repair from the clock tree on adds the
# fast one, and the clock report reads each corner on its own.
PARTITION_DIR ?= $(LAYOUT_ROOT)/mlse_detector
VIEWS_mlse_bank = $(PARTITION_DIR)/mlse_detector.lef $(PARTITION_DIR)/mlse_detector_slow.lib \
  $(PARTITION_DIR)/mlse_detector_typical.lib $(PARTITION_DIR)/mlse_detector_fast.lib
LEFS_mlse_bank = $(PARTITION_DIR)/mlse_detector.lef
LIBS_mlse_bank = $(PARTITION_DIR)/mlse_detector_slow.lib
LIBS_mlse_bank_SS = $(PARTITION_DIR)/mlse_detector_slow.lib
LIBS_mlse_bank_TT = $(PARTITION_DIR)/mlse_detector_typical.lib
LIBS_mlse_bank_FF = $(PARTITION_DIR)/mlse_detector_fast.lib
# The top's GDS takes the partition's own layout.
GDS_mlse_bank = $(PARTITION_DIR)/final.gds

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

layout_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(LAYOUT_ROOT)/$(1) SDC_FILE=$(SDC_$(1)) SYNTH_NETLIST_FILES=$(NETLIST_$(1)) \
  ADDITIONAL_LEFS="$(LEFS_$(1))" ADDITIONAL_LIBS="$(LIBS_$(1))" \
  $(foreach corner,SS TT FF,$(if $(LIBS_$(1)_$(corner)),ADDITIONAL_LIBS_$(corner)="$(LIBS_$(1)_$(corner))"))

# One stage: its log is kept, its end shown on failure, its wall time recorded
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_ROOT)/$(1)
	@echo "layout $(1): $(2)"
	@start=$$(date +%s); \
	$(call layout_env,$(1)) $(4) $(PNR) $(3) > $(LAYOUT_ROOT)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_ROOT)/$(1)/$(2).log; echo "layout $(1): $(2) failed"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_ROOT)/$(1)/runtime.txt; \
	grep -h "^slack after\|^scan:\|^macros:\|^hold room\|^partition\|^die \|^far stage\|^west block\|^clock tree:\|^scan enable:\|^antennas:\|^route check:\|^limits:\|^setup repair:\|^power recovery:" $(LAYOUT_ROOT)/$(1)/$(2).log || true
endef

.SECONDEXPANSION:
LAYOUT_STAGES := 1_floorplan 2_scan 3_global_place 4_scan_stitch 5_detail_place 6_cts 7_global_route 8_detail_route
.SECONDARY: $(foreach level,mlse_detector mlse_bank,$(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_ROOT)/$(level)/$(stage).odb) \
  $(foreach file,final.odb final.def final.v,$(LAYOUT_ROOT)/$(level)/$(file)))

$(LAYOUT_ROOT)/%/1_floorplan.odb: $$(NETLIST_$$*) $$(SDC_$$*) $(GRADE_TCL) $$(VIEWS_$$*) flow/common.tcl $(PNR_HOOKS) flow/%/settings.tcl flow/%/floorplan.tcl
	@rm -f $(@D)/runtime.txt
	$(call run_stage,$*,1_floorplan,flow/$*/floorplan.tcl)

$(LAYOUT_ROOT)/%/2_scan.odb: $(LAYOUT_ROOT)/%/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,$*,2_scan,flow/scan_swap.tcl)

$(LAYOUT_ROOT)/%/3_global_place.odb: $(LAYOUT_ROOT)/%/2_scan.odb flow/global_place.tcl
	$(call run_stage,$*,3_global_place,flow/global_place.tcl)

$(LAYOUT_ROOT)/%/4_scan_stitch.odb: $(LAYOUT_ROOT)/%/3_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,$*,4_scan_stitch,flow/scan_stitch.tcl)

$(LAYOUT_ROOT)/%/5_detail_place.odb: $(LAYOUT_ROOT)/%/4_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,$*,5_detail_place,flow/detail_place.tcl)

$(LAYOUT_ROOT)/%/6_cts.odb: $(LAYOUT_ROOT)/%/5_detail_place.odb flow/cts.tcl $$(wildcard flow/$$*/clock_tree.tcl)
	$(call run_stage,$*,6_cts,flow/cts.tcl)

$(LAYOUT_ROOT)/%/7_global_route.odb: $(LAYOUT_ROOT)/%/6_cts.odb flow/global_route.tcl
	$(call run_stage,$*,7_global_route,flow/global_route.tcl)

$(LAYOUT_ROOT)/%/8_detail_route.odb: $(LAYOUT_ROOT)/%/7_global_route.odb flow/detail_route.tcl
	$(call run_stage,$*,8_detail_route,flow/detail_route.tcl)

$(LAYOUT_ROOT)/%/final.odb $(LAYOUT_ROOT)/%/final.def $(LAYOUT_ROOT)/%/final.v &: $(LAYOUT_ROOT)/%/8_detail_route.odb flow/finish.tcl
	$(call run_stage,$*,9_finish,flow/finish.tcl)

# GDS: the routed DEF streamed with the kit's cell layouts, cells kept as instances
GDS_FILES = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(LAYOUT_ROOT)/%/final.gds: $(LAYOUT_ROOT)/%/final.def flow/stream_gds.py $$(GDS_$$*)
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd out=$@.tmp -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(LEFS_$*)" -rd gds="$(GDS_FILES) $(GDS_$*)" > $(@D)/stream_gds.log 2>&1 \
	  || { tail -n 20 $(@D)/stream_gds.log; exit 1; }
	mv $@.tmp $@
	tail -n 1 $(@D)/stream_gds.log

# Floorplan and scan targets, from the placed DEF
$(LAYOUT_ROOT)/%/floorplan_check.txt: $(LAYOUT_ROOT)/%/5_detail_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(@D)/5_detail_place.def --settings flow/$*/settings.tcl \
	  --limits signoff/$*$(GRADE_SUFFIX).limits.toml $(addprefix --lef ,$(KIT_LEFS) $(LEFS_$*)) \
	  --json $(@D)/floorplan_check.json > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 1 $@

# Partition views from the routed database, one corner a session
PARTITION_VIEW_INPUTS = $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/floorplan_check.txt flow/views.tcl
$(PARTITION_DIR)/mlse_detector.lef $(PARTITION_DIR)/mlse_detector_slow.lib $(PARTITION_DIR)/mlse_detector_slow.spef &: $(PARTITION_VIEW_INPUTS)
	$(call run_stage,mlse_detector,views_slow,flow/views.tcl,LIB_CORNER=SS VIEW_NAME=slow)

$(PARTITION_DIR)/mlse_detector_typical.lib $(PARTITION_DIR)/mlse_detector_typical.spef &: $(PARTITION_VIEW_INPUTS)
	$(call run_stage,mlse_detector,views_typical,flow/views.tcl,LIB_CORNER=TT VIEW_NAME=typical)

$(PARTITION_DIR)/mlse_detector_fast.lib $(PARTITION_DIR)/mlse_detector_fast.spef &: $(PARTITION_VIEW_INPUTS)
	$(call run_stage,mlse_detector,views_fast,flow/views.tcl,LIB_CORNER=FF VIEW_NAME=fast)

# Clock arrivals of the routed top, one corner a session
BANK_CLOCK_REPORTS = $(foreach corner,SS TT FF,$(LAYOUT_ROOT)/mlse_bank/clock_final_$(corner).txt)
$(LAYOUT_ROOT)/mlse_bank/clock_final_%.txt: $(LAYOUT_ROOT)/mlse_bank/final.odb flow/mlse_bank/clock_report.tcl \
  flow/mlse_bank/clock_views.tcl
	$(call run_stage,mlse_bank,clock_report_$*,flow/mlse_bank/clock_report.tcl,LIB_CORNER=$* CLOCK_REPORT_DB=final.odb)
	@grep -h "^clock \|^port registers" $@

# Pictures of the placed levels, drawn by OpenROAD without a display
doc/images/%_placed.png: $(LAYOUT_ROOT)/%/floorplan_check.txt flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(LEFS_$*)" \
	  DEF_FILE=$(LAYOUT_ROOT)/$*/5_detail_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT_ROOT)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_ROOT)/$*/picture.log; exit 1; }
	test -s $@

# Pictures of the routed levels
doc/images/%_routed.png: $(LAYOUT_ROOT)/%/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(LEFS_$*)" \
	  DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT_ROOT)/$*/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_ROOT)/$*/picture_routed.log; exit 1; }
	test -s $@

# Pictures of the 950 MHz grade's routed levels: make images-grade GRADE=950
doc/images/%_950_routed.png: $(LAYOUT_ROOT)/%/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(LEFS_$*)" \
	  DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT_ROOT)/$*/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_ROOT)/$*/picture_routed.log; exit 1; }
	test -s $@

.PHONY: images-grade
images-grade: doc/images/mlse_bank_950_routed.png

IMAGE_RESOLUTION_mlse_detector ?= 0.12
IMAGE_RESOLUTION_mlse_bank ?= 0.5

.PHONY: place-detector route-detector views-detector final-detector place-bank route-bank final-bank \
  clock-report-bank images layout
place-detector: $(PARTITION_DIR)/floorplan_check.txt
route-detector: $(PARTITION_DIR)/final.odb
views-detector: $(PARTITION_DIR)/mlse_detector.lef $(PARTITION_DIR)/mlse_detector_slow.lib \
  $(PARTITION_DIR)/mlse_detector_typical.lib $(PARTITION_DIR)/mlse_detector_fast.lib
final-detector: $(PARTITION_DIR)/final.gds views-detector
place-bank: $(LAYOUT_ROOT)/mlse_bank/floorplan_check.txt
route-bank: place-bank $(LAYOUT_ROOT)/mlse_bank/final.odb
clock-report-bank: $(BANK_CLOCK_REPORTS)
final-bank: route-bank $(LAYOUT_ROOT)/mlse_bank/final.gds clock-report-bank
images: doc/images/mlse_detector_placed.png doc/images/mlse_bank_placed.png doc/images/mlse_detector_routed.png \
  doc/images/mlse_bank_routed.png
layout: views-detector place-bank
