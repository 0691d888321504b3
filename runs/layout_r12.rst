Layout r12: three-lane derivative, first placed trial
=====================================================

Run r12 is the first layout of the three-lane derivative (release 1.2's
function at three lanes a pipe, twelve SRAMs) in its own flow variant
``lanes3``, on the trial netlist ``build/synth_lanes3_trial/smilax_bie.v``
(54,869 cells, 15,105 registers, 33,582.2 um2 with the SRAMs; release 1.2's RTL
at three lanes with the old walker). It was taken to the placed and repaired
design (stage 3_6) on 8 threads::

   make layout-lanes3-floorplan layout-lanes3-place \
     LAYOUT_LANES3_NETLIST=build/synth_lanes3_trial/smilax_bie.v LAYOUT_THREADS=8

The floorplan, outline and pins are derived in the plan (Smilax-BIE plan, section Floorplan of the derivative):
a die of 299.592 x 230.850 um with a 1.08 um ring, two bank columns in each
half, lanes 0 and 1 in the east column, lane 2 in the west column level with
the gap between them, and the set-list table at the west end of that gap,
pins facing the lane strip. The floorplan stages took 20 s and placement with
its report 84 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances
     - 77,131, of them 12,109 taps and 12 SRAMs
   * - utilization (cells and SRAMs over the core)
     - 53.2%
   * - scan flops, chains
     - 15,094; 17 always-on, 16 pipe-B and 1 AHB chain, at most 455 flops
   * - setup WNS, TNS at SS
     - +34.6 ps, 0
   * - hold WNS
     - +2.5 ps
   * - gcell edges over adjusted capacity
     - 3,369, by 3,375 tracks, none over full capacity

Timing meets the bar of -42 ps with room. The worst path is pipe B's table
port (register word to the read response, +34.6 ps), then the walker's
set-list data into lane 0's entry count (+41.4 ps, 2,283 endpoints of that
class within 100 ps) and pipe B's copy outputs (+47.7 ps)::

   u_pipe_b.u_table.rsp_rdata[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  783.11  748.46   34.64 (MET)
   u_pipe_a.g_lane[0].u_lane.entry_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  782.20  740.84   41.37 (MET)
   copy_b_data[533] (output)             395.00  347.27   47.73 (MET)

The global route was not clean. Every violation was horizontal, and 1,517 of
them lay over SRAMs, where only M6 runs east-west (capacity 6 a gcell). The
worst block was pipe B's east bank column around the set-list table (x 85 to
120 um, y 0 to 135 um, up to 36 edges in a 5 um square)::

   violation type: Horizontal congestion
   comment: capacity:6 usage:8 congestion:2

The nets there are those of the banks: of the 556 congested nets over the
set-list table, 248, 208 and 149 connect to the banks of lanes 2, 1 and 0 of
pipe B. Each bank's read
and write data run to the table port and the memory test as well as to its
lane, and with the set-list table in the gap every such net from lane 2, and
from lanes 0 and 1 to the lane strip, crossed a macro. Run r13 takes the
set-list table out of the gap.

The picture is ``lanes3/layout_r12.png``.
