Runs
====

Runs r1 to r5 were taken up to the placed and repaired design (stage 3_6) with
``make layout``. Their timing is at the slow corner (SS) with ideal clocks and
placement wire estimates, hold at the fast corner (FF). From r6 on, a run goes
to GDS and its timing is sign-off's, on extracted parasitics, with TNS over the
failing endpoints. Overflow counts the gcell edges of a global route whose use
exceeds the capacity left after the platform's 25% layer adjustment; none
exceeded the full capacity. DRC counts the router's markers and the deck's in
judged rules. Area is that of the standard cells (taps, fillers and decaps left
out) and the SRAMs, with its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - outline (die, um)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (edges)
     - DRC
     - area (um2)
     - record
   * - r1
     - 39,615
     - 384.0 x 296.1
     - placed, repaired
     - -4.0
     - -4.0
     - +9.3
     - 144
     - not routed
     - 27,449 (24.5%)
     - ``layout_r1.rst``
   * - r2
     - 40,331
     - 263.4 x 203.0
     - placed, repaired
     - +11.2
     - 0
     - +4.8
     - 4,077
     - not routed
     - 27,639 (52.7%)
     - ``layout_r2.rst``
   * - r3
     - 40,742
     - 263.4 x 203.0
     - placed, repaired
     - +24.6
     - 0
     - +2.9
     - 136
     - not routed
     - 27,563 (52.5%)
     - ``layout_r3.rst``
   * - grid12
     - 40,742
     - 263.4 x 203.0
     - placed, repaired
     - +10.2
     - 0
     - +2.6
     - 131
     - not routed
     - 27,480 (52.4%)
     - ``grid_sizing.rst``
   * - grid24
     - 40,742
     - 263.4 x 203.0
     - placed, repaired
     - +10.5
     - 0
     - +3.0
     - 141
     - not routed
     - 27,576 (52.6%)
     - ``grid_sizing.rst``
   * - r4
     - 37,893
     - 263.4 x 203.0
     - placed, repaired
     - -20.9
     - -209.2
     - +2.8
     - 153
     - not routed
     - 27,173 (51.8%)
     - ``layout_r4.rst``
   * - r5
     - 39,110
     - 263.4 x 203.0
     - placed, repaired
     - +43.9
     - 0
     - +7.8
     - 74
     - not routed
     - 27,505 (52.5%)
     - ``layout_r5.rst``
   * - r6
     - 39,110
     - 263.4 x 203.0
     - GDS, sign-off
     - -7.5
     - -9.0
     - +8.2
     - 89
     - 0
     - 27,518 (52.4%)
     - ``layout_r6.rst``
   * - r7
     - 37,945
     - 263.4 x 203.0
     - GDS, signed off
     - +39.4
     - 0
     - +7.5
     - 79
     - 0
     - 27,499 (52.4%)
     - ``layout_r7.rst``
   * - r8
     - 38,517
     - 263.4 x 203.0
     - GDS, signed off
     - +46.0
     - 0
     - +10.1
     - 123
     - 0
     - 27,471 (52.4%)
     - ``layout_r8.rst``
   * - r9
     - 38,641
     - 263.4 x 203.0
     - ECO on r8 to GDS, signed off
     - +13.7
     - 0
     - +10.1
     - 435
     - 0
     - 27,650 (52.7%)
     - ``layout_r9.rst``
   * - r10
     - 38,879
     - 263.4 x 203.0
     - metal-only ECO on r9 to GDS, signed off
     - +13.2
     - 0
     - +8.0
     - none reported
     - 0
     - 27,650 (52.7%)
     - ``layout_r10.rst``
   * - r11
     - 39,690
     - 263.4 x 203.0
     - release 1.3's speed grade at 800 ps, from synthesis to GDS, signed off
     - +40.7
     - 0
     - +10.0
     - 148
     - 0
     - 27,795 (53.5%)
     - ``layout_r11.rst``
   * - r12
     - 54,869
     - 299.6 x 230.9
     - three-lane derivative, trial netlist, placed and repaired
     - +34.6
     - 0
     - +2.5
     - 3,369
     - not routed
     - 36,186 (53.2%)
     - ``layout_r12.rst``
   * - r13
     - 54,869
     - 299.6 x 230.9
     - three-lane derivative, trial netlist, placed and repaired
     - -40.3
     - -1,564
     - +4.3
     - 403
     - not routed
     - 36,050 (53.0%)
     - ``layout_r13.rst``
   * - r14
     - 54,869
     - 299.6 x 230.9
     - three-lane derivative, trial netlist, placed and repaired
     - -51.0
     - -2,070
     - +1.5
     - 159
     - not routed
     - 36,050 (53.0%)
     - ``layout_r14.rst``
   * - r15
     - 60,935
     - 299.6 x 230.9
     - three-lane derivative, placed and repaired, r14's floorplan
     - +26.5
     - 0
     - +3.1
     - 423
     - not routed
     - 37,411 (55%)
     - ``layout_r15.rst``
   * - r16
     - 60,935
     - 299.6 x 230.9
     - three-lane derivative, placed, pipe A's flow table at the bottom, rejected
     - +19.6
     - 0
     - +3.2
     - 2,393
     - not routed
     - about 36,700 (54%)
     - ``layout_r16.rst``
   * - r17
     - 60,935
     - 299.6 x 230.9
     - three-lane derivative, placed, each lane's clamps level with its pins
     - +37.2
     - 0
     - +7.8
     - 280
     - not routed
     - 37,048 (54%)
     - ``layout_r17.rst``
   * - r18
     - 60,935
     - 299.6 x 230.9
     - three-lane derivative, first full pass to GDS, repaired on sign-off's parasitics
     - +15.0
     - 0
     - +10.0
     - 297
     - 0 (router)
     - 37,333 (55%)
     - ``layout_r18.rst``
   * - r19
     - 60,935
     - 299.6 x 230.9
     - three-lane derivative, placed, lane 0's clamps spread, rejected
     - +36.3
     - 0
     - +7.2
     - 255
     - not routed
     - about 36,700 (54%)
     - ``layout_r19.rst``
   * - r20
     - 62,728
     - 299.6 x 230.9
     - three-lane derivative's first full pass on the frozen RTL, to GDS, signed off
     - +34.6
     - 0
     - +10.1
     - 350
     - 0
     - 37,315 (54.9%)
     - ``layout_r20.rst``
   * - r21
     - 62,728
     - 307.6 x 237.1
     - the derivative on its frozen outline, to GDS, repaired on sign-off's parasitics
     - +26.8
     - 0
     - +10.0
     - 256
     - 0
     - 37,359 (52.1%)
     - ``layout_r21.rst``
   * - r22
     - 27,790
     - 263.4 x 203.0
     - low-power part's first pass, to GDS, repaired on sign-off's parasitics
     - +2.4
     - 0
     - +10.0
     - not kept
     - 0
     - about 27,230 (51.9%)
     - ``layout_r26.rst``
   * - r23
     - 27,790
     - 263.4 x 203.0
     - r22 from the tree, pipe-B leaf buffers into the fence
     - -0.35
     - -0.35
     - not judged
     - not kept
     - 0
     - not judged
     - ``layout_r26.rst``
   * - r24
     - 27,790
     - 263.4 x 203.0
     - r22 from the tree, every pipe-B level moved; stopped after the repair
     - -73.8 (global route)
     - not judged
     - not judged
     - not kept
     - not judged
     - not judged
     - ``layout_r26.rst``
   * - r25
     - 27,790
     - 263.4 x 203.0
     - r22 from the tree, pipe-B buffers at the fence edge; stopped at global route
     - -42.4 (global route)
     - not judged
     - not judged
     - not kept
     - not judged
     - not judged
     - ``layout_r26.rst``
   * - r26
     - 27,790
     - 263.4 x 203.0
     - the same ahead of the tree stage's repair, to GDS, repaired, signed off
     - +23.9
     - 0
     - +9.3
     - 2,589
     - 0
     - about 27,230 (51.9%)
     - ``layout_r26.rst``

   * - r27
     - 39,583
     - 263.4 x 203.0
     - release 1.6's standard part, variant std, to GDS, repaired, signed off
     - +46.7
     - 0
     - +10.2
     - not kept
     - 0
     - about 27,600 (52.6%)
     - ``layout_r30.rst``
   * - r28
     - 38,372
     - 263.4 x 203.0
     - release 1.6's fast part at 800 ps, to GDS, repaired, signed off
     - +25.2
     - 0
     - +10.0
     - not kept
     - 0
     - about 27,550 (52.5%)
     - ``layout_r30.rst``
   * - r29
     - 62,319
     - 307.6 x 237.1
     - release 1.6's derivative, to GDS, repaired, signed off
     - +44.5
     - 0
     - +10.1
     - not kept
     - 0
     - 37,385 (52.1%)
     - ``layout_r30.rst``
   * - r30
     - 27,997
     - 263.4 x 203.0
     - release 1.6's low-power part, to GDS, repaired, signed off
     - +25.1
     - 0
     - +10.0
     - not kept
     - 0
     - about 26,920 (51.3%)
     - ``layout_r30.rst``

