.. ----------------------------------------------------------------------------
.. 040-slice-lead-stages.rst  Slices levelled with the spine after the tree
.. ----------------------------------------------------------------------------

=======================================================
040 Slices levelled with the spine after the clock tree
=======================================================

1. Cause
========

The layout of run 039 passed sign-off at both levels, but two of the
project's own checks failed on it, both of which release 1.0 passed:

- flat timing (``make check-flat-timing``): setup -17.3 ps at SS, hold
  -20.2 ps at SS and -33.8 ps at FF, 11 of 16 mode and corner results
  negative;
- the port registers' clocks (``make check-port-clocks``): 50.0 ps (SS) and
  46.5 ps (FF) from their clock's mean, against 30 ps.

Both count from the mean clock arrival over every register, the slices'
included. On that layout the slices' registers were clocked 55.4 ps (SS) and
47.8 ps (FF) ahead of the spine's. Probes of the final databases of release
1.0 and of run 039, each with its own extracted SPEF, read as follows (SS):

=====================================================  ============  ==========
Figure                                                 Release 1.0   Run 039
=====================================================  ============  ==========
Slice's mean register insertion, its own view          233.9 ps      212.3 ps
Slice registers ahead of the spine, after routing      31.2 ps       55.4 ps
Slice registers ahead of the spine, after the tree     33.7 ps       40.7 ps
Mean arrival of the spine's registers                  850.7 ps      928.1 ps
Arrival at the output of the clk trunk's middle        310.4 ps      349.8 ps
Arrival at the output of tap 0                         540.6 ps      612.1 ps
Hold buffers at global routing                         7,580         11,891
=====================================================  ============  ==========

The slice of the new RTL has its registers 21.5 ps earlier inside the slice
than release 1.0's. The top's tree levels the spine's registers with the
latest of them, not with their mean, so the slices start further ahead.
Left so until routing, the hold repair at global routing padded every path
out of a slice for the lead, the lane outputs and the paths into the spine
among them (11,891 buffers, and up to ten on one path from ``g_slice[2]``
into ``u_broadcast``), and the lead then grew by 15 ps in routing. The stages
that run 035 put ahead of the slices after routing could not go in, since
those padded paths kept only 7 ps of setup.

The clk trunk also came out slower: its M7 runs up the spine jog onto M5 and
M6 in more places than release 1.0's (``clk_trunk_2_out``: 68.5 um off M7,
against 17.8), which made tap 0 71.5 ps later at SS. The trunk feeds slices
and spine alike, so this moved no register against another; the cause of the
congestion behind the jogs, in the placement of the spine, was not found.

2. Change
=========

Commit 02152fe changes the top's flow in three places.

