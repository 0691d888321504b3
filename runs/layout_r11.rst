Layout r11: release 1.3, the 1.25 GHz speed grade
==================================================

Run r11 is the first layout of release 1.3's speed grade: release 1.2's function
(the RTL of ``build/metal_source``, the two patches of ``eco/`` on the frozen
RTL) synthesized for ``clk`` at 800 ps and laid out afresh in the flow's
variant ``fast``, on release 1.0's floorplan, pins and power grid, with release
1.1's 48 spare groups placed by the flow. It was built at commit 424337c on 12
threads (``make release-1.3``) and signed off with
``signoff run signoff/smilax_bie_fast.toml`` in the working build; the same
layout is then rebuilt from a fresh clone (``runs/release_1.3.rst``). Each
layout stage took under a minute, most of them seconds; the two extractions of
sign-off's parasitics five minutes each, and the whole sign-off 19 minutes.

The plan and its classes are in ``doc/plan.rst`` (section Release 1.3 speed
grade): layout r10 timed at 800 ps by our own run read -26.8 ps, with 182
endpoints short, in six classes.

Attempts
--------

One attempt at one cause, synthesis and repair for the new clock on the
unchanged floorplan, closed 800 ps; threshold voltage, useful skew, macro
moves and an RTL change were not needed, and no third patch stands in
``eco/``.

A first build of r11 stopped in sign-off's netlist checks: the tie net of each
spare group bore the name of the group's tie cell (``spare_ao_00_tie``), and the
netlist reader refuses a cell and a net of one name. The net is now
``spare_ao_00_tie_L``; the rebuilt layout's timing was equal to the first
build's at every stage reported below.

Synthesis at 800 ps
~~~~~~~~~~~~~~~~~~~

``make synth-fast``: 39,690 cells (38,879 for release 1.2 at 840 ps), 11,284
registers, SLVT 3.5% of the standard cells (1.5% at 840 ps); the synthesis's
own fan-out estimate read -91.7 ps at 800 ps (-75.9 at 840). Its netlist is
proved equal to the patched RTL (``make equivalence-fast``, 12 s).

Placement
~~~~~~~~~

Judged before the tree, with ideal clocks, scan flops, clock gates, 5% OCV on
the data paths and 25 ps of uncertainty, at SS: +22.2 ps at 800 ps
(``make layout-sta ... STA_SPEF=placement``, and the flow's own placed report
+22.24 ps), within the bar of 5% of the period. The worst classes were the
lanes to ``copy_b_data`` (+22.2 ps) and ``copy_a_ready`` to the lane's credit
(+28.9 ps). Utilization 53% of the core; 480 spare cells in 48 groups (27
always-on, 21 in pipe B) placed after global placement
(``flow/spares.tcl``).

Tree and global route
~~~~~~~~~~~~~~~~~~~~~

The tree of ``clk``: 11,165 sinks, 458 buffers, latency 365.7 to 372.5 ps at
SS, skew 6.8 ps. After the tree and its repair the flow's placement estimate
with the built tree read -24.0 ps; the repair on global routes brought it to
+0.28 ps in the flow's constraints (test pins free), with hold at +10.02 ps
(674 and 564 hold buffers in the two repairs). Our own timing of ``func`` on
the global routes read -2.5 ps on two endpoints of ``copy_b_data``, every other
class met. The global route left 148 gcell edges one track over the 25%
reserve and none short of tracks. Detailed routing was started from there.

Route and the repair on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with 0 violations. On sign-off's SS extraction our own
timing read +14.3 ps. The repair stage on sign-off's parasitics saw setup
+13.0 ps and hold +5.2 ps in the flow's constraints, inserted 29 hold buffers
for 28 endpoints and routed 58 nets again.

Sign-off
--------

