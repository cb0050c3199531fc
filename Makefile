# Detector bank build: synthesis, equivalence and sign-off; the layout stages come from flow/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Speed grade of the core clock: 850 (release 1.0) or 950 MHz (release 1.1). The constraints read
# it from MLSE_GRADE (constraints/speed_grade.tcl). Each grade builds in a folder of its own, and its
# sign-off configurations carry the grade's suffix; release 1.0's names and folders are unchanged.
GRADES := 850 950
GRADE ?= 850
ifeq ($(GRADE),850)
BUILD := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),950)
BUILD := build/grade_950
GRADE_SUFFIX := _950
else
$(error GRADE is one of $(GRADES), not $(GRADE))
endif
export MLSE_GRADE := $(GRADE)
GRADE_TCL := constraints/speed_grade.tcl
LAYOUT_ROOT := $(BUILD)

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
-include flow/eco.mk
-include flow/handoff.mk
include scripts/mutants.mk

# RTL sources, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
DETECTOR_FILES ?= $(call design_files,designs/mlse_detector.json)
BANK_FILES ?= $(call design_files,designs/mlse_bank.json)

.PHONY: help
help:
	@echo "synth-detector synth-bank    synthesis of each level"
	@echo "equiv-detector [NETLIST=...] partition netlist against its RTL"
	@echo "early-detector early-bank    early sign-off on the synthesized netlists"
	@echo "design                       lock and design checks at both levels"
	@echo "signoff-detector signoff-bank signoff"

# synthesis
.PHONY: synth-detector synth-bank
synth-detector: $(BUILD)/mlse_detector/synth.v
synth-bank: $(BUILD)/mlse_bank/synth.v

$(BUILD)/mlse_detector/synth.v: $(DETECTOR_FILES) constraints/mlse_detector_func.sdc $(GRADE_TCL) $(SYNTH_SCRIPT)
	@test -n "$(DETECTOR_FILES)" || { echo "no RTL listed in designs/mlse_detector.json"; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) mlse_detector $(@D) constraints/mlse_detector_func.sdc reset=rst_n \
	    $(DETECTOR_FILES) 2>&1 | tee $(@D)/synth.log
	python3 scripts/check_vt_mix.py $@ | tee $(@D)/vt_mix.txt

# The partition is a hardened block at the top, so synthesis leaves it as a black box, timed by
# the partition's slow view. The view is a prerequisite, so the top's netlist is the same whichever
# target asks for it first: synthesis of the top waits for the partition's layout and views.
PARTITION_VIEW := $(BUILD)/mlse_detector/mlse_detector_slow.lib
$(BUILD)/mlse_bank/synth.v: SYNTH_ALLOW = $(SYNTH_ALLOW_BOX_VIEW)
$(BUILD)/mlse_bank/synth.v: $(BANK_FILES) constraints/mlse_bank_func.sdc $(GRADE_TCL) $(SYNTH_SCRIPT) $(PARTITION_VIEW)
	@test -n "$(BANK_FILES)" || { echo "no RTL listed in designs/mlse_bank.json"; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) mlse_bank $(@D) constraints/mlse_bank_func.sdc reset=rst_n reset=hresetn \
	    blackbox=mlse_detector keep=mlse_reset_sync lib=$(PARTITION_VIEW) \
	    $(BANK_FILES) 2>&1 | tee $(@D)/synth.log
	python3 scripts/check_vt_mix.py $@ | tee $(@D)/vt_mix.txt

# equivalence
NETLIST ?= $(BUILD)/mlse_detector/synth.v

.PHONY: equiv-detector
equiv-detector: $(BUILD)/mlse_detector/synth.v
	$(EQUIV_RUN) mlse_detector $(NETLIST) $(BUILD)/mlse_detector/stages \
	    $(BUILD)/mlse_detector/equiv $(DETECTOR_FILES)

# sign-off
# Each run gets its own folder, because a run empties its folder first.
EARLY_DETECTOR ?= $(BUILD)/mlse_detector/synth.v
EARLY_BANK ?= $(BUILD)/mlse_bank/synth.v

.PHONY: lock design early-detector early-bank signoff-detector signoff-bank signoff
lock:
	signoff lock

design:
	signoff run signoff/mlse_detector$(GRADE_SUFFIX).toml --only lock,design --out $(BUILD)/signoff/design_mlse_detector$(GRADE_SUFFIX)
	signoff run signoff/mlse_bank$(GRADE_SUFFIX).toml --only lock,design --out $(BUILD)/signoff/design_mlse_bank$(GRADE_SUFFIX)

