Layout r7: the full design to GDS, signed off in every mode
===========================================================

Run r7 is the first to go from a clean build through every stage with
``make signoff``: synthesis, floorplan, scan, placement, clock trees, routing,
fill, GDS, the repair stage on sign-off's parasitics, the hand-off views, the
whole sign-off and our own runs on the final netlist. The RTL, constraints and
flow are those of commit d6df5f0, built on 12 threads
(``make signoff LAYOUT_THREADS=12``). The layout stages took about 3 minutes,
sign-off's parasitics 4, the whole sign-off 12 and the netlist runs 15.

Changes from r6
---------------

- Every scan chain now leaves through an AND cell that only ``test_mode``
  opens, so the scan outputs read 0 after a functional reset (review row R19).
  In r6 nine always-on chains ended on data flops without reset and
  ``scan_ao_out`` read unknown in the four-state run after reset.
- ``rst_n`` and ``hresetn`` take their input delays from the ideal clock edge,
  as their ``set_max_delay -ignore_clock_latency`` bound does. In r6 the 386 ps
  of tree latency at SS was charged to the reset port's path, and recovery
  missed by 7.5 ps.

Synthesis gave 37,945 cells, against 39,110 for r5 and r6 with the same
settings. The tool's outcome moved with the small netlist change; no setting was
changed.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - placed cells, fillers, taps and decaps aside
     - 47,516
     - 47,022
   * - utilization, cells and SRAMs over the core
     - 53.0%
     - 52.9%
   * - new cells at the tree, on VDD outside and VDD_SW inside the fence
     - 1,204, 1,303
     - 1,428, 1,434
   * - new cells at global route, on VDD and VDD_SW
     - 398, 529
     - 445, 659
   * - new cells on the wrong side or supply
     - 0
     - 0
   * - gcell edges over the adjusted capacity, over the full capacity
     - 89, 0
     - 79, 0
   * - router violations after detailed routing
     - 0
     - 0
   * - worst slack after the repair on sign-off's parasitics, setup, hold (ps)
     - -7.5, +8.2
     - +36.0, +7.5

The 79 edges over the adjusted capacity are one track over each, 74 of them on
M6, and every one still has free tracks: the global router keeps a quarter of
each layer for the detailed router, which then finished with no violation. The
repair stage found no violation and left the layout as it was.

M6 is the top horizontal layer under the M7 bands and carries pipe B's copies
across the east half, at 41% use against 11% to 24% on the other layers. A
trial from r7's tree database, with M6 keeping back 20% in place of 25%, left
21 edges one track over after repair (at x = 68 um in pipe B's south end and
x = 235 um by the east pins, where the M6 straps take tracks), with setup +30.7
and hold +10.0 ps at global route. That does not remove the count, and the
detailed router already closes r7's edges, so the stock adjustment stays.

The target check (``make check-targets``) counts the cells that the layout
added to the synthesized netlist by the supply of the region each sits in::

  PASS added cells: 128255 cells added to the 37945 synthesized: 52010 in the fence on VDD_SW,
       76245 outside on VDD, 0 on the wrong supply; 118545 taps, fillers and decaps among them;
       logic cells most added: BUF 4777, INV 3088, HB1 687, BUFx6f 589, NAND2 78, AO22 72

Sign-off
--------

The whole run (``signoff run signoff/smilax_bie.toml --record``, with
``signoff/pending`` empty) ends::

  PASS  slack        96 of 96 items passed, 208 s
  PASS  clocks       32 of 32 items passed, 545 s
  PASS  routing      6 of 6 items passed, 612 s
  PASS  drc          3 of 3 items passed, 691 s
  PASS  ir           3 of 3 items passed, 710 s
  PASS  mutants      2 of 2 items passed, 737 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  SIGNOFF PASS smilax_bie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four modes func, func_b_off, shift and mbist were each timed at SS, TT and
