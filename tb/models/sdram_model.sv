// Behavioural 256 Mbit x32 SDR SDRAM with protocol and timing checks.
`timescale 1ps / 1ps

module sdram_model #(
  parameter real T_AC_NS          = 6.0,        // access time from the clock edge
  parameter real T_OH_NS          = 3.0,        // output hold after the next edge
  parameter real BOARD_NS         = 0.0,        // clock out and data back, added to T_AC and T_OH
  parameter real T_RCD_NS         = 20.0,
  parameter real T_RP_NS          = 20.0,
  parameter real T_RAS_NS         = 42.0,
  parameter real T_RAS_MAX_NS     = 100_000.0,
  parameter real T_RC_NS          = 60.0,
  parameter real T_RRD_NS         = 12.0,
  parameter real T_RFC_NS         = 70.0,
  parameter int  T_WR_CLOCKS      = 2,
  parameter int  T_MRD_CLOCKS     = 2,
  parameter real POWER_UP_US      = 100.0,
  parameter real REFRESH_US       = 15.625,     // 64 ms / 4,096
  parameter int  REFRESH_POSTPONE = 0           // refresh intervals that may be skipped
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int BANKS = 4;
  localparam int COLUMNS = 512;
  localparam real NEVER = -1.0e18;
  localparam real SLACK_PS = 1.0;               // rounding of the clock models

  // RESULTS
  int      errors = 0;
  longint  words_written = 0;
  longint  words_read = 0;
  longint  refreshes = 0;
  realtime first_write = -1.0;
  realtime last_write = -1.0;
  int      window_words [longint];              // written words per 1 us window
  int      log_file = 0;                        // host.log, when the testbench opens one
  bit      initialized = 0;
  int      postpone = REFRESH_POSTPONE;
  bit      enabled = 1;                         // pins ignored while clear

  logic [31:0] memory [int unsigned];           // {bank, row, column}

  function automatic void fail(string text);
    errors++;
    $display("SDRAM ERROR %0t: %s", $time, text);
    if (log_file != 0) $fwrite(log_file, "sdram %0d ERROR %s\n", $time, text);
  endfunction

  // MODE REGISTER
  int cas_latency = 2;
  int burst_length = 1;
  bit interleaved = 0;
  bit single_write = 0;

  // BANKS
  bit      bank_open [BANKS];
  int      bank_row [BANKS];
  realtime activated_at [BANKS];
  realtime precharged_at [BANKS];
  longint  last_write_edge [BANKS];
  longint  close_edge [BANKS];                  // auto precharge in progress
  bit      ras_max_reported [BANKS];
  realtime any_activate_at = NEVER;

  initial for (int b = 0; b < BANKS; b++) begin
    bank_open[b] = 0;
    bank_row[b] = 0;
    activated_at[b] = NEVER;
    precharged_at[b] = NEVER;
    last_write_edge[b] = -1000;
    close_edge[b] = -1;
    ras_max_reported[b] = 0;
  end

  // INITIALIZATION AND REFRESH
  realtime cke_high_since = -1.0;
  bit      precharged_all = 0;
  int      init_refreshes = 0;
  realtime refreshed_at = NEVER;
  longint  mode_edge = -1000;
  realtime grid_start = 0.0;                    // refresh grid, from the mode load or a late refresh
  longint  grid_count = 0;
  bit      refresh_late = 0;

  // BURST
  typedef enum {IDLE, READING, WRITING} burst_kind_t;
  burst_kind_t burst_kind = IDLE;
  int     burst_bank, burst_row, burst_column, burst_index, burst_words;
  bit     burst_auto_precharge;

  logic [31:0] read_word [longint];             // word due at the controller's edge
  logic [3:0]  dqm_last = '1;

  // OUTPUT DRIVER
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  bit          drive_known = 0;
  bit          contention_reported = 0;

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_dq
    assign dq[8 * byte_lane +: 8] = drive_enable[byte_lane] ? drive_value[8 * byte_lane +: 8] : 8'bz;
  end

  function automatic bit bus_matches();
    for (int byte_lane = 0; byte_lane < 4; byte_lane++)
      if (drive_enable[byte_lane] && dq[8 * byte_lane +: 8] !== drive_value[8 * byte_lane +: 8]) return 0;
    return 1;
  endfunction

  // Two drivers resolve as an OR in Verilator and as X in four-state simulators, so a mismatch shows
  // contention in both unless the other driver happens to send the same bits. The
  // check waits 1 ps because the four byte lanes settle in separate events.
  always @(dq) begin
    if (drive_known) begin
      #1;
      if (drive_known && !contention_reported && !bus_matches()) begin
        contention_reported = 1;
        fail("bus contention, dq driven by the controller during read data");
      end
    end
  end

  // HELPERS
  function automatic int unsigned word_key(int bank, int row, int column);
    return (bank << 21) | (row << 9) | column;
  endfunction

  function automatic int burst_column_at(int start, int index, int words);
    if (words >= COLUMNS) return (start + index) % COLUMNS;
    if (interleaved) return (start & ~(words - 1)) | ((start & (words - 1)) ^ index);
    return (start & ~(words - 1)) | ((start + index) & (words - 1));
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < BANKS; b++) if (bank_open[b]) return 0;
    return 1;
  endfunction

  realtime now;
  longint  edge_count = 0;

  function automatic void check_gap(realtime since, real minimum_ns, string what);
    if (now - since < minimum_ns * 1000.0 - SLACK_PS)
      fail($sformatf("%s violated, %0.1f ns < %0.1f ns", what, (now - since) / 1000.0, minimum_ns));
  endfunction

  function automatic void check_mrd();
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      fail($sformatf("tMRD violated, %0d clocks after LOAD MODE", edge_count - mode_edge));
  endfunction

  function automatic void check_banks_precharged(string command);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_open[b]) fail($sformatf("%s with bank %0d open", command, b));
      else check_gap(precharged_at[b], T_RP_NS, $sformatf("tRP (bank %0d before %s)", b, command));
    end
  endfunction

  function automatic void close_bank(int b);
    check_gap(activated_at[b], T_RAS_NS, $sformatf("tRAS (bank %0d)", b));
    if (edge_count - last_write_edge[b] < T_WR_CLOCKS)
      fail($sformatf("tWR violated, PRECHARGE of bank %0d %0d clock(s) after its last write",
                     b, edge_count - last_write_edge[b]));
    bank_open[b] = 0;
    close_edge[b] = -1;
    precharged_at[b] = now;
  endfunction

  function automatic void stop_burst();
    if (burst_kind != IDLE && burst_auto_precharge) begin
      close_edge[burst_bank] = edge_count + (burst_kind == WRITING ? T_WR_CLOCKS : 1);
      if (burst_kind == WRITING) last_write_edge[burst_bank] = -1000;
    end
    burst_kind = IDLE;
  endfunction

  // COMMANDS
  function automatic void command_active();
    int b = ba;
    if (!initialized) fail("ACTIVE before the initialization sequence ended");
    if (bank_open[b]) begin
      fail($sformatf("ACTIVE to bank %0d, which is open", b));
      return;
    end
    check_gap(activated_at[b], T_RC_NS, $sformatf("tRC (bank %0d)", b));
    check_gap(precharged_at[b], T_RP_NS, $sformatf("tRP (bank %0d)", b));
    check_gap(any_activate_at, T_RRD_NS, "tRRD");
    check_gap(refreshed_at, T_RFC_NS, "tRFC before ACTIVE");
    check_mrd();
    bank_open[b] = 1;
    bank_row[b] = a;
    activated_at[b] = now;
    any_activate_at = now;
    ras_max_reported[b] = 0;
  endfunction

  function automatic void command_access(bit write);
    int b = ba;
    string name = write ? "WRITE" : "READ";
    stop_burst();
    if (!bank_open[b]) begin
      fail($sformatf("%s to bank %0d, which is not active", name, b));
      return;
    end
    check_gap(activated_at[b], T_RCD_NS, $sformatf("tRCD (%s to bank %0d)", name, b));
    if (a[11] || a[9]) fail($sformatf("%s column 0x%03x out of range", name, {a[11], a[9], a[8:0]}));
    if (a[10] && burst_length >= COLUMNS) fail($sformatf("%s with auto precharge in a full-page burst", name));

    // A WRITE takes the bus from this edge on, so read data still in the pipe is dropped.
    if (write) foreach (read_word[e]) if (e >= edge_count) read_word.delete(e);

    burst_kind = write ? WRITING : READING;
    burst_bank = b;
    burst_row = bank_row[b];
    burst_column = a[8:0];
    burst_index = 0;
    burst_words = (write && single_write) ? 1 : burst_length;
    burst_auto_precharge = a[10];
  endfunction

  function automatic void command_precharge();
    if (a[10]) begin
      precharged_all = 1;
      if (burst_kind != IDLE) stop_burst();
      for (int b = 0; b < BANKS; b++) if (bank_open[b]) close_bank(b);
    end else begin
      if (burst_kind != IDLE && burst_bank == ba) stop_burst();
      if (bank_open[ba]) close_bank(ba);
    end
  endfunction

  function automatic void command_refresh();
    if (!precharged_all) fail("AUTO REFRESH before PRECHARGE ALL of the initialization");
    check_banks_precharged("AUTO REFRESH");
    check_gap(refreshed_at, T_RFC_NS, "tRFC before AUTO REFRESH");
    check_mrd();
    refreshed_at = now;
    refreshes++;
    if (!initialized) begin
      init_refreshes++;
      return;
    end
    grid_count++;
    if (refresh_late) begin
      refresh_late = 0;
      grid_start = now;
      grid_count = 0;
    end
  endfunction

  function automatic void command_load_mode();
    if (!precharged_all) fail("LOAD MODE before PRECHARGE ALL of the initialization");
    check_banks_precharged("LOAD MODE");
    check_gap(refreshed_at, T_RFC_NS, "tRFC before LOAD MODE");
    check_mrd();
    case (a[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = COLUMNS;
      default: fail($sformatf("LOAD MODE with reserved burst length code %0d", a[2:0]));
    endcase
    if (a[3] && burst_length >= COLUMNS) fail("LOAD MODE with an interleaved full-page burst");
    interleaved = a[3];
    if (a[6:4] == 3'd2 || a[6:4] == 3'd3) cas_latency = a[6:4];
    else fail($sformatf("LOAD MODE with CAS latency %0d, only 2 and 3 are modelled", a[6:4]));
    if (a[8:7] != 2'b00) fail($sformatf("LOAD MODE with reserved operating mode %0d", a[8:7]));
    single_write = a[9];
    mode_edge = edge_count;
    if (!initialized) begin
      if (init_refreshes < 2) begin
        fail($sformatf("LOAD MODE after %0d AUTO REFRESH, two are needed first", init_refreshes));
      end else begin
        initialized = 1;
        grid_start = now;
        grid_count = 0;
        if (log_file != 0) $fwrite(log_file, "sdram %0d initialized CL %0d BL %0d\n", $time, cas_latency, burst_length);
      end
    end
  endfunction

  // BURST DATA
  function automatic void burst_step();
    int column;
    int unsigned key;
    logic [31:0] word;
    if (burst_kind == IDLE) return;
    column = burst_column_at(burst_column, burst_index, burst_words);
    key = word_key(burst_bank, burst_row, column);
    if (burst_kind == WRITING) begin
      if ($isunknown(dqm)) fail("DQM unknown with write data");
      if (dqm != 4'hf) begin
        word = memory.exists(key) ? memory[key] : 'x;
        for (int byte_lane = 0; byte_lane < 4; byte_lane++)
          if (!dqm[byte_lane]) word[8 * byte_lane +: 8] = dq[8 * byte_lane +: 8];
        memory[key] = word;
        words_written++;
        if (first_write < 0.0) first_write = now;
        last_write = now;
        window_words[longint'($floor(now / 1.0e6))] += 1;
        last_write_edge[burst_bank] = edge_count;
      end
    end else begin
      read_word[edge_count + cas_latency] = memory.exists(key) ? memory[key] : 'x;
    end
    burst_index++;
    if (burst_words < COLUMNS && burst_index == burst_words) stop_burst();
  endfunction

  // READ DATA TIMING
  // Word for edge e is driven from T_AC after edge e - 1 until T_OH after edge e, with
  // X in the gap, and the bytes whose DQM was high at edge e - 2 are left floating.
  task automatic drive_next(longint next_edge, logic [3:0] mask);
    logic [31:0] word;
    bit next = read_word.exists(next_edge);
    if (next) begin
      word = read_word[next_edge];
      read_word.delete(next_edge);
    end
    #((T_OH_NS + BOARD_NS) * 1000.0);
    drive_known = 0;
    if (next) begin
      drive_enable = ~mask;
      drive_value = 'x;
    end else begin
      drive_enable = '0;
    end
    #((T_AC_NS - T_OH_NS) * 1000.0);
    if (next) begin
      drive_value = word;
      drive_known = 1;
      contention_reported = 0;
      if (mask != 4'hf) words_read++;
      #1;
      if (drive_known && !contention_reported && !bus_matches()) begin
        contention_reported = 1;
        fail("bus contention, dq driven by the controller during read data");
      end
    end
  endtask

  // CLOCK EDGE
  always @(posedge clk) begin
    if (clk === 1'b1 && enabled) begin
      bit command_ok;
      logic [3:0] command;
      now = $realtime;
      edge_count++;

      // power-up wait, CKE low later is power-down and ignores commands
      if (!initialized) begin
        if (cke === 1'b1) begin
          if (cke_high_since < 0.0) cke_high_since = now;
        end else begin
          cke_high_since = -1.0;
        end
      end

      // auto precharge ends
      for (int b = 0; b < BANKS; b++)
        if (close_edge[b] == edge_count && bank_open[b]) begin
          bank_open[b] = 0;
          close_edge[b] = -1;
          precharged_at[b] = now;
        end

      // open banks and refresh deadlines
      for (int b = 0; b < BANKS; b++)
        if (bank_open[b] && !ras_max_reported[b] && now - activated_at[b] > T_RAS_MAX_NS * 1000.0) begin
          ras_max_reported[b] = 1;
          fail($sformatf("tRAS max violated, bank %0d open for more than %0.0f ns", b, T_RAS_MAX_NS));
        end
      // Refresh rule: with P = postpone, two refreshes are at most (P + 1) intervals
      // apart, and refresh k after the mode load comes within (k + P) intervals of it.
      if (initialized && !refresh_late) begin
        realtime since;
        since = refreshed_at > grid_start ? refreshed_at : grid_start;
        if (now - since > (postpone + 1) * REFRESH_US * 1.0e6 + SLACK_PS
            || now - grid_start > (grid_count + postpone + 1) * REFRESH_US * 1.0e6 + SLACK_PS) begin
          refresh_late = 1;
          fail($sformatf("refresh missed, %0.3f us after the last AUTO REFRESH or mode load, %0d postponed allowed",
                         (now - since) / 1.0e6, postpone));
        end
      end

      // decode
      command_ok = cke === 1'b1;
      command = {cs_n, ras_n, cas_n, we_n};
      if (initialized && $isunknown({cke, command})) begin
        fail($sformatf("control pins unknown, cke %b cs_n %b ras_n %b cas_n %b we_n %b", cke, cs_n, ras_n, cas_n, we_n));
        command_ok = 0;
      end else if ($isunknown(command)) begin
        command_ok = 0;
      end
      if (command_ok && !cs_n && command != 4'b0111) begin
        if ($isunknown({ba, a}))
          fail($sformatf("address unknown with command %b, ba %b a %b", command, ba, a));
        if (!initialized && (cke_high_since < 0.0 || now - cke_high_since < POWER_UP_US * 1.0e6 - SLACK_PS))
          fail($sformatf("command %b before %0.0f us of power-up wait with CKE high", command, POWER_UP_US));
        case (command)
          4'b0011: command_active();
          4'b0101: command_access(0);
          4'b0100: command_access(1);
          4'b0110: stop_burst();
          4'b0010: command_precharge();
          4'b0001: command_refresh();
          4'b0000: command_load_mode();
          default: ;
        endcase
      end

      burst_step();
      fork
        automatic longint next_edge = edge_count + 1;
        automatic logic [3:0] mask = dqm_last;
        drive_next(next_edge, mask);
      join_none
      if (!$isunknown(dqm)) dqm_last = dqm;
      else dqm_last = '1;
    end
  end

  // BACKDOOR
  function automatic logic [31:0] peek(int unsigned word_address);
    return memory.exists(word_address) ? memory[word_address] : 'x;
  endfunction

  function automatic void poke(int unsigned word_address, logic [31:0] value);
    memory[word_address] = value;
  endfunction

  // STATISTICS
  task automatic report(bit windows = 0);
    int peak = 0;
    longint peak_window = 0;
    real span_us, rate;
    foreach (window_words[w]) if (window_words[w] > peak) begin
      peak = window_words[w];
      peak_window = w;
    end
    span_us = (last_write - first_write) / 1.0e6;
    rate = span_us > 0.0 ? 4.0 * words_written / span_us : 0.0;
    $display("sdram %0t errors %0d written %0d read %0d refreshes %0d", $time, errors, words_written, words_read, refreshes);
    $display("sdram %0t first_write %0.0f last_write %0.0f mean %0.1f MB/s peak %0d words in the 1 us window at %0d us",
             $time, first_write, last_write, rate, peak, peak_window);
    if (log_file != 0) begin
      $fwrite(log_file, "sdram %0d errors %0d written %0d read %0d refreshes %0d\n",
              $time, errors, words_written, words_read, refreshes);
      $fwrite(log_file, "sdram %0d first_write %0.0f last_write %0.0f mean %0.1f MB/s peak %0d words in the 1 us window at %0d us\n",
              $time, first_write, last_write, rate, peak, peak_window);
      if (windows) foreach (window_words[w]) $fwrite(log_file, "sdram %0d window %0d %0d\n", $time, w, window_words[w]);
    end
  endtask

endmodule
