.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the chip team
.. ----------------------------------------------------------------------------

=============================
mekong-sf integration notes
=============================

1. Block at the boundary
========================

mekong-sf is a hard block of 308.232 x 937.980 um (run 033), placed once in each
memory quadrant. Its outline and internal floorplan are given in section 9 of the
mekong-sf specification, and its ports, decisions and registers in the mekong-sf
interface definition. All ports except the mesh lanes sit on the south edge within
the spine, between 131.2 and 177.1 um from the west edge. The lanes enter on the
south edge of each column and leave on its north edge. M8 and M9 carry only power,
and the block routes signals on M1 to M7.

2. Clocks and resets
====================

The chip delivers three clocks and three resets to the block. Their periods and the
reset rules are given in section 2 of the interface definition. The points below
concern the chip side.

1. axi_clk must be derived from the same source as clk at half its rate, and
   arrive with its rising edges aligned to alternate rising edges of clk. The
   block times paths between the two clocks as synchronous, and any skew between
   the two pins comes out of those paths. The skew that the block tolerates is
   given in section 2.1 below.
2. tck is asynchronous to both. The block synchronizes each signal that crosses
   between tck and clk.
3. rst_n and axi_rst_n may be asserted asynchronously. Their release is
   synchronized inside the block.
4. trst_n acts with tck stopped. It must be asserted at power-up, because the
   lifecycle test disable is held active only from that reset on.
5. In shift mode clk and axi_clk are driven with one 10 ns clock. The modes are
   listed in section 7.1 of the specification.

A reset of clk alone drops all tracked lines. What the home side must do after it is
listed in section 9 below.

2.1 Skew between clk and axi_clk
--------------------------------

Inside the block, the layout flow delays the axi_clk tree so that axi_clk
reaches its registers ahead of clk: 25 ps ahead of the mean clk arrival, as the
flow counts it over the slices' registers through their timing views
(``TOP_AXI_LEAD``). Timed flat on the final layout, the 84 axi_clk registers
arrive on average 24.0 ps (SS) and 29.5 ps (FF) ahead of the top's own 9,782
clk registers. This alignment is part of the signed-off timing, and the chip
must not repeat it.

The worst slack of the paths between the two clocks, in func mode, timed flat on
the final layout of run 040 with both levels' extracted parasitics (``make
timing-figures``), is given below in ps. The slack is after the block's own clock
uncertainty of 28 ps for setup and 8 ps for hold.

======  =====================  =====================  =====================  =====================
Corner  clk to axi_clk setup   clk to axi_clk hold    axi_clk to clk setup   axi_clk to clk hold
======  =====================  =====================  =====================  =====================
SS      +7.3                   +97.6                  +56.9                  +167.1
FF      +206.9                 +47.8                  +486.5                 +54.3
======  =====================  =====================  =====================  =====================

axi_clk arriving at its pin later than clk adds to the setup slack of clk to
axi_clk and to the hold slack of axi_clk to clk, and takes from the other two.
The block as signed off therefore tolerates, at its pins:

- axi_clk up to 47.8 ps later than clk, bound by the hold of clk to axi_clk at
  FF (56.9 ps at SS, bound by the setup of axi_clk to clk);
- axi_clk up to 7.3 ps earlier than clk, bound by the setup of clk to axi_clk
  at SS (54.3 ps at FF, bound by the hold of axi_clk to clk).

At both corners the worst setup path from clk to axi_clk starts at the
``scan_in[0]`` port, whose input delay func mode counts against clk, and ends
on the scan input of a CSR register (``u_csr.wdata_q[0]``); its slack
therefore also depends on the mean clk arrival from which the port budgets
count. The paths that start at clk registers keep +101.8 ps (SS) and
+470.6 ps (FF) of setup into axi_clk (a query of the same flat timing that
``make timing-figures`` does not print), so for them the earlier bound is the
54.3 ps of the hold of axi_clk to clk at FF. The other six figures of the
table are paths between registers. These figures come from the
project's flat timing, since sign-off does not report slack by clock pair.

