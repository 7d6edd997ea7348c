// ----------------------------------------------------------------------------
// sf_way_match.sv  Way compare, ECC check and victim choice
// ----------------------------------------------------------------------------

module sf_way_match
  import sf_pkg::*;
(
  input  logic                                clk,

  // P2 capture
  input  logic                                load,
  input  logic                                fix,
  // Bits 63:51 of every half word are spare and always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_W-1:0]                   read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]                    tag,

  // P3 way state
  output logic [WAYS-1:0][WAY_DATA_W-1:0]     way_data,
  output logic [WAYS-1:0][CHECK_W-1:0]        way_check,
  output logic [WAYS-1:0]                     way_correctable,
  output logic [WAYS-1:0]                     way_uncorrectable,
  output logic [WAYS-1:0]                     way_fixed,

  // P3 lookup result
  input  logic [WAYS-1:0]                     busy,
  input  logic [WAY_W-1:0]                    victim_pointer,
  input  logic [CORE_W-1:0]                   requester,
  output logic                                hit,
  output logic [WAYS-1:0]                     hit_select,
  output logic [CORE_W-1:0]                   hit_owner,
  output logic                                owner_is_requester,
  output logic                                free_found,
  output logic [WAYS-1:0]                     free_select,
  output logic                                idle_found,
  output logic [WAYS-1:0]                     idle_select,
  output logic [TAG_W-1:0]                    idle_tag,
  output logic [CORE_W-1:0]                   idle_owner
);

  // ==========================================================================
  // P2: compare and syndrome
  // ==========================================================================

  logic [WAYS-1:0][WAY_DATA_W-1:0] read_way;
  logic [WAYS-1:0][CHECK_W-1:0]    read_check;
  logic [WAYS-1:0][WAY_DATA_W-1:0] fixed_data;
  logic [WAYS-1:0][CHECK_W-1:0]    fixed_check;
  logic [WAYS-1:0][WAY_DATA_W-1:0] compare_data;
  logic [WAYS-1:0][CHECK_W-1:0]    syndrome_next;
  logic [WAYS-1:0]                 odd_next;
  logic [WAYS-1:0]                 even_next;
  logic [WAYS-1:0]                 column_found;
  logic [WAYS-1:0]                 match_next;
  logic [WAYS-1:0][CHECK_W-1:0]    way_syndrome;
  logic [WAYS-1:0]                 way_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign read_way[w]   = read_data[w*HALF_W +: WAY_DATA_W];
    assign read_check[w] = read_data[w*HALF_W+HALF_CHECK_LSB +: CHECK_W];

    sf_secded u_secded (
      .data       (read_way[w]),
      .check      (read_check[w]),
      .syndrome   (syndrome_next[w]),
      .odd_error  (odd_next[w]),
      .even_error (even_next[w])
    );

    // Single-bit repair from the stored syndrome
    always_comb begin
      logic [WAY_DATA_W-1:0] data_flip;
      logic [CHECK_W-1:0]    check_flip;
      for (int i = 0; i < WAY_DATA_W; i++) begin
        data_flip[i] = (way_syndrome[w] == secded_column(i));
      end
      for (int j = 0; j < CHECK_W; j++) begin
        check_flip[j] = (way_syndrome[w] == CHECK_W'(1 << j));
      end
      fixed_data[w]   = way_data[w] ^ data_flip;
      fixed_check[w]  = way_check[w] ^ check_flip;
      column_found[w] = |data_flip | |check_flip;
    end

    assign compare_data[w] = fix ? fixed_data[w] : read_way[w];
    assign match_next[w]   = (compare_data[w][TAG_W-1:0] == tag);
  end

  // ==========================================================================
  // P2/P3 register
  // ==========================================================================

  // P2 only sorts syndromes by weight. The correction pass rewrites the
  // register in place, and an odd syndrome that names no bit (three or more
  // flipped bits) turns uncorrectable there. Uncorrectable ways read as
  // invalid.
  always_ff @(posedge clk) begin
    if (fix) begin
      way_data          <= fixed_data;
      way_check         <= fixed_check;
      way_syndrome      <= '0;
      way_match         <= match_next;
      way_correctable   <= '0;
      way_uncorrectable <= way_uncorrectable | (way_correctable & ~column_found);
      way_fixed         <= way_correctable & column_found;
    end else if (load) begin
      way_data          <= read_way;
      way_check         <= read_check;
      way_syndrome      <= syndrome_next;
      way_match         <= match_next;
      way_correctable   <= odd_next;
      way_uncorrectable <= even_next;
      way_fixed         <= '0;
    end
  end

  // ==========================================================================
  // P3: hit, free way and idle way
  // ==========================================================================

  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] hit_vector;
  logic [WAYS-1:0] idle_vector;
  logic [WAYS-1:0] idle_ahead;
  logic [WAYS-1:0] idle_candidates;
  logic [WAYS-1:0] owner_equal;

  for (genvar w = 0; w < WAYS; w++) begin : g_state
    assign way_valid[w]   = way_data[w][HALF_VALID] & ~way_uncorrectable[w];
    assign owner_equal[w] = (way_data[w][HALF_OWNER_LSB +: CORE_W] == requester);
  end

  assign hit_vector      = way_match & way_valid;
  assign idle_vector     = way_valid & ~busy;
  assign idle_ahead      = idle_vector & ({WAYS{1'b1}} << victim_pointer);
  assign idle_candidates = (|idle_ahead) ? idle_ahead : idle_vector;

  assign hit        = |hit_vector;
  assign free_found = ~&way_valid;
  assign idle_found = |idle_vector;

  // First hit, first free way, and first idle way at or after the pointer,
  // as one-hot selects so that the multiplexers behind them stay flat
  always_comb begin
    logic hit_seen;
    logic free_seen;
    logic idle_seen;
    hit_seen  = 1'b0;
    free_seen = 1'b0;
    idle_seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_select[w]  = hit_vector[w] & ~hit_seen;
      free_select[w] = ~way_valid[w] & ~free_seen;
      idle_select[w] = idle_candidates[w] & ~idle_seen;
      hit_seen       = hit_seen | hit_vector[w];
      free_seen      = free_seen | ~way_valid[w];
      idle_seen      = idle_seen | idle_candidates[w];
    end
  end

  always_comb begin
    idle_owner = '0;
    idle_tag   = '0;
    for (int w = 0; w < WAYS; w++) begin
      idle_owner = idle_owner | ({CORE_W{idle_select[w]}} & way_data[w][HALF_OWNER_LSB +: CORE_W]);
      idle_tag   = idle_tag   | ({TAG_W{idle_select[w]}}  & way_data[w][TAG_W-1:0]);
    end
  end

  always_comb begin
    hit_owner = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_owner = hit_owner | ({CORE_W{hit_select[w]}} & way_data[w][HALF_OWNER_LSB +: CORE_W]);
    end
  end

  assign owner_is_requester = |(hit_select & owner_equal);

endmodule
