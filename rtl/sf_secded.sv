// ----------------------------------------------------------------------------
// sf_secded.sv  SEC-DED check of one way entry
// ----------------------------------------------------------------------------

module sf_secded
  import sf_pkg::*;
(
  input  logic [WAY_DATA_W-1:0] data,
  input  logic [CHECK_W-1:0]    check,
  output logic [CHECK_W-1:0]    syndrome,
  output logic                  odd_error,
  output logic                  even_error
);

  // Every column of the code has odd weight, so a single-bit error gives an
  // odd syndrome and a double error a nonzero even one. An odd syndrome that
  // matches no column is found when the word is repaired.
  assign syndrome   = check ^ secded_encode(data);
  assign odd_error  = ^syndrome;
  assign even_error = |syndrome & ~odd_error;

endmodule
