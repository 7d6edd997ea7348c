.. ----------------------------------------------------------------------------
.. spec.rst  Block specification with floorplan and clocking
.. ----------------------------------------------------------------------------

=======================
mekong-sf specification
=======================

1. Function
===========

mekong-sf is the ownership-only snoop filter of one memory quadrant of a 64-core
server processor. It records each line that a core holds in the exclusive or
modified state, and for each home-pipe request it decides whether memory, the owner
or all cores must act. Shared copies are not tracked. The chip holds four such
blocks, one per quadrant. The block runs at 1.067 GHz (937 ps), a third of the 3.2
GHz memory clock of DDR5-6400.

Requests arrive on two ports and are hashed to eight identical slices. A slice looks
the line up in its tag array and answers with a decision. A later request to a line
with a transfer in progress is held in an address-matched tracker until that
transfer completes. The top holds the distributor, the decision arbiters, the
completion input, the broadcast engine, the CSRs and the TAP. What is seen at the
ports and registers is defined in the mekong-sf interface definition. This
specification describes the implementation behind it.

The main figures of the block are listed below.

=============  ==============================================================================
Item           Value
=============  ==============================================================================
Clock          clk, 937 ps at SS, 0.63 V, 100 C
Slices         8 hardened partitions (sf_slice), planned at 26,000 cells each
Top logic      planned at 15,000 cells, all in the spine
Tag macros     fakeram_256x128, 8 per slice, 64 in the block
Tracked lines  4,096 per slice (512 sets of 8 ways), 32,768 per block
Tracker        TRACKER_ENTRIES per slice, planned 32, accepted 16 to 48 after trial synthesis
Mesh lanes     two 288-bit lanes per column, one flop per bit in each slice
=============  ==============================================================================

1.1 Storage layout
------------------

The slice, set and tag of a line follow from its address as given in section 4.1 of
the interface definition. A way entry holds {valid, owner[5:0], tag[36:0]}, 44 bits,
protected by 7 SEC-DED check bits (a Hamming code of six check bits and an even
overall parity bit). The code word occupies the low 51 bits of a 64-bit half word,
laid out as below.

=====  =================
Bits   Content
=====  =================
63:51  zero, not checked
50:44  check bits
43     valid
42:37  owner[5:0]
36:0   tag[36:0]
=====  =================

Bank b = set[8] holds the sets with that bit. Macro (b, p), with p from 0 to 3,
holds way 2p in bits 63:0 and way 2p+1 in bits 127:64 of word set[7:0]. A lookup
reads the four macros of one bank, 512 bits holding all 8 ways of the set. The macro
has no write mask. A tag write therefore rewrites a whole 128-bit word, which P3
merges from the word it read. The all-zero word is a valid code word of two invalid
ways, and the invalidation sweep writes zeros.

2. Units
========

The top contains the units below.

=======================================  ======================================================================
Unit                                     Function
=======================================  ======================================================================
sf_req_ingress (2)                       port register and skid buffer of a request port
sf_distributor                           slice hash, per-slice round robin between the two ports, 4 request
                                         credits per slice
sf_decision_arb (2)                      round robin over the 8 slices and the broadcast engine, 4-entry buffer
                                         per slice, spine registers for rows 2 and 3, output register
sf_cmp_ingress                           credited 8-entry completion buffer, routing to a slice tracker or to
                                         the broadcast engine
sf_broadcast                             8 slots, one per slice, each issuing BCAST_INV, counting INV_ACK from
                                         all 64 cores and then issuing GRANT
sf_csr                                   AXI4-Lite subordinate on axi_clk with control, event counters and
                                         error log
sf_tap                                   IEEE 1149.1 TAP with a 6-bit IR, lc_test_disable synchronizer and IEEE
                                         1687 host port
sf_rst_sync, sf_cdc_sync, sf_clock_gate  wrappers for reset synchronizers, synchronizers and ICG cells
=======================================  ======================================================================

