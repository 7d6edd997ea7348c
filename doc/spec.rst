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

=============  =============================================================================
Item           Value
=============  =============================================================================
Clock          clk, 937 ps at SS, 0.63 V, 100 C
Slices         8 hardened partitions (sf_slice)
Top logic      all in the spine between the two slice columns
Tag macros     fakeram_256x128, 8 per slice, 64 in the block
Tracked lines  4,096 per slice (512 sets of 8 ways), 32,768 per block
Tracker        TRACKER_ENTRIES = 20 entries per slice, set by trial synthesis (section 10.4)
Mesh lanes     two 288-bit lanes per column, one flop per bit in each slice
=============  =============================================================================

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
sf_distributor                           slice hash, per-slice round robin between the two ports, 6 request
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

=================  ====================================================================
Unit               Function
=================  ====================================================================
sf_slice_io        port registers for requests, decisions, completions and credits
sf_slice_pipe      6-entry input queue, issue, reservations, set-conflict stalls,
                   decision forming
sf_slice_wq        4-entry tag write queue
sf_slice_decq (2)  4-entry decision queue of one port and its 4 credits toward the
                   arbiter
sf_tracker         TRACKER_ENTRIES address-matched entries, per-line wait order, replay
sf_tag_array       eight sf_tag_ram wrappers with BIST collars, in two banks of four
sf_secded          SEC-DED encode and decode of one way entry
sf_way_match       raw tag compare of 8 ways, syndrome check, victim choice
sf_lane_stage      576 lane flops, one per bit
sf_mbist           March C- engine on all 8 macros in parallel
sf_ijtag_seg       segment-insertion bits and BIST test data registers, on tck
=================  ====================================================================

3. Slice pipeline
=================

3.1 Stages
----------

A slice processes a lookup in the five stages below. Each stage ends in a register,
and the address register inside the macro ends P1.

=====  ===============================================================================
Stage  Work
=====  ===============================================================================
P0     slice input register and 6-entry input queue
P1     choice of one lookup (a replay before a new request) and of at most one queued
       tag write in the other bank, reservations, tracker compare, macro address and
       enables
P2     macro read (218 ps in the typical view), raw tag compare and syndrome of the 8
       ways, registered with the 512 read bits
P3     hit, miss and victim, tracker allocation and linking, decision, merged tag word
       pushed to the write queue, one extra cycle on a correctable error
P4     decision queue of the port, passed straight through when empty, decision output
       register and broadcast request register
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
   3.4, one write-queue slot and one slot in the decision queue of its port.
   What P2 and P3 already hold is counted, and P3 returns what it did not use.
3. When the write queue holds two or more writes, P1 gives the next cycle of
   their bank to the oldest write.
4. A correctable error makes P3 take one extra cycle, stalling P1 and P2, and
   decide from the corrected ways. A hard single-bit fault thus costs one cycle
   per access and cannot loop.

A lookup reserves one decision slot, not the two of the plan, because a slice sends
at most one decision per lookup on its decision port. BCAST_INV and GRANT come from
the broadcast engine. The decision queue spends its own 4 credits toward the arbiter
of its port.

A lookup writes one 128-bit word. With a tag update it writes the word of the
updated way's pair, which carries the corrected ways of that pair. Without a tag
update it writes back the word of its first faulty way, an uncorrectable way before
a corrected one. An error in another pair of the same set is therefore not repaired,
and is counted and reported again at the next lookup of the set. An uncorrectable
error clears the way, which is then treated as invalid, and is logged with its set
and way.

3.4 Tracker
-----------

Each entry holds one request that has a transfer in progress or waits for one. An
entry records the line, its set and way, the core, opcode, txn_id and port of the
request, and the entry that waits behind it. The rules below are binding.

1. A request whose line matches a valid entry is held in its own entry behind the
   last entry of that line, and is replayed once its predecessor is freed. This
   holds for every opcode, so a reserved opcode is answered with NONE only after
   the transfer on its line has completed.
