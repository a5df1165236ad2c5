// Ethernet host unit: MAC, PHY management, ARP, IPv4 and UDP, request engine and bus masters.
module eth_host #(
  parameter logic [47:0] MAC_ADDRESS      = 48'h02_00_00_00_fd_01,
  parameter logic [31:0] IP_ADDRESS       = 32'hc0_a8_01_32,   // 192.168.1.50
  parameter logic [15:0] UDP_PORT         = 16'd4660,
  parameter int          PHY_RESET_CYCLES = 1_250_000,
  parameter int          PHY_WAKE_CYCLES  = 625_000,
  parameter int          MDIO_POLL_CYCLES = 125_000,
  parameter int          RECORDS          = 3855
) (
  input  logic        clk_eth,
  input  logic        clk_eth90,
  input  logic        rst_eth_n,
  input  logic        eth_rxc,
  input  logic        rst_eth_rx_n,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  // register bus
  output logic        bus_req,
  output logic        bus_write,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata,

  // trace readout
  output logic        rd_req,
  output logic [22:0] rd_addr,
  output logic [8:0]  rd_count,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_pop,
  input  logic        trace_busy,
  input  logic        sdram_in_reset,

  // eth registers
  input  logic [15:0] eth_status,
  output logic [5:0]  soft_reset_req
);

  // MAC
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_last;
  logic       rx_good;
  logic       tx_valid;
  logic [7:0] tx_data;
  logic       tx_last;
  logic       tx_ready;
  logic       tx_busy;
  logic       tx_underrun;

  eth_mac u_mac (
    .clk_eth, .clk_eth90, .rst_eth_n,
    .eth_rxc, .rst_eth_rx_n, .eth_rx_ctl, .eth_rxd,
    .eth_txc, .eth_tx_ctl, .eth_txd,
    .rx_valid, .rx_data, .rx_last, .rx_good,
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_busy, .tx_underrun
  );

  // PHY MANAGEMENT
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic link_up;

  mdio_master #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_WAKE_CYCLES  (PHY_WAKE_CYCLES),
    .POLL_CYCLES      (MDIO_POLL_CYCLES)
  ) u_mdio (
    .clk_eth, .rst_eth_n,
    .eth_mdc, .eth_rst_n,
    .mdio_out, .mdio_oe, .mdio_in,
    .link_up
  );

  BB u_mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(eth_mdio));

  // RECEIVE
  logic        frame_done;
  logic        frame_arp;
  logic        frame_request;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [31:0] req_session;
  logic [15:0] req_sequence;
  logic [7:0]  req_opcode;
  logic [7:0]  req_count;
  logic [31:0] req_address;
  logic [31:0] req_data;

  eth_host_rx #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS),
    .UDP_PORT    (UDP_PORT)
  ) u_rx (
    .clk (clk_eth), .rst_n (rst_eth_n),
    .rx_valid, .rx_data, .rx_last, .rx_good,
    .frame_done, .frame_arp, .frame_request,
    .peer_mac, .peer_ip, .peer_port,
    .req_session, .req_sequence, .req_opcode, .req_count, .req_address, .req_data
  );

  // REQUEST ENGINE
  logic        arp_send;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_sent;
  logic        response_send;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [8:0]  response_base;
  logic [8:0]  response_words;
  logic        response_sent;
  logic        store_write;
  logic [8:0]  store_address;
  logic [31:0] store_data;
  logic        store_read;
  logic [8:0]  store_read_address;
  logic [31:0] store_read_data;

  eth_request #(
    .RECORDS (RECORDS)
  ) u_request (
    .clk (clk_eth), .rst_n (rst_eth_n),
    .frame_done, .frame_arp, .frame_request,
    .peer_mac, .peer_ip, .peer_port,
    .req_session, .req_sequence, .req_opcode, .req_count, .req_address, .req_data,
    .arp_send, .arp_mac, .arp_ip, .arp_sent,
    .response_send, .response_mac, .response_ip, .response_port, .response_base, .response_words,
    .response_sent, .tx_busy, .tx_underrun,
    .store_write, .store_address, .store_data,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .rd_req, .rd_addr, .rd_count, .rd_ack, .rd_valid, .rd_data, .rd_pop,
    .trace_busy, .sdram_in_reset,
    .eth_status, .link_up, .soft_reset_req
  );

  // REPLAY STORE
  mem_dp #(
    .WIDTH   (32),
    .DEPTH   (512),
    .OUT_REG (1'b1)
  ) u_store (
    .clk     (clk_eth),
    .wr_en   (store_write),
    .wr_addr (store_address),
    .wr_data (store_data),
    .rd_en   (store_read),
    .rd_addr (store_read_address),
    .rd_data (store_read_data)
  );

  // TRANSMIT
  eth_host_tx #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS),
    .UDP_PORT    (UDP_PORT)
  ) u_tx (
    .clk (clk_eth), .rst_n (rst_eth_n),
    .arp_send, .arp_mac, .arp_ip, .arp_sent,
    .response_send, .response_mac, .response_ip, .response_port, .response_base, .response_words,
    .response_sent,
    .store_read, .store_read_address, .store_read_data,
    .tx_valid, .tx_data, .tx_last, .tx_ready
  );

endmodule
