source [file join [file dirname [info script]] plan.tcl]

# Each SRAM is found by its master and its place in the hierarchy, whatever
# separator the netlist writer used.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {(u_pipe_[ab])[./](u_flow|u_walker|u_bift|g_lane\[(\d)\])} $name -> pipe unit lane]} {
    utl::error FLW 901 "SRAM [$inst getName] has no place in the plan"
  }
  if {$lane ne ""} {
    set unit g_lane_$lane
  }
  lassign [dict get $macro_plan $pipe/$unit] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