2. P3 links a request only behind a predecessor that is still valid and still
   holds the same line, counting a DONE in the same cycle. Otherwise the request
   is marked ready to replay at once. An entry freed and reused between P1 and P3
   cannot gather waiters of another line.
3. A new request reserves two entries at P1, one for its line and one for an
   eviction's victim line. A replay already holds its own entry and reserves one
   more. One freed entry is enough for the oldest waiter to proceed.
4. A read miss takes no entry. A RELEASE by the owner takes an entry, which its
   DONE frees once the write-back is ordered at memory.
5. A way recorded by an entry is busy. When an entry is freed, the request
   waiting behind it on the same line takes over its recorded way, and a request
   that P3 marks ready at once records the way of its line if the lookup hit.
   The way then stays busy until that request has replayed. Victim choice skips
   the ways recorded by other entries, but a replay may use the way that its own
   entry records.
6. A write miss whose set has no invalid way and no idle way waits in its entry on the
   set. It is woken when an entry of that set is freed, and also when a lookup of
   that set queues a tag write or frees its own entry. It is marked ready at once
   when a completion in its P3 cycle frees an entry of its set.
7. The broadcast slot of slice s is slot s. The write miss that sends the
   broadcast request takes the slot at P3. A write miss that finds the slot busy
   waits in its own entry. While the slot is free, one such write miss is woken
   per cycle, in turn, until one of them or a new write miss takes it. A woken
   miss is ready in the next cycle and reaches P1 one cycle later through the
   registered replay candidate, so with the pipeline otherwise idle the first
   one takes the slot at P3 four cycles after its wake, and at most five are
   woken for each freeing of the slot.
8. Each entry is freed by the DONE that names its handle. A replayed request that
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
with a completion allowed in any cycle. Each rule names in parentheses the
counterexample that a model gives without it. Most of these are also cases of the
testbench, as the mekong-sf design review lists.

1. A core with a read outstanding for a line answers an invalidate for that line
   at once. The fill that arrives afterwards completes the load that missed but
   is not installed, and a read still in the request path drops its fill in the
   same way. A read miss therefore needs no tracker entry and the home pipe no
   ordering rule. An installed fill leaves a shared copy beside the new owner
   (read_fill_kept_after_invalidate). Holding the answer until the fill
   deadlocks instead, because a read looked up after the write waits behind the
   write's entry while the GRANT waits for the held answer
   (read_answer_held_until_fill).
2. An owner release holds a tracker entry until its write-back is ordered at
   memory, so a read of the line on the other port waits behind it
   (release_without_tracker_entry). A release from a core that is no longer the
   tracked owner is answered with NONE, and until then that core answers snoops
   from its write-back buffer.
3. A second INV_ACK from one core for one use of a broadcast slot is dropped and
   counted in PROTO_ERR (duplicate_ack_same_slot). A duplicate of the last answer
   can still wait in the completion input when the slot is freed and used again
   (duplicate_ack_reused_slot). Each slot therefore toggles a use bit at each
   allocation, carries it in the handle of BCAST_INV and back in INV_ACK, and
   drops and counts an answer with the other bit (commit fa0f5ff).
4. After rst_n the home side discards all completions owed from before the
   reset, because the 9-bit handle has no room for an epoch
   (reset_old_completion). A completion that names a free entry or an idle slot
   is dropped and counted in PROTO_ERR.

The tracker rules of section 3.4 rest on counterexamples as well. Rule 2 needs both
its terms (link_same_cycle_completion, link_to_reallocated_entry). Without the way
taken over in rule 5, a write miss evicts the line of a request that has just been
woken (wake_set_waiter_evicts_line, wake_without_way). A replay that could not use
the way of its own entry would wait on a set that nothing wakes
(replay_blocked_by_own_way). A replay that reserved two entries instead of one gave
no counterexample, and one is kept because it stalls replays less often.

The models also fix the home-side rules below.

- The DONE of a snoop hit or of a write grant is sent once the requester has
  received the line, so a request replayed behind it finds the new owner
  holding the line.
