.. ----------------------------------------------------------------------------
.. 031-lane-buffers-both-levels.rst  Both levels with the slice's lane buffers at their pins
.. ----------------------------------------------------------------------------

============================================================
031 Both levels with the slice's lane buffers at their pins
============================================================

1. Run
======

Commit 209ea72 (RTL of commit a982586, lane buffers placed at the slice's
pins, lane hold padded by 45 ps in the flow, supplies of the added buffers
connected) was built with ``make all`` in the clean checkout of run 030, in
12.1 minutes after synthesis, and sign-off ran ``--only slack,electrical`` at
both levels. The floorplan check passed all 52 of its rules, after its
supply rule had caught 48 unconnected supply pins of added lane buffers in
the build before (``supply/pins: 48 supply pins off their net``).

2. Results
==========

The table below compares the sign-off figures with run 030.

==================================  ===============  ===============
Figure                              Run 030          Run 031
==================================  ===============  ===============
slice setup WNS, SS                 +42.8 ps         +37.1 ps
slice hold WNS, worst corner        +9.6 ps          +9.6 ps
slice electrical                    pass             pass
top setup WNS, SS                   -23.9 ps         -131.5 ps
top hold WNS, worst corner          -22.2 ps         +9.0 ps
top slew misses at lane pins        1,702            0
top cells at global route, taps     67,260           65,752
==================================  ===============  ===============

The lane fix cleared every hold and slew miss at the slice boundary. The
top now misses setup on 331 endpoints, from the per-slice decision buffers
into the output registers of the decision arbiters::

  fail setup/func/SS: -0.13149 ns, u_dec0_arb.g_buffer[0].count_q[1]$_SDFF_PP0_/QN
       to u_dec0_arb.out_data_q[40]$_DFFE_PP_/D; 331 of 25135 endpoints miss

The output registers are held in a band by the ports (run 021), while the
placer spreads the 4,608 buffer flops toward the slices they come from, so
the round robin and its 9:1 multiplexer sit between distant flops. The same
paths met in run 030, whose placement differed, which shows that their
placement is not held. A region for the buffers next to the output band is
the next step.

Electrical also fails the port-buffer rule at 2,331 top ports, because the
top flow sets DONT_BUFFER_PORTS; the counter clear no longer appears.

3. Not run
==========

No whole sign-off ran, and the top's static IR was not measured.
