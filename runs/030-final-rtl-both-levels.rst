.. ----------------------------------------------------------------------------
.. 030-final-rtl-both-levels.rst  Both levels of the current RTL from a clean checkout
.. ----------------------------------------------------------------------------

========================================================
030 Both levels of the current RTL from a clean checkout
========================================================

1. Run
======

A clean checkout of commit 4e47864 (RTL of commit 29079ef: 20 tracker
entries, 6 request credits, decisions buffered before the port arbiters,
the slot use bit) was built with ``.ci/run``'s environment and an empty
HOME: ``make ci-flow ci-early`` and then ``make all``, which took both levels
from synthesis to GDS in 12.5 minutes after the 10 minutes of synthesis, on 4
threads. Sign-off then ran ``--only slack,electrical`` at both levels,
``--only power,ir`` on the slice, and ``--only lock,design,bench,coverage,
mutants`` at the top, each with its own output folder.

2. Results
==========

The table below gives the figures of this run.

================================  ======================  ======================
Figure                            sf_slice                mekong_sf
================================  ======================  ======================
synthesized cells                 25,788                  39,702
cells at global route, taps too   36,632                  67,260
cell area at global route         4,665 um2               8,275 um2
utilization                       54.1%                   86.7% (slices counted)
router violations                 0                       0
setup WNS, sign-off, SS           +42.8 ps                -23.9 ps
hold WNS, sign-off, worst corner  +9.6 ps (FF)            -22.2 ps (SS)
max slew, sign-off                met                     1,702 pins over at SS
static IR, sign-off (estimate)    0.234% at 54.7 mW       not run
================================  ======================  ======================

The bench passed all twelve runs, coverage passed its 90% bars, and mutants
passed their bars with ten survivors, which sign-off names in
``build/signoff/mut.mekong_sf``. The equivalence of the RTL with the
synthesized slice and of that with the placed slice was proved in CI.

3. Misses at the top
====================

Sign-off lists three kinds of miss at the top::

  fail setup/func/SS: -0.023906 ns, u_csr.cnt_clear_axi_q$_SDFF_PP0_/QN to
       u_csr.count_q[63]$_SDFFE_PP0P_/D; 30 of 25120 endpoints miss
  fail hold/func/SS: -0.02217 ns, lane_w_in[485] to g_slice[0].u_slice/lane_in[485]
  fail slew/func/SS: 1702 pins over; worst g_slice[2].u_slice/lane_in[135]
       0.4939 ns (at most 0.2723)

The first is the clear of CNT_CLEAR, which left an axi_clk register for all
1,536 counter flops in one cycle. Commit a982586 registers it once per slice
in the clk domain first. The second and third sit at the slice boundary: the
lanes reach the slices' lane flops with no cell of the top between them, so
their hold and their slew follow from the slice's views. The slice's lane
input buffers stand far from its south-edge pins, which gives lane_in a
large pin capacitance, and the lane flops keep no hold margin of their own.
Both are open, with a fix of the slice flow under way.

The hop into the last flop of each top chain, which run 022 showed at
-103.4 ps under the flow's constraints, no longer appears: commit 63c04e8
cuts it outside shift, where scan_en is held low.

4. Not run
==========

No whole sign-off ran on these layouts, because a whole run traces every
port bit alone and takes about three hours at this size (run 003). The
checks left out are gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, clocks, sdc, constrained,
exceptions and the top's IR.
