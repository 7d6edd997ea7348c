// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Behavioural model of the 256x128 tag macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] word;

  // Stored word with the injected fault
  always_comb begin
    word = mem[addr_in];
    if (sf_fault_pkg::stuck_enable && addr_in == sf_fault_pkg::stuck_addr) begin
      word[sf_fault_pkg::stuck_bit] = sf_fault_pkg::stuck_value;
      if (sf_fault_pkg::second_enable) begin
        word[sf_fault_pkg::second_bit] = sf_fault_pkg::second_value;
      end
    end
  end

  // An unknown control or address with the macro enabled loses the whole array, as
  // the kit's model does, so that four-state simulation shows the fault.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= word;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // Pin log, placed by the slice, bank and pair in the instance path
  int place_slice = -1;
  int place_bank  = -1;
  int place_pair  = -1;

  initial begin
    string path;
    path        = $sformatf("%m");
    place_slice = sf_fault_pkg::path_index(path, "g_slice[");
    place_bank  = sf_fault_pkg::path_index(path, "g_bank[");
    place_pair  = sf_fault_pkg::path_index(path, "g_pair[");
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && place_slice >= 0 && place_bank >= 0 && place_pair >= 0) begin
      sf_fault_pkg::accesses.push_back({3'(place_slice), 1'(place_bank), 2'(place_pair), we_in === 1'b1, addr_in});
    end
  end

endmodule
