.. ----------------------------------------------------------------------------
.. 037-release.rst  Release 1.0: sign-off of both levels with the release bars
.. ----------------------------------------------------------------------------

==============================================================
037 Release 1.0: sign-off of both levels with the release bars
==============================================================

1. Cause
========

Release 1.0 is cut from commit b2814ac. Its limits carry the outline goals of
both levels (``die_area_um2``, commit 3c2f5ab), and its Makefile passes ``SIGNOFF_FLAGS`` to the whole sign-off
runs, so that ``make signoff`` can run them with the release bars, under
which nothing may be open.

2. Release run
==============

A clone of commit b2814ac with an empty ``build/`` ran ``make signoff
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release``. Both levels reached GDS in about
ten minutes; the slice's sign-off took 37 minutes and the top's 148, and
``make checks`` followed. The whole target took 218 minutes and exited 0.

The slice::

  PASS  size         2 of 2 items passed, 55 s
          note: the design has 24307 of the 52000 cells planned
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its goal item reads ``die_area_um2`` 29923 (at most 29950), its size item
24,307 cells (at most 78,000; 52,000 planned), and its mutant draw 29 of 30
and 20 of 20, with survivor 13 (``u_ijtag.u_done_sync.stage1`` is never
reset). The top::

  PASS  drc          3 of 3 items passed, 7910 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 761333 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mekong_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its goal items read ``die_area_um2`` 2.8912e+05 (at most 2.892e+05), that is
308.232 x 937.980 um = 289,115 um2, with the four bench goals met (0.939
lookups a cycle, 10 cycles a decision, 2,721 and 9,200 BIST cycles; the
2,721 was a lower bound of the run, which run 039 measures as 3,063 to the
capture that first read DONE). Its size
item reads 40,387 cells (at most 45,000; 30,000 planned), and its mutant draw
30 of 30 and 20 of 20. The slack is +5.8 ps of setup and +3.1 ps of hold, as
recorded. Both record checks found every figure equal to
``runs/signoff.csv``, so the layouts' figures are those of run 035.

The project's checks gave the figures of runs 035 and 036 (flat hold
+4.4 ps at FF, IR scaled to 2.394%, BIST through the TAP in 9,157 cycles)::

  10 passed, 0 failed

3. Hand-off
===========

``make handoff`` in the same checkout gathered the hand-off from that build.
Its manifest, ``build/handoff/MANIFEST.txt``, lists each file, its size in
bytes and its source in the build::

  File                                        Bytes  Source
  sf_slice/sf_slice.gds                    60560110  build/flow/sf_slice/results/asap7/sf_slice/base/6_final.gds
  sf_slice/sf_slice.v                       3961965  build/flow/sf_slice/results/asap7/sf_slice/base/6_final.v
  sf_slice/sf_slice_scan_chains.txt          335677  build/flow/sf_slice/scan_chains.json
  mekong_sf/mekong_sf.gds                 161576994  build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.gds
  mekong_sf/mekong_sf.v                     8116382  build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.v
  mekong_sf/mekong_sf_scan_chains.txt        658681  build/flow/mekong_sf/scan_chains.json
  sf_slice/sf_slice_slow.spef              68364119  build/signoff/sf_slice/parasitics/SS.spef
  sf_slice/sf_slice_fast.spef              68364119  build/signoff/sf_slice/parasitics/FF.spef
  mekong_sf/mekong_sf_slow.spef           114705253  build/signoff/mekong_sf/parasitics/SS.spef
  mekong_sf/mekong_sf_fast.spef           114705253  build/signoff/mekong_sf/parasitics/FF.spef
  sf_slice/sf_slice_func.sdc                   8492  constraints/sf_slice/func.sdc
  sf_slice/sf_slice_shift.sdc                  8518  constraints/sf_slice/shift.sdc
  sf_slice/sf_slice_capture.sdc                8558  constraints/sf_slice/capture.sdc
  sf_slice/sf_slice_bist.sdc                   8575  constraints/sf_slice/bist.sdc
  mekong_sf/mekong_sf_func.sdc                 9841  constraints/mekong_sf/func.sdc
  mekong_sf/mekong_sf_shift.sdc                9163  constraints/mekong_sf/shift.sdc
  mekong_sf/mekong_sf_capture.sdc              9948  constraints/mekong_sf/capture.sdc
  mekong_sf/mekong_sf_bist.sdc                 9933  constraints/mekong_sf/bist.sdc
  sf_slice/sf_slice.lef                      236140  build/views/sf_slice/sf_slice.lef
  sf_slice/sf_slice_slow.lib                3806721  build/views/sf_slice/sf_slice_slow.lib
  sf_slice/sf_slice_fast.lib                3918270  build/views/sf_slice/sf_slice_fast.lib
  mekong_sf/mekong_sf.lef                    471544  build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.odb
  mekong_sf/mekong_sf_slow.lib              6925115  build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.odb
  mekong_sf/mekong_sf_fast.lib              7047007  build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.odb
  mekong_sf/mekong_sf.icl                     11995  handoff/mekong_sf.icl
  mekong_sf/mekong_sf.pdl                      3070  handoff/mekong_sf.pdl
  mekong_sf/tap_instructions.rst               3218  handoff/tap_instructions.rst

