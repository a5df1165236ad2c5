// Behavioural stand-in for the top level that replays the model's frames with the planned latency.
`timescale 1ps / 1ps

module diabase_fdx_top #(
  parameter int TRAIN_LEN_RESET = 16,
  // shell parameters of the real top level, unused here
  parameter int START_HOLDOFF     = 0,
  parameter int TRACE_RECORDS     = 3855,
  parameter int PHY_RESET_CYCLES  = 1_250_000,
  parameter int PHY_WAKE_CYCLES   = 625_000,
  parameter int MDIO_POLL_CYCLES  = 125_000,
  parameter int SDRAM_INIT_CYCLES = 20_000
) (
  input  logic        rx_clk,
  input  logic [11:0] rx_lane,
  output logic        tx_clk,
  output logic [5:0]  tx_lane,
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        trig_in,
  output logic        trig_out,
  output logic [3:0]  status,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n
);
  import tb_code_pkg::*;

  localparam int RELEASE_RX_CYCLES = 16500;      // 8,250 clk_rx
  localparam int SYMBOL_CHARS_X10 = 27648;

  wire [5:0] soft_reset = 6'b000000;

  assign trig_out = 1'b0;
  assign status = 4'b0000;
  assign {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 6'b000000;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '0;
  assign {eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n} = 4'b0000;
  assign eth_txd = '0;

  // CASE DATA
  string case_dir, fault;
  int unsigned last_char [$];
  bit          symbol_train [$];
  int unsigned symbol_m [$];
  int          set_earliest [$];
  logic [31:0] expected [longint];

  function automatic longint tone_key(int s, int p, int v, int k);
    return ((longint'(s) * 3 + p) * 64 + v) * 1024 + k;
  endfunction

  initial begin
    int file, scanned, s, p, v, k, zi, zq, first, last, earliest, latest, first_char, train, m;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "stand-in: no +case=");
    if (!$value$plusargs("standin_fault=%s", fault)) fault = "none";

    file = $fopen({case_dir, "/symbols.txt"}, "r");
    while (file != 0 && !$feof(file)) begin
      scanned = $fscanf(file, "%d %d %d %d %d\n", s, first_char, last, train, m);
      if (scanned != 5) break;
      last_char.push_back(last);
      symbol_train.push_back(train[0]);
      symbol_m.push_back(m);
    end
    if (file != 0) $fclose(file);

    file = $fopen({case_dir, "/sets.txt"}, "r");
    while (file != 0 && !$feof(file)) begin
      scanned = $fscanf(file, "%d %d %d %d %d\n", v, first, last, earliest, latest);
      if (scanned != 5) break;
      set_earliest.push_back((earliest + latest) / 2);
    end
    if (file != 0) $fclose(file);

    file = $fopen({case_dir, "/expected.txt"}, "r");
    while (file != 0 && !$feof(file)) begin
      scanned = $fscanf(file, "%d %d %d %d %d %d\n", s, p, v, k, zi, zq);
      if (scanned != 6) break;
      expected[tone_key(s, p, v, k)] = {zi[15:0], zq[15:0]};
    end
    if (file != 0) $fclose(file);
    $display("stand-in: %0d symbols, %0d sets, %0d tones, fault %s",
             last_char.size(), set_earliest.size(), expected.num(), fault);
  end

  // OUTPUT CLOCK
  // Twelve output clock periods per local oscillator period, spread over the last
  // measured period so that the output follows the oscillator offset.
  real ref_period = 40000.0;
  realtime ref_last = 0;

  always @(posedge ref_clk) begin
    if (ref_last > 0) ref_period = $realtime - ref_last;
    ref_last = $realtime;
  end

  initial begin
    real at = 1000.0;
    tx_clk = 0;
    forever begin
      at += ref_period / 24.0;
      #(longint'(at) - $time);
      tx_clk = !tx_clk;
    end
  end

  // CHARACTER QUEUES
  typedef struct packed {
    logic       control;
    logic [7:0] value;
  } character_t;

  // Fixed rings rather than queues, because Verilator 5.046 mixes up the
  // elements of an array of queues written from a task.
  localparam int RING = 8192;
  character_t pending [6][RING];
  int pending_head = 0;
  int pending_tail = 0;
  bit rd [6];
  logic [9:0] current [6];
  int bit_index = 0;
  longint chars_sent = 0;

  initial begin
    for (int lane = 0; lane < 6; lane++) begin
      rd[lane] = 0;
      current[lane] = 10'b0011110100;
      tx_lane[lane] = 0;
    end
  end

  always @(tx_clk) begin
    for (int lane = 0; lane < 6; lane++) tx_lane[lane] <= current[lane][9 - bit_index];
    bit_index = bit_index + 1;
    if (bit_index == 10) begin
      bit_index = 0;
      chars_sent++;
      // Copy the disparity through a scalar, because Verilator 5.046 writes an inout
      // argument back to the wrong element of an array indexed by a variable.
      for (int lane = 0; lane < 6; lane++) begin
        character_t next;
        bit disparity;
        next = (pending_head != pending_tail) ? pending[lane][pending_head] : character_t'({1'b1, K28_0});
        disparity = rd[lane];
        current[lane] = encode(next.value, next.control, disparity);
        rd[lane] = disparity;
      end
      if (pending_head != pending_tail) pending_head = (pending_head + 1) % RING;
    end
  end

  // FRAME BUILDER
  int data_frames = 0;

  function automatic void push(int lane, inout int index, input character_t value);
    pending[lane][index] = value;
    index = (index + 1) % RING;
  endfunction

  task automatic send_frame(int s, bit idle, int reason, int version);
    byte unsigned header [8];
    logic [15:0] crc;
    logic [31:0] tone;
    int p, side, length;
    bit lane_idle;
    int lane_reason;
    length = idle ? 11 : 2059;
    for (int lane = 0; lane < 6; lane++) begin
      int index;
      index = pending_tail;
      p = lane / 2;
      side = lane % 2;
      lane_idle = idle || (fault == "version" && data_frames == 0 && p == 1);
      lane_reason = lane_idle ? (idle ? reason : 1) : 0;

      header[0] = 8'((p << 6) | (side << 5) | (int'(lane_idle) << 4) | lane_reason);
      header[1] = 8'(s >> 8);
      header[2] = 8'(s);
      header[3] = 8'(lane_idle && lane_reason == 1 ? 0 : version >> 8);
      header[4] = 8'(lane_idle && lane_reason == 1 ? 0 : version);
      header[5] = 8'((lane_idle && lane_reason == 1) ? 0 : 8'hF0);
      if (!lane_idle && symbol_train[s]) header[5] |= 8'h04;
      header[6] = lane_idle ? 8'h00 : 8'(symbol_m[s] << 4);
      header[7] = 0;
      if (fault == "header" && !lane_idle && data_frames == 2 && lane == 4) header[5] = 8'hB0;
      if (fault == "count" && !lane_idle && data_frames == 3) header[2] = 8'(s + 1);

      crc = 16'hFFFF;
      push(lane, index, {1'b1, K28_5});
      for (int i = 0; i < 8; i++) begin
        push(lane, index, {1'b0, header[i]});
        crc = crc16_byte(crc, header[i]);
      end
      if (!lane_idle) begin
        for (int k = 0; k < 1024; k++) begin
          tone = expected.exists(tone_key(s, p, version, k)) ? expected[tone_key(s, p, version, k)] : 32'h0;
          if (fault == "tone" && data_frames == 1 && lane == 3 && k == 517) tone ^= 32'h0001_0001;
          tone = side ? {tone[15:0], 16'h0} : tone;
          push(lane, index, {1'b0, tone[31:24]});
          push(lane, index, {1'b0, tone[23:16]});
          crc = crc16_byte(crc16_byte(crc, tone[31:24]), tone[23:16]);
        end
      end
      if (fault == "crc" && !lane_idle && data_frames == 2 && lane == 1) crc ^= 16'h0100;
      if (fault == "abort" && !lane_idle && data_frames == 3) crc = ~crc;
      push(lane, index, {1'b0, crc[15:8]});
      push(lane, index, {1'b0, crc[7:0]});
      while (index != (pending_tail + length) % RING) push(lane, index, {1'b1, K28_0});
    end
    pending_tail = (pending_tail + length) % RING;
    if (!idle) data_frames++;
  endtask

  // RELEASE
  // Symbol ends are counted in forwarded clock cycles from the start of the lanes,
  // five cycles a character.
  longint rx_cycles = 0;
  int next_end = 0;
  longint release_at [$];
  int release_symbol [$];
  bit released_any = 0;

  always @(posedge rx_clk) begin
    int version;
    int delay;
    rx_cycles++;
    if (next_end < last_char.size() && rx_cycles == 5 * (longint'(last_char[next_end]) + 1)) begin
      delay = RELEASE_RX_CYCLES;
      if (fault == "latency" && next_end == 17) delay += 15;
      if (fault == "late") delay += 3300;
      release_at.push_back(rx_cycles + delay);
      release_symbol.push_back(next_end);
      next_end++;
    end
    if (release_at.size() > 0 && rx_cycles == release_at[0]) begin
      int s;
      s = release_symbol.pop_front();
      void'(release_at.pop_front());
      released_any = 1;
      version = 0;
      for (int v = 1; v <= set_earliest.size(); v++)
        if (s >= set_earliest[v - 1] && expected.exists(tone_key(s, 0, v, 0))) version = v;
      if (version == 0 && fault != "nocoef") send_frame(s, 1, 1, 0);
      else if (version == 0) ;
      else if (fault == "drop" && data_frames == 2) data_frames++;
      else send_frame(s, 0, 0, version);
    end
  end

  // OWN CADENCE
  initial begin
    #2000000;
    while (!released_any) begin
      if (fault != "nocoef") send_frame(0, 1, 1, 0);
      #46080000;
    end
  end

endmodule