A slice contains the units below.

=============  ====================================================================
Unit           Function
=============  ====================================================================
sf_slice_io    port registers for requests, decisions, completions and credits
sf_slice_pipe  issue, reservations, set-conflict stalls, decision forming, 4-entry
               write queue
sf_tracker     TRACKER_ENTRIES address-matched entries, per-line wait order, replay
sf_tag_array   eight sf_tag_ram wrappers with BIST collars, in two banks of four
sf_secded      SEC-DED encode and decode of one way entry
sf_way_match   raw tag compare of 8 ways, syndrome check, victim choice
sf_lane_stage  576 lane flops, one per bit
sf_mbist       March C- engine on all 8 macros in parallel
sf_ijtag_seg   segment-insertion bits and BIST test data registers, on tck
=============  ====================================================================

3. Slice pipeline
=================

3.1 Stages
----------

A slice processes a lookup in the five stages below. Each stage ends in a register,
and the address register inside the macro ends P1.

=====  ===============================================================================
Stage  Work
=====  ===============================================================================
P0     slice input register and 4-entry input queue
P1     choice of one lookup (a replay before a new request) and of at most one queued
       tag write in the other bank, reservations, tracker compare, macro address and
       enables
P2     macro read (218 ps in the typical view), raw tag compare and syndrome of the 8
       ways, registered with the 512 read bits
P3     hit, miss and victim, tracker allocation and linking, decision, merged tag word
       pushed to the write queue, one extra cycle on a correctable error
P4     decision output register and broadcast request register
=====  ===============================================================================

The macro read in P1 is speculative. The tracker compare runs beside it and its
result is registered for P3, which keeps the compare off the path to the macro pins.

3.2 Tag updates
---------------

Each tag update is decided in P3 from the word read in P2. A write miss writes the
new owner into a free way or over the victim, a hit by another core writes the new
owner or clears the way, and an owner release clears the way. The merged word waits
in the write queue until P1 gives it a cycle of its bank. Completions only free
tracker entries and wake waiting requests, and need no macro cycle.

3.3 Stalls
----------

The pipeline has the four stalls below and no data bypass.

1. P1 does not issue a lookup whose set matches an operation in P2 or P3 or a
   write in the write queue.
2. P1 issues a lookup only when it can reserve the tracker entries of section
   3.4, one write-queue slot, two decision credits toward the arbiter of its port
   and, for a WRITE, the broadcast credit of the slice. What P2 and P3 already
   hold is counted, and P3 returns what it did not use.
3. When the write queue holds two or more writes, P1 gives the next cycle of
   their bank to the oldest write.
4. A correctable error makes P3 take one extra cycle, stalling P1 and P2, and
   decide from the corrected ways. The corrected word is written with the
   update of the lookup. A hard single-bit fault thus costs one cycle per access
   and cannot loop.

An uncorrectable error clears the way, which is then treated as invalid, and is
logged with its set and way.

3.4 Tracker
-----------

Each entry holds one request that has a transfer in progress or waits for one. An
entry records the line, its set and way, the core, opcode, txn_id and port of the
request, and the entry that waits behind it. The rules below are binding.

1. A request whose line matches a valid entry is held in its own entry behind the
   last entry of that line, and is replayed once its predecessor is freed.
2. P3 links a request only behind a predecessor that is still valid and still
   holds the same line, counting a DONE in the same cycle. Otherwise the request
   is marked ready to replay at once. An entry freed and reused between P1 and P3
   cannot gather waiters of another line.
3. A new request reserves two entries at P1, one for its line and one for an
   eviction's victim line. A replay already holds its own entry and reserves one
   more. One freed entry is enough for the oldest waiter to proceed.
4. A read miss takes no entry. A RELEASE by the owner takes an entry, which its
   DONE frees once the write-back is ordered at memory.
5. A way recorded by an entry is busy. Victim choice excludes busy ways, and a
   write miss whose set has no free and no idle way waits in its entry on the set
   until an entry of that set is freed.
