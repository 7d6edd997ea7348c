.. ----------------------------------------------------------------------------
.. 039-reset-handshakes.rst  Port handshakes at reset, BIST result, top setup
.. ----------------------------------------------------------------------------

=============================================================================
039 Port handshakes at reset, BIST result across a reset, and the top's setup
=============================================================================

1. Cause
========

Two defects of the RTL of release 1.0 needed a change of the laid-out design.

The port handshake flops were cleared only through their D inputs by the
synchronizer outputs, so they acted at the next edge. With rst_n falling
between two edges of clk, reqN_ready, decN_valid and cmp_credit were still
high at the first edge, and a request or decision could be transferred
there and then dropped by the leaf resets. The AXI4-Lite readies stayed high
for one or two axi_clk edges after rst_n, and for one after axi_rst_n. The
top bench judged these handshakes only from the second or fourth edge of a
reset, so it could not see it.

sf_mbist cleared DONE, PASS and FAIL together on rst_n, while the segment
sees DONE through its two-flop synchronizer on tck. A capture within two tck
edges of the reset read DONE 1 with PASS 0x00, a passing run reported as
failed.

The bench's BIST time was also a lower bound: it took one poll interval off
the capture that first saw DONE, which gives the capture before it, one that
did not. It read 2,721 cycles, below the 2,821 that the run takes
(specification, section 6.2).

2. RTL and bench
================

Commit 8b015d4 gates each port handshake with the output of its reset
synchronizer, which falls with the asynchronous assertion, and has the
logic that counts a transfer use the gated handshake. The AXI4-Lite readies
take the synchronizer of axi_rst_n and a new synchronizer of rst_n on
axi_clk (``u_reset.u_rst_sync_csr``); bvalid and rvalid take that of
axi_rst_n. PASS and FAIL are held through a reset and change only during a
run, and the segment captures them masked by its synchronized DONE. Commit
8aae8bd measures the BIST time from the START update to the capture that
first read DONE, and fails the bench below 2,821 cycles.

The bench now judges every handshake from the first edge of a reset,
asserts each reset alone at several points between two edges with every
handshake set to move, and has a new run, ``bist_resets``, that asserts
rst_n at 40 offsets around the capture of a DONE poll after a passing run
and at 9 after a failing one. Each new check was run on both RTL versions
in Verilator:

===========================  ===========================================  ============
Bench run                    Previous RTL (1519d7e)                       New RTL
===========================  ===========================================  ============
resets                       fails: req0/1_ready, dec0/1_valid,           passes
                             cmp_credit and the AXI4-Lite readies high
                             at edge 1 of rst_n; bvalid high at the
                             first axi_clk edge of axi_rst_n
bist_resets                  fails: DONE read with PASS 00 at 14 of 40    passes
                             offsets, FAIL 0 for 5a5a... after a
                             failing run
bist, 2,821-cycle check      fails at 2,721, measured the old way         passes, 3,063
===========================  ===========================================  ============

``signoff run signoff/mekong_sf.toml --only lock,design,bench`` passed 15
of 15 items with all ten runs, and ``make unit`` passed, three unit benches
having followed the new reset behavior of PASS and FAIL. Sign-off's
crossings check on the new layout needed the flops behind the gates
listed in two ``other`` entries; it then passed 13 of 13 items at the top
and 10 of 10 at the slice.

3. Layout of the top
====================

The slice's change moved its sign-off slack from +28.0/+8.9 ps to
+23.3/+10.1 ps (``--only slack``). The top missed setup after each of the
first layouts, each measured with ``signoff run signoff/mekong_sf.toml
--only slack`` in its own folder:

===  ==================================================  ========  =============  =======
Row  Layout                                              Setup ps  Ends missing   Hold ps
===  ==================================================  ========  =============  =======
a    AXI4-Lite readies gated with the clk synchronizer   -153.4    (flow report)  --
b    rst_n synchronized on axi_clk for those readies     -54.8     21, -327 ps    +9.2
c    slice clock stages bounded by the slices' setup     -12.4     9, -41 ps      +9.2
d    a last sizing repair on the routed wires            -12.4     7, -40 ps      +9.2
e    low threshold on the worst path of each short end   -9.4      3, -14 ps      +9.2
f    on the 20 worst paths of each short end             -3.1      3, -6 ps       +9.2
g    and the cells of the 300 worst ends resized         +0.6      none           +9.2
===  ==================================================  ========  =============  =======

Row a timed a path from the clk synchronizer into the axi_clk outputs,
launched one clk period before their capture; the readies now release on
axi_clk. In row b, the post-route step that clocks the slices later to keep
them level with the spine (run 035) added two stages, about 53 ps at SS,
after the last repair, and the paths from the upper slices into the spine
(``g_slice[6].u_slice/evt[4]`` into ``u_csr.evt_q[52]`` the worst) lost
their setup. The stages are now bounded by the setup of those paths, which
kept 7.0 ps in the flow's timing before them, so none went in. Rows d to g
work on the routed and extracted wires (``flow/mekong_sf/post_route.tcl``,
section "Setup on the final wires"). The repair there stops where it rates
the area above the slack and resized only 43 cells; the cells left at the
regular threshold on the paths short of the 40 ps margin then take their
low-threshold twins (339 cells), and the cells of the 300 worst ends are
resized one at a time, each change kept only where the cell and the drivers
of its inputs gain (``flow/mekong_sf/setup_eco.tcl``, 407 cells).

