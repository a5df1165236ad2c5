// Top-level testbench: drives the input lanes and clocks, logs the output lanes.
`timescale 1ps / 1ps

module tb_top;
  parameter int TRAIN_LEN = 16;
  parameter int TRACE_RECORDS = 40;
  parameter int START_HOLDOFF = 0;
  parameter int PHY_RESET_CYCLES = 1_250;         // 10 us of clk_eth
  parameter int PHY_WAKE_CYCLES = 1_250;          // 10 us
  parameter int MDIO_POLL_CYCLES = 2_500;         // 20 us
  parameter int SDRAM_INIT_CYCLES = 10_200;       // 102 us of clk_sdram

  localparam real BIT_PS = 1.0e6 / 600.0;        // input and output lanes, 600 Mb/s
  localparam real REF_PERIOD_PS = 40000.0;
  localparam real ETH_PERIOD_PS = 8000.0;
  localparam int LANES = 12;
  localparam int RING = 4096;

  // PINS
  logic        rx_clk = 0;
  logic [11:0] rx_lane = '0;
  wire         tx_clk;
  wire  [5:0]  tx_lane;
  logic        ref_clk = 0;
  logic        rst_n = 0;
  wire         trig_in;
  wire         trig_out;
  wire  [3:0]  status;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         eth_txc, eth_tx_ctl;
  wire  [3:0]  eth_txd;
  wire         eth_rxc, eth_rx_ctl;
  wire  [3:0]  eth_rxd;
  wire         eth_mdc, eth_mdio, eth_rst_n;

  pullup (eth_mdio);

  diabase_fdx_top #(
    .TRAIN_LEN_RESET(TRAIN_LEN), .START_HOLDOFF(START_HOLDOFF), .TRACE_RECORDS(TRACE_RECORDS),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_WAKE_CYCLES(PHY_WAKE_CYCLES),
    .MDIO_POLL_CYCLES(MDIO_POLL_CYCLES), .SDRAM_INIT_CYCLES(SDRAM_INIT_CYCLES)
  ) dut (
    .rx_clk, .rx_lane, .tx_clk, .tx_lane, .ref_clk, .rst_n, .trig_in, .trig_out, .status,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_rxc, .eth_rx_ctl, .eth_rxd,
    .eth_mdc, .eth_mdio, .eth_rst_n
  );

  // BOARD MODELS
  // The read data of the SDRAM comes back 3.4 ns later than at the part's pins: clock
  // out 1.0 and board 0.7, data board 0.7 and input 1.0, as in the SDRAM read budget.
  sdram_model #(.BOARD_NS(3.4)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // The PHY wakes in half the time that the design waits, and links 10 us after the
  // auto-negotiation restart, so the shortened waits still exercise the order.
  mdio_phy_model #(.PHY_ADDRESS(0), .LINK_US(10.0), .WAKE_US(PHY_WAKE_CYCLES * 0.004)) phy (
    .mdc(eth_mdc), .mdio(eth_mdio), .rst_n(eth_rst_n)
  );

  rgmii_host_model #(.PERIOD_PS(ETH_PERIOD_PS)) host (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .trig(trig_in)
  );

  // OUTPUT MONITORS
  for (genvar lane = 0; lane < 6; lane++) begin : monitor
    tb_lane_monitor #(.LANE(lane)) receiver (.clk(tx_clk), .data(tx_lane[lane]));
  end

  // SETTINGS
  string case_dir, out_dir, events_path, host_script;
  int  host_log = 0;
  real rx_ppm = 0.0, rx_drift_ppm = 0.0, rx_drift_us = 1000.0, rx_ramp_ppm_ms = 0.0;
  real ref_ppm = 0.0, ref_drift_ppm = 0.0, ref_drift_us = 1000.0, ref_ramp_ppm_ms = 0.0;
  real start_ps = 200000.0;
  real skew_ui [LANES];                           // static skew of each lane, fraction of a bit
  int  delay_bits [LANES];                        // whole-bit delay of each lane
  int  log_file;

  function automatic void read_lane_settings();
    string text;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_ui[lane] = 0.0;
      delay_bits[lane] = 0;
      if ($value$plusargs($sformatf("skew%0d=%%s", lane), text)) skew_ui[lane] = text.atoreal();
      if ($value$plusargs($sformatf("delay%0d=%%d", lane), delay_bits[lane])) ;
    end
  endfunction

  function automatic real real_arg(string name, real fallback);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) return text.atoreal();
    return fallback;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case= directory");
    if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "no +out= directory");
    if (!$value$plusargs("events=%s", events_path)) events_path = {out_dir, "/events.txt"};
    rx_ppm = real_arg("rx_ppm", 0.0);
    rx_drift_ppm = real_arg("rx_drift_ppm", 0.0);
    rx_drift_us = real_arg("rx_drift_us", 1000.0);
    rx_ramp_ppm_ms = real_arg("rx_ramp_ppm_ms", 0.0);
    ref_ppm = real_arg("ref_ppm", 0.0);
    ref_drift_ppm = real_arg("ref_drift_ppm", 0.0);
    ref_drift_us = real_arg("ref_drift_us", 1000.0);
    ref_ramp_ppm_ms = real_arg("ref_ramp_ppm_ms", 0.0);
    read_lane_settings();
    log_file = $fopen({out_dir, "/input.txt"}, "w");
    if (log_file == 0) $fatal(1, "cannot write to %s", out_dir);

    // host side
    host.ppm = real_arg("eth_ppm", 0.0);
    host.timeout_us = real_arg("host_timeout_us", 200.0);
    sdram.postpone = int'(real_arg("sdram_postpone", 8.0));
    if ($value$plusargs("host=%s", host_script)) begin
      host_log = $fopen({out_dir, "/host.log"}, "w");
      if (host_log == 0) $fatal(1, "cannot write %s/host.log", out_dir);
      host.log_file = host_log;
      phy.log_file = host_log;
      sdram.log_file = host_log;
    end
  end

  initial begin
    #4;
    if (host_script.len() > 0) host.run_script(host_script);
  end

  // The design's flops start with random values here, where the device's global set
  // and reset would clear them, so the models look at the pins only from the first
  // release of the board reset on.
  initial begin
    sdram.enabled = 0;
    phy.enabled = 0;
    host.enabled = 0;
    @(posedge rst_n);
    sdram.enabled = 1;
    phy.enabled = 1;
    host.enabled = 1;
  end

  // OSCILLATORS
  // Frequency offset in ppm: a static offset, a linear ramp and a slow sine.
  function automatic real offset_ppm(real at_ps, real ppm, real ramp_ppm_ms, real drift_ppm, real drift_us);
    return ppm + ramp_ppm_ms * at_ps * 1.0e-9 + drift_ppm * $sin(2.0 * 3.14159265358979 * at_ps / (drift_us * 1.0e6));
  endfunction

  // INPUT STREAM
  localparam int MAX_CHARS = 1_800_000;          // 650 symbols
  logic [9:0] codes [LANES * MAX_CHARS];          // character c of lane l at 12 c + l
  int unsigned lane_chars;
  int unsigned symbol_last_char [$];

  initial begin
    int file, scanned;
    int unsigned s, first_char, last_char, train, m;
    #0;
    if (!$value$plusargs("lane_chars=%d", lane_chars)) $fatal(1, "no +lane_chars=");
    if (lane_chars == 0 || lane_chars > MAX_CHARS) $fatal(1, "lane_chars %0d out of range", lane_chars);
    $readmemh({case_dir, "/lanes.hex"}, codes, 0, LANES * lane_chars - 1);

    file = $fopen({case_dir, "/symbols.txt"}, "r");
    if (file == 0) $fatal(1, "no symbols.txt in %s", case_dir);
    while (!$feof(file)) begin
      scanned = $fscanf(file, "%d %d %d %d %d\n", s, first_char, last_char, train, m);
      if (scanned != 5) break;
      symbol_last_char.push_back(last_char);
    end
    $fclose(file);
    $display("tb_top: %0d characters, %0d symbols from %s", lane_chars, symbol_last_char.size(), case_dir);
  end

  // BIT TIMELINE
  // Start time of every input bit on the board oscillator, kept in a ring ahead of
  // the drivers. All drivers read it, so the clock and the lanes share one time base.
  real bit_start [RING];
  longint bits_known = 0;

  function automatic real bit_time(longint index);
    real at, period;
    if (bits_known == 0) begin
      bit_start[0] = start_ps;
      bits_known = 1;
    end
    while (bits_known <= index) begin
      at = bit_start[(bits_known - 1) % RING];
      period = BIT_PS / (1.0 + 1.0e-6 * offset_ppm(at, rx_ppm, rx_ramp_ppm_ms, rx_drift_ppm, rx_drift_us));
      bit_start[bits_known % RING] = at + period;
      bits_known++;
    end
    return bit_start[index % RING];
  endfunction

  task automatic wait_until(real at);
    longint target = longint'(at);
    if (target > $time) #(target - $time);
  endtask

  // GATING
  bit clock_running = 1;
  bit lane_dead [LANES];
  bit lane_gated [LANES];                         // last bit driven while stopped or dead
  initial for (int lane = 0; lane < LANES; lane++) begin
    lane_dead[lane] = 0;
    lane_gated[lane] = 0;
  end

  // FORWARDED CLOCK
  // Edge in the middle of each bit, so the clock is centre-aligned with the data.
  // Each edge also reads back the lanes, which must show the bit of lanes.hex that
  // the edge is meant to sample, so skew and delay settings that break the
  // centre alignment are caught here.
  longint input_bits_checked = 0;
  longint input_bits_wrong = 0;
  longint clock_index = 0;                        // next bit of the forwarded clock

  // STIMULUS HOLD
  // With +cosim the lanes stay low until the bridge lets them go. Bit 0 of the
  // stream is then moved to stimulus_bit0, and every later event of events.txt
  // by stimulus_offset_ps.
  bit     cosim = 0;
  bit     stimulus_go = 0;
  bit     cosim_finished = 0;
  longint stimulus_bit0 = 0;
  longint stimulus_offset_ps = 0;
  localparam longint COSIM_ABSOLUTE_PS = 2_000_000;   // events up to here keep their time

  initial begin
    cosim = $test$plusargs("cosim");
    if (cosim) stimulus_bit0 = 64'h3fff_ffff_ffff_ffff;
  end

  initial begin
    longint index = 0;
    longint stream_bit;
    logic want;
    #1;
    forever begin
      wait_until((bit_time(index) + bit_time(index + 1)) / 2.0);
      rx_clk = clock_running ? !index[0] : 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        stream_bit = index - delay_bits[lane] - stimulus_bit0;
        if (clock_running && !lane_gated[lane] && stream_bit >= 0 && stream_bit / 10 < lane_chars) begin
          want = codes[LANES * (stream_bit / 10) + lane][9 - stream_bit % 10];
          input_bits_checked++;
          if (rx_lane[lane] !== want) input_bits_wrong++;
        end
      end
      index++;
      clock_index = index;
    end
  end

  // LANE DRIVERS
  real symbol_end [$];
  int  symbol_lanes [$];

  for (genvar lane = 0; lane < LANES; lane++) begin : driver
    initial begin
      longint index = 0;
      longint stream_bit;
      longint char_index;
      int next_symbol = 0;
      real at;
      #2;
      forever begin
        at = bit_time(index) + skew_ui[lane] * (bit_time(index + 1) - bit_time(index));
        wait_until(at);
        stream_bit = index - delay_bits[lane] - stimulus_bit0;
        char_index = stream_bit / 10;

        // symbol end, time of the first bit after the low byte of sample 1,151
        if (stream_bit >= 0 && stream_bit % 10 == 0 && next_symbol < symbol_last_char.size()
            && char_index == longint'(symbol_last_char[next_symbol]) + 1) begin
          while (symbol_end.size() <= next_symbol) begin
            symbol_end.push_back(0.0);
            symbol_lanes.push_back(0);
          end
          if (at > symbol_end[next_symbol]) symbol_end[next_symbol] = at;
          symbol_lanes[next_symbol]++;
          next_symbol++;
        end

        lane_gated[lane] = !clock_running || lane_dead[lane];
        if (lane_gated[lane] || stream_bit < 0 || char_index >= lane_chars)
          rx_lane[lane] = 1'b0;
        else
          rx_lane[lane] = codes[LANES * char_index + lane][9 - stream_bit % 10];
        index++;
      end
    end
  end

  // LOCAL OSCILLATOR
  // A `refstep` event adds its offset on top until the next one takes it off.
  real ref_step_ppm = 0.0;

  initial begin
    real at = 0.0;
    forever begin
      at += REF_PERIOD_PS / 2.0 / (1.0 + 1.0e-6 * (offset_ppm(at, ref_ppm, ref_ramp_ppm_ms, ref_drift_ppm, ref_drift_us)
                                                   + ref_step_ppm));
      wait_until(at);
      ref_clk = !ref_clk;
    end
  end

  // STATUS PINS
  always @(status) if (log_file != 0) $fwrite(log_file, "status %0d %b\n", $time, status);

  // EVENTS
  // One event a line: time in ps, name, two arguments.
  task automatic apply_soft_reset(int index, int value);
    if (value != 0) begin
      case (index)
        0: force dut.soft_reset[0] = 1'b1;
        1: force dut.soft_reset[1] = 1'b1;
        2: force dut.soft_reset[2] = 1'b1;
        4: force dut.soft_reset[4] = 1'b1;
        5: force dut.soft_reset[5] = 1'b1;
        default: force dut.soft_reset[3] = 1'b1;
      endcase
    end else begin
      case (index)
        0: release dut.soft_reset[0];
        1: release dut.soft_reset[1];
        2: release dut.soft_reset[2];
        4: release dut.soft_reset[4];
        5: release dut.soft_reset[5];
        default: release dut.soft_reset[3];
      endcase
    end
  endtask

  // WRITE FIFO HIGH WATER
  int fifo_high [2] = '{default: 0};             // sample, tone
`ifdef FLAG_WATCH
  always @(posedge dut.clk_sdram)
    for (int s = 0; s < 2; s++)
      if (int'(dut.u_trace.head_level[s]) > fifo_high[s]) fifo_high[s] = int'(dut.u_trace.head_level[s]);
`endif

  bit finished = 0;
  int first_tries [6] = '{default: 0};           // first-clock requests allowed, by soft reset bit
  bit first_stop [6] = '{default: 1'b0};
  int cut_hold_ns [6] = '{default: 0};           // reset length of an armed cut, by soft reset bit
  bit cut_stop [6] = '{default: 1'b0};
  int decision_action = 0;                       // 1 core reset, 2 COEF_CLEAR strobe
  int decision_clocks = 0;                       // core clocks after set_done

  task automatic finish_run(string why);
    int model_errors;
    if (finished) return;
    finished = 1;
`ifdef COSIM
    bridge_line($sformatf("end %0d %s", $time, why));
`endif

    // board models
    if (host_script.len() > 0 && !host.script_done)
      host.fail($sformatf("host script stopped at line %0d by the end of the run", host.script_line));
    sdram.report();
    phy.report();
    host.report();
    model_errors = sdram.errors + phy.errors + host.errors;
    $display("MODELS sdram %0d mdio %0d host %0d", sdram.errors, phy.errors, host.errors);
    if (model_errors != 0) $display("MODEL ERRORS %0d, the board models saw protocol or timing violations", model_errors);
    $fwrite(log_file, "models %0d %0d %0d %0d\n", $time, sdram.errors, phy.errors, host.errors);
`ifdef FLAG_WATCH
    if (host_log != 0) begin
      $fwrite(host_log, "fifo %0d sample %0d 512\n", $time, fifo_high[0]);
      $fwrite(host_log, "fifo %0d tone %0d 512\n", $time, fifo_high[1]);
    end
`endif
    if (host_log != 0) $fclose(host_log);

    $fwrite(log_file, "input_bits %0d %0d\n", input_bits_checked, input_bits_wrong);
    $fwrite(log_file, "end %0d %s\n", $time, why);
    for (int s = 0; s < symbol_end.size(); s++)
      $fwrite(log_file, "symbol %0d %0d %0d\n", s, longint'(symbol_end[s]), symbol_lanes[s]);
    $fclose(log_file);
    $finish;
  endtask

  initial begin
    int file, scanned;
    longint at;
    string name;
    int first, second;
    #3;
    file = $fopen(events_path, "r");
    if (file == 0) $fatal(1, "no events file %s", events_path);
    while (!$feof(file)) begin
      scanned = $fscanf(file, "%d %s %d %d\n", at, name, first, second);
      if (scanned != 4) begin
        $display("ERROR: malformed event line in %s", events_path);
        finish_run("malformed-events");
      end
      if (cosim && at > COSIM_ABSOLUTE_PS) begin
        wait (stimulus_go);
        at += stimulus_offset_ps;
      end
      if (at > $time) #(at - $time);
      $fwrite(log_file, "event %0d %s %0d %0d\n", $time, name, first, second);
      case (name)
        "rst_n":   rst_n = first[0];
        "soft":    apply_soft_reset(first, second);
        "rxclk":   clock_running = first[0];
        "ethrxc":  host.rxc_running = first[0];
        "refstep": ref_step_ppm = real'(first);
        "dead":    lane_dead[first] = second[0];
        "first":   first_tries[first] = second;
        "first_end": first_stop[first] = 1'b1;
        "cut":     cut_hold_ns[first] = second;
        "cut_end": cut_stop[first] = 1'b1;
        "decision": begin
          decision_clocks = second;
          decision_action = first;
        end
        "end":     begin
          // A stimulus that ends before the driver's last command fails the run.
          finish_run(cosim && !cosim_finished ? "stimulus-ended" : "end");
          break;
        end
        default: begin
          $display("ERROR: unknown event %s", name);
          finish_run("unknown-event");
        end
      endcase
    end
    $fclose(file);
    finish_run("events-exhausted");
    #1;
  end

`ifdef FLAG_WATCH
  // ERROR FLAGS
  // Each flag is sampled at the edges of its own clock, as the register bus reads it,
  // and logged when it changes. A domain is watched only after its reset has been seen
  // asserted, because until then its flops hold power-up values. The names exist in the
  // RTL only, so run.sh defines FLAG_WATCH for that build.
  bit [3:0]   reset_seen = '0;                 // rx, queue, core, tx
  bit [3:0]   watching = '0;
  logic [2:0] overflow_last = '0, frame_error_last = '0, queue_overflow_last = '0;
  logic [2:0] bridge_error_last = '0, fifo_overflow_last = '0;
  logic [2:0] release_late_last = '0, frame_resync_last = '0;

  function automatic void log_flag(string name, logic [2:0] value, logic [2:0] last);
    for (int p = 0; p < 3; p++)
      if (value[p] != last[p] && !finished)
        $fwrite(log_file, "flag %0d %s %0d %0d\n", $time, name, p, value[p]);
  endfunction

  function automatic void watch_from(int domain, string name);
    if (!watching[domain] && !finished) begin
      watching[domain] = 1'b1;
      $fwrite(log_file, "flag_domain %0d %s\n", $time, name);
    end
  endfunction

  initial begin
    #1;
    $fwrite(log_file, "flag_watch overflow frame_error bridge_error fifo_overflow queue_overflow release_late frame_resync\n");
  end

  always @(posedge dut.clk_rx) begin
    logic [2:0] overflow_now, frame_error_now, queue_overflow_now;
    overflow_now       = {dut.bridge_overflow[2], dut.bridge_overflow[1], dut.bridge_overflow[0]};
    frame_error_now    = {dut.rx_frame_error[2], dut.rx_frame_error[1], dut.rx_frame_error[0]};
    queue_overflow_now = dut.queue_overflow;
    if (!dut.rst_rx_n) begin
      reset_seen[0] = 1'b1;
    end else if (reset_seen[0]) begin
      watch_from(0, "rx");
      log_flag("overflow", overflow_now, overflow_last);
      log_flag("frame_error", frame_error_now, frame_error_last);
      overflow_last    = overflow_now;
      frame_error_last = frame_error_now;
    end
    if (!dut.rst_queue_n) begin
      reset_seen[1] = 1'b1;
    end else if (reset_seen[1]) begin
      watch_from(1, "queue");
      log_flag("queue_overflow", queue_overflow_now, queue_overflow_last);
      queue_overflow_last = queue_overflow_now;
    end
  end

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      reset_seen[2] = 1'b1;
    end else if (reset_seen[2]) begin
      watch_from(2, "core");
      log_flag("bridge_error", dut.bridge_error, bridge_error_last);
      log_flag("fifo_overflow", dut.fifo_overflow, fifo_overflow_last);
      bridge_error_last  = dut.bridge_error;
      fifo_overflow_last = dut.fifo_overflow;
    end
  end

  always @(posedge dut.clk_tx) begin
    if (!dut.rst_tx_n) begin
      reset_seen[3] = 1'b1;
    end else if (reset_seen[3]) begin
      watch_from(3, "tx");
      log_flag("release_late", dut.release_late, release_late_last);
      log_flag("frame_resync", dut.frame_resync, frame_resync_last);
      release_late_last = dut.release_late;
      frame_resync_last = dut.frame_resync;
    end
  end

  // Self test of the flag check: +plant_flag_us sets the queue overflow of port 1 at
  // that time and holds it to the end.
  initial begin
    real plant_us;
    plant_us = real_arg("plant_flag_us", -1.0);
    if (plant_us >= 0.0) begin
      wait_until(plant_us * 1.0e6);
      force dut.queue_overflow[1] = 1'b1;
    end
  end
`endif

`ifdef FLAG_WATCH
  // MAC RECEIVE FIFO ACROSS AN ETH RESET
  // From the assertion of the eth reset on, clk_eth may take only entries that eth_rxc
  // wrote after it. A `stale` line in host.log gives the first entry taken beyond them.
  // The watch counts only while the board reset pin is high. Before that the
  // flops can still hold their random power-up values, with rst_eth_n at 1
  // until the first clk_eth edge clears it.
  longint mac_rx_written = 0, mac_rx_taken = 0;
  bit     mac_rx_stale = 0;
  bit     mac_rx_armed = 0;

  always @(negedge dut.rst_eth_n) begin
    mac_rx_written = 0;
    mac_rx_taken = 0;
    mac_rx_stale = 0;
    mac_rx_armed = 1;
  end

  always @(posedge dut.rst_eth_n)
    if (!mac_rx_armed && rst_n) begin
      mac_rx_written = 0;
      mac_rx_taken = 0;
      mac_rx_armed = 1;
    end

  always @(posedge eth_rxc)
    if (dut.u_eth_host.u_mac.u_core.u_rx_fifo.wr_en && dut.u_eth_host.u_mac.u_core.u_rx_fifo.wr_ready
        && !dut.u_eth_host.u_mac.u_core.u_rx_fifo.wr_full)
      mac_rx_written++;

  always @(posedge dut.clk_eth)
    if (rst_n && mac_rx_armed && dut.rst_eth_n && dut.u_eth_host.u_mac.u_core.u_rx_fifo.rd_valid
        && dut.u_eth_host.u_mac.u_core.u_rx_fifo.rd_pop) begin
      mac_rx_taken++;
      if (mac_rx_taken > mac_rx_written && !mac_rx_stale && !finished) begin
        mac_rx_stale = 1;
        if (host_log != 0)
          $fwrite(host_log, "stale %0d mac_rx %0d %0d\n", $time, mac_rx_taken, mac_rx_written);
        $display("tb_top: clk_eth took MAC receive entry %0d after the eth reset, eth_rxc wrote %0d",
                 mac_rx_taken, mac_rx_written);
      end
    end

`endif

`ifdef FLAG_WATCH
  // FIRST CLOCK AFTER A RESET
  // A `first` event holds one domain in reset while the host reads it. Each request is
  // timed from its first byte at the parser, and the reset ends on the domain edge that
  // lets the bus see the domain up in the clock of the decision. A request that no
  // domain edge can reach answers IN_RESET, and the next one is tried.
  localparam int BUS_LATENCY = 68;              // clk_eth, first byte at the parser to DECIDE
  localparam int TRACE_LATENCY = 65;            // clk_eth, first byte at the parser to TRACE_DECIDE
  localparam int VIEW_EDGES = 4;                // clk_eth, domain reset rise to the first clock seen up
  localparam int RELEASE_EDGES = 3;             // domain clock, release to domain reset rise

  // The sdram and tx clocks share the oscillator of clk_eth, and some of their edges
  // coincide with it, so an edge must lie this far inside the target cycle.
  localparam real EDGE_MARGIN_PS = 500.0;

  int          first_late = 0;                  // self test, clk_eth cycles added to every aim
  bit          first_debug = 0;
  longint      eth_edges = 0;
  real         eth_edge_ps = 0.0, eth_period_ps = ETH_PERIOD_PS;
  real         domain_edge_ps [5], domain_period_ps [5];
  longint      frame_starts = 0, frame_start_edge = 0;
  bit          in_frame = 0;
  real         rise_ps [5] = '{default: 0.0}, rise_counted_ps [5] = '{default: 0.0};
  longint      rise_edge [5] = '{default: 0}, up_edge [5] = '{default: 0};
  logic [3:0]  view_last = '0;
  longint      bus_decide_edge = 0, trace_decide_edge = 0;
  int          trace_up_cycles = 1023, trace_cycles = 0;
  real         trace_decide_ps = 0.0;
  logic [31:0] trace_address = '0;
  longint      watch_edge = 0;                  // last access record of host_regs
  int          watch_domain = 0, watch_cycles = 0;
  bit          watch_first = 0, watch_write = 0;
  logic [1:0]  watch_status = '0;
  logic [31:0] watch_address = '0;

  initial begin
    first_late = int'(real_arg("first_late", 0.0));
    first_debug = $test$plusargs("first_debug");
    for (int d = 0; d < 5; d++) begin
      domain_edge_ps[d] = 0.0;
      domain_period_ps[d] = 0.0;
    end
  end

  function automatic int view_index(int domain);
    return domain == 4 ? 3 : domain;
  endfunction

  function automatic string domain_text(int domain);
    case (domain)
      0:       return "rx";
      1:       return "core";
      2:       return "tx";
      default: return "sdram";
    endcase
  endfunction

  function automatic real eth_edge_time(longint index);
    return eth_edge_ps + real'(index - eth_edges) * eth_period_ps;
  endfunction

  // clk_eth edges, frame starts and decisions
  always @(posedge dut.clk_eth) begin
    logic [3:0] view;
    real now;
    now = $realtime;
    eth_edges++;
    if (eth_edges > 1) eth_period_ps = now - eth_edge_ps;
    eth_edge_ps = now;

    if (dut.u_eth_host.rx_valid && !in_frame) begin
      frame_start_edge = eth_edges;
      frame_starts++;
    end
    if (dut.u_eth_host.rx_valid) in_frame = !dut.u_eth_host.rx_last;

    view = dut.u_host_regs.domain_up;
    for (int d = 0; d < 5; d++) begin
      if (d == 3) continue;
      if (rise_ps[d] > rise_counted_ps[d] && rise_ps[d] < now) begin
        rise_counted_ps[d] = rise_ps[d];
        rise_edge[d] = eth_edges;
      end
      if (view[view_index(d)] && !view_last[view_index(d)]) up_edge[d] = eth_edges;
    end
    view_last = view;

    if (dut.u_host_regs.state == 2'd2 && !dut.u_host_regs.access_bad) bus_decide_edge = eth_edges;
    if (dut.u_host_regs.watch_valid) begin
      watch_edge = eth_edges;
      watch_domain = int'(dut.u_host_regs.watch_domain);
      watch_cycles = dut.u_host_regs.watch_cycles;
      watch_first = dut.u_host_regs.watch_first;
      watch_write = dut.u_host_regs.watch_write;
      watch_status = dut.u_host_regs.watch_status;
      watch_address = dut.u_host_regs.watch_addr;
    end

    // same count as the access watch of host_regs, for the trace range
    if (view[3] && up_edge[4] == eth_edges) trace_up_cycles = 0;
    else if (view[3] && trace_up_cycles < 1023) trace_up_cycles++;
    if (dut.u_eth_host.u_request.state == 4'd8) begin
      trace_decide_edge = eth_edges;
      trace_decide_ps = now;
      trace_cycles = view[3] ? trace_up_cycles : -1;
      trace_address = dut.u_eth_host.u_request.address;
    end
  end

  // domain clocks and reset releases
  always @(posedge dut.clk_rx) begin
    if (domain_edge_ps[0] > 0.0) domain_period_ps[0] = $realtime - domain_edge_ps[0];
    domain_edge_ps[0] = $realtime;
  end
  always @(posedge dut.clk_core) begin
    if (domain_edge_ps[1] > 0.0) domain_period_ps[1] = $realtime - domain_edge_ps[1];
    domain_edge_ps[1] = $realtime;
  end
  always @(posedge dut.clk_tx) begin
    if (domain_edge_ps[2] > 0.0) domain_period_ps[2] = $realtime - domain_edge_ps[2];
    domain_edge_ps[2] = $realtime;
  end
  always @(posedge dut.clk_sdram) begin
    if (domain_edge_ps[4] > 0.0) domain_period_ps[4] = $realtime - domain_edge_ps[4];
    domain_edge_ps[4] = $realtime;
  end

  always @(posedge dut.rst_rx_n) rise_ps[0] = $realtime;
  always @(posedge dut.rst_core_n) rise_ps[1] = $realtime;
  always @(posedge dut.rst_tx_n) rise_ps[2] = $realtime;
  always @(posedge dut.rst_sdram_n) rise_ps[4] = $realtime;

  // A released force takes effect only when soft_reset_ctrl next drives the net, on a
  // ref_clk edge, so the reset is ended by forcing the bit low and released later.
  task automatic drive_soft_reset(int domain, bit value);
    case (domain)
      0:       force dut.soft_reset[0] = value;
      1:       force dut.soft_reset[1] = value;
      2:       force dut.soft_reset[2] = value;
      default: force dut.soft_reset[4] = value;
    endcase
  endtask

  task automatic wait_domain_edge(int domain);
    case (domain)
      0:       @(posedge dut.clk_rx);
      1:       @(posedge dut.clk_core);
      2:       @(posedge dut.clk_tx);
      default: @(posedge dut.clk_sdram);
    endcase
  endtask

  // Lets the reset go on the domain edge that makes it rise inside the target clk_eth
  // cycle, or returns 0 once no edge can.
  task automatic aim_release(int domain, longint target_edge, output bit released);
    real low = eth_edge_time(target_edge - 1) + EDGE_MARGIN_PS;
    real high = eth_edge_time(target_edge) - EDGE_MARGIN_PS;
    real rise;
    released = 0;
    forever begin
      wait_domain_edge(domain);
      rise = $realtime + RELEASE_EDGES * domain_period_ps[domain];
      if (rise > high) return;
      if (rise >= low) begin
        #(longint'(domain_period_ps[domain] / 2.0));
        drive_soft_reset(domain, 0);
        released = 1;
        return;
      end
    end
  endtask

  task automatic first_clock(int domain);
    longint starts, start_edge, target, deadline;
    bit released, held, found, counted;
    int cycles, tries;
    string status;
    real decided_ps;
    logic [31:0] address;
    bit write;

    drive_soft_reset(domain, 1);
    held = 1;
    found = 0;
    tries = 0;
    while (!found && tries < first_tries[domain] && !first_stop[domain]) begin
      starts = frame_starts;
      while (frame_starts == starts && !first_stop[domain]) @(posedge dut.clk_eth);
      if (first_stop[domain]) break;
      start_edge = frame_start_edge;

      // aim
      if (!held) begin
        drive_soft_reset(domain, 1);
        held = 1;
      end
      target = start_edge + (domain == 4 ? TRACE_LATENCY : BUS_LATENCY) - VIEW_EDGES + first_late;
      aim_release(domain, target, released);
      if (released) held = 0;

      // outcome, once the response header is built
      deadline = eth_edges + 30_000;
      do @(posedge dut.clk_eth);
      while (dut.u_eth_host.u_request.state != 4'd11 && eth_edges < deadline);
      counted = 0;
      if (domain == 4 && trace_decide_edge > start_edge) begin
        counted = 1;
        cycles = trace_cycles;
        decided_ps = trace_decide_ps;
        address = trace_address;
        write = 0;
        status = dut.u_eth_host.u_request.status == 3'd0 ? "OK"
               : dut.u_eth_host.u_request.status == 3'd2 ? "IN_RESET" : "OTHER";
      end else if (domain != 4 && watch_edge > start_edge && watch_domain == domain) begin
        counted = 1;
        cycles = watch_cycles;
        decided_ps = eth_edge_time(bus_decide_edge);
        address = watch_address;
        write = watch_write;
        status = watch_status == 2'd0 ? "OK" : "IN_RESET";
        if ((cycles == 0) != watch_first) status = "OTHER";
      end
      if (!counted) continue;
      tries++;

      if (first_debug)
        $display("first_try %0t %s %0d released %0d cycles %0d %s start %0d decide %0d rise %0d up %0d",
                 $time, domain_text(domain), tries, released, cycles, status,
                 start_edge, domain == 4 ? trace_decide_edge : bus_decide_edge, rise_edge[domain],
                 up_edge[domain]);
      if (cycles == 0) begin
        found = 1;
        if (host_log != 0 && write)
          $fwrite(host_log, "first %0d %s write %08h %s\n", longint'(decided_ps), domain_text(domain), address, status);
        else if (host_log != 0)
          $fwrite(host_log, "first %0d %s read %08h %s\n", longint'(decided_ps), domain_text(domain), address, status);
      end
    end

    drive_soft_reset(domain, 0);
    repeat (12) @(posedge ref_clk);
    apply_soft_reset(domain, 0);
    if (found) $display("tb_top: first clock of %s reached after %0d requests", domain_text(domain), tries);
    else $display("tb_top: first clock of %s not reached in %0d requests", domain_text(domain), tries);
  endtask

  for (genvar d = 0; d < 5; d++) begin : first_access
    if (d != 3) begin : domain
      initial begin
        wait (first_tries[d] != 0);
        first_clock(d);
      end
    end
  end

  // RESET OF A WAITING ACCESS
  // A `cut` event arms one domain until its `cut_end`. The domain's reset is then
  // asserted in the first clk_eth cycle in which a register access to it waits for
  // its target, or for sdram once a trace readout has popped CUT_WORDS words, and
  // is held for the event's length. A `cut` line in host.log records each one.
  localparam int CUT_WORDS = 64;

  task automatic cut_access(int domain);
    bit waiting;
    string operation;
    logic [31:0] address;

    waiting = 0;
    while (!waiting && !cut_stop[domain]) begin
      @(posedge dut.clk_eth);
      if (domain == 4)
        waiting = dut.u_eth_host.u_request.state == 4'd10
                  && dut.u_eth_host.u_request.popped >= 9'(CUT_WORDS);
      else
        waiting = dut.u_host_regs.state == 2'd3 && dut.u_host_regs.access_target == 2'(domain);
    end
    if (!waiting) begin
      $display("tb_top: no access to %s waited while the cut was armed", domain_text(domain));
      return;
    end

    drive_soft_reset(domain, 1);
    address = domain == 4 ? dut.u_eth_host.u_request.address : dut.u_host_regs.access_addr;
    if (domain != 4 && dut.u_host_regs.access_write) operation = "write";
    else operation = "read";
    if (host_log != 0)
      $fwrite(host_log, "cut %0d %s %s %08h\n", $time, domain_text(domain), operation, address);
    $display("tb_top: %s reset asserted while the %s of %08h waited", domain_text(domain), operation, address);
    #(longint'(cut_hold_ns[domain]) * 1000);
    drive_soft_reset(domain, 0);
    repeat (12) @(posedge ref_clk);
    apply_soft_reset(domain, 0);
  endtask

  for (genvar d = 0; d < 5; d++) begin : cut
    if (d != 3) begin : domain
      initial begin
        wait (cut_hold_ns[d] != 0);
        cut_access(d);
      end
    end
  end
`else
  initial begin
    wait (first_tries[0] + first_tries[1] + first_tries[2] + first_tries[4] != 0);
    $display("ERROR: first-clock events need the RTL build with FLAG_WATCH");
  end

  initial begin
    wait (cut_hold_ns[0] + cut_hold_ns[1] + cut_hold_ns[2] + cut_hold_ns[4] != 0);
    $display("ERROR: cut events need the RTL build with FLAG_WATCH");
  end

  initial begin
    wait (decision_action != 0);
    $display("ERROR: decision events need the RTL build with FLAG_WATCH");
  end
`endif


`ifdef FLAG_WATCH
  // COEFFICIENT CONTROL PROBE
  // coef.txt gets one line per event of coef_ctrl with the core clock count and
  // the clocks since the subtractor gap last opened. The signals are sampled on
  // the falling edge, so a line names the clock in which the event is asserted.
  int          coef_file = 0;
  longint      core_clocks = 0, gap_opened = -1;
  logic        gap_last = 1'b0;
  logic        core_reset_last = 1'b1;
  bit          core_reset_seen = 0;               // flops hold power-up values until then
  logic [2:0]  restart_last = '0;
  logic [8:0]  shift_last = '0;
  logic [95:0] count_last = '0;
  logic [95:0] change_count_last = '0;
  longint      decision_from = -1;              // clock of the set_done that a decision event counts from
  bit          decision_fired = 0;
  real         decision_reset_ns = 200.0;

  initial decision_reset_ns = real_arg("decision_reset_ns", 200.0);

  // The reset of coef_ctrl asserts asynchronously, so its edge is logged when it
  // happens, in the clock whose falling edge came last.
  always @(negedge dut.u_core.control.rst_n)
    if (core_reset_seen) coef_line("control_reset");

  // DECISION TRIGGER
  // The change decision falls a fixed number of clocks after set_done, which no
  // time in the case can aim at, so a `decision` event is counted from the
  // design's own set_done. The action starts at the falling edge of the chosen
  // clock: a core reset through soft_reset[1], which asserts every core reset
  // copy at once, or one clock of the COEF_CLEAR strobe into coef_ctrl, which
  // the clear request samples at the next rising edge.
  task automatic fire_decision_action();
    if (decision_action == 1) begin
      force dut.soft_reset[1] = 1'b1;
      coef_line("trigger reset");
      fork
        begin
          #(longint'(decision_reset_ns * 1000.0));
          force dut.soft_reset[1] = 1'b0;
          repeat (12) @(posedge ref_clk);
          release dut.soft_reset[1];
        end
      join_none
    end else begin
      force dut.u_core.control.reg_coef_clear = 1'b1;
      coef_line("trigger clear");
      // A released strobe keeps the forced value until its flop in regs_core is
      // written again, which coef_ctrl would see as a second clock of the
      // strobe, so it is forced low for one clock before the release.
      fork
        begin
          @(negedge dut.clk_core);
          force dut.u_core.control.reg_coef_clear = 1'b0;
          @(negedge dut.clk_core);
          release dut.u_core.control.reg_coef_clear;
        end
      join_none
    end
  endtask

  initial begin
    #1;
    coef_file = $fopen({out_dir, "/coef.txt"}, "w");
    if (coef_file == 0) $fatal(1, "cannot write %s/coef.txt", out_dir);
  end

  final if (coef_file != 0) $fclose(coef_file);

  function automatic void coef_line(string text);
    if (coef_file != 0 && !finished)
      $fwrite(coef_file, "%0d %0d %0d %0d %s\n", $time, core_clocks, gap_opened < 0 ? -1 : core_clocks - gap_opened,
              dut.u_core.gap, text);
  endfunction

  always @(negedge dut.clk_core) begin
    core_clocks++;
    if (dut.u_core.gap && !gap_last) gap_opened = core_clocks;
    gap_last = dut.u_core.gap;
    if (dut.rst_core_n !== core_reset_last) coef_line(dut.rst_core_n ? "reset_end" : "reset");
    core_reset_last = dut.rst_core_n;
    if (!core_reset_seen) begin
      core_reset_seen = dut.rst_core_n === 1'b0;
    end else begin
      if (dut.u_core.control.tone_zero)
        coef_line($sformatf("tag %0d %02x", dut.u_core.control.bin_tag[15:8], dut.u_core.control.bin_tag[7:0]));
      if (dut.u_core.control.denoiser_start)
        coef_line($sformatf("start avg_shift %0d", dut.u_core.control.avg_shift));
      if (dut.u_core.control.port_shift != shift_last)
        coef_line($sformatf("port_shift %0d %0d %0d", dut.u_core.control.port_shift[0],
                            dut.u_core.control.port_shift[1], dut.u_core.control.port_shift[2]));
      if (dut.u_core.control.denoiser_set_done) coef_line("set_done");
      if (dut.u_core.control.set_stored) coef_line("set_stored");
      if (dut.u_core.control.set_decided) coef_line("set_decided");
      if (dut.u_core.control.change != '0) coef_line($sformatf("change %b", dut.u_core.control.change));
      if (dut.u_core.control.change_count != change_count_last)
        coef_line($sformatf("change_count %0d %0d %0d", dut.u_core.control.change_count[0],
                            dut.u_core.control.change_count[1], dut.u_core.control.change_count[2]));
      if (decision_action != 0 && !decision_fired) begin
        if (decision_from < 0 && dut.u_core.control.denoiser_set_done) decision_from = core_clocks;
        if (decision_from >= 0 && core_clocks - decision_from == longint'(decision_clocks)) begin
          decision_fired = 1;
          fire_decision_action();
        end
      end
      if (dut.u_core.control.swap_request) coef_line($sformatf("swap %0d", dut.u_core.control.set_version));
      if (dut.u_core.control.clear_request) coef_line("clear");
      if (dut.u_core.control.restart != restart_last)
        coef_line($sformatf("restart %b", dut.u_core.control.restart));
      if (dut.u_core.control.update_count != count_last)
        coef_line($sformatf("count %0d %0d %0d", dut.u_core.control.update_count[0],
                            dut.u_core.control.update_count[1], dut.u_core.control.update_count[2]));
    end
    restart_last = dut.u_core.control.restart;
    shift_last = dut.u_core.control.port_shift;
    count_last = dut.u_core.control.update_count;
    change_count_last = dut.u_core.control.change_count;
  end
`endif

`ifdef COSIM
  // CO-SIMULATION BRIDGE
  // Requests of a host program on a loopback UDP port go to the RGMII host model,
  // and its responses go back to the sender of their session. Faults are keyed by
  // the order in which request datagrams arrive (0 first), resends included.
  import "DPI-C" function int cosim_open(input int data_port, input int control_port);
  import "DPI-C" function int cosim_port(input int which);
  import "DPI-C" function int cosim_receive();
  import "DPI-C" function int cosim_received_byte(input int index);
  import "DPI-C" function void cosim_put_byte(input int index, input int value);
  import "DPI-C" function int cosim_send(input int length);
  import "DPI-C" function string cosim_command();
  import "DPI-C" function void cosim_close();

  localparam longint POLL_PS = 500_000;
  localparam longint HEARTBEAT_PS = 5_000_000;
  localparam real    TAG_PS = 47_400_000.0;        // tag of a symbol in coef_ctrl after its end at the pins
  localparam real    SYMBOL_PERIOD_PS = 46_080_000.0;

  // A write that changes the model's run (SOFT_RESET, TRAIN_LEN, HOLD, COEF_CLEAR,
  // AVG_SHIFT, CHANGE_GAIN) is held back while it would reach the core within a
  // few microseconds of a tag, because the model cannot place it there.
  localparam real    DEFER_BEFORE_PS = 6_000_000.0;
  localparam real    DEFER_AFTER_PS = 3_000_000.0;

  function automatic bit placed_write(logic [7:0] bytes [$]);
    logic [31:0] address;
    if (bytes.size() < 16 || bytes[6] != 8'd2) return 0;
    address = bytes32(bytes, 8);
    return address inside {32'h008, 32'h200, 32'h204, 32'h210, 32'h21C, 32'h22C};
  endfunction

  // Time until which a placed write waits, or 0.
  function automatic real defer_until();
    real tag;
    for (int k = symbol_end.size() - 2; k < symbol_end.size(); k++) begin
      if (k < 0) continue;
      tag = symbol_end[k] + TAG_PS;
      if ($realtime >= tag - DEFER_BEFORE_PS && $realtime < tag + DEFER_AFTER_PS) return tag + DEFER_AFTER_PS;
    end
    return 0.0;
  endfunction

  int          bridge_log = 0;
  int          arrivals = 0;
  int          fault_of [int];                   // arrival to 1 drop request, 2 drop response, 3 delay response
  logic [63:0] drop_after_write = '0;            // address and data of the write that arms a run of drops
  bit          known_session [logic [31:0]];
  bit          old_session [logic [31:0]];       // sessions seen before the last `yield`
  bit          yield_armed = 0;
  logic [7:0]  parked_bytes [$];
  int          parked_arrival = 0;
  int          drop_after_offset = 0, drop_after_count = 0;
  int          pending_fault [logic [47:0]];     // session and sequence to the response fault
  int          pending_arrival [logic [47:0]];
  logic [7:0]  held_bytes [logic [47:0]][$];     // delayed responses, until their resend arrives

  function automatic void bridge_line(string text);
    if (bridge_log != 0) begin
      $fwrite(bridge_log, "%s\n", text);
      $fflush(bridge_log);
    end
  endfunction

  function automatic void read_faults(string name, int kind);
    string text, item;
    int value;
    if (!$value$plusargs({name, "=%s"}, text)) return;
    item = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (item.len() > 0) begin
          value = item.atoi();
          fault_of[value] = kind;
        end
        item = "";
      end else begin
        item = {item, string'(text[i])};
      end
    end
  endfunction

  function automatic logic [31:0] bytes32(logic [7:0] bytes [$], int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  function automatic string words_text(logic [7:0] bytes [$]);
    string text = "";
    for (int at = 12; at + 4 <= bytes.size(); at += 4) text = {text, $sformatf(" %08x", bytes32(bytes, at))};
    return text;
  endfunction

  function automatic void send_back(logic [7:0] bytes [$], string fate, int arrival);
    logic [47:0] key = {bytes32(bytes, 0), bytes[4], bytes[5]};
    foreach (bytes[i]) cosim_put_byte(i, int'(bytes[i]));
    if (cosim_send(bytes.size()) != 0) fate = "unsent";
    bridge_line($sformatf("rsp %0d %0d %08x %0d %0d %0d %08x %0d %s%s", $time, arrival, key[47:16], key[15:0],
                          bytes[6], bytes[7], bytes32(bytes, 8), (bytes.size() - 12) / 4, fate, words_text(bytes)));
  endfunction

  task automatic take_request(int length);
    logic [7:0] bytes [$];
    logic [47:0] key;
    string fate = "sent";
    int arrival = arrivals++;
    for (int i = 0; i < length; i++) bytes.push_back(8'(cosim_received_byte(i)));
    if (length < 12) begin
      bridge_line($sformatf("req %0d %0d short %0d", $time, arrival, length));
      host.send_payload(bytes);
      return;
    end
    key = {bytes32(bytes, 0), bytes[4], bytes[5]};

    // The responses of a run of requests after an armed write are dropped, so
    // that the program gives up on one of them.
    if (drop_after_count > 0 && length >= 16 && bytes[6] == 8'd2
        && {bytes32(bytes, 8), bytes32(bytes, 12)} == drop_after_write) begin
      for (int i = 0; i < drop_after_count; i++) begin
        fault_of[arrival + drop_after_offset + i] = 2;
        bridge_line($sformatf("fault %0d give_up %0d", $time, arrival + drop_after_offset + i));
      end
      drop_after_count = 0;
    end
    if (fault_of.exists(arrival) && fault_of[arrival] == 1) fate = "dropped";
    known_session[key[47:16]] = 1;

    // After `yield`, the next request of a session seen before waits until a
    // new session has had a response, so that a second program gets in between
    // two requests of the first.
    if (fate == "sent" && yield_armed && old_session.exists(key[47:16]) && parked_bytes.size() == 0) begin
      parked_bytes = bytes;
      parked_arrival = arrival;
      bridge_line($sformatf("park %0d %0d", $time, arrival));
      return;
    end
    forward(bytes, arrival, fate);
  endtask

  task automatic forward(logic [7:0] bytes [$], int arrival, string fate);
    logic [47:0] key = {bytes32(bytes, 0), bytes[4], bytes[5]};
    if (fate == "sent" && stimulus_go && placed_write(bytes)) begin
      real release_ps = defer_until();
      if (release_ps > 0.0) begin
        bridge_line($sformatf("defer %0d %0d %0d", $time, arrival, longint'(release_ps)));
        #(longint'(release_ps) - $time);
      end
    end
    bridge_line($sformatf("req %0d %0d %08x %0d %0d %0d %08x %s %s", $time, arrival, key[47:16], key[15:0],
                          bytes[6], bytes[7], bytes32(bytes, 8),
                          bytes.size() >= 16 ? $sformatf("%08x", bytes32(bytes, 12)) : "-", fate));
    if (fate == "dropped") return;
    if (fault_of.exists(arrival) && fault_of[arrival] > 1) pending_fault[key] = fault_of[arrival];
    pending_arrival[key] = arrival;
    host.send_payload(bytes);

    // A delayed response goes out once its resend has reached the device.
    if (held_bytes.exists(key)) begin
      send_back(held_bytes[key], "released", arrival);
      held_bytes.delete(key);
    end
  endtask

  task automatic take_response(logic [7:0] bytes [$]);
    logic [47:0] key;
    int arrival;
    if (bytes.size() < 12) begin
      bridge_line($sformatf("rsp %0d - short %0d", $time, bytes.size()));
      return;
    end
    key = {bytes32(bytes, 0), bytes[4], bytes[5]};
    arrival = pending_arrival.exists(key) ? pending_arrival[key] : -1;
    if (pending_fault.exists(key)) begin
      if (pending_fault[key] == 2) begin
        bridge_line($sformatf("rsp %0d %0d %08x %0d %0d %0d %08x %0d dropped%s", $time, arrival, key[47:16],
                              key[15:0], bytes[6], bytes[7], bytes32(bytes, 8), (bytes.size() - 12) / 4,
                              words_text(bytes)));
      end else begin
        held_bytes[key] = bytes;
        bridge_line($sformatf("rsp %0d %0d %08x %0d %0d %0d %08x %0d held%s", $time, arrival, key[47:16],
                              key[15:0], bytes[6], bytes[7], bytes32(bytes, 8), (bytes.size() - 12) / 4,
                              words_text(bytes)));
      end
      pending_fault.delete(key);
      return;
    end
    send_back(bytes, "sent", arrival);
    if (yield_armed && parked_bytes.size() > 0 && !old_session.exists(key[47:16])) begin
      logic [7:0] parked [$] = parked_bytes;
      yield_armed = 0;
      parked_bytes = {};
      forward(parked, parked_arrival, "sent");
    end
  endtask

  task automatic take_command(string text);
    string words [$];
    host.split(text, words);
    if (words.size() == 0) return;
    case (words[0])
      "go": begin
        if (!stimulus_go) begin
          // whole characters, far enough ahead of every lane driver
          stimulus_bit0 = (clock_index / 10 + 8) * 10;
          stimulus_offset_ps = longint'(bit_time(stimulus_bit0)) - longint'(start_ps);
          stimulus_go = 1;
          bridge_line($sformatf("go %0d %0d %0d", $time, stimulus_offset_ps, stimulus_bit0));
        end
      end
      "finish": begin
        cosim_finished = 1;
        bridge_line($sformatf("finish %0d", $time));
      end
      "reset": begin
        int domain = words[1] == "rx" ? 0 : words[1] == "core" ? 1 : words[1] == "tx" ? 2 :
                     words[1] == "sdram" ? 4 : -1;
        longint length_ps = longint'(words.size() > 2 ? words[2].atoi() : 1000) * 1000;
        if (domain < 0) begin
          bridge_line($sformatf("error %0d unknown reset domain %s", $time, words[1]));
          return;
        end
        fork
          begin
            // an optional phase puts the reset that many microseconds after a symbol end
            if (words.size() > 3 && symbol_end.size() > 0) begin
              real at = symbol_end[symbol_end.size() - 1] + words[3].atoreal() * 1.0e6;
              while (at < $realtime) at += SYMBOL_PERIOD_PS;
              #(longint'(at) - $time);
            end
            bridge_line($sformatf("reset %0d %s %0d", $time, words[1], length_ps / 1000));
            apply_soft_reset(domain, 1);
            #(length_ps);
            apply_soft_reset(domain, 0);
          end
        join_none
      end
      "drop_request", "drop_response", "delay_response": begin
        int kind = words[0] == "drop_request" ? 1 : words[0] == "drop_response" ? 2 : 3;
        fault_of[words[1].atoi()] = kind;
        bridge_line($sformatf("fault %0d %s %0d", $time, words[0], words[1].atoi()));
      end
      "drop_after": begin
        drop_after_write = {host.number(words[1]), host.number(words[2])};
        drop_after_offset = words[3].atoi();
        drop_after_count = words[4].atoi();
      end
      "yield": begin
        old_session = known_session;
        yield_armed = 1;
        bridge_line($sformatf("yield %0d", $time));
      end
      "trig": host.trig = words.size() > 1 && words[1] == "1";
      default: bridge_line($sformatf("error %0d unknown command %s", $time, text));
    endcase
  endtask

  initial begin
    real ready_us, go_limit_us;
    int length;
    longint next_beat;
    string text;
    if (cosim) begin
      ready_us = real_arg("cosim_ready_us", 150.0);
      go_limit_us = real_arg("cosim_go_limit_us", 5000.0);
      read_faults("cosim_drop_request", 1);
      read_faults("cosim_drop_response", 2);
      read_faults("cosim_delay_response", 3);
      #5;
      bridge_log = $fopen({out_dir, "/bridge.log"}, "w");
      if (bridge_log == 0) $fatal(1, "cannot write %s/bridge.log", out_dir);
      if (cosim_open(int'(real_arg("cosim_port", 0.0)), int'(real_arg("cosim_control_port", 0.0))) != 0) begin
        $display("ERROR: the co-simulation bridge cannot bind its UDP ports");
        finish_run("no-bridge");
      end
      bridge_line($sformatf("open %0d %0d %0d", $time, cosim_port(0), cosim_port(1)));
      host.forward = 1;
      next_beat = 0;
      forever begin
        #(POLL_PS);
        if (!stimulus_go && $realtime > go_limit_us * 1.0e6) begin
          $display("ERROR: the driver did not let the lanes go within %0.0f us", go_limit_us);
          finish_run("no-go");
        end
        if ($time >= next_beat) begin
          bridge_line($sformatf("time %0d", $time));
          next_beat = $time + HEARTBEAT_PS;
        end
        forever begin
          text = cosim_command();
          if (text.len() == 0) break;
          take_command(text);
        end
        if ($realtime < ready_us * 1.0e6) continue;
        if (bridge_log != 0 && ready_us >= 0.0) begin
          bridge_line($sformatf("ready %0d", $time));
          ready_us = -1.0;
        end
        forever begin
          length = cosim_receive();
          if (length <= 0) break;
          take_request(length);
        end
        while (host.forward_lengths.size() > 0) begin
          logic [7:0] bytes [$];
          bytes = {};
          length = host.forward_lengths.pop_front();
          repeat (length) bytes.push_back(host.forward_bytes.pop_front());
          take_response(bytes);
        end
      end
    end
  end

  final begin
    if (bridge_log != 0) $fclose(bridge_log);
    cosim_close();
  end
`else
  initial if ($test$plusargs("cosim")) begin
    $display("ERROR: +cosim needs the build with COSIM and the bridge's C file");
    #1 finish_run("no-bridge");
  end
`endif

endmodule
