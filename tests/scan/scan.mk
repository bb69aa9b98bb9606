# Scan shift simulation, included by the top Makefile

SCAN_ODB ?= build/flow/results/asap7/bauska/base/3_place.odb

.PHONY: scan-sim scan-sim-fault

scan-sim:
	bash tests/scan/run.sh --odb $(SCAN_ODB)

# deliberate fault, which must fail the check
scan-sim-fault:
	bash tests/faults/scan_fault.sh --odb $(SCAN_ODB)
