# ----------------------------------------------------------------------------
# mekong_sf.pdl  Start and read procedures of the slice BISTs
# ----------------------------------------------------------------------------

iPDLLevel 1 -version STD_1687_2014

# ============================================================================
# One slice
# ============================================================================

iProcsForModule sf_ijtag_seg

iProc start {} {
  iWrite START 1'b1
  iApply
}

# DONE and PASS are captured and START is cleared in one scan. A DONE of 0
# after the wait of bist_wait means that the run overran its bound, which
# counts as a failure.
iProc check {} {
  iRead  DONE  1'b1
  iRead  PASS  8'hFF
  iWrite START 1'b0
  iApply
}

# FAIL holds 0 for every macro that passed, so a miscompare gives the first
# failing word address of each failing macro.
iProc read_fail {} {
  iRead FAIL_ADDR0 8'h00
  iRead FAIL_ADDR1 8'h00
  iRead FAIL_ADDR2 8'h00
  iRead FAIL_ADDR3 8'h00
  iRead FAIL_ADDR4 8'h00
  iRead FAIL_ADDR5 8'h00
  iRead FAIL_ADDR6 8'h00
  iRead FAIL_ADDR7 8'h00
  iApply
}

# ============================================================================
# All slices
# ============================================================================

iProcsForModule mekong_sf

# lc_test_disable stands for the lifecycle controller, which must hold it
# low. While it is high MBIST_ACCESS decodes as BYPASS.
iProc bist_start {} {
  iWrite lc_test_disable 1'b0
  iMerge -begin
  foreach slice {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7} {
    iCall $slice.u_ijtag.start
  }
  iMerge -end
}

# 4,000 cycles of clk bound a run on an idle slice, and DONE then needs two
# tck edges through its synchronizer.
iProc bist_wait {} {
  iRunLoop 4000 -sck clk
  iRunLoop 3 -tck
}

iProc bist_check {} {
  iMerge -begin
  foreach slice {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7} {
    iCall $slice.u_ijtag.check
  }
  iMerge -end
}

iProc bist_read_fail {} {
  iMerge -begin
  foreach slice {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7} {
    iCall $slice.u_ijtag.read_fail
  }
  iMerge -end
}

# Polls DONE of every slice every interval cycles of clk and returns the
# number of slices still running after the last try, 0 once all are done.
# A slice waits for its tracker and write queue to drain before it starts,
# so a run on a busy slice can take longer than bist_wait allows.
iProc bist_poll {{tries 10} {interval 1000}} {
  set running 8
  for {set try 0} {$try < $tries && $running > 0} {incr try} {
    iRunLoop $interval -sck clk
    foreach slice {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7} {
      iRead $slice.u_ijtag.DONE 1'bx
    }
    iApply
    set running 0
    foreach slice {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7} {
      if {[string index [iGetReadData $slice.u_ijtag.DONE -bin] end] ne "1"} {
        incr running
      }
    }
  }
  return $running
}

iProc bist_run {} {
  iReset
  iCall bist_start
  iCall bist_wait
  iCall bist_check
}