FF. The design is one flat level, so there is no hierarchy to time across and
the check ``levels`` has nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r7
     - limit
   * - setup slack at SS, func (ps)
     - +39.4, ``copy_a_ready[1]`` to a lane's output read pointer
     - 0
   * - hold slack at FF, every mode (ps)
     - +7.5, a pipe-B header flop's shift path
     - 0
   * - recovery at SS (ps)
     - +305.1, ``rst_n`` to the core reset synchronizer
     - 0
   * - port-register spread from the mean arrival of ``clk`` at SS (ps)
     - 8.8 over 4,734 registers
     - 42
   * - clock slew at TT (ps)
     - 26.7
     - 60
   * - power at TT, workload run (mW)
     - 128.1, 101.2 of it the SRAMs
     -
   * - static drop at the workload, VDD, VDD_SW, VSS
     - 1.21%, 0.98%, 1.11%
     - 2.4%
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - deck markers in rules that stock blocks pass
     - 0 (114 of 567 windows drawn)
     - 0

The deck runs on a random draw of windows; 82,852 markers fall in 16 rules that
stock blocks break too, which sign-off does not judge. SRAM timing, power and
drop rest on the SRAMs' typical-only views and the specification's power per
macro, so those figures are estimates.

Drop at 1.25 times peak
-----------------------

The sign-off workload is the peak one (both pipes at line rate, every lane
emitting), and static drop is linear in current, so the drop at 1.25 times peak
is 1.25 times sign-off's figure. ``make ir-maps`` draws each supply from
sign-off's voltage files:

.. list-table::
   :header-rows: 1

   * - net
     - worst at 1.25 times peak
     - worst cell
     - picture
   * - VDD
     - 10.56 mV, 1.51%
     - ``u_pipe_a.u_bift.u_sram.u_ram``
     - ``ir_VDD.png``
   * - VDD_SW
     - 8.59 mV, 1.23%
     - ``u_pipe_b.u_flow.u_sram.u_ram``
     - ``ir_VDD_SW.png``
   * - VSS
     - 9.69 mV, 1.38%
     - ``u_pipe_b.u_bift.u_sram.u_ram``
     - ``ir_VSS.png``

The limit is 3% (21 mV).

Netlist runs
------------

On the netlist written from the final DEF (``make netsim``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``functional``, pipe B off and its outputs unknown
     - pass, 11 copies on each lane of pipe A, no always-on flop or output unknown
   * - ``shift``, always-on chains shifted through every sequencer state
     - pass, 8 of 8 codes loaded, no edge with an unknown
   * - ``power_on``, clocks stopped
     - pass, clamp enables 0, no output unknown
   * - ``reset_outputs``, no control output unknown after reset
     - pass, ``scan_ao_out`` and ``scan_h_out`` read 0
   * - ``mbist``, pipe B powered from reset
     - pass, ``BIST_STATUS`` 0000000f after 20,595 core cycles
   * - scan shift of every chain
     - pass, 24 chains (12 always-on of 479 flops, 11 pipe-B of 479 or 480, one AHB of 113)
   * - bad cases: an OR cell for a clamp, a stuck SRAM bit
     - each fails as it must

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 878d2bc, with an empty ``build/``,
took 26 minutes and ended with exit 0. Its placed DEF, final DEF and final
netlist are identical to r7's byte for byte, its whole sign-off run passed with
all 17 recorded figures matching ``signoff.csv`` (the check ``record``), and its
netlist runs, scan shift, target check and drop maps gave the figures above.
Only the GDS, whose header carries a date, and the pictures differ.

The deck draws its windows at random. Besides the whole run's draw, runs of
``drc`` alone with ``--seed`` 2, 3, 4 and 5 each judged another 114 of the 567
windows, and each passed (``signoff run --only drc --seed N``). The draws may
overlap, so together they cover at least a fifth of the windows and, if drawn
independently, about two thirds.

Pictures
--------

``layout_final.png`` shows the cells and SRAMs of the final DEF and
``layout_routed.png`` its signal and clock wires.
