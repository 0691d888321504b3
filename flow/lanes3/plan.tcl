proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# CORE
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_x0 [snap $core_x0 0.054]
set core_y0 [snap $core_y0 0.27]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# STRIPS AND CHANNELS
set west_strip 6.048
set north_channel 12.15
set clamp_width 8.1

# PIPE-B FENCE
set fence_x0 [expr {$core_x0 + $west_strip}]
set fence_y0 $core_y0
set fence_x1 [snap [expr {$core_x0 + ($core_width - $clamp_width) / 2.0}] 0.054]
set fence_y1 [snap [expr {$core_y1 - $north_channel}] 0.27]

# M7 BANDS
set band_start 12.48
set band_pitch [expr {390 * 0.064}]
set band_width [expr {130 * 0.064}]

# CLAMP COLUMN
set clamp_x0 $fence_x1
set clamp_x1 [expr {$fence_x1 + $clamp_width}]

# MACROS
# Columns are on a 0.432 um grid and rows on a 2.16 um grid. Three banks of 84 um
# do not stack in a half, so each half has two bank columns. Lanes 0 and 1 stand
# at the bottom and top of the east column with their output queues between them
# and the half's east edge. Lane 2 stands in the west column, level with the gap
# between the other two, its pins facing a lane strip, and its output queue
# fills that gap. The set-list table stands above lane 2's bank and the BIFT
# table below it, both with their pins on the bank's pin line. The gap is left
# to logic, because every bank's read and write data meet the table port and
# the memory test there, and over a macro only M6 runs east-west.
set queue_width 25.92
set lane_strip 18.0
set bank_gap 4.32
set row_channel 18.0

proc pipe_macros {pipe east top flow_x flow_y flow_orientation} {
  upvar core_y0 y0 queue_width queue_width lane_strip lane_strip bank_gap bank_gap
  set east_x [snap [expr {$east - $queue_width - 33.25}] 0.432]
  set bank_1_y [snap [expr {$top - 84.0}] 2.16]
  set gap_middle [expr {($y0 + 84.0 + $bank_1_y) / 2.0}]
  set west_x [snap [expr {$east_x - $lane_strip - 33.25}] 0.432]
  set bank_2_y [snap [expr {$gap_middle - 42.0}] 2.16]

  # The set-list table is rounded up, so that at least a bank gap lies under it.
  return [dict create \
    u_pipe_$pipe/u_flow [list $flow_x $flow_y $flow_orientation] \
    u_pipe_$pipe/g_lane_0 [list $east_x $y0 MY] \
    u_pipe_$pipe/g_lane_1 [list $east_x $bank_1_y MY] \
    u_pipe_$pipe/g_lane_2 [list $west_x $bank_2_y MY] \
    u_pipe_$pipe/u_walker [list [snap [expr {$west_x + 33.25 - 16.72}] 0.432] \
                             [snap [expr {$bank_2_y + 84.0 + $bank_gap + 2.159}] 2.16] MY] \
    u_pipe_$pipe/u_bift [list [snap [expr {$west_x + 33.25 - 8.36}] 0.432] \
                           [snap [expr {$bank_2_y - $bank_gap - 42.0}] 2.16] MY]]
}

# Pipe B's flow table stands at the fence's west side with its pins facing east.
# Pipe A's faces west, toward its descriptor link from the north channel, and
# backs onto lane 2's bank.
set flow_a_x [snap [expr {$fence_x1 + $row_channel}] 0.432]
set flow_a_y [snap [expr {$core_y1 - 166.6}] 2.16]
set macro_plan [dict merge \
  [pipe_macros b $fence_x1 $fence_y1 $fence_x0 $core_y0 MY] \
  [pipe_macros a $core_x1 $core_y1 $flow_a_x $flow_a_y R0]]
set bank_b_x [lindex [dict get $macro_plan u_pipe_b/g_lane_0] 0]
