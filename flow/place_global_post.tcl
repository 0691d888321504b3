# SCAN CHAINS
# Chains are stitched by location once the cells have their first places.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# A layout built from synthesis for metal fixes takes release 1.1's spare
# groups here, FLOW_SPARE_GROUPS of them.
if {[info exists ::env(FLOW_SPARE_GROUPS)] && $::env(FLOW_SPARE_GROUPS) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
  create_spares $::env(FLOW_SPARE_GROUPS) 1 $::env(RESULTS_DIR)/spare_groups.txt
}
