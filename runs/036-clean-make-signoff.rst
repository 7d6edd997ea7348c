.. ----------------------------------------------------------------------------
.. 036-clean-make-signoff.rst  make signoff from a clean checkout, and bench gaps
.. ----------------------------------------------------------------------------

===================================================
036 make signoff from a clean checkout, bench gaps
===================================================

1. Cause
========

``make signoff`` had never run as one command. Runs 034 and 035 built the
levels step by step and ran each sign-off by hand, so the target that
rebuilds both levels from a clean checkout, signs both off and runs the
project's checks was untested as a whole. Two gaps in the bench were also
open. Sign-off's mutant draw of the top kept survivor 111 in the tracker's
broadcast wake-up, and review row DR-27 had no bench case.

2. Clean run
============

A clone of commit b702305 with an empty ``build/`` ran ``make signoff
SIGNOFF_JOBS=11``. Both levels reached GDS in 12 minutes (slice synthesis
to views 4 minutes, top synthesis to GDS 8 minutes). The slice's sign-off
took 34 minutes and the top's 146, and ``make checks`` followed. The
layouts are those of run 035. Both final DEFs are identical byte for byte,
and KLayout finds both GDS files identical in content (they differ only in
their time stamps).

The slice's run gave the figures of runs 032 and 034, which its record
check compared with ``runs/signoff.csv``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's run gave the figures of run 035::

  PASS  drc          3 of 3 items passed, 8218 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 761333 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  sdc          40 of 40 items passed, 8751 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mekong_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks then passed with the figures of run 035 (flat hold
+4.4 ps at FF, port register spread 21.2 ps at FF, IR scaled to 2.394%,
BIST through the TAP in 9,157 cycles)::

  10 passed, 0 failed

The whole target took 220 minutes and exited 0.

3. Bench gaps
=============

The survivor of the top's draw sits in the chain that wakes waiting write
misses one per cycle when a slice's broadcast slot frees. The stuck link
wakes one extra miss, which replays, finds the slot taken and waits again.
Decisions stay correct, so only the number of lookups changes. Case (m) of
the tracker run queues 18 write misses behind a held broadcast in every
slice, frees the slot once per round and reads the slice's LOOKUPS counter
around each freeing. One more miss must take the slot each round, with at
most five lookups, since the first woken miss takes the slot at P3 four
cycles after its wake (specification, section 3.4, rule 7). The bound is
also the value that the RTL gives, so the case has no margin: a cycle more
on the replay path would fail it.

Case (h), a write behind a release, had been taken to cover DR-27. With the
replay's own way counted busy (a copy of the tracker without the fix) it
still passed, because the release clears the way and the replay takes it
as a free way. Case (n) keeps seven ways of a set busy, lets a write miss
evict the eighth line and queues a write of the evicted line behind the
BACK_INV. When the BACK_INV completes, the write takes over a way that now
holds the newcomer, and its replay must evict the newcomer. Without the fix
it waits on the set and no decision comes.

The table gives sign-off's function checks before and after the two cases
(``--only bench,coverage,mutants`` on commit 3c65c2f, and the whole runs
before it).

==========================  ====================  ====================
Figure                      before (runs 034/5)   commit 3c65c2f
==========================  ====================  ====================
top draw, all / control     30 of 30, 19 of 20    30 of 30, 20 of 20
slice draw, all / control   29 of 30, 20 of 20    29 of 30, 20 of 20
lines, branches             100%, 100%            100%, 100%
tracker run                 3.6 s                 4.5 s
all nine runs together      not recorded          16.6 s
==========================  ====================  ====================

``--only gatesim`` passed at both levels with the new bench (18 of 18
each). The unit benches in ``tests/unit``, which nothing had run and which
had fallen behind the interface definition, now run in ``make unit`` and
in CI, and the slice's unit bench catches the slice's survivor 13 at the
slice's own IJTAG ports.

4. Third DRC draw
=================

A third draw of DRC windows (``--only drc --seed 3``, 10 jobs, its own
output folder) passed on the same layout, beside the end of the clean
run::

  PASS  drc          3 of 3 items passed, 5647 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 739572 markers lie in 16 rules that stock blocks break too, and are not judged

5. Slice with the new bench
===========================

A whole sign-off run of the slice on commit d419862 (11 jobs, 29 minutes),
with the bench of cases (m) and (n), passed again with the recorded
figures::

  PASS  gatesim      18 of 18 items passed, 1475 s
  PASS  mutants      2 of 2 items passed, 1569 s
          note: survivor 13 (all): rtl/sf_cdc_sync.sv:18: u_ijtag.u_done_sync.stage1 is never reset
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

6. Not checked
==============

The clean run used commit b702305, so its mutant figures are those of the
bench before cases (m) and (n), with survivor 111. At the top the new
bench has run only in the ``--only`` runs named above, not in a whole run. The slice's
survivor 13 remains a survivor in sign-off's terms. The three DRC draws
judged 583 windows each, and how far they overlap was not counted.