- The DONE of a BACK_INV is sent once the owner's data is at memory.
- A read hit makes the owner write the line to memory and keep a shared copy.
- The GRANT of a write miss carries memory data, and a core that upgrades from a
  shared copy loses it to the broadcast like every other core.

4.2 Model coverage
------------------

Both models run with ``make model`` outside CI, each within five minutes on 4
threads. Every check was seen to fail once, on a fix switched off or on a model with
one rule broken. The runs recorded in model/murphi/README.rst are listed below.

=================  ========  =====  =====  =========  =======  =====  =========  ========
Run                Model     Cores  Lines  Ways       Entries  Ports  States     Result
=================  ========  =====  =====  =========  =======  =====  =========  ========
messages           message   3      1      1          4        2      6,365,912  no error
messages_eviction  message   3      2      1          4        1      6,594,174  no error
messages_reuse     message   2      2      2          4        1      763,392    no error
pipeline           pipeline         4      2 per set  4               1,526,520  no error
=================  ========  =====  =====  =========  =======  =====  =========  ========

Two lines on both ports ran past five minutes, so evictions are checked on one port.
The message model leaves out the full sizes, the exclusive state, the order among
requests, the cycles of the slice and the home pipe, ECC errors, BIST and a reset
while a core owns a line. It lets BCAST_INV and GRANT pass an earlier MEM_READ or
NONE of the same port, as section 5.4 of the interface definition allows. The pipeline model has one bank with two sets of two ways, four
tracker entries and two write-queue entries, and leaves out stall 4, owner releases,
P0, P4 and the broadcast engine. It reserves the broadcast credit at P1 as the plan
did, so rule 7 of section 3.4 is covered by the testbench alone.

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
write miss needs 64 INV_ACK. The block sustains one write miss per 65 cycles,
because 64 INV_ACK and the DONE of its GRANT share the completion input, and an
eviction adds its DONE. The
throughput workload takes most of its tag updates from hits, owner releases and
evictions. Each port delivers at most one request per cycle, so the rate is measured
with traffic aimed at one slice and split about evenly between the two ports. The
throughput run of the testbench aims it at slice 6, in row 3, where the credit loops
are longest, and measures 0.943 lookups per cycle on the RTL of commit f7c8ba9.

5.2 Latency
-----------

Without contention a request passes the registers below. The latency is the number
of clk edges from the transfer of the request to the first edge at which its
decision is valid at the port, which equals the number of registers passed.

=======================  =========  =========
Register                 Rows 0, 1  Rows 2, 3
=======================  =========  =========
request port register    1          1
distributor register     1          1
P0 to P4                 5          5
spine register           0          1
arbiter buffer           1          1
decision port register   1          1
Total cycles             9          10
=======================  =========  =========

The same count holds for every decision. The BCAST_INV of a write miss enters the
broadcast slot register in place of the arbiter buffer, so it takes as long as any
other decision. The limit is 11 cycles, and the latency run of the testbench
measures 10 at worst (run 032). The distributor reaches each row in one cycle of
plain wire. Every slice decision is registered in the arbiter's buffer before the
round robin chooses it, because the pass-through from a slice's decision register
into the output register missed timing after routing by 57 to 139 ps (runs 021 and
022). That buffer costs every decision one cycle and leaves a write miss of rows 2
and 3 one cycle inside the limit.

5.3 Credits
-----------

Each path that its receiver cannot stall is credited, and the slice reserves the
slots of its decision queues in the same way. The counts and the loops that size
them are listed below. A loop runs from the cycle a credit is taken to the first
cycle it can be taken again.

=======================================  =====  ===========================================  ==============================
Credit                                   Count  Loop                                         Rate carried
=======================================  =====  ===========================================  ==============================
request, per slice                       6      4 cycles for rows 0 and 1, 5 for rows 2 and  1.0 requests per cycle in
                                                3 (distributor, P0, P1, credit register,     every row
                                                spine register)
decision queue slot, per slice and port  4      4 cycles (P1 to P4)                          1.0 lookups per cycle and port
decision, per slice and port             4      4 cycles for rows 0 and 1 (queue, slice      1.0 and 0.8 decisions per
                                                output register, arbiter credit register,    cycle and port
                                                slice input register), 5 for rows 2 and 3
                                                with the spine register
