==============================
mekong-sf interface definition
==============================

1. Overview
===========

mekong-sf is the ownership-only snoop filter of one memory quadrant. It receives
home-pipe requests on two 64-bit request ports, looks each line up in one of eight
slices and answers with a decision on the decision port of the request. The home
side returns a completion for every decision that holds a tracker entry or a
broadcast slot. Control and status registers are reached over AXI4-Lite, and the
memory BIST of every slice is reached through a secondary IEEE 1149.1 TAP.

All functional ports are registered at the block boundary. All timing figures are
in cycles of ``clk`` (937 ps) unless stated otherwise.

2. Clocks and resets
====================

The block has three clocks and three active-low resets.

=========  =====  =======  ========================================================================
Port       Kind   Period   Use
=========  =====  =======  ========================================================================
clk        clock  937 ps   core logic, slices, macros, lanes
axi_clk    clock  1874 ps  AXI4-Lite CSR interface; synchronous to clk, rising edges aligned
tck        clock  20 ns    TAP and IEEE 1687 network; asynchronous to clk
rst_n      reset           clk domain; asserted asynchronously, released through a synchronizer
axi_rst_n  reset           axi_clk domain; asserted asynchronously, released through a synchronizer
trst_n     reset           tck domain; asynchronous assertion and release
=========  =====  =======  ========================================================================

``rst_n`` and ``axi_rst_n`` must be held low for at least 4 cycles of their own
clock with the clock running. ``trst_n`` acts with ``tck`` stopped.

3. Top-level ports
==================

The ports of ``mekong_sf`` are listed below. Direction is seen from the block.

==========================  =======  =====  =======  ===============================================================
Port                        Dir      Width  Clock    Function
==========================  =======  =====  =======  ===============================================================
req0_valid, req1_valid      in       1      clk      request valid
req0_ready, req1_ready      out      1      clk      request accepted when valid and ready are high at a rising edge
req0_data, req1_data        in       64     clk      request word (section 4)
dec0_valid, dec1_valid      out      1      clk      decision valid; held with its data until accepted
dec0_ready, dec1_ready      in       1      clk      decision accepted when valid and ready are high
dec0_data, dec1_data        out      72     clk      decision word (section 5)
cmp_valid                   in       1      clk      completion valid; sent only against a credit
cmp_data                    in       24     clk      completion word (section 6)
cmp_credit                  out      1      clk      one-cycle pulse for each completion buffer entry freed
lane_w_in, lane_e_in        in       576    clk      mesh data lanes entering the west and east columns
lane_w_out, lane_e_out      out      576    clk      mesh data lanes leaving the columns, 4 cycles later
axil_awvalid, axil_awready  in, out  1      axi_clk  write address handshake
axil_awaddr                 in       16     axi_clk  write byte address
axil_awprot                 in       3      axi_clk  ignored
axil_wvalid, axil_wready    in, out  1      axi_clk  write data handshake
axil_wdata                  in       32     axi_clk  write data
axil_wstrb                  in       4      axi_clk  byte strobes
axil_bvalid, axil_bready    out, in  1      axi_clk  write response handshake
axil_bresp                  out      2      axi_clk  OKAY (00) or SLVERR (10)
axil_arvalid, axil_arready  in, out  1      axi_clk  read address handshake
axil_araddr                 in       16     axi_clk  read byte address
axil_arprot                 in       3      axi_clk  ignored
axil_rvalid, axil_rready    out, in  1      axi_clk  read data handshake
axil_rdata                  out      32     axi_clk  read data
axil_rresp                  out      2      axi_clk  OKAY (00) or SLVERR (10)
tap_tms, tap_tdi            in       1      tck      TAP mode select and data in, sampled on the rising edge
tap_tdo                     out      1      tck      TAP data out, changes on the falling edge
tap_tdo_en                  out      1      tck      high while tap_tdo carries data (Shift-IR, Shift-DR)
test_mode                   in       1      static   scan and test configuration; 0 in functional operation
scan_en                     in       1      clk      scan shift enable; 0 in functional operation
scan_in                     in       4      clk      scan chain inputs
scan_out                    out      4      clk      scan chain outputs
lc_test_disable             in       1      async    lifecycle test disable, active high
==========================  =======  =====  =======  ===============================================================

