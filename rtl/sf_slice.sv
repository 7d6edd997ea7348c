// ----------------------------------------------------------------------------
// sf_slice.sv  Snoop filter slice partition
// ----------------------------------------------------------------------------

module sf_slice #(
  parameter int TRACKER_ENTRIES = sf_pkg::TRACKER_ENTRIES
)(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          trst_n,
  input  logic [2:0]    slice_id,
  input  logic          test_mode,
  input  logic          scan_en,
  // Read only by the chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,
  input  logic [575:0]  lane_in,
  output logic [575:0]  lane_out,
  input  logic          req_valid,
  input  logic          req_port,
  input  logic [63:0]   req_data,
  output logic          req_credit,
  output logic          dec0_valid,
  output logic          dec1_valid,
  output logic [71:0]   dec0_data,
  output logic [71:0]   dec1_data,
  input  logic          dec0_credit,
  input  logic          dec1_credit,
  output logic          bc_valid,
  output logic [66:0]   bc_data,
  input  logic          bc_credit,
  input  logic          cmp_valid,
  input  logic [5:0]    cmp_entry,
  output logic          ready,
  output logic          bist_active,
  output logic [7:0]    evt,
  output logic [8:0]    err_set,
  output logic [2:0]    err_way,
  input  logic          ijtag_sel,
  input  logic          ijtag_reset,
  input  logic          ijtag_capture,
  input  logic          ijtag_shift,
  input  logic          ijtag_update,
  input  logic          ijtag_lock,
  input  logic          ijtag_si,
  output logic          ijtag_so
);

  import sf_pkg::*;

  localparam int INDEX_W = $clog2(TRACKER_ENTRIES);

  if (TRACKER_ENTRIES < 16 || TRACKER_ENTRIES > 48) begin : g_entries_range
    $fatal(1, "TRACKER_ENTRIES must lie between 16 and 48");
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  sf_lane_stage u_lane (
    .clk      (clk),
    .lane_in  (lane_in),
    .lane_out (lane_out)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                          p0_valid;
  logic                          p0_port;
  logic [REQ_W-1:0]              p0_data;
  logic                          p0_cmp_valid;
  logic [ENTRY_W-1:0]            p0_cmp_entry;
  logic [1:0]                    p0_dec_credit;
  logic                          p0_bc_credit;
  logic                          next_req_credit;
  logic [1:0]                    next_dec_valid;
  logic [1:0][DEC_W-1:0]         next_dec_data;
  logic                          next_bc_valid;
  logic [BC_W-1:0]               next_bc_data;
  logic [EVT_W-1:0]              next_evt;
  logic [SET_W-1:0]              next_err_set;
  logic [WAY_W-1:0]              next_err_way;

  logic                          mbist_hold;
  logic                          mbist_ready;
  logic                          mbist_active;

  sf_slice_io u_io (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_port         (req_port),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .dec0_valid       (dec0_valid),
    .dec0_data        (dec0_data),
    .dec0_credit      (dec0_credit),
    .dec1_valid       (dec1_valid),
    .dec1_data        (dec1_data),
    .dec1_credit      (dec1_credit),
    .bc_valid         (bc_valid),
    .bc_data          (bc_data),
    .bc_credit        (bc_credit),
    .cmp_valid        (cmp_valid),
    .cmp_entry        (cmp_entry),
    .ready            (ready),
    .bist_active      (bist_active),
    .evt              (evt),
    .err_set          (err_set),
    .err_way          (err_way),
    .p0_valid         (p0_valid),
    .p0_port          (p0_port),
    .p0_data          (p0_data),
    .p0_cmp_valid     (p0_cmp_valid),
    .p0_cmp_entry     (p0_cmp_entry),
    .p0_dec_credit    (p0_dec_credit),
    .p0_bc_credit     (p0_bc_credit),
    .next_req_credit  (next_req_credit),
    .next_dec_valid   (next_dec_valid),
    .next_dec_data    (next_dec_data),
    .next_bc_valid    (next_bc_valid),
    .next_bc_data     (next_bc_data),
    .next_ready       (mbist_ready & ~mbist_hold),
    .next_bist_active (mbist_active),
    .next_evt         (next_evt),
    .next_err_set     (next_err_set),
    .next_err_way     (next_err_way)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic                          idle;
  logic [1:0]                    fn_ce;
  logic [1:0]                    fn_we;
  logic [1:0][7:0]               fn_addr;
  logic [1:0][1:0]               fn_wsel;
  logic [1:0][WORD_W-1:0]        fn_wdata;
  logic [1:0][BANK_W-1:0]        rd_data;

  logic [LINE_W-1:0]             compare_line;
  logic                          match_found;
  logic                          match_alive;
  logic [INDEX_W-1:0]            match_index;
  logic                          replay_valid;
  logic [INDEX_W-1:0]            replay_entry;
  logic [LINE_W-1:0]             replay_line;
  logic [CORE_W-1:0]             replay_core;
  logic [1:0]                    replay_op;
  logic [TXN_W-1:0]              replay_txn;
  logic                          replay_port;
  logic                          replay_issue;
  logic                          freed;
  logic [INDEX_W-1:0]            freed_index;
  logic                          freed_in_set;
  logic                          done_error;
  logic [SET_W-1:0]              p2_set;
  logic                          p2_replay;
  logic [INDEX_W-1:0]            p2_entry;
  logic [WAYS-1:0]               busy;
  logic                          freed_in_p2_set;
  logic [SET_W-1:0]              p3_set;
  logic [INDEX_W-1:0]            p3_entry;
  logic                          p3_valid;
  logic [WAYS-1:0]               p3_busy;
  logic [INDEX_W-1:0]            spare_low;
  logic [INDEX_W-1:0]            spare_high;
  logic                          own_alloc;
  logic                          own_update;
  logic [2:0]                    own_state;
  logic                          own_way_valid;
  logic [WAY_W-1:0]              own_way;
  logic [LINE_W-1:0]             own_line;
  logic [CORE_W-1:0]             own_core;
  logic [1:0]                    own_op;
  logic [TXN_W-1:0]              own_txn;
  logic                          own_port;
  logic                          link;
  logic [INDEX_W-1:0]            link_index;
  logic                          victim_alloc;
  logic [LINE_W-1:0]             victim_line;
  logic                          set_wake;
  logic                          broadcast_free;
  logic                          tracker_empty;

  logic                          wm_load;
  logic                          wm_fix;
  logic [BANK_W-1:0]             wm_read_data;
  logic [TAG_W-1:0]              wm_tag;
  logic [WAY_W-1:0]              victim_pointer;
  logic [WAYS-1:0][WAY_DATA_W-1:0] way_data;
  logic [WAYS-1:0][CHECK_W-1:0]  way_check;
  logic [WAYS-1:0]               way_correctable;
  logic [WAYS-1:0]               way_uncorrectable;
  logic [WAYS-1:0]               way_fixed;
  logic [CORE_W-1:0]             requester;
  logic                          hit;
  logic [WAYS-1:0]               hit_select;
  logic [CORE_W-1:0]             hit_owner;
  logic                          owner_is_requester;
  logic                          free_found;
  logic [WAYS-1:0]               free_select;
  logic                          idle_found;
  logic [WAYS-1:0]               idle_select;
  logic [TAG_W-1:0]              idle_tag;
  logic [CORE_W-1:0]             idle_owner;

  sf_slice_pipe #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .p0_valid          (p0_valid),
    .p0_port           (p0_port),
    .p0_data           (p0_data),
    .p0_dec_credit     (p0_dec_credit),
    .p0_bc_credit      (p0_bc_credit),
    .next_req_credit   (next_req_credit),
    .next_dec_valid    (next_dec_valid),
    .next_dec_data     (next_dec_data),
    .next_bc_valid     (next_bc_valid),
    .next_bc_data      (next_bc_data),
    .next_evt          (next_evt),
    .next_err_set      (next_err_set),
    .next_err_way      (next_err_way),
    .hold              (mbist_hold),
    .macros_ready      (mbist_ready),
    .idle              (idle),
    .fn_ce             (fn_ce),
    .fn_we             (fn_we),
    .fn_addr           (fn_addr),
    .fn_wsel           (fn_wsel),
    .fn_wdata          (fn_wdata),
    .rd_data           (rd_data),
    .compare_line      (compare_line),
    .match_found       (match_found),
    .match_alive       (match_alive),
    .match_index       (match_index),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_line       (replay_line),
    .replay_core       (replay_core),
    .replay_op         (replay_op),
    .replay_txn        (replay_txn),
    .replay_port       (replay_port),
    .replay_issue      (replay_issue),
    .freed             (freed),
    .freed_index       (freed_index),
    .freed_in_set      (freed_in_set),
    .done_error        (done_error),
    .p2_set            (p2_set),
    .p2_replay         (p2_replay),
    .p2_entry          (p2_entry),
    .busy              (busy),
    .freed_in_p2_set   (freed_in_p2_set),
    .p3_set            (p3_set),
    .p3_entry          (p3_entry),
    .p3_valid          (p3_valid),
    .spare_low         (spare_low),
    .spare_high        (spare_high),
    .own_alloc         (own_alloc),
    .own_update        (own_update),
    .own_state         (own_state),
    .own_way_valid     (own_way_valid),
    .own_way           (own_way),
    .own_line          (own_line),
    .own_core          (own_core),
    .own_op            (own_op),
    .own_txn           (own_txn),
    .own_port          (own_port),
    .link              (link),
    .link_index        (link_index),
    .victim_alloc      (victim_alloc),
    .victim_line       (victim_line),
    .set_wake          (set_wake),
    .broadcast_free    (broadcast_free),
    .tracker_empty     (tracker_empty),
    .wm_load           (wm_load),
    .wm_fix            (wm_fix),
    .wm_read_data      (wm_read_data),
    .wm_tag            (wm_tag),
    .victim_pointer    (victim_pointer),
    .p3_busy           (p3_busy),
    .way_data          (way_data),
    .way_check         (way_check),
    .way_correctable   (way_correctable),
    .way_uncorrectable (way_uncorrectable),
    .way_fixed         (way_fixed),
    .requester          (requester),
    .hit                (hit),
    .hit_select         (hit_select),
    .hit_owner          (hit_owner),
    .owner_is_requester (owner_is_requester),
    .free_found         (free_found),
    .free_select        (free_select),
    .idle_found         (idle_found),
    .idle_select        (idle_select),
    .idle_tag           (idle_tag),
    .idle_owner         (idle_owner)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  sf_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare_line  (compare_line),
    .match_found   (match_found),
    .match_alive   (match_alive),
    .match_index   (match_index),
    .replay_valid  (replay_valid),
    .replay_entry  (replay_entry),
    .replay_line   (replay_line),
    .replay_core   (replay_core),
    .replay_op     (replay_op),
    .replay_txn    (replay_txn),
    .replay_port   (replay_port),
    .replay_issue  (replay_issue),
    .done_valid    (p0_cmp_valid),
    .done_entry    (p0_cmp_entry),
    .freed         (freed),
    .freed_index   (freed_index),
    .freed_in_set  (freed_in_set),
    .done_error    (done_error),
    .p2_set          (p2_set),
    .p2_replay       (p2_replay),
    .p2_entry        (p2_entry),
    .busy            (busy),
    .freed_in_p2_set (freed_in_p2_set),
    .p3_set          (p3_set),
    .p3_entry        (p3_entry),
    .p3_valid        (p3_valid),
    .spare_low     (spare_low),
    .spare_high    (spare_high),
    .own_alloc     (own_alloc),
    .own_update    (own_update),
    .own_state     (own_state),
    .own_way_valid (own_way_valid),
    .own_way       (own_way),
    .own_line      (own_line),
    .own_core      (own_core),
    .own_op        (own_op),
    .own_txn       (own_txn),
    .own_port      (own_port),
    .link          (link),
    .link_index    (link_index),
    .victim_alloc  (victim_alloc),
    .victim_line   (victim_line),
    .set_wake       (set_wake),
    .broadcast_free (broadcast_free),
    .empty         (tracker_empty)
  );

  // ==========================================================================
  // Way compare
  // ==========================================================================

  sf_way_match u_way_match (
    .clk               (clk),
    .load              (wm_load),
    .fix               (wm_fix),
    .read_data         (wm_read_data),
    .tag               (wm_tag),
    .way_data          (way_data),
    .way_check         (way_check),
    .way_correctable   (way_correctable),
    .way_uncorrectable (way_uncorrectable),
    .way_fixed         (way_fixed),
    .busy              (p3_busy),
    .victim_pointer     (victim_pointer),
    .requester          (requester),
    .hit                (hit),
    .hit_select         (hit_select),
    .hit_owner          (hit_owner),
    .owner_is_requester (owner_is_requester),
    .free_found         (free_found),
    .free_select        (free_select),
    .idle_found         (idle_found),
    .idle_select        (idle_select),
    .idle_tag           (idle_tag),
    .idle_owner         (idle_owner)
  );

  // ==========================================================================
  // Tag array and memory BIST
  // ==========================================================================

  logic                          start_tck;
  logic                          bist_done;
  logic [7:0]                    bist_pass;
  logic [63:0]                   bist_fail_addr;
  logic                          bist_sel;
  logic                          bist_ce;
  logic                          bist_we;
  logic [7:0]                    bist_addr;
  logic                          bist_wbit;
  logic                          bist_cmp;
  logic                          bist_exp;
  logic [7:0]                    bist_fail;

  sf_tag_array u_tag_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fn_ce     (fn_ce),
    .fn_we     (fn_we),
    .fn_addr   (fn_addr),
    .fn_wsel   (fn_wsel),
    .fn_wdata  (fn_wdata),
    .rd_data   (rd_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bist_fail)
  );

  sf_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start_tck (start_tck),
    .idle      (idle),
    .hold      (mbist_hold),
    .ready     (mbist_ready),
    .active    (mbist_active),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail_addr (bist_fail_addr),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bist_fail)
  );

  sf_ijtag_seg u_ijtag (
    .tck           (tck),
    .trst_n        (trst_n),
    .ijtag_sel     (ijtag_sel),
    .ijtag_reset   (ijtag_reset),
    .ijtag_capture (ijtag_capture),
    .ijtag_shift   (ijtag_shift),
    .ijtag_update  (ijtag_update),
    .ijtag_lock    (ijtag_lock),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (ijtag_so),
    .start_tck     (start_tck),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail_addr     (bist_fail_addr)
  );

endmodule