broadcast slot, per slice                1      at least 64 cycles of INV_ACK                one write miss in flight per
                                                                                             slice
completion                               8      4 cycles in the block plus the latency h of  one completion per cycle while
                                                the home side                                h is at most 4
=======================================  =====  ===========================================  ==============================

h counts the cycles from a ``cmp_credit`` pulse to the completion that spends it.

The plan had 4 request credits per slice. Against the 5-cycle loop of rows 2 and 3
they capped a slice of those rows at 4 / 5 = 0.8 requests per cycle, with no room
for a single stall. Six credits carry a full request per cycle in every row and
leave one to cover a stall. A lookup holds one slot of its port's decision queue for
4 cycles, and the queue's 4 credits carry 0.8 decisions per cycle and port from rows
2 and 3, or 1.6 per slice over the two ports.

Rule 7 of section 3.4 replaces the plan's reservation of the broadcast slot at P1.
Reserving it at P1 for every WRITE held a slice to 0.723 lookups per cycle in the
throughput run (commit f7c8ba9), because every WRITE, hits included, waited while
the slot was busy. A slot is held for at least 64 cycles, and the completion input
limits the block to one write miss per 65 cycles in any case, so one slot per slice
costs no throughput.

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

The chains as stitched are listed below. The slice figures rest on the netlist with
32 tracker entries, which the top of run 012 also holds. At 20 entries synthesis
gives 5,169 flops per slice (run 002).

=====  =============================  ======  ================  ===
Level  Scan flops                     Chains  Length            Run
=====  =============================  ======  ================  ===
slice  5,885                          8       735 or 736        001
top    9,818, of which 83 on axi_clk  4       14,225 or 14,226  012
=====  =============================  ======  ================  ===

A top chain holds 2,454 or 2,455 flops of the spine, the 16 chains of its two slices
and the last flop. The chains of each level differ by one flop, well within 5% of
their mean. The START synchronizer of each slice also stays out of the chains. A
full shift at 100 MHz takes 14,226 cycles, or 142 us per pattern.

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

The unit testbench of sf_mbist measures 2,819 cycles from the synchronized START to
DONE, sweep included (commit 1c24001).

A start stops the slice accepting requests and waits until its tracker and write
queue are empty, with completions still taken, before the march begins. That drain
depends on the home side and is not counted above. Meanwhile a request for the slice
is accepted into the two-entry buffer of its port and waits there, as section 4.3 of
the interface definition states. BIST drops all ownership in its slice and is
allowed only while no core holds a line of the quadrant.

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
limit of 40,000. The BIST run of the testbench measures 9,157 cycles for it (commit
e3ebecc). A DONE of 0 in step 6 means that the run overran its bound, which counts
as a failure. On a failure, a DR scan of 96 bits that sets each SIB2 and a read of
the 608-bit chain with FAIL add 714 TCK, and the whole sequence still takes about
24,300 cycles of clk.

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

clk enters at the south end of the spine and runs up a trunk of BUFx12f buffers to
the middle of the spine, where it splits to the quarter points and again to the
middle of each slice row. Each tap feeds the clk pins of the two slices of its row.
The spine registers beside rows 0 and 1, which hold the port logic and both decision
arbiters, all hang on the tap of row 0, so that the paths from the arbiters'
buffers to their output registers stay inside one tree, and those beside rows 2 and
3 on the tap of their row (run 032). Each slice builds its own tree. Below each tap
the tree of the top is balanced against the insertion delay of the slices, taken
from their timing views (274 to 336 ps at SS, run 020). The tree builder takes
the latest register of a slice as its target, so the top's registers come out
level with the slices' latest registers rather than with their mean. The macros' clock
pins hang on the register tree beside the registers that drive them, not on a
separate early branch, which keeps their hold padding small.

