# Hand-off views of both revisions, from each routed top, the partition and their sign-off runs
# $(PNR), THREADS and the layout variables come from the tools include and flow/flow.mk.

# Each speed grade's hand-off stands in a folder of its own, beside release 1.0's (build/handoff).
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_RUNS ?= $(LAYOUT_ROOT)/signoff
HANDOFF_TOP := mlse_bank
HANDOFF_PARTITION := mlse_detector
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_REPORT_CORNERS := SS FF
HANDOFF_RAILS := VDD VSS
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

# Revisions: the top's layout folder and constraints. The partition is the same in both.
HANDOFF_REVISIONS := base eco
HANDOFF_LEVEL_base := mlse_bank
HANDOFF_LEVEL_eco := mlse_bank_eco
HANDOFF_SDC_base = constraints/mlse_bank_$(1).sdc
HANDOFF_SDC_eco = constraints/mlse_bank_eco_$(1).sdc
HANDOFF_PARTITION_SDC = constraints/mlse_detector_$(1).sdc

handoff_layout = $(LAYOUT_ROOT)/$(HANDOFF_LEVEL_$(1))
handoff_run = $(HANDOFF_RUNS)/$(HANDOFF_LEVEL_$(1))$(GRADE_SUFFIX)
HANDOFF_PARTITION_RUN = $(HANDOFF_RUNS)/$(HANDOFF_PARTITION)$(GRADE_SUFFIX)

# Every file that a revision's folder is made from
handoff_run_files = $(1)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach check,setup hold,$(1)/timing/$(mode)/$(corner)/$(check).rpt))) \
  $(foreach rail,$(HANDOFF_RAILS),$(1)/ir/$(rail).log $(1)/ir/$(rail).voltage.csv $(1)/ir/$(rail).current.csv)
handoff_inputs = $(call handoff_layout,$(1))/final.odb $(call handoff_layout,$(1))/final.gds \
  $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds $(VIEWS_mlse_bank) \
  $(call handoff_run_files,$(call handoff_run,$(1))) $(call handoff_run_files,$(HANDOFF_PARTITION_RUN)) \
  $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_SDC_$(1),$(mode)) $(call HANDOFF_PARTITION_SDC,$(mode)))

# Router sessions on the top read the partition by its abstract and one view a corner.
handoff_top_env = $(call layout_env,$(HANDOFF_LEVEL_$(1))) RESULTS_DIR=$(HANDOFF_DIR)/work/$(1) \
  ADDITIONAL_LEFS="$(LEFS_mlse_bank)" ADDITIONAL_LIBS="$(LIBS_mlse_bank)" \
  $(foreach corner,$(HANDOFF_CORNERS),ADDITIONAL_LIBS_$(corner)="$(LIBS_mlse_bank_$(corner))")
handoff_partition_env = $(call layout_env,$(HANDOFF_PARTITION)) RESULTS_DIR=$(HANDOFF_DIR)/work/$(1)

# One router session, its log kept and its end shown on failure
define handoff_session
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/work/$(1) $$(@D)
	@echo "handoff $(1): $(4)"
	@$(2) $(PNR) $(3) > $(HANDOFF_DIR)/work/$(1)/$(4).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/work/$(1)/$(4).log; echo "handoff $(1): $(4) failed"; exit 1; }
endef

# The stand-alone SDC must read back cleanly against the netlist, in the router with a
# clean check_setup and in OpenROAD.
define handoff_check_sdc
	$(foreach reader,router openroad,
	@$(2) SDC_FILE=$(3) HANDOFF_NETLIST=$(4) HANDOFF_TOP=$(6) HANDOFF_CHECK_SETUP=$(HANDOFF_CHECK_SETUP_$(reader)) \
	  $(HANDOFF_READER_$(reader)) flow/handoff/check_sdc.tcl > $(HANDOFF_DIR)/work/$(1)/$(5).$(reader).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/$(5).$(reader).log; echo "handoff $(1): $(3) fails its check in the $(reader)"; exit 1; }
	@echo "$(reader): $$$$(tail -n 1 $(HANDOFF_DIR)/work/$(1)/$(5).$(reader).log)")
endef
HANDOFF_READER_router = $(PNR)
HANDOFF_READER_openroad = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_CHECK_SETUP_router := 1
HANDOFF_CHECK_SETUP_openroad := 0

