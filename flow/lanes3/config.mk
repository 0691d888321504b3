# The three-lane derivative takes the shared settings and hooks, with its own
# outline, SRAM places, pins, fence and power grid.
LANES3_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LANES3_DIR)/../config.mk

# FLOORPLAN
export DIE_AREA = 0 0 299.592 230.85
export CORE_AREA = 1.08 1.08 298.512 229.77
export PRE_FLOORPLAN_TCL = $(LANES3_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(LANES3_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANES3_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LANES3_DIR)/macros.tcl
export PDN_TCL = $(LANES3_DIR)/pdn.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(LANES3_DIR)/cts_pre.tcl
