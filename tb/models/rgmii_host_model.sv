// Host on the far side of the PHY: RGMII frames, ARP, UDP requests from a script, and frame checks.
`timescale 1ps / 1ps

module rgmii_host_model #(
  parameter logic [47:0] HOST_MAC    = 48'h02_00_00_00_00_10,
  parameter logic [31:0] HOST_IP     = 32'hc0_a8_01_0a,     // 192.168.1.10
  parameter logic [15:0] HOST_PORT   = 16'd50000,
  parameter logic [47:0] DEVICE_MAC  = 48'h02_00_00_00_fd_01, // until an ARP reply gives it
  parameter logic [31:0] DEVICE_IP   = 32'hc0_a8_01_32,     // 192.168.1.50
  parameter logic [15:0] DEVICE_PORT = 16'd4660,
  parameter real         PERIOD_PS   = 8000.0,
  parameter int          RETRIES     = 20                   // resends of one request before giving up
) (
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd,
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd,
  output logic       trig
);

  // SETTINGS AND RESULTS
  real    ppm = 0.0;
  real    timeout_us = 200.0;
  int     log_file = 0;
  bit     enabled = 1;                                      // transmit pins ignored while clear
  int     errors = 0;
  int     frames_sent = 0;
  int     frames_received = 0;
  int     responses = 0;
  int     timeouts = 0;
  bit     script_running = 0;
  bit     script_done = 0;
  int     script_line = 0;
  logic [47:0] device_mac = DEVICE_MAC;
  bit     device_mac_known = 0;

  initial trig = 0;

  function automatic void log_line(string text);
    if (log_file != 0) $fwrite(log_file, "%s\n", text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("HOST ERROR %0t: %s", $time, text);
    log_line($sformatf("error %0d %s", $time, text));
  endfunction

  // CRC-32 OF ETHERNET
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc ^= {24'h0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(logic [7:0] bytes [$], int count);
    logic [31:0] crc = '1;
    for (int i = 0; i < count; i++) crc = crc_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // Ones' complement sum of 16-bit words, bytes from `first` for `count`.
  function automatic logic [31:0] ones_sum(logic [7:0] bytes [$], int first, int count, logic [31:0] sum);
    for (int i = 0; i < count; i += 2)
      sum += {bytes[first + i], (i + 1 < count) ? bytes[first + i + 1] : 8'h00};
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put16(ref logic [7:0] bytes [$], input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref logic [7:0] bytes [$], input logic [31:0] value);
    put16(bytes, value[31:16]);
    put16(bytes, value[15:0]);
  endfunction

  function automatic void put48(ref logic [7:0] bytes [$], input logic [47:0] value);
    put16(bytes, value[47:32]);
    put32(bytes, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(logic [7:0] bytes [$], int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  function automatic logic [31:0] get32(logic [7:0] bytes [$], int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  function automatic logic [47:0] get48(logic [7:0] bytes [$], int at);
    return {get16(bytes, at), get32(bytes, at + 2)};
  endfunction

  function automatic string mac_text(logic [47:0] mac);
    return $sformatf("%02x:%02x:%02x:%02x:%02x:%02x", mac[47:40], mac[39:32], mac[31:24], mac[23:16], mac[15:8], mac[7:0]);
  endfunction

  // RECEIVE PATH TO THE DEVICE
  // One entry a clock: [9] RX_ER, [8] RX_DV, [7:0] the byte.
  logic [9:0] line_queue [$];

  // Edges are placed on an absolute real time base, so the ppm offset survives the
  // rounding of each delay to 1 ps.
  real line_time = 0.0;

  task automatic quarter_step();
    line_time += PERIOD_PS / 4.0 / (1.0 + 1.0e-6 * ppm);
    if (longint'(line_time) > $time) #(longint'(line_time) - $time);
  endtask

  // A PHY without link or in reset has no receive clock. With rxc_running clear the
  // clock stops low after the current frame, frames already queued wait for the
  // restart, and a frame sent while it is stopped is lost. The restart takes up the
  // time base anew, so no edges are made up for the stop.
  bit rxc_running = 1;
  bit rxc_stopped = 0;
  bit line_in_frame = 0;

  initial begin
    logic [9:0] entry;
    eth_rxc = 0;
    eth_rx_ctl = 0;
    eth_rxd = 4'hd;
    forever begin
      if (!rxc_running && !line_in_frame) begin
        rxc_stopped = 1;
        eth_rx_ctl = 0;
        log_line($sformatf("rxc %0d stop", $time));
        wait (rxc_running);
        line_time = $realtime;
        rxc_stopped = 0;
        log_line($sformatf("rxc %0d start", $time));
      end
      entry = line_queue.size() > 0 ? line_queue.pop_front() : 10'h00d;
      line_in_frame = entry[8];
      eth_rxd = entry[3:0];
      eth_rx_ctl = entry[8];
      quarter_step();
      eth_rxc = 1;
      quarter_step();
      eth_rxd = entry[7:4];
      eth_rx_ctl = entry[8] ^ entry[9];
      quarter_step();
      eth_rxc = 0;
      quarter_step();
    end
  end

  // Idle clocks carry the in-band status (link up, 1000 Mb/s, full duplex) on RXD.
  task automatic send_frame(logic [7:0] frame [$], bit bad_fcs);
    logic [31:0] fcs;
    if (rxc_stopped) begin
      log_line($sformatf("rxc %0d lost", $time));
      return;
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = frame_crc(frame, frame.size());
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) line_queue.push_back({2'b01, 8'h55});
    line_queue.push_back({2'b01, 8'hd5});
    foreach (frame[i]) line_queue.push_back({2'b01, frame[i]});
    for (int i = 0; i < 4; i++) line_queue.push_back({2'b01, fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++) line_queue.push_back(10'h00d);
    frames_sent++;
  endtask

  // FRAMES
  logic [15:0] ip_identification = 0;

  function automatic void arp_request(ref logic [7:0] frame [$]);
    put48(frame, 48'hffff_ffff_ffff);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'd1);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, DEVICE_IP);
  endfunction

  function automatic void udp_request(ref logic [7:0] frame [$], input logic [7:0] payload [$]);
    logic [31:0] sum;
    int header, udp;
    put48(frame, device_mac);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    header = frame.size();
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, ip_identification++);
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, DEVICE_IP);
    sum = fold(ones_sum(frame, header, 20, 0));
    frame[header + 10] = ~sum[15:8];
    frame[header + 11] = ~sum[7:0];
    udp = frame.size();
    put16(frame, HOST_PORT);
    put16(frame, DEVICE_PORT);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    sum = ones_sum(frame, header + 12, 8, 0) + 32'd17 + 32'(8 + payload.size());
    sum = fold(ones_sum(frame, udp, 8 + payload.size(), sum));
    if (sum == 16'hffff) sum = 0;
    frame[udp + 6] = ~sum[15:8];
    frame[udp + 7] = ~sum[7:0];
  endfunction

  // Request frames with one header field spoiled, which the device must drop.
  // The IPv4 header checksum is made again after the change, except for `checksum`.
  function automatic bit spoil(ref logic [7:0] frame [$], input string kind);
    logic [31:0] sum;
    bit refresh = 1;
    case (kind)
      "ethertype": begin frame[12] = 8'h86; frame[13] = 8'hdd; end
      "mac":       frame[5] ^= 8'h01;
      "ihl":       frame[14] = 8'h46;
      "fragment":  frame[20] |= 8'h20;
      "protocol":  frame[23] = 8'd6;
      "ip":        frame[33] ^= 8'h01;
      "port":      frame[37] ^= 8'h01;
      "checksum":  begin frame[24] ^= 8'h01; refresh = 0; end
      "ip_length": frame[17] += 8'd40;
      "udp_length": begin frame[39] += 8'd4; refresh = 0; end
      default:     return 0;
    endcase
    if (refresh) begin
      frame[24] = 8'h00;
      frame[25] = 8'h00;
      sum = fold(ones_sum(frame, 14, 20, 0));
      frame[24] = ~sum[15:8];
      frame[25] = ~sum[7:0];
    end
    return 1;
  endfunction

  // TRANSMIT PATH FROM THE DEVICE
  // RGMII transmit data is centred on eth_txc, so both edges sample directly.
  logic [7:0] rx_bytes [$];
  bit         rx_active = 0;
  bit         rx_error = 0;
  logic [3:0] low_nibble;
  logic       enable_rise = 0;

  always @(posedge eth_txc) begin
    low_nibble = eth_txd;
    enable_rise = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    if (!enabled) begin
      rx_bytes = {};
      rx_active = 0;
      rx_error = 0;
    end else if (enable_rise) begin
      rx_bytes.push_back({eth_txd, low_nibble});
      rx_active = 1;
      if (eth_tx_ctl !== enable_rise) rx_error = 1;
    end else if (rx_active) begin
      check_frame(rx_bytes, rx_error);
      rx_bytes = {};
      rx_active = 0;
      rx_error = 0;
    end
  end

  // BRIDGE
  // With `forward` set, the payload of every UDP response is queued here for the
  // co-simulation bridge of tb_top, which also hands in its requests.
  bit          forward = 0;
  logic [7:0]  forward_bytes [$];
  int          forward_lengths [$];

  task automatic send_payload(logic [7:0] payload [$]);
    logic [7:0] frame [$];
    udp_request(frame, payload);
    send_frame(frame, 0);
  endtask

  // RESPONSES
  logic [31:0] wait_session;
  logic [15:0] wait_sequence;
  bit          waiting = 0;
  bit          answered = 0;
  logic [7:0]  answer_status;
  logic [31:0] answer_words [$];
  string       wait_label = "-";
  bit          arp_waiting = 0;
  bit          arp_answered = 0;

  function automatic void check_frame(logic [7:0] bytes [$], bit line_error);
    logic [7:0] frame [$];
    int length, start;
    logic [15:0] kind;
    frames_received++;

    // preamble, SFD, FCS
    start = 0;
    while (start < bytes.size() && bytes[start] == 8'h55) start++;
    if (start != 7 || start >= bytes.size() || bytes[start] != 8'hd5) begin
      fail($sformatf("preamble of %0d bytes 0x55 and no SFD after it", start));
      return;
    end
    for (int i = start + 1; i < bytes.size(); i++) frame.push_back(bytes[i]);
    length = frame.size();
    if (line_error) fail("TX_ER asserted inside a frame");
    if (length < 64) begin
      fail($sformatf("frame of %0d bytes, 64 is the minimum", length));
      return;
    end
    if (frame_crc(frame, length - 4) != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]}) begin
      fail("FCS wrong");
      return;
    end
    void'(frame.pop_back());
    void'(frame.pop_back());
    void'(frame.pop_back());
    void'(frame.pop_back());

    // Ethernet
    if (get48(frame, 0) != HOST_MAC) fail($sformatf("destination %s is not the host", mac_text(get48(frame, 0))));
    if (device_mac_known && get48(frame, 6) != device_mac)
      fail($sformatf("source %s is not the device's %s", mac_text(get48(frame, 6)), mac_text(device_mac)));
    kind = get16(frame, 12);
    if (kind == 16'h0806) check_arp(frame);
    else if (kind == 16'h0800) check_udp(frame);
    else fail($sformatf("EtherType 0x%04x", kind));
  endfunction

  function automatic void check_arp(logic [7:0] frame [$]);
    if (get16(frame, 14) != 1 || get16(frame, 16) != 16'h0800 || frame[18] != 6 || frame[19] != 4) begin
      fail("ARP reply with wrong hardware or protocol fields");
      return;
    end
    if (get16(frame, 20) != 2) begin
      fail($sformatf("ARP operation %0d, only replies are expected", get16(frame, 20)));
      return;
    end
    if (get48(frame, 22) != get48(frame, 6)) fail("ARP sender MAC differs from the frame source");
    if (get32(frame, 28) != DEVICE_IP) fail($sformatf("ARP sender IP %08x", get32(frame, 28)));
    if (get48(frame, 32) != HOST_MAC) fail("ARP target MAC is not the host");
    if (get32(frame, 38) != HOST_IP) fail($sformatf("ARP target IP %08x", get32(frame, 38)));
    device_mac = get48(frame, 22);
    device_mac_known = 1;
    log_line($sformatf("arp %0d %s", $time, mac_text(device_mac)));
    if (arp_waiting) arp_answered = 1;
  endfunction

  function automatic void check_udp(logic [7:0] frame [$]);
    int total, udp_length, payload, words;
    logic [31:0] sum;
    logic [31:0] session;
    logic [15:0] sequence_number;
    logic [31:0] response_words [$];
    string text;

    // IPv4
    if (frame[14] != 8'h45) begin
      fail($sformatf("IPv4 version and IHL 0x%02x", frame[14]));
      return;
    end
    total = get16(frame, 16);
    if (total < 28 || 14 + total > frame.size()) begin
      fail($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size() + 4));
      return;
    end
    if (fold(ones_sum(frame, 14, 20, 0)) != 16'hffff) fail("IPv4 header checksum wrong");
    if ((get16(frame, 20) & 16'h3fff) != 0) fail("IPv4 fragment");
    if (frame[22] == 0) fail("IPv4 TTL 0");
    if (frame[23] != 17) begin
      fail($sformatf("IPv4 protocol %0d", frame[23]));
      return;
    end
    if (get32(frame, 26) != DEVICE_IP) fail($sformatf("IPv4 source %08x", get32(frame, 26)));
    if (get32(frame, 30) != HOST_IP) fail($sformatf("IPv4 destination %08x", get32(frame, 30)));

    // UDP
    if (get16(frame, 34) != DEVICE_PORT) fail($sformatf("UDP source port %0d", get16(frame, 34)));
    if (get16(frame, 36) != HOST_PORT) fail($sformatf("UDP destination port %0d", get16(frame, 36)));
    udp_length = get16(frame, 38);
    if (udp_length != total - 20) begin
      fail($sformatf("UDP length %0d, IPv4 says %0d", udp_length, total - 20));
      return;
    end
    if (get16(frame, 40) != 0) begin
      sum = ones_sum(frame, 26, 8, 0) + 32'd17 + 32'(udp_length);
      if (fold(ones_sum(frame, 34, udp_length, sum)) != 16'hffff) fail("UDP checksum wrong");
    end

    // bridge
    if (forward) begin
      for (int i = 0; i < udp_length - 8; i++) forward_bytes.push_back(frame[42 + i]);
      forward_lengths.push_back(udp_length - 8);
    end

    // response
    payload = udp_length - 8;
    if (payload < 12 || payload % 4 != 0) begin
      fail($sformatf("response of %0d bytes", payload));
      return;
    end
    words = (payload - 12) / 4;
    session = get32(frame, 42);
    sequence_number = get16(frame, 46);
    for (int i = 0; i < words; i++) response_words.push_back(get32(frame, 54 + 4 * i));
    if (frame[49] != 0 && words != 0) fail($sformatf("response with status %0d carries %0d words", frame[49], words));
    responses++;
    text = $sformatf("rsp %0d %08x %0d %0d %0d %08x %0d", $time, session, sequence_number, frame[48], frame[49],
                     get32(frame, 50), words);
    foreach (response_words[i]) text = {text, $sformatf(" %08x", response_words[i])};
    if (waiting && session == wait_session && sequence_number == wait_sequence) begin
      text = {text, " ", wait_label};
      answered = 1;
      answer_status = frame[49];
      answer_words = response_words;
      waiting = 0;
    end else begin
      text = {text, " -"};
    end
    log_line(text);
  endfunction

  // SCRIPT COMMANDS
  logic [31:0] session = 0;
  logic [15:0] sequence_number = 0;
  bit          lose_next = 0;
  bit          duplicate_next = 0;
  bit          corrupt_next = 0;

  function automatic void request_payload(ref logic [7:0] payload [$], input logic [31:0] request_session,
                                          logic [15:0] request_sequence, logic [7:0] opcode, logic [7:0] count,
                                          logic [31:0] address, logic [31:0] data, bit with_data);
    put32(payload, request_session);
    put16(payload, request_sequence);
    payload.push_back(opcode);
    payload.push_back(count);
    put32(payload, address);
    if (with_data) put32(payload, data);
  endfunction

  // One transmission, shaped by a pending lose, duplicate or corrupt.
  task automatic transmit(logic [7:0] frame [$]);
    if (lose_next) begin
      lose_next = 0;
      return;
    end
    send_frame(frame, corrupt_next);
    corrupt_next = 0;
    if (duplicate_next) begin
      duplicate_next = 0;
      send_frame(frame, 0);
    end
  endtask

  task automatic wait_answer(realtime deadline);
    while (!answered && $realtime < deadline) #(100_000);
  endtask

  task automatic wait_arp(realtime deadline);
    while (!arp_answered && $realtime < deadline) #(100_000);
  endtask

  // Sends one request and waits for its response, resending it unchanged after each
  // time-out unless `once`. Returns 1 when answered.
  task automatic exchange(logic [31:0] request_session, logic [15:0] request_sequence, logic [7:0] opcode,
                          logic [7:0] count, logic [31:0] address, logic [31:0] data, bit with_data,
                          string label, bit once, output bit done);
    logic [7:0] payload [$];
    logic [7:0] frame [$];
    request_payload(payload, request_session, request_sequence, opcode, count, address, data, with_data);
    udp_request(frame, payload);
    done = 0;
    for (int attempt = 0; attempt <= (once ? 0 : RETRIES); attempt++) begin
      wait_session = request_session;
      wait_sequence = request_sequence;
      wait_label = label;
      answered = 0;
      waiting = 1;
      log_line($sformatf("req %0d %08x %0d %0d %0d %08x %08x %s", $time, request_session, request_sequence,
                         opcode, count, address, data, label));
      transmit(frame);
      wait_answer($realtime + timeout_us * 1.0e6);
      waiting = 0;
      if (answered) begin
        done = 1;
        return;
      end
      timeouts++;
      log_line($sformatf("timeout %0d %s", $time, label));
    end
    if (!once) fail($sformatf("no response to %s after %0d attempts", label, RETRIES + 1));
  endtask

  // One spoiled frame, sent once and not waited for. An ARP request for
  // another address is the `arp` kind.
  task automatic send_bad(string kind, string label);
    logic [7:0] payload [$];
    logic [7:0] frame [$];
    if (kind == "arp") begin
      arp_request(frame);
      frame[41] ^= 8'h01;
    end else begin
      request_payload(payload, session, sequence_number, 8'd1, 8'd1, 32'h0, 32'h0, 0);
      udp_request(frame, payload);
      if (!spoil(frame, kind)) begin
        fail($sformatf("host script line %0d: unknown frame fault %s", script_line, kind));
        return;
      end
    end
    log_line($sformatf("bad %0d %s %08x %0d %s", $time, kind, session, sequence_number, label));
    transmit(frame);
  endtask

  task automatic arp(string label);
    logic [7:0] frame [$];
    arp_request(frame);
    for (int attempt = 0; attempt <= RETRIES; attempt++) begin
      arp_answered = 0;
      arp_waiting = 1;
      transmit(frame);
      wait_arp($realtime + timeout_us * 1.0e6);
      arp_waiting = 0;
      if (arp_answered) return;
      timeouts++;
      log_line($sformatf("timeout %0d %s", $time, label));
    end
    fail("no ARP reply");
  endtask

  // SCRIPT
  function automatic void split(string line, ref string words [$]);
    string word = "";
    words = {};
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic logic [31:0] number(string text);
    logic [31:0] value;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    end else begin
      void'($sscanf(text, "%d", value));
    end
    return value;
  endfunction

  function automatic string rest(string words [$], int first);
    string text = "";
    for (int i = first; i < words.size(); i++) text = i == first ? words[i] : {text, " ", words[i]};
    return text.len() > 0 ? text : "-";
  endfunction

  task automatic run_script(string path);
    int file;
    string line;
    string words [$];
    bit done;
    script_running = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read host script %s", path));
      script_running = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      script_line++;
      split(line, words);
      if (words.size() == 0) continue;
      case (words[0])
        "at": begin
          realtime target = words[1].atoreal() * 1.0e6;
          if (target > $realtime) #(target - $realtime);
        end
        "wait": #(words[1].atoreal() * 1.0e6);
        "arp": arp(words.size() > 1 ? rest(words, 1) : "arp");
        "session": begin
          void'($sscanf(words[1], "%h", session));
          sequence_number = 0;
        end
        "read": begin
          exchange(session, sequence_number, 8'd1, 8'(number(words[2])), number(words[1]), 32'h0, 0,
                   rest(words, 3), 0, done);
          sequence_number++;
        end
        "write": begin
          exchange(session, sequence_number, 8'd2, 8'd1, number(words[1]), number(words[2]), 1,
                   rest(words, 3), 0, done);
          sequence_number++;
        end
        "raw": begin
          logic [31:0] raw_session;
          bit with_data = words.size() > 6 && !(words[6].len() > 0 && (words[6][0] < "0" || words[6][0] > "9"));
          void'($sscanf(words[1], "%h", raw_session));
          exchange(raw_session, 16'(number(words[2])), 8'(number(words[3])), 8'(number(words[4])),
                   number(words[5]), with_data ? number(words[6]) : 32'h0, with_data,
                   rest(words, with_data ? 7 : 6), 1, done);
        end
        "bad": send_bad(words[1], rest(words, 2));
        "lose": lose_next = 1;
        "duplicate": duplicate_next = 1;
        "corrupt": corrupt_next = 1;
        "trig": trig = number(words[1]) != 0;
        "poll": begin
          realtime deadline = $realtime + words[4].atoreal() * 1.0e6;
          logic [31:0] mask = number(words[2]);
          logic [31:0] want = number(words[3]);
          bit matched = 0;
          while (!matched && $realtime < deadline) begin
            exchange(session, sequence_number, 8'd1, 8'd1, number(words[1]), 32'h0, 0, rest(words, 5), 0, done);
            sequence_number++;
            if (done && answer_status == 0 && answer_words.size() == 1 && (answer_words[0] & mask) == want)
              matched = 1;
            else
              #(2_000_000);
          end
          if (!matched) log_line($sformatf("timeout %0d %s", $time, rest(words, 5)));
        end
        "mark": log_line($sformatf("mark %0d %s", $time, rest(words, 1)));
        default: fail($sformatf("host script line %0d: unknown command %s", script_line, words[0]));
      endcase
    end
    $fclose(file);
    script_running = 0;
    script_done = 1;
    log_line($sformatf("mark %0d end of script", $time));
  endtask

  task automatic report();
    $display("host %0t errors %0d sent %0d received %0d responses %0d timeouts %0d script %s",
             $time, errors, frames_sent, frames_received, responses, timeouts,
             script_done ? "done" : (script_running ? $sformatf("stopped at line %0d", script_line) : "none"));
  endtask

endmodule
