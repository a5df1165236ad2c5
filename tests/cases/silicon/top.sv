// Shell around the stand-in core for the silicon check tests.
module diabase_fdx_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic [3:0] rd_addr,
  output logic [7:0] out_word,
  output logic [7:0] out_table,
  output logic       out_phase,
  output logic [7:0] spare
);

  logic core_valid;

  assign core_valid = in_valid;

  fdx_core u_core (
    .clk, .rst_n, .in_valid(core_valid), .in_data, .rd_addr,
    .out_word, .out_table, .out_phase, .spare
  );

endmodule
