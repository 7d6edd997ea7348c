// ----------------------------------------------------------------------------
// sf_fault_pkg.sv  Fault injection and pin log of the macro model
// ----------------------------------------------------------------------------

package sf_fault_pkg;

  // Stuck bit seen by every macro instance on read
  bit       stuck_enable = 1'b0;
  bit [7:0] stuck_addr   = 8'd0;
  bit [6:0] stuck_bit    = 7'd0;
  bit       stuck_value  = 1'b0;

  // Second stuck bit on the same word, for double-bit errors
  bit       second_enable = 1'b0;
  bit [6:0] second_bit    = 7'd0;
  bit       second_value  = 1'b0;

  // Enabled accesses since the testbench last read the log
  typedef struct packed {
    logic [2:0] slice;
    logic       bank;
    logic [1:0] pair;
    logic       write;
    logic [7:0] address;
  } access_t;

  access_t accesses[$];

  // Index that follows key in an instance path, else -1
  function automatic int path_index(string path, string key);
    int value = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int k = i + key.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          value = value * 10 + int'(path[k] - "0");
        end
      end
    end
    return value;
  endfunction

endpackage
