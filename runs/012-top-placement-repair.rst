================================
012 Top placement with repair
================================

1. Change
=========

Run 011 left functional paths that were wire behind weak drivers. Setup
repair now follows detailed placement (``flow/mekong_sf/place_repair.tcl``),
and the cells are legalized again after it. Hold repair waits for the clock
tree. The density cap of run 011 stays at two slice rows.

A whole run from the netlist to the placed DEFs took 2 min 8 s of wall time
on 4 threads, on a shared machine. Of that, global placement took 28 s and
detailed placement with the repair 39 s.

2. Results
==========

The table below compares the run with run 011 at SS with OCV. The slice
figures rest on views of a slice without its clock tree.

========================================  ============  ==============
Figure                                    Run 011       This run
========================================  ============  ==============
functional, WNS                           -143.1 ps     +11.6 ps
functional, TNS                           -7,961 ps     0
functional, failing endpoints             264           0
flow constraints, WNS                     -561.3 ps     -283.5 ps
flow constraints, failing endpoints       267           2
hold WNS, ideal clocks                    -6.2 ps       -6.2 ps
global-route overflow                     none          none
placed cells (no taps)                    49,834        49,626
cell area                                 7,203 um2     7,140 um2
========================================  ============  ==============

The repair removed 740 buffers, inserted 539, resized 29,570 cells, of
which 14,454 changed threshold voltage, and swapped the pins of 291. The
placed cells are 75% RVT and 25% LVT, with no SLVT. The 8,117 cells more
than synthesis (41,509 cells, 5,744 um2) are almost all the 8,053 repeaters
of placement and repair. The scan twins replaced 9,818 flops one for one,
and stitching added four last flops, their ties and five lockup latches.

The worst functional path meets by 11.6 ps. It runs from the ``dec1_ready``
port, 470 ps late, through four repeaters and the skid control into the
output register::

  Startpoint: dec1_ready (input port clocked by clk)
  Endpoint: u_dec1_arb.out_data_q[43]$_DFFE_PP_
     1   41.28  535.70 ^ rebuffer218/Y (BUFx6f_ASAP7_75t_L)
    13   36.62  794.34 v rebuffer8957/Y (BUFx12f_ASAP7_75t_L)
     1   60.11  854.45 v _058942_/Y (OA332x1_ASAP7_75t_L)
                 11.63   slack (MET)

The two endpoints that fail under the flow constraints are scan hops from
the last chain of slices 7 and 5 to ``scan_last_3`` and ``scan_last_2``
beside their ports (-283.5 and -126.6 ps). They leave a lockup latch on the
falling edge and cross up to 800 um, which the 10 ns shift clock allows and
937 ps does not.

3. Scan
=======

The swap gave 9,818 scan flops, 9,735 on clk and 83 on axi_clk. The 61
flops with an asynchronous reset (the TAP, the lifecycle synchronizer and
the reset synchronizers) stayed unscanned. The chains are given below.

=====  ======  =========  ============================  ==========
Chain  Length  In spine   Wire between spine flops      Inversion
=====  ======  =========  ============================  ==========
0      14,225  2,454      4,562 um                      odd
1      14,226  2,455      3,954 um                      even
2      14,225  2,454      3,756 um                      odd
3      14,226  2,455      5,733 um                      even
=====  ======  =========  ============================  ==========

Each chain holds its spine segment, the 16 chains of its two slices (5,885
flops per slice) and the last flop. Segment 0 begins with the 83 axi_clk
flops and changes to clk behind a lockup latch, and every segment ends in
one. The four lengths differ by one flop. The description, with every spine
flop in order and the slice chains by instance and number, is written to
``build/flow/mekong_sf/scan_chains.json``.

4. Checks
=========

The floorplan scripts stop the flow when the die does not fit the slices
and the spine, when a lane pin misses its neighbour across a row boundary,
when a lane port lands off its slice pin or a port off the spine's south
edge, when a bump covers no M9 strap of its net, and when the slice's chain
description does not match. Four of these were seen to fail on bad inputs:
a spine of 40 um against the die (FLW-0804), a slice abstract with
``lane_out[5]`` one track east (FLW-0807), M9 straps at a 40 um pitch
(FLW-0842) and a slice description of seven chains (FLW-0823).

The early sign-off run on the placed DEF (9.5 min) passed lock, placement
(taps), sdc, constrained and exceptions in every mode, and ended SIGNOFF
PARTIAL, as an early run does.

5. Open
=======

* Every lane pin between abutting slices breaks its slew limit: 258 of the
  576 bits reach up to 481 ps against limits of 259 to 320 ps. No cell fits
  between abutting pins, so the slice's lane outputs must drive harder.
* The scan hops above need a false path outside shift mode, since the SI
  checks are timed with ``scan_en`` held low.
* The paths from the slices through the arbiters' bypass of an empty
  buffer into the output registers meet by 38 ps at placement, and are the
  first to watch once the clock tree and the routes are in.
* The clock tree, hold repair and routing were not run. A trial of the
  trunk script on this placement built the trunk and trees below its four
  taps, but the tree builder reported sink slews of up to 1.7 ns on the
  nets that reach the slices, whose clk pins in these views still carry
  every register of the slice. The tree needs views of a slice with its
  own tree.