early-detector: $(EARLY_DETECTOR)
	signoff run signoff/mlse_detector$(GRADE_SUFFIX).toml --early $(EARLY_DETECTOR) --out $(BUILD)/signoff/early_mlse_detector$(GRADE_SUFFIX)

early-bank: $(EARLY_BANK)
	signoff run signoff/mlse_bank$(GRADE_SUFFIX).toml --early $(EARLY_BANK) --out $(BUILD)/signoff/early_mlse_bank$(GRADE_SUFFIX)

# SIGNOFF_FLAGS=--record writes a whole run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-detector: final-detector
	signoff run signoff/mlse_detector$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mlse_detector$(GRADE_SUFFIX)

# The top configurations take the partition's power from its own sign-off run of the same grade:
# partition-power writes the figure into them, partition-power-check fails where they differ.
PARTITION_POWER = python3 scripts/partition_power.py --report $(BUILD)/signoff/mlse_detector$(GRADE_SUFFIX)/report.json \
  --config signoff/mlse_bank$(GRADE_SUFFIX).toml --config signoff/mlse_bank_eco$(GRADE_SUFFIX).toml
.PHONY: partition-power partition-power-check
partition-power:
	$(PARTITION_POWER) --write
partition-power-check:
	$(PARTITION_POWER)

# The top's level check needs the partition's whole run first.
signoff-bank: final-bank
	signoff run signoff/mlse_bank$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mlse_bank$(GRADE_SUFFIX)

# Every level of one speed grade from a clean checkout, one whole run at a time, then the own checks
# and the hand-off: make signoff-grade GRADE=950. A failing step does not stop the later ones, so
# that one run shows every miss; the target fails at the end if any step failed. The checks of the
# RTL and of the project's own checks do not depend on the grade and run with release 1.0's.
SIGNOFF_STEPS := signoff-detector partition-power-check signoff-bank signoff-eco cell-count own-checks own-checks-eco handoff
SIGNOFF_ONCE := own-checks-selftest selftest mutant-proofs mutant-proofs-selftest handoff-selftest grade-designs-check
SIGNOFF_GRADE_STEPS = $(SIGNOFF_STEPS) $(if $(GRADE_SUFFIX),,$(SIGNOFF_ONCE))

