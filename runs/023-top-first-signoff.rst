=====================================
023 First whole sign-off of the top
=====================================

1. Run
======

The layout of run 022, with the alignment and the hold repair after routing
and the renamed clock cells, was signed off whole on 4 jobs. It was built
from the top netlist of the first synthesis of the top (41,984 cells) and
from the slice's second routed layout and its views. That netlist is older
than the RTL edits that set TRACKER_ENTRIES to 20, widened the event
outputs and buffered the decisions ahead of the port arbiters, so every
check that compares the final netlist with the RTL, or simulates it, reads
a netlist that the RTL no longer describes. Run 030 rebuilt both levels
from the current RTL, and its timing supersedes the timing figures here.
The checks of the layout itself hold for the flow as it stands.

The table below describes the layout.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
die and core                        308.232 x 926.640 um (285,620 um2)
slices                              8, two columns of 129.168 x 231.660 um
spine                               49.896 um, rows 41.256 um wide
routed cells, without taps          66,324 (8,708 um2)
of which clock cells                539 buffers, 23 inverters
of which hold and repair buffers    23,677
taps and fillers                    8,581 and 143,051
signal wire                         1,015 mm on M2 to M7, 737,864 vias
router violations                   0
==================================  ==========================================

2. Verdicts
===========

The table below gives every check with its verdict and main figure.

=============  =======  ====================================================
Check          Verdict  Figure or first finding
=============  =======  ====================================================
lock           pass     2 of 2
design         pass     14 of 14
bench          pass     14 of 14 runs on the RTL
coverage       pass     3 of 3
size           pass     41,984 cells against the planned 30,000 times 1.5
placement      pass     4 of 4
grid           pass     7 of 7
routing        pass     0 router violations, no open or short
lvs            pass     7 of 7, metal traced to the cells' pins
corners        pass     17 of 17
clocks         pass     44 of 44, latencies below
sdc            pass     40 of 40
constrained    pass     33 of 33
exceptions     pass     3 of 3
antenna        n/a      the kit has no antenna rules
frozen         n/a      nothing frozen
rebuilt        n/a      no rebuilt view listed
structure      fail     2 constant and 45 unread AXI4-Lite port bits unlisted
crossings      fail     3,203 clk and axi_clk crossings unlisted, rst_n stage
equiv          fail     64 slice scan inputs differ from synthesis
rtl            fail     6,929 of 9,817 registers differ from the RTL
gatesim        fail     0 of 18, wrong handle entry 63 (expected 62)
macros         fail     the slice RTL has evt[7], its LEF does not
parasitics     fail     5,760 lane nets without parasitics
electrical     fail     1,496 lane_in pins over slew at SS, 0.536 ns (0.288)
slack          fail     setup -161.1 ps, hold -15.4 ps (details below)
power          error    the workload fails on the final netlist
ir             error    the workload fails on the final netlist
=============  =======  ====================================================

The clocks passed. Their sinks in the functional mode give these mean
latencies, with the spread of each clock's registers. The timing read the
mode files as they stood when the run began, before the scan hops were cut
at speed, and the audits of sdc, constrained and exceptions read the later
ones.

=======  ========================  ========================  ==================
Corner   clk (9,745 registers)     axi_clk (84 registers)    tck (57 registers)
=======  ========================  ========================  ==================
SS       910 ps, spread 59 ps      907 ps, spread 60 ps      664 ps, spread 5 ps
TT       673 ps, spread 49 ps      676 ps, spread 38 ps      496 ps, spread 13 ps
FF       534 ps, spread 45 ps      535 ps, spread 27 ps      398 ps, spread 14 ps
=======  ========================  ========================  ==================

3. Misses
=========

Each miss is given below with its cause. Most rest on the stale netlist
or on the configuration, and a few on the layout.

* **Stale netlist.** rtl, gatesim, power, ir and macros read a netlist and
  a slice layout from before the RTL edits. The gate runs fail on a handle
  of tracker entry 63 where the model expects 62, and the latency run on a
  memory read that leaves after 8 cycles where the bench expects 9. The
  slice's RTL has an eighth event output that its layout lacks. These need
  a new synthesis of both levels and a new slice layout, as in run 030.

* **Scan inputs of the slices.** equiv and rtl find the slices' scan_in
  pins driven differently from synthesis, because the flow stitches the top
  chains through them. The inserted-scan entry of the configuration names
  the top's scan ports only, so it must also cover these macro inputs.

