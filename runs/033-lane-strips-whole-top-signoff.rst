.. ----------------------------------------------------------------------------
.. 033-lane-strips-whole-top-signoff.rst  Lane strips, port references, grid and the first whole top run
.. ----------------------------------------------------------------------------

===================================================================
033 Lane strips, port references, grid and the first whole top run
===================================================================

1. Cause
========

Run 032 left the top with three open items.

* The electrical and parasitics checks failed on all 2,304 lane ports. Each
  lane port lay on the lane pin of a slice in the bottom or top row, so the
  port met a hardened block with no buffer of the top between them, and the
  port net had no wire of its own for extraction.
* No whole sign-off run of the top had been made, and its DRC had not run
  on a current layout.
* Slack passed only by a few picoseconds, and the flow's timing of the
  port paths disagreed with sign-off's by up to 20 ps.

2. Fix
======

Lane strips
-----------

The die grows by a strip of cell rows 5.67 um high along the south and
north edges, below and above the slice columns (308.232 x 937.980 um, from
926.640). The lane ports move onto the die edges on M3, each at the x of the
slice pin it serves, and every lane port meets one buffer in its strip. The
nets on both sides of a lane buffer are kept from repair. The four rows of
each strip next to the slices stay empty, so that the lane wires can turn
under the strip's M5 straps to reach the slice pins, and the slices' grid
halo is 1.08 um along those edges. The strip height is the lowest that
keeps one pair of M6 straps in each strip at the 5.4 um strap pitch.

The first layout with the strips missed setup after routing by 117 ps in
the flow's own timing, on 590 ends. Hold repair at global routing had
padded the paths from the slices of rows 2 and 3 into their spine registers
with seven buffers each, on estimated wires that read the deep spine trees
far later than extraction. After routing those registers kept 179 ps of
hold at FF::

  u_dec0_arb.g_spine[4].g_far.data_q[71]  hold +179.4 ps (FF), setup -117.0 ps (SS)

The stage after routing now takes the hold buffers off every path that
misses setup, or keeps less than the setup repair's 40 ps margin, before
its repairs (``unpad_setup_misses``, 1,498 buffers on that layout), and the
hold repair that follows pads again, on extracted wires, the ends that
need it.

Port references
---------------

Sign-off then read that layout short by 15.5 ps of setup at SS (65 ends,
from scan_in and cmp_data into their first registers) and 11.2 ps of hold
at FF (42 ends, from dec0_ready into the decision registers), while the
flow read both met. The port budgets count from the register nearest the
mean clock arrival. Sign-off times one corner at a time and picks that
register at each, but with both corners loaded the flow must take one
register for both, and the best one stood 42 ps off the mean at FF and
48 ps at SS. The stage after routing now reads the SDC once more with two
references a port, the register nearest the slow corner's mean for the
-max budgets and the one nearest the fast corner's mean for the -min
budgets (``port_references.tcl``)::

  [INFO FLW-0891] clk at slow: mean 895.1 ps, reference u_broadcast.granted_q[0]$_SDFFE_PP0P_/CLK 0.0 ps off.
  [INFO FLW-0891] clk at fast: mean 538.5 ps, reference u_dec1_arb.g_buffer[4].entry_q[55]$_DFFE_PP_/CLK 0.0 ps off.

On the same layout the flow then read dec1_ready into
``u_dec1_arb.out_data_q[40]`` at -1.7 ps against sign-off's -1.8 ps.

The hold repair still left the dec*_ready ends short, because it buffers
the net into the register, whose other inputs keep only 20 ps of setup,
while the short branch from the ready port keeps over 70 ps. Each end that
still misses hold at FF now gets one buffer on the input pin nearest to it
whose paths keep 55 ps of setup at SS (``pad_hold_branches``): 31 ps for
the buffer and about 20 ps by which the flow reads the port paths better
than sign-off.

Grid
----

The whole run of the strip layout read 2.54% of static drop on VDD and
2.76% on VSS against the 2.0% limit, at the node where sign-off draws each
slice's 56.88 mW. Run 032's figure of 1.16% rested on the slices' Liberty
power, before the slice had a whole run of its own. The same analysis on
the floorplan, with the slices alone, gave 2.50% and located the drop in
the top's grid over the slices. Variants of the grid, each analyzed the
same way, are listed below.

==========================================================  ==========
Grid over the slices                                        VDD drop
==========================================================  ==========
run 032: M7 0.544 um and M8 1.6 um, both 10.8 um pitch      2.50%
M7 1.088 um                                                 2.28%
M7 at 5.4 um pitch                                          2.02%
M7 at 5.4 um pitch, 1.0 um wide                             1.68%
M8 at 5.4 um pitch, 2.0 um wide                             1.69%
slices' own M7, 1.0 um, at 10.8 um pitch                    1.85%
both of the last two                                        1.03%
slices' own M7 at 5.4 um pitch, M8 1.7 um at 5.4 um         1.19%
==========================================================  ==========

