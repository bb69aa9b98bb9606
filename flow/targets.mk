# Routed targets that sign-off does not measure, included by the top Makefile

.PHONY: targets targets-fault

# ROUTED, SPEF, SDC and PLACED_TARGET may be given on the command line. ESTIMATE=1
# times a database without SPEF on placement parasitics, which the output says.
targets:
	openroad -no_init -exit flow/check_targets.tcl

# deliberate faults, each of which must fail its own item
targets-fault:
	bash tests/faults/targets_fault.sh

# instances by unit and by origin
# The flow's netlist is flat, so the units are counted in a second synthesis of the
# same RTL and settings that keeps the hierarchy. SIZE_DEF is the routed DEF.
.PHONY: size-table
SIZE_WORK = $(abspath build/sizing)
SIZE_DEF ?= $(FLOW_RESULTS)/6_final.def
size-table:
	$(MAKE) synth FLOW_WORK=$(SIZE_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	python3 flow/size_table.py --hier $(SIZE_WORK)/results/asap7/bauska/$(VARIANT)/1_2_yosys.v \
	  --flat $(FLOW_RESULTS)/1_2_yosys.v --def $(SIZE_DEF) --run "$(RUN)"
