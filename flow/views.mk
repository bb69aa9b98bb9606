# Hand-off views of a routed revision, included by the top Makefile

.PHONY: views views-pins views-pins-fault views-source

# The views read the ECO's database where it exists and the finish stage's otherwise.
# VIEWS_FROM may name another results folder, such as a release build's.
VARIANT ?= base
VIEWS_FROM ?= build/flow/results/asap7/bauska/$(VARIANT)
STAGE ?= $(if $(wildcard $(VIEWS_FROM)/7_eco.odb),7_eco,6_final)
VIEWS_DIR = build/views/$(VARIANT)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow typical fast
VIEWS_STAGE = $(VIEWS_FROM)/$(STAGE)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/, bauska.gds bauska.v bauska.lef bauska.spef \
	bauska_func.sdc bauska_shift.sdc $(foreach corner,$(VIEWS_CORNERS),bauska_$(corner).lib bauska_$(corner).spef))

views: $(VIEWS_FILES)
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/compare_$(corner).txt)
	@cat $(VIEWS_WORK)/source
	@ls -l $(VIEWS_DIR)

# The stamp holds the stage that the views come from, and changes only with it.
$(VIEWS_WORK)/source: views-source
	@mkdir -p $(@D)
	@test -f $(VIEWS_STAGE).odb || { echo "views: $(VIEWS_STAGE).odb does not exist"; exit 1; }
	@echo "$(VARIANT) revision, $(abspath $(VIEWS_STAGE))" | cmp -s - $@ || echo "$(VARIANT) revision, $(abspath $(VIEWS_STAGE))" > $@

# layout, netlist and parasitics
$(VIEWS_DIR)/bauska.gds: $(VIEWS_WORK)/source $(VIEWS_STAGE).gds
	cp $(VIEWS_STAGE).gds $@

$(VIEWS_DIR)/bauska.v: $(VIEWS_WORK)/source $(VIEWS_STAGE).v
	cp $(VIEWS_STAGE).v $@

# The kit has one set of extraction rules, so one SPEF serves every corner, and the
# corner names are links to it.
$(VIEWS_DIR)/bauska.spef: $(VIEWS_WORK)/source $(VIEWS_STAGE).spef
	cp $(VIEWS_STAGE).spef $@

$(VIEWS_DIR)/bauska_%.spef: $(VIEWS_DIR)/bauska.spef
	ln -f $< $@

# abstract
$(VIEWS_DIR)/bauska.lef: $(VIEWS_WORK)/source $(VIEWS_STAGE).odb flow/views_timing.tcl
	VIEW_STEP=lef VIEW_OUT=$@ VIEW_ODB=$(VIEWS_STAGE).odb VIEW_THREADS=$(VIEWS_THREADS) \
	  openroad -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }

# kit libraries of a corner, with the RAMs' typical view at all three
views_kit_slow = WC
views_kit_typical = TC
views_kit_fast = BC
views_libs = $(shell $(ORFS) print-$(views_kit_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

# $(call views_session,CORNER,STEP,SDC,OUTPUT), with further variables after it
views_session = VIEW_STEP=$(2) VIEW_CORNER=$(1) VIEW_SDC=$(3) VIEW_OUT=$(4) \
	VIEW_ODB=$(VIEWS_STAGE).odb VIEW_SPEF=$(VIEWS_STAGE).spef VIEW_THREADS=$(VIEWS_THREADS) \
	VIEW_LIBS="$(call views_libs,$(1))" FLOW_HOME=$(FLOW_HOME)

# mean clock arrivals
# They are measured with the constraints' own clocks and drivers, from a copy whose
# arrivals are still 0, since they move only the port delays.
$(VIEWS_WORK)/provisional.sdc: flow/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl func $@ "not measured"

$(VIEWS_WORK)/arrival_%.tcl: $(VIEWS_WORK)/source $(VIEWS_STAGE).odb $(VIEWS_STAGE).spef $(VIEWS_WORK)/provisional.sdc flow/views_timing.tcl
	$(call views_session,$*,arrival,$(VIEWS_WORK)/provisional.sdc,$@) \
	  openroad -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_WORK)/arrival_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/arrival_$*.log; exit 1; }
	@grep '^arrival' $(VIEWS_WORK)/arrival_$*.log

# constraints of each mode
VIEWS_ARRIVALS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrival_$(corner).tcl)

$(VIEWS_DIR)/bauska_%.sdc: $(VIEWS_ARRIVALS) flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $* $@ "the $(VARIANT) revision's $(STAGE)" $(VIEWS_ARRIVALS)

# Liberty of each corner, and its comparison with the block
# Both are timed from a copy of the functional constraints without driving cells.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_ARRIVALS) flow/views_sdc.tcl
	VIEW_NO_DRIVERS=1 tclsh flow/views_sdc.tcl func $@ "the $(VARIANT) revision's $(STAGE)" $(VIEWS_ARRIVALS)

$(VIEWS_DIR)/bauska_%.lib: $(VIEWS_WORK)/model_func.sdc flow/views_timing.tcl flow/views_compare.tcl
	$(call views_session,$*,liberty,$(VIEWS_WORK)/model_func.sdc,$@.new) \
	  VIEW_BLOCK=$(VIEWS_WORK)/block_$*.tsv VIEW_REPORT=$(VIEWS_WORK)/block_$*.rpt VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v \
	  openroad -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	VIEW_CORNER=$* VIEW_MODEL=$@.new VIEW_SDC=$(VIEWS_WORK)/model_func.sdc VIEW_LIBS="$(call views_libs,$*)" \
	  VIEW_BLOCK=$(VIEWS_WORK)/block_$*.tsv VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEW_OUT=$(VIEWS_WORK)/compare_$*.txt \
	  sta -no_init -no_splash -exit flow/views_compare.tcl > $(VIEWS_WORK)/compare_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/compare_$*.log; exit 1; }
	mv $@.new $@

# pins of the two revisions
# Both LEFs must have the same pins on the same layers in the same places, since the
# chip places either revision in one footprint.
VIEWS_LEF ?= build/views/base/bauska.lef
VIEWS_OTHER_LEF ?= build/views/final/bauska.lef

views-pins:
	tclsh flow/views_pins.tcl $(VIEWS_LEF) $(VIEWS_OTHER_LEF)

# deliberate fault: one ring data pin moved by one M5 track in a copy of the LEF
VIEWS_FAULT = build/views/fault

views-pins-fault:
	@mkdir -p $(VIEWS_FAULT)
	awk '/^  PIN req_data\[100\]$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; moving = 0 } { print }' \
	  $(VIEWS_LEF) > $(VIEWS_FAULT)/moved_pin.lef
	@if tclsh flow/views_pins.tcl $(VIEWS_LEF) $(VIEWS_FAULT)/moved_pin.lef > $(VIEWS_FAULT)/pins.log; then \
	  cat $(VIEWS_FAULT)/pins.log; echo "FAIL views-pins-fault: the check passed a LEF with req_data[100] moved"; exit 1; \
	fi
	@cat $(VIEWS_FAULT)/pins.log
	@grep -q 'req_data\[100\]' $(VIEWS_FAULT)/pins.log || { echo "FAIL views-pins-fault: the check failed without naming req_data[100]"; exit 1; }
	@echo "PASS views-pins-fault: the check fails on the moved pin"
