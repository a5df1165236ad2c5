// eth_host without its I/O cells, for out-of-context place and route.
module eth_host_ooc #(
  parameter int RECORDS = 3855
) (
  input  logic        clk_eth,
  input  logic        rst_eth_n,
  input  logic        eth_rxc,
  input  logic        rst_eth_rx_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,
  output logic [7:0]  out_byte,
  output logic        out_en,
  output logic        out_er,
  output logic        eth_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        eth_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata,
  output logic        rd_req,
  output logic [22:0] rd_addr,
  output logic [8:0]  rd_count,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_pop,
  input  logic        trace_busy,
  input  logic        sdram_in_reset,
  input  logic [15:0] eth_status,
  output logic [5:0]  soft_reset_req
);

  logic        rx_valid, rx_last, rx_good;
  logic [7:0]  rx_data;
  logic        tx_valid, tx_last, tx_ready, tx_busy, tx_underrun;
  logic [7:0]  tx_data;
  logic        link_up;
  logic        frame_done, frame_arp, frame_request;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [31:0] req_session, req_address, req_data;
  logic [15:0] req_sequence;
  logic [7:0]  req_opcode, req_count;
  logic        arp_send, arp_sent, response_send, response_sent;
  logic [47:0] arp_mac, response_mac;
  logic [31:0] arp_ip, response_ip;
  logic [15:0] response_port;
  logic [8:0]  response_base, response_words;
  logic        store_write, store_read;
  logic [8:0]  store_address, store_read_address;
  logic [31:0] store_data, store_read_data;

  eth_mac_core u_mac (
    .clk_eth, .rst_eth_n, .eth_rxc, .rst_eth_rx_n, .rxd_rise, .rxd_fall, .ctl_rise, .ctl_fall,
    .rx_valid, .rx_data, .rx_last, .rx_good, .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_busy,
    .tx_underrun, .out_byte, .out_en, .out_er
  );

  mdio_master u_mdio (
    .clk_eth, .rst_eth_n, .eth_mdc, .mdio_out, .mdio_oe, .mdio_in, .eth_rst_n, .link_up
  );

  eth_host_rx u_rx (
    .clk (clk_eth), .rst_n (rst_eth_n), .rx_valid, .rx_data, .rx_last, .rx_good,
    .frame_done, .frame_arp, .frame_request, .peer_mac, .peer_ip, .peer_port,
    .req_session, .req_sequence, .req_opcode, .req_count, .req_address, .req_data
  );

  eth_request #(.RECORDS(RECORDS)) u_request (
    .clk (clk_eth), .rst_n (rst_eth_n),
    .frame_done, .frame_arp, .frame_request, .peer_mac, .peer_ip, .peer_port,
    .req_session, .req_sequence, .req_opcode, .req_count, .req_address, .req_data,
    .arp_send, .arp_mac, .arp_ip, .arp_sent,
    .response_send, .response_mac, .response_ip, .response_port, .response_base, .response_words,
    .response_sent, .tx_busy, .tx_underrun, .store_write, .store_address, .store_data,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .rd_req, .rd_addr, .rd_count, .rd_ack, .rd_valid, .rd_data, .rd_pop,
    .trace_busy, .sdram_in_reset, .eth_status, .link_up, .soft_reset_req
  );

  mem_dp #(.WIDTH(32), .DEPTH(512), .OUT_REG(1'b1)) u_store (
    .clk (clk_eth), .wr_en (store_write), .wr_addr (store_address), .wr_data (store_data),
    .rd_en (store_read), .rd_addr (store_read_address), .rd_data (store_read_data)
  );

  eth_host_tx u_tx (
    .clk (clk_eth), .rst_n (rst_eth_n),
    .arp_send, .arp_mac, .arp_ip, .arp_sent,
    .response_send, .response_mac, .response_ip, .response_port, .response_base, .response_words,
    .response_sent, .store_read, .store_read_address, .store_read_data,
    .tx_valid, .tx_data, .tx_last, .tx_ready
  );

endmodule
