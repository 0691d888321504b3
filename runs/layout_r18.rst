Layout r18: first full pass of the derivative
=============================================

Run r18 is r17 with the ground bumps on the fence's north edge landed on
metal under their whole pad, taken through the clock tree, global and
detailed routing, fill, the final report and the GDS, then repaired on
sign-off's parasitics::

   make -o build/synth_lanes3/smilax_bie.v layout-lanes3-floorplan layout-lanes3-place LAYOUT_THREADS=8
   make layout-check LAYOUT_VARIANT=lanes3
   make -o build/synth_lanes3/smilax_bie.v layout-lanes3-cts layout-lanes3-grt LAYOUT_THREADS=8
   make -o build/synth_lanes3/smilax_bie.v layout-lanes3-route layout-lanes3-final layout-lanes3-gds LAYOUT_THREADS=8
   signoff run signoff/smilax_bie_lanes3.toml --only parasitics --out build/signoff/lanes3_parasitics
   make -o build/synth_lanes3/smilax_bie.v layout-lanes3-eco LAYOUT_THREADS=8
   make layout-lanes3-pictures
   make layout-sta LAYOUT_VARIANT=lanes3 LAYOUT_CONFIG=flow/lanes3/config.mk STA_SDC=constraints/func.sdc \
     STA_SPEF=build/signoff/lanes3_parasitics/parasitics/SS.spef STA_OUT=build/layout/sta/lanes3_final.tsv

The placement is r17's, every cell of the same master in the same place. Each stage
took under two minutes on 8 threads, and sign-off's extraction 392 s.

Ground bumps on the fence's edge
--------------------------------

The floorplan check had failed on one point since r13::

   FAIL VSS bump rows 43.69 um apart at 211.31

The ground bumps stand on the fence's north edge (217.62 um) by design, so
that no power bump straddles the fence. Pipe B's M9 straps end at their last
M8 strap, at 213.0 um, and the core's grid has no M9 strap over the 12 um
north channel. A bump there therefore had pins, and metal, only from 209.62
to 213.0 um, a fifth of its 16 um pad, and the check read its centre 6.3 um
low. The check was right: such a bump would land mostly on nothing. The grid
now carries each ground strap that ends in the lower half of a bump's pad on
to the pad's top edge (seven straps), so that the bump's pins cover its pad::

   [INFO FLW-0916] 7 VSS straps carried on under bumps on the fence's edge

   bumps: 12 of VDD, 36 pins
   bumps: 12 of VDD_SW, 36 pins
   bumps: 25 of VSS, 78 pins
   check_floorplan: passed

The pieces lie on VSS, which both domains share, and join nothing of VDD. The
drop across the new grid was not analysed beyond the final report's own.

Lane clamps and the tree
------------------------

The clamps of a copy lane are placed in a group of their own (r17). The tree
stage's repair failed on that, with 193 new pipe-B buffers reported as
driving always-on cells, the lane clamps, because the stages from the tree on treat only the
clamp group as the always-on end of a pipe-B net and keep only its cells as
they are. ``flow/lanes3/cts_pre.tcl`` puts the 1,184 lane clamps back into
the clamp group before the tree is built, and the stage then reported no
cell that breaks the domain.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS (ps)
     - hold WNS (ps)
     - routing
     - cells
   * - placed (3_6), ideal clocks
     - +37.2, 0
     - +7.8
     - 280 edges over adjusted capacity, none over full
     - 82,306, 54% (37,048 um2)
   * - tree (4_1), flow's own constraints
     - -0.1, -0.1
     - +10.0
     -
     - 4,127 new
   * - global route (5_1), repaired
     - -2.2, -2.2 (one endpoint)
     - +10.0
     - 297 edges over adjusted capacity by 298 tracks, none over full
     - 1,109 new, 93 ports buffered
   * - detailed route (5_2)
     -
     -
     - 0 violations, 1,119,138 um, 848,188 vias
     -
   * - final report (6), before the repair
     - +11.9, 0
     - +4.8
     -
     - 232,697 with 147,780 fillers
   * - sign-off's SS extraction, before the repair
     - +15.0, 0
     -
     -
     -
   * - final report (6), after the repair
     - +11.8, 0
     - +10.1
     - 0 violations after the repair's route
     - 232,815 with 147,834 fillers, 55% (37,333 um2)
   * - sign-off's extraction, after the repair
     - +15.0, 0
     - +10.0
     -
     -