This layout differs from release 1.0's more than the change explains. At
global routing the hold repair met 3,240 ends and added 11,891 buffers, and
the overflow before rerouting was 6,886 against 2,728 in release 1.0, whose
layout was rebuilt from b2814ac alongside and gave its recorded +5.8/+3.1 ps.
After routing the top's clk mean arrival came 75 ps later at SS (928.0
against 852.7 ps), and 2,955 hold buffers had to come off paths that missed
setup. The cause of the difference in the placement was not found.

Sign-off reads the deepest spine paths and the long ones from the upper
slices about 10 ps worse than the flow's own timing of the same extracted
layout does (for example ``u_broadcast.busy_q[1]`` into
``u_dec1_arb.out_data_q[70]``: +6.4 against -3.1 ps in row f, with about 1 ps
more on each of its 23 stages). The cause was not found. The technology's
via resistances are already in the flow's database, and an extraction with
them set again gave the same file.

Tried and not kept: a placement seed of 2 (the same placement), two
settings of the layout tool passed through its environment (the same
layout, byte for byte), and the hold margin at global routing set to 0
(-2.6 ps, 4 ends, with 12,573 hold buffers).

4. Sign-off
===========

A clone of main with an empty ``build/`` ran ``make all`` for the slice on
commit 8aae8bd and for the top on commit 21ec42d, whose changes after 8aae8bd
touch only the top's flow. The final DEF of each level equals, by MD5, the
one on which the last step was developed. The sign-off runs wrote the record,
since the figures had moved (``make signoff-slice SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``, 26 minutes, then ``make signoff-top
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, 59 minutes)::

  SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mekong_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's timing items::

  PASS  slack        84 of 84 items passed, 374 s
  PASS  exceptions   3 of 3 items passed, 3108 s
  PASS  clocks       44 of 44 items passed, 3109 s
  PASS  constrained  33 of 33 items passed, 3109 s
  PASS  sdc          40 of 40 items passed, 3113 s
  figures: setup_slack_ns=0.000593 hold_slack_ns=0.009164

The worst setup path at SS is ``lane_w_in[333]`` into slice 0 in every
mode, and the worst hold path at FF runs between the two request buffers.
Release 1.0 against this run:

=======================  ===========  ===========
Figure                   Run 037      Run 039
=======================  ===========  ===========
Top setup, SS            +5.8 ps      +0.6 ps
Top hold, FF             +3.1 ps      +9.2 ps
Slice setup, SS          +28.0 ps     +23.3 ps
Slice hold, FF           +8.9 ps      +10.1 ps
Top cells, synthesis     40,387       40,030
Slice cells, synthesis   24,307       25,967
Top cell area            8,677 um2    8,968 um2
Top power, workload      482.9 mW     482.3 mW
Top IR, VSS              1.65%        1.65%
Top mutants              30 and 20    30 and 20
Slice mutants            29 and 20    29 and 20
BIST time                2,721        3,063
=======================  ===========  ===========

The release bars were not applied: sign-off refuses ``--release`` together
with ``--record``, because a release compares its figures with the record,
and a run of its own to write the record first did not fit beside the two
whole runs. The figures of both runs are in ``runs/signoff.csv``.

``make checks`` in the same clone gave 8 passed and 2 failed (12 minutes)::

  FAIL flat-timing: 11 of 16 negative (setup func SS -17.3 ps; hold func SS -20.2 ps; hold func FF -33.8 ps)
  FAIL port-clocks: top clk SS 50.0 ps from the mean at u_reset.slice_rst_n[3]$_DFF_P_, limit 30.0;
       top clk FF 46.5 ps from the mean at u_dec0_arb.g_spine[4].g_far.data_q[61]$_DFFE_PP_, limit 30.0
  PASS ir-scaling: slice 0.183% (limit 0.5%), top 2.143% (limit 2.5%), together 2.326% (limit 3.0%)
  PASS tap-bist: 8 slices started, DONE and PASS read through the TAP in 9157 core cycles (3 polls), limit 40000

Both failures follow from the slices' clocks. With no clock stage ahead of
the slices, their registers run 55.4 ps (SS) and 47.8 ps (FF) ahead of the
spine's, so the mean over every register, from which flat timing counts the
port budgets, moves ahead of the top's own mean, which sign-off uses. The
registers of the top at the slices' pins in rows 2 and 3 sit behind the three
stages that the alignment after routing put on the north tap, 50 ps after
their clock's mean. Both stay open.

``make timing-figures`` on the same layout: between clk and axi_clk the pins
tolerate axi_clk up to 13.2 ps later and 42.4 ps earlier than clk (release
1.0: 48.8 and 40.5 ps), and the top holds 10,120 hold buffers and the
slices 23,280 (release 1.0: 8,278 and 28,144). The integration notes and
the hand-off notes carry these figures.

5. Not checked
==============

- The layout differences from release 1.0 at global routing, and the
  10 ps by which sign-off reads the deepest spine paths worse than the
  flow's own timing, have no found cause.
- DRC: besides the sign-off draws, ``--only drc --seed N`` passed for seeds
  2 and 3 at the top and 2 to 5 at the slice. ``make drc-windows`` counts
  1,175 of the top's 2,914 windows judged (583, then 334 and 258 new) and 152
  of the slice's 312 (63, then 39, 22, 13 and 15 new). The other 1,739 and
  160 windows were not judged.
- The tests of the new reset behavior ran on the RTL in the bench and on
  the netlists in sign-off's gatesim; no test drives a reset at a chosen
  point between two edges on the netlist.
- The bench's run ``bist_resets`` read DONE 1 in every capture across the
  reset, so only the segment's unit bench checks the masking of PASS and
  FAIL while DONE is 0.
