// MAC logic between the RGMII I/O cells and the byte streams of clk_eth.
module eth_mac_core (
  input  logic       clk_eth,
  input  logic       rst_eth_n,
  input  logic       eth_rxc,
  input  logic       rst_eth_rx_n,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       ctl_rise,
  input  logic       ctl_fall,

  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic       rx_last,
  output logic       rx_good,

  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_busy,
  output logic       tx_underrun,     // pulse, a frame ended with TX_ER
  output logic [7:0] out_byte,
  output logic       out_en,
  output logic       out_er
);

  // RECEIVE BYTES
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge eth_rxc or negedge rst_eth_rx_n) begin
    if (!rst_eth_rx_n) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall, rxd_rise};
      rx_dv   <= ctl_rise;
      rx_er   <= ctl_rise ^ ctl_fall;
    end
  end

  // RECEIVE FRAMING
  logic       push;
  logic [9:0] push_data;
  logic       fifo_full;
  logic       fifo_wr_ready;

  eth_mac_rx u_rx (
    .eth_rxc     (eth_rxc),
    .rst_eth_rx_n(rst_eth_rx_n),
    .rx_byte     (rx_byte),
    .rx_dv       (rx_dv),
    .rx_er       (rx_er),
    .fifo_ready  (fifo_wr_ready),
    .fifo_full   (fifo_full),
    .push        (push),
    .push_data   (push_data)
  );

  // RECEIVE CROSSING
  // The reader pops every word as soon as it is seen, one a clock, so the
  // FIFO only has to cover the synchronizer delay and the clock offset.
  logic       fifo_valid;
  logic [9:0] fifo_data;
  logic       fifo_rd_ready;
  logic [4:0] fifo_level;

  async_fifo #(.WIDTH(10), .DEPTH(16), .OUT_REG(1'b0)) u_rx_fifo (
    .wr_clk  (eth_rxc),
    .wr_rst_n(rst_eth_rx_n),
    .wr_en   (push),
    .wr_data (push_data),
    .wr_full (fifo_full),
    .wr_ready(fifo_wr_ready),
    .rd_clk  (clk_eth),
    .rd_rst_n(rst_eth_n),
    .rd_pop  (fifo_valid),
    .rd_valid(fifo_valid),
    .rd_data (fifo_data),
    .rd_level(fifo_level),
    .rd_ready(fifo_rd_ready)
  );

  // RECEIVE OUTPUT
  // A reset of the receive side clears the FIFO under a frame that is half
  // delivered. That frame is closed with one extra byte marked bad, so the
  // consumer never waits for an end that will not come.
  logic in_frame;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      rx_valid <= 1'b0;
      rx_data  <= '0;
      rx_last  <= 1'b0;
      rx_good  <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      rx_valid <= fifo_valid;
      rx_data  <= fifo_data[7:0];
      rx_last  <= fifo_valid && fifo_data[8];
      rx_good  <= fifo_valid && fifo_data[8] && fifo_data[9];
      if (fifo_valid)
        in_frame <= !fifo_data[8];

      if (!fifo_rd_ready && in_frame) begin
        rx_valid <= 1'b1;
        rx_data  <= '0;
        rx_last  <= 1'b1;
        rx_good  <= 1'b0;
        in_frame <= 1'b0;
      end
    end
  end

  logic unused_level;
  assign unused_level = ^fifo_level;

  // TRANSMIT FRAMING
  eth_mac_tx u_tx (
    .clk_eth  (clk_eth),
    .rst_eth_n(rst_eth_n),
    .tx_valid (tx_valid),
    .tx_data  (tx_data),
    .tx_last  (tx_last),
    .tx_ready (tx_ready),
    .tx_busy  (tx_busy),
    .out_byte (out_byte),
    .out_en   (out_en),
    .out_er   (out_er),
    .underrun (tx_underrun)
  );

endmodule
