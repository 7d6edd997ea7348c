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
rules. A bench run is named by its +test argument, and the models run with ``make
model``.

=====  ====================================================  ========  ==================================================  ========================================
Id     Failing case                                          Severity  Fix, or reason for none                             Covered by
=====  ====================================================  ========  ==================================================  ========================================
DR-01  The write queue had no full stall. Five owner         serious   P1 reserves a queue slot, counting P2 and P3        pipeline model, and +test=throughput
       releases to bank 0 in a row, with lookups also in               (stall 2), and gives the bank to the oldest write   with one-bank traffic checking each tag
       bank 0, leave the fifth merged word nowhere to go,              when two are queued (stall 3).                      update and the rate
       and a tag update is lost.
DR-02  With 2 of 32 entries free, three write misses to      serious   P1 reserves entries counting what P2 and P3 hold,   pipeline model, and +test=tracker
       full sets issue on consecutive cycles and need up to            and P3 returns those unused (stall 2).
       6 entries at P3.
DR-03  A DONE between the tracker compare in P1 and          serious   P3 links only behind a predecessor that is still    pipeline model with a completion in any
       allocation in P3 frees the predecessor before the               valid, counting a DONE in the same cycle, and       cycle, and +test=same_line
       new request links behind it, which then never                   otherwise replays at once.
       replays.
DR-04  Victim choice could evict a way whose line has a      serious   Entries record set and way, victim choice skips     message and pipeline models, and
       transfer in progress, back-invalidating a new owner             busy ways, and a write miss with no free or idle    +test=full_set
       that does not yet hold the line and leaving a                   way waits on the set.
       modified line untracked.
DR-05  Nothing from the top could stall a slice. A decision  serious   Decision credits per slice and port and a           +test=backpressure with decN_ready held
       port held not ready, or a ninth write miss while all            broadcast credit per slice, reserved at P1 (stall   low and a burst of write misses
       8 broadcast slots wait for acknowledgments, loses a             2).
       decision or a broadcast request.
DR-06  A stuck tag bit made a correctable error replay       serious   P3 takes one extra cycle and decides from the       +test=ecc with a stuck bit in the macro
       forever, because each replay read the same fault.               corrected word, with no replay (stall 4).           model
DR-07  Tags were never cleared after rst_n. From a random    serious   Each slice sweeps all words invalid after rst_n     +test=resets, and the gate-level runs of
       or all-ones start, ways read as valid or as ECC                 and after BIST, with reqN_ready low until it ends.  the sign-off gatesim check from random
       errors and cause false evictions.                                                                                   and all-ones starts
DR-08  Completion credits were lost across a reset of clk    serious   The sender's count is zero during rst_n,            +test=resets with rst_n in mid-traffic
       alone, and a completion sent in the first cycle                 cmp_credit is low in reset, and 8 credits return    and a completion at the first credit
       after reset was dropped.                                        after the internal reset ends.
DR-09  With all flops on synchronous resets, trst_n with     serious   The TAP, IR, segment-insertion bits, update stages  +test=tap_reset with tck stopped during
       tck stopped reset nothing, so a BIST start bit could            and lc_test_disable synchronizer reset              trst_n, and the four-state reset
       power up set while lc_test_disable was high.                    asynchronously on trst_n, and the synchronizer      simulation
                                                                       resets to 1.
DR-10  Each top scan_out was driven by a slice's lockup      serious   Each top segment ends in a lockup latch, and each   sign-off slack and sdc checks in shift
       latch, which changes on the falling edge, so the 5              top chain ends in a rising-edge scan flop beside    mode at both levels, and the scan shift
       ns shift budget at 100 MHz failed by about 0.1 ns               scan_out.                                           simulation through each chain. Not run
       before any wire. A top segment entered a slice with                                                                 yet.
       no lockup latch.
DR-11  VDD and VSS bumps on two 50 um grids offset by 25 um  serious   One 50 um array with VDD and VSS alternating. The   sign-off grid and ir checks at both
       give a 25 um bump pitch, against the required 50 um.            IR limit is split 0.5% slice and 2.5% top, with     levels, and the IR scaling script for
                                                                       sign-off limits of 0.4% and 2.0%.                   the heavier load. Not run yet.
DR-12  The latency count was one short. A write miss from    moderate  The request-side spine register is removed, and     +test=latency, figure
       rows 2 and 3 took exactly 11 cycles, with a spine               the latencies are 8, 9 and 10 cycles.               bench_decision_latency_cycles against 11
       register on both the request and the decision side.
DR-13  Hold buffers on the macros' 138 inputs (50 ps hold)   moderate  TRACKER_ENTRIES still follows the synthesized       sign-off size and slack checks (hold at
       and on shift paths are not counted at synthesis, so             count, the placed count is recorded beside it, and  FF), and the placement and routing
       the placed count can exceed the plan by about a                 the macros' clock pins hang on the register tree.   records in runs/. Not run yet.
       quarter.
DR-14  A tracker entry freed and reused between P1 and P3    serious   P3 links only behind a predecessor that is valid    +test=tracker, case (a)
       passes the "still valid" check, so a request links              and holds the same line.
       behind an entry of another line and waits on the
       wrong transfer.
DR-15  Waiting requests fill the tracker until the replay    serious   A replay reserves one entry beyond its own, and     +test=tracker, case (b)
       that they wait for cannot reserve two entries, and              only a new request reserves two.
       the slice hangs.
DR-16  A read on the other port overtakes an owner's         serious   An owner release holds a tracker entry until its    +test=ordering
       write-back and fetches stale data from memory.                  DONE, which the home side sends once the
                                                                       write-back is ordered at memory.
DR-17  A completion owed from before rst_n frees the entry   serious   None in the logic, because the 9-bit handle has no  +test=resets
       of a new transaction or counts in a new broadcast.              room for an epoch. The specification requires the
                                                                       home side to discard completions owed from before
                                                                       the reset.
=====  ====================================================  ========  ==================================================  ========================================

2. Points not shown
===================

Four further points were suspected but not shown, and each has been settled. A read
miss holds no tracker entry, so a later write miss's invalidates might pass the
reader's memory fill. The message model settles it with the core's rule of answering
such an invalidate only after the fill and then dropping the copy. The P1 path from
the tracker compare through the issue choice to the macro pins was estimated near
the period, and the compare is now kept off that path by a speculative macro read. A
TAP read that polled DONE with full-length scans would approach the 40,000-cycle
limit, and a short control and status register per slice now holds it to about 9,000
cycles. A duplicate acknowledgment on a reused broadcast slot is dropped and
counted, and a slot is reused only after its GRANT has left.

3. Not yet run
==============

None of the bench runs, models, placements and sign-off checks named above has
run yet. A row is closed when its run passes, and the run records in runs/
carry the figures.
