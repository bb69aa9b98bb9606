# Clock tree settings, included by config.mk

# Our own hooks place the root buffer and take the SRAM clock pins off before the tree, and
# hang the SRAMs on it, source the constraints again and repair after it.
export PRE_CTS_TCL = $(FLOW_SOURCE)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BAUSKA_SDC = $(PROJECT_HOME)/constraints/bauska.sdc

# LVT BUFx12 throughout keeps the insertion delay short and the clock-pin slew low.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold is repaired at the fast corner with 10 ps to spare for the gap between the
# flow's parasitics and those of sign-off.
export HOLD_SLACK_MARGIN = 10
