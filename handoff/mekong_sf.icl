// ----------------------------------------------------------------------------
// mekong_sf.icl  IEEE 1687 network of the slice memory BISTs
// ----------------------------------------------------------------------------

// ============================================================================
// BIST engine of one slice
// ============================================================================

// March C- on the eight macros of the slice, on clk. START arrives from tck
// through a two-flop synchronizer, and PASS and FAIL hold still while DONE is
// set.
Module sf_mbist {
  ClockPort    clk;
  DataInPort   start_tck;
  DataOutPort  done;
  DataOutPort  pass[7:0];
  DataOutPort  fail_addr[63:0];
}

// ============================================================================
// Segment of one slice
// ============================================================================

// From ijtag_si to ijtag_so: FAIL, SIB2, CSR, SIB1. DONE is captured through
// a two-flop synchronizer on tck. While ijtag_lock is high the update stage
// of START is held at 0.
Module sf_ijtag_seg {
  ScanInPort    ijtag_si;
  ScanOutPort   ijtag_so { Source SIB1; }
  SelectPort    ijtag_sel;
  CaptureEnPort ijtag_capture;
  ShiftEnPort   ijtag_shift;
  UpdateEnPort  ijtag_update;
  ResetPort     ijtag_reset;
  TCKPort       tck;
  ScanInterface ijtag {
    Port ijtag_si;
    Port ijtag_so;
    Port ijtag_sel;
    Port ijtag_capture;
    Port ijtag_shift;
    Port ijtag_update;
    Port ijtag_reset;
    Port tck;
  }

  ResetPort     trst_n { ActivePolarity 0; }
  DataInPort    ijtag_lock;

  DataOutPort   start_tck { Source CSR[0]; }
  DataInPort    done;
  DataInPort    pass[7:0];
  DataInPort    fail_addr[63:0];

  // First failing addresses, no update stage
  ScanRegister FAIL[63:0] {
    ScanInSource  ijtag_si;
    CaptureSource fail_addr[63:0];
  }

  // SIB2 inserts FAIL
  ScanMux SIB2_MUX SelectedBy SIB2 {
    1'b0 : ijtag_si;
    1'b1 : FAIL[0];
  }
  ScanRegister SIB2 {
    ScanInSource  SIB2_MUX;
    CaptureSource SIB2;
    ResetValue    1'b0;
  }

  // Control and status, update stage on bit 0 only
  ScanRegister CSR[9:0] {
    ScanInSource  SIB2;
    CaptureSource pass[7:0], done, CSR[0];
    ResetValue    10'b0000000000;
  }

  // SIB1 inserts CSR, SIB2 and what SIB2 holds
  ScanMux SIB1_MUX SelectedBy SIB1 {
    1'b0 : ijtag_si;
    1'b1 : CSR[0];
  }
  ScanRegister SIB1 {
    ScanInSource  SIB1_MUX;
    CaptureSource SIB1;
    ResetValue    1'b0;
  }

  // Fields
  Alias START           = CSR[0];
  Alias DONE            = CSR[1];
  Alias PASS[7:0]       = CSR[9:2];
  Alias FAIL_ADDR0[7:0] = FAIL[7:0];
  Alias FAIL_ADDR1[7:0] = FAIL[15:8];
  Alias FAIL_ADDR2[7:0] = FAIL[23:16];
  Alias FAIL_ADDR3[7:0] = FAIL[31:24];
  Alias FAIL_ADDR4[7:0] = FAIL[39:32];
  Alias FAIL_ADDR5[7:0] = FAIL[47:40];
  Alias FAIL_ADDR6[7:0] = FAIL[55:48];
  Alias FAIL_ADDR7[7:0] = FAIL[63:56];
}

// ============================================================================
// Slice partition
// ============================================================================

Module sf_slice {
  ScanInPort    ijtag_si;
  ScanOutPort   ijtag_so { Source u_ijtag.ijtag_so; }
  SelectPort    ijtag_sel;
  CaptureEnPort ijtag_capture;
  ShiftEnPort   ijtag_shift;
  UpdateEnPort  ijtag_update;
  ResetPort     ijtag_reset;
  TCKPort       tck;
  ScanInterface ijtag {
    Port ijtag_si;
    Port ijtag_so;
    Port ijtag_sel;
    Port ijtag_capture;
    Port ijtag_shift;
    Port ijtag_update;
    Port ijtag_reset;
    Port tck;
  }

  ResetPort     trst_n { ActivePolarity 0; }
  DataInPort    ijtag_lock;
  ClockPort     clk;

  Instance u_ijtag Of sf_ijtag_seg {
    InputPort ijtag_si      = ijtag_si;
    InputPort ijtag_sel     = ijtag_sel;
    InputPort ijtag_capture = ijtag_capture;
    InputPort ijtag_shift   = ijtag_shift;
    InputPort ijtag_update  = ijtag_update;
    InputPort ijtag_reset   = ijtag_reset;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort ijtag_lock    = ijtag_lock;
    InputPort done          = u_mbist.done;
    InputPort pass          = u_mbist.pass[7:0];
    InputPort fail_addr     = u_mbist.fail_addr[63:0];
  }

  Instance u_mbist Of sf_mbist {
    InputPort clk       = clk;
    InputPort start_tck = u_ijtag.start_tck;
  }
}

// ============================================================================
// TAP controller
// ============================================================================

Module sf_tap_fsm {
  TCKPort          tck;
  TMSPort          tap_tms;
  TRSTPort         trst_n;
  ToIRSelectPort   ir_select;
  ToResetPort      reset;
  ToCaptureEnPort  capture;
  ToShiftEnPort    shift;
  ToUpdateEnPort   update;
}

