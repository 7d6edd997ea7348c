====================================
020 Top clock tree and axi_clk trunk
====================================

1. Run
======

The tree was built on the placed top of run 012, from the top netlist of the
latest synthesis (41,984 cells), with the slices entering by views written
from the routed slice (its ``6_final`` database, extracted). In these views
the slice's clk pin loads 2.2 fF at SS, where the placed views of run 012
showed every register of the slice (1,678 fF).

clk runs from the south edge up a trunk of BUFx12f buffers to the middle of
the spine, splits to the quarter points and again to the middle of each
slice row. Below each tap the tree builder balances the spine's registers
against the two slices of the row, whose insertion delay of 274 to 336 ps at
SS it reads from the timing views. The tree was bounded at 25 ps of skew and
60 ps of sink slew. The constraints were read again after the tree, and setup
and hold were repaired at both corners with 10 ps of hold margin.

2. First result
===============

The slices' registers set the depth of the clk tree, so every clk register
of the spine was clocked 830 to 880 ps after the port at SS. axi_clk, whose
tree had only the 84 registers of the CSR to reach, arrived after 195 ps.
The two clocks rise together at the ports and the CSR trades data with clk
registers, so every such path missed hold by up to 690 ps::

  Startpoint: u_csr.cnt_clear_axi_q$_SDFF_PP0_ (clocked by axi_clk)
  Endpoint: u_csr.cnt_clear_seen_q$_SDFF_PP0_ (clocked by clk)
          1.19  191.38 ^ u_csr.cnt_clear_axi_q$_SDFF_PP0_/CLK
          1.73  878.03 ^ u_csr.cnt_clear_seen_q$_SDFF_PP0_/CLK
               -495.29   slack (VIOLATED)

Hold repair stopped at its buffer limit (RSZ-0508) after 9,458 buffers with
3,162 endpoints open, the worst at -592 ps on a scan hop out of the axi_clk
lockup latch.

3. Fix
======

axi_clk now runs beside the clk trunk, 3.24 um east of it, through the same
buffers and lengths of wire to the tap of row 0, where the CSR sits
(``flow/mekong_sf/trunk.tcl``). The clk tree then spends about 220 ps below
its taps to meet the slices, which axi_clk does not. That remainder is made
up after the tree by BUFx4f stages at the axi_clk tap, added until the gap
in mean register arrival, summed over the slow and the fast corner, is under
half a stage (``flow/mekong_sf/post_cts.tcl``).

A first try placed the whole delay in a chain at the port. Thirty stages
matched SS within 31 ps but left axi_clk 54 ps early at FF, because the
chain's cells speed up more from SS to FF (by 0.52 times) than the clk path,
half of whose delay is wire (0.60 times). With the trunk beside clk, only
the remainder rests on the chain.

4. Results
==========

The table below compares the tree before and after the fix, each after the
repair that follows it, at SS for setup and at both corners for hold.

===========================================  ==================  ==================
Figure                                       axi_clk alone       Beside the trunk
===========================================  ==================  ==================
axi_clk mean arrival less clk, SS            about -685 ps       -0.2 ps
axi_clk mean arrival less clk, FF            not measured        -4.2 ps
delay stages added                           none                9
hold WNS                                     -592.4 ps           -37.9 ps
hold buffers inserted                        9,458 (at limit)    868
setup WNS                                    -317.7 ps           -317.7 ps
===========================================  ==================  ==================

The hold endpoints left after the fix are the lane inputs of slices 0 and 1
(run 022), and the setup WNS is the scan hop into ``scan_last_3``, timed at
937 ps by the flow constraints. The tree step with its repair took 1 min
25 s on 4 threads.

5. Open
=======

The alignment rests on estimated wires. Routed, the clk registers came out
about 50 ps later than axi_clk's at SS, which run 022 corrects on the routed
wires.
