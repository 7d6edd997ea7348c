// ----------------------------------------------------------------------------
// sf_fault_pkg.sv  Stuck-bit fault injection for the macro model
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

endpackage
