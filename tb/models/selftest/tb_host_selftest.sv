// Runs the host model against a small responder that plays the device, cleanly or with one planted fault.
`timescale 1ps / 1ps

module tb_host_selftest;
  localparam logic [47:0] DEVICE_MAC = 48'h02_00_00_00_fd_01;
  localparam logic [31:0] DEVICE_IP  = 32'hc0_a8_01_32;

  wire        rxc, rx_ctl;
  wire  [3:0] rxd;
  logic       txc = 0;
  logic       tx_ctl = 0;
  logic [3:0] txd = '0;
  wire        trig;

  rgmii_host_model host (
    .eth_rxc(rxc), .eth_rx_ctl(rx_ctl), .eth_rxd(rxd),
    .eth_txc(txc), .eth_tx_ctl(tx_ctl), .eth_txd(txd), .trig
  );

  string test;
  int    dropped = 0;
  int    requests = 0;
  int    executed = 0;
  int    faults_left = 1;
  bit    trig_seen = 0;

  always @(posedge trig) trig_seen = 1;

  // DEVICE RECEIVE
  // Samples both edges of the host's receive clock, data centred between them.
  logic [7:0] in_bytes [$];
  logic [3:0] in_low;
  logic       in_valid = 0;
  bit         in_active = 0;

  always @(posedge rxc) begin
    in_low = rxd;
    in_valid = rx_ctl;
  end

  always @(negedge rxc) begin
    if (in_valid) begin
      in_bytes.push_back({rxd, in_low});
      in_active = 1;
    end else if (in_active) begin
      take_frame(in_bytes);
      in_bytes = {};
      in_active = 0;
    end
  end

  // DEVICE TRANSMIT
  // Data changes on the clk_eth edges and eth_txc follows 2 ns later, as in the design.
  logic [8:0] out_queue [$];

  initial forever begin
    logic [8:0] entry;
    entry = out_queue.size() > 0 ? out_queue.pop_front() : 9'h000;
    txd = entry[3:0];
    tx_ctl = entry[8];
    #2000 txc = 1;
    #2000;
    txd = entry[7:4];
    tx_ctl = entry[8];
    #2000 txc = 0;
    #2000;
  end

  // True once, for the first frame that the planted fault can apply to.
  function automatic bit fault(string name);
    if (test != name || faults_left == 0) return 0;
    faults_left--;
    return 1;
  endfunction

  function automatic void send(logic [7:0] frame [$]);
    logic [31:0] fcs;
    int preamble = fault("preamble") ? 6 : 7;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = host.frame_crc(frame, frame.size());
    if (fault("fcs")) fcs ^= 32'h0001_0000;
    for (int i = 0; i < preamble; i++) out_queue.push_back({1'b1, 8'h55});
    out_queue.push_back({1'b1, 8'hd5});
    foreach (frame[i]) out_queue.push_back({1'b1, frame[i]});
    for (int i = 0; i < 4; i++) out_queue.push_back({1'b1, fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++) out_queue.push_back(9'h000);
  endfunction

  // DEVICE BEHAVIOUR
  logic [31:0] stored_session = 0;
  logic [15:0] stored_sequence = 0;
  bit          session_open = 0;
  logic [7:0]  stored_response [$];
  logic [31:0] registers [16];

  initial foreach (registers[i]) registers[i] = 32'h1000_0000 + i;

  function automatic void take_frame(logic [7:0] bytes [$]);
    logic [7:0] frame [$];
    int length;
    if (bytes.size() < 8 + 64) return;
    for (int i = 8; i < bytes.size(); i++) frame.push_back(bytes[i]);
    length = frame.size();
    if (host.frame_crc(frame, length - 4) != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]}) begin
      dropped++;
      return;
    end
    if (host.get16(frame, 12) == 16'h0806 && host.get16(frame, 20) == 1 && host.get32(frame, 38) == DEVICE_IP)
      arp_reply(frame);
    else if (host.get16(frame, 12) == 16'h0800 && frame[23] == 17 && host.get16(frame, 36) == 4660)
      answer(frame);
  endfunction

  function automatic void arp_reply(logic [7:0] request [$]);
    logic [7:0] frame [$];
    host.put48(frame, host.get48(request, 22));
    host.put48(frame, DEVICE_MAC);
    host.put16(frame, fault("ethertype") ? 16'h0807 : 16'h0806);
    host.put16(frame, 16'd1);
    host.put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    host.put16(frame, 16'd2);
    host.put48(frame, DEVICE_MAC);
    host.put32(frame, fault("arp") ? DEVICE_IP + 1 : DEVICE_IP);
    host.put48(frame, host.get48(request, 22));
    host.put32(frame, host.get32(request, 28));
    send(frame);
  endfunction

  // Session rules of the request engine: replay the stored response, execute the next
  // sequence number or sequence 0 of a new session, answer anything else STALE.
  function automatic void answer(logic [7:0] request [$]);
    logic [31:0] session = host.get32(request, 42);
    logic [15:0] sequence_number = host.get16(request, 46);
    logic [7:0]  opcode = request[48];
    logic [7:0]  count = request[49];
    logic [31:0] address = host.get32(request, 50);
    logic [7:0]  payload [$];
    requests++;
    if (session_open && session == stored_session && sequence_number == stored_sequence) begin
      reply(request, stored_response);
      return;
    end
    host.put32(payload, session);
    host.put16(payload, sequence_number);
    payload.push_back(opcode);
    if ((session_open && session == stored_session && sequence_number == stored_sequence + 16'd1)
        || (sequence_number == 0 && !(session_open && session == stored_session))) begin
      executed++;
      payload.push_back(8'd0);
      host.put32(payload, address);
      if (opcode == 1) for (int i = 0; i < count; i++) host.put32(payload, registers[(address / 4 + i) % 16]);
      else registers[(address / 4) % 16] = host.get32(request, 54);
      stored_session = session;
      stored_sequence = sequence_number;
      stored_response = payload;
      session_open = 1;
    end else begin
      payload.push_back(8'd1);
      host.put32(payload, address);
    end
    reply(request, payload);
  endfunction

  function automatic void reply(logic [7:0] request [$], logic [7:0] payload [$]);
    logic [7:0] frame [$];
    logic [31:0] sum;
    int udp_length = 8 + payload.size();
    host.put48(frame, host.get48(request, 6));
    host.put48(frame, DEVICE_MAC);
    host.put16(frame, 16'h0800);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    host.put16(frame, 16'(20 + udp_length));
    host.put16(frame, 16'h0000);
    host.put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    host.put16(frame, 16'h0000);
    host.put32(frame, DEVICE_IP);
    host.put32(frame, host.get32(request, 26));
    sum = host.fold(host.ones_sum(frame, 14, 20, 0));
    if (fault("ipsum")) sum ^= 32'h0000_0001;
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    host.put16(frame, fault("port") ? 16'd4661 : 16'd4660);
    host.put16(frame, host.get16(request, 34));
    host.put16(frame, 16'(fault("udplen") ? udp_length + 4 : udp_length));
    host.put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    send(frame);
  endfunction

  // RUN
  initial begin
    int log_file;
    string script, out;
    logic [7:0] check [$];
    if (!$value$plusargs("test=%s", test)) test = "clean";
    if (!$value$plusargs("host=%s", script)) $fatal(1, "no +host= script");
    if (!$value$plusargs("out=%s", out)) $fatal(1, "no +out= directory");
    log_file = $fopen({out, "/host.log"}, "w");
    if (log_file == 0) $fatal(1, "cannot write %s/host.log", out);
    host.log_file = log_file;
    host.timeout_us = 20.0;
    host.ppm = 100.0;

    // CRC-32 of "123456789" is 0xcbf43926
    for (int i = 0; i < 9; i++) check.push_back(8'h31 + i);
    if (host.frame_crc(check, 9) != 32'hcbf4_3926) $fatal(1, "CRC-32 check value wrong");

    #1_000_000;
    host.run_script(script);
    #5_000_000;
    host.report();
    $display("RESULT test %s model_errors %0d requests %0d executed %0d dropped %0d trig %0d registers_5 %08x",
             test, host.errors, requests, executed, dropped, trig_seen, registers[5]);
    $fclose(log_file);
    $finish;
  end

endmodule