The last variant was taken, with M7 at 0.544 um and 5.4 um pitch over the
slices and M8 at 1.7 um, 1.0 um apart, because a run of the deck on sampled
windows showed M7.W.2 (at most 0.64 um wide) on the 1.0 um M7 straps and
M8.S.8 (1.0 um beside a wide strap) on the 0.7 um gaps of M8.
The slices' own M7 straps take the place of the block's over them, so the
spine's M7 tracks are unchanged, and M8 carries no signals. The same
analysis gives 1.19% for that grid.

The whole run's IR map also showed the north strip's last row. Its rail on
the die edge got no via from the strip's M5 straps, and on the layout with
the first grid change its VSS read 272 mV::

  fail drop/VSS: 38.859 % (at most 2), 272 mV at port_buffer10968 (31.752, 937.98)

The core now stops one row short of the north edge.

3. Results
==========

The whole sign-off run (12 jobs, 190 minutes, with ``--record``) ran on the
first layout with the strips, before the port references and the grid
change. The final layout, with both, ran ``--only`` afterwards. The table
gives the figures of each.

==================================  ==============  ==================  ==================
Figure                              Run 032         033, whole run      033, final layout
==================================  ==============  ==================  ==================
die (um)                            308.232 x       308.232 x           308.232 x
                                    926.640         937.980             937.980
top cells with taps, routed         74,051          76,262              76,043
hold buffers                        8,629           8,739               8,278
setup WNS, SS                       +4.6 ps         -15.5 ps (65 ends)  +5.8 ps
hold WNS, worst corner              +7.6 ps (FF)    -11.2 ps (FF)       +2.9 ps (FF)
ports meeting logic unbuffered      2,304           0                   0
nets without parasitics             2,304           0                   0
static IR, VDD / VSS                1.16 / 1.24%    2.54 / 2.76%        1.35 / 1.65%
DRC rules outside the stock list    not run         0 (583 windows)     not run
==================================  ==============  ==================  ==================

The IR figures are estimates: sign-off draws each slice from the power of
its own run and the macros from their typical-only Liberty view. Run 032's
figures counted the slices at their Liberty power.

The whole run passed 23 checks, among them the timing audits (sdc 40 of 40,
constrained 33 of 33, exceptions, clocks 44 of 44), DRC on 583 of the die's
2,914 windows with 466,245 markers in the 16 rules that stock blocks break,
LVS, equivalence, gate-level simulation (18 of 18), coverage, mutants,
levels and goals::

  SIGNOFF FAIL mekong_sf (not signed off): 23 passed; failed: routing, ir, drc,
  parasitics, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Of the failures, drc, parasitics, electrical and record failed only on their
pending rows, which named the misses of run 032 that this run had cleared.
Slack and IR failed as above. The routing check stopped when the system ran
out of memory, while a second sign-off run was going::

  error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 308 STEP 3042

On the final layout sign-off's slack (84 of 84), electrical (25 of 25),
parasitics (3 of 3) and IR (2 of 2) checks pass::

  PASS  ir           2 of 2 items passed, 2342 s
  figures: period_ns=0.937 setup_slack_ns=0.005759 hold_slack_ns=0.002885

The same layout passed lock, design, size, placement, structure, crossings,
equivalence, grid, bench, RTL and gate-level simulation (18 of 18), macros,
power, corners, LVS, routing and IR in a second ``--only`` run. With that
run's report, the IR drop scaled to 1.25 times full lookup is 0.207% in the
slice and 2.186% at the top, 2.394% together against 3.0%. The project's
other checks (``make checks``) passed six of eight on the final layout::

  PASS tap-bist: 8 slices started, DONE and PASS read through the TAP in 9157 core cycles (3 polls), limit 40000
  FAIL flat-timing: 4 of 16 negative (hold func FF -4.9 ps; hold shift FF -4.9 ps; hold capture FF -4.9 ps)
  FAIL port-clocks: top clk FF 30.4 ps from the mean at u_reset.distributor_rst_n$_DFF_P_, limit 30.0

Flat timing misses on dec*_ready into the decision registers, the paths of
DR-35. Timed flat, the port budgets count from a mean arrival that includes
the slices' own registers, while sign-off, which times the slices by their
views, reads +2.9 ps. Setup and hold on these paths leave sign-off a window
of about 9 ps, so no further hold padding fits there; a wider window needs
the ready path itself to change. Both misses stand in ``signoff/pending``.

4. Not checked
==============

DRC and the timing audits did not run on the final layout. Its grid over the
slices and its post-routing repairs differ from the layout of the whole run.
A run of the deck on 66 sampled windows of the final layout, with each shape
kept whole, found markers only in the rules that stock blocks break, and is
not part of the project. The whole run's ``runs/signoff.csv`` row holds the
figures of the layout that it judged, not of the final one.
