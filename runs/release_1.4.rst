Release 1.4
===========

Release 1.4 is the three-lane derivative, layout r21 (``layout_r21.rst``),
beside releases 1.0 to 1.3, which do not move. It was built in a fresh clone
of commit bae0948 beside the lock, with an empty build folder (review rows R29
and R32).

The build
---------

One uninterrupted ``make signoff SIGNOFF_RECORD=--record`` at commit bae0948
ran from 09:39 to 11:22, 6,166 s (1 hour 43 minutes), and ended with exit 0.
A CI run in another clone shared the machine for its first 11 minutes. It
rebuilt:

- releases 1.0 and 1.1, layouts r8 and r9, equal byte for byte to
  ``release/1.0/`` and ``release/1.1/`` (``3_place.def``, ``6_final.def``,
  ``6_final.v`` and ``scan_chains.txt``: OK);
- release 1.2's metal ECO (r10) and its views, and release 1.3's fast part
  (r11) from its own synthesis with its views; ``make release-1.2-check`` and
  ``make release-1.3-check`` in the clone afterwards gave OK for all six files;
- the derivative from synthesis through r21 to its views in
  ``build/views_lanes3``; its final DEF, netlist and chain list equal the
  working build's, whose checksums are now ``release/1.4/layout.sha256``.

Then the three whole sign-offs, one at a time, each with ``--record``, and
beside them each part's own runs::

  SIGNOFF PASS smilax_bie_metal: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS smilax_bie_fast: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS smilax_bie_lanes3: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote each configuration's figures into ``runs/signoff.csv``; the
rows of releases 1.2 and 1.3 came out unchanged, and the derivative's are
r21's (setup +26.8 ps, hold +10.0 ps at FF, 176.9 mW, 72,929 um2). The speed
grade's run no longer notes its design file's flow constraints, which now
name ``constraints/func_fast.sdc``.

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

The wrapper bench with the internal checks ran once, with release 1.2's own
runs, and passed.

The release run
---------------

In the same clone, after the build::

  signoff run signoff/smilax_bie_lanes3.toml --release --out build/signoff/release_lanes3
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        96 of 96 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS smilax_bie_lanes3: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` is empty.
