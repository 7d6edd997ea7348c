========================================
021 Decision port registers by the ports
========================================

1. Cause
========

Once the tree was built (run 020), the decision ports missed their budgets.
Both budgets count from the mean clock arrival of the registers, which is
about 830 ps behind the clk port at SS. The early and late derates of 5%
then act on two such clock paths, and the timer gives an input delay with a
reference pin no credit for the trunk that both paths share, so an input
path loses about 107 ps that the ideal clocks of placement did not show::

  Startpoint: dec0_ready (input port clocked by clk)
  Endpoint: u_dec0_arb.out_data_q[11]$_DFFE_PP_
                        470.00 1352.37   input external delay
     1   11.71   24.03   42.62 1416.18 v rebuffer225/Y (BUFx6f_ASAP7_75t_L)
     ... three more repeaters on the way north ...
                        774.64 1711.83   clock network delay (propagated)
                               -122.54   slack (VIOLATED)

The placer had left the arbiters' output registers with the arbiters,
between 255 and 370 um north of the ports, so ``decN_ready`` crossed
270 um before reaching their enables and ``decN_data`` crossed it back. In
the report of the placed top those registers met with ideal clocks, so the
placer had no reason to move them.

2. Fix
======

The output registers of both arbiters (``out_data_q``, ``out_valid_q`` and
``skid_valid_q``, 148 flops) are kept in a band 20 um high along the south
edge of the spine, by a placement region made with the floorplan
(``flow/mekong_sf/spine.tcl``). The skid data registers stay with the
arbiters, since ``decN_ready`` does not reach them.

3. Results
==========

The table below gives the paths that miss after the tree and its repair, at
SS with OCV, under the flow constraints.

==============================================  ================  ================
Paths (failing endpoints, worst slack)          Registers north   Registers south
==============================================  ================  ================
``decN_ready`` into the output registers        148, -122.5 ps    none
output registers to ``decN_data``               3, -14.5 ps       none
slice decision into ``u_dec0_arb`` outputs      1, -1.7 ps        139, -191.8 ps
slice decision into ``u_dec1_arb`` outputs      none              93, -76.7 ps
``u_broadcast`` into ``u_dec1_arb`` outputs     none              31, -74.4 ps
setup TNS                                       -14,343 ps        -24,448 ps
==============================================  ================  ================

The band moves the miss from the ports into the arbiters. For slices 0 to 3
an empty arbiter buffer passes a decision straight to the output register
in the cycle that the slice sends it, and the broadcast engine's decisions
do the same. That path now runs from the slice's decision pins (at 125 um
for row 0 and 355 um for row 1) through the round robin near 300 um and
back to the ports, about 400 um of wire with the logic::

  Startpoint: g_slice[1].u_slice (clocked by clk)
  Endpoint: u_dec0_arb.out_data_q[60]$_DFFE_PP_
     1    2.31  440.10 1035.36 ^ g_slice[1].u_slice/dec0_valid (sf_slice)
     ... round robin and winner select, 590 ps ...
     1   11.40   40.13 1690.56 v rebuffer7498/Y (BUFx6f_ASAP7_75t_L)
     ... four more repeaters toward the ports ...
                       -191.81   slack (VIOLATED)

No place of the output registers meets both sides. The ports need them
within about 65 um of the south edge, and the pass-through from a slice
needs them within a few tens of microns of the round robin, which the nine
sources pull to the middle of the lower half. The band stays, because a
port register belongs at its port, and the pass-through is to be cut by a
register stage in the arbiter, which is an RTL change. After routing the
pass-through misses by 118.6 ps at sign-off (run 023).