6. Each entry is freed by the DONE that names its handle. A replayed request that
   needs no entry frees its own.

3.5 Invalidation sweep and reset
--------------------------------

After each rst_n and each BIST run, a slice writes all 256 words of its 8 macros to
zero in parallel, taking 256 cycles, before it accepts a request. A reset of clk
alone clears the tracker, the write queue, the credit counts and all tracked lines,
and the block starts empty. The rules that follow at the ports are given in section
9 of the interface definition. A reset of axi_clk or tck alone leaves the tag state
and the tracker untouched.

4. Protocol rules
=================

4.1 Rules checked by the models
-------------------------------

The rules below close the cases where messages of one line can cross. The message
model checks them with cores, the home pipe, one slice and the broadcast engine, and
the pipeline model checks the stalls and tracker rules of section 3 cycle by cycle,
with a completion allowed in any cycle.

1. A core with a read outstanding answers an invalidate for that line only after
   its fill arrives, and then drops the filled copy. The invalidates of a later
   write miss cannot overtake the fill of the reader, and a read miss needs
   no tracker entry and no ordering rule in the home pipe.
2. An owner release holds a tracker entry until its write-back is ordered at
   memory. A read of the line on the other port waits behind it and cannot fetch
   stale data.
3. A second INV_ACK from one core for one use of a broadcast slot is dropped and
   counted in PROTO_ERR. A slot is freed only after all 64 cores have answered and
   its GRANT has left.
4. After rst_n the home side discards all completions owed from before the
   reset. The block cannot tell an old completion from a new one, because the
   9-bit handle has no room for an epoch.

4.2 Model coverage
------------------

This section is completed from model/murphi/README.rst, which gives the sizes at
which each model runs and what it leaves out.

5. Performance
==============

5.1 Throughput
--------------

A slice accepts one request per cycle and sustains 0.8 lookups with 0.2 tag writes
per cycle. With random sets a lookup uses either bank with equal chance, so a queued
write finds its bank free in 0.2 + 0.8 x 0.5 = 0.6 of the cycles. That is three
times the write rate, and the queue drains. When all traffic falls in one bank, 0.8
lookups and 0.2 writes take all of its cycles. Stall 3 then holds the lookups at
0.8, with no margin. The set stall occurs only when two operations within four
cycles share a set.

The completion input carries one completion per cycle for the whole block, and each
write miss needs 64 INV_ACK. The block sustains one write miss per 64 cycles, and
the throughput workload takes most of its tag updates from hits, owner releases and
evictions. Each port delivers at most one request per cycle, and the decision
credits of a slice limit one port to less than 0.5 lookups per cycle (section 5.3).
The rate of 0.8 is measured with traffic aimed at one slice and split about evenly
between the two ports.

5.2 Latency
-----------

Without contention a request passes the registers below. The latency is the number
of clk edges from the transfer of the request to the first edge at which its
decision is valid at the port, which equals the number of registers passed.

=======================  =========  =========  =====================  =====================
Register                 Rows 0, 1  Rows 2, 3  Write miss, rows 0, 1  Write miss, rows 2, 3
=======================  =========  =========  =====================  =====================
request port register    1          1          1                      1
distributor register     1          1          1                      1
P0 to P4                 5          5          5                      5
spine register           0          1          0                      1
broadcast slot register  0          0          1                      1
decision port register   1          1          1                      1
Total cycles             8          9          9                      10
=======================  =========  =========  =====================  =====================

The limit is 11 cycles. The distributor reaches each row in one cycle of plain wire,
and an empty arbiter buffer passes a decision straight to the output register.
Neither adds a cycle.

5.3 Credits
-----------

Each path that the top cannot stall is credited. The counts and the loops that size
them are listed below. A loop runs from the cycle a credit is taken to the first
cycle it can be taken again.