``layout_outline.rst`` derives the outline and describes the floorplan.
Run r9 is no new layout but the functional ECO of release 1.1 on r8's routed
database, and its overflow is that of the ECO's incremental global route. Run
r10 is the metal-only ECO of release 1.2 on r9's routed database, built from
r9's spare cells; its incremental global route reported no overflow.
``layout.png`` shows the placed design of r8, the start of both ECOs,
``layout_final.png`` and ``layout_routed.png`` the final layout of r10 without
and with its wires, ``layout_labelled.png`` its SRAMs, fence, clamp column and
pin groups, and ``ir_VDD.png``, ``ir_VDD_SW.png`` and ``ir_VSS.png`` its static
drop at 1.25 times peak power. ``spare_groups.csv`` lists r10's spare-cell
groups by place, with the kinds that each group used and those still free.
Run r11 is release 1.3's fast part, a new layout at 800 ps (its WNS and hold
are at 800 ps, the others' at 840 ps), and its area share is sign-off's;
``fast/`` holds its pictures (``layout_final.png``, ``layout_routed.png``, the
drop maps at 1.25 times peak with every current 1.05 times for the faster
clock) and its spare table. ``signoff.csv`` holds the figures of the last whole
sign-off run of each configuration, ``smilax_bie`` for release 1.0 (r8),
``smilax_bie_eco`` for release 1.1 (r9), ``smilax_bie_metal`` for release 1.2
(r10) and ``smilax_bie_fast`` for release 1.3 (r11). ``release_1.0.rst`` to
``release_1.3.rst`` record the release builds of r8 to r11 from a fresh clone
and their ``--release`` sign-off runs.
Runs r12 to r14 are placed trials of the three-lane derivative (variant
``lanes3``) on a trial netlist, release 1.2's RTL at three lanes with the old
walker, and r15 to r19 use the derivative's own netlist. Timing of a placed run
is at SS with ideal clocks, like r1 to r5; r18's is sign-off's extraction of
the routed layout read by the flow's repair, and its DRC count is the
router's, with sign-off's DRC in its record. ``lanes3/`` holds their pictures.
Run r21 is the derivative of release 1.4 on its frozen outline: its WNS and
hold are sign-off's ``slack`` check on the final layout, its DRC count the
router's after the repair, and its area that of the target check.
``lanes3/layout_labelled.png`` shows its SRAMs, fence, clamp column and
regions and pin groups, ``lanes3/spare_groups.csv`` its spare groups, and
``lanes3/ir_*.png`` its drop maps.
Runs r22 to r26 are release 1.5's low-power part (variant ``lp``) in r10's
outline: WNS and hold are sign-off's on the final layout where it was judged,
else the flow's estimate at global route as marked, and area is the target check's utilization times the core. r23 to r26 share
r22's placement; the overflow of r22 to r25 was not kept. ``lp/`` holds r26's pictures, drop maps, spare table and power by class
and unit, beside r10's power by class.
``release_1.5.rst`` records release 1.5's build from a fresh clone and its
``--release`` run.
Runs r27 to r30 are release 1.6's four parts, each from its own synthesis of
the mended RTL: WNS and hold are sign-off's on the final layout (r28's at
800 ps), DRC the router's after the repair, and area the target check's
utilization times the core. ``std/`` holds r27's pictures, labelled picture,
drop maps and spare table; ``fast/``, ``lanes3/`` and ``lp/`` now hold those of
r28, r29 and r30 (the pictures of r11, r21 and r26 are in the history of those
folders). ``signoff.csv`` rows ``smilax_bie_std``, ``smilax_bie_fast``,
``smilax_bie_lanes3`` and ``smilax_bie_lp`` are those of r27 to r30.

