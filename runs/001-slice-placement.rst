==============================
001 Slice placement with scan
==============================

1. Run
======

The slice netlist of synthesis (30,131 cells, 5,968 registers, RVT, LVT and
SLVT) was taken through floorplan, scan swap, a first placement, chain
stitching, timing-driven global placement, repair and detailed placement,
with the flow settings of ``flow/sf_slice/config.mk``. A whole run took 70
to 90 s of wall time on 4 threads, of which global placement took 33 s, and
gave the same figures each time. The picture of the result is
``runs/sf_slice_placed.png``.

The outline follows from the synthesized area at 54% utilization, as the
floorplan settings derive it: a core of 128.088 x 230.580 um (29,535 um2)
inside a die of 129.168 x 231.660 um. The eight tag RAMs stand in two rows
of four on the south and north core edges, in pairs across 18 um channels.
The 576 lane bits take M5 tracks from 1.5 to 127.2 um on both edges, and the
344 other pins lie on the east edge between 87.5 and 144.1 um.

2. Results
==========

The figures below come from ``3_place_summary.rpt`` and the check of the
floorplan rules, which passed all 52 of its rules.

==========================  ===========================  ===========================
Figure                      Synthesis                    Placement
==========================  ===========================  ===========================
cells                       30,131                       34,862, and 4,805 taps
cell area                   4,279 um2                    5,050 um2
utilization                 54.0% (with scan twins)      55.6%
setup WNS, SS with OCV      -16.8 ps (estimate)          +8.6 ps
setup TNS                                                0
hold WNS, FF                                             -5.5 ps (ideal clocks)
setup on global routes                                   -59.1 ps
==========================  ===========================  ===========================

The 4,731 more cells are 572 input and 821 output port buffers, 3,405
buffers from repair and the eight lockup latches, less 75 cells of the
netlist that repair and stitching took out. Among the latter are the tie
and the eight buffers that held the scan outputs low.

The worst path at placement meets by 8.6 ps. It runs from the completion
port register through the entry decode of the pipeline to the link flag of
stage P3, in 17 stages, and spends 370 ps in its last three gates, which are
single-strength cells driving 5 to 12 fF of wire::

  Startpoint: u_io.p0_cmp_entry[4]$_DFF_P_
  Endpoint: u_pipe.q3_link_ok$_DFFE_PP_
     3   12.3  189.8  139.7  577.3 ^ _33354_/Y (AO21x1_ASAP7_75t_R)
     1    8.1  129.6  111.8  689.1 ^ _54020_/Y (AO21x1_ASAP7_75t_R)
     1    5.5   92.2  118.6  807.7 ^ _54021_/Y (OA331x1_ASAP7_75t_R)
                               8.6   slack (MET)

On global routes the same path reads -59.1 ps and the next one -5.3 ps.
Placement repairs only slew and capacitance, so these drivers are left for
the timing repair behind the clock tree to size, rather than taken back
into the RTL. Global routing overflowed on 18 gcell edges by one track
each, all with free tracks beside them.

3. Scan
=======

The swap gave 5,885 scan flops. The 74 plain flops on tck, the two stages
of the START synchronizer on clk and the 7 flops with an asynchronous reset
(the tck side of the IEEE 1687 segment and its DONE synchronizer) stayed
unscanned. The eight chains were cut by location, south to north, and are
listed below.

=====  ======  ===============================
Chain  Length  Wire between flops (placement)
=====  ======  ===============================
0      735     2,627 um
1      736     2,139 um
2      735     1,772 um
3      736     1,696 um
4      736     1,872 um
5      735     1,778 um
6      736     1,868 um
7      736     3,103 um
=====  ======  ===============================

The lengths differ by one flop and lie within 0.08% of their mean. Every
chain ends in a DLLx1 lockup latch before its ``scan_out`` port, and all
5,885 SE pins hang on a buffer tree from ``scan_en`` whose widest net drives
38 pins. The chains are described, flop by flop with their inversion parity,
in ``build/flow/sf_slice/scan_chains.json``.

4. Earlier netlist
==================

A bring-up run on the netlist of an earlier RTL (32,443 cells) read -45.4 ps
at placement, on the 30-stage priority chain from ``u_tracker.state`` to
``u_tracker.replay_line``. The RTL has since changed, and that path now meets
by 29.8 ps.

=======================  ================  ================
Figure                   Earlier netlist   This run
=======================  ================  ================
synthesized cells        32,443            30,131
placed cells             37,514            34,862
setup WNS at placement   -45.4 ps          +8.6 ps
setup TNS at placement   -574.7 ps         0
setup on global routes   -71.7 ps          -59.1 ps
=======================  ================  ================

5. Not run
==========

The clock tree, hold repair and routing were not run in this record, so hold
stands before repair and no DRC or IR figure exists yet. The early sign-off
run on the placed DEF passed its lock, placement (taps), sdc, constrained
and exceptions checks.
