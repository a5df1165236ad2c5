// Byte-level stand-in for eth_mac: receive bytes come from the testbench, transmit follows the MAC's framing.
module eth_mac (
  input  logic       clk_eth,
  input  logic       clk_eth90,
  input  logic       rst_eth_n,
  input  logic       eth_rxc,
  input  logic       rst_eth_rx_n,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic       rx_last,
  output logic       rx_good,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_busy,
  output logic       tx_underrun
);

  assign eth_txc    = 1'b0;
  assign eth_tx_ctl = 1'b0;
  assign eth_txd    = '0;

  // RECEIVE
  assign rx_valid = tb_eth_host.mac_rx_valid;
  assign rx_data  = tb_eth_host.mac_rx_data;
  assign rx_last  = tb_eth_host.mac_rx_last;
  assign rx_good  = tb_eth_host.mac_rx_good;

  // TRANSMIT
  // Same cycle counts as the MAC: 7 preamble cycles, tx_ready in the first
  // data cycle, padding to 60 bytes, 4 FCS bytes and 11 gap cycles.
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t state;
  int     index;
  int     length;
  logic   valid_seen;
  logic   take;          // a byte is taken in this cycle
  int     underruns;
  logic   gap_seen;

  assign valid_seen = tx_valid && !tb_eth_host.plant_tx_gap;
  assign take       = (state == DATA) && valid_seen;
  assign tx_busy    = (state != IDLE);

  // The testbench can also report underruns of its own, without a frame.
  assign tx_underrun = gap_seen || tb_eth_host.underrun_report;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      state     <= IDLE;
      index     <= 0;
      length    <= 0;
      tx_ready  <= 1'b0;
      underruns <= 0;
      gap_seen  <= 1'b0;
    end else begin
      tx_ready <= 1'b0;
      gap_seen <= 1'b0;
      case (state)
        IDLE:
          if (tx_valid) begin
            state <= PREAMBLE;
            index <= 1;
          end
        PREAMBLE: begin
          index <= index + 1;
          if (index == 7) begin
            state    <= DATA;
            tx_ready <= 1'b1;
            length   <= 0;
          end
        end
        DATA:
          if (!valid_seen) begin
            $display("ERROR [tx] %0t: tx_valid low inside a frame", $time);
            underruns <= underruns + 1;
            gap_seen  <= 1'b1;
            state     <= GAP;
            index     <= 0;
          end else begin
            length <= length + 1;
            if (tx_last) begin
              index <= 0;
              state <= (length >= 59) ? FCS : PAD;
            end
          end
        PAD: begin
          length <= length + 1;
          if (length == 59)
            state <= FCS;
        end
        FCS: begin
          index <= index + 1;
          if (index == 3) begin
            state <= GAP;
            index <= 0;
          end
        end
        GAP: begin
          index <= index + 1;
          if (index == 10)
            state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
