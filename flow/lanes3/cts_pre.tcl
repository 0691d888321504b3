source [file join [file dirname [info script]] .. cts_pre.tcl]

# LANE CLAMPS
# The lane groups only steer placement. From the tree on, every clamp is in the
# one clamp group again, which the later stages keep as it is and accept as
# the always-on end of a pipe-B net.
set block [ord::get_db_block]
set clamp_group [$block findGroup CLAMPS]
set moved 0
foreach lane {0 1 2} {
  set group [$block findGroup CLAMPS_$lane]
  if {$group eq "NULL"} {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    $clamp_group addInst $inst
    incr moved
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
utl::info FLW 917 "$moved lane clamps back in the clamp group"
