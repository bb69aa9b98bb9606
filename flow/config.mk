# OpenROAD-flow-scripts design configuration of the bauska block

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_HOME := $(abspath $(FLOW_SOURCE)/..)

export PLATFORM = asap7
export DESIGN_NAME = bauska
export DESIGN_NICKNAME = bauska
export WORK_HOME ?= $(PROJECT_HOME)/build/flow
export NUM_CORES ?= 8

# Sources come from design.json in its order, else the package first and then every rtl/*.sv.
# The flow variant final reads design-final.json and takes its defines as well.
DESIGN_JSON := $(PROJECT_HOME)/design.json
ifneq ($(filter-out base,$(FLOW_VARIANT)),)
  DESIGN_JSON := $(PROJECT_HOME)/design-$(FLOW_VARIANT).json
endif
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
  RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))
  export VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(RTL_FILES))
  export VERILOG_DEFINES = $(addprefix -D,$(RTL_DEFINES))
else
  export VERILOG_FILES ?= $(PROJECT_HOME)/rtl/bauska_pkg.sv \
                          $(filter-out %/bauska_pkg.sv,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
endif
export SDC_FILE = $(PROJECT_HOME)/constraints/bauska.sdc

# macros
FAKERAMS = fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# The RAMs have a typical view only, so the same file stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 938
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
# The outline is fixed from the routed base at RTL freeze. Run 2026-12-22-route-a
# placed 10,444 um2 of cells with taps, 52.5% of the first core. At 48% the core less
# the macros (13,231 um2) needs 21,758 um2, so the core is 34,989 um2, which at 2.5:1
# is 295.866 x 118.26 um (5,479 sites by 438 rows). The final revision's 8% more logic
# then comes to about 52%. The die added 2.16 um all round. The rows now reach to
# 1.08 um from every die edge, 899 um2 more than that first core. The final's logic
# had grown to 55.2% of the first core at global route (run 2026-12-27-final-grt-a),
# over the 55% that the floorplan check allows, and with the rows extended at the
# north and south alone it still came to 54.9% (run 2026-12-27-core-b). The pins keep
# their places, since pins.tcl spreads them over the first core's width.
export DIE_AREA = 0 0 300.186 122.580
export CORE_AREA = 1.080 1.080 299.106 121.500
export FOOTPRINT_TCL = $(FLOW_SOURCE)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)/tapcell.tcl
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
# The placer packed clusters to 0.62 in the first pass, and the detailed route of
# run 2026-12-22-route-a did not converge on M2 and M3 there. Cells now take 43% of
# the free core at placement.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/scan_stitch.tcl

# Every repair_design of the flow fixes slews to 20% under the limit, because in run
# 2026-12-23-signoff-b extraction found 368.5 ps where the global route estimate had
# left at most 318 ps, 16% more.
export SLEW_MARGIN = 20

# clock tree
include $(FLOW_SOURCE)/clock.mk

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
include $(FLOW_SOURCE)/route.mk

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)/layer_rc.tcl
