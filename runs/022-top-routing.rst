==================================
022 Top routing and routed clocks
==================================

1. Tracks at the slice pins
===========================

The first global route stopped in pin access::

  [ERROR DRT-0073] No access point for g_slice\[2\].u_slice/err_set[0] (sf_slice).
  2070 pins have none ... 2070 pins of blocks lie on no track of their layer

The 345 signal pins on each slice's east edge lie on M4 (two on M6), on the
slice's own tracks. The slice is 231.66 um tall, which is 4,826.25 M4
pitches of 0.048 um and 3,619.69 M6 pitches of 0.064 um, so in rows 1 to 3
every such pin fell a quarter, a half or three quarters of a pitch off the
top's tracks. Only row 0 could be reached.

The top's M4 and M6 tracks are now laid in four bands, each starting from
the lower edge of its slice row with the platform's offset and pitch
(``flow/mekong_sf/tracks.tcl``). At each band's upper edge the next track
is 0.060 um (M4) or 0.108 um (M6) away, more than one pitch. A slice height
that is a multiple of 0.192 um (231.744 um is the nearest above) would put
every row on one grid and make the bands uniform.

2. Global and detailed routing
==============================

Global routing with its repair ended with 34 gcell edges one track over the
adjusted capacity, all with free tracks (GRT-9010), and 1,099 mm of wire.
Detailed routing on M2 to M7 left no violation after five iterations
(963,926 um of wire, 658,407 vias). The repair at global route inserted
2,118 hold buffers and removed 2,831 repeaters that placement and the tree
step had left.

3. Trunk
========

The trunk script divided integers when it counted buffers per segment, so
the trunk had three buffers 154 um apart below the middle and one in each
later segment. clk_trunk_3 then drove 463 um of wire to both quarter
points, with edges of 277 ps (CTS-0915). With the count taken in floating
point, every segment is 116 um and the port has a buffer of its own.

4. Routed clock alignment
=========================

On the extracted wires the slices of rows 2 and 3 were clocked 40 to 50 ps
before those of rows 0 and 1, although the tree builder had balanced all
four taps on estimated wires within 9 ps. Routed, the two trunk segments
from the middle down to rows 0 and 1 load their buffers with 75 fF, against
51 fF on the way up to rows 2 and 3, for the same nominal length. axi_clk
also came out 48 ps before clk at SS.

After detailed routing, ``flow/mekong_sf/post_route.tcl`` extracts the
layout, measures the arrival at every slice clock pin and the mean register
arrival of clk and axi_clk, adds BUFx4f stages at the taps and at the end of
the axi_clk chain to bring them in line, and routes the changed nets again.
The stage delay is taken from the axi_clk chain (32 ps over SS and FF). The
first stage at a tap drives the whole tree below it and came out at 38 ps,
so rows 0, 2 and 3 overshot a little.

The table below gives the arrivals at SS, before and after the alignment.

==========================================  ==============  ==============
Arrival at SS                               Before          After
==========================================  ==============  ==============
slices of row 0 (clk pin)                   577.6 ps        615.3 ps
slices of row 1                             587.7 ps        587.7 ps
slices of row 2                             541.5 ps        617.2 ps
slices of row 3                             538.5 ps        620.8 ps
clk registers of the spine, mean            871.2 ps        886.1 ps
axi_clk registers, mean                     822.8 ps        865.9 ps
stages added (taps 0, 2, 3 and axi_clk)     none            1, 3, 3, 2
==========================================  ==============  ==============

The spread of the rows fell from 49 to 33 ps, and axi_clk's lag from 48 to
20 ps at SS (29 to 14 ps at FF).

A version that aligned the branches on the global routes instead, ahead of
the repair there, left axi_clk 67 ps late at SS once routed. The global
routes put the mean clk arrival at 999 ps where extraction later gave
904 ps, since they overstate the deep spine trees more than the short
branches, so the alignment stays after detailed routing.

5. Timing
=========

