.. ----------------------------------------------------------------------------
.. 032-provable-netlists-port-buffers.rst  Provable synthesis, port buffers and one tap for the port logic
.. ----------------------------------------------------------------------------

=====================================================================
032 Provable synthesis, port buffers and one tap for the port logic
=====================================================================

1. Cause
========

Three misses of run 031 and of CI were taken up together.

* The proof of the slice RTL against its synthesized netlist ended with no
  answer in CI (exit 2 after 25 minutes). The tracker's 20-entry tables
  leave reads past their end undefined, synthesis chose values there, and
  3,500 registers of the reference stayed unrelated.
* The top missed setup by 131.5 ps on 331 paths from the decision
  arbiters' per-slice buffers into their output registers. The buffers sat
  in slice row 1, on the tap of that row, and the output registers in the
  port band on the tap of row 0. The two trees split below the quarter point
  of the trunk, so the path carried the derates of both and 75 ps of skew
  after the reconvergence credit::

    u_dec0_arb.g_buffer[0].count_q[1]$_SDFF_PP0_/CLK   0.8981 (tap 1)
    u_dec0_arb.out_data_q[40]$_DFFE_PP_/CLK            1.7009 (tap 0)
                                                       -0.1315 slack (VIOLATED)

* The electrical check failed 2,331 top ports that meet logic with no
  buffer between: 27 south inputs and the 2,304 lane ports.

2. Fix
======

Synthesis reads the RTL with Yosys's values for undefined reads
(``-undefined yosys63``) and leaves out the rewrites that the proof cannot
follow without more hints (``-provable``). The slice's proof then passes in
22 s, and the slice comes out smaller and faster (table below).

The spine's sinks beside slice rows 0 and 1 hang on the tap of row 0, so
the arbiters, the output registers and the rest of the port logic form one
tree. After routing, setup is repaired on the extracted wires before the
last hold repair. Each south port other than the clocks meets one buffer
next to its pin and nothing else, placed after global placement, and the
port band is lifted at that point so that those buffers and the band's
clock tree can stand in it. The lane nets get a wire inside their abutting
pins, so that extraction annotates them.

Three placements that kept the arbiters in a region above the port band
were tried first and dropped. The placer keeps every cell outside a group
out of its region, whatever the region's type, which decided each result.

=========================================  ==========================================
Region for the arbiters                    Result at global route
=========================================  ==========================================
registers, 20 to 200 um                    12,813 gates left outside piled up just
                                           above the region; overflow 940,988
registers and their gates, 20 to 200 um    4,396 nets across the region's edge for
                                           2,197 tracks; overflow 268,227
registers and their gates, 20 to 300 um    other port logic pushed above 300 um,
                                           wire length 1.55 m against 0.85 m
=========================================  ==========================================

3. Results
==========

Both levels were rebuilt from synthesis. The table compares the figures of
sign-off (``--only`` runs, and the whole run of the slice) with run 031.

==================================  ===============  ===============
Figure                              Run 031          Run 032
==================================  ===============  ===============
slice cells at synthesis            25,788           24,317
slice utilization                   54.1%            53.3%
slice setup WNS, SS                 +37.1 ps         +28.0 ps
slice hold WNS, worst corner        +9.6 ps          +8.9 ps (FF)
slice static IR, VDD                0.234%           0.16%
slice RTL-to-netlist proof          no answer        pass, 22 s
slice whole sign-off                FAIL (run 003)   PASS
top cells at synthesis              39,702           40,453
top setup WNS, SS                   -131.5 ps        +4.6 ps
top hold WNS, worst corner          +9.0 ps          +7.6 ps (FF)
top ports without a buffer          2,331            2,304 (lanes)
==================================  ===============  ===============

The slice figures that rest on the macro's typical-only view (setup and IR)
are estimates.

The slice's whole sign-off run (4 jobs, 80 minutes, with ``--record``)
passed every check but the mutants of its own draw::

  FAIL  mutants      1 of 2 items passed, 4810 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Its verdict was FAIL, also on pending rows of seven checks that it found
passing (rtl, gatesim, sdc, constrained, exceptions, clocks, record). Those
rows are gone, and ``runs/signoff.csv`` holds the run's figures. DRC ran on
63 of the slice's 312 windows, as the check draws them.

New bench cases (commit 65ddb25) then caught 28 of 30 mutants of the
slice's draw and 19 of 20 in control logic. A second whole run of the same
layout, with the pending list of the slice empty, passed (4 jobs, 87
minutes)::

  PASS  mutants      2 of 2 items passed, 4697 s
  PASS  sdc          39 of 39 items passed, 5182 s
  SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

At the top, slack, electrical, parasitics, structure, crossings and
equivalence ran on the layout with ``--only``. Structure, crossings and
equivalence pass with the clocks declared related, the unread and constant
AXI4-Lite bits listed, the port flops that the synchronized reset clears
through their D inputs listed as a crossing of their own, and the slices'
scan inputs held in the functional compare. The lane ports fail electrical
and parasitics, as the table of section 3 and ``signoff/pending`` say.

