Layout r15: the derivative's netlist on r14's floorplan
=======================================================

Run r15 places the netlist of the derivative's RTL (new walker, which
registers the set-list word before the hand-off; 60,935 cells, 16,706
registers, 34,550 um2 with the SRAMs; 18 always-on, 17 pipe-B and one AHB scan
chain) on r14's floorplan, unchanged. Make's rule for the netlist would run
synthesis again, so the file was marked old::

   make -o build/synth_lanes3/smilax_bie.v layout-lanes3-floorplan layout-lanes3-place LAYOUT_THREADS=8

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (trial netlist)
     - r15
   * - instances
     - 76,379
     - 83,009, of them 12,123 taps and 12 SRAMs
   * - utilization
     - 53.0%
     - 55% (37,081 um2)
   * - setup WNS, TNS at SS (ps)
     - -51.0, -2,070
     - +26.5, 0
   * - failing endpoints
     - 171
     - 0
   * - hold WNS (ps)
     - +1.5
     - +3.1
   * - gcell edges over adjusted capacity
     - 159
     - 423, by 423 tracks, none over full capacity

Timing meets the bar with room. The worst port path is ``copy_b_data[304]``
at +28.0 ps. It reaches its clamp at 193 ps, as r14's worst did at 200 ps,
but then needs 174 ps to its pin where r14's needed 246::

   u_iso_b.g_data[350].u_clamp.u_and/Y (AND2x2_ASAP7_75t_SL)    193.39
   output1671/Y (BUFx2_ASAP7_75t_SL)                            251.41
   rebuffer15815/Y (BUFx2_ASAP7_75t_SL)                         328.36
   copy_b_data[304] (out)                                       367.03    27.97 (MET)

The copy ports therefore hang on where the crossing repeaters land, as r13
and r14 showed, and the congestion shows where the buses go. Of the 423 edges,
about 215 lie over the top of pipe A's flow table (x 160 to 200 um, y 160 to
230 um, capacity 6 where only M6 runs east-west). The nets there are repeater
chains, 84 of them leaving a pipe-B clamp and 231 between repeaters, at the
height of pipe B's lane-1 bank, although that lane's pins stand at 152.8 to
189.8 um. The clamps were
free to take any height in the column, and they followed their registers over
the lane-1 bank up to 216 um::

   clamps by height (um)   0-40  40-80  80-120  120-160  160-200  200-240
   clamps                   337    247     178       85      166      206

The buses then left the column at the clamps' heights, crossed pipe A's half
over its macros, and turned to their pins near the east edge, among pipe A's
own logic. That is the cause we take for r14's port misses as well: the
repeaters on the turn land where pipe A's cells leave room, up to 89 um off
the straight line in r13.

About 115 further edges lie under pipe B's lane-0 bank at the south edge, in
the 1.08 um ring below it (x 80 to 125 um), on nets of lane 0 whose output
rows were placed on both sides of the bank (276 of its output-row registers
west of it). The rest are scattered.

The picture is ``lanes3/layout_r15.png``.
