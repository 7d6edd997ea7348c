======================================
004 Slice supply straps and RAM clocks
======================================

1. Runs
=======

Run 003 missed the static drop limit of 0.4% in rows that begin beside a
RAM's keep-out. Three layouts followed, each taken from the floorplan or
the clock tree to a filled GDS with the seed fixed. All three use the
netlist that synthesis wrote after run 003 started (29,604 cells, 5,990
registers), so the sign-off workload, which already expects the 20-entry
tracker of the current RTL, could not run on them. Their drop is therefore
the flow's own analysis at the slow corner, with the timer's default
activity. On run 003 that analysis read 0.54% where sign-off read 0.61%.

==========  ==============================================================
Layout      Change
==========  ==============================================================
A           M5 straps at 2.7 um in place of 5.4 um, new netlist
B           as A, each RAM clocked by its own copy of the nearest leaf driver
C           M5 straps at 1.8 um, the RAM clock buffers 5 um into the channel
==========  ==============================================================

2. Supply straps
================

Halving the M5 pitch (layout A) halved the drop. Layout B then moved the
worst point onto the new RAM clock buffers, which the flow had placed on
the very end of a row, and its map still showed rows ending up to 2.5 um
from the nearest strap of one supply, at the east core edge and beside the
RAMs of the east channel::

  (0.627489, 'ram_clock_buffer_7', '109.4580', '147.6900')
  Percentage drop  : 0.40 %

At 1.8 um (layout C) no row end lies more than 1.8 um from a strap of each
supply, and each via stack from M2 to M5 feeds a third less rail. The
buffers now sit 5 um from their RAM's pin, inside the channel's rows. The
worst point is still a RAM clock buffer, at 1.34 mV (0.21%).

The lanes still find 576 free M5 tracks between the straps, from 1.84 to
127.21 um, and the floorplan check passes all 52 of its rules. The lane
pins lie at other x positions than in run 003, so the top must take the
new abstract before its own floorplan is run again.

3. RAM clocks
=============

A timing session at typical on layout A showed the clock pins of 22
registers at up to 80 ps of slew, against sign-off's 60 ps. All of them
hung on one leaf net, ``clknet_leaf_43_clk``, which the step behind the tree
had also given the clock pins of two RAMs, each of 25 fF, doubling the
leaf's load::

  Net clknet_leaf_43_clk
   Pin capacitance: 57.43-59.84
   Wire capacitance: 8.48
   u_tag_array.g_bank[1].g_pair[0].u_ram.u_macro/clk input (fakeram_256x128) 25.00 (17, 148)
   u_tag_array.g_bank[1].g_pair[1].u_ram.u_macro/clk input (fakeram_256x128) 25.00 (35, 148)

From layout B on, each RAM gets its own buffer, a copy of the leaf driver
of its nearest register, fed from the same net as that driver, so it is
still clocked with the flops that launch its inputs.

4. Results
==========

The figures of run 003 and of the three layouts are compared below. Setup
and hold are those of the sign-off timing on layouts A and C, in every
mode, and the flow's final report on layout B. The clock figures come from
a timing session at typical on each final layout, with its extracted
parasitics.

==============================  ===========  ===========  ===========  ===========
Figure                          Run 003      A            B            C
==============================  ===========  ===========  ===========  ===========
M5 strap pitch                  5.4 um       2.7 um       2.7 um       1.8 um
placed cells                    34,862       34,251       34,251       34,228
routed cells                    37,996       36,970       36,534       36,971
cell area                       5,386 um2    5,400 um2    5,330 um2    5,391 um2
hold buffers, tree and route    2,513        2,397        2,296        2,436
global route overflow (tracks)  19           5            11           31
router passes to 0 violations   5            5            5            5
signal wire                     513,574 um   497,933 um   493,954 um   497,370 um
setup, SS                       +32.1 ps     +44.9 ps     +39.0 ps     +42.2 ps
hold, FF                        +1.0 ps      +3.9 ps      met          +3.8 ps
drop, flow, VDD and VSS         0.54, 0.53%  0.30, 0.27%  0.40, 0.42%  0.21, 0.18%
drop, sign-off, VDD and VSS     0.61, 0.65%  --           --           --
clock pin slew, typical         --           80.3 ps      30.4 ps      29.0 ps
port registers, from the mean   --           25.1 ps      9.6 ps       10.2 ps
==============================  ===========  ===========  ===========  ===========

The global route overflow is one track on each gcell edge it names, all
beside free tracks, and the router cleared every layout in five passes
after its first. The narrower strap pitch costs M5 capacity, which shows
as the larger overflow of layout C.

On layout C the worst setup path at SS runs from ``rst_n`` to
``u_pipe.idle`` and the worst hold path at FF is a lane bit, from
``lane_in[511]`` to its flop. The slack and electrical checks of sign-off
passed all 84 and 25 of their items. The five worst hold paths of clk
are all lane inputs, at 3.8 to 6.9 ps, because their budget starts them at
the mean clock edge with no delay. At the top each of them is driven straight from
the lane flop of the slice below, so their hold there rests on the skew
between the two slices' trees rather than on this figure.

Sign-off's layout checks ran on layout C as well. Placement, grid,
routing, LVS and DRC passed, with no router violation and no DRC marker
outside the rules that stock blocks break, in 63 of the die's 312
windows::

  PASS  routing      5 of 5 items passed, 614 s
  PASS  drc          3 of 3 items passed, 1611 s
          note: 53420 markers lie in 14 rules that stock blocks break too, and are not judged

5. Not run
==========

The sign-off drop and power were not run on layouts A to C, for the
reason given above, nor were the clock and constraint audits, which took
over an hour each in run 003. Layout B was not timed by sign-off, and the
layout checks ran on layout C alone.