============================  =====  ========================================  ==============================
Credit                        Count  Loop                                      Rate carried
============================  =====  ========================================  ==============================
request, per slice            4      4 cycles for rows 0 and 1, 5 for rows 2   1.0 and 0.8 requests per cycle
                                     and 3 with a spine register on the
                                     return
decision, per slice and port  4      6 cycles for the used credit (7 for rows  4/9 and 4/10 lookups per cycle
                                     2 and 3), 3 for the one returned at P3    and port
broadcast, per slice          1      at least 64 cycles of INV_ACK             one write miss in flight per
                                                                               slice
completion                    8      4 cycles in the block plus the latency h  one completion per cycle while
                                     of the home side                          h is at most 4
============================  =====  ========================================  ==============================

The decision loop is 3 cycles from P1 to P4, one to the output register of the
arbiter, one back to the slice and one to reuse. A lookup takes two decision credits
for 9 credit-cycles (10 in rows 2 and 3). Two ports then carry 0.89 lookups per
cycle to a slice of rows 0 and 1 and 0.8 to one of rows 2 and 3. The request credits
of rows 2 and 3 also carry 0.8 requests per cycle. Rows 2 and 3 meet the rate with
no margin, and any longer return path would put them below it. A broadcast slot is
held for at least 64 cycles, and the completion input limits the block to one write
miss per 64 cycles in any case, so one credit per slice costs no throughput.

6. Test
=======

6.1 Scan chains
---------------

All clk and axi_clk flops outside the TAP, the IEEE 1687 network and the reset
synchronizers are scanned. No ASAP7 scan flop has an asynchronous reset, so a
scanned flop with a reset uses a synchronous one, and the reset synchronizers are
bypassed while test_mode is high. The ICGs take scan_en on their test enable.

Each slice has 8 chains ordered by placement, each ending in a lockup latch (DLLx1)
before its scan_out, because the partition boundary lies between two clock trees.
The flops of the top form 4 segments, each also ending in a lockup latch. A lockup
latch is placed wherever a chain changes between clk and axi_clk. Top chain k runs
from scan_in[k] through top segment k, then through chains 0 to 7 of slice 2k and
chains 0 to 7 of slice 2k+1, and ends in one rising-edge scan flop beside
scan_out[k], which makes scan_out change on the rising edge.

Chain lengths follow from the flop counts F_slice and F_top, where latches add no
shift cycle::

    L_slice = ceil(F_slice / 8)

    L_top = ceil(F_top / 4) + 16 L_slice + 1

The flop counts are estimated below from the register widths of sections 1 to 3,
until synthesis gives the real ones.

=================================  =====  =======================================================
Unit                               Flops  Basis
=================================  =====  =======================================================
sf_tracker                         2,560  32 entries of about 80 bits
P2 register                        576    512 read bits, 8 compare results and 8 syndromes
write queue                        560    4 words of 128 bits with address and valid
sf_lane_stage                      576    one per lane bit
input queue, P1, P3 and P4         710    request words, decision words and broadcast request
sf_mbist, credits and events       150    counters, fail addresses and pass bits
Slice                              5,130  L_slice of about 640
sf_decision_arb (2)                5,460  64 buffer entries of 72 bits, 8 spine registers, output
                                          registers
sf_csr                             1,640  48 counters of 32 bits and control
sf_broadcast                       1,110  8 slots with request and a 64-bit acknowledgment mask
sf_distributor and sf_req_ingress  840    8 request registers, port and skid registers
sf_cmp_ingress                     190    8 entries of 18 bits
Top                                9,240  L_top of about 12,600
=================================  =====  =======================================================

The 8 chains of a slice differ by at most one flop, and the 4 top chains differ by
at most one flop, since each holds the same slice chains. Both levels lie well
within 5% of their mean. A full shift at 100 MHz takes about 126 us per pattern.

6.2 Memory BIST
---------------

sf_mbist runs March C- on all 8 macros of its slice in parallel with solid
backgrounds and records pass and the first failing address of each macro. The run
time on an idle slice is given below.