After the first routing of the top only five paths missed setup, all from
the AXI4-Lite error-clear flag into the error log registers in the clk
domain (-144.2 ps). The clk and axi_clk trees share no buffer, so these
paths carry the full derate of both, and four hold buffers from global
routing sat at their start. Setup repair after routing with a margin of
5 ps brought them to -23.0 ps at sign-off, although the flow's own timing
put them at +4.8 ps. With a margin of 40 ps the repair stopped at +4.1 ps
of its own timing and sign-off read -20.9 ps on 8 endpoints. The worst of
these paths carries ten hold buffers, about 300 ps at SS, placed at global
routing and after routing, because the same crossing carries the opposite
derates in its hold check at FF. Whether hold at FF needs all of them was
not measured. Hold is met at every corner (+6.0 ps at FF).

A timing run of its own at FF then showed at least 165 ps of hold on every
path from the error-clear flag. The four hold buffers right behind the flag
came from global routing, before the clocks were aligned, so the stage after
routing now takes such chains off the CSR's axi_clk flags before its setup
and hold repair (``unpad_crossing_flags`` in ``post_route.tcl``), and the
hold repair pads again any end that misses::

  [INFO FLW-0867] 4 hold buffers taken off the crossing flags.
  fail setup/func/SS: -0.009148 ns (at least 0), u_csr.err_clear_axi_q$_SDFF_PP0_/QN
       to u_csr.err_set_log_q[6]$_SDFFE_PP0P_/D; 2 of 25135 endpoints miss, by 0.01227 ns in all

A timing run of the same layout at SS, with the flow's constraints and
extraction, read these two paths 32 ps positive. Against it, sign-off's
extraction put 95 ps more on the axi_clk chain to the error-clear flag and
66 ps more on the clk tree to the error logs, so the flow's alignment of the
two clocks left axi_clk late in sign-off's terms. The alignment after
routing now sets axi_clk 25 ps ahead of clk at each corner
(``TOP_AXI_LEAD``), which gave 34 ps at SS and 30 ps at FF, and sign-off
then read the top met in every mode and corner::

  [INFO FLW-0866] Mean arrival at slow: clk 855.1 ps, axi_clk 820.7 ps.
  figures: period_ns=0.937 setup_slack_ns=0.004563 hold_slack_ns=0.00266

The project's flat timing across the hierarchy then read hold 1.2 ps short
at FF on ``dec0_ready`` into ``u_dec0_arb.out_data_q[67]``, a port path
that the slice views alone show 2.7 ps positive. The last hold repair after
routing now pads 5 ps past the uncertainty (``TOP_HOLD_MARGIN``), which
inserted 61 buffers at 32 ends. That layout is the final one of this run::

  PASS  slack        84 of 84 items passed, 865 s
  figures: period_ns=0.937 setup_slack_ns=0.004563 hold_slack_ns=0.007612
  PASS flat-timing: 16 setup and hold results met, worst hold func FF 3.0 ps
  PASS port-clocks: ... top clk SS insertion 784 ps, spread 18.6 ps ...

Electrical and parasitics ran on the layout before this last step and fail
only on the lane ports (24 of 25 and 0 of 3 items).

The project's own checks (``make checks``) ran on the layouts before the
last three steps, and flat timing and port clocks again on the final one. All passed but the IR scaling, which needs whole sign-off
reports of both levels:

=============  ===============================================================
Check          Result
=============  ===============================================================
scan-shift     slice 8 chains of 635 to 636 flops, top 4 chains of 12,635 to
               12,636, all shift as described
reset-x        11 control outputs known from cycle 8 of reset, RTL, synthesized
               and layout netlists
flat-timing    16 setup and hold results met, worst hold 3.0 ps (func, FF)
port-clocks    top clk spread 18.6 ps at SS and 17.1 ps at FF (limit 30 ps)
slvt           slice 1.7%, top 0.0% (limit 28%)
utilization    slice 54.6% (target 54% +- 4)
chains         within 0.10% of the mean, 5 lockup latches at the top
ir-scaling     could not run: no whole top report
=============  ===============================================================

Hold at global route needed 7,804 buffers, against 376 in run 031, almost
all on the paths from the slices into the arbiters' buffers. Those paths
now cross from a slice row's tap to the tap of row 0, which is the price of
keeping the arbiters on one tree.

4. Not checked
==============

No whole run of the top was made. Its DRC, which took about a minute a
window over 577 windows in run 023, was not run on this layout. The top's
gate-level simulation, power, IR, clocks and timing audits ran with
``--only`` on the layout before the last three steps: lock, design, size,
placement, grid, rtl, gatesim (18 of 18), lvs, macros, corners, power and
routing passed, and IR measured 1.16% on VDD and 1.24% on VSS at the bump
feed points (estimates, on the slices' and macros' Liberty power). The timing
audits of the top (sdc, constrained, exceptions, clocks) had not finished
when this record was written.
