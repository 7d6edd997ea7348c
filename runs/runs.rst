=========
Run table
=========

Each row is one run that decided something, with its record beside this
file. Setup figures are taken at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 28 ps of setup uncertainty, hold figures at the fast corner. Before
the clock tree, clocks are ideal and hold is not yet repaired. Overflow is
that of a global route of the placed design, and a dash stands for a check
that the stage does not reach. A slack row is sign-off's slack check alone,
run on a routed layout.

===  =========  =========  ======  ========  =======  =========================  ===  ===============================
Run  Level      Stage      WNS ps  TNS ps    Hold ps  Overflow                   DRC  Area
===  =========  =========  ======  ========  =======  =========================  ===  ===============================
001  sf_slice   placement  +8.6    0         -5.5     18 gcell edges, 18 tracks  --   29,535 um2 core, 55.6%
002  sf_slice   synthesis  +17.7   0         --       --                         --   3,387 um2 cells, 26,032 cells
003  sf_slice   routed     +32.1   0         +1.0     19 gcell edges, 19 tracks  0    5,386 um2 cells, 37,996 cells
004  sf_slice   routed     +42.2   0         +3.8     31 gcell edges, 31 tracks  0    5,391 um2 cells, 36,971 cells
010  mekong_sf  placement  -382.7  -307,938  -4.9     1 gcell edge, 1 track      --   285,620 um2 die
011  mekong_sf  placement  -143.1  -7,961    -6.2     none                       --   7,203 um2 cells
012  mekong_sf  placement  +11.6   0         -6.2     none                       --   7,140 um2 cells, 49,626 cells
020  mekong_sf  tree       -317.7  -14,343   -37.9    --                         --   axi_clk trunk, 868 hold buffers
021  mekong_sf  tree       -279.5  -24,448   -50.3    --                         --   148 port registers in a band
022  mekong_sf  routed     -171.9  -10,430   -12.0    none, 34 edges full        0    8,473 um2 cells, 60,560 cells
023  mekong_sf  sign-off   -161.1  -22,080   -15.4    none, 131 edges full       0    8,708 um2 cells, 66,324 cells
030  sf_slice   routed     +42.8   0         +9.6     --                         0    4,665 um2 cells, 36,632 cells
030  mekong_sf  routed     -23.9   -221      -22.2    --                         0    8,275 um2 cells, 67,260 cells
031  sf_slice   routed     +37.1   0         +9.6     --                         0    4,891 um2 cells, 38,175 cells
031  mekong_sf  routed     -131.5  -16,360   +9.0     --                         0    8,118 um2 cells, 65,752 cells
032  sf_slice   sign-off   +28.0   0         +8.9     --                         0    4,753 um2 cells, 37,417 cells, PASS
032  mekong_sf  routed     +4.6    0         +7.6     --                         0    74,074 cells
033  mekong_sf  sign-off   -15.5   -207      -11.2    --                         0    8,759 um2 cells, 76,262 cells
033  mekong_sf  routed     +5.8    0         +2.9     --                         0    76,043 cells, IR 1.65%
034  sf_slice   sign-off   +28.0   0         +8.9     --                         0    4,753 um2 cells, PASS again
034  mekong_sf  sign-off   +5.8    0         +2.9     --                         0    8,676 um2 cells, 76,043 cells, PASS
035  mekong_sf  sign-off   +5.8    0         +3.1     --                         0    8,677 um2 cells, slice clock stages, PASS
036  sf_slice   sign-off   +28.0   0         +8.9     --                         0    4,753 um2 cells, make signoff from clean, PASS
036  mekong_sf  sign-off   +5.8    0         +3.1     --                         0    8,677 um2 cells, make signoff from clean, PASS
037  sf_slice   sign-off   +28.0   0         +8.9     --                         0    release 1.0, release bars, PASS
037  mekong_sf  sign-off   +5.8    0         +3.1     --                         0    release 1.0, release bars, PASS
038  sf_slice   drc        --      --        --       --                         0    release layout, 180 windows
038  mekong_sf  drc        --      --        --       --                         0    release layout, 2,134 windows
039  mekong_sf  routed     -54.8   -327      +9.2     --                         --   new RTL, two slice clock stages
039  mekong_sf  routed     -12.4   -41       +9.2     --                         --   slice stages bounded, none added
039  mekong_sf  routed     -3.1    -6        +9.2     --                         --   low threshold on short ends
039  sf_slice   sign-off   +23.3   0         +10.1    --                         0    new RTL, 4,734 um2 cells, PASS
039  mekong_sf  sign-off   +0.6    0         +9.2     --                         0    new RTL, 8,968 um2 cells, PASS
040  mekong_sf  slack      +12.0   0         +10.1    --                         --   three stages ahead of slices
040  mekong_sf  slack      +15.6   0         +10.0    --                         --   and upper taps' own registers
040  mekong_sf  slack      +16.5   0         +10.1    --                         --   and 25 ps kept by hold repair
040  sf_slice   sign-off   +23.3   0         +10.1    --                         0    layout of run 039, PASS
040  mekong_sf  sign-off   +16.5   0         +10.1    --                         0    8,599 um2 cells, flat timing met, PASS
040  mekong_sf  drc        --      --        --       --                         0    four draws, 1,398 windows
===  =========  =========  ======  ========  =======  =========================  ===  ===============================
