# ECO revision of the top (mlse_bank_eco): decision pins on the east edge and half-period port
# budgets, made on the base revision's routed database. Detailed routing, the finish stage and
# the GDS come from the pattern rules of flow/flow.mk.

# The base's routed database and the partition's views are named by their absolute paths, which
# no rule of the base matches, so the ECO reruns when they change but never starts the base's own
# stages: make final-bank builds them first.
ECO_DIR := $(LAYOUT_ROOT)/mlse_bank_eco
ECO_START := $(abspath $(LAYOUT_ROOT)/mlse_bank/final.odb)
ECO_SCRIPTS := flow/common.tcl $(PNR_HOOKS) flow/mlse_bank/settings.tcl flow/mlse_bank_eco/settings.tcl flow/mlse_bank_eco/eco.tcl

SDC_mlse_bank_eco = constraints/mlse_bank_eco_func.sdc
VIEWS_mlse_bank_eco = $(abspath $(VIEWS_mlse_bank))
LEFS_mlse_bank_eco = $(abspath $(LEFS_mlse_bank))
LIBS_mlse_bank_eco = $(abspath $(LIBS_mlse_bank))
LIBS_mlse_bank_eco_SS = $(abspath $(LIBS_mlse_bank_SS))
LIBS_mlse_bank_eco_TT = $(abspath $(LIBS_mlse_bank_TT))
LIBS_mlse_bank_eco_FF = $(abspath $(LIBS_mlse_bank_FF))
GDS_mlse_bank_eco = $(abspath $(GDS_mlse_bank))

ECO_LINES = "^eco:\|^pins:\|^ports after\|^east crossing\|^\[INFO GRT-90[13][018]\]"
.SECONDARY: $(foreach stage,eco_1_pins eco_2_repair 7_global_route 8_detail_route,$(ECO_DIR)/$(stage).odb) \
  $(foreach file,final.odb final.def final.v,$(ECO_DIR)/$(file))

# Each step saves its database, so a step reruns from the one before it.
$(ECO_DIR)/eco_1_pins.odb: $(ECO_START) $(SDC_mlse_bank_eco) $(GRADE_TCL) $(VIEWS_mlse_bank_eco) $(ECO_SCRIPTS)
	@rm -f $(@D)/runtime.txt
	$(call run_stage,mlse_bank_eco,eco_1_pins,flow/mlse_bank_eco/eco.tcl,ECO_STEP=pins ECO_START=$(ECO_START))
	@grep -h $(ECO_LINES) $(@D)/eco_1_pins.log || true

$(ECO_DIR)/eco_2_repair.odb: $(ECO_DIR)/eco_1_pins.odb $(ECO_SCRIPTS)
	$(call run_stage,mlse_bank_eco,eco_2_repair,flow/mlse_bank_eco/eco.tcl,ECO_STEP=repair)
	@grep -h $(ECO_LINES) $(@D)/eco_2_repair.log || true

$(ECO_DIR)/7_global_route.odb: $(ECO_DIR)/eco_2_repair.odb $(ECO_SCRIPTS)
	$(call run_stage,mlse_bank_eco,7_global_route,flow/mlse_bank_eco/eco.tcl,ECO_STEP=global_route)
	@grep -h $(ECO_LINES) $(@D)/7_global_route.log || true

# Clock arrivals of the ECO layout, one corner a session, to compare with the base's
ECO_CLOCK_REPORTS = $(foreach corner,SS TT FF,$(ECO_DIR)/clock_final_$(corner).txt)
$(ECO_DIR)/clock_final_%.txt: $(ECO_DIR)/final.odb flow/mlse_bank/clock_report.tcl flow/mlse_bank/clock_views.tcl
	$(call run_stage,mlse_bank_eco,clock_report_$*,flow/mlse_bank/clock_report.tcl,LIB_CORNER=$* CLOCK_REPORT_DB=final.odb)
	@grep -h "^clock \|^port registers" $@

# Port timing on the finish stage's extracted wires, and a picture of the east end
$(ECO_DIR)/final.ports.txt: $(ECO_DIR)/final.odb $(ECO_SCRIPTS)
	$(call run_stage,mlse_bank_eco,final_ports,flow/mlse_bank_eco/eco.tcl,ECO_STEP=report)
	@grep -h "^ports after" $@

$(ECO_DIR)/east.png: $(ECO_DIR)/final.def flow/mlse_bank_eco/picture_east.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(LEFS_mlse_bank_eco)" \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -exit -no_init -no_splash flow/mlse_bank_eco/picture_east.tcl \
	  > $(ECO_DIR)/picture_east.log 2>&1 || { tail -n 20 $(ECO_DIR)/picture_east.log; exit 1; }
	test -s $@

# The committed picture of the east end is a copy of the ECO's own (make images-eco)
doc/images/mlse_bank_eco_east.png: $(ECO_DIR)/east.png
	cp $< $@

.PHONY: eco-bank final-eco signoff-eco own-checks-eco images-eco
images-eco: doc/images/mlse_bank_eco_east.png
eco-bank: $(ECO_DIR)/final.odb
final-eco: eco-bank $(ECO_DIR)/final.gds $(ECO_CLOCK_REPORTS) $(ECO_DIR)/final.ports.txt $(ECO_DIR)/east.png

signoff-eco: final-eco
	signoff run signoff/mlse_bank_eco$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mlse_bank_eco$(GRADE_SUFFIX)

# Floorplan, scan shift, flat timing and equivalence on the ECO layout, in a folder of their own
own-checks-eco:
	$(MAKE) -k --no-print-directory CHECKS_DIR=$(LAYOUT_ROOT)/checks_eco BANK_LEVEL=mlse_bank_eco BANK_SDC=mlse_bank_eco \
	  floorplan-check-bank scan-check-bank flat-timing equiv-eco

# The ECO's netlist against the unchanged RTL, with the partition compared at its pins. The
# partitions' scan inputs come from top flops in the layout and from the scan ports in the RTL, and
# the partition ignores them while scan_en is 0, so they are held low on both sides, with all 18
# scan inputs (two chains a partition and two in the west block).
SCAN_CHAINS := $(shell seq 0 17)
.PHONY: equiv-eco
equiv-eco: | $(ECO_DIR)/final.v
	EQUIV_CLOCKS="clk hclk" EQUIV_BLACKBOX=mlse_detector EQUIV_TIED=mlse_detector/scan_in \
	  EQUIV_CONSTANTS="scan_en=0 $(foreach chain,$(SCAN_CHAINS),scan_in[$(chain)]=0)" \
	  $(EQUIV_RUN) mlse_bank $(ECO_DIR)/final.v $(BUILD)/mlse_bank/stages $(ECO_DIR)/equiv $(BANK_FILES)
