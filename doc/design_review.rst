.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their cover
.. ----------------------------------------------------------------------------

===========================
mekong-sf design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Each finding below was shown
with a failing case, and the plan, now the mekong-sf specification, was changed as
stated. Rows DR-14 to DR-17 come from a second reading of the tracker and reset
rules. Rows DR-18 to DR-27 are findings of the design work since, from the testbench
(DR-18 to DR-20), the constraints and the top placement (DR-21 and DR-22), synthesis
(DR-23) and the protocol models (DR-24 to DR-27), rows DR-28 to DR-35 from the
layout and sign-off runs, and rows DR-36 to DR-40 from reading the design as it
stood for release 1.0. A bench run is named by its +test argument, and the models
run with ``make model``.

=====  ====================================================  ========  ==================================================  ========================================
Id     Failing case                                          Severity  Fix, or reason for none                             Covered by
=====  ====================================================  ========  ==================================================  ========================================
DR-01  The write queue had no full stall. Five owner         serious   P1 reserves a queue slot, counting P2 and P3        pipeline model, and +test=throughput,
       releases to bank 0 in a row, with lookups also in               (stall 2), and gives the bank to the oldest write   whose bank 0 window keeps the bank busy
       bank 0, leave the fifth merged word nowhere to go,              when two are queued (stall 3).                      in every cycle and reads back each tag
       and a tag update is lost.                                                                                           update, and whose tag write order check
                                                                                                                           fails if a lookup takes the bank of the
                                                                                                                           oldest of two queued writes
DR-02  With 2 of 32 entries free, three write misses to      serious   P1 reserves entries counting what P2 and P3 hold,   pipeline model, and +test=tracker, case
       full sets issue on consecutive cycles and need up to            and P3 returns those unused (stall 2).              of three write misses to full sets with
       6 entries at P3.                                                                                                    two entries free
DR-03  A DONE between the tracker compare in P1 and          serious   P3 links only behind a predecessor that is still    pipeline model with a completion in any
       allocation in P3 frees the predecessor before the               valid, counting a DONE in the same cycle, and       cycle, and +test=tracker, case of a DONE
       new request links behind it, which then never                   otherwise replays at once.                          timed against a request to the same line
       replays.
DR-04  Victim choice could evict a way whose line has a      serious   Entries record set and way, victim choice skips     message and pipeline models, and
       transfer in progress, back-invalidating a new owner             busy ways, and a write miss with no free or idle    +test=tracker, cases of a full set under
       that does not yet hold the line and leaving a                   way waits on the set.                               transfers and of a woken request keeping
       modified line untracked.                                                                                            its way
DR-05  Nothing from the top could stall a slice. A decision  serious   Decision credits per slice and port and a           +test=backpressure, cases of long stalls
       port held not ready, or a ninth write miss while all            broadcast credit per slice, reserved at P1 (stall   in mixed traffic, an eviction behind a
       8 broadcast slots wait for acknowledgments, loses a             2). DR-18 moves the broadcast slot to P3.           stalled port and a ninth write miss
       decision or a broadcast request.
DR-06  A stuck tag bit made a correctable error replay       serious   P3 takes one extra cycle and decides from the       +test=csr, cases of a stuck bit of
       forever, because each replay read the same fault.               corrected word, with no replay (stall 4).           either polarity with traffic on the
                                                                                                                           faulty set
DR-07  Tags were never cleared after rst_n. From a random    serious   Each slice sweeps all words invalid after rst_n     +test=resets, and the gate-level runs of
       or all-ones start, ways read as valid or as ECC                 and after BIST, with reqN_ready low until it ends.  the sign-off gatesim check from random
       errors and cause false evictions.                                                                                   and all-ones starts
DR-08  Completion credits were lost across a reset of clk    serious   The sender's count is zero during rst_n,            +test=resets, cases of rst_n in
       alone, and a completion sent in the first cycle                 cmp_credit is low in reset, and 8 credits return    mid-traffic and of a completion sent at
       after reset was dropped.                                        after the internal reset ends.                      the first credit
