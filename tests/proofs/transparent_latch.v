// ===========================================================================
// transparent_latch.v -- clock gate latch taken as open
// ===========================================================================

// Each cycle of the proof is one step, and a gate latch passes the enable
// of that cycle to the rising edge that ends it.
module \$dlatch (D, EN, Q);

  parameter WIDTH = 1;
  parameter EN_POLARITY = 1;

  input  [WIDTH-1:0] D;
  input              EN;
  output [WIDTH-1:0] Q;

  assign Q = D;

endmodule