4. Figures for the record
=========================

``make timing-figures`` (commit bbb5f62, 3 threads) on the release build
gave the clk and axi_clk slack each way and the hold padding at the top,
timed flat with both levels' extracted parasitics, in ps::

  SS clk     -> axi_clk  setup    40.5  hold   113.0
  SS axi_clk -> clk      setup    53.7  hold   195.9
  FF clk     -> axi_clk  setup   221.4  hold    48.8
  FF axi_clk -> clk      setup   436.3  hold    74.8
  SS mean arrival at the top's registers: axi_clk 11.5 ps ahead of clk
  FF mean arrival at the top's registers: axi_clk 13.0 ps ahead of clk

The top's level holds 8,278 hold buffers and the slices 28,144. 2,912 of the
arbiters' 5,240 register data pins are reached from a slice. Their hold
slack, after the 8 ps uncertainty:

==============  =========  ==========
hold slack ps   SS         FF
==============  =========  ==========
0 to 40         0          0
40 to 80        0          50
80 to 160       0          2,291
160 and more    2,912      571
worst, median   161.7,     65.9,
                303.6      128.6
==============  =========  ==========

4,120 distinct hold buffers lie on those paths' worst FF paths (4,005 at SS).
The same figures came from the build of run 035.

5. DRC windows
==============

A second draw of DRC windows (``signoff run signoff/mekong_sf.toml --only drc
--seed 2 -j 4``, its own output folder) passed on the release layout, beside
the release run::

  PASS  drc          3 of 3 items passed, 10349 s
          note: the deck ran on 583 of the die's 2914 windows; --seed draws others
          note: 774588 markers lie in 16 rules that stock blocks break too, and are not judged

``make drc-windows`` (commit bbb5f62) placed each window file of the
release run's draw and of this draw by its vias (each file had at least 61%
of its vias in one window) and counted the distinct windows::

  RESULT drc-windows judged 909 of 2914 (31.2%), not judged 2005; grid 31 x 94 of 9.943 x 9.979 um

The release draw gave 583 windows and the seed-2 draw 326 more. The
seed-3 draw of run 036 passed on the same layout, but its folder was not
kept, so its windows were not counted here.

6. Not checked
==============

2,005 of the top's 2,914 DRC windows were not judged by the draws counted
above; further seeds were not run, since a draw takes about 90 minutes at 10
jobs. The slice's survivor 13 remains a survivor in sign-off's terms. The
hold padding at the top was measured and not changed (README, open list).
The clk and axi_clk figures come from the project's flat timing, which read
the block's worst hold 1.3 ps and worst setup 8.3 ps better than sign-off
does on this layout.
