// True dual-port RAM wrapper on one clock, mapped onto block RAM on the FPGA.
module mem_tdp #(
  parameter int WIDTH   = 18,
  parameter int DEPTH   = 1024,
  parameter bit OUT_REG = 1'b1,   // read latency 1 + OUT_REG on both ports
  parameter int ADDR_W  = $clog2(DEPTH)
) (
  input  logic              clk,

  input  logic              a_en,
  input  logic              a_we,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WIDTH-1:0]  a_wdata,
  output logic [WIDTH-1:0]  a_rdata,

  input  logic              b_en,
  input  logic              b_we,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [WIDTH-1:0]  b_wdata,
  output logic [WIDTH-1:0]  b_rdata
);

  logic [WIDTH-1:0] store [DEPTH];
  logic [WIDTH-1:0] a_word, b_word;

  // PORTS
  // A read where the other port writes the same address returns X, as the
  // block RAM gives undefined data there. Synthesis takes the X as a free
  // collision, so no bypass logic is built.
  /* verilator lint_off MULTIDRIVEN */
  always @(posedge clk) begin
    if (a_en) begin
      if (a_we)
        store[a_addr] <= a_wdata;
      a_word <= store[a_addr];
      if (b_en && b_we && b_addr == a_addr)
        a_word <= 'x;
    end
  end

  always @(posedge clk) begin
    if (b_en) begin
      if (b_we)
        store[b_addr] <= b_wdata;
      b_word <= store[b_addr];
      if (a_en && a_we && a_addr == b_addr)
        b_word <= 'x;
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  if (OUT_REG) begin : g_out_reg
    always_ff @(posedge clk) begin
      a_rdata <= a_word;
      b_rdata <= b_word;
    end
  end else begin : g_no_out_reg
    assign a_rdata = a_word;
    assign b_rdata = b_word;
  end

endmodule
