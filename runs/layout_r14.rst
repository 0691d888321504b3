Layout r14: copy pin groups within their banks
==============================================

Run r14 is r13 with the six copy pin groups 0.8 um apart in place of 1 um, so
that the lowest group (pipe B, lane 0, now 1.38 to 38.34 um) lies within its
bank's height. The floorplan and placement were run again from the start with
the commands of r12; the picture is ``lanes3/layout_r14.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - instances
     - 76,217
     - 76,379, of them 12,123 taps and 12 SRAMs
   * - utilization
     - 53.0%
     - 53.0%
   * - setup WNS, TNS at SS (ps)
     - -40.3, -1,564
     - -51.0, -2,070
   * - failing endpoints
     - 146
     - 171
   * - hold WNS (ps)
     - +4.3
     - +1.5
   * - gcell edges over adjusted capacity
     - 403
     - 159, by 159 tracks, none over full capacity

The pins moved by at most 0.8 um, yet WNS moved by 11 ps: the copy outputs of
pipe B change with where repair and legalization put their repeaters. 165 of
them miss, the worst by 51 ps, with eight repeaters, all SLVT, on a path of
about 190 um from lane 1's output queue to its pin::

   u_pipe_b.g_lane[1].u_lane.output_read[18]$_SDFFE_PP1P_/QN   47.15
   u_iso_b.g_data[658].u_clamp.u_and/Y (AND2x4_ASAP7_75t_SL)   200.08
   rebuffer14416/Y (INVx3_ASAP7_75t_SL)                         398.61
   copy_b_data[612] (out)                                       445.96   -50.96 (VIOLATED)

The other misses are pipe A's descriptor valid into its counters and
descriptor logic (-34.2 and -16.9 ps) and ``copy_b_valid[1]`` (-22.5 ps). The
walker into the lanes holds at +12.7 ps, 2,607 endpoints within 100 ps.
Placement is outside the bar of -42 ps, so the tree and routing were not
started. The candidates for the next floorplan are corridors for pipe B's copy buses through pipe
A's half, pipe A's flow table at the bottom of its half, and a region for pipe
A's descriptor logic.

The floorplan check (``make layout-check LAYOUT_VARIANT=lanes3``) now fails on
one point only::

   FAIL VSS bump rows 43.69 um apart at 211.31

It measures the top VSS row from the M9 pieces under the bumps, and a bump on
the fence's north edge reads low. Neither that nor the drop of the new grid was
examined.
