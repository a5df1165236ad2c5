// SDRAM pad cells: commands, address, masks and write data in ODDRX1F, read data in IDDRX1F.
module sdram_io (
  input  logic        clk_sdram,
  input  logic        rst_sdram_n,

  input  logic        clock_on,         // sdram_clk runs while high
  input  logic        cke,
  input  logic [3:0]  command,          // {cs_n, ras_n, cas_n, we_n}
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_rise,          // taken on the rising edge, one clock later
  output logic [31:0] dq_fall,          // taken on the falling edge before it

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // CLOCK
  // The clock leaves inverted, so the SDRAM samples each command in the
  // middle of its clock period at the pins. In phase, the command and the
  // clock would switch together and leave no hold time. With clock_on low
  // the pin stays low and the part sees no edge.
  ODDRX1F u_clk (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(clock_on), .Q(sdram_clk));

  // COMMAND AND ADDRESS
  logic [22:0] control;
  logic [22:0] control_pad;

  assign control = {cke, command, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_a, sdram_dqm} = control_pad;

  for (genvar i = 0; i < 23; i++) begin : g_control
    ODDRX1F u_out (.SCLK(clk_sdram), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_pad[i]));
  end

  // DATA
  // The output enable reaches the pads from one fabric flop. nextpnr-ecp5
  // routes it to the PIO tristate input directly, past the I/O cell's own
  // tristate register, which is harmless because the bus turns around only
  // with idle clocks on either side.
  logic dq_release;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n)
      dq_release <= 1'b1;
    else
      dq_release <= !dq_oe;
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic to_pad;
    logic from_pad;

    ODDRX1F u_out (.SCLK(clk_sdram), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(to_pad));
    BB      u_pad (.I(to_pad), .T(dq_release), .O(from_pad), .B(sdram_dq[i]));
    IDDRX1F u_in  (.SCLK(clk_sdram), .RST(1'b0), .D(from_pad), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
  end

endmodule