4. Request ports
================

4.1 Request word
----------------

A request is transferred when ``reqN_valid`` and ``reqN_ready`` are both high at a
rising edge of ``clk``. The request word has the fields below.

=====  ===============  ============================================================
Bits   Field            Meaning
=====  ===============  ============================================================
63:18  line_addr[45:0]  cache line address (64-byte lines)
17:12  core[5:0]        requesting core
11:8   opcode[3:0]      request kind (section 4.2)
7:0    txn_id[7:0]      home-pipe transaction identifier, returned in every decision
=====  ===============  ============================================================

The line is held in slice ``line_addr[2:0] ^ line_addr[14:12] ^ line_addr[23:21]``,
in set ``line_addr[11:3]`` of that slice, with the tag
``{line_addr[45:12], line_addr[2:0]}``.

4.2 Opcodes
-----------

The opcodes are listed below.

=======  ========  =======================================================================================
Opcode   Name      Meaning
=======  ========  =======================================================================================
0        READ      the core wants a readable (shared) copy of the line
1        WRITE     the core wants the line exclusive (read for ownership or upgrade)
2        RELEASE   the owner gives the line up (write-back of a modified line or drop of an exclusive one)
3 to 15  reserved  answered with NONE, tag state unchanged, counted in PROTO_ERR
=======  ========  =======================================================================================

4.3 Flow control
----------------

``reqN_ready`` is low while ``rst_n`` is asserted, and stays low after the internal
reset releases until every slice has finished its invalidation sweep (section 9).
Each port then accepts requests into a two-entry buffer, whatever their slice. A
request leaves the buffer when its slice has room in its input queue, is not in
BIST, and the port wins that slice's round-robin choice in that cycle. A request
for a slice in BIST is accepted and waits in the buffer until the run and its sweep
have finished, and a later request on that port waits behind it. ``reqN_ready``
falls only while the buffer is full. The two ports are independent.

5. Decision ports
=================

5.1 Decision word
-----------------

A decision leaves on the decision port of the request that caused it. It is
transferred when ``decN_valid`` and ``decN_ready`` are both high at a rising edge.
``decN_valid`` and ``decN_data`` do not change while a decision waits.

=====  ================  =========================================================
Bits   Field             Meaning
=====  ================  =========================================================
71:26  line_addr[45:0]   line the decision is about
25:20  target_core[5:0]  core that must act (see the kinds)
19:17  kind[2:0]         decision kind (section 5.2)
16:9   txn_id[7:0]       txn_id of the request that caused the decision
8:0    handle[8:0]       {slice[2:0], entry[5:0]}; entry 63 means no tracker entry
=====  ================  =========================================================

5.2 Decision kinds
------------------

Every decision that carries a tracker entry (entry below 63) must be answered by
exactly one DONE completion with the same handle. BCAST_INV is answered by one
INV_ACK from each of the 64 cores.

====  ============  ============  ===========  =======================================================================
Kind  Name          target_core   handle       Meaning for the home side
====  ============  ============  ===========  =======================================================================
0     MEM_READ      requester     {slice, 63}  read miss: fetch the line from memory for the requester
1     SNOOP_SHARED  owner         {slice, e}   the owner forwards the line and keeps no exclusive copy; DONE when done
2     SNOOP_UNIQUE  owner         {slice, e}   the owner forwards the line and invalidates it; requester becomes owner
3     BCAST_INV     requester     {slot, u}     invalidate the line in all 64 cores; each answers INV_ACK to slot
4     GRANT         requester     {slice, e}   every core has answered BCAST_INV; the requester owns the line
5     BACK_INV      victim owner  {slice, e}   eviction: the victim owner writes back or drops the victim line
6     WRITEBACK     requester     {slice, e}   owner release: write the data back; DONE once ordered at memory
7     NONE          requester     {slice, 63}  no action is needed (already owner, stale release, reserved opcode)
====  ============  ============  ===========  =======================================================================

