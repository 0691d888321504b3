Release 1.3
===========

Release 1.3 is layout r11, the 1.25 GHz speed grade of release 1.2
(``layout_r11.rst``), beside release 1.2's standard part, layout r10. Both were
built in a fresh clone beside the lock (review row R29), with an empty build
folder.

The build
---------

``make signoff SIGNOFF_RECORD=--record`` at commit a41490c rebuilt releases
1.0 and 1.1 (r8 and r9, checked byte for byte against ``release/1.0/`` and
``release/1.1/``), the metal ECO of release 1.2, its views, and release 1.3's
synthesis at 800 ps, placement, tree, routes, repair on sign-off's parasitics
and views, in 49 minutes. ``make release-1.2-check`` and ``make
release-1.3-check`` then found r10 and r11 equal byte for byte (final DEF,
netlist and chain list) to the working build's, in which r11 was signed off.

The build stopped at the next step, the fast part's layout pictures, because
that commit had no ``runs/fast`` folder to write them into. The target now
makes the folder (commit 32b3a03). That commit was pulled into the same clone,
and the rest was run there: ``make layout-fast-pictures`` and ``make
signoff-checks SIGNOFF_RECORD=--record``, the whole sign-off of both parts
with our own runs after each.

Both parts' whole runs in that clone passed with the lock checked::

  signoff run signoff/smilax_bie_metal.toml --record
  PASS  lock         2 of 2 items passed, 1 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS smilax_bie_metal: 30 passed; not applicable: antenna, levels, faults, record

  signoff run signoff/smilax_bie_fast.toml --record
  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 14 s
  PASS  slack        96 of 96 items passed, 370 s
  PASS  frozen       4 of 4 items passed, 408 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS smilax_bie_fast: 30 passed; not applicable: antenna, levels, faults, record

Their figures equal the working build's (release 1.2: setup +13.2 ps, hold
+8.0 ps, 131.4 mW; release 1.3: setup +40.7 ps, hold +10.0 ps, 134.2 mW at
800 ps), and the rows they wrote are those committed in ``runs/signoff.csv``.
Our own runs after each passed: the netlist runs, the scan shift of all 24
chains, the target check, the drop maps and the spare table, and the wrapper
bench once. For release 1.3: all five netlist runs, 24 of 24 chains, the
target check (SLVT 16.4%), drop maps of 1.64%, 1.37% and 1.52% at 1.25 times
peak with every current 1.05 times, and 48 spare groups with none used. The
resumed part (pictures, both whole runs and the own runs) took about two
hours, the release runs 24 minutes each beside the own runs.

The release runs
----------------

In the same clone, each part's release run, each with its own ``--out``::

  signoff run signoff/smilax_bie_fast.toml --release --out build/signoff/release_fast
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 19 s
  PASS  equiv        6 of 6 items passed, 415 s
  PASS  slack        96 of 96 items passed, 460 s
  PASS  frozen       4 of 4 items passed, 524 s
  PASS  clocks       32 of 32 items passed, 998 s
  PASS  sdc          39 of 39 items passed, 1002 s
  PASS  drc          3 of 3 items passed, 1384 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smilax_bie_fast: 31 passed; not applicable: antenna, levels, faults

  signoff run signoff/smilax_bie_metal.toml --release --out build/signoff/release_metal
  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 12 s
  PASS  frozen       5 of 5 items passed, 439 s
  PASS  equiv        6 of 6 items passed, 729 s
  PASS  drc          3 of 3 items passed, 1439 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smilax_bie_metal: 31 passed; not applicable: antenna, levels, faults

Release 1.3's run took 24 minutes, release 1.2's 24 minutes, each with nothing
open, in all four modes (func, func_b_off, shift, mbist) at SS, TT and FF.
``lock`` passes in both, so release 1.2's record now shows the lock check too
(review row R29). ``signoff/pending`` is empty. The bench took 42 s inside
each whole run, over sign-off's 40 s note.

CI
--

CI (``.ci/run``, 26 steps) passed in a fresh clone with an empty ``HOME`` at
commit a41490c, in 14.5 minutes beside the build above, and at commit f43acf0,
the release's records, in 16.8 minutes on its own.