# The inputs' names, sizes and times: a revision's files are remade when any changes, and a
# missing one stops the target. The inputs are no prerequisites of their own, so that nothing
# here can start a layout or a sign-off run. Both runs must have passed on the layout files
# and constraints as they are now.
$(HANDOFF_DIR)/work/%/inputs.txt: FORCE
	@mkdir -p $(@D)
	@missing=0; \
	for file in $(call handoff_inputs,$*); do \
	  if [ -f $$file ]; then stat -c '%n %s %Y' $$file; else echo "handoff $*: $$file is missing" >&2; missing=1; fi; \
	done > $@.tmp; \
	if [ $$missing = 1 ]; then rm -f $@.tmp; exit 1; fi
	@$(PYTHON) flow/handoff/manifest.py --runs-only --layout-root build \
	  --top-run $(call handoff_run,$*) --partition-run $(HANDOFF_PARTITION_RUN) || { rm -f $@.tmp; exit 1; }
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Copies: the partition's views, parasitics and the sign-off runs' reports, as DEST=SOURCE
handoff_level_copies = \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/spef/$(2)_$(corner).spef=$(3)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach check,setup hold,\
    $(1)/reports/$(2)/timing/$(mode)/$(corner)/$(check).rpt=$(3)/timing/$(mode)/$(corner)/$(check).rpt))) \
  $(foreach rail,$(HANDOFF_RAILS),$(1)/reports/$(2)/ir/$(rail).rpt=$(3)/ir/$(rail).log \
    $(foreach map,voltage current,$(1)/reports/$(2)/ir/$(rail).$(map).csv=$(3)/ir/$(rail).$(map).csv))
handoff_copies = $(HANDOFF_DIR)/$(1)/gds/$(HANDOFF_PARTITION).gds=$(PARTITION_DIR)/final.gds \
  $(HANDOFF_DIR)/$(1)/lef/$(HANDOFF_PARTITION).lef=$(PARTITION_DIR)/$(HANDOFF_PARTITION).lef \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/$(1)/lib/$(HANDOFF_PARTITION)_$(HANDOFF_VIEW_$(corner)).lib=$(PARTITION_DIR)/$(HANDOFF_PARTITION)_$(HANDOFF_VIEW_$(corner)).lib) \
  $(call handoff_level_copies,$(HANDOFF_DIR)/$(1),$(HANDOFF_TOP),$(call handoff_run,$(1))) \
  $(call handoff_level_copies,$(HANDOFF_DIR)/$(1),$(HANDOFF_PARTITION),$(HANDOFF_PARTITION_RUN))
copy_destination = $(firstword $(subst =, ,$(1)))
copy_source = $(lastword $(subst =, ,$(1)))

# Every file of a revision's folder but its MANIFEST
handoff_files = $(foreach copy,$(call handoff_copies,$(1)),$(call copy_destination,$(copy))) \
  $(HANDOFF_DIR)/$(1)/gds/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(1)/lef/$(HANDOFF_TOP).lef \
  $(foreach level,$(HANDOFF_TOP) $(HANDOFF_PARTITION),$(HANDOFF_DIR)/$(1)/netlist/$(level).v \
    $(HANDOFF_DIR)/$(1)/netlist/$(level).pg.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc/$(level)_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/lib/$(HANDOFF_TOP)_$(HANDOFF_VIEW_$(corner)).lib)

define handoff_copy
$(call copy_destination,$(1)): $(HANDOFF_DIR)/work/$(2)/inputs.txt
	@mkdir -p $$(@D)
	cp $(call copy_source,$(1)) $$@.tmp
	@mv $$@.tmp $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach copy,$(call handoff_copies,$(revision)),\
  $(eval $(call handoff_copy,$(copy),$(revision)))))

define handoff_revision
# Top GDS: the partitions must be merged in, not left as empty references.
$(HANDOFF_DIR)/$(1)/gds/$(HANDOFF_TOP).gds: $(HANDOFF_DIR)/work/$(1)/inputs.txt flow/handoff/check_gds.py
	@mkdir -p $$(@D) $(HANDOFF_DIR)/work/$(1)
	cp $(call handoff_layout,$(1))/final.gds $$@.tmp
	klayout -zz -r flow/handoff/check_gds.py -rd top=$$@.tmp -rd partition=$(PARTITION_DIR)/final.gds \
	  -rd cell=$(HANDOFF_PARTITION) -rd count=8 -rd empty=fakeram7_128x64 > $(HANDOFF_DIR)/work/$(1)/check_gds.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/work/$(1)/check_gds.log; rm -f $$@.tmp; exit 1; }
	tail -n 1 $(HANDOFF_DIR)/work/$(1)/check_gds.log
	mv $$@.tmp $$@

