Layouts r27 to r30: the four parts with the bridge and table-port mend
======================================================================

Runs r27 to r30 lay out release 1.6: each part from its own synthesis of the
mended RTL (``eco/bridge_table_port.patch`` after release 1.2's patches), with
the narrowed crossing exceptions and the layout's hold repair of ``scan_en``.
The standard part (r27, variant ``std``) takes the fast part's flow at 840 ps
on release 1.0's floorplan and pins; the fast part (r28), the derivative (r29)
and the low-power part (r30) take their own flows unchanged. Each was built
once, by ``make std-pass``, ``make fast-pass``, ``make lanes3-pass`` and
``make lp-pass`` at commit 2178a07's flow (the same build inputs as commit
04f3882), and none needed a second run. Smilax-BIE plan, section Release 1.6,
gives the reasons; this record gives the figures.

.. list-table::
   :header-rows: 1

   * - stage
     - r27 standard
     - r28 fast (800 ps)
     - r29 derivative
     - r30 low-power
   * - synthesis, cells
     - 39,583 (39,573 cells and 10 SRAMs)
     - 38,372
     - 62,319
     - 27,997 (168 inferred register gates)
   * - placed and repaired (3_6), ideal clocks, our endpoint classes
     - -45.0 ps, 122 endpoints short (``copy_b_data``)
     - +18.6 ps, none short
     - -70.8 ps, 184 short (``copy_b_data``)
     - -22.3 ps, 39 short (``copy_b_data``)
   * - global route (5_1), the flow's estimate
     - +29.9 ps, none short
     - +0.5 ps, none short
     - +23.5 ps, none short
     - +7.0 ps, none short
   * - repair on sign-off's parasitics (7_eco)
     - 12 hold buffers, 24 nets routed again, 0 router violations
     - 28 hold buffers, 56 nets
     - 21 hold buffers, 50 nets
     - 11 hold buffers, 27 nets
   * - sign-off setup at SS, every mode
     - +46.7 ps (``copy_a_ready[1]`` to a lane's read pointer)
     - +25.2 ps (``desc_a_valid`` to the descriptor register)
     - +44.5 ps
     - +25.1 ps
   * - sign-off hold at SS, TT, FF
     - +27.8, +17.0, +10.2 ps
     - +25.9, +15.1, +10.0 ps
     - +26.4, +15.5, +10.1 ps
     - +18.8, +16.0, +10.0 ps
   * - ``scan_en`` into ``hclk`` in shift, 114 endpoints (``make layout-scan-enable``)
     - hold +606.6 ps SS, +361.2 ps FF; setup +6.11 ns
     - hold +626.2, +337.3 ps; setup +6.09 ns
     - +813.4, +418.8 ps; +5.88 ns
     - hold +663.4, +398.4 ps; setup +6.04 ns
   * - ``scan_en`` into ``clk``, hold at SS, FF
     - +235.5, +127.3 ps
     - +356.7, +172.2 ps
     - +442.8, +198.5 ps
     - +342.3, +165.1 ps
   * - port registers from the mean arrival, worst corner
     - 12.8 ps (r10: 14.5 ps)
     - 12.7 ps (r11: 12.3 ps)
     - 16.4 ps
     - 18.6 ps (r26: 38.5 ps)
   * - power at TT on the workload
     - 131.0 mW (r10: 131.4 mW)
     - 134.1 mW
     - 177.5 mW
     - 95.9 mW (r26: 96.3 mW)
   * - drop at 1.25 times peak, VDD, VDD_SW, VSS
     - 1.51%, 1.24%, 1.40%
     - 1.63%, 1.45%, 1.52% (currents x 1.05)
     - 1.86%, 1.43%, 1.84%
     - 1.11%, 1.47%, 1.65%
   * - spare groups placed
     - 47 of 48 asked
     - 47 of 48
     - 72 of 72
     - 47 of 48

Sign-off's figures are those of ``make signoff-checks SIGNOFF_RECORD=--record``
in the working build at commit 04f3882, whose whole runs of r27, r28 and r30
ended in SIGNOFF PASS (30 checks each). Its run of r29 was killed by the
machine when memory ran out, after its power check; r29's figures come from
the whole sign-off of the same layout in the fresh clone of commit 04f3882
(``make signoff SIGNOFF_RECORD=--record``, SIGNOFF PASS, 29 checks), whose four
layouts equal the working build's byte for byte (``release/1.6/``). In that
clone the rows of r27, r28 and r30 in ``runs/signoff.csv`` came out equal to
the working build's, and r29's rows are taken from it.

``scan_en``'s hold into the AHB domain's scan flops is 337 ps or more at FF
in every part, since the ``hclk`` tree (47 to 58 ps of mean insertion at FF)
is much shorter than the path from ``scan_en`` through its buffer tree; how
many of the tree stage's hold buffers the layout's new hold check on
``scan_en`` added was not counted. In r30 no inferred clock gate is on
``hclk``, so ``scan_en`` reaches the AHB domain at its 114 scan flops alone.

The spare groups follow the cells by bin, in proportion to each domain's
cells, so the shares round to 47 groups in r27, r28 and r30 where r11 and r26
had 48, and to 72 in r29 where r21 had 71.
