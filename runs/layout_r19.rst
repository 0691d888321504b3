Layout r19: lane 0's clamps over two groups (rejected)
======================================================

Run r19 is r18 with the region of pipe B's lane-0 clamps stretched from its
own pin group (0.3 to 39.4 um) to the top of pipe A's lane-0 group above it
(77.3 um). The aim was to let the lane-0 bus cross pipe A's lane-0 bank at
half the pins' density and leave room on M6 for pipe A's own lane-0 nets,
which gathered most of r18's remaining edges. Only floorplan and placement
were run, with r15's commands.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - instances
     - 82,306
     - 81,897
   * - setup WNS, TNS at SS (ps)
     - +37.2, 0
     - +36.3, 0
   * - worst copy output of pipe B (ps)
     - +52.7
     - +45.0
   * - hold WNS (ps)
     - +7.8
     - +7.2
   * - gcell edges over adjusted capacity
     - 280
     - 255, none over full capacity
   * - of them at x 200 to 300 um, y 0 to 100 um
     - 237
     - 241

The edges over the bank moved to pipe A's queue strip east of it (x 260 to
280 um, y 40 to 100 um), where the bus now turns down to its pins among pipe
A's lane-0 output queues. The total fell only by the 15 edges under pipe B's
lane-0 bank, about as much as placement moves between runs, and the copy
outputs lost 8 ps. The change was taken back, and r18's placement was made
again from the same files (its database compared equal byte for byte) before
the results were kept.

The picture is ``lanes3/layout_r19.png``.