# Netlists of both levels and the top's abstract, from the routed databases
$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).v $(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).pg.v \
  $(HANDOFF_DIR)/$(1)/lef/$(HANDOFF_TOP).lef &: $(HANDOFF_DIR)/work/$(1)/inputs.txt flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/netlist $(HANDOFF_DIR)/$(1)/lef
	$(call handoff_session,$(1),$(call handoff_top_env,$(1)) HANDOFF_DB=$(call handoff_layout,$(1))/final.odb \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).pg.v \
	  HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/lef/$(HANDOFF_TOP).lef,flow/handoff/abstract.tcl,abstract_$(HANDOFF_TOP))

$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).v $(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).pg.v &: \
  $(HANDOFF_DIR)/work/$(1)/inputs.txt flow/handoff/abstract.tcl
	$(call handoff_session,$(1),$(call handoff_partition_env,$(1)) HANDOFF_DB=$(PARTITION_DIR)/final.odb \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).v \
	  HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).pg.v,flow/handoff/abstract.tcl,abstract_$(HANDOFF_PARTITION))

# Timing views of the top, one corner a session, on the sign-off run's parasitics
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/lib/$(HANDOFF_TOP)_$(HANDOFF_VIEW_$(corner)).lib: $(HANDOFF_DIR)/work/$(1)/inputs.txt flow/handoff/timing_view.tcl
	$(call handoff_session,$(1),$(call handoff_top_env,$(1)) SDC_FILE=$(call HANDOFF_SDC_$(1),func) \
	  HANDOFF_DB=$(call handoff_layout,$(1))/final.odb HANDOFF_PARASITICS=$(call handoff_run,$(1))/parasitics \
	  LIB_CORNER=$(corner) HANDOFF_VIEW=$(HANDOFF_TOP)_$(HANDOFF_VIEW_$(corner)) HANDOFF_OUT=$$@.tmp,flow/handoff/timing_view.tcl,view_$(HANDOFF_VIEW_$(corner)))
	@grep -h "^slack after" $(HANDOFF_DIR)/work/$(1)/view_$(HANDOFF_VIEW_$(corner)).log
	mv $$@.tmp $$@
)

# Stand-alone SDC of each mode at both levels, written and read back before it is kept
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_TOP)_$(mode).sdc: $(HANDOFF_DIR)/work/$(1)/inputs.txt $(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).v \
  flow/handoff/sdc.tcl flow/handoff/check_sdc.tcl
	$(call handoff_session,$(1),$(call handoff_top_env,$(1)) SDC_FILE=$(call HANDOFF_SDC_$(1),$(mode)) \
	  HANDOFF_DB=$(call handoff_layout,$(1))/final.odb HANDOFF_PARASITICS=$(call handoff_run,$(1))/parasitics \
	  HANDOFF_OUT=$$@.tmp,flow/handoff/sdc.tcl,sdc_$(HANDOFF_TOP)_$(mode))
	$(call handoff_check_sdc,$(1),$(call handoff_top_env,$(1)),$$@.tmp,$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_TOP).v,check_$(HANDOFF_TOP)_$(mode),$(HANDOFF_TOP))
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_PARTITION)_$(mode).sdc: $(HANDOFF_DIR)/work/$(1)/inputs.txt \
  $(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).v flow/handoff/sdc.tcl flow/handoff/check_sdc.tcl
	$(call handoff_session,$(1),$(call handoff_partition_env,$(1)) SDC_FILE=$(call HANDOFF_PARTITION_SDC,$(mode)) \
	  HANDOFF_DB=$(PARTITION_DIR)/final.odb HANDOFF_PARASITICS=$(HANDOFF_PARTITION_RUN)/parasitics \
	  HANDOFF_OUT=$$@.tmp,flow/handoff/sdc.tcl,sdc_$(HANDOFF_PARTITION)_$(mode))
	$(call handoff_check_sdc,$(1),$(call handoff_partition_env,$(1)),$$@.tmp,$(HANDOFF_DIR)/$(1)/netlist/$(HANDOFF_PARTITION).v,check_$(HANDOFF_PARTITION)_$(mode),$(HANDOFF_PARTITION))
	mv $$@.tmp $$@
)

