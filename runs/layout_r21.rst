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

Sign-off
--------

The whole sign-off ran on r21 in every mode in the working build at commit
bae0948 (``signoff run signoff/smilax_bie_lanes3.toml``, without
``--record``). Every check passed but ``record``, which compares with the rows
in ``runs/signoff.csv``, still r20's::

   PASS  rebuilt      4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        96 of 96 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           3 of 3 items passed
   PASS  clocks       32 of 32 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       15 of 18 items passed
           fail core_area_um2: 71757, recorded as 68020 (within 1.36e+03)
           fail die_area_um2: 72929, recorded as 69161 (within 1.38e+03)
           fail wire_length_um: 1.1577e+06, recorded as 1.1151e+06 (within 2.23e+04)
   SIGNOFF FAIL smilax_bie_lanes3 (not signed off): 29 passed; failed: record

   pass die_area_um2/min 72929 (at least 71450)
   pass drop/VDD 1.3467 % (at most 2.4), 9.43 mV at clkbuf_leaf_354_clk (302.292, 220.59)
   pass drop/VSS 1.4134 % (at most 2.4), 9.89 mV at rebuffer13007 (282.636, 225.18)
   pass all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The release build renews those rows with ``--record`` (``release_1.4.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - setup slack, every mode, SS
     - +34.6 ps
     - +26.8 ps
   * - hold slack at SS, TT, FF
     - +26.8, +15.5, +10.1 ps
     - +24.2, +15.4, +10.0 ps
   * - port skew, clock slew
     - 16.2 ps at FF, 26.6 ps at TT
     - 19.9 ps at FF, 26.7 ps at TT
   * - drop at the workload, VDD, VDD_SW, VSS
     - 1.26%, 1.14%, 1.50%
     - 1.35%, 1.23%, 1.41%
   * - power at TT
     - 177.2 mW
     - 176.9 mW, of it 133.0 mW in the SRAMs
   * - die, core
     - 69,161 um2, 68,020 um2
     - 72,929 um2, 71,757 um2
   * - wire
     - 1,115,060 um
     - 1,157,701 um

Own checks
----------

- Target check (``make check-targets LAYOUT_VARIANT=lanes3``): passed, with
  utilization 52.1%, SLVT 11.5% of 75,871 cells, outline 1.298:1, bumps (12
  VDD, 12 VDD_SW, 25 VSS), 12 M7 bands with 32.5% of the tracks and no wire of
  ours in them, 1,219 clamps, the pipe-B region and the added cells.
- Spare groups (``make spare-groups``): 71 groups, 39 always-on and 32 in pipe
  B, 710 cells, every group complete, none used (``lanes3/spare_groups.csv``).
- Drop maps at 1.25 times the workload's peak with twelve SRAMs (``make
  ir-maps``): 1.68% on VDD, 1.53% on VDD_SW and 1.77% on VSS, against 3%.
- Netlist runs (``make netsim``): the lists step first stopped on r21, because
  the stitch had put the sequencer's state bit 1 on chain ``scan_ao[0]`` and
  bits 0 and 2 on ``scan_ao[15]``, and the bench loaded them from one chain.
  The lists now give each bit's chain, and the derivative's shift run loads
  each bit from its own chain's stream: 8 of 8 codes loaded, 525 shifts, no
  unknown edge. The functional, power-on, reset and memory-test runs passed
  (``BIST_STATUS 0000000f after the last test``), and the scan shift passed
  through all 36 chains (``scan_shift: 36 passed, 0 failed``), all in the
  working build at bae0948.