=====================================  ===============================
Phase                                  Cycles of clk
=====================================  ===============================
START synchronization and edge detect  3
March C-, 10N with N = 256             2,560
read pipeline tail                     2
invalidation sweep                     256
Total                                  2,821, against a limit of 4,000
=====================================  ===============================

A start stops the slice accepting requests and waits until its tracker and write
queue are empty, with completions still taken, before the march begins. That drain
depends on the home side and is not counted above. BIST drops all ownership in its
slice and is allowed only while no core holds a line of the quadrant.

6.3 TAP access
--------------

The TAP is a secondary TAP on the chip's chain. The private instruction MBIST_ACCESS
selects a chain of 8 segments, one per slice, each opened by its segment-insertion
bit. A passing run is started and read with the scans below, counted at the TAP pins
of the block. Each DR scan of n bits takes n + 5 TCK from Run-Test/Idle and back,
and an IR scan of the 6-bit register takes 12.

=====  =================================================================  ==========
Step   Action                                                             TCK cycles
=====  =================================================================  ==========
1      Test-Logic-Reset to Run-Test/Idle                                  6
2      IR scan of MBIST_ACCESS                                            12
3      DR scan of 8 bits to set each SIB1                                 13
4      DR scan of 96 bits (8 x SIB1, CSR and SIB2) with START set         101
5      wait in Run-Test/Idle for 4,000 cycles of clk and the DONE         191
       synchronizer
6      DR scan of 96 bits that captures DONE and PASS and writes START 0  101
Total                                                                     424
=====  =================================================================  ==========

The sequence takes 424 x 20 ns = 8.48 us, or about 9,050 cycles of clk, against the
limit of 40,000. A DONE of 0 in step 6 means that the run overran its bound, which
counts as a failure. On a failure, a DR scan of 96 bits that sets each SIB2 and a
read of the 608-bit chain with FAIL add 714 TCK, and the whole sequence still takes
about 24,300 cycles of clk.

7. Clocks and resets
====================

7.1 Modes
---------

The block is timed in the four modes below.

=======  ======  ========  =====  =========  =======
Mode     clk     axi_clk   tck    test_mode  scan_en
=======  ======  ========  =====  =========  =======
func     937 ps  1,874 ps  20 ns  0          0
shift    10 ns   10 ns     20 ns  1          1
capture  937 ps  1,874 ps  20 ns  1          0
bist     937 ps  1,874 ps  20 ns  0          0
=======  ======  ========  =====  =========  =======

axi_clk is synchronous to clk at half its rate with rising edges aligned. Paths
between the two are timed as single-cycle paths of the faster clock. tck is
asynchronous to both. START and DONE cross between tck and clk through two-flop
synchronizers, and the results are read only after DONE.

7.2 Clock structure
-------------------

clk enters at the south end of the spine and runs up a trunk with one tap per slice
row. Each tap feeds the clk pins of the two slices of its row. Each slice builds its
own tree, and its insertion delay is taken from its timing view. The tree of the top
is balanced against the tap delay plus that insertion delay, which gives the top
registers and the slice port registers the same clock arrival. The macros' clock
pins hang on the register tree beside the registers that drive them, not on a
separate early branch, which keeps their hold padding small. axi_clk reaches only
sf_csr near the south ports. tck reaches sf_tap and the segment of each slice.

7.3 Resets
----------

rst_n and axi_rst_n are asserted asynchronously and released through two-flop
synchronizers (sf_rst_sync), whose output is a synchronous reset for the flops of
its domain. Each slice registers its rst_n once at the pin before fanning it out,
because the reset would otherwise have to reach 5,000 flops within the 159 ps that
the slice keeps of an input path (section 10.3). The extra cycle is hidden behind
the invalidation sweep. The TAP state, the IR, the segment-insertion bits, the
update stages and the lc_test_disable synchronizer reset asynchronously on trst_n
(DFFASRHQNx1), so trst_n works with tck stopped. The lc_test_disable synchronizer
resets to 1.