DR-09  With all flops on synchronous resets, trst_n with     serious   The TAP, IR, segment-insertion bits, update stages  +test=bist, case of trst_n with tck
       tck stopped reset nothing, so a BIST start bit could            and lc_test_disable synchronizer reset              stopped, the four-state reset
       power up set while lc_test_disable was high.                    asynchronously on trst_n, and the synchronizer      simulation, and the slice unit bench
                                                                       resets to 1.                                        (make unit), case of a capture two tck
                                                                                                                           edges after trst_n
DR-10  Each top scan_out was driven by a slice's lockup      serious   Each top segment ends in a lockup latch, and each   sign-off slack and sdc checks in shift
       latch, which changes on the falling edge, so the 5              top chain ends in a rising-edge scan flop beside    mode at both levels, and the scan shift
       ns shift budget at 100 MHz failed by about 0.1 ns               scan_out.                                           simulation through each chain
       before any wire. A top segment entered a slice with
       no lockup latch.
DR-11  VDD and VSS bumps on two 50 um grids offset by 25 um  serious   One 50 um array with VDD and VSS alternating. The   sign-off grid and ir checks at both
       give a 25 um bump pitch, against the required 50 um.            IR limit is split 0.5% slice and 2.5% top, with     levels, and the IR scaling script for
                                                                       sign-off limits of 0.4% and 2.0%.                   the heavier load
DR-12  The latency count was one short. A write miss from    moderate  The request-side spine register is removed, and     +test=latency, figure
       rows 2 and 3 took exactly 11 cycles, with a spine               the latencies are 8, 9 and 10 cycles. The arbiter   decision_latency_cycles against 11
       register on both the request and the decision side.             buffer (spec section 5.2) made them 9 and 10.
DR-13  Hold buffers on the macros' 138 inputs (50 ps hold)   moderate  TRACKER_ENTRIES still follows the synthesized       sign-off size and slack checks (hold at
       and on shift paths are not counted at synthesis, so             count, the placed count is recorded beside it, and  FF), and runs 001, 012, 020 and 022
       the placed count can exceed the plan by about a                 the macros' clock pins hang on the register tree.
       quarter.
DR-14  A tracker entry freed and reused between P1 and P3    serious   P3 links only behind a predecessor that is valid    pipeline model, and +test=tracker, case
       passes the "still valid" check, so a request links              and holds the same line.                            of a freed entry reused for another line
       behind an entry of another line and waits on the
       wrong transfer.
DR-15  Waiting requests fill the tracker until the replay    serious   A replay reserves one entry beyond its own, and     +test=tracker, case of the tracker
       that they wait for cannot reserve two entries, and              only a new request reserves two.                    filled behind one transfer
       the slice hangs.
DR-16  A read on the other port overtakes an owner's         serious   An owner release holds a tracker entry until its    message model, and +test=ordering, case
       write-back and fetches stale data from memory.                  DONE, which the home side sends once the            of a read held behind a stalled
                                                                       write-back is ordered at memory.                    WRITEBACK
DR-17  A completion owed from before rst_n frees the entry   serious   None in the logic, because the 9-bit handle has no  message model, and +test=resets, case of
       of a new transaction or counts in a new broadcast.              room for an epoch. The specification requires the   a completion owed from before rst_n
                                                                       home side to discard completions owed from before
                                                                       the reset.
DR-18  The broadcast slot, reserved at P1 for every WRITE,   serious   The write miss that sends takes the slot at P3. A   +test=throughput, figure
       held one slice to 0.723 lookups per cycle against               write miss that finds the slot busy waits in its    slice_lookups_per_cycle, and
       the required 0.8 (commit f7c8ba9), because every                own tracker entry and is woken when the slot        +test=tracker, case of the wakes at each
       WRITE, hits included, waited while the slot was held            frees.                                              freeing of the slot
       for 64 cycles or more.
