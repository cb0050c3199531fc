# Tool command lines, included by the top Makefile and flow/flow.mk

THREADS ?= 4
export THREADS

# synthesis: $(SYNTH_RUN) LEVEL OUT_DIR SDC [reset=PORT] [blackbox=MODULE] FILE...
# Under --no-guess a constraint that fails or matches nothing stops the run instead of warning.
# A hardened block is timed by its view (SYNTH_ALLOW_BOX_VIEW lets the view stand in for the
# block's RTL).
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ALLOW_BOX_VIEW := --allow SV-003/cell-text
SYNTH_RUN = $(SYNTH) --no-guess $(SYNTH_ALLOW) --run-record $@.run.json $(SYNTH_SCRIPT)

# place and route: $(PNR) [-log FILE] SCRIPT.tcl runs the script and exits
# PNR_HOOKS holds the procedures that call the router's own commands (flow/common.tcl sources it).
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
PNR ?= laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulation: $(SIM) [options] FILE... --top TB [+plusarg...] compiles and runs at once
SIM ?= poppy sim --threads $(THREADS)
# the testbench carries no timescale of its own
SIM_BENCH = $(SIM) --timescale 1ns/1ps
# The bank alone in two states from a start of 0, 1 or random:SEED, for the reset check and the
# testbench: $(call SIM_TWO_STATE,START) and $(call SIM_BENCH_TWO_STATE,START)
SIM_TWO_STATE = $(SIM) --two-state=$(1) --two-state-module mlse_bank
SIM_BENCH_TWO_STATE = $(SIM_BENCH) --two-state=$(1) --two-state-module mlse_bank
# lets the testbench's power_up test set part of the power-up state through the RTL's own names
SIM_POWER_UP_STATE = -D RTL_POWER_UP_STATE
# lets the testbench check the crossings' held data through the RTL's own names
SIM_HELD_DATA_CHECK = -D RTL_HELD_DATA_CHECK

# equivalence: $(EQUIV_RUN) TOP NETLIST STAGES_DIR WORK_DIR FILE... proves NETLIST equal to the RTL
EQUIV ?= eqcheck
EQUIV_RUN = EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" tools/equiv.sh
