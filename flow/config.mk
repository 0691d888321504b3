export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = smilax_bie
export DESIGN_NICKNAME = smilax_bie
export PLATFORM = asap7

# LIBRARIES AND CORNERS
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAMS = fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's own settings, so it is overridden
# whole. DFFHQx4 has no scan twin. The low-power part frees the clock gates
# (FLOW_CLOCK_GATES = 1).
FLOW_GATE_CELLS = $(if $(filter 1,$(FLOW_CLOCK_GATES)),,ICG* )
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* $(FLOW_GATE_CELLS)DFFHQx4*

# FLOORPLAN
export DIE_AREA = 0 0 263.358 203.04
export CORE_AREA = 1.08 1.08 262.278 201.96
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/place_global_post.tcl
export POST_RESIZE_TCL = $(LAYOUT_DIR)/place_resize_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_DIR)/place_repair_post.tcl
export TNS_END_PERCENT = 100

# REPAIR AFTER PLACEMENT
# Stages from the clock tree on repair against flow.sdc, which leaves the test
# pins free. Hold into the SRAMs takes about 50 ps at every corner.
export REPAIR_SDC_FILE = $(abspath $(LAYOUT_DIR)/../constraints/flow.sdc)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_post.tcl

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/route_pre.tcl

# LATER STAGES
# Cells added after placement get their supply by location.
export POST_FILLCELL_TCL = $(LAYOUT_DIR)/fill_post.tcl
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report_post.tcl