DR-19  With 4 request credits per slice, the 5-cycle credit  serious   6 request credits and a 6-entry input queue per     +test=throughput, which loads slice 6 in
       loop of rows 2 and 3 (distributor, P0, P1, credit               slice.                                              row 3
       register, spine register) capped a slice of those
       rows at 0.8 requests per cycle, with no room for a
       single stall.
DR-20  A write miss's BCAST_INV left port 0 before the       moderate  The interface definition (section 5.4) now allows   +test=ordering, cases of a read miss
       MEM_READ of an earlier read of the same line, which             BCAST_INV and GRANT to pass an earlier MEM_READ or  followed by a write miss and of both
       waited in the slice's decision queue behind a                   NONE of the same line on the same port. Every       released together
       stalled port, against the request order that the                other earlier decision holds a tracker entry, and
       interface definition then stated.                               the core rule of DR-24 keeps the case safe, since
                                                                       the reader answers at once and does not install
                                                                       its fill.
DR-21  The scan flops' SI inputs are timed at full speed     moderate  The constraints of the func, capture and bist       sign-off slack checks in the func,
       outside shift mode, because the scan flop's Liberty             modes cut the paths into the SI pins of the top's   capture and bist modes at the top; the
       has no condition on SE, so holding scan_en low does             last chain flops, with the reason written beside    hop is gone from run 030's sign-off, and
       not remove them. The hop from the last chain of                 the exception (commit 63c04e8).                     check-exception-proof proves the cut
       slice 7 to the flop beside scan_out[3] misses 937 ps                                                                true on the routed netlist
       by 283.5 ps (run 012), and holding scan_en low
       leaves the check in place (run 011).
DR-22  Every lane pin between abutting slices broke its      serious   The slice drives its lane outputs harder, so that   sign-off slew check at the top
       slew limit, 258 of the 576 bits reaching up to 481              each meets the limit at the pin of the slice
       ps against limits of 259 to 320 ps (run 012). No                above.
       cell fits between abutting pins, so the top cannot
       repair them.
DR-23  The top's own logic is 41,984 cells at synthesis      moderate  None. The flops are storage that the plan           sign-off size check, whose bar for the
       (netlist of run 020), about 2.8 times the 15,000 of             requires: the decision buffers of 4 entries per     top is 45,000 cells
       the plan. Its 9,877 flops are close to the plan's               slice and port, 48 counters of 32 bits and 8
       estimate of 9,240, but each ASAP7 flop also brings              acknowledgment masks of 64 bits. The deviation is
       an inverter and a hold multiplexer.                             recorded in section 10.4 of the specification.
DR-24  A read decided after a write miss to its line waits   serious   A core with a read outstanding answers an           message model, and +test=ordering, case
       behind the write's entry, while the GRANT waits for             invalidate at once, and the fill that follows       of reads on both sides of a write miss
       the reader's INV_ACK, which the plan's core rule                completes the load but is not installed.
       held until the reader's fill. The fill never comes,
       and the line deadlocks (model counterexample
       read_answer_held_until_fill). Installing the fill
       instead leaves a shared copy beside the new owner
       (read_fill_kept_after_invalidate).
DR-25  A duplicate of the last INV_ACK of a slot can still   serious   Each slot toggles a use bit at allocation,          message model, reuse run. +test=ordering
       wait in the completion input when the slot is freed             BCAST_INV carries it in its handle and INV_ACK      has only a duplicate that arrives before
       and allocated again, and then counts as that core's             returns it, and an answer with the other bit is     the GRANT leaves.
       answer to the new BCAST_INV, so the GRANT can reach             dropped and counted (commit fa0f5ff).
       the new owner before its own invalidate
       (duplicate_ack_reused_slot).
DR-26  When an entry completes, the request woken behind it  serious   The woken entry takes over its predecessor's way,   message and pipeline models, and
       records no way, so a write miss woken by the same               and an entry that P3 marks ready at once records    +test=tracker, case of a woken request
       completion, or one already in P2, evicts the woken              the way of its line if it hit.                      keeping its way
       request's line before it replays. A woken read then
       installs a shared copy beside the owner
       (wake_set_waiter_evicts_line, wake_without_way).