.PHONY: signoff-grade
signoff-grade:
	@failed=""; \
	for step in $(SIGNOFF_GRADE_STEPS); do \
	  $(MAKE) --no-print-directory GRADE=$(GRADE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-grade GRADE=$(GRADE): failed:$$failed"; exit 1; fi; \
	echo "make signoff-grade GRADE=$(GRADE): every step passed"

# Both speed grades side by side, THREADS each (4 unless given), one log a grade under build/;
# the target fails if either grade has a failing step.
.PHONY: signoff
signoff:
	@mkdir -p build
	@pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade > build/signoff_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do tail -n 1 build/signoff_$$grade.log; done; \
	exit $$status

# The grade's design descriptions are generated from release 1.0's (scripts/grade_designs.py).
.PHONY: grade-designs grade-designs-check
grade-designs:
	python3 scripts/grade_designs.py
grade-designs-check:
	python3 scripts/grade_designs.py --check

# Placed standard cells without fillers and taps, for the size row of the README
.PHONY: cell-count
cell-count:
	python3 scripts/count_cells.py --partition $(BUILD)/mlse_detector/final.def --top $(BUILD)/mlse_bank/final.def \
	  | tee $(BUILD)/cell_count.txt

# model and test cases
.PHONY: model-check
model-check:
	python3 -m model.test_model
	python3 tests/cases/gen_cases.py --check
	python3 model/ram_schedule.py

# function checks at both levels; mutants run once the bench passes
.PHONY: bench mutants
bench:
	signoff run signoff/mlse_detector$(GRADE_SUFFIX).toml --only lock,design,bench --out $(BUILD)/signoff/bench_mlse_detector$(GRADE_SUFFIX)
	signoff run signoff/mlse_bank$(GRADE_SUFFIX).toml --only lock,design,bench --out $(BUILD)/signoff/bench_mlse_bank$(GRADE_SUFFIX)

# From RTL freeze on, coverage runs with the mutants.
mutants:
	signoff run signoff/mlse_bank$(GRADE_SUFFIX).toml --only coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_mlse_bank$(GRADE_SUFFIX)

# Own checks must fail on a bad input: each is run once on a spoiled copy.
.PHONY: selftest
selftest: place-detector
	python3 scripts/selftest.py

# Continuous integration: model and bench checks first; then three chains side by side, each
# with four threads at most: the partition's flow to placement with its equivalence proof on the
# placed netlist and early sign-off at both levels (this log), the four-state runs, coverage and
# mutants (log in ci_function.log), and the 950 MHz grade's early steps (log in ci_grade_950.log).
# The function chain reads only the RTL and the bench, and the grade builds in its own folder.
.PHONY: ci ci-flow ci-function
ci:
	$(MAKE) model-check
	$(MAKE) bench
	@echo "ci: the four-state runs and mutants run beside the flow, log in $(BUILD)/ci_function.log;" \
	  "the 950 MHz grade's steps too, log in $(BUILD)/ci_grade_950.log"
	@$(MAKE) --no-print-directory ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-grade GRADE=950 > $(BUILD)/ci_grade_950.log 2>&1 & grade=$$!; \
	status=0; \
	$(MAKE) ci-flow || status=1; \
	wait $$function || { tail -n 30 $(BUILD)/ci_function.log; echo "ci: the four-state runs or mutants failed"; status=1; }; \
	grep -h "^PASS\|^FAIL\|^SIGNOFF" $(BUILD)/ci_function.log || true; \
	wait $$grade || { tail -n 30 $(BUILD)/ci_grade_950.log; echo "ci: the 950 MHz grade's steps failed"; status=1; }; \
	grep -h "^SIGNOFF" $(BUILD)/ci_grade_950.log || true; \
	exit $$status

ci-flow:
	$(MAKE) place-detector
	$(MAKE) equiv-detector NETLIST=$(BUILD)/mlse_detector/5_detail_place.v
	$(MAKE) early-detector EARLY_DETECTOR=$(BUILD)/mlse_detector/5_detail_place.def
	$(MAKE) views-detector
	$(MAKE) early-bank
	$(MAKE) selftest
	$(MAKE) grade-designs-check

ci-function:
	$(MAKE) sim-bench
	$(MAKE) reset-check
	$(MAKE) reset-check-two-state
	$(MAKE) mutants

# The faster grade in CI: its lock and design checks, its partition placed and routed for the
# views, and its early sign-off at both levels
.PHONY: ci-grade
ci-grade:
	$(MAKE) design
	$(MAKE) place-detector
	$(MAKE) early-detector EARLY_DETECTOR=$(BUILD)/mlse_detector/5_detail_place.def
	$(MAKE) views-detector
	$(MAKE) early-bank

# First-synthesis sizing: the partition at each allowed engine count, from a copy of the
# package with ENGINES changed. It decided N (see runs/).
SIZING_COUNTS := 6 7 8
.PHONY: sizing
sizing: $(foreach n,$(SIZING_COUNTS),$(BUILD)/sizing/n$(n)/vt_mix.txt)
	grep -H "^logic\|^flops\|^SLVT" $^

$(BUILD)/sizing/n%/vt_mix.txt: $(DETECTOR_FILES) constraints/mlse_detector_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	sed 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $*;/' rtl/mlse_pkg.sv > $(@D)/mlse_pkg.sv
	$(SYNTH_RUN) mlse_detector $(@D) constraints/mlse_detector_func.sdc reset=rst_n \
	    $(patsubst rtl/mlse_pkg.sv,$(@D)/mlse_pkg.sv,$(DETECTOR_FILES)) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	python3 scripts/check_vt_mix.py $(@D)/synth.v > $@

# Every bench run in the four-state simulator, as well as in sign-off's two-state one
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("designs/mlse_bank.json"))["bench"]["plusargs"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mlse_bank.json"))["bench"]["files"]))')
SIM_MODELS := sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: sim-bench
sim-bench: $(foreach run,$(BENCH_RUNS),$(BUILD)/sim/$(run).log)

$(BUILD)/sim/%.log: $(BANK_FILES) $(BENCH_FILES) $(SIM_MODELS) FORCE
	mkdir -p $(@D)
	$(SIM_BENCH) $(SIM_HELD_DATA_CHECK) $(BANK_FILES) $(SIM_MODELS) $(BENCH_FILES) --top mlse_bank_tb +test=$* +period_ns=1.176 > $@.tmp 2>&1 \
	  || { tail -n 20 $@.tmp; echo "simulator run $* failed"; exit 1; }
	tail -n 1 $@.tmp | grep -qx "BENCH PASS" || { tail -n 20 $@.tmp; echo "simulator run $*: no BENCH PASS"; exit 1; }
	mv $@.tmp $@

.PHONY: FORCE
FORCE:
