# Bauska-LLC slice controller

SIGNOFF_CONFIG = signoff/bauska.toml
CI_OUT = build/signoff/ci

.PHONY: all bench mutants early model ci help signoff floorplan-fault identity identity-fault

all: place

help:
	@echo "make bench      testbench on the RTL (signoff design,bench)"
	@echo "make mutants    testbench against mutants"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make xprop      four-state simulation: no control output unknown after reset"
	@echo "make scan-sim   shift through every scan chain of the placed netlist"
	@echo "make synth | floorplan | place | cts | route | final   flow stages (VARIANT=final for the final revision)"
	@echo "make early      constraints and taps on the placed database"
	@echo "make ci         what CI runs"
	@echo "make signoff    both revisions rebuilt to GDS, signoff run and own checks (hours)"
	@echo "                REVISIONS=base leaves the final revision out, and the run is partial"
	@echo "make floorplan-fault   floorplan check on bad placed databases"
	@echo "make views [VARIANT=base|final] [STAGE=7_eco|6_final]   hand-off views in build/views/VARIANT"
	@echo "make views-pins    LEF pins of the two revisions compared; views-pins-fault on a moved pin"
	@echo "make identity   pins, macros and power grid of the final revision against the base"
	@echo "make identity-fault    identity check on a copy with one pin moved"

include flow/flow.mk
-include model/model.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include flow/targets.mk
include flow/views.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -D design=$(FLOW_DESIGN) --early $(FLOW_RESULTS)/3_place.odb \
	  --out build/signoff/early$(subst -base,,-$(VARIANT))

ci:
	bash .ci/steps.sh

# deliberate faults, each of which must fail its own item of the floorplan check
FLOORPLAN_ODB ?= build/flow/results/asap7/bauska/base/3_place.odb

floorplan-fault:
	bash tests/faults/floorplan_fault.sh --odb $(FLOORPLAN_ODB)

# one floorplan for both revisions
IDENTITY_BASE ?= build/flow/results/asap7/bauska/base/2_floorplan.odb
IDENTITY_FINAL ?= build/flow/results/asap7/bauska/final/2_floorplan.odb
IDENTITY_WORK = build/identity

identity:
	BASE=$(IDENTITY_BASE) FINAL=$(IDENTITY_FINAL) openroad -no_init -exit flow/check_identity.tcl

# The pin side fault of the floorplan check moves edram_wr_data[0] to the east edge in a
# copy of the final floorplan. The good pair must pass, and the copy must fail on its
# pins alone.
identity-fault:
	@mkdir -p $(IDENTITY_WORK)
	@BASE=$(IDENTITY_BASE) FINAL=$(IDENTITY_FINAL) openroad -no_init -exit flow/check_identity.tcl > $(IDENTITY_WORK)/good.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|IDENTITY) ' $(IDENTITY_WORK)/good.log; echo "FAULT MISSED: the good pair does not pass"; exit 1; }
	@GOOD=$(IDENTITY_FINAL) BAD=$(IDENTITY_WORK)/moved_pin.odb FAULT=pin_side \
	  openroad -no_init -exit tests/faults/floorplan_bad.tcl > $(IDENTITY_WORK)/moved_pin.build.log 2>&1 \
	  || { tail -5 $(IDENTITY_WORK)/moved_pin.build.log; echo "FAULT MISSED: the copy was not built"; exit 1; }
	@grep '^floorplan_bad:' $(IDENTITY_WORK)/moved_pin.build.log
	@status=0; \
	BASE=$(IDENTITY_BASE) FINAL=$(IDENTITY_WORK)/moved_pin.odb openroad -no_init -exit flow/check_identity.tcl \
	  > $(IDENTITY_WORK)/moved_pin.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|IDENTITY|  )' $(IDENTITY_WORK)/moved_pin.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pins ' $(IDENTITY_WORK)/moved_pin.log && ! grep -qE '^FAIL (macros|grid) ' $(IDENTITY_WORK)/moved_pin.log; then \
	  echo "FAULT CAUGHT: moved pin (pins)"; \
	else \
	  echo "FAULT MISSED: moved pin"; \
	  exit 1; \
	fi

# both revisions rebuilt to GDS, the whole sign-off run and our own checks (hours, outside CI)
signoff:
	bash signoff/full_run.sh
