Layout r21: the derivative on its frozen outline
================================================

Run r21 lays out the derivative's frozen RTL (commit 985337e) on the outline
of its RTL freeze, 307.638 x 237.060 um, which the locked die-area goal now
holds (71,450 to 74,400 um2). r20 stood on the trial outline of 299.592 x
230.850 um, 5.4% smaller, and fails that goal. The floorplan script is r20's:
the fence, bank columns, lane strips, clamp regions, M7 bands and bumps are
derived from the new ``DIE_AREA`` and ``CORE_AREA``. New in r21 are 72 spare
groups asked of the flow, as release 1.3 places them, and two changes to the
repair on sign-off's parasitics (plan, section Closure of the derivative). It
was built with the steps of ``make lanes3-pass`` on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - r20 (trial outline)
     - r21
   * - floorplan
     - 1,219 clamps, 65 free and 385 a lane
     - the same; 71 spare groups placed (39 always-on, 32 pipe B), 710 cells
   * - placed and repaired (3_6), ideal clocks, OCV, uncertainty
     - WNS -0.17 ps (bar -42 ps)
     - WNS +15.4 ps, none short; 51.6% of the core
   * - tree (4_1)
     - 1,915 buffers, 903 hold buffers
     - 1,204 buffers, 895 hold buffers
   * - global route (5_1)
     - 1,293,158 um; 350 gcell edges over the reserve, none over capacity
     - 1,336,314 um; 256 over the reserve, none over capacity; worst -1.8 ps,
       two endpoints short (``desc_a_valid`` and ``copy_a_ready[2]`` into pipe A)
   * - detailed route (5_2)
     - 1,114,971 um, 0 violations
     - 1,157,686 um, 1 violation left
   * - final report (6), before the repair
     - +17.6 ps
     - -2.7 ps

The violation left by the detailed route is a corner-spacing fault on M4
between the wire of ``copy_a_data[299]``, whose pin is on M6, and the M4 pin
of ``copy_a_data[300]`` on the east edge::

  violation type: Corner Spacing
  srcs: net:copy_a_data[299] net:copy_a_data[300]
  bbox = (307.2970, 74.6640) - (307.3330, 74.6880) on Layer M4

The pins move with the outline, and this pair now falls so that the router
could not clear it. The repair stage now routes again every net named in the
detailed route's report, with its own nets, and the pair routed clean.

Repair on sign-off's parasitics
-------------------------------

Sign-off's extraction of the routed layout put the worst setup path at
-7.9 ps in the repair's own timing. Three repairs were run on the same routed
layout and extraction, and each was judged by sign-off's ``slack`` check:

.. list-table::
   :header-rows: 1

   * - setup margin of the repair
     - cells resized
     - hold buffers
     - nets routed again
     - sign-off setup at SS
     - worst path
   * - 0 ps (the releases')
     - 4
     - 43
     - 99
     - +5.2 ps
     - ``desc_a_valid`` to ``u_pipe_a.u_desc.out_desc[8]``
   * - 20 ps
     - 23
     - 43
     - 144
     - +19.5 ps
     - ``copy_a_ready[1]`` to lane 1's ``output_read[15]``
   * - 35 ps (kept)
     - 69
     - 43
     - 221
     - +26.8 ps
     - ``copy_a_ready[2]`` to pipe A's ``u_counters.events[9]``

With the margin of 0 the worst path ran through four hold buffers (61 ps) in
front of the descriptor register. They were put there by the tree stage for
the handle bits, which share that register input, and by our own timer
(sign-off's FF extraction, 5% derate) the handle bits keep 73 ps of hold at
FF, so the buffers cost setup for nothing. The repair does not remove them,
but with a margin it resizes the gates ahead of them. Hold stayed at +24.2,
+15.4 and +10.0 ps at SS, TT and FF in all three, the last the flow's own
margin. A margin of 35 ps is kept; the repair reached 21.7 ps in its own
timing, so a larger margin would buy little. Each repair routed clean (0
violations in ``7_eco_drc.rpt``).