axi_clk reaches only sf_csr near the south ports, but it must arrive with clk,
because the two clocks rise together at the ports and sf_csr trades data with clk
registers. axi_clk therefore runs 3.24 um east of the clk trunk, through the same
buffers and lengths of wire, to the tap of the row that holds sf_csr. The clk tree spends about 220 ps
more below its taps to reach the slices, and BUFx4f stages at the axi_clk tap make
that up. A chain at the port alone cannot track clk from SS to FF, because the delay
of its cells falls to 0.52 of the SS value at FF, while that of the clk path, half
of it wire, falls only to 0.60 (run 020).

After detailed routing the arrival at every slice clock pin and the mean arrival of
the clk and axi_clk registers are measured on the extracted wires, and BUFx4f stages
are added at the taps and at the end of the axi_clk chain to bring them in line (run
022). axi_clk is brought 25 ps ahead of the mean of the clk registers at each corner,
because sign-off's extraction puts more delay on the axi_clk chain than on the clk
tree, and the CSR's crossings from axi_clk to clk need it (run 032). tck reaches sf_tap and the segment of each slice.

The slices' registers, which are four fifths of the block's, are set against the
top's. The tree builder levels the top's registers with the latest registers inside
the slices, so the slices' registers as a whole start ahead of the top's. Each
slice's view records the mean arrival of its registers behind its clk pin, and right
after the tree BUFx4f stages go ahead of each slice's leaf clock buffer, as many as
bring that mean nearest the top's at FF, before any hold repair pads the paths out
of the slices for the lead. After routing, the rows are aligned at the taps, and the
registers that each upper tap's own shallow tree clocks get stages of their own
against the mean of the clk registers, since the deep tree below tap 0 slows down
more in routing. More stages ahead of the slices follow only where the slices are
still ahead at both corners and the setup of the paths from the slices into the
spine pays for them, less 20 ps. In run 040 three stages went in after the tree
and none after routing, which left the slices' registers 8.7 ps later than the
top's at SS and 15.9 ps ahead at FF, and two stages went on each of taps 2 and 3.
The mean over all registers, from which the block's port budgets count when it is
timed flat, then lies within 13 ps of the top's own mean, which sign-off uses.

A last step on the routed and extracted wires repairs setup by sizes and
thresholds, moves the regular-threshold cells on the paths still short of the
40 ps margin to the low threshold, and resizes the cells of the 300 worst of
those ends one at a time, because sign-off reads the deepest spine paths about
10 ps worse than the flow's timing (run 039). Hold repair on the routed wires pads
no path below 25 ps of setup, since timed flat the paths from the decision ports'
ready inputs read about 20 ps less setup than the flow does (run 040).

7.3 Resets
----------

rst_n and axi_rst_n are asserted asynchronously and released through two-flop
synchronizers (sf_rst_sync), whose output is a synchronous reset for the flops of
its domain. Each slice registers its rst_n once at the pin before fanning it out,
because the reset would otherwise have to reach about 5,200 flops within the 359 ps
that the slice keeps of an input path (section 10.3). The extra cycle is hidden
behind the invalidation sweep.

A synchronous reset acts only at the next edge, so the port handshakes are also
gated by the synchronizer outputs, which fall with the asynchronous assertion.
reqN_ready, decN_valid and cmp_credit are the AND of their flop and the
synchronizer output of rst_n. The AXI4-Lite readies are the AND of their flop and
the outputs of two synchronizers on axi_clk, one of axi_rst_n and one of rst_n, so
that their release times against axi_clk. The logic that counts a transfer sees the
gated value.
axil_bvalid and axil_rvalid are gated with the synchronizer output of axi_rst_n.
Only an assertion that falls inside the setup and hold window of an edge can leave
the two sides of a port disagreeing about a transfer at that edge.

The TAP state, the IR, the segment-insertion bits,
the update stages, the lc_test_disable synchronizer and each slice's synchronizer
of the BIST DONE into tck reset asynchronously on trst_n (DFFASRHQNx1), so trst_n
works with tck stopped. The lc_test_disable synchronizer resets to 1, the others to 0.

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

The straps of the top are listed below (widths and pitches in um; a pitch holds one
strap of each net).

