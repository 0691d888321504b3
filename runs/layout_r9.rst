Layout r9: release 1.1 as a functional ECO on layout r8
=======================================================

Run r9 adds the expired-descriptor drop of release 1.1 to the routed and
repaired layout of release 1.0 (run r8) without moving a cell of it. The RTL is
release 1.0's with the patch ``eco/expired_descriptors.patch``, and the run is
``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of commit 759fc85
with an empty build folder, on 12 threads. The same stages in the working
build, with the ECO stages on 8 threads, gave a byte-identical final DEF,
netlist and chain list.

Start
-----

``make release-1.0`` rebuilt r8 from the frozen RTL and checked it::

  smilax_bie.v: OK
  3_place.def: OK
  6_final.def: OK
  6_final.v: OK
  scan_chains.txt: OK

The patched RTL synthesized to 38,641 cells (sign-off's count), 124 more than
release 1.0, with 11,281 registers, 134 more: 67 in each pipe, the new 32-bit
counter with its 32-bit snapshot and the flow lookup's ``drop_ttl``, less
registers that synthesis shares.

The patch
---------

``scripts/eco_patch.py`` simulated both netlists with the same 65,536 random
vectors and found 92 register and macro inputs of r8 whose values differ from
the new netlist's, and 134 registers that r8 lacks. Their cones were copied
from the new netlist down to r8 nets with equal values. The equivalence
checker then compared the patched r8 netlist with the new netlist, register
by register, and each round copied the cones of the registers it found
different without reuse::

  eco: round 1: 6 registers differ
  eco: round 2: 11 registers differ
  eco_patch: 1068 gates copied (always-on 523, pipe B 545), 1240 nets of the start reused
  eco: patch of round 3 proved equal to the new netlist

Round 1 had taken nets that agree on the random vectors but not always: the
empty-entry drop of both pipes, pipe B's counter decode, pipe A's slot count
and ready, and the increment of pipe A's new counter. Round 2 added the rest
of that counter's bits. In the working build the proof's diagnosis came in
another order (10 registers in round 2, one in round 3, proved in round 4), and
both builds ended with the same list of registers and the same patch.

The ECO stage
-------------

``flow/eco_change.tcl`` applied the patch to r8's final database::

  [INFO FLW-0957] eco: 92 start inputs reconnected, 134 registers and 1068 gates added, 653 gates of old cones removed
  [INFO FLW-0958] eco: 48 spare groups, 480 spare cells
  [INFO FLW-0961] eco: new cells legalized, none of the start moved, largest move 31.591 um
  [INFO FLW-0963] eco: new registers on 38 clock leaves
  [INFO FLW-0930] eco: 1015 new cells outside pipe B on VDD
  [INFO FLW-0930] eco: 1218 new cells in pipe B on VDD_SW
  [INFO FLW-0931] eco: 0 new cells on the wrong side of the fence or supply, 0 driven from pipe B into always-on cells
  [INFO FLW-0967] eco: 3401 nets routed again

The new cones come in at the sizes of the new synthesis and sit at the mean
place of the cells they connect, moved to the nearest free sites. The start is
53% full, so 737 new cells went more than 12 rows from that place. With the
routed tree, 253 endpoints missed by up to 997 ps at the flow's estimate. The
repair, with every start cell kept, inserted 40 buffers against slew and
about 520 on the new cones' wires and resized new cells, and left setup at
-7.8 ps at the flow's estimate. The new registers went into the chains of
their domain at the cheapest link, up to the plan's 500 flops.

The repair on sign-off's parasitics then read setup +0.68 ps and hold
+8.23 ps, kept 43,521 start cells as they were, added four hold buffers and
eight slew buffers and routed 33 nets again::

  worst slack max 0.68
  worst slack min 8.23
  [INFO FLW-0973] eco: 43521 cells of the start kept as they are
  [INFO RSZ-0032] Inserted 4 hold buffers.
  [INFO FLW-0971] eco: 33 nets routed again

The flow's own estimate on global-route wires reads the final layout at
-85.7 ps, on the same read path that sign-off's extraction gives +13.7 ps (below).
Its layer RC is the platform's, which runs 25 ps pessimistic on r8 and more on
a path of long new wires.

Sign-off's ``frozen`` check compares the result with r8's final DEF. Ports,
pins, pin order and outline are unchanged, and the figures are:

.. list-table::
   :header-rows: 1

   * - figure
     - r9
   * - cells added
     - 2,245: 134 registers, 1,057 patch gates, 480 spare cells, 569 repair
       buffers and 5 hold buffers
   * - cells removed
     - 653, the dead gates of the old cones
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 5,238

Before and after
----------------

Sign-off figures of the whole runs of r8 (``layout_r8.rst``) and r9. Slack is
the worst over every path group of the mode; ``func_b_off`` has the figures of
``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - r8
     - r9
   * - setup at SS, ``func``, ``func_b_off`` and ``mbist`` (ps)
     - +46.0 (``mbist`` +55.0)
     - +13.7
   * - setup at TT, FF, ``func`` (ps)
     - +157.3, +201.3
     - +145.7, +200.0
   * - setup at SS, ``shift``, outputs included (ps)
     - +3,768
     - +3,768
   * - hold at SS, TT, FF, every mode (ps)
     - +25.0, +15.5, +10.1
     - +25.0, +15.5, +10.1
   * - recovery at SS (ps)
     - +385.0
     - +385.0
   * - port-register spread from the mean arrival of ``clk``, ``func`` at SS (ps)
     - 13.7
     - 14.5
   * - clock slew at TT (ps)
     - 34.6
     - 45.9
   * - synthesized cells, placed cells
     - 38,517, 46,876
     - 38,641, 48,468
   * - cells added, removed, resized and moved against r8
     - none
     - 2,245, 653, 0, 0
   * - nets rerouted against r8
     - none
     - 5,238
   * - cell and SRAM area, share of the core
     - 27,471 um2, 52.4%
     - 27,650 um2, 52.7%
   * - wire length
     - 727,161 um
     - 775,559 um
   * - gcell edges over the adjusted capacity, over the full capacity
     - 123, 0
     - 435, 0 (the ECO's incremental route)
   * - router violations
     - 0
     - 0
   * - scan chains, flops
     - 12 always-on of 479, 11 pipe-B of 479 or 480, AHB 113
     - always-on 479 to 500, pipe-B 479 to 500, AHB 113
   * - power at TT, workload run (mW)
     - 128.2
     - 130.4
   * - static drop at the workload, VDD, VDD_SW, VSS
     - 1.21%, 0.98%, 1.11%
     - 1.21%, 0.98%, 1.12%
   * - SLVT share, target check
     - 9.2%
     - 9.7%
   * - die area
     - 53,472 um2
     - 53,472 um2

Hold, recovery, the shift mode and the drop did not move. Four figures fell,
all inside their limits:

- Setup at SS fell from +46.0 to +13.7 ps, on pipe B's register read path
  (``u_pipe_b.u_table.state[1]`` to ``rsp_rdata[10]``). The read mux gained the
  new counter, and its new cells sit in free sites away from each other: an
  OA332 of size 1 drives 16.9 fF and an OA211 15.8 fF, 290 ps of the path's
  730. The repair on sign-off's parasitics read +0.68 ps, since its timing
  runs about 20 ps under sign-off's (on r8, +23.3 against +46.0 ps), and it
  repairs setup only below zero.
- Clock slew rose from 34.6 to 45.9 ps (limit 60) at
  ``u_pipe_a.u_counters.g_count[8].high[9]``, a register of the new counter. It
  hangs on the leaf of the nearest counter register, and the free site that it
  took is far from that leaf's buffer.
- The port-register spread rose from 13.7 to 14.5 ps at SS (limit 42); the
  tree's cells are r8's, and only the loads on some leaves changed.
- Wire length rose by 48,400 um (6.7%) and the global route's edges over the
  adjusted capacity from 123 to 435 (none over the full capacity). The new
  cones reach r8 nets where they are, and the incremental route took 5,238
  nets around the start's wires. The detailed route ended with no violation.

Six chains reached the plan's limit of 500 flops, since a new register joins
the chain whose link costs the least wire.

Sign-off
--------

The whole run ends::

  PASS  frozen       4 of 4 items passed, 443 s
  PASS  equiv        6 of 6 items passed, 350 s
  PASS  slack        96 of 96 items passed, 392 s
  PASS  clocks       32 of 32 items passed, 1100 s
  PASS  drc          3 of 3 items passed, 1415 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL smilax_bie_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` failed because the committed views were still r8's. The views of
this build were then committed (commit 4c8d148), and the release run passed
``rebuilt`` (``release_1.1.rst``). ``equiv`` proved the final netlist equal to
the synthesized patched RTL in functional mode. The bench took 42 s of
simulation inside the whole run, where sign-off notes that over 40 s slows its
netlist runs and mutants; alone (``make function``) it takes 34 s.

Own runs
--------

On the netlist written from the final DEF (``make netsim``), and our other
checks after the whole sign-off (``make signoff-checks``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``functional``, pipe B off and its outputs unknown, expired descriptors among the others
     - pass, 16 descriptors taken on pipe A, 8 of them expired; 12 copies on each lane,
       ``DROPPED_TTL`` read against the expected count
   * - ``shift``, always-on chains shifted through every sequencer state
     - pass, 8 of 8 codes loaded, no edge with an unknown
   * - ``power_on``, clocks stopped
     - pass, clamp enables 0, no output unknown
   * - ``reset_outputs``, no control output unknown after reset
     - pass, ``scan_ao_out`` and ``scan_h_out`` read 0
   * - ``mbist``, pipe B powered from reset, restarts at +1, 0 and -1 cycles from
       the last read on both pipes
     - pass, ``BIST_STATUS`` 0000000f after the last test
   * - scan shift of every chain
     - pass, 24 chains (12 always-on and 11 pipe-B of 479 to 500 flops, one AHB of 113)
   * - ``make bench-probes``: every bench run of release 1.1 with ``clamp_change`` and the
       memory-test status checked every cycle
     - pass; ``power`` checked 10 of 10 turn-ons and turn-offs, ``mbist`` 7 restarts a pipe
   * - ``make check-targets``
     - pass: SLVT 9.7% (4,700 of 48,468 cells), utilization 52.7%, outline 1.297:1,
       bumps, M7 reservation 31.6% with no wire of ours in the bands, 826 clamps,
       0 added cells on the wrong supply
   * - ``make spare-groups``
     - 48 groups, 26 always-on and 22 pipe-B, 480 cells (``spare_groups.csv``)

Drop at 1.25 times peak, from sign-off's drop analysis (``make ir-maps``)::

  ir_maps: VDD: worst 8.48 mV (1.21%) at the workload's power, 10.60 mV (1.51%) at 1.25 times, at u_pipe_a.u_bift.u_sram.u_ram
  ir_maps: VDD_SW: worst 6.89 mV (0.98%) at the workload's power, 8.61 mV (1.23%) at 1.25 times, at u_pipe_b.u_flow.u_sram.u_ram
  ir_maps: VSS: worst 7.83 mV (1.12%) at the workload's power, 9.79 mV (1.40%) at 1.25 times, at u_pipe_b.u_bift.u_sram.u_ram

The DRC deck judges a random draw of 114 of the die's 567 windows. Besides the
whole run's draw, runs of ``drc`` alone with ``--seed`` 2, 3, 4 and 5
(``signoff run signoff/smilax_bie_eco.toml --only drc --seed N``, in the clone
of the release run at 4c8d148) each passed, as on r8.
