source [file join [file dirname [info script]] cells.tcl]

note_cells

# SPARE FLOPS
# Left free through the tree, which stops on a kept flop, and kept from here on.
if {[info exists ::env(FLOW_SPARE_GROUPS)] && $::env(FLOW_SPARE_GROUPS) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
  keep_spare_flops
}
