// Stand-in for mdio_master: the link state comes from the testbench.
module mdio_master #(
  parameter int PHY_ADDRESS      = 0,
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int PHY_WAKE_CYCLES  = 625_000,
  parameter int POLL_CYCLES      = 125_000
) (
  input  logic clk_eth,
  input  logic rst_eth_n,
  output logic eth_mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,
  output logic eth_rst_n,
  output logic link_up
);

  assign eth_mdc   = 1'b0;
  assign mdio_out  = 1'b1;
  assign mdio_oe   = 1'b0;
  assign eth_rst_n = rst_eth_n;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n)
      link_up <= 1'b0;
    else
      link_up <= tb_eth_host.phy_link;
  end

endmodule
