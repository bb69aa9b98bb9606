# Bauska-LLC slice controller

SIGNOFF_CONFIG = signoff/bauska.toml
CI_OUT = build/signoff/ci

.PHONY: all bench mutants early model ci help signoff floorplan-fault

all: place

help:
	@echo "make bench      testbench on the RTL (signoff design,bench)"
	@echo "make mutants    testbench against mutants"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make xprop      four-state simulation: no control output unknown after reset"
	@echo "make scan-sim   shift through every scan chain of the placed netlist"
	@echo "make synth | floorplan | place | cts | route | final   flow stages"
	@echo "make early      constraints and taps on the placed database"
	@echo "make ci         what CI runs"
	@echo "make signoff    clean rebuild to GDS, signoff run and own checks (hours)"
	@echo "make floorplan-fault   floorplan check on bad placed databases"
	@echo "make views [VARIANT=base|final] [STAGE=7_eco|6_final]   hand-off views in build/views/VARIANT"
	@echo "make views-pins    LEF pins of the two revisions compared; views-pins-fault on a moved pin"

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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci:
	bash .ci/steps.sh

# deliberate faults, each of which must fail its own item of the floorplan check
FLOORPLAN_ODB ?= build/flow/results/asap7/bauska/base/3_place.odb

floorplan-fault:
	bash tests/faults/floorplan_fault.sh --odb $(FLOORPLAN_ODB)

# clean rebuild to GDS, the whole sign-off run and our own checks (hours, outside CI)
signoff:
	bash signoff/full_run.sh
