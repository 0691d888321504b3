source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. domain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_swap.tcl]

# CLAMP COLUMN
# The clamps and the pipe-B clock gate stay on VDD, just east of the fence.
set clamp_region [odb::dbRegion_create $block CLAMPS]
odb::dbBox_create $clamp_region [expr {round($clamp_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($clamp_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
set clamp_group [odb::dbGroup_create $clamp_region CLAMPS]

# A copy lane's clamps stand level with its pins, so that its bus leaves the
# column straight for the east edge and turns inside pipe B. Left free, the
# lane-1 clamps spread up to the bank's top, and the bus then crossed pipe A's
# flow table as high as 230 um, where only M6 runs east-west.
set lane_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^copy_b_(data|valid)\[(\d+)\]$} [$bterm getName] -> field index]} {
    set lane [expr {$field eq "data" ? $index / 384 : $index}]
    dict set lane_ports [$bterm getNet] $lane
    dict lappend lane_heights $lane [lindex [$bterm getFirstPinLocation] 2]
  }
}
set lane_groups {}
foreach lane {0 1 2} {
  set heights [lsort -integer [dict get $lane_heights $lane]]
  set lane_region [odb::dbRegion_create $block CLAMPS_$lane]
  odb::dbBox_create $lane_region [expr {round($clamp_x0 * $dbu)}] \
    [expr {max(round($core_y0 * $dbu), [lindex $heights 0] - round(1.08 * $dbu))}] \
    [expr {round($clamp_x1 * $dbu)}] [expr {min(round($fence_y1 * $dbu), [lindex $heights end] + round(1.08 * $dbu))}]
  lappend lane_groups [odb::dbGroup_create $lane_region CLAMPS_$lane]
}

foreach inst [$block getInsts] {
  if {![regexp {^\\?(u_iso_b|u_power[./]u_clock_gate)[./]} [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [dict exists $lane_ports [$output getNet]]} {
    [lindex $lane_groups [dict get $lane_ports [$output getNet]]] addInst $inst
  } else {
    $clamp_group addInst $inst
  }
}
set counts [list [llength [$clamp_group getInsts]]]
foreach group $lane_groups {
  lappend counts [llength [$group getInsts]]
}
utl::info FLW 912 "clamp column: [join $counts {, }] cells free and at the pins of lanes 0, 1 and 2"

# PIPE-B FENCE
assign_pipe_b

# M7 BANDS
set m7 [[ord::get_db_tech] findLayer M7]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
for {set x [expr {$die_x0 + $band_start}]} {$x + $band_width <= $die_x1} {set x [expr {$x + $band_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [expr {round($die_y0 * $dbu)}] \
    [expr {round(($x + $band_width) * $dbu)}] [expr {round($die_y1 * $dbu)}]
}
