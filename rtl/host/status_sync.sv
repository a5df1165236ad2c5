// STATUS word for clk_eth: reference-domain levels and the clock loss count.
module status_sync (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        input_up,          // clk_ref flop
  input  logic        core_pll_lock,     // asynchronous
  input  logic        tx_pll_lock,       // asynchronous
  input  logic [7:0]  relock_count,      // clk_ref, saturating

  input  logic        clk_eth,
  input  logic        rst_eth_n,
  input  logic [3:0]  in_reset,          // clk_eth: sdram, tx, core, rx
  output logic [15:0] status
);

  // GRAY COUNT IN CLK_REF
  // The count moves by one at a time, so its Gray code changes in one bit and
  // two flops in clk_eth give a value that was held at some instant.
  logic [7:0] gray_ref;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n)
      gray_ref <= '0;
    else
      gray_ref <= relock_count ^ (relock_count >> 1);
  end

  // CLK_ETH
  logic [7:0] gray_eth;
  logic [7:0] losses;
  logic [2:0] levels;

  sync_bits #(.WIDTH(11)) u_sync (
    .clk(clk_eth), .rst_n(rst_eth_n),
    .d({gray_ref, tx_pll_lock, core_pll_lock, input_up}), .q({gray_eth, levels})
  );

  always_comb begin
    for (int i = 0; i < 8; i++)
      losses[i] = ^(gray_eth >> i);
  end

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n)
      status <= '0;
    else
      status <= {losses, 1'b0, in_reset, levels};
  end

endmodule