The tree has a latency of 437 to 445 ps and 8.2 ps of skew at the registers.
At global route the one miss was ``copy_b_valid[1]`` from the power
controller's state (-2.2 ps); on sign-off's parasitics of the routed layout no
endpoint misses, and the copy outputs bind::

   15.0   copy_b_data[820] (u_pipe_b.g_lane[2].u_lane.output_read[0]$_SDFFE_PP1P_/QN)   218 within 40 ps
   32.3   u_pipe_a.g_lane[2].u_lane.credit[1] (copy_a_ready[2])
   44.1   copy_a_data[669] (u_pipe_a.g_lane[1].u_lane.output_row[2][253]$_DFFE_PP_/QN)

The repair on sign-off's parasitics found setup at +14.9 ps and hold at +3.5
ps, under the flow's margin of 10 ps. It added 64 hold buffers (57 in pipe B)
and routed 128 nets again, and the final database, DEF and GDS were written
anew::

   [INFO RSZ-0032] Inserted 64 hold buffers.
   [INFO FLW-0971] eco: 128 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The repaired layout was extracted again with the same command. Setup stays at
+15.0 ps in the functional mode, and the repair step, run once more, found
hold at +10.0 ps and left the layout as it was::

   [INFO FLW-0970] eco: no setup violation and no hold slack under 10 ps, the layout stays as it is

``build/layout/results/asap7/smilax_bie/lanes3/6_final.def`` and ``.gds``
exist. The pictures are ``lanes3/layout_r18.png`` (placed),
``lanes3/layout_final.png`` and ``lanes3/layout_routed.png``.

Open
----

- The 280 to 297 edges over adjusted capacity lie around pipe A's lane-0 bank,
  where pipe B's lane-0 bus crosses it at the pins' pitch and pipe A's lane-0
  nets cross it too. Spreading lane 0's clamps over both lowest groups (r19)
  did not clear them. The detailed route was clean.
- Only sign-off's extraction was run. Slack, clocks, electrical limits,
  drop, DRC and LVS of the layout are unchecked. The final report's own drop
  analysis reads 3.7% worst on VDD and 3.3% on VSS at the slow corner, and
  none for VDD_SW; neither was examined.
- The make rule of ``layout-lanes3-floorplan`` depends on the netlist, whose
  own rule would synthesize again from the patched source; ``-o`` kept it.

Sign-off's layout and timing checks
-----------------------------------

The layout checks of sign-off ran on r18 in every mode while the RTL was still
changing, so the function checks, ``equiv`` and the crossings were left out
(``signoff run signoff/smilax_bie_lanes3.toml --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size -j 6``,
at commit 085f079). Every one passed::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        96 of 96 items passed
   PASS  ir           3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       32 of 32 items passed
   figures: synth_cells=60923 die_area_um2=69161 cell_area_um2=11341 power_mw=176.46
     setup_slack_ns=0.030933 hold_slack_ns=0.01003

The setup slack over every mode and corner is +30.9 ps and hold +10.0 ps.
Power at TT under the workload is 176.5 mW against release 1.2's 131.4 mW,
two more banks and their lanes. Its activity came from the bench and RTL of
the derivative's sources at that hour, before the walker's and the bridge's
last fixes, so the whole run on the final netlist replaces this figure. The
deck judged 144 of the die's 720 windows, as sign-off draws them.
