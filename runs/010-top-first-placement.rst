===========================
010 First top placement
===========================

1. Run
======

The top netlist of synthesis (41,509 cells, 9,879 registers) was placed with
the eight slices as hard macros, by the abstract and the timing views
written from the placed slice of run 001. Those views carry ideal clocks, so
every slice figure here rests on a slice without its clock tree.

The outline follows from the slice abstract (129.168 x 231.660 um), a spine
of 49.896 um and abutting rows: a die of 308.232 x 926.640 um, with the core
on the die. Rows exist only in the spine, 4.32 um clear of each slice, which
leaves 41.256 um of rows. All 2,304 lane ports lie on the lane pins of the
slices below and above them, and the other 447 ports on the south edge from
131.2 to 177.1 um, inside the spine (129.2 to 179.1 um).

2. Results
==========

Every figure below is taken at SS with OCV, under the flow constraints, in
which the test controls are free.

===========================  ==================================
Figure                       Value
===========================  ==================================
setup WNS                    -382.7 ps
setup TNS                    -307,938 ps
failing endpoints            4,379
hold WNS, ideal clocks       -4.9 ps
global-route overflow        1 gcell edge by 1 track, free beside
===========================  ==================================

Nearly all failing endpoints lie behind the decision arbiters, as the
grouping by the units at both ends of their paths shows::

  g_slice -> u_dec1_arb        2325  worst   -382.7
  g_slice -> u_dec0_arb        1780  worst   -290.0
  dec0_ready -> u_dec0_arb       63  worst   -246.1
  u_dec1_arb -> dec1_data        72  worst   -147.7
  u_dec0_arb -> dec0_data        72  worst   -143.2

3. Diagnosis
============

The picture showed the spine's cells between 270 and 640 um from the south
edge, and almost none beside the ports. The placer had drawn each arbiter,
with its four buffer entries per slice, to the middle of the eight slices that
feed it (centres at 440 and 550 um). The output registers stood 450 to 550
um from the decision ports, and the worst path, from ``dec1_valid`` of slice
0 through the round robin and the 72-bit winner select into
``u_dec1_arb.out_data_q[50]``, spent about 500 of its 1,263 ps in wire and
repeaters.

The arbiters belong beside the ports, with the two upper rows reaching them
through their spine registers. Run 011 caps the density of the spine above
the two lower rows so that the port logic stays below them.

A first stitch also left the last scan flop of each chain where the
timing-driven placement pulled it, 800 um from its ``scan_out`` port
(-840 ps). The last flops are now legalized beside their ports before
global placement and kept there.
