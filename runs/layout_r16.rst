Layout r16: pipe A's flow table at the bottom (rejected)
=======================================================

Run r16 is r15 with pipe A's flow table moved from the top of its half (y 62.6
to 229.2 um) to the bottom (y 1.1 to 167.7 um), so that pipe B's lane-1 bus,
which r15 showed over the table's top, would cross logic above it. The
commands were those of r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup WNS, TNS at SS (ps)
     - +26.5, 0
     - +19.6, 0
   * - hold WNS (ps)
     - +3.1
     - +3.2
   * - utilization
     - 55%
     - 54% (37,044 um2)
   * - gcell edges over adjusted capacity
     - 423
     - 2,393, none over full capacity

The top of the table was clear, but the lane-0 bus of pipe B, whose pins and
clamps lie in the lowest 85 um, now crossed the table and lane 0's bank one
after the other. Of the 2,393 edges, 1,493 lie over the table (x 160 to 185
um), 959 of them in its lowest 60 um, and 645 over pipe A's lane-0 bank. A bus at
the pins' pitch (one net each 0.096 um) needs all of M6 over a macro, whose
adjusted capacity is 6 tracks in a 0.57 um gcell, so any such crossing
overflows once other nets join it. The flow table, 166.6 um high in a core of
228.7, always covers two of pipe B's three pin heights, and it went back to
the top, where pipe B's lowest bus passes under it.

The picture is ``lanes3/layout_r16.png``.