8. Power
========

8.1 Grid
--------

The grid is built per level from the layers below.

=====  =====  ==========  ====================================================
Level  Layer  Direction   Role
=====  =====  ==========  ====================================================
slice  M1     horizontal  rails of the cell rows
slice  M5     vertical    straps, and a macro grid down to the macros' M4 pins
slice  M6     horizontal  straps, the highest power layer of the slice
top    M1     horizontal  rails of the cell rows in the spine
top    M7     vertical    straps joining the slices' M6 and the spine to M8
top    M8     horizontal  straps
top    M9     vertical    straps fed from the bumps
=====  =====  ==========  ====================================================

The bumps form one array at 50 um pitch across the block, with VDD and VSS
alternating along each row and column. The 300 x 900 um block holds 6 x 18 = 108
bumps, 54 of each net. Each bump connects to the M9 straps of its net under its pad.
The M9 strap pairs must therefore be spaced closer than the pad width.

8.2 IR drop
-----------

The static drop is limited to 3% per rail at 1.25 times the heavier of two loads:
full lookup on all slices with the lanes toggling, or BIST on all 64 macros. A slice
grid hangs under the top grid and the drops add, so the limit is split as below. The
sign-off tool reports the drop at the power of the workload with 2.5 mW added for
each macro, and its limits are the shares divided by 1.25.

=====  =====  ==============  ================================================================
Level  Share  Sign-off limit  Path
=====  =====  ==============  ================================================================
slice  0.5%   0.4%            from the M6 straps of the slice down to its rails and macro pins
top    2.5%   2.0%            from the bumps through M9, M8 and M7 to the slices' M6
Total  3.0%   2.4%
=====  =====  ==============  ================================================================

On a fixed grid the drop scales with the current. A project script checks each level
as::

    D_signoff x 1.25 x max(P_lookup, P_bist) / P_signoff <= share

where P_signoff is the power used by the sign-off tool. The macros alone give 3.4
active macros per slice in the lookup load (0.8 reads of four macros and 0.2 writes
of one), or 8.5 mW, against 20 mW in the BIST load and 20 mW in P_signoff. P_signoff
is at least the BIST load whenever the cell power of the workload is at least that
of BIST. The powers of the two loads come from simulated activity on the routed
netlist and are estimates while the macros have only a typical view.

9. Floorplan
============

9.1 Slice
---------

A slice is a tall rectangle of aspect 1:1.8 at 54% utilization, counted as cells and
macros over the core. Its outline follows from its area::

    A_core = (8 x 16.72 x 84 + N x a) / 0.54,   W = sqrt(A_core / 1.8),   H = 1.8 W

The planned N = 26,000 cells at an average a = 0.15 um2, a fifth of them scan flops
of 0.36 um2 and the rest near 0.09 um2, gives A_core = (11,236 + 3,900) / 0.54 =
28,030 um2, or W = 125 um and H = 225 um. The synthesized N and a replace these
estimates.

The macros are 16.72 x 84 um with all pins on their west edge in M4. Bank 0 forms a
row of four at the south edge and bank 1 a row of four at the north edge. In each
row the macros face each other in pairs across two vertical channels, which hold the
collars, the read registers and the way compare. The dimensions across and along the
slice are given below.

===============  ===========  ===========================================================
Part             Size         Reason
===============  ===========  ===========================================================
4 macros across  66.9 um      4 x 16.72 um, pairs (0, 1) and (2, 3), west macro of each
                              pair mirrored
2 channels       2 x 18.4 um  256 read bits leave each channel north or south on M3 at 36
                              nm, with half the tracks free
east strip       21.3 um      port registers, sf_slice_io, sf_mbist and sf_ijtag_seg
2 macro rows     2 x 84 um    bank 0 south, bank 1 north
middle band      57 um        lane flops, tracker, pipeline and write queue
===============  ===========  ===========================================================

