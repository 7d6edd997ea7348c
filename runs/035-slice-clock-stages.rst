.. ----------------------------------------------------------------------------
.. 035-slice-clock-stages.rst  Slice clocks set against the spine's registers
.. ----------------------------------------------------------------------------

=================================================
035 Slice clocks set against the spine's registers
=================================================

1. Cause
========

Run 034 left two of the project's own checks failing on the final top.
Timed flat across the hierarchy, hold at FF missed by 4.9 ps on 25 ends
from ``dec*_ready`` into the decision registers, and the port register
``u_reset.distributor_rst_n`` was clocked 30.4 ps from the mean arrival of
the port registers at FF, against 30 ps. Sign-off passed, with +5.8 ps of
setup and +2.9 ps of hold on the same ready paths.

The slices' registers were clocked about 24 ps ahead of the spine's at both
corners, because the tree builder levels the spine's sinks with the latest
registers inside the slices. Sign-off counts the port budgets from the mean
arrival of the spine's registers. Timed flat, four fifths of the registers
are the slices', so the mean, and with it every input budget, lies about
20 ps earlier, and the ready paths lose that much hold.

The experiment of run 034 put a stage between each slice's leaf clock
buffer and its clk pin and then ran the setup and hold repair again. Read
again for this run, its flat paths show two things that its record missed.
The stage drove the slice's clock input and cost 41 ps at SS on that cell
alone, twice the 20 ps that the record gave. And the repair took 353 hold
buffers off and padded again, which left two hold cells (95 ps at SS) on
the path from ``dec1_ready`` into ``u_dec1_arb.out_data_q[0]``, its worst
setup path. Both lengthen that path at SS, so the experiment did not
measure the ready paths' own window.

Per end, that window is wide enough. Of the 25 ends that missed hold flat,
the worst in sign-off terms still kept 12.3 ps of setup at SS
(``u_dec1_arb.out_data_q[61]``), and the end that missed by 4.9 ps kept
24.1 ps.

2. Fix
======

The last step of the routed top (``flow/mekong_sf/post_route.tcl``), after
every repair, puts stages ahead of each slice's leaf clock buffer. The leaf
buffer still drives the slice's clk pin as the tree built it, so a stage
costs what the axi_clk alignment stages cost. The number of stages is the
most that keeps the slices' registers ahead of the spine's at both corners,
so that the paths from the slices into the spine lose no more setup than
the stage. The slices' mean register arrival comes from their timing views:
each view session now writes the mean at its corner beside the Liberty file
(``sf_slice_CORNER.insertion``). The Liberty files and the abstract are
unchanged byte for byte. Nothing is repaired after the stages, since only
paths that start or end in a slice move. The layout log reads::

  [INFO FLW-0869] Slice registers clocked 31.2 ps (slow) and 26.8 ps (fast) ahead of the spine's.
  [INFO FLW-0870] 1 stages ahead of each slice's leaf clock buffer.

The table gives the mean arrival at each row's slice clock pins before and
after the stage.

=====  ====================  ====================
Row    SS before, after      FF before, after
=====  ====================  ====================
0      582.7, 606.0 ps       352.3, 363.9 ps
1      581.4, 603.6 ps       357.1, 368.0 ps
2      592.7, 610.6 ps       351.2, 360.3 ps
3      593.8, 614.3 ps       349.2, 359.7 ps
=====  ====================  ====================

3. Results
==========

The top was built again from its placement with the flow of commit
6a5665e, on the slice of run 034. The new layout repeats a trial build
made before the commit to the byte (DEF, netlist and SPEF). The project's
checks read as below.

======================================  ==============  ==============
Figure (flat, flow SPEF)                run 034         run 035
======================================  ==============  ==============
setup WNS, SS                           +29.7 ps        +14.1 ps
hold WNS, FF                            -4.9 ps (25)    +4.4 ps
port registers, clk spread at FF        30.4 ps         21.2 ps
port registers, clk spread at SS        26.4 ps         14.4 ps
flow's worst setup slack, both corners  +15.9 ps        +11.9 ps
======================================  ==============  ==============

Timed flat, the mean clock arrival over the registers of each group is as
follows.

=====================  ==========  ==================  ==================
Registers              Count       SS, 034 and 035     FF, 034 and 035
=====================  ==========  ==================  ==================
spine (top level)      9,783       852.8, 850.7 ps     508.8, 507.7 ps
slices, all eight      40,760      827.9, 848.8 ps     484.4, 494.8 ps
=====================  ==========  ==================  ==================

The ready paths are the same cells and wires as before. Their flat hold
moved by 9.3 ps and their flat setup by 15.6 ps, as the flat mean moved
with the slices. The worst flat setup is still ``dec0_ready`` into
``u_dec0_arb.out_data_q[6]``, and the slices' paths into the spine now come
next (+14.9 ps, ``g_slice[6]`` into ``u_broadcast``). The flow's worst
setup slack is now such a path.

4. Sign-off
===========

The top's whole sign-off run of the new layout (11 jobs, 140 minutes, with
``--record``) passed every check::

  PASS  slack        84 of 84 items passed, 844 s
  PASS  drc          3 of 3 items passed, 8114 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 761333 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  clocks       44 of 44 items passed, 8367 s
  PASS  sdc          40 of 40 items passed, 8375 s
  SIGNOFF PASS mekong_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off times the slices by their views and counts the port budgets from
the spine's own registers, so the ready paths read as before. The table
gives the recorded figures against those of run 034.

==================================  ==================  ==================
Figure                              034, whole run      035, whole run
==================================  ==================  ==================
setup WNS, SS                       +5.8 ps             +5.8 ps
hold WNS, FF                        +2.9 ps             +3.1 ps
cell area                           8,676 um2           8,677 um2
wire length                         942,041 um          942,047 um
power (estimate)                    482.9 mW            482.9 mW
static IR, VDD and VSS (estimate)   1.35%, 1.65%        1.35%, 1.65%
==================================  ==================  ==================

A second draw of DRC windows (``--only drc --seed 2``, 13 jobs, its own
output folder) then passed on the same layout. It judged another 583
windows, and how many of them the first draw had held was not counted::

  PASS  drc          3 of 3 items passed, 4478 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 774588 markers lie in 16 rules that stock blocks break too, and are not judged

Every one of the project's checks then passed on the new layout (``make
check-NAME`` one at a time beside the sign-off run, ``check-ir`` after it),
with the IR drop scaled to 1.25 times full lookup at 2.39% against 3.0%.
After the sign-off runs, ``make checks`` gave ``10 passed, 0 failed`` with
the same figures, and ``make checks-bad`` saw each of the ten checks fail
on its bad input.

5. Not checked
==============

A stage's delay grows about twice as much from FF to SS as the gap it
closes, so one stage cannot level the slices with the spine at both
corners. The slices stay 1.9 ps ahead of the spine's registers at SS and
12.9 ps at FF, and the flat hold margin on the ready paths is 4.4 ps. The
stage count reads the slices' mean from views written on the slice alone,
which put the gap 6 ps wider at SS than flat timing shows. The ready paths
were not padded per end, which the window would allow. The mean arrival
of the slices' registers in the experiment of run 034 was not measured,
and its layout was not kept.

Read again for this run, the segment's RTL shows that the slice's surviving
mutant 13 is not unseen at the slice's own ports, as run 034 gave it. Its
synchronizer stage differs until the second tck edge after trst_n, and
IJTAG controls that shift a 1 into SIB1, update and capture in those two
edges would carry the difference to ``ijtag_so``. The top's TAP cannot
drive them so, and the bench drives the slice only from the top.