3. Port timing
==============

The input and output delays of the top-level ports are limits of the specification,
given in its section 10.2. Each is the part of the cycle that the chip may use
outside the block, measured at the pin. The chip-side path, from its register to the
pin or from the pin to its register, must fit within it. The functional ports are
registered at the boundary, and no path passes through the block in one cycle. The
handshake outputs also pass one AND gate with the output of a reset synchronizer, so
that they fall as soon as rst_n or axi_rst_n is asserted (section 9 of the
interface definition).

The block is characterized with a BUFx4_ASAP7_75t_R driver and a 4 fF load on each
port. A weaker driver or a larger load on the chip side must be checked against the
Liberty views of the block.

4. Abutment and mesh lanes
==========================

Each column carries two 288-bit lanes (576 bits) of the mesh data channel from south
to north through one flop per bit in each of its four slices. lane_w_out and
lane_e_out equal their inputs delayed by 4 cycles. The lanes have no valid bit, no
reset and no stall.

The slices of a column abut and their lane pins match in x, and the lanes need no
top-level wiring between rows. The lane ports of the block lie on M3 at the same x on
the south and north edges, spread evenly over the width of each column. A
neighboring block on the mesh channel abuts or routes to them at those x positions.
The input and output budget is 420 ps at both edges. Each lane port meets one buffer
in a strip of cell rows along its edge, between the die edge and the slices. A lane
output is driven by that buffer from the lane flop of a slice in the top row.

5. Power bumps and grid
=======================

The block expects a bump array at 50 um pitch over its whole outline, 6 bumps across
and 18 along, with VDD and VSS alternating along each row and column. Each bump
connects to the M9 straps of its net under the pad, and the LEF abstract shows those
straps as the power pins of the block. The bump plan of the chip must keep this
array in place, because the IR drop of the block is checked only from the bumps
inward.

The static IR limit of 3% per rail covers the block from the bumps to the cell rails
and the macro pins. Drop in the package and in the bumps belongs to the budget of
the chip. The grid is described in section 8 of the specification.

6. Scan
=======

The block has 4 scan chains on the ports scan_in[3:0] and scan_out[3:0], shifted at
100 MHz with test_mode and scan_en high. Chain k runs from scan_in[k] through
segment k of the top and chains 0 to 7 of slices 2k and 2k+1, and ends in a
rising-edge flop beside scan_out[k]. scan_out changes on the rising edge of clk, and
the chip samples it on the next rising edge.

Chains invert data through the scan flops' inverted outputs. The scan-chain
description delivered with the netlist gives the length, inversion and flop order of
each chain. The TAP, the IEEE 1687 network and the reset synchronizers are not
scanned. With test_mode high the reset synchronizers are bypassed, and rst_n and
axi_rst_n act directly. In capture mode clk and axi_clk run at speed with scan_en
low.

7. TAP and IEEE 1687 access
===========================

The TAP of the block sits as a secondary TAP on the chain of the chip. It has no
boundary-scan register, a 6-bit instruction register, and the instructions IDCODE,
BYPASS and the private MBIST_ACCESS, which are defined in section 11.1 of the
interface definition. The chip connects the TAP into its chain or bypasses it, as
the Debug and Test Ports (DTP) datasheet requires of each secondary TAP in its
section Integration dependencies. That section also leaves the IDCODE manufacturer
field to the release.

The hand-off carries a fixed IDCODE of 0x15F0_1001: version 0x1, part number
0x5F01, manufacturer code 0 and the mandatory 1 in bit 0. It is the constant
``IDCODE_VALUE`` of ``sf_tap``, which sets the reset and capture values of the
32 registers ``u_tap.idcode_q``. In the hardened netlist and GDS these values are
fixed by the kind of each register (reset to 0 or set to 1) and the logic ahead of
its data input. Changing any field, the manufacturer code among them, needs a
rebuild of the top from the changed RTL, or an engineering change of those
registers and their capture logic in the routed layout followed by a new sign-off
run. The bench reads the value through the TAP in ``+test=bist``, which sign-off
runs on the RTL (bench) and on the synthesized and final netlists (gatesim).

