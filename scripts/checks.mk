# Own checks beside sign-off: scan shift through every chain, unknown values after reset, resets from
# two-state starts, flat timing
# $(SIM) and its two-state forms, $(PNR) and THREADS come from the tools include.

CHECKS_DIR ?= $(LAYOUT_ROOT)/checks
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Each level is checked on its routed netlist once the layout has written it, and on the
# detail-placed netlist before that. BANK_LEVEL names the top's layout folder, BANK_SDC the
# stem of its constraints, so that another revision of the top can be checked alike.
BANK_LEVEL ?= mlse_bank
BANK_SDC ?= mlse_bank
level_netlist = $(firstword $(wildcard $(LAYOUT_ROOT)/$(1)/final.v) $(LAYOUT_ROOT)/$(1)/5_detail_place.v)

# scan shift
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SRAM_MODEL := sim/fakeram7_128x64.sv
SCAN_CHECK = $(PYTHON) scripts/scan_shift.py --simulator "$(SIM)" --max-length 3500 --sync-pattern '*meta_q*' \
  $(addprefix --model ,$(CELL_MODELS) $(SRAM_MODEL))

.PHONY: scan-check scan-check-detector scan-check-bank
scan-check: scan-check-detector scan-check-bank

scan-check-detector: | $(call level_netlist,mlse_detector)
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_CHECK) --top mlse_detector --netlist $(call level_netlist,mlse_detector) \
	  --harness tb/scan/detector_shift_tb.sv --harness-top detector_shift_tb \
	  --work $(CHECKS_DIR)/scan_mlse_detector | tee $(CHECKS_DIR)/scan_mlse_detector.txt

scan-check-bank: | $(call level_netlist,$(BANK_LEVEL)) $(call level_netlist,mlse_detector)
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_CHECK) --top mlse_bank --netlist $(call level_netlist,$(BANK_LEVEL)) \
	  --partition $(call level_netlist,mlse_detector) \
	  --harness tb/scan/bank_shift_tb.sv --harness-top bank_shift_tb \
	  --work $(CHECKS_DIR)/scan_mlse_bank | tee $(CHECKS_DIR)/scan_mlse_bank.txt

# four-state reset
# The run passes only when the simulator exits cleanly and the testbench printed its verdict.
RESET_CHECK_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mlse_bank.json"))["files"]))') \
  $(SRAM_MODEL) sim/ICGx1_ASAP7_75t_R.sv
RESET_CHECK_LOG = $(CHECKS_DIR)/reset_x.log

.PHONY: reset-check
reset-check:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(SIM)" || { echo "reset check: SIM is not set"; exit 1; }
	$(SIM) $(RESET_CHECK_FILES) tb/reset/reset_x_tb.sv --top reset_x_tb > $(RESET_CHECK_LOG) 2>&1 \
	  || { grep "reset check\|rror" $(RESET_CHECK_LOG) | head -n 40; echo "reset check: failed, see $(RESET_CHECK_LOG)"; exit 1; }
	@grep "^reset check: passed" $(RESET_CHECK_LOG) || { tail -n 20 $(RESET_CHECK_LOG); echo "reset check: no verdict"; exit 1; }

# two-state reset checks
# The testbench's power_up test from the state that it sets (partition 0's reset stage and reset at 0,
# a beat in its output register and its overflow flop set, all else 0), which a four-state start
# cannot show, then that test and the reset check from random states at fixed seeds.
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8
TWO_STATE_DIR = $(CHECKS_DIR)/two_state
TWO_STATE_LOGS = $(TWO_STATE_DIR)/power_up_state.log \
  $(foreach seed,$(RANDOM_START_SEEDS),$(TWO_STATE_DIR)/power_up_random_$(seed).log $(TWO_STATE_DIR)/reset_x_random_$(seed).log)
TWO_STATE_BENCH = $(RESET_CHECK_FILES) tb/mlse_tb_subcarrier.sv tb/mlse_bank_tb.sv --top mlse_bank_tb +test=power_up +period_ns=1.176

.PHONY: reset-check-two-state
reset-check-two-state: $(TWO_STATE_LOGS)

# Each log keeps its .tmp name unless the run passes.
$(TWO_STATE_DIR)/power_up_state.log: FORCE
	@mkdir -p $(@D)
	$(call SIM_BENCH_TWO_STATE,0) $(SIM_POWER_UP_STATE) $(TWO_STATE_BENCH) > $@.tmp 2>&1 \
	  || { grep -i "BENCH\|error" $@.tmp | head -n 20; echo "two-state run $(@F): failed"; exit 1; }
	@tail -n 1 $@.tmp | grep -qx "BENCH PASS" || { grep "BENCH" $@.tmp | head -n 20; echo "two-state run $(@F): no BENCH PASS"; exit 1; }
	mv $@.tmp $@

