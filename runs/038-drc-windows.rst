.. ----------------------------------------------------------------------------
.. 038-drc-windows.rst  Further DRC draws on the release layout of the top
.. ----------------------------------------------------------------------------

======================================================
038 Further DRC draws on the release layout of the top
======================================================

1. Cause
========

Sign-off's drc check judges a draw of 583 of the top's 2,914 windows. Run
037 counted the distinct windows of two draws on the release layout, the
release run's and a ``--seed 2`` draw (909 windows, 31.2%). The third
draw, ``--seed 3`` in run 036, had passed on the same layout, but its
folder was not kept, so its windows were not counted. This run draws
those three again on the release layout, adds further seeds, and counts
the distinct windows of all of them.

2. Release layout rebuilt
=========================

A clone of commit b2814ac (release 1.0) with an empty ``build/`` ran
``make all`` with the flow's own thread counts and reached both GDS files
in 11 minutes. The earlier build was not at hand to compare byte for
byte, so the layout was compared by its figures: ``signoff run
signoff/mekong_sf.toml --only slack,electrical -j 3`` (its own output
folder, 11 minutes) gave the release figures::

  PASS  electrical   25 of 25 items passed, 639 s
  PASS  slack        84 of 84 items passed, 641 s
  figures: period_ns=0.937 setup_slack_ns=0.005772 hold_slack_ns=0.003115

and the three draws that had run before gave the same marker counts as in
runs 036 and 037 (761,333 for the release draw, 774,588 for seed 2 and
739,572 for seed 3).

3. Draws
========

Each draw ran as ``signoff run signoff/mekong_sf.toml --only drc [--seed
N] -j J --out build/signoff/drc.sN``, several side by side, and each
passed with 3 of 3 items:

====  ====  =======  =====================  ===========================
Seed  Jobs  Seconds  Markers not judged     Windows not in earlier draws
====  ====  =======  =====================  ===========================
none  4     5,280    761,333                583
2     4     5,354    774,588                326
3     4     5,237    739,572                250
4     3     7,119    792,089                232
5     8     2,919    762,822                189
====  ====  =======  =====================  ===========================

The markers not judged lie in the 16 rules that stock blocks break too,
as each run's note says; no marker lies in another rule.

``make drc-windows`` (commit bbb5f62), run on these five folders with the
release DEF, placed each window file by its vias (at least 61% of each
file's vias lie in one window) and counted::

  RESULT drc-windows judged 1580 of 2914 (54.2%), not judged 1334; grid 31 x 94 of 9.943 x 9.979 um

The first three draws, those named in the release's review, judged 1,159
distinct windows together (39.8%, 1,755 not judged).

4. Not checked
==============

1,334 of the top's 2,914 windows were not judged by any draw counted here.
A draw of 583 windows takes about six core-hours (5,200 to 7,100 seconds
at 3 or 4 jobs), and each further draw adds fewer new windows, so judging
every window this way was not attempted. The slice's windows were not drawn again. The DRC deck is the
flow's, and no other deck for the kit was run.