=====  =====  =====  ======================================================
Layer  Width  Pitch  Where
=====  =====  =====  ======================================================
M5     0.12   5.4    spine and lane strips
M6     0.288  5.4    spine and lane strips
M7     0.544  10.8   spine, channels and strips
M7     0.544  5.4    over the slices, in place of the 10.8 um straps
M8     1.7    5.4    whole block, 1.0 um apart, the least that the rules
                     allow next to a strap of that width
M9     1.6    10.8   whole block, under the bumps
=====  =====  =====  ======================================================

Sign-off draws each slice's power from one node of the top's grid over the slice, so
the M7 and M8 straps above the slices carry all of it. With M7 at 10.8 um and M8 at
1.6 um and 10.8 um, that node dropped 2.54% on VDD and 2.76% on VSS (run 033).

The bumps form one array at 50 um pitch across the block, with VDD and VSS
alternating along each row and column. The outline of section 9.2 holds 6 x 18 = 108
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

A slice is a tall rectangle of aspect about 1:1.8 at 54% utilization, counted as
cells and macros over the core. Its outline follows from the synthesized cell area
A_cells, taken with the scan flops that replace the plain ones::

    A_core = (8 x 16.72 x 84 + A_cells) / 0.54,   W = sqrt(A_core / 1.8),   H = 1.8 W

The outline in use comes from the netlist with 32 tracker entries (run 001), a core
of 128.088 x 230.580 um (29,535 um2) in a die of 129.168 x 231.660 um. At 20 entries
synthesis gives 3,387 um2 of cells against 4,114 um2 at 32 (run 002), so the rule
gives a smaller outline for the present RTL. A die height that is a multiple of
0.192 um, the common multiple of the M4 and M6 pitches, puts every slice row of the
top on one track grid. The present height is not, so the top lays its M4 and M6
tracks per row to reach the slice pins (run 022).

This outline is frozen with the RTL. The slice's limits carry it as a goal on
die_area_um2 of at most 29,950 um2, which sign-off's goals check judges on every
whole run; the die as built is 29,923 um2.

The macros are 16.72 x 84 um with all pins on their west edge in M4. Bank 0 forms a
row of four at the south edge and bank 1 a row of four at the north edge. In each
row the macros face each other in pairs across two vertical channels, which hold the
collars, the read registers and the way compare. The dimensions planned across and
along the slice are given below.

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
576 pins are spread evenly over the width of the slice, from 1.5 to 127.2 um in the
outline of run 001. Each lane crosses the macro rows on M5 and jogs on M6 to its
flop in the middle band. Requests, decisions, completions, credits, IJTAG and scan
pins, 345 in all, are on the east edge facing the spine, on M4 and M6 between 87.5
and 144.1 um, within the middle band.

9.2 Top
-------

The top is two columns of four slices around a spine. The right column is mirrored
about the y axis so that its pins face the spine. Stacked slices abut, so their lane
pins meet and the block has no channel between rows. A strip of cell rows 5.67 um
high runs along the south and north edges, below and above the columns, and holds
the lane port buffers (run 033). The placement is given below.

=====  ======  ===  ================  ===========
Slice  Column  Row  Origin (um)       Orientation
=====  ======  ===  ================  ===========
0      west    0    0, 5.670          R0
1      east    0    179.064, 5.670    MY
2      west    1    0, 237.330        R0
3      east    1    179.064, 237.330  MY
4      west    2    0, 468.990        R0
5      east    2    179.064, 468.990  MY
6      west    3    0, 700.650        R0
7      east    3    179.064, 700.650  MY
=====  ======  ===  ================  ===========