The lanes enter on the south edge and leave on the north edge at the same x. Their
576 pins are spread evenly over the width of the slice, 0.217 um apart, which is 4.5
M5 tracks. Each lane crosses the macro rows on M5 and jogs on M6 to its flop in the
middle band. Requests, decisions, completions, credits, IJTAG and scan pins, 345 in
all, are on the east edge facing the spine, on M4 and M6 within the middle band's
height.

9.2 Top
-------

The top is two columns of four slices around a spine. The right column is mirrored
about the y axis so that its pins face the spine. Stacked slices abut, so their lane
pins meet and the block has no channel between rows. A channel between a slice and
the spine, if one is needed for the pin wiring, is at most 12 um wide and lies
within the spine. The placement is given below.

=====  ======  ===  ===========  ===========
Slice  Column  Row  Origin (um)  Orientation
=====  ======  ===  ===========  ===========
0      west    0    0, 0         R0
1      east    0    175, 0       MY
2      west    1    0, 225       R0
3      east    1    175, 225     MY
4      west    2    0, 450       R0
5      east    2    175, 450     MY
6      west    3    0, 675       R0
7      east    3    175, 675     MY
=====  ======  ===  ===========  ===========

The die is 2 x 125 + 50 = 300 um wide and 4 x 225 = 900 um tall. The spine holds all
top logic but takes only about 2,300 um2 of cells against 45,000 um2. Its width is
set by the wires that run up it. The wires that pass the boundary between rows 1 and
2 are counted below from the slice ports of section 13 of the interface definition.

==============================================  =========  ============
Group                                           Per slice  Rows 2 and 3
==============================================  =========  ============
requests and request credit                     67         268
decisions and decision credits                  148        592
broadcast request and credit                    69         276
completion valid, entry bus shared              1          10
ready, BIST active, events and ECC set and way  21         84
shared resets, test controls and IJTAG decodes             10
scan chains and IJTAG serial path                          6
Total                                                      1,246
==============================================  =========  ============

A 50 um spine offers 1,388 vertical tracks on M3, 1,041 on M5 and 781 on M7. With a
fifth of the M5 and M7 tracks on power straps, that is 2,850 tracks, of which the
wires above take 44%. On M5 and M7 alone they would fill 85% of the 1,460 tracks
left there, more than the router can use, and about a third of them are planned on
M3 with repeaters. The width needed is::

    W_spine = N_wires / (u x t)

with t = 57 tracks per um on M3, M5 and M7 and a routing use u of one half, which
gives 44 um. The congestion map of the first top placement replaces u.

All ports but the lanes, 447 in all, sit on the south edge, centered on the spine
and within its width, where they take 14% of the vertical tracks. Rows 2 and 3 are
more than 450 um from the south ports, and their decisions pass one spine register
before the arbiter.

9.3 Routing layers
------------------

The layers of each level are listed below.

=====  =============  ==============
Level  Signal layers  Power layers
=====  =============  ==============
slice  M1 to M6       M1, M5, M6
top    M1 to M7       M1, M7, M8, M9
=====  =============  ==============

The macros block M1 to M4 over most of a slice, and the lanes, the 512 read bits and
the BIST collars share M5 and M6 above them.

10. Budgets
===========

10.1 Timing
-----------

The timing rules below hold at both levels and in all modes.

=================  =========================================================
Item               Value
=================  =========================================================
setup uncertainty  28 ps
hold uncertainty   8 ps
on-chip variation  5% on cells and wires
macro timing view  typical only, derated by 10%
corners            setup at SS 0.63 V 100 C, hold at SS and at FF 0.77 V 0 C
SLVT cells         at most 28% of the cells of each level
=================  =========================================================

A figure that rests on the typical-only view of the macro is an estimate. That
covers the P1 and P2 slacks, the macro hold padding and the macro power.

