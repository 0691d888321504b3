Release 1.1
===========

Release 1.1 of Smilax-BIE is layout r9 (``layout_r9.rst``), the functional ECO
of the expired-descriptor drop on release 1.0's layout r8. It was built from a
fresh clone of commit 759fc85 with an empty ``build/`` folder on a machine of
the project's kind (15 cores, 48 GB), and signed off for release at commit
4c8d148, which adds the views of that build. Later commits change documents
and records only.

Commands
--------

In a fresh clone of 759fc85, with ``build/`` empty::

  make signoff SIGNOFF_RECORD=--record

and, with the views of that build committed (4c8d148) and the clone brought
to that commit::

  signoff run signoff/smilax_bie_eco.toml --release --out build/signoff/release

``make signoff`` rebuilds release 1.0's layout and checks it against r8, then
synthesizes the patched RTL, runs the ECO, its repair, the views and the
pictures, the whole sign-off and our own runs (``make signoff-checks``). The
release run was started once the whole sign-off had ended, beside the netlist
runs and a CI run of 4c8d148 in another clone, which slowed all three.

Times
-----

Read from the build's file times.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0: synthesis, layout to GDS, sign-off's parasitics, repair,
       check against r8
     - 11.5 min
   * - synthesis of the patched RTL
     - 0.5 min
   * - patch and its proof, three rounds
     - 5 min
   * - ECO stage to GDS
     - 2.5 min
   * - sign-off's parasitics for the repair, repair, GDS
     - 4.5 min
   * - sign-off's parasitics for the views, views, pictures
     - 6.5 min
   * - whole sign-off
     - 24 min
   * - netlist runs, scan shift, target check, drop maps, wrapper bench, spare groups
     - 36 min, 26 of them in the memory-test netlist run
   * - ``make signoff`` in all
     - 90.7 min (5,440 s), exit 2, on ``rebuilt`` alone
   * - release run
     - 24.3 min (1,458 s), exit 0

Results
-------

The placed DEF, final DEF, final netlist and chain list of release 1.0 were
byte-identical to r8's (``make release-1.0``). The ECO's final DEF, netlist and
chain list were byte-identical to those of the working build. The whole
sign-off of ``make signoff`` passed every check but ``rebuilt``, since the
committed views were r8's; those views were then committed.

The release run (``--release``, which allows nothing open; ``signoff/pending``
is empty and there is no ``tb/pending``) ends::

  PASS  rebuilt      4 of 4 items passed, 11 s
  PASS  frozen       4 of 4 items passed, 367 s
  PASS  equiv        6 of 6 items passed, 393 s
  PASS  slack        96 of 96 items passed, 479 s
  PASS  lvs          7 of 7 items passed, 828 s
  PASS  clocks       32 of 32 items passed, 1180 s
  PASS  ir           3 of 3 items passed, 1369 s
  PASS  mutants      2 of 2 items passed, 1423 s
  PASS  drc          3 of 3 items passed, 1435 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smilax_bie_eco: 31 passed; not applicable: antenna, levels, faults

Its report marks the run as a release. The figures equal those of the whole
run: setup +13.7 ps at SS, hold +10.1 ps at FF, clock slew 45.9 ps,
38,641 synthesized and 48,468 placed cells, 130.4 mW, 1.21% drop at the
workload, die 53,472 um2, coverage 99.74% of lines, mutants 100%, and from
``frozen`` 2,245 cells added, 653 removed, 0 resized, 0 moved and 5,238 nets
rerouted. The bench took 35.7 s of simulation in this run.

Own runs of the same build:

::

  netsim: 16 descriptors taken, 8 of them expired
  netsim: 12 and 12 copies on lanes 0 and 1, 0 control faults, 0 reference faults
  netsim: functional passed
  netsim: shift passed
  netsim: power_on passed
  netsim: reset_outputs passed
  netsim: BIST_STATUS 0000000f after the last test
  netsim: mbist passed
  scan_shift: 24 passed, 0 failed
  PASS SLVT share: 4700 of 48468 cells, 9.7% (at most 32%)
  PASS utilization: 52.7% (50% to 54%)
  PASS outline aspect: die 263.358 x 203.040 um, 1.297:1 (1.25 to 1.35)
  PASS M7 reservation: 10 bands from the plan, 1300 of 4115 tracks (31.6%), 49646 routed nets checked, 3898 of them on M7
  PASS added cells: ... 52368 in the fence on VDD_SW, 76846 outside on VDD, 0 on the wrong supply ...
  check_targets: passed
  ir_maps: VDD: worst 8.48 mV (1.21%) at the workload's power, 10.60 mV (1.51%) at 1.25 times
  spare_groups: 48 groups, 26 always-on and 22 pipe B, 480 cells
  bench-probes: power passed; clamp_change: 10 clamp enable changes checked ... against 10 turn-ons and turn-offs made

CI (``.ci/run``, which calls ``make ci``) passed at 4c8d148 in a fresh clone
with an empty ``HOME``: 19 steps in 945 s.