DR-27  With the fix of DR-26, a write miss woken behind a    serious   Victim choice skips only the ways recorded by       message model, eviction run, and
       release replays, finds the only way of its set                  other entries, so a replay may use the way of its   +test=tracker, case of a replay whose
       recorded by its own entry and waits on the set,                 own entry.                                          own way holds another line, which fails
       which nothing will wake (replay_blocked_by_own_way).                                                                with the replay's own way counted busy
DR-28  The clear of the event counters left an axi_clk       moderate  The clear is registered once per slice in the clk   +test=csr for the function; the sign-off
       register for all 1,536 counter flops in one clk                 domain before it fans out, one cycle later          slack check of the next top layout
       cycle, and the routed top missed setup by 23.9 ps               (commit a982586).
       on 30 of them (run 030).
DR-29  The tracker's 20 entries leave reads past the end of  moderate  Synthesis takes Yosys's values for such reads and   eq-slice in CI, which passes in 22 s
       its tables, whose value the RTL leaves open, and the            only rewrites that the proof can follow (run 032).
       proof of the slice RTL against its netlist ended
       with no answer after 25 minutes (CI of run 031).
DR-30  The arbiters' buffers and their output registers      serious   The spine registers beside rows 0 and 1 hang on     sign-off slack of the top, runs 032 and 033
       hung on the taps of two slice rows, and the path                one tap (run 032). The hold padding of the slice-
       between them missed setup by 131.5 ps on 331                    to-buffer paths grew from 376 to 7,804 buffers.
       endpoints (run 031).
DR-31  The AXI4-Lite error-clear flag crosses from axi_clk   moderate  The hold padding of every path short of setup       sign-off slack of the top, runs 032 and 033
       to clk with the full derate of both trees, and hold             after routing, these flags' paths among them, is
       buffers from global routing cost it 144 ps of setup             taken off and repaired again where needed (run
       (run 032).                                                      033), and axi_clk is aligned 25 ps ahead of clk,
                                                                       which sign-off's extraction needs (run 032).
DR-32  The port flops that the synchronized rst_n clears     minor     None in the RTL. The assertion settles within the   sign-off crossings of the top
       through their D inputs take the reset's assertion as            four cycles that the interface definition requires
       an asynchronous input (sign-off crossings, run 032).            of rst_n, and the crossing is listed with that
                                                                       reason.
DR-33  The 2,304 lane ports of the top lie on the slices'    moderate  Cell strips along the south and north edges hold    sign-off electrical and parasitics of
       lane pins, with no buffer and no wire of the top's              a buffer for every lane port, and the lane ports    the top, run 033
       own, and fail sign-off's port-buffer and parasitics             move onto the die edges (run 033).
       checks (run 032).
DR-34  Sign-off draws each slice's 57 mW from one node of    serious   M7 over the slices at twice the block's density,    sign-off ir of the top, run 033
       its grid, and the top's grid dropped 2.54% on VDD               M8 at the widest strap the spacing rules allow at
       and 2.76% on VSS there, against 2.0% (run 033).                 twice the density, and the core one row short of
                                                                       the north edge, whose rail had no via.
DR-35  With both corners loaded the flow times the port      moderate  After routing, the port budgets are read with the   sign-off slack of the top, run 033
       budgets from one register, 42 to 48 ps off each                 register nearest each corner's mean, the setup
       corner's mean, and the dec*_ready ends missed hold              bound at SS and the hold bound at FF, and hold
       at FF by 11.2 ps in sign-off while the flow read                buffers go on the short branch where the repair
       them met (run 033).                                             cannot.