The broadcast slot of a write miss equals the slice number, so ``handle[8:6]`` of
BCAST_INV names the slice as well. Its ``handle[5:0]`` is ``{5'b11111, u}``, where
u is the slot's use bit, which toggles each time the slot is taken and is 1 at the
first use after ``rst_n``. Every INV_ACK returns the handle of its BCAST_INV.

The home side sends the DONE of a decision at these points: for SNOOP_SHARED,
SNOOP_UNIQUE and GRANT once the requester has received the line; for BACK_INV
once the victim owner's data is at memory or the owner has dropped a clean line;
for WRITEBACK once the write-back is ordered at memory.

5.3 Outcome of a lookup
-----------------------

Each request is looked up in its slice. The line is *tracked* when a valid way of
its set holds its tag; the way's owner is then O. The requester is C. The outcome
is fixed by the table below. "Entry" is a tracker entry that is held until the DONE
completion for its handle arrives.

========  =====================================  ================================================  =================  =========================================
Opcode    Lookup result                          Decisions                                         Tag update         Entries
========  =====================================  ================================================  =================  =========================================
READ      not tracked                            MEM_READ                                          none               none
READ      tracked, O = C                         NONE                                              none               none
READ      tracked, O != C                        SNOOP_SHARED to O                                 way cleared        one, for the line
WRITE     not tracked, invalid way               BCAST_INV, later GRANT                            way gets C         one, for the line
WRITE     not tracked, set full, idle way        BACK_INV to victim owner, BCAST_INV, later GRANT  victim way gets C  one for the line, one for the victim line
WRITE     not tracked, set full, every way busy  none yet; waits on the set                        none yet           one, waiting
WRITE     tracked, O = C                         NONE                                              none               none
WRITE     tracked, O != C                        SNOOP_UNIQUE to O                                 owner becomes C    one, for the line
RELEASE   tracked, O = C                         WRITEBACK                                         way cleared        one, for the line
RELEASE   tracked, O != C, or not tracked        NONE                                              none               none
reserved  any                                    NONE                                              none               none
========  =====================================  ================================================  =================  =========================================

A way is *busy* while a tracker entry records it. Busy ways matter only to the
victim choice. A write miss takes an invalid way even while an entry records it.
The victim of a full set is
chosen among its idle ways (valid ways that no entry records). Which idle way is
chosen is free; the implementation takes the first idle way at or after a
per-slice rotating pointer. A write miss waiting on a full set is looked up again
when any entry of that set is freed.

An uncorrectable ECC error in a way is logged (ERR_STATUS), counted, and the way is
cleared before the lookup is decided, so the lookup is decided as if that way were
invalid. A correctable error is corrected, counted, and the corrected word is
written back with the lookup's own tag update. The decision is not affected.

5.4 Requests that meet on one line
----------------------------------

A request whose line has a valid tracker entry (active or waiting) is not decided
at once. It is held in its own tracker entry behind the last entry of that line,
and it is looked up again (replayed) after that entry is freed by its DONE
completion. Requests to one line are therefore decided in the order in which the
slice received them, and a later request to a line sees the tag state left by
every earlier one. A replayed request that needs no entry (MEM_READ, NONE) frees
its own.

Between the two request ports the order is free: two requests for one slice in
one cycle are passed on by a round-robin choice per slice. Within one port,
decisions for one line leave in request order, with one exception: BCAST_INV and
GRANT come from the broadcast engine and can leave before an earlier MEM_READ or
NONE for the same line, because those hold no tracker entry and wait in the
slice's own decision queue. Every other earlier decision for the line holds a
tracker entry, so the write miss is not decided until that entry is freed.
Decisions for different lines may leave in any order, on either port.

A read miss holds no tracker entry. A core with a read outstanding for a line
answers an invalidate for that line at once, and the fill that arrives afterwards
completes the load that missed but is not installed in the core's cache. Holding
the answer until the fill arrives can deadlock, because a later read of the line
can wait in the tracker behind the write whose GRANT waits for that answer. The
same rule makes a BCAST_INV that overtakes an earlier MEM_READ of the same line
safe: the read is ordered before the write, and its data is used once.

6. Completion input
===================

6.1 Completion word
-------------------

The completion word has the fields below.

=====  ===========  ==========================================
Bits   Field        Meaning
=====  ===========  ==========================================
23:21  kind[2:0]    completion kind
20:12  handle[8:0]  handle of the decision being answered
11:6   core[5:0]    answering core (INV_ACK); ignored for DONE
5:0    status[5:0]  ignored by the block
=====  ===========  ==========================================

The completion kinds are listed below.

======  ========  ======================================================
Kind    Name      Effect
======  ========  ======================================================
0       DONE      frees tracker entry handle[5:0] of slice handle[8:6]
1       INV_ACK   records core as answered in broadcast slot handle[8:6], use bit handle[0]
2 to 7  reserved  dropped, counted in PROTO_ERR
======  ========  ======================================================

A DONE that names an entry that is free, still waiting or not below
TRACKER_ENTRIES (63 included) is dropped and counted in
PROTO_ERR. An INV_ACK that names an idle slot, carries the other use bit, or
repeats a core that has already answered the same use is dropped and counted in
PROTO_ERR. A slot is freed only after all 64 cores have answered and its GRANT has
left the decision port. A duplicate of a slot's last answer can still wait in the
completion buffer when the slot is taken again, and the use bit keeps it out of
the new use.

6.2 Credits
-----------

The completion buffer holds 8 entries. The sender keeps a credit count, which is
zero while ``rst_n`` is asserted. ``cmp_credit`` is low during reset. Once the
internal reset has released, the block pulses ``cmp_credit`` 8 times, once per
cycle, and afterwards once for each entry that it frees. The sender sends
``cmp_valid`` only while its count is above zero and decrements it for each
completion. Completions are never refused and never wait for a request port or a
decision port to move.

The home side must accept decisions and send completions without waiting for
``reqN_ready``, otherwise the block can deadlock.

7. Latency and throughput
=========================

Without contention, a request's first decision leaves at the following number of
cycles after the edge at which the request was accepted (the edge at which
``decN_valid`` is first high with it).

=========  ======  ========  =======
Slice row  Slices  Decision  Latency
=========  ======  ========  =======
0, 1       0 to 3  any       9
2, 3       4 to 7  any       10
=========  ======  ========  =======

A slice's decision enters a buffer of the port's arbiter before it is chosen, and
the BCAST_INV of a write miss enters its broadcast slot instead, so both take the
same number of cycles. The limit is 11 cycles.

A slice accepts one request per cycle and sustains 0.8 lookups per cycle with one
tag update in four lookups. The block sustains one write
miss per 65 cycles, because 64 INV_ACK and the DONE of its GRANT share the
completion input, and an eviction adds its DONE.

8. Mesh data lanes
==================

Each column carries two 288-bit lanes (lane 0 in bits 287:0, lane 1 in bits
575:288) from south to north, through one flop per bit in each of its four slices.
``lane_w_out`` equals ``lane_w_in`` delayed by exactly 4 cycles, and likewise for
the east column. The lanes carry no valid bit and are never stalled. Lane flops
have no reset, so ``lane_*_out`` is unknown for 4 cycles after power-up.

The west column holds slices 0, 2, 4 and 6 from south to north, and the east column
slices 1, 3, 5 and 7.

9. Resets
=========

9.1 rst_n
---------

``rst_n`` alone resets every clk register but the BIST result (section 11.3):
slices, tracker entries, write queues,
distributor, decision arbiters, broadcast slots, the completion buffer, the CSR
counters and the error log. Every tracked line is lost: after the internal reset
releases, each slice writes all 256 words of its 8 macros as invalid (256 cycles),
and ``reqN_ready`` stays low until every slice has finished. A reset of ``clk``
alone therefore drops all ownership. Decisions waiting at the decision ports are
discarded. ``reqN_ready``, ``decN_valid`` and ``cmp_credit`` are low from the
assertion of ``rst_n``, before the next edge of ``clk``.

After ``rst_n``, the home side must discard every completion owed to decisions
issued before the reset, and the cores must drop ownership of lines of this
quadrant, before it uses the returned credits. An old DONE or INV_ACK would
otherwise free a new entry or count in a new broadcast.

From the assertion of ``rst_n`` until the internal reset has released, the
AXI4-Lite port does not accept transfers (``axil_awready``, ``axil_wready`` and
``axil_arready`` are low), and a BIST start is ignored. The TAP keeps working.

9.2 axi_rst_n
-------------

``axi_rst_n`` alone resets the AXI4-Lite interface and the CTRL register. A
transaction in progress is lost, and the master must be reset with it. The
counters, error log and all clk logic keep running. The port accepts no transfer
from the assertion of ``axi_rst_n`` until the internal ``axi_rst_n`` has released,
and ``axil_bvalid`` and ``axil_rvalid`` are low from the assertion.

9.3 trst_n
----------

``trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected, clears every
segment-insertion bit and BIST start bit, and sets the ``lc_test_disable``
synchronizer to 1 (disabled) until two ``tck`` edges have passed with the input
low. It works with ``tck`` stopped. A BIST run already started finishes, and its
slice then resumes (section 11.4). Test-Logic-Reset reached through ``tap_tms``
has the same effect on the TAP, the segment-insertion bits and the start bits.

10. Control and status registers
================================

The registers sit on the AXI4-Lite port at the byte addresses below. Accesses are
32 bits wide and word aligned. Byte strobes select the written bytes. An access to
an address that is not listed returns SLVERR and writes nothing. Writes to
read-only registers are ignored with OKAY. Bits that the table does not name read
as 0 and ignore writes.

=====================  ==========  ======  ===========  ============================================================================================
Address                Name        Access  Reset        Content
=====================  ==========  ======  ===========  ============================================================================================
0x0000                 ID          RO      0x5346_0100  block identifier and version
0x0004                 CTRL        RW      0x0000_0001  bit 0 CNT_EN: counters count; bit 1 CNT_CLEAR: write 1 to clear all counters, reads 0
0x0008                 STATUS      RO                   bit 0 READY; bits 15:8 BIST_ACTIVE per slice; bits 23:16 BCAST_BUSY per slot
0x000C                 PARAM       RO                   bits 7:0 TRACKER_ENTRIES; bits 15:8 completion buffer depth (8); bits 23:16 slices (8)
0x0010                 ERR_STATUS  RW1C    0            error log (below)
0x0014                 PROTO_ERR   RW      0            protocol errors since reset or since written; any write clears it, whatever its byte strobes
0x0100 + 0x20 s + 4 c  CNT_s_c     RO      0            event counter c of slice s (below)
=====================  ==========  ======  ===========  ============================================================================================

ERR_STATUS holds the first ECC error since it was cleared: bit 0 VALID, bit 1
UNCORRECTABLE, bit 2 OVERFLOW (a further error arrived while VALID was set), bits
6:4 slice, bits 18:10 set, bits 22:20 way. Writing 1 to bit 0 clears the register.

The counters are 32 bits wide, wrap at 2^32, and count while CNT_EN is set. For
each slice s the counters c are listed below.

=  =================  =========================================
c  Name               Counts
=  =================  =========================================
0  LOOKUPS            macro lookups issued, replays included
1  HITS               lookups decided with the line tracked
2  MISSES             lookups decided with the line not tracked
3  EVICTIONS          BACK_INV decisions
4  ECC_CORRECTED      correctable errors found
5  ECC_UNCORRECTABLE  uncorrectable errors found
=  =================  =========================================

A lookup that is held behind a tracker entry, or that waits on its set or on the
broadcast slot, counts in LOOKUPS only. READY in
STATUS is high when every slice accepts requests.

11. TAP and memory BIST
=======================

11.1 TAP
--------

The TAP follows IEEE 1149.1 and sits as a secondary TAP on the chip's chain. It has
no boundary-scan register. The instruction register is 6 bits wide and captures
``000001``. Its instructions are listed below. Every other code selects BYPASS.

====  ============  ========================================================
Code  Instruction   Data register
====  ============  ========================================================
0x01  IDCODE        32-bit IDCODE, 0x15F0_1001; selected in Test-Logic-Reset
0x28  MBIST_ACCESS  IEEE 1687 network of the slices (private)
0x3F  BYPASS        1-bit bypass register, captures 0
====  ============  ========================================================

The IDCODE is version 1, part number 0x5F01 and manufacturer code 0; the
manufacturer field is set at chip integration. Data registers capture on the rising
edge of ``tck`` in Capture-DR, shift on the rising edge in Shift-DR, and update on
the falling edge in Update-DR. ``tap_tdo`` and ``tap_tdo_en`` change on the falling
edge.

11.2 Lifecycle test disable
---------------------------

``lc_test_disable`` passes through a two-flop synchronizer on ``tck`` that
``trst_n`` sets to 1. While its output is high, MBIST_ACCESS decodes as BYPASS and
every BIST start bit is held clear. IDCODE and BYPASS work in either state.

11.3 IEEE 1687 network
----------------------

Under MBIST_ACCESS, the data register is a chain of eight segments, one per slice,
with slice 0 next to ``tap_tdi`` and slice 7 next to ``tap_tdo``. Each segment
begins with the segment-insertion bit SIB1 of its slice at the ``tap_tdo`` end.
When SIB1 is set, the control and status register (CSR, 10 bits) is inserted ahead
of it, and ahead of that a second segment-insertion bit SIB2. When SIB2 is set, the
first-failing-address register (FAIL, 64 bits) is inserted ahead of SIB2. A
segment-insertion bit takes effect at Update-DR and captures its own value.

Bits leave at ``tap_tdo`` in this order for one open segment: SIB1, CSR bit 0 to
bit 9, SIB2, FAIL bit 0 to bit 63. The segment of slice 7 leaves first.

=======  =========  ===================================================  ==========================================
CSR bit  Name       Capture                                              Update
=======  =========  ===================================================  ==========================================
0        START      its update value                                     1 starts a BIST run; 0 ends the done state
1        DONE       1 when the run and the sweep after it have finished  none
9:2      PASS[7:0]  1 for each macro that passed the last run            none
=======  =========  ===================================================  ==========================================

FAIL bits 8m+7 to 8m hold the word address of the first miscompare in macro m of
the last run, and 0 for a macro that passed. FAIL has no update stage. PASS and
FAIL hold the last run's result only while DONE is 1.

11.4 BIST run
-------------

A rising START, synchronized into ``clk``, stops the slice accepting requests. The
slice waits until its tracker and write queue are empty (completions are still
taken), then runs March C- on all 8 macros in parallel: up(w0); up(r0,w1);
up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with solid backgrounds, 2,560 macro
cycles. It then writes all words invalid (256 cycles), sets DONE and accepts
requests again. DONE is synchronized into ``tck`` and stays set until START is
written 0. A run that has begun finishes even if START is cleared by a write, by
``lc_test_disable`` or by Test-Logic-Reset; DONE is then not set. A run takes at
most 4,000 cycles of ``clk`` from the synchronized START to DONE on an idle slice.
BIST drops every tracked line of its slice, so it is allowed only while no core
holds a line of this quadrant.

A start and read through the TAP takes these steps: load MBIST_ACCESS; shift 8 ones
to set every SIB1; shift the 96-bit chain with START set in every CSR; poll DONE
with 96-bit scans; read PASS, and on a failure set SIB2 and read FAIL; write START
0. A passing run is started and read in about 400 ``tck`` cycles.

12. Scan and test
=================

In shift mode ``test_mode`` and ``scan_en`` are high and ``clk`` and ``axi_clk`` run
at 10 ns. Top chain k runs from ``scan_in[k]`` through top segment k and all 8
chains of slices 2k and 2k+1, and ends in a rising-edge flop next to
``scan_out[k]``. Chains invert data through the scan flops' inverted outputs; the
scan-chain description that comes with the netlist gives the length and inversion
of each chain. The TAP, the IEEE 1687 network and the reset synchronizers are not
scanned. With ``test_mode`` high, the reset synchronizers are bypassed so that
``rst_n`` and ``axi_rst_n`` act directly.

13. Slice partition ports
=========================

Each slice (``sf_slice``) is a hardened partition with the ports below. All eight
are identical; ``slice_id`` is tied at the top.

========================================  =======  =====  ======  =========================================================================================================================================================
Port                                      Dir      Width  Clock   Function
========================================  =======  =====  ======  =========================================================================================================================================================
clk, rst_n                                in       1      clk     clock and synchronous active-low reset from the top's reset tree
tck, trst_n                               in       1      tck     TAP clock and asynchronous reset of the segment
slice_id                                  in       3      static  slice number
test_mode, scan_en                        in       1      clk     test controls
scan_in, scan_out                         in, out  8      clk     8 scan chains, each ending in a lockup latch
lane_in, lane_out                         in, out  576    clk     lanes, one flop per bit
req_valid                                 in       1      clk     request from the distributor
req_port                                  in       1      clk     request port of the request
req_data                                  in       64     clk     request word
req_credit                                out      1      clk     pulse per input queue entry freed; 6 credits
dec0_valid, dec1_valid                    out      1      clk     decision toward the arbiter of port 0 or 1
dec0_data, dec1_data                      out      72     clk     decision word
dec0_credit, dec1_credit                  in       1      clk     pulse per arbiter buffer entry freed; 4 credits per port
bc_valid                                  out      1      clk     broadcast request of a write miss
bc_data                                   out      67     clk     {port, line_addr[45:0], core[5:0], txn_id[7:0], entry[5:0]}
bc_credit                                 in       1      clk     pulse when the slice's broadcast slot is freed; 1 credit
cmp_valid                                 in       1      clk     DONE completion for this slice
cmp_entry                                 in       6      clk     entry freed
ready                                     out      1      clk     slice accepts requests (sweep done, no BIST)
                                                                  A request sent against a credit while ready is low waits in the input queue until the run and its sweep end.
bist_active                               out      1      clk     BIST run or its drain or sweep in progress
evt                                       out      8      clk     event pulses: lookup, hit, miss, eviction, ECC corrected, ECC uncorrectable, protocol errors (request, DONE)
err_set, err_way                          out      9, 3   clk     set and way of the ECC event in the same cycle
ijtag_sel                                 in       1      tck     MBIST_ACCESS selected and allowed
ijtag_reset                               in       1      tck     TAP in Test-Logic-Reset
ijtag_capture, ijtag_shift, ijtag_update  in       1      tck     TAP in Capture-DR, Shift-DR, Update-DR
ijtag_lock                                in       1      tck     lifecycle disable: hold START clear
ijtag_si, ijtag_so                        in, out  1      tck     segment scan in and out
========================================  =======  =====  ======  =========================================================================================================================================================

Credits on ``req_credit``, ``dec0_credit``, ``dec1_credit`` and ``bc_credit`` start
full when the internal reset releases: the distributor holds 6 request credits for
each slice, each slice holds 4 decision credits per port, and each slice holds its
one broadcast credit.
