Layout r13: set-list table out of the bank gap
==============================================

Run r13 is r12 with the set-list table of each pipe moved from the gap between
lanes 0 and 1 to the west column, above lane 2's bank, mirrored so that its
pins lie on the bank's pin line at the lane strip. The gap is left to logic:
the table port and memory test, where the three banks' data meet, and lane
2's output queue. The floorplan and placement were run again from the start,
with the same commands and netlist as r12.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - gcell edges over adjusted capacity
     - 3,369
     - 403
   * - setup WNS, TNS at SS (ps)
     - +34.6, 0
     - -40.3, -1,564
   * - hold WNS (ps)
     - +2.5
     - +4.3
   * - utilization
     - 53.2%
     - 53.0%

The congestion over pipe B's banks went (32 edges left under lane 0's bank at
the south edge). What remains lies over pipe A's lane-1 bank (x 250 to 300 um,
y 150 to 230 um, 270 edges), where pipe B's lane-1 copy bus crosses.

Timing lost 75 ps, all of it at ports. 140 copy outputs of pipe B miss, worst
``copy_b_data[1145]`` of lane 2 at -40.3 ps, within the bar by 1.7 ps::

   u_iso_b.g_data[1191].u_clamp.u_and/Y (AND2x2_ASAP7_75t_SL)    205.08
   rebuffer13462/Y (INVx2_ASAP7_75t_SL)   at (226.8, 138.8)     260.07
   rebuffer14825/Y (BUFx2_ASAP7_75t_SL)   at (290.5, 139.6)     323.93
   rebuffer13463/Y (INVx2_ASAP7_75t_SL)   at (298.1, 202.0)     397.29
   copy_b_data[1145] (out)                at (299.4, 112.9)     435.27   -40.27 (VIOLATED)

The last repeater was legalized 89 um from its pin: pipe A's logic now fills
the gap and the queue strip at the east edge (picture ``lanes3/layout_r13.png``),
so the crossing buffers of pipe B find no room near their pins. The walker to
the lanes lost 17 ps (+24.2 ps), with the set-list table farther from lane 0,
and ``desc_a_valid`` to pipe A's counters went to -25.7 ps.

The floorplan check failed on two points: the lowest pin group (pipe B, lane 0)
started at 0.40 um, below its bank at 1.10 um, and the top VSS bump row (see
r14). Run r14 closes the pin gaps to 0.8 um.