The macro paths leave the budgets below in a 937 ps cycle.

========================================  ======  ======================================================
Path                                      Budget  Derivation
========================================  ======  ======================================================
P0 register to macro address and enables  854 ps  937 - 28 - 50 x 1.1 (setup)
macro read data to P2 register            669 ps  937 - 28 - 218 x 1.1 (read), covering wire, compare,
                                                  syndrome and setup
register to macro input, hold             63 ps   50 x 1.1 (hold) + 8, the least delay beyond clock skew
========================================  ======  ======================================================

10.2 Top-level ports
--------------------

The port budgets of the block are the input and output delays below. They apply in
all modes in which the port is active, with a BUFx4_ASAP7_75t_R driver and a 4 fF
load on each port.

======================  =================  ======================
Ports                   Clock              Input and output delay
======================  =================  ======================
``req0_*``, ``req1_*``  clk                375 ps
``dec0_*``, ``dec1_*``  clk                470 ps
``cmp_*``               clk                420 ps
``lane_*``              clk                420 ps
``axil_*``              axi_clk            750 ps
``tap_*``               tck                8 ns
``scan_*``              clk in shift mode  5 ns
======================  =================  ======================

10.3 Slice ports
----------------

The port budgets of a slice split each boundary path between the slice and the top.
Each functional slice port is registered near its pin. The slice keeps 159 ps of the
909 ps left after uncertainty, and the top gets 750 ps for the wire to the farthest
row. Two stacked slices share one lane hop, which requires D_in + D_out >= 909 ps.
D_in = 420 ps is fixed by the block's own lane input, which leaves D_out = 490 ps. A
scan hop across the boundary starts at a lockup latch on the falling edge and has
half of the 10 ns period, split as 1.5 ns in the sending slice, 2 ns of top wiring
and 1.5 ns in the receiving one. The budgets are given below.

=============  ===========================================  ==========  =============  ============================================
Group          Ports                                        Clock       Budget         Derivation
=============  ===========================================  ==========  =============  ============================================
inputs         ``req_*``, ``cmp_*``, ``dec0_credit``,       clk         750 ps input   909 - 159 ps inside
               ``dec1_credit``, ``bc_credit``, ``rst_n``
outputs        ``dec0_*``, ``dec1_*``, ``bc_*``,            clk         750 ps output  909 - 159 ps inside
               ``req_credit``, ``ready``, ``bist_active``,
               ``evt``, ``err_*``
lane input     ``lane_in``                                  clk         420 ps input   the lane input budget of the block
lane output    ``lane_out``                                 clk         490 ps output  909 - 420 ps
scan input     ``scan_in``                                  clk, shift  8.5 ns input   arrival 5 + 1.5 + 2 ns after the rising edge
scan output    ``scan_out``                                 clk, shift  3.5 ns output  10 - 5 - 1.5 ns
scan enable    ``scan_en``                                  clk, shift  7 ns input     2 ns of top buffer tree, 3 ns in the slice
IJTAG serial   ``ijtag_si``, ``ijtag_so``                   tck         10 ns          adjacent segments split one 20 ns period
IJTAG decodes  ``ijtag_sel``, ``ijtag_reset``,              tck         5 ns input     leaves 5 ns to the falling-edge update stage
               ``ijtag_capture``, ``ijtag_shift``,
               ``ijtag_update``, ``ijtag_lock``
=============  ===========================================  ==========  =============  ============================================

The longest request wire of the top runs from the distributor near the south ports
to the pins of row 3, about 800 um, and must fit in 750 ps less the clock-to-output
delay of its register. The first top placement measures it.

10.4 Cell count
---------------

Hold repair on the macros' 138 inputs each (1,104 per slice) and on the shift paths
adds buffers that synthesis does not count, which can add about a quarter to the
synthesized count. TRACKER_ENTRIES is set from the synthesized count, and each run
records the placed count beside it::

    N_placed = N_synth + N_hold + N_repair
