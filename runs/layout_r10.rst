Layout r10: release 1.2 as a metal-only ECO on layout r9
========================================================

Run r10 adds the pass bits of release 1.2 to the routed layout of release 1.1
(run r9) with wires alone: the new logic is built from r9's spare cells, and no
cell is added, removed, resized or moved. The RTL is release 1.0's with the
patches ``eco/expired_descriptors.patch`` and ``eco/pass_expired.patch``. The
figures below are from ``make signoff SIGNOFF_RECORD=--record`` in a fresh
clone of commit f0c93d8 with an empty build folder, on 12 threads for the
layout stages. The same stages in the working build, with the metal ECO on 10
threads, gave the same patch, the same spares and a byte-identical final DEF.

Start
-----

``make release-1.1`` rebuilt r9 from the frozen RTL, release 1.0's layout and
the release 1.1 ECO, and checked it against ``release/1.1/layout.sha256``::

  6_final.def: OK
  6_final.v: OK
  scan_chains.txt: OK

The doubly patched RTL synthesized to 38,879 cells (sign-off's count), 238
more than release 1.1, with 11,283 registers: the two pass bits are new, and
the rest is the new synthesis's own structure. The patch does not copy that
structure, so none of it reaches the layout.

The patch
---------

``scripts/metal_patch.py`` simulated the new netlist and r9's final netlist
with the same random vectors. A copied cone would need gates that the spares
do not have (AND4, AO332 and others), so each changed register input is mended
at one net of r9 instead. Random vectors seldom reach the address decode of the
register read-back or an expired descriptor with an empty entry, so the first
two rounds were refuted by the equivalence checker, and each later round
simulated 4,096 more vectors around each of the checker's counterexamples::

  metal: round 1: 4 registers differ
  metal: round 2: 2 registers differ
  metal_patch: 90112 vectors, 6 chunks of them around witnesses of earlier proofs
  metal_patch: 10 changed register inputs, 2 new registers
  metal_patch: net13541 and ~u_regs.pass_expired[1] mends u_pipe_b.u_flow.drop_ttl/D, u_pipe_b.u_flow.out_valid/D, u_pipe_b.u_flow.drop_invalid/D
  metal_patch: eco_eco1_ao_60_Y and ~u_regs.pass_expired[0] mends u_pipe_a.u_flow.out_valid/D, u_pipe_a.u_flow.drop_invalid/D, u_pipe_a.u_flow.drop_ttl/D
  metal_patch: eco_eco1_ao_50_Y or u_regs.pass_expired[0] mends u_pipe_a.u_flow.drop_empty/D
  metal_patch: eco_eco1_b_378_Y and ~u_regs.pass_expired[1] mends u_pipe_b.u_flow.drop_empty/D
  metal_patch: _18529_ or_and2 u_regs.pass_expired[0] with _18500_ with _18478_ mends u_regs.rsp_rdata[4]/D
  metal_patch: _18535_ or_and2 u_regs.pass_expired[1] with _18500_ with _18478_ mends u_regs.rsp_rdata[5]/D
  metal_patch: 6 nets mended, 26 spare gates and 2 spare flops used (always-on 23, pipe B 5)
  metal: patch of round 3 proved equal to the new netlist

Each pipe's TTL test is mended at the net that carries it to three of the flow
lookup's outcomes, with the pipe's pass bit, and at a second net for the
empty-entry drop, as in release 1.1's ECO. The read-back of bits 5:4 is mended
at the global-register side of each bit's read mux, with the decode of offset
0x004 from two nets that r9 already has. The next state of each pass bit is
copied from the new netlist down to r9's write decode.

Spares used
-----------

Each mapped gate took the free spare of its kind in its domain nearest its
connections; moves and swaps between spares of one kind then shortened the
patch's wire, with the next-state logic weighing four times since it starts at
the end of the write decode. Each pass bit's loads read it through the spare
buffer of its group, and pipe B's gates through a pipe-B buffer at group
``spare_b_14``, which splits the 200 um from the register file to pipe B's
flow lookup. ``spares_used.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - group
     - supply
     - spares used
     - serves
   * - ``spare_ao_02``
     - VDD
     - sdff, buf, nand2, inv2, aoi21, oai21
     - ``PASS_EXPIRED_B`` and its next state, beside the write decode
   * - ``spare_ao_04``
     - VDD
     - sdff, buf, nand2, inv, inv2, aoi21, oai21
     - ``PASS_EXPIRED_A`` and its next state
   * - ``spare_ao_00``, ``01``, ``03``, ``12``
     - VDD
     - inv; nand2; nand2, inv, inv2; nand2
     - the read-back of bits 4 and 5
   * - ``spare_ao_05``, ``06``, ``07``
     - VDD
     - nand2, inv2; inv2; nand2
     - pipe A's TTL and empty-entry mends, beside pipe A's flow lookup
   * - ``spare_b_03``, ``b_04``
     - VDD_SW
     - nand2, inv; nand2, inv2
     - pipe B's TTL and empty-entry mends, beside pipe B's flow lookup
   * - ``spare_b_14``
     - VDD_SW
     - buf
     - ``PASS_EXPIRED_B`` into the fence

The farthest connection of a used spare is 123 um, from the always-on buffer
of ``PASS_EXPIRED_B`` to the pipe-B buffer. ``runs/spare_groups.csv`` lists
every group with the kinds that it used and the kinds that are still free.

The metal stage
---------------

``flow/metal_change.tcl`` rewired r9's final database and routed the touched
nets again on r9's guides::

  [INFO FLW-0975] metal: 28 spare cells used, 61 pins rewired
  [INFO FLW-0979] metal: spare_ao_04_sdff holds u_regs.pass_expired[0], clocked beside u_pipe_a.u_counters.events[2]$_SDFF_PP0_, scan enable of u_pipe_a.u_counters.events[2]$_SDFF_PP0_, scan_ao[9] position 276
  [INFO FLW-0979] metal: spare_ao_02_sdff holds u_regs.pass_expired[1], clocked beside u_regs.stage_data[45]$_DFFE_PP_, scan enable of u_regs.stage_data[45]$_DFFE_PP_, scan_ao[9] position 273
  [INFO FLW-0980] metal: 60 nets routed again
  metal_nets: 60 of 60 nets routed; nets by layer: M1 60, M2 60, M3 56, M4 46, M5 30, M6 23, M7 18

Both spare flops hang on leaves of ``clk`` with no clock gate, as the register
file's own registers do, and both joined chain ``scan_ao[9]``, which grew from
482 to 484 flops. The incremental global route reported no overflow, and the
detailed route ended with no violation after five passes. Sign-off counts 86
nets rerouted, since the router also moved some wires of untouched neighbours.
No repair stage follows, since a repair would add or resize cells.

A first layout of the same patch, before the buffers and the weighting, missed
setup by 99.5 ps at SS on ``u_bridge.cmd_addr[11]`` to the D pin of
``PASS_EXPIRED_A``'s flop, whose next-state gates had gone to groups 45 and
60 um apart and away from the decode. A second missed the slew limit (0.47 ns
against 0.32) on the spare flop's own output, which drove every load of the
bit over 70 um. The weighting and the buffers fixed both, and the run above met
every limit with spares alone, so no base-layer fallback was needed.

Sign-off's ``frozen`` check compares the result with r9's final DEF. Ports,
pins, pin order, outline and base layers are unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 86 (60 touched by the script)

Before and after
----------------

Sign-off figures of the whole runs of r9 (``layout_r9.rst``) and r10. Slack is
the worst over every path group of the mode; ``func_b_off`` has the figures of
``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r10
   * - setup at SS, ``func``, ``func_b_off`` and ``mbist`` (ps)
     - +13.7
     - +13.2
   * - setup at TT, FF, ``func`` (ps)
     - +145.7, +200.0
     - +145.8, +200.6
   * - setup at SS, ``shift``, outputs included (ps)
     - +3,768
     - +3,768
   * - hold at SS, TT, FF, every mode (ps)
     - +25.0, +15.5, +10.1
     - +25.0, +15.5, +8.0
   * - recovery at SS (ps)
     - +385.0
     - +385.0
   * - port-register spread from the mean arrival of ``clk``, ``func`` at SS (ps)
     - 14.5
     - 14.5 (sign-off's port skew 23.2 ps, equal to r9's)
   * - clock slew at TT (ps)
     - 45.9
     - 45.9
   * - synthesized cells, placed cells
     - 38,641, 48,468
     - 38,879, 48,468
   * - spare cells used, of 480
     - none
     - 28 (23 always-on, 5 pipe-B)
   * - cells added, removed, resized and moved against the start
     - 2,245, 653, 0, 0 (against r8)
     - 0, 0, 0, 0 (against r9)
   * - nets rerouted against the start
     - 5,238
     - 86
   * - cell and SRAM area, share of the core
     - 27,650 um2, 52.7%
     - 27,650 um2, 52.7%
   * - wire length
     - 775,559 um
     - 776,546 um
   * - gcell edges over the adjusted capacity, over the full capacity
     - 435, 0
     - none reported by the incremental route
   * - router violations
     - 0
     - 0
   * - scan chains, flops
     - always-on 479 to 500, pipe-B 479 to 500, AHB 113
     - the same; ``scan_ao[9]`` 482 to 484
   * - power at TT, workload run (mW)
     - 130.4
     - 131.4
   * - static drop at 1.25 times the peak, VDD, VDD_SW, VSS
     - 1.51%, 1.23%, 1.40%
     - 1.52%, 1.23%, 1.40%
   * - SLVT share, target check
     - 9.7%
     - 9.7%

Setup at SS fell by 0.5 ps, to +13.2 ps on the mended read-back of bit 4
(``u_bridge.cmd_addr[3]`` to ``u_regs.rsp_rdata[4]``): the mended net leaves
r9's AO221 at 1.03 ns, and the spare inverter of ``spare_ao_03`` and the OAI21
of ``spare_ao_04`` add 103 ps, most of it the 31 um to the OAI21. r9's worst
path, pipe B's register read to ``u_pipe_b.u_table.rsp_rdata[10]``, now reads
+13.5 ps (+13.7 in r9). Hold at FF fell from +10.1 to +8.0 ps on the scan link from
``PASS_EXPIRED_B``'s flop to ``u_pipe_a.u_counters.g_count[8].low[8]``, a wire
between two leaves of the tree with no hold buffer, since a metal change
cannot add one. It stays above the limit of 0.

Own runs
--------

The whole run of ``make signoff`` in the fresh clone ended::

  PASS  frozen       5 of 5 items passed, 428 s
  PASS  equiv        6 of 6 items passed, 540 s
  PASS  gatesim      20 of 20 items passed, 756 s
  PASS  clocks       32 of 32 items passed, 1077 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS smilax_bie_metal: 29 passed; not applicable: lock, antenna, levels, faults, record

The run took 107 minutes from an empty build folder. Power rose by 1.0 mW
because the workload run now also sends a share of expired descriptors that
pass on pipe B, which makes copies; the layout's own change is 28 cells. The
bench took 41 s inside the whole run, over sign-off's 40 s note.

Our own runs after it (``make signoff-checks``) all passed: the netlist runs
(functional with ``PASS_EXPIRED_B`` set while pipe B is off and then pipe A's
bit set, 19 and 19 copies, shift, power-on, reset outputs, the memory test with
restarts), the scan shift of all 24 chains (``scan_ao[9]`` 484 flops), the
target check (SLVT 9.7%, utilization 52.7%, bumps, M7 reservation, clamps,
pipe-B region), the drop maps (1.52%, 1.23% and 1.40% at 1.25 times peak), the
wrapper bench and the spare table (28 of 480 spares used).
