// Registered copy of a synchronized reset, placed next to a group of its loads.
module reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The copy asserts with its input and releases one clock later, so loads
  // that sit behind copies of equal depth leave reset on one edge. It is held
  // active high so that the loads' reset pins need no inverter LUT, and keep
  // stops yosys from merging the copies into one flop.
  logic held;

  (* keep *) always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      held <= 1'b1;
    else
      held <= 1'b0;
  end

  assign rst_out_n = ~held;

endmodule