A memory BIST run of all slices is started and read in the steps below. Their scan
lengths and cycle counts are given in section 6.3 of the specification.

1. Reset the TAP to Run-Test/Idle and load MBIST_ACCESS.
2. Open the segment-insertion bit SIB1 of each slice.
3. Shift the chain with START set in the control register of each slice.
4. Wait in Run-Test/Idle for the bound of a BIST run.
5. Shift the chain again to capture DONE and PASS, writing START 0.
6. On a failure, open each SIB2 and read the first failing address of each
   macro.

On the chain of the chip, each other TAP adds its IR length to the IR scan and one
bypass bit to each of the three DR scans, and the scans of the primary TAP that
select this TAP come on top. The whole sequence must end within 40,000 cycles of
clk, which leaves more than 30,000 cycles for that overhead. A BIST run drops the
ownership of all lines in its slice, and the test program may start it only while no
core holds a line of this quadrant. During a run a request for a slice under test is
accepted into the two-entry buffer of its port and waits there, and later requests
on that port wait behind it. A port whose oldest request is for a slice under test
serves no other slice until the run and its sweep have finished.

8. Lifecycle test disable
=========================

lc_test_disable is an asynchronous, active-high input from the lifecycle controller
of the chip. It passes a two-flop synchronizer on tck that trst_n sets to 1, and the
block starts disabled. While the synchronized value is high, MBIST_ACCESS decodes as
BYPASS and the BIST start bits are held clear. IDCODE and BYPASS work in either
state. Synchronizing the disable input into the scan domain and gating the path with
it follows the Debug and Test Ports (DTP) datasheet, section Overview. The policy
itself is generated outside the block, as that datasheet also requires in its
section Integration dependencies.

A low input takes effect after two tck edges. lc_test_disable does not gate the scan
ports, which the test controller of the chip must protect.

9. Home-side obligations
========================

The block relies on the home side for the rules below. Each is stated in the
interface definition, at the section given.

====  ====================================================================  =======
Item  Obligation                                                            Section
====  ====================================================================  =======
1     send a completion only against a credit, with the credit count zero   6.2
      while rst_n is asserted
2     accept decisions and send completions without waiting for reqN_ready  6.2
3     answer each decision that holds an entry with one DONE, and each      5.2
      BCAST_INV with one INV_ACK from each of the 64 cores
4     send the DONE of a WRITEBACK only once the write-back is ordered at   5.2
      memory
5     make a core with a read outstanding for a line answer an invalidate   5.4
      for that line at once, and complete the load with the fill that
      follows without installing it
6     accept a BCAST_INV or GRANT ahead of an earlier MEM_READ or NONE for  5.4
      the same line on the same port
7     after rst_n, discard all completions owed from before the reset, and  9.1
      make the cores drop ownership of the lines of the quadrant, before
      using the credits
8     start BIST only while no core holds a line of the quadrant            11.4
====  ====================================================================  =======

10. Hand-off views
==================

The views below are built by ``make handoff`` from a clean checkout, for the top
(mekong_sf) and for the slice partition (sf_slice) unless the table says otherwise.

===========  =====================  ==========================================================
View         Format                 Content
===========  =====================  ==========================================================
layout       GDS                    final layout, with the slices merged into the top
abstract     LEF                    outline, pins and routing blockages of each level
timing       Liberty                one view per corner, SS 0.63 V 100 C and FF 0.77 V 0 C
netlist      Verilog                final netlist of each level
parasitics   SPEF                   extracted from the final layout, maximum and minimum RC
constraints  SDC                    one file per mode, func, shift, capture and bist
scan chains  text                   order, length and inversion of each chain
instruments  IEEE 1687 ICL and PDL  the segment network and the start-and-read procedure
TAP          text                   instruction register length and capture value, codes, data
                                    register lengths and IDCODE (top only)
===========  =====================  ==========================================================

Figures that rest on the typical-only timing view of the macro are estimates, and
the views say so where they carry them.
