Layout r17: each lane's clamps level with its pins
==================================================

Run r17 is r15 (flow table back at the top) with the clamp column divided by
lane. The 385 clamps of each copy lane of pipe B (384 data bits and valid) go
to a region of their own in the column, from 1.08 um below the lane's lowest
pin to 1.08 um above its highest, found from the placed pins. The other 65
cells of the column (the descriptor and table clamps and pipe B's clock gate)
keep the whole column. A bus then leaves the column level with its pins and
turns, where it must, inside pipe B's fence, whose routing it shares with
nothing of pipe A. The commands were those of r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - instances
     - 83,009
     - 82,306, of them 12,123 taps and 12 SRAMs
   * - utilization
     - 55%
     - 54% (37,048 um2)
   * - setup WNS, TNS at SS (ps)
     - +26.5, 0
     - +37.2, 0
   * - worst copy output of pipe B (ps)
     - +28.0
     - +52.7
   * - hold WNS (ps)
     - +3.1
     - +7.8
   * - gcell edges over adjusted capacity
     - 423
     - 280, none over full capacity

The repeaters now stand on the straight line from clamp to pin. Lane 2's
worst bit crosses pipe A's flow table and lane-2 bank in one 70 um step at the
clamp's height, and lane 0's worst runs along the south edge with a repeater
about every 48 um::

   u_iso_b.g_data[913].u_clamp.u_and/Y (AND2x2_ASAP7_75t_L)    194.6   at (153.5, 80.7)
   rebuffer6055/Y (BUFx2_ASAP7_75t_SL)                          261.0   at (223.9, 80.7)
   output2261/Y (HB1xp67_ASAP7_75t_SL)                          341.9   at (298.2, 86.7)
   copy_b_data[867] (out)                                       342.3   slack 52.7

   u_iso_b.g_data[232].u_clamp.u_and/Y (AND2x2_ASAP7_75t_SL)   197.9   at (153.5, 22.4)
   output1543/Y (BUFx2_ASAP7_75t_SL)                            244.5   at (179.2, 3.8)
   rebuffer15144/Y (INVx2_ASAP7_75t_SL)                         287.0   at (227.4, 3.5)
   rebuffer15145/Y (INVx2_ASAP7_75t_SL)                         329.8   at (274.7, 3.8)
   copy_b_data[186] (out)                                       342.3   slack 52.7

The copy outputs gained 25 ps, more than the 11 ps that placement moves
between runs, and no port is within 40 ps of the bar. The worst path is now
pipe A's event counter (+37.2 ps).

The edges over the flow table's top went (none left at x 160 to 205 um above
150 um), and those under pipe B's lane-0 bank fell from about 115 to 15. What
remains lies around pipe A's lane-0 bank (237 edges at x 200 to 300 um, y 0
to 100 um, most at capacity 6). There pipe B's lane-0 bus crosses the bank at
the pins' pitch, which fills M6, and pipe A's own lane-0 nets cross the same
bank between its lane strip and its output queues. Every usage is within the
full capacity.

The clamps of a lane must be in one group with the rest of the column from
the tree on, because the later stages keep that group as it is and accept it
as the always-on end of a pipe-B net; ``flow/lanes3/cts_pre.tcl`` moves them
back before the tree is built (r18).

The picture is ``lanes3/layout_r17.png``.