$(TWO_STATE_DIR)/power_up_random_%.log: FORCE
	@mkdir -p $(@D)
	$(call SIM_BENCH_TWO_STATE,random:$*) $(TWO_STATE_BENCH) > $@.tmp 2>&1 \
	  || { grep -i "BENCH\|error" $@.tmp | head -n 20; echo "two-state run $(@F): failed"; exit 1; }
	@tail -n 1 $@.tmp | grep -qx "BENCH PASS" || { grep "BENCH" $@.tmp | head -n 20; echo "two-state run $(@F): no BENCH PASS"; exit 1; }
	mv $@.tmp $@

$(TWO_STATE_DIR)/reset_x_random_%.log: FORCE
	@mkdir -p $(@D)
	$(call SIM_TWO_STATE,random:$*) $(RESET_CHECK_FILES) tb/reset/reset_x_tb.sv --top reset_x_tb > $@.tmp 2>&1 \
	  || { grep -i "reset check\|error" $@.tmp | head -n 20; echo "two-state run $(@F): failed"; exit 1; }
	@grep -q "^reset check: passed" $@.tmp || { tail -n 20 $@.tmp; echo "two-state run $(@F): no verdict"; exit 1; }
	mv $@.tmp $@

# flat timing
# Each routed level is extracted afresh, as sign-off extracts it, because the router's own
# extraction puts about 9% less capacitance on the top's long clock nets (run record flat-2).
# Before routing, the placed level's parasitics are estimated from placement, and the report says
# so. The reference registers of the port delays are chosen in a session that sees the top with
# the partition as its view, as sign-off does, and the flat session reads the constraints as
# written there. Both sessions, and the extraction, run in the open timer that sign-off uses,
# because the router's timer takes other reference registers and times an output against the
# reference's early clock arrival. Layout results are order-only prerequisites, so that a check
# never starts a layout run.
FLAT_DIR := $(CHECKS_DIR)/flat
# Sessions side by side, one thread each, about 5 GB each
FLAT_JOBS ?= 2
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))
FLAT_LAYOUT ?= openroad -no_init -no_splash -threads $(THREADS) -exit
FLAT_TIMER ?= sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
FLAT_LEFS_mlse_detector = $(FLAT_KIT_LEFS)
FLAT_LEFS_$(BANK_LEVEL) = $(FLAT_KIT_LEFS) $(PARTITION_DIR)/mlse_detector.lef
level_routed = $(wildcard $(LAYOUT_ROOT)/$(1)/final.v)
level_spef = $(if $(call level_routed,$(1)),$(FLAT_DIR)/$(1)_extracted.spef,$(FLAT_DIR)/$(1)_estimated.spef)
parasitics_kind = $(if $(call level_routed,$(1)),extracted,estimated)
parasitics_target = $(if $(call level_routed,$(1)),flat-extract-$(1),flat-estimate-$(1))

.PHONY: flat-estimate-mlse_detector flat-estimate-$(BANK_LEVEL)
flat-estimate-mlse_detector flat-estimate-$(BANK_LEVEL): flat-estimate-%: | $(LAYOUT_ROOT)/%/5_detail_place.odb
	@mkdir -p $(FLAT_DIR)
	LEVEL_DB=$(LAYOUT_ROOT)/$*/5_detail_place.odb SPEF_FILE=$(FLAT_DIR)/$*_estimated.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  ADDITIONAL_LIBS="$(if $(filter $(BANK_LEVEL),$*),$(wildcard $(PARTITION_DIR)/mlse_detector_slow.lib))" \
	  $(PNR) scripts/estimate_parasitics.tcl > $(FLAT_DIR)/$*_estimate.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$*_estimate.log; rm -f $(FLAT_DIR)/$*_estimated.spef; exit 1; }

