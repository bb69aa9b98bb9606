# Physical design targets, included by the top Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bauska/base

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 is left out
# because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ORFS tracks neither these hooks nor this configuration, so a result older than
# either is removed first. A change of synthesis settings needs make flow-clean.
define expire
	@for hook in $(2); do \
	  if [ -f $(FLOW_RESULTS)/$(1) ] && [ $(FLOW_DIR)/$$hook -nt $(FLOW_RESULTS)/$(1) ]; then \
	    echo "$$hook changed: redo $(1)"; rm -f $(FLOW_RESULTS)/$(1); \
	  fi; \
	done
endef

.PHONY: synth floorplan place cts route final timing place-repair ci-checks flow-clean

# A constraint edit alone keeps the netlist, since synthesis takes only the period
# from it. The netlist is marked current and the run restarts at the floorplan.
FLOW_SDC = $(abspath $(FLOW_DIR)/../constraints/bauska.sdc)
FLOW_RTL = $(or $(VERILOG_FILES),$(abspath $(FLOW_DIR)/../rtl) $(wildcard $(FLOW_DIR)/../design.json))

synth:
	@if [ -f $(FLOW_RESULTS)/1_2_yosys.v ] && [ $(FLOW_SDC) -nt $(FLOW_RESULTS)/1_2_yosys.sdc ] \
	    && [ -z "$$(find $(FLOW_RTL) -newer $(FLOW_RESULTS)/1_2_yosys.v)" ]; then \
	  echo "constraints changed: keep the netlist"; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  cd $(FLOW_RESULTS) && touch clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc; \
	fi
	$(ORFS) synth

floorplan: synth
	$(call expire,2_1_floorplan.odb,scan_swap.tcl pins.tcl config.mk)
	$(ORFS) floorplan

place: floorplan
	$(call expire,3_3_place_gp.odb,scan_stitch.tcl)
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Setup repair on the placed database, for a timing preview only. The clock tree
# starts from 3_place.odb, so the repair there follows the tree.
place-repair: place
	$(ORFS) TNS_END_PERCENT=5 place_repair_timing

# worst paths of a finished stage, for example REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place

timing:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_timing REPORT_STAGE=$(REPORT_STAGE)

# check_setup, check_placement and check_power_grid on the placed database
ci-checks:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks

flow-clean:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/results $(FLOW_WORK)/objects
