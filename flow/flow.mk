# Physical design targets, included by the top Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_DIR)/../build/flow)

# Revision
# VARIANT=final builds the final revision from design-final.json, with its defines,
# in a flow variant of its own. Both revisions share config.mk and every hook, so
# they get the same outline, pins, macros and grid.
VARIANT ?= base
FLOW_DESIGN = $(if $(filter base,$(VARIANT)),design.json,design-$(VARIANT).json)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bauska/$(VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 is left out
# because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(VARIANT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(region_hook),PRE_GLOBAL_PLACE_TCL=$(FLOW_PROJECT)/$(region_hook))

# Stage restarts
# ORFS redoes a step when an input file is newer than its result, and it does not
# see our hooks at all. Each stage here keeps a sha256 of its inputs beside its
# results instead. When the inputs differ from those of the last finished run, the
# stage's results and all later ones are removed. The results that are kept then
# get one common date, newer than any input, so ORFS only builds what is missing.
FLOW_PROJECT = $(abspath $(FLOW_DIR)/..)
FLOW_SDC = constraints/bauska.sdc
FLOW_RTL := $(or $(VERILOG_FILES),$(shell cd $(FLOW_PROJECT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN)))
FLOW_DEFINES := $(shell cd $(FLOW_PROJECT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(FLOW_DESIGN))

# CORRECTOR_REGION=1 fences the final revision's correction queue and correctors
# before global placement. The fence cost more repair at global route than it saved
# (run 2026-12-23-final-place-b), so the final is placed without it unless asked.
# The hook is given on the command line, not in config.mk, so no other stage input
# changes.
CORRECTOR_REGION ?=
region_hook = $(if $(CORRECTOR_REGION),$(if $(filter FINAL_REVISION,$(FLOW_DEFINES)),flow/corrector_region.tcl))

# The final revision's setup repair at global route aims 5 ps above zero, because
# the hold repair, legalization and incremental route after it took back up to
# 1.7 ps and left the final just under zero (run 2026-12-24-final-grt-a). It is
# given on the command line like the corrector region, so the base's commands and
# stage hashes stay as they are.
route_settings = $(if $(filter FINAL_REVISION,$(FLOW_DEFINES)),SETUP_SLACK_MARGIN=5)

# The detailed route runs on 14 threads whatever the other stages get. On the same
# global route, 14 threads took the router's first two passes in 16 and 25 minutes
# against 27 and 38 on 8, at the same CPU time and 1.5 GB more memory (run
# 2026-12-25-drt14-a). The count is pinned, since the router's result depends on it.
# It stays out of the stage's stamp, which the global route shares, so a global
# route made on fewer threads is kept; make grt before make route, as make signoff
# does, so that only the detailed route runs on 14.
route_threads = 14

# Every stage also depends on config.mk, the cells left out and the revision's
# defines. The settings of the clock tree and of routing stand in files of their own,
# so that a change there keeps the placed database.
synth_inputs = $(FLOW_RTL)
floorplan_inputs = $(FLOW_SDC) $(addprefix flow/,pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
place_inputs = flow/scan_stitch.tcl flow/flag_place.tcl $(region_hook)
cts_inputs = $(FLOW_SDC) $(addprefix flow/,clock.mk clock_trunk.tcl clock_repair.tcl)
route_inputs = flow/route.mk flow/grt_layers.tcl flow/grt_repair.tcl
finish_inputs = flow/route.mk flow/layer_rc.tcl

# results from each stage on
synth_from = clock_period.txt mem*.json [1-6]_*
floorplan_from = [2-6]_*
place_from = [3-6]_*
cts_from = [4-6]_*
route_from = [5-6]_*
finish_from = 6_*

# $(call stage,NUMBER,ORFS TARGET)
define stage
	@hash=$$(cd $(FLOW_PROJECT) && { echo '$(FLOW_DONT_USE)'; $(if $(FLOW_DEFINES),echo '$(FLOW_DEFINES)';) $(if $($(2)_settings),echo '$($(2)_settings)';) sha256sum flow/config.mk $($(2)_inputs); } | sha256sum | cut -c1-64); \
	stamp=$(FLOW_RESULTS)/$(1)_inputs.sha256; \
	if [ "$$(cat $$stamp 2>/dev/null)" != "$$hash" ]; then \
	  [ -f $$stamp ] && echo "inputs of $(2) changed: redo it and every later stage"; \
	  rm -f $(addprefix $(FLOW_RESULTS)/,$($(2)_from)); \
	fi; \
	touch -c -d @$$(date +%s.%N) $(FLOW_RESULTS)/*; \
	$(ORFS) $($(2)_settings) $(if $($(2)_threads),NUM_CORES=$($(2)_threads)) $(2) && echo $$hash > $$stamp
endef

.PHONY: synth floorplan place cts route grt final timing place-repair ci-checks flow-clean

synth:
	$(call stage,1,synth)

# A constraint edit alone keeps the netlist, since synthesis takes only the period
# from config.mk. The netlist gets the new copy and is read in again.
floorplan: synth
	@if ! cmp -s $(FLOW_PROJECT)/$(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  echo "constraints changed: keep the netlist"; \
	  cp $(FLOW_PROJECT)/$(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(FLOW_RESULTS)/1_synth.*; \
	fi
	$(call stage,2,floorplan)

place: floorplan
	$(call stage,3,place)

cts: place
	$(call stage,4,cts)

route: cts
	$(call stage,5,route)

# Global route alone, to judge a change short of the detailed route. It shares the
# route stage's stamp, so a later make route keeps it and goes on from there.
grt_inputs = $(route_inputs)
grt_settings = $(route_settings)
grt_from = $(route_from)

grt: cts
	$(call stage,5,grt)

final: route
	$(call stage,6,finish)

# Setup repair on the placed database, for a timing preview only. The clock tree
# starts from 3_place.odb, so the repair there follows the tree.
place-repair: place
	$(ORFS) TNS_END_PERCENT=5 place_repair_timing

# worst paths of a finished stage, for example REPORT_STAGE=3_place, and with
# REPORT_SLACK=50 also those that pass by less than 50 ps
REPORT_STAGE ?= 3_place
REPORT_SLACK ?= 0

timing:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_timing REPORT_STAGE=$(REPORT_STAGE) REPORT_SLACK=$(REPORT_SLACK)

# check_setup, check_placement and check_power_grid on the placed database
ci-checks:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks

include $(FLOW_DIR)/eco.mk

flow-clean:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/results $(FLOW_WORK)/objects
