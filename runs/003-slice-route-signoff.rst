==========================================
003 Slice clock tree, routing and sign-off
==========================================

1. Run
======

The placed slice of run 001 (netlist of 30,131 cells) was taken through the
clock tree, global and detailed routing on M2 to M6, filler cells, the final
report and the merged GDS, all on 4 threads with the placer and router seed
fixed at 1. The routed views for the top were then written one corner a
session, and the whole sign-off was run once on the result with ``-j 4``.

The stages took the wall times below. The machine was shared with other
runs throughout, at a load of 10 to 14 on 15 cores.

==========================================  ===========
Stage                                       Wall time
==========================================  ===========
clock tree, repair behind it                51 s
global route with its repair                44 s
detailed route, fillers                     37 s
final report, extraction, GDS merge         38 s
timing views, three corners                 28 s
sign-off, whole run                         171 min
==========================================  ===========

2. Clock tree
=============

The tree is built with its skew held to 20 ps and its register slew to
60 ps at the slow corner, with the clock wires estimated on M5. The eight
RAM clock pins are taken off the tree before it is built and joined to the
nearest register leaf afterwards, 2.8 to 7.6 um away. The constraints are
then read again, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at both corners with 10 ps of hold
margin. The tree's own report gives the figures below::

  [INFO CTS-0901]  Latency 283.5 - 296.0 ps, skew 12.5 ps, largest slew at a register 37.4 ps, wire 14346 um
  [INFO CTS-0901]  Latency 172.3 - 173.0 ps, skew 0.7 ps, largest slew at a register 19.3 ps, wire 260 um

Repair behind the tree brought setup from -18.5 ps to +22.4 ps and hold
from -48.4 ps to +10.1 ps, with 1,121 hold buffers.

3. Routing
==========

A trial global route of the tree stage read -5.6 ps of setup and 24 gcell
edges over their adjusted capacity by one track each. The congestion map
placed them in two spots, around (58, 95) and (61, 129) um in the band
between the banks and at (100, 70) um in the east channel of bank 0, every
one beside free tracks, so the route went ahead unchanged.

The global route stage repaired setup from -5.6 ps to +15.1 ps and added
1,392 hold buffers. Its worst hold endpoints were lane flops, whose inputs
arrive at the mean clock edge while the flops are clocked up to 23 ps later
at the fast corner. It ended
with 19 gcell edges over by one track each, the tightest area at 111% of
what detailed routing can fill. Detailed routing converged in its fifth
pass, as the router's counts show::

  [INFO DRT-0199]   Number of violations = 3783.
  [INFO DRT-0199]   Number of violations = 859.
  [INFO DRT-0199]   Number of violations = 331.
  [INFO DRT-0199]   Number of violations = 143.
  [INFO DRT-0199]   Number of violations = 59.
  [INFO DRT-0199]   Number of violations = 0.

The routed slice has 513,574 um of signal wire and 457,151 vias. ASAP7 has
no antenna rules, so the antenna repair found nothing to do. Filler and
decap cells take up 63,271 places. The GDS carries the pins of the
platform's layer map, on datatype 251 with their labels on datatype 2.

4. Sign-off
===========

The whole run ended in ``SIGNOFF FAIL``. Its figures for the layout are
listed below.

==========================  ================================================
Figure                      Value
==========================  ================================================
die                         129.168 x 231.660 um, 29,923 um2
core                        128.088 x 230.580 um, 29,535 um2
cells                       37,996 placed, 5,386 um2, 56.8% with RAMs
setup, SS, every mode       +32.1 ps (func, capture, bist), +2,397 ps (shift)
setup, TT and FF            +130.7 ps and +171.4 ps
hold, SS, TT and FF         +12.5 ps, +6.8 ps and +1.0 ps, every mode
router violations           0
DRC, deck                   0 (31,057 markers of rules that stock blocks break)
power                       54.1 mW on the workload, RAMs included
static drop                 0.61% VDD, 0.65% VSS
==========================  ================================================

The worst setup path runs from ``rst_n`` through four gates to the enable
of the BIST engine's clock gate. The worst hold path is a lane bit, from
``lane_in[109]`` through its input buffer to its flop.

Each check of the run is listed below with its verdict.

============  =======  ======================================================
Check         Verdict  Figure or cause
============  =======  ======================================================
lock          pass
design        fail     the bench reaches inside the TAP (two places)
bench         fail     test=bist and test=resets fail on the RTL
coverage      error    test=bist fails on the RTL
mutants       error    test=bist fails on the RTL
gatesim       fail     18 of 18 runs, on both netlists
size          pass
equiv         pass     final netlist equal to the synthesized one
rtl           fail     3,944 of 5,892 registers differ from the RTL
structure     fail     the eight scan lockup latches are not listed
crossings     pass
placement     pass
macros        pass
grid          pass
routing       pass     0 violations, no open or short
power         pass     54.1 mW
ir            fail     0.61% VDD, 0.65% VSS, limit 0.4%
drc           pass     63 of 312 windows
lvs           pass
corners       pass
parasitics    pass
slack         pass     84 of 84 items
electrical    pass     25 of 25 items
clocks        error    timing audit not finished after 60 minutes
sdc           error    timing audit not finished after 60 minutes
constrained   error    timing audit not finished after 60 minutes
exceptions    error    timing audit not finished after 60 minutes
record        error    no row for the slice in runs/signoff.csv
============  =======  ======================================================

The RTL was changed and the slice synthesized again while the run went on,
so the rtl and gatesim checks compared this layout with newer sources, and
their failures belong to that change and to the bench. The four timing
audits, one for each mode, each reached the tool's time limit of 60 minutes
on the loaded machine, so the port registers' skew, the clock pin slew at
typical and the constraint audits were not judged in this run.

5. Static drop
==============

The drop missed its limit in the rows of bank 0 that start beside a RAM's
keep-out, worst at (54.3, 60.2) um, just east of the RAM of way pair 1::

  fail drop/VDD: 0.60686 % (at most 0.4), 4.25 mV at output1111 (54.27, 60.21)
  fail drop/VSS: 0.65429 % (at most 0.4), 4.58 mV at output1111 (54.27, 59.94)

The rows there begin at 54.0 um, and the nearest M5 strap lies 3.3 um
further east, since the one at 51.8 um runs over the keep-out where no
rail meets it. Each rail of those rows is therefore fed from one side only,
through one via stack of about 46 ohm and up to 4.5 um of M2 rail, while a
group of output buffers and lane flops draws its current there. Run 004
narrows the M5 strap pitch.

6. Not run
==========

The clock and constraint audits did not finish, as stated above. No metal
fill was added, because the platform gives no fill rules for ASAP7 and the
deck has no density rules to meet. Run 004 moved the lane pins, so the
views of this layout are out of date for the top.
