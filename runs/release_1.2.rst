Release 1.2
===========

Release 1.2 is layout r10, the metal-only ECO of the pass bits on release
1.1's layout r9 (``layout_r10.rst``). We built it in a fresh clone of commit
f0c93d8 with an empty build folder: ``make signoff SIGNOFF_RECORD=--record``
rebuilt releases 1.0 and 1.1 byte for byte, the metal ECO, the views and the
whole sign-off in 107 minutes, and its views equal the ones committed at that
commit. In the same clone, the release run
``signoff run signoff/smilax_bie_metal.toml --release`` then ended::

  PASS  rebuilt      4 of 4 items passed, 13 s
  PASS  frozen       5 of 5 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 743 s
  PASS  drc          3 of 3 items passed, 1332 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smilax_bie_metal: 30 passed; not applicable: lock, antenna, levels, faults

It took 22.5 minutes, with nothing open, in all four modes (func, func_b_off,
shift, mbist) at SS, TT and FF. The figures equal those of the whole run
(setup +13.2 ps, hold +8.0 ps, 131.4 mW). ``signoff/pending`` is empty.

Each earlier release's own configuration also passed ``rebuilt`` on its own
build in the working tree, with its views in ``release/1.0/views`` and
``release/1.1/views`` (``make release-1.0-views``, ``make release-1.1-views``)::

  signoff 1.6d: smilax_bie (block, asap7)
  PASS  rebuilt      4 of 4 items passed, 13 s
  signoff 1.6d: smilax_bie_eco (block, asap7)
  PASS  rebuilt      4 of 4 items passed, 12 s

CI (``.ci/run``, 22 steps) passed in fresh clones with an empty ``HOME`` at
commit f0c93d8 (18 minutes, beside ``make signoff``) and at commit e436887
(15.5 minutes, beside this release run).