// lc_test_disable stands for the output of the two-flop synchronizer that
// trst_n sets to 1, so MBIST_ACCESS reaches the network only once a low
// input has passed two tck edges.
Module sf_tap {
  TCKPort       tck;
  TMSPort       tap_tms;
  TRSTPort      trst_n;
  ScanInPort    tap_tdi;
  ScanOutPort   tap_tdo { Source IR_MUX; }
  ScanInterface tap {
    Port tap_tdi;
    Port tap_tdo;
    Port tap_tms;
  }

  DataInPort    lc_test_disable;

  // Host port of the segment chain
  ScanOutPort      ijtag_si { Source tap_tdi; }
  ScanInPort       ijtag_so;
  ToSelectPort     ijtag_sel     { Source MBIST_SELECTED; }
  ToCaptureEnPort  ijtag_capture { Source fsm.capture; }
  ToShiftEnPort    ijtag_shift   { Source fsm.shift; }
  ToUpdateEnPort   ijtag_update  { Source fsm.update; }
  ToResetPort      ijtag_reset   { Source fsm.reset; }
  DataOutPort      ijtag_lock    { Source lc_test_disable; }
  ScanInterface ijtag_host {
    Port ijtag_si;
    Port ijtag_so;
    Port ijtag_sel;
    Port ijtag_capture;
    Port ijtag_shift;
    Port ijtag_update;
    Port ijtag_reset;
  }

  Instance fsm Of sf_tap_fsm {
    InputPort tck     = tck;
    InputPort tap_tms = tap_tms;
    InputPort trst_n  = trst_n;
  }

  // Instruction register, IDCODE after Test-Logic-Reset
  ScanRegister IR[5:0] {
    ScanInSource  tap_tdi;
    CaptureSource 6'b000001;
    ResetValue    6'b000001;
  }

  // Data registers
  ScanRegister IDCODE[31:0] {
    ScanInSource  tap_tdi;
    CaptureSource 32'h15F01001;
  }
  ScanRegister BYPASS {
    ScanInSource  tap_tdi;
    CaptureSource 1'b0;
  }

  // Instruction decode
  LogicSignal MBIST_SELECTED { (IR == 6'b101000) & (lc_test_disable == 1'b0); }
  LogicSignal IDCODE_SELECTED { IR == 6'b000001; }

  // Every other code, and MBIST_ACCESS while disabled, selects BYPASS.
  ScanMux DR_MUX SelectedBy MBIST_SELECTED, IDCODE_SELECTED {
    2'b10 : ijtag_so;
    2'b01 : IDCODE[0];
    2'b00 : BYPASS;
  }
  ScanMux IR_MUX SelectedBy fsm.ir_select {
    1'b0 : DR_MUX;
    1'b1 : IR[0];
  }
}

// ============================================================================
// Top level
// ============================================================================

// Slice k is g_slice[k].u_slice in the netlist. Slice 0 is next to tap_tdi
// and slice 7 next to tap_tdo.
Module mekong_sf {
  TCKPort       tck;
  TMSPort       tap_tms;
  TRSTPort      trst_n;
  ScanInPort    tap_tdi;
  ScanOutPort   tap_tdo { Source u_tap.tap_tdo; }
  ScanInterface tap {
    Port tap_tdi;
    Port tap_tdo;
    Port tap_tms;
  }

  DataInPort    lc_test_disable;
  ClockPort     clk;

  Instance u_tap Of sf_tap {
    InputPort tck             = tck;
    InputPort tap_tms         = tap_tms;
    InputPort trst_n          = trst_n;
    InputPort tap_tdi         = tap_tdi;
    InputPort lc_test_disable = lc_test_disable;
    InputPort ijtag_so        = slice7.ijtag_so;
  }

  Instance slice0 Of sf_slice {
    Attribute netlist_instance = "g_slice[0].u_slice";
    InputPort ijtag_si      = u_tap.ijtag_si;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice1 Of sf_slice {
    Attribute netlist_instance = "g_slice[1].u_slice";
    InputPort ijtag_si      = slice0.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice2 Of sf_slice {
    Attribute netlist_instance = "g_slice[2].u_slice";
    InputPort ijtag_si      = slice1.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice3 Of sf_slice {
    Attribute netlist_instance = "g_slice[3].u_slice";
    InputPort ijtag_si      = slice2.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice4 Of sf_slice {
    Attribute netlist_instance = "g_slice[4].u_slice";
    InputPort ijtag_si      = slice3.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice5 Of sf_slice {
    Attribute netlist_instance = "g_slice[5].u_slice";
    InputPort ijtag_si      = slice4.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice6 Of sf_slice {
    Attribute netlist_instance = "g_slice[6].u_slice";
    InputPort ijtag_si      = slice5.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }

  Instance slice7 Of sf_slice {
    Attribute netlist_instance = "g_slice[7].u_slice";
    InputPort ijtag_si      = slice6.ijtag_so;
    InputPort ijtag_sel     = u_tap.ijtag_sel;
    InputPort ijtag_capture = u_tap.ijtag_capture;
    InputPort ijtag_shift   = u_tap.ijtag_shift;
    InputPort ijtag_update  = u_tap.ijtag_update;
    InputPort ijtag_reset   = u_tap.ijtag_reset;
    InputPort ijtag_lock    = u_tap.ijtag_lock;
    InputPort tck           = tck;
    InputPort trst_n        = trst_n;
    InputPort clk           = clk;
  }
}