``signoff run signoff/smilax_bie_fast.toml`` on r11 (before its rows were in
``runs/signoff.csv``)::

  PASS  frozen       4 of 4 items passed, 263 s
  PASS  slack        96 of 96 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 292 s
  PASS  clocks       32 of 32 items passed, 857 s
  PASS  sdc          39 of 39 items passed, 864 s
  PASS  ir           3 of 3 items passed, 1049 s
  PASS  mutants      2 of 2 items passed, 1114 s
  PASS  drc          3 of 3 items passed, 1138 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL smilax_bie_fast (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but ``record`` passed; ``record`` had no rows of ``smilax_bie_fast``
to compare with, which the fresh clone's run with ``--record`` writes.

The 840-ps constraints of release 1.2 under the speed grade's configuration
(``signoff run signoff/smilax_bie_fast.toml --only sdc -D speed= --out
build/signoff/fast_sdc_840``) fail the target::

  FAIL  sdc          38 of 39 items passed, 758 s
          fail target/clk: 0.84 ns (at most 0.8), the shortest period of any mode, against the design's target_ns

Before and after
----------------

Sign-off figures of release 1.2's layout r10 at 840 ps (``runs/layout_r10.rst``)
and of r11 at 800 ps. Slack is the worst over every path group of the mode;
``func_b_off`` and ``mbist`` have the figures of ``func`` except where given.

.. list-table::
   :header-rows: 1

   * - figure
     - r10, 840 ps
     - r11, 800 ps
   * - setup at SS, ``func``, ``func_b_off`` and ``mbist`` (ps)
     - +13.2
     - +40.7 (``copy_a_ready[1]`` to ``credit[1]``); outputs +66.1
   * - setup at TT, FF, ``func`` (ps)
     - +145.8, +200.6
     - +132.4, +175.2
   * - setup at SS, ``shift``, outputs included (ps)
     - +3,768
     - +3,756
   * - hold at SS, TT, FF, every mode (ps)
     - +25.0, +15.5, +8.0
     - +16.5, +12.4, +10.0
   * - recovery at SS (ps)
     - +385.0
     - +344.7
   * - port registers from the mean arrival of ``clk``, ``func`` at SS (ps)
     - 23.2 (sign-off's port skew; bar 42)
     - 12.3 (bar 40)
   * - clock slew at TT (ps)
     - 45.9
     - 29.8
   * - SLVT share, target check
     - 9.7%
     - 16.4% (8,150 of 49,691 cells)
   * - synthesized cells, placed cells
     - 38,879, 48,468
     - 39,690, 49,691
   * - cell and SRAM area, share of the core (sign-off)
     - 27,650 um2, 53.2%
     - 27,795 um2, 53.5%
   * - wire length
     - 776,546 um
     - 725,324 um
   * - gcell edges over the adjusted capacity, short of tracks
     - none reported by the incremental route (r9: 435, 0)
     - 148, 0
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - scan chains, flops
     - always-on and pipe-B 479 to 500, AHB 113
     - always-on and pipe-B up to 486, AHB 113; 24 chains, 11,273 flops
   * - spare cells
     - 28 of 480 used
     - 480, none used, 48 groups
   * - power at TT, workload run (mW)
     - 131.4
     - 134.2
   * - static drop at the workload, VDD, VDD_SW, VSS (sign-off)
     - 1.22%, 0.98%, 1.12%
     - 1.25%, 1.04%, 1.16%
   * - static drop at 1.25 times the peak (drop maps)
     - 1.52%, 1.23%, 1.40%
     - 1.64%, 1.37%, 1.52% with every current 1.05 times

Why the figures move:

- Setup at SS rose although the period fell by 40 ps: the netlist is
  synthesized and repaired for 800 ps, so r10's mended and copied cones (the
  read-back spares, release 1.1's ECO cells on the table read mux) are gone,
  and the repair worked to 10 ps of margin at the new clock.
- Setup at TT and FF fell by about the 40 ps of the period, less what the
  repair gained; shift is timed at 100 MHz and barely moves.
- Recovery fell by the 40 ps of the period.
- Hold at SS and TT fell and at FF rose: the repair keeps every end at 10 ps
  or more in its own view, and r10's +8.0 ps on the spare flop's scan link is
  not in r11. The worst hold at FF is a scan link inside a lane
  (``output_row[1][177]`` to ``output_row[2][177]``, +10.0 ps).
- The tree is new: the port registers lie closer to the mean and the clock
  slew is lower than in r8's tree, which r10 kept.
- SLVT rose from 9.7% to 16.4% as repair swapped thresholds for 800 ps, within
  the 32% limit; hold at FF stayed at +10.0 ps.
- Power rose by 2.8 mW: the logic runs 5% faster; the SRAMs' power is the
  specification's fixed figure per macro, so sign-off's 103.2 mW of macro
  power does not move with the clock. The drop maps count that: every current
  is taken 1.05 times, an upper bound, since the logic's share is already at
  800 ps in sign-off's analysis (``scripts/ir_maps.py``, ``--clock-scale``).
- Wire length fell by 7%: r11 is placed and routed in one pass, where r10
  carried r8's wires plus release 1.1's incremental routes.

Setup per path class at SS
--------------------------

Our own timing at 800 ps (``make layout-sta``, OpenROAD on the final database
with sign-off's SS extraction and ``constraints/func_fast.sdc``) of r10 and
r11, by the classes of the plan; worst slack, endpoints short of 0, within
40 ps:

.. list-table::
   :header-rows: 1

   * - class (from, to)
     - r10 at 800 ps
     - r11
   * - register read-back, ``u_bridge`` to ``u_regs``
     - -26.8, 1, 2
     - +117.0, 0, 0
   * - table read mux, ``u_table`` to ``u_table``
     - -26.5, 14, 44
     - +111.9, 0, 0
   * - lanes to ``copy_a_data``
     - -25.9, 163, 688
     - +29.9, 0, 4
   * - lanes to ``copy_b_data``
     - -9.0, 1, 465
     - +14.3, 0, 393
   * - ``copy_a_ready`` to the lanes (issue decision)
     - -2.7, 2, 20
     - +40.6, 0, 0
   * - ``copy_b_ready`` to the lanes
     - +38.4, 0, 2
     - +58.3, 0, 0
   * - ``u_regs.power_force`` to ``copy_b_valid``
     - -1.8, 1, 2
     - the endpoint's worst path is now from the lane, +36.7
   * - ``desc_a_valid``, ``desc_b_valid`` to ``u_desc``
     - +6.5, +13.2
     - +52.5, +57.5
   * - ``desc_*_valid`` to ``u_counters``
     - +25.7, +3.2
     - +46.2, +43.5
   * - walker to the BIFT SRAM's address
     - +5.4, 0, 14
     - +97.5, 0, 0
   * - bitmap bank to the lane's header rows
     - +406.5
     - +432.8

Our own run reads the output-port paths up to 36 ps below sign-off
(``copy_a_data[21]``: +29.9 ps here, +66.1 ps in sign-off), with the same input
paths (``copy_a_ready[1]``: +40.6 and +40.7 ps). The two sessions take the
port budgets from different registers next to the mean arrival, here
``u_pipe_a.u_table.buffer[131]`` and in sign-off
``u_pipe_a.g_lane[0].u_lane.stage_valid``, both clocked 326 ps after the edge
at their early arrival. Our session's reference shares only the first two
levels of the tree with the lane's launching register, for 19.1 ps of common
clock credit; sign-off's reference sits in the same lane, and the larger
credit of its longer common path is the likely rest of the gap, which was not
traced further. The table compares r10 and r11 on the same footing; sign-off
is the judge.

Own runs
--------

On r11's final netlist and layout (``make signoff-checks-fast`` without the
sign-off run), all passed: the netlist runs (functional with expired
descriptors dropped and passed, 19 and 19 copies; shift through all 8
sequencer codes; power-on with clocks stopped; reset outputs; the memory test
with restarts, pipe B powered from reset), the scan shift of all 24 chains, the
target check (SLVT 16.4%, utilization 53.0%, outline 1.297:1, bumps, M7
reservation 31.6% with no wire in the bands, 826 clamps, the pipe-B region and
every added cell on its supply), the drop maps and the spare table (48 groups,
480 cells, none used). The pictures are in ``runs/fast/``.