.PHONY: flat-extract-mlse_detector flat-extract-$(BANK_LEVEL)
flat-extract-mlse_detector flat-extract-$(BANK_LEVEL): flat-extract-%: | $(LAYOUT_ROOT)/%/final.def
	@mkdir -p $(FLAT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(FLAT_LEFS_$*)" DEF_FILE=$(LAYOUT_ROOT)/$*/final.def \
	  SPEF_FILE=$(FLAT_DIR)/$*_extracted.spef \
	  $(FLAT_LAYOUT) scripts/flat_extract.tcl > $(FLAT_DIR)/$*_extract.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$*_extract.log; rm -f $(FLAT_DIR)/$*_extracted.spef; exit 1; }

# Parasitics once for all sessions, then one session pair a corner and mode
.PHONY: flat-parasitics
flat-parasitics: | $(call level_netlist,$(BANK_LEVEL)) $(call level_netlist,mlse_detector)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(call parasitics_target,$(BANK_LEVEL)) \
	  $(call parasitics_target,mlse_detector)

define flat_session
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2): | $(call level_netlist,$(BANK_LEVEL)) $(call level_netlist,mlse_detector)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$(1)_$(2).txt $(FLAT_DIR)/$(1)_$(2).sdc
	@test -s $(call level_spef,$(BANK_LEVEL)) && test -s $(call level_spef,mlse_detector) \
	  || { echo "flat timing: no parasitics, run make flat-parasitics first"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) PARTITION_MODULE=mlse_detector \
	  LEF_FILES="$(FLAT_LEFS_$(BANK_LEVEL))" TOP_NETLIST=$(call level_netlist,$(BANK_LEVEL)) \
	  PARTITION_LIB=$(PARTITION_DIR)/mlse_detector_$(1).lib TOP_SPEF=$(call level_spef,$(BANK_LEVEL)) \
	  PROPAGATED_CLOCKS=$(if $(call level_routed,$(BANK_LEVEL)),1,0) \
	  SDC_FILE=constraints/$(BANK_SDC)_$(2).sdc FLAT_CONSTRAINTS=$(FLAT_DIR)/$(1)_$(2).sdc \
	  $(FLAT_LAYOUT) scripts/flat_constraints.tcl > $(FLAT_DIR)/$(1)_$(2)_constraints.log 2>&1 \
	  || { grep "rror" $(FLAT_DIR)/$(1)_$(2)_constraints.log; echo "flat timing: $(1) $(2) constraints failed"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) PARTITION_MODULE=mlse_detector PARTITION_COUNT=8 \
	  TOP_NETLIST=$(call level_netlist,$(BANK_LEVEL)) PARTITION_NETLIST=$(call level_netlist,mlse_detector) \
	  TOP_SPEF=$(call level_spef,$(BANK_LEVEL)) PARTITION_SPEF=$(call level_spef,mlse_detector) \
	  PARASITICS="top $(call parasitics_kind,$(BANK_LEVEL)), partition $(call parasitics_kind,mlse_detector)" \
	  PROPAGATED_CLOCKS=$(if $(call level_routed,$(BANK_LEVEL)),1,0) \
	  SDC_FILE=$(FLAT_DIR)/$(1)_$(2).sdc FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).txt \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || { grep "^$(1) $(2)\|rror" $(FLAT_DIR)/$(1)_$(2).log; echo "flat timing: $(1) $(2) failed"; exit 1; }
	grep "^$(1) $(2)" $(FLAT_DIR)/$(1)_$(2).txt
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# Every session runs even when an earlier one fails, so that the summary is complete.
.PHONY: flat-timing
flat-timing:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-parasitics || status=$$?; \
	test $$status -ne 0 || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) --no-print-directory $(FLAT_SESSIONS) \
	  THREADS=1 || status=$$?; \
	grep -h " FAIL\| ps TNS" $(addprefix $(FLAT_DIR)/,$(addsuffix .txt,$(subst -,_,$(patsubst flat-%,%,$(FLAT_SESSIONS))))) 2>/dev/null || true; \
	echo "flat timing: top $(call parasitics_kind,$(BANK_LEVEL)), partition $(call parasitics_kind,mlse_detector), status $$status"; \
	exit $$status

.PHONY: own-checks
own-checks: scan-check reset-check reset-check-two-state flat-timing

# Each check must fail on a spoiled copy of its input. The clean slow func session only
# provides the crossing path to spoil, so its own verdict is not taken here.
.PHONY: own-checks-selftest
own-checks-selftest: | $(call level_netlist,mlse_bank) $(call level_netlist,mlse_detector)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-parasitics
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-slow-func || true
	$(PYTHON) scripts/checks_selftest.py --simulator "$(SIM)" --timer "$(FLAT_TIMER)" --checks-dir $(CHECKS_DIR)

# Floorplan, pins and scan chains of a routed top revision, from its routed DEF and its own
# layout settings
FLOORPLAN_ROUTED = $(CHECKS_DIR)/floorplan_$(BANK_LEVEL)

.PHONY: floorplan-check-bank
floorplan-check-bank: | $(LAYOUT_ROOT)/$(BANK_LEVEL)/final.def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_ROOT)/$(BANK_LEVEL)/final.def --settings flow/$(BANK_LEVEL)/settings.tcl \
	  --limits signoff/mlse_bank$(GRADE_SUFFIX).limits.toml $(addprefix --lef ,$(KIT_LEFS) $(LEFS_mlse_bank)) \
	  --json $(FLOORPLAN_ROUTED).json > $(FLOORPLAN_ROUTED).txt || { grep "^FAIL" $(FLOORPLAN_ROUTED).txt; tail -n 1 $(FLOORPLAN_ROUTED).txt; exit 1; }
	tail -n 1 $(FLOORPLAN_ROUTED).txt