The table below gives the routed layout's timing under the flow
constraints, with the extracted parasitics at SS (setup) and at SS and FF
(hold), in one session with both corners.

========================================  ============  ============  ============
Figure                                    Old trunk     Trunk fixed   Aligned
========================================  ============  ============  ============
setup WNS                                 -140.2 ps     -142.6 ps     -113.2 ps
setup TNS                                 -14,769 ps    -14,123 ps    -9,212 ps
hold, lane outputs of slices 6 and 7      -75.0 ps      -54.2 ps      0.0 ps
hold, lane inputs of slices 0 and 1       -19.7 ps      -20.9 ps      -48.5 ps
detailed route violations                 0             0             0
========================================  ============  ============  ============

The lanes pass between a slice's own lane flop and a port with no cell
between them, so their hold at the top depends only on where the top's
mean arrival falls against the slices' registers. Inputs want it later and
outputs earlier. With the rows aligned, the two slacks add up to about
-50 ps in this session, which holds both corners. Sign-off, which times one
corner at a time, reads -10.8 ps at FF on the inputs (run 023). The slice
must keep that much extra hold on its lane paths, since the top cannot.

The setup misses left are the pass-through of run 021, the scan hops into
``scan_last_2`` and ``scan_last_3``, and single paths between 5 and 23 ps.

6. Sign-off timing of three layouts
===================================

Sign-off's timing alone (``--only slack,electrical``) was run on the aligned
layout and on two variants: one repaired with 20 ps of setup margin before
routing, and one with hold repaired on the extracted wires after the
alignment, placed again on the views and GDS of the slice's next layout.
The table below gives the functional mode.

=============================================  ============  ============  ============
Figure at sign-off                             Aligned       Setup margin  Hold after
=============================================  ============  ============  ============
pass-through into ``u_dec0_arb`` (SS)          -118.6 ps     -57.4 ps      -109.2 ps
pass-through into ``u_dec1_arb`` (SS)          -12.1 ps      -82.6 ps      -138.6 ps
``u_broadcast`` into the arbiters (SS)         -28.2 ps      met           -130.8 ps
CSR crossings from axi_clk to clk (SS)         met           met           -88.2 ps
other single paths (SS)                        -22.9 ps      met           -32.0 ps
scan hop into ``scan_last_3`` (SS)             -171.9 ps     -180.5 ps     -192.3 ps
hold, lane inputs (worst corner)               -10.8 ps      -23.9 ps      met
hold, scan hops (worst corner)                 -12.0 ps      -19.8 ps      met
=============================================  ============  ============  ============

Hold after routing clears every hold miss at sign-off. The flow keeps it,
padding only the ends that miss, since padding the crossings between clk
and axi_clk further costs them setup. The paths into the
arbiters' output registers move by 50 to 100 ps between layouts that differ
in repair settings or in the slice's layout, which is what a path with no
feasible placement does (run 021). The CSR crossings of the last layout
are the clear from axi_clk into the 1,536 event counters. They carry hold
buffers from the repairs before routing, where the clocks stood apart by
the estimates, and probably lose to them the setup that they miss now.
On 4 threads of the shared machine the steps took: floorplan 16 s,
placement 1 min 20 s, the tree with its repair 1 min 16 s, global route
with its repair 50 s, detailed route with the alignment 1 min 55 s, the
final report 19 s and the GDS merge 31 s.

7. Names of the clock cells
===========================

The first whole sign-off stopped reading the final netlist (rtl, structure,
crossings and equiv)::

  final.v:205950: ERROR: Cannot add cell `\axi_tap0_1' because a signal with
  the same name was already created

Every trunk buffer and delay stage placed by the flow's scripts drove a net
of its own name, which a Verilog module cannot hold. Their output nets now
take the buffer's name with ``_out``, the delay stages are named
``axi_delay_N`` and ``clk_tapR_align_N``, and the 40 clashes are gone. The
layout was built again from the placed database, with the same alignment
to the picosecond.
