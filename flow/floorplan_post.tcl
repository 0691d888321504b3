source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] domain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
if {[info exists ::env(FLOW_CLOCK_GATES)] && $::env(FLOW_CLOCK_GATES) eq "1"} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  connect_gate_test_enables
}

# CLAMP COLUMN
# The clamps and the pipe-B clock gate stay on VDD, just east of the fence.
set clamp_region [odb::dbRegion_create $block CLAMPS]
odb::dbBox_create $clamp_region [expr {round($clamp_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($clamp_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
set clamp_group [odb::dbGroup_create $clamp_region CLAMPS]
foreach inst [$block getInsts] {
  if {[regexp {^\\?(u_iso_b|u_power[./]u_clock_gate)[./]} [$inst getName]]} {
    $clamp_group addInst $inst
  }
}
utl::info FLW 912 "[llength [$clamp_group getInsts]] cells in the clamp column"

# PIPE-B FENCE
assign_pipe_b

# M7 BANDS
set m7 [[ord::get_db_tech] findLayer M7]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
for {set x [expr {$die_x0 + $band_start}]} {$x + $band_width <= $die_x1} {set x [expr {$x + $band_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [expr {round($die_y0 * $dbu)}] \
    [expr {round(($x + $band_width) * $dbu)}] [expr {round($die_y1 * $dbu)}]
}