DR-36  About 7,800 hold buffers, a tenth of the top's        minor     None for release 1.0. On the final layout the top   make timing-figures, run 037; listed as
       placed cells, pad the paths from the slices into the            holds 8,278 hold buffers, 4,120 of them on the      open in the README
       arbiters' spine registers and buffers. They were                worst hold paths from the slices into the
       sized before the slice clock stages of run 035,                 arbiters, and those 2,912 paths carry 65.9 to over
       which launch the slices' data later.                            160 ps of hold slack at FF beyond the 8 ps
                                                                       uncertainty (median 128.6 ps, run 037). Recovering
                                                                       that area and power means rebuilding the top's
                                                                       clock tree and hold repair, the first job after
                                                                       the release.
DR-37  The integration notes said that any skew between the  moderate  The notes now give the worst slack of each way      make timing-figures, runs 037, 039
       clk and axi_clk pins comes out of the crossing                  between the two clocks at SS and FF, and the skew   and 040; doc/integration.rst section
       paths, but gave no figure for the skew that the                 tolerated at the pins, with the block's own 25 ps   2.1, handoff/README.rst
       block tolerates.                                                lead of axi_clk: on the layout of run 040, axi_clk
                                                                       up to 47.8 ps later and 7.3 ps earlier than clk.
DR-38  The integration notes said that the IDCODE            minor     No design change for 1.0. The notes now say what    +test=bist, which reads the IDCODE
       manufacturer code is set at chip integration, while             the hand-off carries, and that changing any field   through the TAP, in sign-off's bench and
       0x15F0_1001 is a constant in the hardened netlist.              needs a rebuild or an engineering change of the     gatesim checks
                                                                       u_tap.idcode_q registers and their capture logic
                                                                       in the layout.
DR-39  Three DRC draws of 583 of the top's 2,914 windows     minor     make drc-windows places each streamed window by     make drc-windows over the draws listed
       passed, but how many distinct windows they judged               its vias and counts the distinct ones. The windows  in runs 037, 038 and 039
       together was not counted.                                       not judged stay open in the README with their
                                                                       count.
DR-40  The README listed the cell counts of the locked       minor     The README states them as the size check's plans    sign-off size check of both levels, run
       limits (52,000 for a slice and 30,000 for the top)              beside the size targets and no longer lists them    037
       as an open item, though they are the plans from                 as open. DR-23 stays as it is.
       which sign-off's size check sets its ceilings
       (78,000 for a slice), not a miss.
=====  ====================================================  ========  ==================================================  ========================================

2. Points not shown
===================

Four further points were suspected but not shown, and each has been settled. A read
miss holds no tracker entry, so a later write miss's invalidates might pass the
reader's memory fill. The message model showed that the core rule of the plan
deadlocks, and the rule that replaced it is DR-24. The P1 path from the tracker
compare through the issue choice to the macro pins was estimated near the period,
and the compare is now kept off that path by a speculative macro read. A TAP read
that polled DONE with full-length scans would approach the 40,000-cycle limit, and a
short control and status register per slice now holds it to about 9,000 cycles. A
duplicate acknowledgment within one use of a broadcast slot is dropped and counted.
The message model showed that a duplicate can still reach the next use of the slot,
which is DR-25.

3. Status
=========

A row is closed when the runs that cover it pass. The testbench first ran at commit
e3ebecc, where nine of its twelve runs passed. The throughput run gave 0.943 lookups
per cycle (DR-18 and DR-19) and the latency run 10 cycles (DR-12). Sign-off's bench
check runs nine of them, without the three further seeds, and all nine pass. The
models run with ``make model``, and model/murphi/README.rst records that both pass
at their sizes and that each counterexample named above appears when its fix is
switched off.

The placement and routing records carry the figures of DR-13 and DR-22. The slice's
whole sign-off run of record 032 passed, so the slice-level rows that name a sign-off
check are covered by it. The top's whole sign-off run of record 033 judged the layout
before that record's last flow changes, and passed structure, crossings and
equivalence. Slack, electrical, parasitics and IR pass on the final layout of record
033 with ``--only`` runs, which give the status of DR-30, DR-31 and DR-33 to DR-35.
