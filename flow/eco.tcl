source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] domain.tcl]
source [file join [file dirname [info script]] cells.tcl]
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Each corner takes the parasitics that sign-off extracted from the final layout.
foreach {corner file} $::env(ECO_PARASITICS) {
  read_spef -corner $corner $file
}

# CONSTRAINTS WITH THE ROUTED TREE
# The saved constraints keep the port budgets of the tree stage. Sourced again,
# they count from the routed tree's mean arrival, as sign-off does; the stale
# budgets had shown one scan input's hold 3.7 ps better than sign-off.
set ::clock_tree_built 1
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
source $::env(REPAIR_SDC_FILE)
unset_case_analysis [lindex [clamp_register 1] 1]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ROUTER VIOLATIONS
# Nets that the detailed route left in a violation are routed again with the
# repair's own nets.
set violation_nets [dict create]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $route_report]} {
  set channel [open $route_report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 993 "eco: net $name of $route_report is not in the layout"
      }
      dict set violation_nets $net 1
    }
  }
  close $channel
  utl::info FLW 994 "eco: [dict size $violation_nets] nets in the detailed route's violations"
}

# Hold is brought back to the flow's own margin on the few paths that routing
# took below it, and setup is repaired only where it misses. Padding the ends
# that already meet the margin took 856 buffers for 23 ends in a first trial.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin && [dict size $violation_nets] == 0} {
  utl::info FLW 970 "eco: no setup violation and no hold slack under $hold_margin ps, the layout stays as it is"
  exit
}

# CELLS BEFORE THE REPAIR
remove_fillers
note_cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# FROZEN CELLS
# After a functional ECO the start's cells stay as they are, so that only the
# ECO's own cells are sized and its nets buffered, and no start cell moves.
set frozen {}
if {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS) ne ""} {
  set channel [open $::env(ECO_KEEP_CELLS)]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend frozen $inst
    }
  }
  close $channel
  utl::info FLW 973 "eco: [llength $frozen] cells of the start kept as they are"
}

# REPAIR
keep_clamps
global_route -start_incremental
buffer_bare_ports
repair_design_helper
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}

# Where setup still misses, the start's cells may take another size or threshold
# of the same footprint in place, locked so that none moves.
if {[llength $frozen] > 0 && [worst_slack -max] < 0} {
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_cell_moves -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -verbose
}

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
assign_pipe_b
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $frozen {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
connect_supplies

# WIRES OF CHANGED NETS
# Every net at a new, resized or moved cell is routed again from its guides.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
}
foreach net [dict keys $violation_nets] {
  dict set changed $net 1
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "eco: [dict size $changed] nets routed again"
global_route -end_incremental
if {[dict size $changed] == 0} {
  utl::info FLW 972 "eco: the repair changed nothing, the layout stays as it is"
  exit
}
count_new_cells eco

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
connect_supplies
connect_ground
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