The die is 2 x 129.168 + 49.896 = 308.232 um wide and 4 x 231.660 + 2 x 5.670 =
937.980 um tall, 289,115 um2. This outline is frozen with the RTL, and the top's
limits carry it as a goal on die_area_um2 of at most 289,200 um2, which sign-off's
goals check judges on every whole run. The strip is the lowest height of whole rows that keeps one pair of
M6 straps in each strip at the 5.4 um strap pitch, clear of the 1.08 um band next to
the slices where neither rows nor straps stand. In that band the lane wires turn
under the strip's M5 straps to reach the slices' pins. The 1,152 lane buffers of
each edge fill about 12% of the strip's rows. The core ends one row below the north
edge, because a rail on the die edge receives no via from the strip's straps. The spine is the whole number of 0.054 um sites nearest 50 um that puts the lane
pins of the mirrored east column on the M5 tracks of the top. Its cell rows stand
4.32 um clear of each slice, which leaves a channel well within the 12 um limit and
41.256 um of rows. The spine holds all top logic, 7,140 um2 of placed cells in
38,230 um2 of rows (run 012), so its width is set by the wires that run up it. The
wires that pass the boundary between rows 1 and 2 are counted below from the slice
ports of section 13 of the interface definition.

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
gives 44 um. The routed top bears this out (run 022). Global routing ended with 34
gcell edges one track over the adjusted capacity, each with free tracks beside it,
and detailed routing left no violation.

All ports but the lanes, 447 in all, sit on the south edge, centered on the spine
and within its width, where they take 14% of the vertical tracks. Rows 2 and 3 are
more than 450 um from the south ports, and their decisions pass one spine register
before the arbiter. The arbiters belong beside the ports. During global placement
the spine above rows 0 and 1 takes cells only up to 10% density, which keeps the
port logic beside the lower two rows (run 011), and the output registers of both
arbiters are kept in a band 20 um high along the south edge of the spine (run 021).
Both guides are lifted after global placement, because the placer keeps every cell
outside a group out of its region, so that the clock tree and the port buffers can
stand in the band. Every port but the clocks meets one buffer next to its pin and
nothing else, and a registered output that is also read inside gets a second buffer
beside the first for those loads. The lane ports lie on M3 on the die edges, each at
the x of the slice pin that it serves, and their buffers stand in the strips. The
nets on both sides of a lane buffer are kept from repair. Hold at the lane outputs
rests on the slices' clock-to-output, which the global route's estimate reads about
100 ps short of sign-off for the deep tree of the spine (run 032), so the repair
would pad every lane output. A region for the arbiters themselves was tried and dropped (run 032): it
pushed the rest of the port logic above it and doubled the wire length.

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
Each functional slice port is registered near its pin. A slice port meets a spine
flop of the top over up to 700 um of wire in rows 2 and 3, and the top's part of
such a path at SS sets the budgets below. The wire is taken on M5 and M6 with a
BUFx12f every 100 um, and each sum includes the 5% derate.

=======================================  ==========  ===========
Top part of the path                     Input side  Output side
=======================================  ==========  ===========
spine flop clock to output (DFFHQNx1)    95 ps
700 um of wire with repeaters            385 ps      385 ps
one gate of top logic ahead of the flop              50 ps
spine flop setup                                     30 ps
Total with derate                        505 ps      490 ps
Budget                                   550 ps      500 ps
=======================================  ==========  ===========

The slice keeps the rest of the 909 ps left after uncertainty, 359 ps from an input
pin to its port register and 409 ps from a port register to an output pin, each over
about 60 um. The lanes pass between abutting slices and take the same split, so a
lane hop spends 409 + 359 = 768 ps in the two slices. No cell can stand between
abutting pins, so each lane output must be driven hard enough to meet the slew limit
at the pin of the slice above, and the hold margin of a lane hop must come from the
slices (runs 012 and 022). A scan output leaves a lockup latch on the falling edge,
so each side of a slice scan pin gets a quarter of the clk period in shift mode. The
budgets are given below.

=======  ===========================================  ==========  ===========================
Group    Ports                                        Clock       Budget
=======  ===========================================  ==========  ===========================
inputs   ``req_*``, ``cmp_*``, ``dec0_credit``,       clk         550 ps input
         ``dec1_credit``, ``bc_credit``, ``rst_n``,
         ``slice_id``
outputs  ``dec0_*``, ``dec1_*``, ``bc_*``,            clk         500 ps output
         ``req_credit``, ``ready``, ``bist_active``,
         ``evt``, ``err_*``
