# The three-lane derivative takes the shared settings and hooks, with its own
# outline, SRAM places, pins, fence and power grid.
LANES3_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LANES3_DIR)/../config.mk

# FLOORPLAN
# The RTL freeze's outline: 52% of 37,314.7 um2 of cells and SRAMs measured on
# layout r20, 1.30:1, with a 1.08 um ring, on the 0.054 um site and 0.27 um row grid.
export DIE_AREA = 0 0 307.638 237.06
export CORE_AREA = 1.08 1.08 306.558 235.98
export PRE_FLOORPLAN_TCL = $(LANES3_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(LANES3_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANES3_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LANES3_DIR)/macros.tcl
export PDN_TCL = $(LANES3_DIR)/pdn.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(LANES3_DIR)/cts_pre.tcl

# REPAIR ON SIGN-OFF'S PARASITICS
# Setup is repaired up to 35 ps here, not only where it misses. With no margin,
# layout r21 left pipe A's descriptor input at +5.2 ps behind hold buffers
# that the tree stage put at the register for the handle bits, which keep
# 73 ps of hold at FF by our own timer.
export ECO_SETUP_MARGIN = 35
