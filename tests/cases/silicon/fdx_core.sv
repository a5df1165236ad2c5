// Small core in the shape of fdx_core, for the silicon check tests.
module fdx_core (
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

  // SAMPLE PHASE
  logic phase;
  logic sample_clk, sample_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  clock_gate sample_gate (
    .clk(clk), .enable(phase), .test_enable(1'b0),
    .gclk(sample_clk), .gen(sample_en)
  );

  assign out_phase = phase;

  // SAMPLE-RATE STAGE
  logic       held_valid;
  logic [7:0] held;
  logic [3:0] wr_addr;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held       <= '0;
      wr_addr    <= '0;
    end else if (sample_en) begin
      held_valid <= in_valid;
      held       <= in_data;
      wr_addr    <= wr_addr + 4'd1;
    end
  end

  // MEMORIES
  mem_dp #(.WIDTH(8), .DEPTH(16), .OUT_REG(1'b1)) buffer (
    .clk(clk), .wr_en(held_valid), .wr_addr(wr_addr), .wr_data(held),
    .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(out_word)
  );

  mem_rom #(.WIDTH(8), .DEPTH(16), .INIT_FILE("rtl/core/table.hex")) table_rom (
    .clk(clk), .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(out_table)
  );

  // SPARE
  assign spare = '0;

endmodule