# The index, once every file is in place and the sign-off runs are seen to match them
$(HANDOFF_DIR)/$(1)/MANIFEST: $(call handoff_files,$(1)) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1) --revision '$(1), $(GRADE) MHz speed grade' \
	  --top $(HANDOFF_TOP) --partition $(HANDOFF_PARTITION) --layout-root build \
	  --top-layout $(call handoff_layout,$(1)) --partition-layout $(PARTITION_DIR) \
	  --top-run $(call handoff_run,$(1)) --partition-run $(HANDOFF_PARTITION_RUN) \
	  --top-sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(call HANDOFF_SDC_$(1),$(mode))) \
	  --partition-sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(call HANDOFF_PARTITION_SDC,$(mode))) \
	  --report-corners $(HANDOFF_REPORT_CORNERS) --rails $(HANDOFF_RAILS)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Each revision needs its routed top and its sign-off run. The ECO's may not exist yet.
.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base handoff-eco: handoff-%:
	@test -f $(call handoff_layout,$*)/final.odb \
	  || { echo "handoff $*: no routed top at $(call handoff_layout,$*)/final.odb"; exit 1; }
	@test -f $(call handoff_run,$*)/report.json \
	  || { echo "handoff $*: no sign-off run at $(call handoff_run,$*)"; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/$*/MANIFEST
	@du -sh $(HANDOFF_DIR)/$*

# The hand-off checks, each run once on a bad input that it must refuse
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
define handoff_refuse
	@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff self-test: the check passed $(1)"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_SELFTEST)/$(1).log \
	  || { tail -n 5 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff self-test: $(1) failed for another reason"; exit 1; }
	@echo "handoff self-test: $(1) refused: $$(grep -h -m1 "$(3)" $(HANDOFF_SELFTEST)/$(1).log)"
endef

.PHONY: handoff-selftest
handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_refuse,sdc_with_helper,$(call handoff_top_env,base) SDC_FILE=$(call HANDOFF_SDC_base,func) \
	  HANDOFF_NETLIST=$(call handoff_layout,base)/final.v HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CHECK_SETUP=1 \
	  $(PNR) flow/handoff/check_sdc.tcl,a source line)
	printf 'create_clock -name clk -period 1176 [get_ports {clk}]\nset_input_delay 588 -clock [get_clocks {clk}] [get_ports {no_such_port}]\n' \
	  > $(HANDOFF_SELFTEST)/unknown_port.sdc
	$(call handoff_refuse,sdc_unknown_port,$(call handoff_partition_env,selftest) SDC_FILE=$(HANDOFF_SELFTEST)/unknown_port.sdc \
	  HANDOFF_NETLIST=$(PARTITION_DIR)/final.v HANDOFF_TOP=$(HANDOFF_PARTITION) HANDOFF_CHECK_SETUP=1 \
	  $(PNR) flow/handoff/check_sdc.tcl,warnings while reading)
	klayout -zz -r flow/handoff/hollow_gds.py -rd top=$(call handoff_layout,base)/final.gds -rd cell=$(HANDOFF_PARTITION) \
	  -rd out=$(HANDOFF_SELFTEST)/hollow.gds > $(HANDOFF_SELFTEST)/hollow.log 2>&1 || { tail -n 5 $(HANDOFF_SELFTEST)/hollow.log; exit 1; }
	$(call handoff_refuse,gds_hollow_partition,klayout -zz -r flow/handoff/check_gds.py -rd top=$(HANDOFF_SELFTEST)/hollow.gds \
	  -rd partition=$(PARTITION_DIR)/final.gds -rd cell=$(HANDOFF_PARTITION) -rd count=8 -rd empty=fakeram7_128x64,is empty)
	rm -f $(HANDOFF_SELFTEST)/hollow.gds
	$(call handoff_refuse,runs_on_other_layout,$(PYTHON) flow/handoff/manifest.py --runs-only \
	  --layout-root $(HANDOFF_SELFTEST)/no_layout --top-run $(HANDOFF_PARTITION_RUN) --partition-run $(HANDOFF_PARTITION_RUN),is not the)
