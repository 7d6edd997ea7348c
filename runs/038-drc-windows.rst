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
6     4     5,275    792,534                176
7     11    2,177    755,943                145
8     4     5,003    788,584                112
9     10    2,269    779,861                121
====  ====  =======  =====================  ===========================

The markers not judged lie in the 16 rules that stock blocks break too,
as each run's note says, and each check passed on the rules it judges.

``make drc-windows``, run on these nine folders with the release DEF,
placed each window file by its vias (section 4 gives the method; on the
first seven draws the version of commit bbb5f62 gave the same counts) and
counted::

  RESULT drc-windows judged 2134 of 2914 (73.2%), not judged 780; grid 31 x 94 of 9.943 x 9.979 um

The first three draws, those named in the release's review, judged 1,159
distinct windows together (39.8%, 1,755 not judged), the first five
1,580 (54.2%) and the first seven 1,901 (65.2%).

4. The slice's windows
======================

The slice's drc check draws 63 of its 312 windows. On the release layout
of the slice, the default draw and seeds 2 to 10 ran as ``signoff run
signoff/sf_slice.toml --only drc [--seed N] -j 5``, two side by side, each
in 405 to 438 seconds, and each passed with 3 of 3 items (52,127 to 57,084
markers in the 14 rules that stock blocks break too). The first placement
method of ``scripts/drc_windows.py`` stopped on the default draw's
``window54.gds``: that window lies mostly over an SRAM macro, so only 1,554
of the file's 3,681 vias lay in it and the rest in its margin. The script
now places each file by the center of the box around its vias, and stops
when that box spans more than 1.5 windows; it was seen to stop on a run
folder whose first file also held the second's shapes. With it::

  make drc-windows DRC_WINDOW_DEF=<slice 6_final.def> DRC_WINDOW_RUNS="<ten folders>"
  RESULT drc-windows judged 180 of 312 (57.7%), not judged 132; grid 13 x 24 of 9.936 x 9.652 um

The draws after the fifth added only 4 to 9 new windows each, so the
slice's draws do not spread evenly over its windows; why was not examined.
The same script on the top's nine draws gave the counts above, draw by
draw, with every via box at most 1.15 windows wide or tall. The slices'
layout also lies in the top's windows, whose draws judged 73.2% of the die.

5. Not checked
==============

780 of the top's 2,914 windows were not judged by any draw counted here.
A draw of 583 windows takes about six core-hours (5,200 to 7,100 seconds
at 3 or 4 jobs, 2,200 to 2,900 at 8 to 11), and each further draw adds
fewer new windows, so judging every window this way was not attempted.
132 of the slice's 312 windows were not judged at the slice's level. The
DRC deck is the flow's, and no other deck for the kit was run.
