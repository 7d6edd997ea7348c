.. ----------------------------------------------------------------------------
.. 002-tracker-entries.rst  Trial synthesis that sets TRACKER_ENTRIES
.. ----------------------------------------------------------------------------

======================================
002 Tracker depth from trial synthesis
======================================

1. Run
======

The slice was synthesized with ``tools/synth.tcl`` at SS with RVT, LVT and SLVT
cells, registers kept and high effort, for six values of TRACKER_ENTRIES, on the
RTL of commit f7c8ba9 with the request input queue at 6 entries. Each run used 4
threads and took about 6 minutes. The counts below are the synthesized cells,
macros excluded, with the flops among them and the SLVT share.

=================  ======  =====  ==========  ====  ==============
TRACKER_ENTRIES    Cells   Flops  Area um2    SLVT  Worst slack ps
=================  ======  =====  ==========  ====  ==============
16                 22,487  4,830  3,063       3.2%  -12.5
20                 26,032  5,169  3,387       7.9%  +17.7
21                 25,004  5,248  3,417       4.4%  +11.8
22                 25,246  5,327  3,485       2.9%  -41.8
24                 28,053  5,485  3,649       7.3%  -11.0
32                 29,847  6,118  4,114       4.2%  +8.3
=================  ======  =====  ==========  ====  ==============

2. Diagnosis
============

Cell area grows steadily, by about 64 um2 and 80 flops per entry, but the cell
count moves by up to 2,800 between neighbouring depths, because the synthesis
repair reacts to the worst path of each run. The count is the figure the
specification names, so the depth was taken from it.

3. Decision
===========

TRACKER_ENTRIES is set to 20, whose 26,032 cells are nearest the planned 26,000
(32 entries gave 29,847). A slice then holds 20 concurrent owner transfers, 160 in
the block. The bench runs on RTL with 20 entries pass as before, except the BIST
run, whose check of the request port is open. The slice outline is to be derived
again from the 3,387 um2 of cell area.
