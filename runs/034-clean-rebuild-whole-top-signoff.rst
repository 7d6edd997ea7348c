.. ----------------------------------------------------------------------------
.. 034-clean-rebuild-whole-top-signoff.rst  Clean rebuild and whole sign-off of the final top
.. ----------------------------------------------------------------------------

=====================================================
034 Clean rebuild and whole sign-off of the final top
=====================================================

1. Cause
========

Run 033 left the final top layout without a whole sign-off run. DRC and the
timing audits had not run on it, and the top's row in ``runs/signoff.csv``
held the figures of an earlier layout. Two of the project's own checks,
flat timing and the port register clocks, missed by a few picoseconds
without a located cause.

2. Rebuild
==========

Both levels were built again from an empty ``build/`` on commit 80c924e
(``make`` step by step, the slice on four threads and the top on six). The
slice took 3 minutes to its views and the top 7.5 minutes to GDS. The
layouts repeat those of runs 032 and 033: the slice's whole run wrote the
same 18 figures to ``runs/signoff.csv``, and flat timing of the top gave
the same misses to the tenth of a picosecond. The top's thread count is now
pinned in the make files (six), since make's default had been four.

The slice's whole sign-off run (8 jobs, 43 minutes, with ``--record``)
passed again::

  SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3. Whole run of the top
=======================

The top's whole sign-off run (11 jobs, 113 minutes, with ``--record``) on
the rebuilt final layout of run 033 passed every check::

  PASS  drc          3 of 3 items passed, 6448 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 761333 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  clocks       44 of 44 items passed, 6720 s
  PASS  sdc          40 of 40 items passed, 6727 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mekong_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the recorded figures against those of run 033's whole run,
which judged the first strip layout.

==================================  ==================  ==================
Figure                              033, whole run      034, whole run
==================================  ==================  ==================
setup WNS, SS                       -15.5 ps            +5.8 ps
hold WNS, FF                        -11.2 ps            +2.9 ps
cell area                           8,759 um2           8,676 um2
core area                           289,115 um2         289,032 um2
wire length                         935,188 um          942,041 um
power (estimate)                    483.5 mW            482.9 mW
checks passed                       23                  29
==================================  ==================  ==================

The run left notes that are not failures. DRC judged 583 of the die's
2,914 windows. The multicycle and false paths inside one clock need the
project's own proof, which for the false path into the SI pins of the
scan_last flops did not exist when the run was made. Seven mutants of the
top's draw survived within the bars (three of 30 over all modules, four of
20 in control logic), all in slice modules.

4. Slices against the spine
===========================

Flat timing still misses hold at FF by 4.9 ps on 25 ends, from dec*_ready
into the decision registers, and the port register clocks by 0.4 ps. Both
have one cause. Timed flat, the mean clock arrival over the registers of
each group is as follows.

=====================  ==========  ============  ============
Registers              Count       SS mean (ps)  FF mean (ps)
=====================  ==========  ============  ============
spine (top level)      9,783       852.8         508.8
slices, all eight      40,760      827.9         484.4
slices, lowest slice   5,095       821.6         480.8
slices, highest slice  5,095       834.8         489.4
=====================  ==========  ============  ============

The spine's registers are clocked about 24 ps after the slices' at both
corners. The tree builder levels the spine's sinks with the slices' latest
registers rather than with their mean, which falls midway in the view's
clock tree paths. Sign-off times the slices by their views and counts the
port budgets from the spine's own registers. Timed flat, four fifths of the
registers are the slices', so the mean arrival, and with it every port
budget, moves 20 ps earlier. The dec*_ready ends keep +15.8 ps of hold at
FF in sign-off terms and read -4.9 ps flat. Their setup at SS reads +7.6 ps
in sign-off, so the port's window between setup and hold is about 23 ps
and cannot take 20 ps more of hold padding.

The port paths pay for a deep tree. At SS the spine's registers are
clocked about 850 ps after the clk port, and the 5% derates, which no
common path offsets against a port, take about 85 ps from each port path.
The dec*_ready path into the decision registers is about 285 ps long at SS and
about 82 ps at FF, so it cannot be both padded for hold and kept within
its setup budget.

An experiment put one delay stage at each slice's clk pin after routing,
as many as kept the slices' registers ahead of the spine's at both corners
(one stage, 12 ps at FF and 20 ps at SS), and repaired setup and hold as
before. Flat timing and the port clocks then read as below, so the change
was not taken.