- After the tree (``flow/mekong_sf/post_cts.tcl``), each slice's leaf clock
  buffer gets stages, as many as bring the slices' mean register arrival
  (clk pin plus the view's mean insertion) nearest the spine's at FF, where
  flat hold binds. Here that is three, for a lead of 40.7 ps (SS) and
  31.1 ps (FF); a stage costs 21.4 and 11.0 ps.
- After the alignment of the taps on the routed wires
  (``flow/mekong_sf/post_route.tcl``), the registers that each upper tap's own
  tree clocks get stages between the tap and that tree, by the rule of the
  taps, against the mean of all the clk registers. Those trees are shallow
  and the spine's below tap 0 is deep and slows down more in routing, so
  after the row alignment the north slices' reset registers on tap 3 lay
  30.1 ps (SS) and 47.2 ps (FF) ahead of the clk mean. Two stages went on
  each of taps 2 and 3.
- The hold repair on the routed wires pads no path below 25 ps of setup at
  SS (``TOP_HOLD_SETUP_MARGIN``). Timed flat, the paths from ``dec1_ready``
  into the decision registers read 19.7 ps less setup than the flow's own
  timing, and hold buffers on their shared branches had left them 15.2 ps in
  the flow, -4.5 ps flat.

``delay_stage`` now moves kept cells among the loads of a tap, since a
slice's first stage now hangs there.

3. Trials on the run 039 placement
==================================

Each row was laid out from the placement of run 039 (commit d241f86, whose
placement the change does not touch) and timed by ``make
check-flat-timing``, ``make check-port-clocks`` and ``signoff run
signoff/mekong_sf.toml --only slack``, each in its own folder.

===  ===========================================  ===========  ===========  ===========  ==============
Row  Layout                                       Flat setup   Flat hold    Port clocks  Sign-off slack
                                                  SS           FF           SS, FF       setup, hold
===  ===========================================  ===========  ===========  ===========  ==============
a    run 039                                      -17.3        -33.8        50.0, 46.5   +0.6, +9.2
b    three stages ahead of each slice after the   -1.1         +10.2        38.0, 32.0   +12.0, +10.1
     tree
c    and two stages on each upper tap's own       -4.5         +10.2        27.6, 26.2   +15.6, +10.0
     registers
d    and 25 ps of setup kept by hold repair       +7.3         +6.1         27.7, 26.2   +16.5, +10.1
===  ===========================================  ===========  ===========  ===========  ==============

In row b the hold repair at global routing added 6,236 buffers (11,891 in run
039), the slices' registers came out 10.2 ps later than the spine's at SS and
15.2 ps ahead at FF, and the mean arrival of the spine's registers at SS fell
to 884.6 ps. The port registers furthest from the mean were then the reset
registers of the north slices, on tap 3, 38 ps early. Row d is commit
02152fe: the flow's report after routing gives the slices' registers 8.7 ps
later than the spine's at SS and 15.9 ps ahead at FF, and the spine's
registers a mean arrival of 886.3 ps at SS (850.7 ps in release 1.0).

4. Sign-off
===========

A clone of main at commit 02152fe with an empty ``build/`` ran ``make all``
(8 minutes). The final DEF of each level equals, by MD5, the one of row d
(top ``31dee5c7...``, slice ``9cb273b7...``, the slice's unchanged since run
039). The sign-off runs wrote the record (``make signoff-slice
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, 43 minutes, then ``make signoff-top
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, 88 minutes, each beside other
runs: the first ``make checks`` and ``--only drc`` runs of seeds 2 and 3)::

  SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mekong_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal run 039's. The top's worst ends at sign-off::

  output_setup/func/SS  +16.5 ps  rst_n to axil_wready
  setup/func/SS         +17.7 ps  scan_in[2] to u_dec0_arb.g_spine[4].g_far.data_q[61]/SI
  hold/func/SS          +17.7 ps  dec0_ready to u_dec0_arb.out_data_q[31]/D
  hold/func/FF          +10.1 ps  u_csr.ready_q[3] to u_dec1_arb.g_buffer[0].entry_q[34]/SI

=======================  ===========  ===========
Figure                   Run 039      Run 040
=======================  ===========  ===========
Top setup, SS            +0.6 ps      +16.5 ps
Top hold, FF             +9.2 ps      +10.1 ps
Top cell area            8,968 um2    8,599 um2
Top power, workload      482.3 mW     481.7 mW
Top IR, VDD and VSS      1.42, 1.65%  1.36, 1.65%
Top wire length          970,975 um   967,695 um
Top mutants              30 and 20    30 and 20
=======================  ===========  ===========

``make checks`` in the same clone, after both sign-off runs, gave 10 passed
and 0 failed (3 minutes, since it reused the results of a first ``make
checks`` made beside the slice's sign-off run, 18 minutes, in which only
ir-scaling failed, for want of the sign-off reports)::

  PASS flat-timing: 16 setup and hold results met, worst hold func FF 6.1 ps
  PASS port-clocks: slice clk SS spread 7.2 ps, FF 6.2 ps; top clk SS spread 27.7 ps, FF 26.2 ps
  PASS ir-scaling: slice 0.183% (limit 0.5%), top 2.135% (limit 2.5%), together 2.317% (limit 3.0%)
  PASS tap-bist: 8 slices started, DONE and PASS read through the TAP in 9157 core cycles (3 polls)
  PASS scan-shift, reset-x, slvt (block 1.2%), utilization (slice 54.5%), chains, exception-proof

``make checks-bad`` in the same clone then saw each of the ten checks fail
on its bad input (10 passed, 3 minutes); the verdicts are in
``scripts/README.rst``, section 5.

Flat timing by mode and corner: setup +7.3 ps at SS and +91.8 ps at FF, hold
+23.9 ps at SS and +6.1 ps at FF in func, capture and bist; shift the same
for hold. The worst flat setup end is the scan input of ``u_csr.wdata_q[0]``,
an axi_clk register, from the ``scan_in[0]`` port, which func mode times
against clk.

``make timing-figures`` on the same layout: the pins tolerate axi_clk up to
47.8 ps later than clk (hold of clk to axi_clk at FF, at
``u_csr.rdata_q[24]``) and up to 7.3 ps earlier (setup of clk to axi_clk at
SS, from the ``scan_in[0]`` port into the scan input of
``u_csr.wdata_q[0]``); release 1.0 allowed 48.8 and 40.5 ps. A copy of the
figures' script that also reported the paths starting at clk registers
(``-from [all_registers -clock clk]``), run once on the same layout and not
committed, gave those paths +101.8 ps (SS) and +470.6 ps (FF) of setup into
axi_clk, so they alone would allow axi_clk 54.3 ps earlier. axi_clk reaches the top's registers 24.0 ps (SS) and 29.5 ps
(FF) ahead of its 9,782 clk registers. The top holds 6,291 hold buffers and
the slices 23,280. On the 2,912 paths from the slices into the arbiters'
registers the hold slack at FF is at worst +32.0 ps and at median +123.5 ps
(2 between 20 and 40 ps, 325 between 40 and 80, 2,046 between 80 and 160,
539 above), and at SS at worst +135.6 ps.

DRC at the top: the whole run's draw and ``signoff run signoff/mekong_sf.toml
--only drc --seed N`` for seeds 2, 3 and 4 (5 or 8 jobs, each in its own
``--out``) passed, each with 3 of 3 items and its markers only in the 16
rules that stock blocks break too. ``make drc-windows`` counts the windows
they judged together::

  build/signoff/mekong_sf: 583 windows, 583 not in the draws before it
  drc-top-seed2: 583 windows, 330 not in the draws before it
  drc-top-seed3: 583 windows, 252 not in the draws before it
  drc-top-seed4: 583 windows, 233 not in the draws before it
  RESULT drc-windows judged 1398 of 2914 (48.0%), not judged 1516

The slice's layout is that of run 039, whose five draws judged 152 of its
312 windows; no slice draw was repeated.

5. Not checked
==============

- The congestion in the spine's middle at global routing (78,480 tracks of
  overflow in the first routes, 34,269 in release 1.0) and the jogs of the
  clk trunk that come with it have no found cause.
- Sign-off still reads the deepest spine paths worse than the flow's own
  timing does, for the cause not found in run 039.
- The port registers' clocks pass with 2.3 ps (SS) and 3.8 ps (FF) to spare:
  a stage costs 21 ps at SS and 11 ps at FF while the gaps it closes are
  about equal at both corners, so the stages cannot level both corners at
  once.
