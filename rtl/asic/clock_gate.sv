// Latch-based clock gate for a standard-cell flow, in place of the FPGA body.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk,
  output logic gen
);

  logic enable_latch;

  // The latch is open while clk is low, so an enable that settles late in
  // the cycle cannot cut a high phase of gclk short.
  always_latch begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gclk = clk & enable_latch;
  assign gen  = 1'b1;

endmodule
