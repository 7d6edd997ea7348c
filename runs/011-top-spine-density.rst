==============================
011 Port logic in the south
==============================

1. Change
=========

After run 010 the spine above the two lower slice rows takes cells only up
to 10% density during global placement (``flow/mekong_sf/spine.tcl``), and
the cap is lifted before legalization, which reads any blockage as a
keep-out. The port logic, 7,200 um2 of placed cells, then has the 19,000 um2
of spine rows beside rows 0 and 1 (38%), and the upper half keeps room for
the spine registers of rows 2 and 3. A second run set the cap at 1.5 rows
(347 um) instead, which would put the same cells at about half density.

From here on the report also times the functional mode: the test controls
held low and the scan hops left out, because with ``scan_en`` held low the
scan flops' SI checks are still timed (seen in the layout tool's timer and
in OpenSTA) and the hop from the last slice chain to the last flop beside
``scan_out`` runs up to 800 um in half a period.

2. Results
==========

The table below compares the runs at SS with OCV. Setup repair at placement
is not yet in these runs.

========================================  ============  ============  ============
Figure                                    Run 010       Cap 2 rows    Cap 1.5 rows
========================================  ============  ============  ============
flow constraints, WNS                     -382.7 ps     -561.3 ps     -340.6 ps
flow constraints, failing endpoints       4,379         267           1,004
functional, WNS                           --            -143.1 ps     -340.6 ps
functional, TNS                           --            -7,961 ps     -104,145 ps
functional, failing endpoints             --            264           1,000
global-route overflow (gcell edges)       1             0             1
========================================  ============  ============  ============

With the cap at two rows the arbiters moved to 300 to 320 um, the output
registers came within reach of the decision ports, and the failing
endpoints fell from 4,379 to 267. The flow WNS of -561.3 ps is the scan hop
from ``g_slice[7]`` to ``scan_last_3``. The functional paths left were::

  g_slice -> u_dec1_arb          18  worst   -143.1
  u_dec1_arb -> dec1_data        10  worst   -121.0
  dec0_ready -> u_dec0_arb       28  worst    -96.7
  g_slice -> u_dec0_arb          91  worst    -66.5
  u_req0_ingress -> u_distributor 62 worst    -58.4

At 1.5 rows the cells packed against the lower cap, the 72-bit winner
select spread over the denser rows, and the path from slice 1 to
``u_dec1_arb.out_data_q[67]`` spent 230 ps in three repeaters inside the
select alone (-340.6 ps). The cap stays at two rows.

3. Remaining paths
==================

The paths left at two rows are wire with weak drivers: the output register
``u_dec1_arb.out_data_q[37]`` drove 300 um to its port through an INVx1
(151 ps) and three small repeaters (-121.0 ps). Placement repaired only slew
and capacitance, so run 012 adds setup repair after detailed placement.

The worst path still starts at a slice's ``dec1_valid`` and passes the round
robin and the winner select into the output register in one cycle, because
an empty arbiter buffer passes an incoming decision straight on. Its logic
alone takes about 470 ps after the slice's 145 to 160 ps of clock to output.