* **Configuration.** structure wants the tied AXI4-Lite response bits and
  the unread protection inputs listed as allowed. crossings wants clk and
  axi_clk declared related (``related_clocks``), since they rise together
  and the CSR crosses between them in 3,203 places. It also takes registers
  that rst_n reaches through the reset logic, such as
  ``u_cmp_ingress.credit_q``, for a first stage of its synchronizer.

* **Lane nets.** The 5,760 lane nets have no wire (section 4). Their slew
  and hold at the slice pins come from the slices' views: lane_in of slices
  2 and 3 reach 0.536 ns against a limit of 0.288 ns at SS (1,496 pins),
  and the lane inputs of slices 0 and 1 miss hold by up to 15.4 ps at FF
  (579 endpoints), 11.9 ps at TT and 7.3 ps at SS.

* **Setup.** The table below gives the setup misses of the functional
  mode at SS, by the units at their ends. Capture shows the same, and bist
  the same without the scan hops.

================================================  =========  =========
Paths at SS, functional mode                      Endpoints  Worst
================================================  =========  =========
slice 7 chain into ``scan_last_3`` (scan hop)     1          -161.1 ps
``u_broadcast`` into ``u_dec0_arb`` outputs       108        -147.9 ps
``u_broadcast`` into ``u_dec1_arb`` outputs       35         -139.4 ps
slice decision into ``u_dec1_arb`` outputs        129        -139.0 ps
``dec0_ready`` into ``u_dec0_arb`` outputs        2          -129.8 ps
slice decision into ``u_dec0_arb`` outputs        58         -108.5 ps
CSR counter clear, axi_clk to clk                 44         -85.3 ps
slice 5 chain into ``scan_last_2`` (scan hop)     1          -78.3 ps
slice decision into ``u_broadcast``               1          -9.0 ps
================================================  =========  =========

  The pass-through of run 021 is cut by the decision buffers of the
  current RTL, and the counter clear by its register in each slice (run
  030). The scan hops were timed here because the mode files of this run
  still timed them at speed. They are cut outside shift now.

4. Fixes that followed
======================

The first attempt at this run stopped in the checks that read the final
netlist, on the names of the flow's clock cells (run 022, section 7). The
layout was rebuilt with the new names and signed off again.

The parasitics check found 5,760 lane nets without parasitics: the 3,456
that join stacked slices by abutting pins and the 2,304 that join a slice
pin to a lane port placed on it. Neither kind has a wire, so the extractor
sees nothing. Before the final report the flow now lays one M5 wire inside
the two touching pins of every slice-to-slice lane net
(``flow/mekong_sf/lane_wires.tcl``), and a copy of this layout finished so
passed extraction with 2,304 nets left::

  fail SS: 2304 of 74231 loaded nets have no or partial parasitics
       (unrouted or open?): lane_e_in[0], lane_e_in[100], ...

The port nets cannot take such a wire, since the extractor stops on a wire
that passes over a port pin lying inside a block pin (ODB-0420). The port
pin and the slice pin are one shape, so these nets have no resistance or
capacitance of their own. The script stops the flow when two lane pins do
not overlap across a wire width (FLW-0871), which was seen to fail on a copy
with slice 2 moved one M5 pitch east.

5. Not checked
==============

The run was stopped after 3 h 26 min, with the checks below unfinished,
because the deck would have needed about six more hours.

* **drc** had run the deck on 185 of the die's 577 windows, about one a
  minute. Most markers in them lie in the 15 rules that the slice's own
  run left unjudged as rules that stock blocks break too (V5.M6.AUX.2
  72,768, V4.M5.AUX.2 26,630, LIG.S.4-5 11,593, M4.S.5 9,500 and others).
  The rules below lie outside that list and may fail the check. The via
  rules sit on the top's grid of M6 to M8, and the width rules may come
  from the wider non-default clock wires.

=================================  =======
Rule outside the slice's list      Markers
=================================  =======
V7.M8.AUX.2                        59,330
V6.M7.AUX.2                        18,643
unnamed rule                       12,354
GCUT.AUX.1                         1,185
M4.W.5                             256
M5.W.5, M6.W.5                     24, 4
M2.A.1, M3.A.1                     17, 14
M3.W.1, M2.S.6, M2.S.2             10, 6, 6
=================================  =======

* **mutants**, **levels**, **goals** and **record** come at the end of the
  run. levels will fail until the slice has a passing whole run.

* **ir** has no figure: the workload fails on the stale netlist. The flow
  writes the bump feed points to ``build/flow/mekong_sf/power_sources.toml``,
  which the top's configuration does not include yet, so sign-off would
  feed the grid over every M9 strap and read too little drop.
