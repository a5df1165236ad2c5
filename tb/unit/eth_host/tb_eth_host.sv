// Unit testbench of eth_host at the MAC byte interface.
`timescale 1ns / 1ps

module tb_eth_host;

  localparam logic [47:0] DUT_MAC  = 48'h02_00_00_00_fd_01;
  localparam logic [31:0] DUT_IP   = 32'hc0_a8_01_32;
  localparam logic [15:0] DUT_PORT = 16'd4660;
  localparam int          RECORDS  = 3855;
  localparam logic [15:0] STATUS_VALUE = 16'h3a41;

  localparam logic [7:0] READ  = 8'd1;
  localparam logic [7:0] WRITE = 8'd2;

  localparam logic [7:0] OK          = 8'd0;
  localparam logic [7:0] STALE       = 8'd1;
  localparam logic [7:0] IN_RESET    = 8'd2;
  localparam logic [7:0] BAD_ADDRESS = 8'd3;
  localparam logic [7:0] BAD_REQUEST = 8'd4;
  localparam logic [7:0] BUSY        = 8'd5;

  typedef logic [7:0]  frame_t[$];
  typedef logic [31:0] words_t[$];

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } host_t;

  typedef struct {
    logic [47:0] dest_mac;
    logic [15:0] ether_type;
    logic [7:0]  version_ihl;
    logic [7:0]  flags;            // IPv4 byte 6
    logic [7:0]  offset_low;       // IPv4 byte 7
    logic [7:0]  protocol;
    logic [31:0] dest_ip;
    logic [15:0] dest_port;
    logic        bad_checksum;
    int          payload_bytes;    // -1: 12 for READ, 16 for WRITE
    int          total_extra;      // added to the IPv4 total length
    int          udp_extra;        // added to the UDP length
  } options_t;

  // CLOCKS AND RESETS
  logic clk_eth = 1'b0;
  logic clk_eth90 = 1'b0;
  logic eth_rxc = 1'b0;
  logic rst_eth_n = 1'b0;
  logic rst_eth_rx_n = 1'b0;
  logic rst_tb_n = 1'b0;

  always #4 clk_eth = ~clk_eth;
  always #4 eth_rxc = ~eth_rxc;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end

  longint cycle = 0;
  always @(posedge clk_eth) cycle <= cycle + 1;

  // STAND-IN CONTROLS
  logic       mac_rx_valid = 1'b0;
  logic [7:0] mac_rx_data  = '0;
  logic       mac_rx_last  = 1'b0;
  logic       mac_rx_good  = 1'b0;
  logic       phy_link     = 1'b1;
  logic       plant_tx_gap = 1'b0;
  logic       underrun_report;
  logic       underrun_hold = 1'b0;    // report an underrun in every clock
  logic       underrun_at_clear = 1'b0;  // report one in the clock of a clear and one after it
  logic       clear_last = 1'b0;
  logic       plant_bus_address = 1'b0;
  logic       plant_trace_pop = 1'b0;
  logic       rx_reset = 1'b0;
  logic       core_reset = 1'b0;
  logic       tx_reset = 1'b0;
  logic       trace_busy = 1'b0;
  logic       sdram_in_reset = 1'b0;

  // DUT
  logic        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]  eth_txd;
  wire         eth_mdio;
  logic        bus_req, bus_write, bus_ack;
  logic [31:0] bus_addr, bus_wdata, bus_rdata;
  logic [1:0]  bus_status;
  logic        rd_req, rd_ack, rd_valid, rd_pop;
  logic [22:0] rd_addr;
  logic [8:0]  rd_count;
  logic [31:0] rd_data;
  logic [5:0]  soft_reset_req;

  eth_host #(
    .MAC_ADDRESS (DUT_MAC),
    .IP_ADDRESS  (DUT_IP),
    .UDP_PORT    (DUT_PORT),
    .RECORDS     (RECORDS)
  ) dut (
    .clk_eth, .clk_eth90, .rst_eth_n, .eth_rxc, .rst_eth_rx_n,
    .eth_rx_ctl (1'b0), .eth_rxd (4'd0),
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .rd_req, .rd_addr, .rd_count, .rd_ack, .rd_valid, .rd_data, .rd_pop,
    .trace_busy, .sdram_in_reset,
    .eth_status (STATUS_VALUE), .soft_reset_req
  );

  always @(posedge clk_eth) clear_last <= dut.u_request.counters_clear;

  assign underrun_report = underrun_hold
                           || (underrun_at_clear && (dut.u_request.counters_clear || clear_last));

  bus_standin u_bus (
    .clk (clk_eth), .rst_n (rst_tb_n),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .rx_reset, .core_reset, .tx_reset, .plant_address (plant_bus_address)
  );

  trace_standin u_trace (
    .clk (clk_eth), .rst_n (rst_tb_n),
    .rd_req, .rd_addr, .rd_count, .rd_ack, .rd_valid, .rd_data, .rd_pop,
    .sdram_in_reset, .plant_pop (plant_trace_pop)
  );

  // CHECK BOOKKEEPING
  string plant = "";
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(input string kind, input string text);
    $display("ERROR [%s] %0t: %s", kind, $time, text);
    errors++;
  endfunction

  function automatic void check(input logic condition, input string kind, input string text);
    checks++;
    if (!condition)
      fail(kind, text);
  endfunction

  function automatic logic planted(input string name);
    return plant == name;
  endfunction

  // TRANSMIT CAPTURE
  frame_t tx_frames [$];
  frame_t tx_current;
  int     frames_sent = 0;

  always @(posedge clk_eth) begin
    if (!rst_eth_n) begin
      tx_current.delete();
    end else if (dut.u_mac.take) begin
      tx_current.push_back(dut.tx_data);
      if (dut.tx_last) begin
        tx_frames.push_back(tx_current);
        tx_current.delete();
        frames_sent++;
      end
    end
  end

  // SOFT RESET MONITOR
  // Every request bit is high for 16 clocks. The eth bit must rise only with
  // the MAC idle after the response to its write, and it resets the eth
  // domain here for 1 us, as host_regs and the reset controller would.
  int   soft_reset_high [6];
  int   soft_reset_pulses [6];
  logic eth_reset_armed = 1'b0;
  int   eth_reset_frames = 0;
  logic tx_busy_before = 1'b0;
  int   soft_reset_length = 16;

  always @(posedge clk_eth) begin
    tx_busy_before <= dut.tx_busy;
    for (int b = 0; b < 6; b++) begin
      if (soft_reset_req[b]) begin
        if (soft_reset_high[b] == 0) begin
          soft_reset_pulses[b]++;
          if (b == 3) begin
            check(eth_reset_armed && frames_sent > eth_reset_frames && !tx_busy_before && !dut.tx_busy,
                  "soft_reset", "eth reset requested before its response left the MAC");
            eth_reset_armed = 1'b0;
            fork
              begin
                repeat (20) @(posedge clk_eth);
                rst_eth_n <= 1'b0;
                repeat (125) @(posedge clk_eth);
                rst_eth_n <= 1'b1;
              end
            join_none
          end
        end
        soft_reset_high[b]++;
      end else if (soft_reset_high[b] != 0) begin
        check(soft_reset_high[b] == soft_reset_length, "soft_reset",
              $sformatf("soft_reset_req[%0d] high for %0d clocks", b, soft_reset_high[b]));
        soft_reset_high[b] = 0;
      end
    end
  end

  // FRAME BUILDING
  function automatic logic [15:0] ones_sum(input frame_t bytes, input int start, input int length);
    logic [31:0] sum = 0;
    for (int i = 0; i < length; i += 2)
      sum += {16'd0, bytes[start + i], (i + 1 < length) ? bytes[start + i + 1] : 8'h00};
    while (sum[31:16] != 0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic void put(ref frame_t bytes, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic options_t good_options();
    options_t o;
    o.dest_mac      = DUT_MAC;
    o.ether_type    = 16'h0800;
    o.version_ihl   = 8'h45;
    o.flags         = 8'h40;
    o.offset_low    = 8'h00;
    o.protocol      = 8'h11;
    o.dest_ip       = DUT_IP;
    o.dest_port     = DUT_PORT;
    o.bad_checksum  = 1'b0;
    o.payload_bytes = -1;
    o.total_extra   = 0;
    o.udp_extra     = 0;
    return o;
  endfunction

  function automatic frame_t request_frame(input host_t host, input options_t o, input logic [31:0] session,
                                           input logic [15:0] sequence_number, input logic [7:0] opcode,
                                           input logic [7:0] count, input logic [31:0] address,
                                           input logic [31:0] data);
    frame_t f;
    frame_t payload;
    int     ihl = int'(o.version_ihl[3:0]);
    int     payload_bytes;
    int     total;
    logic [15:0] checksum;

    put(payload, {32'd0, session}, 4);
    put(payload, {48'd0, sequence_number}, 2);
    put(payload, {56'd0, opcode}, 1);
    put(payload, {56'd0, count}, 1);
    put(payload, {32'd0, address}, 4);
    put(payload, {32'd0, data}, 4);
    payload_bytes = (o.payload_bytes >= 0) ? o.payload_bytes : ((opcode == WRITE) ? 16 : 12);
    while (payload.size() > payload_bytes)
      void'(payload.pop_back());
    total = 4 * ihl + 8 + payload_bytes;

    put(f, {16'd0, o.dest_mac}, 6);
    put(f, {16'd0, host.mac}, 6);
    put(f, {48'd0, o.ether_type}, 2);
    put(f, {56'd0, o.version_ihl}, 1);
    put(f, 64'h00, 1);
    put(f, 64'(total + o.total_extra), 2);
    put(f, 64'h1c46, 2);
    put(f, {56'd0, o.flags}, 1);
    put(f, {56'd0, o.offset_low}, 1);
    put(f, 64'h40, 1);
    put(f, {56'd0, o.protocol}, 1);
    put(f, 64'h0000, 2);
    put(f, {32'd0, host.ip}, 4);
    put(f, {32'd0, o.dest_ip}, 4);
    for (int i = 5; i < ihl; i++)
      put(f, 64'h0101_0101, 4);
    checksum = ~ones_sum(f, 14, 4 * ihl);
    if (o.bad_checksum)
      checksum ^= 16'h0100;
    f[24] = checksum[15:8];
    f[25] = checksum[7:0];

    put(f, {48'd0, host.port}, 2);
    put(f, {48'd0, o.dest_port}, 2);
    put(f, 64'(8 + payload_bytes + o.udp_extra), 2);
    put(f, 64'h0000, 2);
    foreach (payload[i])
      f.push_back(payload[i]);
    while (f.size() < 60)
      f.push_back(8'h00);
    return f;
  endfunction

  function automatic frame_t arp_frame(input host_t host, input logic [47:0] dest_mac,
                                       input logic [15:0] operation, input logic [31:0] target_ip);
    frame_t f;
    put(f, {16'd0, dest_mac}, 6);
    put(f, {16'd0, host.mac}, 6);
    put(f, 64'h0806, 2);
    put(f, 64'h0001_0800_0604, 6);
    put(f, {48'd0, operation}, 2);
    put(f, {16'd0, host.mac}, 6);
    put(f, {32'd0, host.ip}, 4);
    put(f, 64'h0, 6);
    put(f, {32'd0, target_ip}, 4);
    while (f.size() < 60)
      f.push_back(8'h00);
    return f;
  endfunction

  // RECEIVE DRIVER
  // Bytes go in one a clock at most, with an idle clock now and then inside
  // a frame when gaps are on.
  logic gaps = 1'b1;

  task automatic send(input frame_t f, input logic good = 1'b1, input logic back_to_back = 1'b0);
    foreach (f[i]) begin
      if (gaps && i != 0 && $urandom_range(7) == 0) begin
        mac_rx_valid <= 1'b0;
        mac_rx_last  <= 1'b0;
        mac_rx_good  <= 1'b0;
        @(posedge clk_eth);
      end
      mac_rx_valid <= 1'b1;
      mac_rx_data  <= f[i];
      mac_rx_last  <= (i == f.size() - 1);
      mac_rx_good  <= (i == f.size() - 1) && good;
      @(posedge clk_eth);
    end
    if (!back_to_back) begin
      mac_rx_valid <= 1'b0;
      mac_rx_last  <= 1'b0;
      mac_rx_good  <= 1'b0;
    end
  endtask

  // RESPONSE CHECKS
  task automatic next_frame(output frame_t f, output logic found, input int timeout = 20000);
    found = 1'b0;
    for (int i = 0; i < timeout && tx_frames.size() == 0; i++)
      @(posedge clk_eth);
    if (tx_frames.size() != 0) begin
      f = tx_frames.pop_front();
      found = 1'b1;
    end
  endtask

  function automatic logic [31:0] get(input frame_t f, input int at, input int count);
    logic [31:0] value = 0;
    for (int i = 0; i < count; i++)
      value = {value[23:0], f[at + i]};
    return value;
  endfunction

  // Ethernet, IPv4 and UDP fields of a response, and its payload
  function automatic frame_t udp_payload(input frame_t f, input host_t host);
    frame_t payload;
    int length;
    if (planted("frame") && f.size() > 30)
      f[30] ^= 8'h01;
    if (f.size() < 42) begin
      fail("frame", $sformatf("response of %0d bytes", f.size()));
      return payload;
    end
    length = int'(get(f, 16, 2));
    check({f[0], f[1], f[2], f[3], f[4], f[5]} == host.mac, "frame", "destination MAC");
    check({f[6], f[7], f[8], f[9], f[10], f[11]} == DUT_MAC, "frame", "source MAC");
    check(get(f, 12, 2) == 32'h0800, "frame", "ether type");
    check(f[14] == 8'h45, "frame", "version and header length");
    check(length == f.size() - 14, "frame", $sformatf("IPv4 length %0d in %0d bytes", length, f.size()));
    check(f[20][5:0] == 0 && f[21] == 0, "frame", "fragment fields");
    check(f[23] == 8'h11, "frame", "protocol");
    check(ones_sum(f, 14, 20) == 16'hffff, "frame", "IPv4 header checksum");
    check(get(f, 26, 4) == DUT_IP, "frame", "source IP");
    check(get(f, 30, 4) == host.ip, "frame", "destination IP");
    check(get(f, 34, 2) == 32'(DUT_PORT), "frame", "source port");
    check(get(f, 36, 2) == 32'(host.port), "frame", "destination port");
    check(get(f, 38, 2) == 32'(length - 20), "frame", "UDP length");
    check(get(f, 40, 2) == 0, "frame", "UDP checksum");
    for (int i = 42; i < f.size(); i++)
      payload.push_back(f[i]);
    return payload;
  endfunction

  words_t none;

  task automatic expect_response(input host_t host, input logic [31:0] session, input logic [15:0] sequence_number,
                                 input logic [7:0] opcode, input logic [7:0] status, input logic [31:0] address,
                                 input words_t words, input string label, output frame_t payload);
    frame_t f;
    logic   found;
    payload.delete();
    next_frame(f, found);
    if (!found) begin
      fail("missing", $sformatf("%s: no response", label));
      return;
    end
    payload = udp_payload(f, host);
    if (payload.size() < 12) begin
      fail("response", $sformatf("%s: payload of %0d bytes", label, payload.size()));
      return;
    end
    if (planted("status") && label == "opcode 3")
      status = BAD_ADDRESS;
    check(get(payload, 0, 4) == session, "response", $sformatf("%s: session %h", label, get(payload, 0, 4)));
    check(get(payload, 4, 2) == 32'(sequence_number), "response",
          $sformatf("%s: sequence %0d", label, get(payload, 4, 2)));
    check(payload[6] == opcode, "response", $sformatf("%s: opcode %0d", label, payload[6]));
    check(payload[7] == status, "response", $sformatf("%s: status %0d, expected %0d", label, payload[7], status));
    check(get(payload, 8, 4) == address, "response", $sformatf("%s: address %h", label, get(payload, 8, 4)));
    if (planted("data") && label == "read ID")
      words[0] ^= 32'h1;
    check(payload.size() == 12 + 4 * words.size(), "data",
          $sformatf("%s: %0d data bytes, expected %0d", label, payload.size() - 12, 4 * words.size()));
    for (int i = 0; i < words.size() && 12 + 4 * i + 3 < payload.size(); i++)
      check(get(payload, 12 + 4 * i, 4) == words[i], "data",
            $sformatf("%s: word %0d is %h, expected %h", label, i, get(payload, 12 + 4 * i, 4), words[i]));
  endtask

  task automatic expect_silence(input string label, input int clocks = 400);
    repeat (clocks) @(posedge clk_eth);
    if (planted("silence") && label == "bad FCS") begin
      frame_t dummy;
      dummy.push_back(8'h00);
      tx_frames.push_back(dummy);
    end
    check(tx_frames.size() == 0, "unexpected", $sformatf("%s: %0d frames sent", label, tx_frames.size()));
    tx_frames.delete();
  endtask

  // HOST PROGRAMS
  host_t host_a = '{mac: 48'h02_00_00_00_00_aa, ip: 32'hc0_a8_01_0a, port: 16'd50000};
  host_t host_b = '{mac: 48'h02_00_00_00_00_bb, ip: 32'hc0_a8_01_0b, port: 16'd50123};

  int expected_dropped = 0;

  task automatic request(input host_t host, input logic [31:0] session, input logic [15:0] sequence_number,
                         input logic [7:0] opcode, input logic [7:0] count, input logic [31:0] address,
                         input logic [31:0] data, input logic [7:0] status, input words_t words,
                         input string label, output frame_t payload);
    send(request_frame(host, good_options(), session, sequence_number, opcode, count, address, data));
    expect_response(host, session, sequence_number, opcode, status, address, words, label, payload);
  endtask

  // same, without keeping the payload
  task automatic transact(input host_t host, input logic [31:0] session, input logic [15:0] sequence_number,
                          input logic [7:0] opcode, input logic [7:0] count, input logic [31:0] address,
                          input logic [31:0] data, input logic [7:0] status, input words_t words,
                          input string label);
    frame_t payload;
    request(host, session, sequence_number, opcode, count, address, data, status, words, label, payload);
  endtask

  task automatic dropped_frame(input frame_t f, input string label, input logic good = 1'b1);
    send(f, good);
    expect_silence(label);
    expected_dropped++;
  endtask

  function automatic words_t one(input logic [31:0] value);
    words_t w;
    w.push_back(value);
    return w;
  endfunction

  function automatic words_t two(input logic [31:0] first, input logic [31:0] second);
    words_t w = one(first);
    w.push_back(second);
    return w;
  endfunction

  function automatic words_t bus_words(input logic [31:0] address, input int count);
    words_t w;
    for (int i = 0; i < count; i++)
      w.push_back(u_bus.read_value(address + 32'(4 * i)));
    return w;
  endfunction

  function automatic words_t trace_words(input logic [22:0] word_address, input int count);
    words_t w;
    for (int i = 0; i < count; i++)
      w.push_back(u_trace.word_at(word_address + 23'(i)));
    return w;
  endfunction

  function automatic logic [31:0] trace_byte_address(input int record, input int word);
    return 32'h1000_0000 + 32'(8704 * record + 4 * word);
  endfunction

  // checks that the replay is byte for byte the stored response
  task automatic expect_replay(input frame_t original, input frame_t replayed, input string label);
    if (planted("replay") && label == "replay of a read" && original.size() > 12)
      original[12] ^= 8'h80;
    check(replayed.size() == original.size(), "replay", $sformatf("%s: length differs", label));
    foreach (original[i])
      if (i < replayed.size() && replayed[i] != original[i]) begin
        fail("replay", $sformatf("%s: byte %0d differs", label, i));
        break;
      end
  endtask

  task automatic expect_writes(input int count, input string label);
    int expected = count + (planted("writes") && label == "write replayed" ? 1 : 0);
    check(u_bus.write_address.size() == expected, "writes",
          $sformatf("%s: %0d bus writes, expected %0d", label, u_bus.write_address.size(), expected));
  endtask

  task automatic expect_dropped(input host_t host, input logic [31:0] session, input logic [15:0] sequence_number,
                                input string label);
    int expected = expected_dropped + (planted("dropped") && label == "drops" ? 1 : 0);
    transact(host, session, sequence_number, READ, 1, 32'h404, 0, OK, one(32'(expected)), label);
  endtask

  // TESTS
  frame_t      payload;
  frame_t      first_payload;
  frame_t      reply;
  logic        found;
  int          writes;
  int          accesses;
  logic [31:0] session_a = 32'h1234_5678;
  logic [31:0] session_c = 32'h0c0c_0c0c;
  logic [31:0] session_d = 32'h0d0d_0d0d;
  logic [31:0] session_e = 32'h0e0e_0e0e;
  logic [31:0] session_f = 32'h0f0f_0f0f;
  logic [31:0] session_g = 32'h6767_6767;
  logic [15:0] sequence_number;
  options_t    o;
  words_t      words_id_status;
  words_t      words_eth;

  task automatic report_underruns(input int clocks);
    @(posedge clk_eth);
    underrun_hold <= 1'b1;
    repeat (clocks) @(posedge clk_eth);
    underrun_hold <= 1'b0;
    @(posedge clk_eth);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (planted("soft_reset"))
      soft_reset_length = 17;
    for (int b = 0; b < 6; b++) begin
      soft_reset_high[b] = 0;
      soft_reset_pulses[b] = 0;
    end

    repeat (10) @(posedge clk_eth);
    rst_tb_n     <= 1'b1;
    rst_eth_n    <= 1'b1;
    rst_eth_rx_n <= 1'b1;
    repeat (20) @(posedge clk_eth);

    // ARP
    send(arp_frame(host_a, 48'hffff_ffff_ffff, 16'd1, DUT_IP));
    next_frame(reply, found);
    if (!found) begin
      fail("arp", "no ARP reply");
    end else begin
      if (planted("arp"))
        reply[21] = 8'h01;
      check(reply.size() == 42, "arp", $sformatf("reply of %0d bytes", reply.size()));
      check({reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]} == host_a.mac, "arp", "destination");
      check({reply[6], reply[7], reply[8], reply[9], reply[10], reply[11]} == DUT_MAC, "arp", "source");
      check(get(reply, 12, 4) == 32'h0806_0001 && get(reply, 16, 4) == 32'h0800_0604, "arp", "header");
      check(get(reply, 20, 2) == 2, "arp", "operation");
      check({reply[22], reply[23], reply[24], reply[25], reply[26], reply[27]} == DUT_MAC, "arp", "sender MAC");
      check(get(reply, 28, 4) == DUT_IP, "arp", "sender IP");
      check({reply[32], reply[33], reply[34], reply[35], reply[36], reply[37]} == host_a.mac, "arp", "target MAC");
      check(get(reply, 38, 4) == host_a.ip, "arp", "target IP");
    end
    dropped_frame(arp_frame(host_a, 48'hffff_ffff_ffff, 16'd1, DUT_IP + 1), "ARP for another address");
    dropped_frame(arp_frame(host_a, DUT_MAC, 16'd2, DUT_IP), "ARP reply");

    // SESSION A
    transact(host_a, session_a, 0, READ, 1, 32'h000, 0, OK, one(32'h6466_6478), "read ID");
    words_id_status = two(32'h6466_6478, {16'd0, STATUS_VALUE});
    words_id_status.push_back(32'h0);
    transact(host_a, session_a, 1, READ, 3, 32'h000, 0, OK, words_id_status, "read ID, STATUS, SOFT_RESET");
    transact(host_a, session_a, 2, READ, 1, 32'h400, 0, OK, one(32'h3), "read ETH_STATUS");
    transact(host_a, session_a, 3, WRITE, 1, 32'h200, 8, OK, none, "write TRAIN_LEN");
    check(u_bus.write_address.size() == 1 && u_bus.write_address[0] == 32'h200 && u_bus.write_value[0] == 8,
          "writes", "write of TRAIN_LEN on the bus");

    // replay of a read: same bytes, no bus access
    request(host_a, session_a, 4, READ, 1, 32'h200, 0, OK, one(32'h8), "read TRAIN_LEN", first_payload);
    accesses = u_bus.accesses;
    request(host_a, session_a, 4, READ, 1, 32'h200, 0, OK, one(32'h8), "replay of a read", payload);
    expect_replay(first_payload, payload, "replay of a read");
    check(u_bus.accesses == accesses, "replay", "a replayed read went to the bus");

    // replay of a write: applied once
    transact(host_a, session_a, 5, WRITE, 1, 32'h504, 32'h15, OK, none, "write TRACE_TRIG_EN");
    transact(host_a, session_a, 5, WRITE, 1, 32'h504, 32'h15, OK, none, "write replayed");
    expect_writes(2, "write replayed");

    // a number ahead is STALE, not executed and not stored
    transact(host_a, session_a, 7, WRITE, 1, 32'h504, 32'h3f, STALE, none, "sequence ahead");
    expect_writes(2, "sequence ahead");
    transact(host_a, session_a, 5, WRITE, 1, 32'h504, 32'h15, OK, none, "replay after STALE");

    // A late duplicate of an older request is STALE. Executing it would
    // apply the write out of order (host model, EXECUTE_ANY_NEW).
    transact(host_a, session_a, 4, WRITE, 1, 32'h504, 32'h2a, STALE, none, "older sequence");
    expect_writes(2, "older sequence");
    transact(host_a, session_a, 6, READ, 1, 32'h504, 0, OK, one(32'h15), "read TRACE_TRIG_EN");

    // A new program starts at 0 while the store holds number 0 of the old
    // one. The request is executed and answered with its own session
    // (host model, NO_SESSION and QUIET_RESTART).
    transact(host_a, session_c, 0, WRITE, 1, 32'h508, 32'h1, OK, none, "program C opens");
    transact(host_b, session_d, 0, WRITE, 1, 32'h508, 32'h2, OK, none, "program D opens at 0");
    expect_writes(4, "program D opens at 0");
    check(u_bus.registers[32'h508] == 2, "writes", "the write of program D");
    transact(host_a, session_c, 1, WRITE, 1, 32'h508, 32'h3, STALE, none, "program C after D opened");
    transact(host_a, session_a, 7, READ, 1, 32'h508, 0, STALE, none, "program A after D opened");
    transact(host_b, session_d, 0, WRITE, 1, 32'h508, 32'h2, OK, none, "duplicate of D");
    expect_writes(4, "duplicate of D");
    transact(host_b, session_e, 5, READ, 1, 32'h000, 0, STALE, none, "unknown session not at 0");

    // A request at 0 of another session always opens it. A duplicate of C
    // at 0 that outlives the start of D is therefore executed again, which
    // is why a new program must wait until the old one's packets are gone.
    transact(host_a, session_c, 0, WRITE, 1, 32'h508, 32'h1, OK, none, "late duplicate of C at 0");
    expect_writes(5, "late duplicate of C at 0");
    transact(host_b, session_d, 1, READ, 1, 32'h508, 0, STALE, none, "D after C reopened");
    transact(host_b, session_d, 0, WRITE, 1, 32'h508, 32'h2, OK, none, "D reopens");
    expect_writes(6, "D reopens");

    // STATUSES
    sequence_number = 1;
    transact(host_b, session_d, sequence_number, 8'd3, 1, 32'h000, 0, BAD_REQUEST, none, "opcode 3");
    request(host_b, session_d, sequence_number, 8'd3, 1, 32'h000, 0, BAD_REQUEST, none, "opcode 3 replayed",
            payload);
    sequence_number++;
    transact(host_b, session_d, sequence_number++, 8'd0, 1, 32'h000, 0, BAD_REQUEST, none, "opcode 0");
    transact(host_b, session_d, sequence_number++, WRITE, 2, 32'h200, 4, BAD_REQUEST, none, "write count 2");
    transact(host_b, session_d, sequence_number++, WRITE, 0, 32'h200, 4, BAD_REQUEST, none, "write count 0");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h202, 0, BAD_REQUEST, none, "unaligned read");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h201, 4, BAD_REQUEST, none, "unaligned write");
    expect_writes(6, "bad requests");

    transact(host_b, session_d, sequence_number++, READ, 1, 32'h00c, 0, BAD_ADDRESS, none, "unused address");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h000, 1, BAD_ADDRESS, none, "write ID");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h004, 1, BAD_ADDRESS, none, "write STATUS");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h400, 1, BAD_ADDRESS, none, "write ETH_STATUS");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h404, 1, BAD_ADDRESS, none, "write ETH_DROPPED");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h20c, 1, BAD_ADDRESS, none, "write COEF_STATUS");
    transact(host_b, session_d, sequence_number++, READ, 4, 32'h210, 0, BAD_ADDRESS, none, "read into unused");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h408, 1, BAD_ADDRESS, none, "write ETH_UNDERRUNS");
    transact(host_b, session_d, sequence_number++, READ, 3, 32'h408, 0, BAD_ADDRESS, none, "read past ETH_CLEAR");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h1200_0000, 0, BAD_ADDRESS, none, "past the buffer");
    expect_writes(6, "bad addresses");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h008, 0, OK, one(32'h0), "read SOFT_RESET");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h40c, 0, OK, one(32'h0), "read ETH_CLEAR");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h210, 0, OK, one(32'h0), "read COEF_CLEAR");
    transact(host_b, session_d, sequence_number++, READ, 3, 32'h204, 0, OK, bus_words(32'h204, 3), "three words");

    core_reset = 1'b1;
    transact(host_b, session_d, sequence_number, WRITE, 1, 32'h200, 4, IN_RESET, none, "write in reset");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h200, 4, IN_RESET, none, "IN_RESET replayed");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h20c, 0, IN_RESET, none, "read in reset");
    core_reset = 1'b0;
    expect_writes(6, "writes in reset");
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h200, 4, OK, none, "write after reset");
    expect_writes(7, "write after reset");
    rx_reset = 1'b1;
    transact(host_b, session_d, sequence_number++, READ, 4, 32'h100, 0, IN_RESET, none, "rx in reset");
    rx_reset = 1'b0;

    // The core enters reset while the second word of a read waits.
    fork
      begin
        wait (bus_req && bus_addr == 32'h204);
        repeat (3) @(posedge clk_eth);
        core_reset = 1'b1;
        repeat (50) @(posedge clk_eth);
        core_reset = 1'b0;
      end
    join_none
    transact(host_b, session_d, sequence_number++, READ, 4, 32'h200, 0, IN_RESET, none, "reset during a read");
    transact(host_b, session_d, sequence_number++, READ, 0, 32'h0010_0000, 0, OK, bus_words(32'h0010_0000, 256),
             "256 coefficient words");
    transact(host_b, session_d, sequence_number++, READ, 2, 32'h30c, 0, BAD_ADDRESS, none, "read into tx unused");

    // TRACE READOUT
    transact(host_b, session_d, sequence_number++, READ, 0, 32'h1000_0000, 0, OK, trace_words(0, 256),
             "trace 256 words");
    transact(host_b, session_d, sequence_number++, READ, 10, trace_byte_address(5, 7), 0, OK,
             trace_words(23'(2176 * 5 + 7), 10), "trace record 5");
    transact(host_b, session_d, sequence_number++, READ, 2, trace_byte_address(RECORDS - 1, 2174), 0, OK,
             trace_words(23'(2176 * RECORDS - 2), 2), "trace last words");
    transact(host_b, session_d, sequence_number++, READ, 3, trace_byte_address(RECORDS - 1, 2174), 0, BAD_ADDRESS,
             none, "trace past the end");
    transact(host_b, session_d, sequence_number++, READ, 1, trace_byte_address(RECORDS, 0), 0, BAD_ADDRESS,
             none, "trace beyond");
    transact(host_b, session_d, sequence_number++, WRITE, 1, trace_byte_address(0, 0), 1, BAD_ADDRESS,
             none, "trace write");
    trace_busy = 1'b1;
    transact(host_b, session_d, sequence_number, READ, 4, trace_byte_address(0, 0), 0, BUSY, none, "trace armed");
    transact(host_b, session_d, sequence_number++, READ, 4, trace_byte_address(0, 0), 0, BUSY, none,
             "BUSY replayed");
    trace_busy = 1'b0;
    sdram_in_reset = 1'b1;
    transact(host_b, session_d, sequence_number++, READ, 4, trace_byte_address(0, 0), 0, IN_RESET, none,
             "sdram in reset");
    sdram_in_reset = 1'b0;
    fork
      begin
        wait (u_trace.popped == 50);
        sdram_in_reset = 1'b1;
        repeat (30) @(posedge clk_eth);
        sdram_in_reset = 1'b0;
      end
    join_none
    transact(host_b, session_d, sequence_number++, READ, 200, trace_byte_address(1, 0), 0, IN_RESET, none,
             "sdram reset during readout");
    if (planted("trace")) begin
      @(posedge clk_eth);
      plant_trace_pop <= 1'b1;
      @(posedge clk_eth);
      plant_trace_pop <= 1'b0;
    end
    transact(host_b, session_d, sequence_number++, READ, 4, trace_byte_address(2, 0), 0, OK,
             trace_words(23'(2176 * 2), 4), "readout after the sdram reset");

    // DROPPED FRAMES
    expect_dropped(host_b, session_d, sequence_number++, "ARP drops");
    o = good_options();
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "bad FCS", 1'b0);
    o = good_options(); o.dest_mac = DUT_MAC ^ 48'h1;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "other MAC");
    o = good_options(); o.dest_mac = 48'hffff_ffff_ffff;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "IPv4 broadcast");
    o = good_options(); o.ether_type = 16'h86dd;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "IPv6");
    o = good_options(); o.version_ihl = 8'h46;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "IPv4 options");
    o = good_options(); o.flags = 8'h20;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "more fragments");
    o = good_options(); o.offset_low = 8'h08;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "fragment offset");
    o = good_options(); o.protocol = 8'h01;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "ICMP");
    o = good_options(); o.dest_ip = DUT_IP + 1;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "other IP");
    o = good_options(); o.dest_port = DUT_PORT + 1;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "other port");
    o = good_options(); o.bad_checksum = 1'b1;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "bad checksum");
    o = good_options(); o.payload_bytes = 11;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "payload of 11");
    o = good_options(); o.payload_bytes = 12;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, WRITE, 1, 32'h200, 0), "write of 12");
    o = good_options(); o.payload_bytes = 15;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, WRITE, 1, 32'h200, 0), "write of 15");
    o = good_options(); o.total_extra = 40;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "packet past the frame");
    o = good_options(); o.udp_extra = 4;
    dropped_frame(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), "UDP past the packet");
    expect_writes(7, "dropped frames");
    expect_dropped(host_b, session_d, sequence_number++, "drops");

    // padding after a short packet and a longer payload are both fine
    o = good_options(); o.payload_bytes = 16;
    send(request_frame(host_b, o, session_d, sequence_number, READ, 1, 32'h000, 0));
    expect_response(host_b, session_d, sequence_number++, READ, OK, 32'h000, one(32'h6466_6478), "READ of 16",
                    payload);

    // one request at a time: the second arrives while the first runs
    send(request_frame(host_b, good_options(), session_d, sequence_number, READ, 64, 32'h0010_0000, 0));
    repeat (100) @(posedge clk_eth);
    send(request_frame(host_b, good_options(), session_d, sequence_number + 1, READ, 1, 32'h000, 0));
    expected_dropped++;
    expect_response(host_b, session_d, sequence_number++, READ, OK, 32'h0010_0000, bus_words(32'h0010_0000, 64),
                    "long read", payload);
    expect_silence("request while busy");
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h000, 0, OK, one(32'h6466_6478), "resent");

    // an ARP request while a request runs is still answered
    send(request_frame(host_b, good_options(), session_d, sequence_number, READ, 32, 32'h0010_0000, 0));
    repeat (50) @(posedge clk_eth);
    send(arp_frame(host_b, 48'hffff_ffff_ffff, 16'd1, DUT_IP));
    next_frame(reply, found);
    check(found && reply.size() == 42 && get(reply, 38, 4) == host_b.ip, "arp", "ARP reply during a request");
    expect_response(host_b, session_d, sequence_number++, READ, OK, 32'h0010_0000, bus_words(32'h0010_0000, 32),
                    "read beside ARP", payload);

    // frames back to back, the first one dropped
    o = good_options(); o.dest_port = 16'd7;
    send(request_frame(host_b, o, session_d, sequence_number, READ, 1, 0, 0), 1'b1, 1'b1);
    expected_dropped++;
    gaps = 1'b0;
    send(request_frame(host_b, good_options(), session_d, sequence_number, READ, 1, 32'h404, 0), 1'b1, 1'b1);
    send(request_frame(host_b, good_options(), session_d, sequence_number + 1, READ, 1, 32'h404, 0));
    expected_dropped++;
    gaps = 1'b1;
    expect_response(host_b, session_d, sequence_number++, READ, OK, 32'h404, one(32'(expected_dropped - 1)),
                    "back to back", payload);
    expect_silence("second of back to back");

    // SOFT RESET
    if (planted("tx"))
      fork
        begin
          wait (dut.u_mac.state == dut.u_mac.DATA);
          repeat (5) @(posedge clk_eth);
          plant_tx_gap <= 1'b1;
          @(posedge clk_eth);
          plant_tx_gap <= 1'b0;
        end
      join_none
    transact(host_b, session_d, sequence_number++, WRITE, 1, 32'h008, 32'hffff_ff37, OK, none, "soft reset");
    check(soft_reset_pulses[0] == 1 && soft_reset_pulses[1] == 1 && soft_reset_pulses[2] == 1
          && soft_reset_pulses[3] == 0 && soft_reset_pulses[4] == 1 && soft_reset_pulses[5] == 1,
          "soft_reset", "request bits of a write of 0x37");
    expect_writes(7, "soft reset");

    repeat (2) report_underruns(1);
    transact(host_b, session_d, sequence_number++, READ, 1, 32'h408, 0, OK, one(32'h2), "underruns before eth reset");

    eth_reset_frames = frames_sent;
    eth_reset_armed  = 1'b1;
    transact(host_b, session_d, sequence_number, WRITE, 1, 32'h008, 32'h8, OK, none, "eth soft reset");
    wait (!rst_eth_n);
    wait (rst_eth_n);
    repeat (5) @(posedge clk_eth);
    check(soft_reset_pulses[3] == 1, "soft_reset", "eth reset requested once");
    transact(host_b, session_d, sequence_number, WRITE, 1, 32'h008, 32'h8, STALE, none, "duplicate after eth reset");
    transact(host_b, session_d, sequence_number + 1, READ, 1, 32'h400, 0, STALE, none, "next after eth reset");
    check(soft_reset_pulses[3] == 1, "soft_reset", "a STALE duplicate requested the eth reset again");
    expected_dropped = 0;
    words_eth = two(32'h3, 32'h0);
    words_eth.push_back(32'h0);
    transact(host_b, session_f, 0, READ, 3, 32'h400, 0, OK, words_eth, "new session after eth reset");

    // An outside eth reset clears the store too. A retried write at 0 is
    // then executed again, as the documents state.
    transact(host_b, session_g, 0, WRITE, 1, 32'h50c, 32'h5, OK, none, "program G opens");
    @(posedge clk_eth);
    rst_eth_n <= 1'b0;
    repeat (10) @(posedge clk_eth);
    rst_eth_n <= 1'b1;
    repeat (5) @(posedge clk_eth);
    transact(host_b, session_g, 0, WRITE, 1, 32'h50c, 32'h5, OK, none, "write at 0 after eth reset");
    expect_writes(9, "write at 0 after eth reset");
    transact(host_b, session_g, 1, READ, 1, 32'h400, 0, OK, one(32'h3), "ETH_STATUS after eth reset");
    phy_link = 1'b0;
    repeat (3) @(posedge clk_eth);
    transact(host_b, session_g, 2, READ, 1, 32'h400, 0, OK, one(32'h2), "link down");
    phy_link = 1'b1;

    // ETH_DROPPED saturates
    gaps = 1'b0;
    o = good_options();
    for (int i = 0; i < 65540; i++)
      send(request_frame(host_b, o, session_g, 3, READ, 1, 0, 0), 1'b0, i != 65539);
    gaps = 1'b1;
    repeat (10) @(posedge clk_eth);
    transact(host_b, session_g, 3, READ, 1, 32'h404, 0, OK, one(32'hffff), "ETH_DROPPED saturated");

    // ETH_UNDERRUNS AND ETH_CLEAR
    sequence_number = 4;
    repeat (3) report_underruns(1);
    words_eth = two(32'h3, 32'hffff);
    words_eth.push_back(planted("underruns") ? 32'h4 : 32'h3);
    words_eth.push_back(32'h0);
    transact(host_b, session_g, sequence_number++, READ, 4, 32'h400, 0, OK, words_eth, "eth counters");
    transact(host_b, session_g, sequence_number++, WRITE, 1, 32'h40c, 32'hffff_fffe, OK, none, "ETH_CLEAR of 0");
    transact(host_b, session_g, sequence_number++, READ, 2, 32'h404, 0, OK, two(32'hffff, 32'h3), "kept by 0");
    transact(host_b, session_g, sequence_number++, WRITE, 1, 32'h40c, 32'h1, OK, none, "ETH_CLEAR");
    transact(host_b, session_g, sequence_number++, READ, 2, 32'h404, 0, OK, two(32'h0, 32'h0), "cleared");
    report_underruns(65540);
    transact(host_b, session_g, sequence_number++, READ, 1, 32'h408, 0, OK, one(32'hffff), "ETH_UNDERRUNS saturated");

    // An underrun in the clock of the clear is lost, the next one counts.
    underrun_at_clear = 1'b1;
    transact(host_b, session_g, sequence_number++, WRITE, 1, 32'h40c, 32'h1, OK, none, "clear meets an underrun");
    underrun_at_clear = 1'b0;
    transact(host_b, session_g, sequence_number++, READ, 1, 32'h408, 0, OK, one(32'h1), "underrun after the clear");

    // A replayed clear is not executed again.
    transact(host_b, session_g, sequence_number, WRITE, 1, 32'h40c, 32'h1, OK, none, "clear before a replay");
    report_underruns(2);
    transact(host_b, session_g, sequence_number++, WRITE, 1, 32'h40c, 32'h1, OK, none, "clear replayed");
    transact(host_b, session_g, sequence_number++, READ, 1, 32'h408, 0, OK, one(32'h2), "not cleared by the replay");
    expect_writes(9, "eth clears");

    // BUS MONITOR PLANT
    if (planted("bus"))
      fork
        begin
          wait (bus_req);
          repeat (2) @(posedge clk_eth);
          plant_bus_address <= 1'b1;
          @(posedge clk_eth);
          plant_bus_address <= 1'b0;
        end
      join_none
    transact(host_b, session_g, sequence_number++, READ, 1, 32'h204, 0, OK, bus_words(32'h204, 1), "last read");

    // RESULT
    repeat (50) @(posedge clk_eth);
    errors += u_bus.errors + u_trace.errors + dut.u_mac.underruns;
    if (errors == 0)
      $display("tb_eth_host: PASS, %0d checks", checks);
    else
      $display("tb_eth_host: FAIL, %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR [timeout] tb_eth_host did not finish");
    $display("tb_eth_host: FAIL, time-out");
    $finish;
  end

endmodule
