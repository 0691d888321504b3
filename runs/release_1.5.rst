Release 1.5
===========

Release 1.5 is the low-power part, layout r26 (``layout_r26.rst``), beside
releases 1.0 to 1.4, which do not move. It was built in a fresh clone of
commit dc3df42 beside the lock, with an empty build folder (review rows R29
and R32). Later commits hold documents, records and the tools' README only.

The build
---------

One uninterrupted ``make signoff SIGNOFF_RECORD=--record`` at commit dc3df42
ran from 19:49 to 22:05, 8,182 s (2 hours 16 minutes), and ended with exit 0.
A CI run in another clone shared the machine for its first 11 minutes, and
sign-off runs of the working build for its first hour. It rebuilt:

- releases 1.0 and 1.1, layouts r8 and r9, equal byte for byte to
  ``release/1.0/`` and ``release/1.1/``;
- release 1.2's metal ECO (r10) and its views, release 1.3's fast part (r11)
  and the three-lane derivative (r21) with their views; ``make
  release-1.2-check``, ``make release-1.3-check`` and ``make
  release-1.4-check`` in the clone afterwards gave OK for every file;
- the low-power part from its synthesis through r26 to its views in
  ``build/views_lp``; ``make release-1.5-check`` gave OK for its placed DEF,
  final DEF, final netlist and chain list, which equal the working build's,
  as do its synthesized netlist and its databases from placement to the
  detailed route.

Then the four whole sign-offs, one at a time, each with ``--record``, and
beside them each part's own runs::

  SIGNOFF PASS smilax_bie_metal: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS smilax_bie_fast: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS smilax_bie_lanes3: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS smilax_bie_lp: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote each configuration's figures into ``runs/signoff.csv``, which
came out equal to the committed file: releases 1.2 to 1.4 unchanged, and the
low-power part's rows those of r26 in the working build (setup +23.9 ps, hold
+9.3 ps, 96.274 mW against the goal of 118.0 mW).

Own runs, all passed:

.. list-table::
   :header-rows: 1

   * - part
     - netlist runs
     - scan shift
     - target check
     - drop at 1.25 times peak (VDD, VDD_SW, VSS)
     - spare groups
   * - release 1.2 (r10)
     - functional, shift, power-on, reset, memory test
     - 24 of 24 chains
     - passed
     - 1.52%, 1.23%, 1.40%
     - 48, 28 cells used
   * - release 1.3 (r11)
     - the same
     - 24 of 24
     - passed
     - 1.64%, 1.37%, 1.52% (currents 1.05 times)
     - 48, none used
   * - release 1.4 (r21)
     - the same
     - 36 of 36
     - passed
     - 1.68%, 1.53%, 1.77%
     - 71, none used
   * - release 1.5 (r26)
     - the same
     - 24 of 24, every gate open
     - passed
     - 1.11%, 2.11%, 1.55%
     - 48, none used

The low-power part's power by class and unit was written by ``make
power-report`` after its sign-off and equals ``lp/power_classes.csv``.

The release run
---------------

In the same clone, after the build::

  signoff run signoff/smilax_bie_lp.toml --release --out build/signoff/release_lp
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  slack        96 of 96 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           3 of 3 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smilax_bie_lp: 31 passed; not applicable: antenna, levels, faults

It took 15 minutes, in all four modes at SS, TT and FF, with the power goal
(96.274 mW, at most 118.0) and nothing open. The same ``--release`` run in
the working build at commit 17134f8 gave the same verdict and figures.
