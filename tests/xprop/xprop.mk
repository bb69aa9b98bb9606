# Four-state reset check, included by the top Makefile

XPROP_NETLIST ?= build/flow/results/asap7/bauska/base/1_2_yosys.v

.PHONY: xprop xprop-netlist xprop-fault

xprop:
	bash tests/xprop/run.sh

xprop-netlist:
	bash tests/xprop/run.sh --netlist $(XPROP_NETLIST)

# deliberate fault, which must fail the check
xprop-fault:
	bash tests/faults/xprop_fault.sh