lanes    ``lane_in``, ``lane_out``                    clk         550 ps input, 500 ps output
scan     ``scan_in``, ``scan_out``                    clk, shift  2.5 ns each way
IJTAG    ``ijtag_sel``, ``ijtag_reset``,              tck         4 ns each way
         ``ijtag_capture``, ``ijtag_shift``,
         ``ijtag_update``, ``ijtag_lock``,
         ``ijtag_si``, ``ijtag_so``
=======  ===========================================  ==========  ===========================

The tck ports get 4 ns each way against about 0.6 ns of wire from the TAP. Paths
that start or end on a falling edge of tck at the top have half a period, and the
timing of the top holds them to it. test_mode and scan_en are fixed by case analysis
in every sign-off mode.

10.4 Cell count
---------------

TRACKER_ENTRIES was set by trial synthesis of the slice at six depths (run 002).
Twenty entries give 26,032 cells, the count nearest the planned 26,000, against
29,847 at 32. A slice then holds TRACKER_ENTRIES - 1 concurrent owner transfers from new
requests, 19 per slice and 152 in the block, because each new request reserves a
second entry for a victim.
Cell area grows steadily with the depth, by about 64 um2 and 80 flops per entry, but
the count moves by up to 2,800 cells between neighbouring depths, because the repair
within synthesis reacts to the worst path of each run.

Hold repair on the macros' 138 inputs each (1,104 per slice) and on the shift paths
adds buffers that synthesis does not count, so each run records the placed count
beside the synthesized one::

    N_placed = N_synth + N_hold + N_repair

The counts recorded so far are listed below.

=================  =========  ==============  ===
Level              Synthesis  Placed          Run
=================  =========  ==============  ===
slice, 32 entries  30,131     34,862          001
slice, 20 entries  26,032     not placed yet  002
top                41,509     49,626          012
=================  =========  ==============  ===

Placement added 3,405 repair buffers and 1,393 port buffers to the slice of run 001.
The 8,117 cells that placement added to the top are almost all repeaters. Behind the
clock tree, hold repair added 868 buffers to the top (run 020), and the repair at
global routing inserted 2,118 hold buffers and removed 2,831 repeaters (run 022).

The top's own logic is 41,984 cells in the netlist of run 020, 2.8 times the 15,000
of the plan. This is a deviation from the estimate, and no logic was added to reach
it. The netlist holds 9,877 flops, close to the 9,240 that the plan estimated, but
the planned 15,000 cells left little beyond one cell per flop. An ASAP7 flop has
only an inverted output and no enable, so most flops bring an inverter and a hold
multiplexer with them, and the netlist holds 10,115 INVx1 and 7,694 AO32 cells. Most
of the flops are storage that the plan itself requires, as the table below shows.

==============================  =========  =======================================================
Unit                            Flops      Storage
==============================  =========  =======================================================
sf_decision_arb (2)             2 x 2,783  4-entry buffer of 72 bits per slice and port, spine and
                                           output registers
sf_csr                          1,843      48 counters of 32 bits, control and error log
sf_broadcast                    1,353      8 slots, each with a 64-bit acknowledgment mask and its
                                           request
sf_distributor                  573        8 slice request registers and their credit counts
sf_cmp_ingress                  203        8-entry completion buffer
sf_req_ingress (2)              2 x 131    port and skid registers
sf_tap and reset synchronizers  77         TAP state, IR and synchronizers
Top                             9,877
==============================  =========  =======================================================

Sign-off allows a synthesized count of at most 1.5 times the cells set in the
specification's limits, 30,000 for the top and 52,000 for a slice, so the bar of
the top is 45,000 cells and its 41,984 lie within it.

The RTL of commit a982586 synthesizes to 25,788 cells per slice and 39,702 at
the top (run 030).

11. RTL freeze
==============

The RTL is frozen at commit a982586. The bench passes all nine runs on it,
with line and branch coverage and the mutant bars met at the top (run 030).
After the freeze an RTL change names, in its commit, the report, review finding
or failing test that calls for it.