======================================  ==============  ==================
Figure (flat)                           final layout    one stage a slice
======================================  ==============  ==================
setup WNS, SS                           +29.7 ps        -12.9 ps (67 ends)
hold WNS, FF                            -4.9 ps (25)    -4.7 ps (5)
port registers, spread at FF            30.4 ps         24.0 ps
======================================  ==============  ==================

With the slices' registers nearer the spine's, the flat mean arrival moved
later, most at SS, and setup missed instead. The five worst of the 67 ends
were decision registers and grant slots, which dec*_ready enables, and the
worst path ran from dec1_ready into ``u_dec1_arb.out_data_q[0]``. The window moves with the reference
rather than widening. Closing the flat check needs a wider window on the
ready path: a shallower tree in the spine, which loses less to the
derates, or a decision output whose ready reaches fewer registers.

5. Exception proof and mutants
==============================

The false path into the SI pins of the four ``scan_last`` flops, the one
exception inside a clock, now has its proof (``check-exception-proof``).
The routed netlist is read with the cells' Liberty functions, and the SAT
solver shows that every SE pin is 0 under each mode's case analysis and
that the flop then takes D whatever SI is. A netlist with one SE pin moved
to its own SI net fails::

  PASS exception-proof capture: 4 scan_last flops, SE is 0 whenever scan_en is 0 (test_mode 1), next state independent of SI with SE 0 (SDFHx1_ASAP7_75t_R)
  FAIL exception-proof func: SE of scan_last_2 can be 1 while scan_en is 0 (test_mode 0)

Three mutants of the slice's draw had survived. Two let a lookup take the
bank of the oldest of two queued tag writes, which the queue-full stall
turns into a delay only. The RAM model now logs each enabled access, and
the testbench rebuilds the write queue from the macro pins and fails when
a macro serves anything but the oldest write while two are queued (DR-01).
A new phase of the throughput run makes replays meet such a backlog::

  BENCH FAIL: slice 6: the oldest tag write waited in cycle 9154 with the write of set 136 queued (cycle 9157)

===========================  ==================  ==================
Slice draw                   before              after
===========================  ==================  ==================
all modules (bar 26 of 30)   28                  29
control logic (bar 14/20)    19                  20
survivors                    13, 30, 106         13
bench time, nine runs        12.4 s              12.4 s
===========================  ==================  ==================

Mutant 13 leaves the first stage of the DONE synchronizer without its
reset. The difference lasts until the second tck edge after trst_n, while
the same reset keeps the segment's switch closed, the instruction register
at IDCODE and the lock synchronizer locked, so it reaches no port of the
slice or the top. The testbench cannot reach inside the design, so no test
was found for it. The slice's whole run was made again on the new bench
(10 jobs, 31 minutes) and passed, with the same figures.

Seven mutants of the top's draw survived in the slices' tracker, write
queue and tag array, since no test crowded one slice's tracker. Case (l)
of the tracker run now does so in every slice: it fills the write queue
behind lookups of its bank, releases four held DONEs of one set in
consecutive cycles so that replays wait while the next entry is ready, and
holds the broadcast slot busy while four write misses to a full set wait
for it. The macro pin log also fails a cycle in which a slice writes other
than none, one or all eight of its tag macros.

===========================  ===============================  ==========
Top draw                     before                           after
===========================  ===============================  ==========
all modules (bar 26 of 30)   27                               30
control logic (bar 14/20)    16                               19
survivors                    23, 25, 28, 102, 106, 111, 112   111
bench time, nine runs        14.2 s                           17.3 s
===========================  ===============================  ==========

Mutant 111 wakes a waiting write miss in the same cycle as the round-robin
pick rather than a cycle later. A write miss that loses the slot waits
again, so only the order in which waiting write misses take the slot
changes, and the interface leaves that order free.

The bench of commit b903e8d then ran ``--only`` at both levels (lock,
design, bench, coverage, mutants and gate-level simulation), and every one
of those checks passed, with the survivors as above and the recorded bench
figures unchanged::

  PASS  gatesim      18 of 18 items passed, 628 s
  PASS  mutants      2 of 2 items passed, 1345 s
          note: survivor 111 (control): rtl/sf_tracker.sv:393: 'seen | candidates[e]' stuck at 0 in '~seen', in the logic of g_slice[6].u_slice.u_tracker.broadcast_pick

The whole runs of both levels were made on the bench before that commit.
With the write order check in the bench (commit 15a3371), the slice's
whole run and a second whole run of the top (11 jobs, 154 minutes, beside
the ``--only`` runs) both gave SIGNOFF PASS with the same figures.

6. Not checked
==============

DRC judged the 583 windows of one draw out of the die's 2,914. The flat
timing and port-clock misses stand in ``signoff/pending``.
