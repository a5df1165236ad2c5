// Training runs, discards, hold, resets, and the averaging shifts, counts and restarts of coef_ctrl.
module coef_ctrl_tb;

  localparam int POINTS       = 1024;
  localparam int GAP_CLOCKS   = 256;     // 128 sample periods between bin streams
  localparam int READ_CLOCKS  = 9300;    // denoiser reads of nine sets
  localparam int WRITE_CLOCKS = 20500;   // denoiser start to last write
  localparam int MAX_SYMBOLS  = 256;
  localparam int SYMBOL_CLOCKS = 2 * POINTS + GAP_CLOCKS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  always #5 clk = !clk;

  logic        bin_valid = 1'b0;
  logic [9:0]  bin_k = '0;
  logic [15:0] bin_tag = '0;
  logic        gap;
  logic        acc_enable, acc_first;
  logic [1:0]  acc_m;
  logic [3:0]  acc_shift;
  logic        acc_done;
  logic        denoiser_start;
  logic        denoiser_reads_done;
  logic        denoiser_set_done;
  logic        coef_store_busy;
  logic        active_bank, coef_valid, coef_wr_bank;
  logic [2:0][2:0] port_shift;
  logic [15:0] set_version;
  logic        reg_train_len_we = 1'b0;
  logic [4:0]  reg_train_len = '0;
  logic        reg_hold_we = 1'b0;
  logic        reg_hold = 1'b0;
  logic        reg_coef_clear = 1'b0;
  logic        reg_avg_shift_we = 1'b0;
  logic [2:0]  reg_avg_shift = '0;
  logic [4:0]  train_len;
  logic        hold;
  logic [2:0]  avg_shift;
  logic [2:0]  restart;
  logic [2:0][31:0] update_count;
  logic [2:0]  train_state;
  logic [1:0]  shadow_state;
  logic [2:0][31:0] dist_sum = '0, ref_sum = '0, noise_sum = '0;
  logic        noise_done = 1'b0;
  logic        reg_change_gain_we = 1'b0;
  logic [8:0]  reg_change_gain = '0;
  logic [8:0]  change_gain;
  logic [2:0]  change;
  logic [2:0][31:0] change_count, change_dist, change_noise, change_ref;

  coef_ctrl #(.TRAIN_LEN_RESET(16)) dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle++;

  // SUBTRACTOR AND CORRELATOR VIEW, two clocks behind
  logic [1:2]  late_valid;
  logic [9:0]  late_k [1:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= '0;
      late_k[1]  <= '0;
      late_k[2]  <= '0;
    end else begin
      late_valid <= {bin_valid, late_valid[1]};
      late_k[1]  <= bin_k;
      late_k[2]  <= late_k[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap <= 1'b1;
    else if (bin_valid && bin_k == 10'd0)
      gap <= 1'b0;
    else if (late_valid[2] && late_k[2] == 10'd1023)
      gap <= 1'b1;
  end

  // Symbol in flight at the subtractor, from its tone 0 latch to tone 1023.
  logic in_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_symbol <= 1'b0;
    else if (late_valid[2] && late_k[2] == 10'd0)
      in_symbol <= 1'b1;
    else if (late_valid[2] && late_k[2] == 10'd1023)
      in_symbol <= 1'b0;
  end

  // Correlator stand-in: takes the run inputs at tone 0 and reports the
  // end of an accumulated symbol seven clocks after tone 1023.
  logic       symbol_enabled;
  logic [7:0] done_delay;
  int         symbol_index;    // symbol now at the correlators
  int         log_enable [MAX_SYMBOLS];
  int         log_first [MAX_SYMBOLS];
  int         log_m [MAX_SYMBOLS];
  int         log_shift [MAX_SYMBOLS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_enabled <= 1'b0;
      done_delay     <= '0;
    end else begin
      done_delay <= {done_delay[6:0], late_valid[2] && late_k[2] == 10'd1023 && symbol_enabled};
      if (late_valid[2] && late_k[2] == 10'd0) begin
        symbol_enabled <= acc_enable;
        log_enable[symbol_index] = acc_enable;
        log_first[symbol_index]  = acc_first;
        log_m[symbol_index]      = acc_m;
        log_shift[symbol_index]  = acc_shift;
      end
    end
  end

  assign acc_done = done_delay[7];

  // Denoiser stand-in with the timing of the nine passes.
  int write_clocks = WRITE_CLOCKS;
  int denoiser_age;
  int starts;
  int start_cycle [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denoiser_age        <= -1;
      denoiser_reads_done <= 1'b0;
      denoiser_set_done   <= 1'b0;
    end else begin
      denoiser_reads_done <= denoiser_age == READ_CLOCKS;
      denoiser_set_done   <= denoiser_age == write_clocks;
      if (denoiser_start) begin
        if (denoiser_age >= 0) $display("start while the denoiser is busy");
        denoiser_age <= 0;
      end else if (denoiser_age >= 0 && denoiser_age < write_clocks)
        denoiser_age <= denoiser_age + 1;
      else
        denoiser_age <= -1;
    end
  end

  // Store pipeline stand-in: busy through the writes and for store_tail
  // clocks after the last one, which comes with set_done.
  int store_tail = 5;
  int store_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_left <= 0;
    else if (denoiser_age == write_clocks)
      store_left <= store_tail;
    else if (store_left > 0)
      store_left <= store_left - 1;
  end

  assign coef_store_busy = denoiser_age > READ_CLOCKS || store_left > 0;

  // INVARIANTS ON EVERY CLOCK
  int errors = 0;
  int swaps = 0;
  int swaps_in_symbol = 0;
  logic [15:0] last_version = '0;
  logic        last_bank = 1'b0, last_valid = 1'b0;

  // The swap register steps to the next version with the other bank, or a
  // COEF_CLEAR drops version and valid and keeps the bank.
  always @(negedge clk) begin
    if (por_n) begin
      if (set_version != last_version || active_bank != last_bank || coef_valid != last_valid)
        if (!(set_version == last_version + 16'd1 && active_bank != last_bank && coef_valid) &&
            !(set_version == '0 && active_bank == last_bank && !coef_valid)) begin
          if (errors < 10)
            $display("cycle %0d: swap register split, bank %0d version %0d valid %0d",
                     cycle, active_bank, set_version, coef_valid);
          errors++;
        end
      if (shadow_state == 2'd1 && coef_wr_bank == active_bank) begin
        $display("cycle %0d: shadow bank is the active bank while WRITING", cycle);
        errors++;
      end
      if (set_version != last_version) begin
        swaps++;
        if (in_symbol) swaps_in_symbol++;
      end
    end
    if (denoiser_start) begin
      if (starts < 8) start_cycle[starts] = cycle;
      starts++;
      if (shadow_state != 2'd0) begin
        $display("cycle %0d: denoiser started on a shadow that is not empty", cycle);
        errors++;
      end
    end
    last_version = set_version;
    last_bank    = active_bank;
    last_valid   = coef_valid;
  end

  // CHECKS AT THE NEXT EDGE
  // Inputs and outputs are taken at each rising edge before the design
  // updates, and the checks of that edge run at the next rising edge, where
  // the outputs show what it did. A swap is seen as the version stepping by
  // one. COEF_CLEAR acts one clock after its strobe, in the clock that clears
  // the version.
  logic [2:0]       model_restart, model_latched;
  logic [2:0][2:0]  model_shift;
  logic [2:0][31:0] model_count;
  logic [2:0]       model_avg;
  logic             model_clear;
  bit               model_wrong;      // a wrong count rule that the checks must catch
  int               model_errors = 0;

  // Two symbol periods with neither a tone 0 nor a core reset restart every
  // port, and each further clock without a tone 0 restarts them again.
  int               silence_limit = 2 * SYMBOL_CLOCKS;
  int               quiet_edge = 0;   // last edge with a tone 0 or the core reset
  logic             silent;

  logic        edge_por = 1'b0, edge_rst, edge_tone_zero, edge_clear, edge_avg_we;
  logic        edge_busy, edge_ready, edge_start, edge_active, edge_wr_bank;
  logic [2:0]  edge_running, edge_avg, edge_flags;
  logic [15:0] edge_version;
  int          edge_count = 0;
  int          edge_symbol = -1;
  int          tone_zero_edge [MAX_SYMBOLS];
  int          ready_rises = 0;

  // latch and swap record
  int               latch_symbol [$], swap_symbol [$], latch_edge [$], swap_edge [$];
  logic [2:0]       latch_flags [$];
  logic [2:0][2:0]  latch_shift [$];
  logic [2:0][31:0] swap_count [$];

  // coincidences that the scenarios must reach
  int cover_clear_latch = 0, cover_clear_swap = 0, cover_tag_swap = 0, cover_reset_swap = 0;
  int cover_restart_pending = 0, cover_saturated = 0;

  // A core reset asserted at the very time of an edge may or may not be
  // sampled by it. For that edge the model takes the flags and shifts of the
  // design, and the next edge samples the reset for certain.
  int  unsure_edges = 0;
  time rst_time = 0, edge_time = 0;

  always @(negedge rst_n) rst_time = $time;

  function automatic logic [2:0] merged_shift(logic [31:0] count, logic [2:0] limit);
    longint sets = longint'(count) + 1;
    int     k = 0;
    while (k < 7 && sets >= (longint'(1) << (k + 1))) k++;
    return k < limit ? 3'(k) : limit;
  endfunction

  always @(posedge clk) begin
    logic [2:0] now;
    logic       swap;

    if (!edge_por || !por_n) begin
      model_restart = '1;
      model_latched = '1;
      model_shift   = '0;
      model_count   = '0;
      model_avg     = '0;
      model_clear   = 1'b0;
      quiet_edge    = edge_count;
    end else begin
      // READY and the store bank
      if (shadow_state == 2'd2 && !edge_ready) begin
        ready_rises++;
        if (edge_busy) begin
          $display("cycle %0d: READY rose while a store was in flight", cycle);
          errors++;
        end
      end
      if (edge_start ? coef_wr_bank != !edge_active : coef_wr_bank != edge_wr_bank) begin
        $display("cycle %0d: store bank %0d after bank %0d, active %0d, start %0d", cycle,
                 coef_wr_bank, edge_wr_bank, edge_active, edge_start);
        errors++;
      end

      // restarts, latch and counts
      swap = set_version == edge_version + 16'd1;
      silent = edge_count - quiet_edge > silence_limit;
      if (edge_tone_zero || !edge_rst) quiet_edge = edge_count;
      for (int p = 0; p < 3; p++)
        now[p] = !edge_rst || edge_clear || silent || (edge_tone_zero && !edge_running[p]);

      if (edge_clear && edge_start) cover_clear_latch++;
      if (edge_clear && swap) cover_clear_swap++;
      if (swap && edge_tone_zero && edge_running != 3'b111) cover_tag_swap++;
      if (swap && !edge_rst) cover_reset_swap++;
      if (swap && |(model_restart & ~model_latched)) cover_restart_pending++;

      if (edge_start) begin
        for (int p = 0; p < 3; p++)
          model_shift[p] = model_restart[p] ? 3'd0 : merged_shift(model_count[p], model_avg);
        latch_symbol.push_back(edge_symbol);
        latch_edge.push_back(edge_count);
        latch_flags.push_back(edge_flags);
        latch_shift.push_back(port_shift);
      end

      for (int p = 0; p < 3; p++)
        if (edge_clear)
          model_count[p] = '0;
        else if (swap) begin
          if (model_count[p] == '1 && !model_restart[p] && !model_latched[p]) cover_saturated++;
          if (model_restart[p] && !model_wrong)
            model_count[p] = '0;
          else if (model_latched[p])
            model_count[p] = 32'd1;
          else if (model_count[p] != '1)
            model_count[p] = model_count[p] + 32'd1;
        end

      if (edge_start) begin
        model_latched = model_restart;
        model_restart = now;
      end else begin
        model_restart = model_restart | now;
      end
      if (swap) begin
        swap_symbol.push_back(edge_symbol);
        swap_edge.push_back(edge_count);
        swap_count.push_back(update_count);
      end
      if (edge_avg_we) model_avg = edge_avg;
      if (rst_time == edge_time) begin
        model_restart = restart;
        model_shift   = port_shift;
        unsure_edges++;
      end
    end

    if (edge_count > 0 &&
        (restart !== model_restart || port_shift !== model_shift || update_count !== model_count ||
         avg_shift !== model_avg)) begin
      if (model_errors < 10)
        $display("model: cycle %0d: restart %b shift %0d %0d %0d counts %0d %0d %0d S %0d, model %b %0d %0d %0d, %0d %0d %0d, %0d",
                 cycle, restart, port_shift[0], port_shift[1], port_shift[2],
                 update_count[0], update_count[1], update_count[2], avg_shift, model_restart,
                 model_shift[0], model_shift[1], model_shift[2],
                 model_count[0], model_count[1], model_count[2], model_avg);
      model_errors++;
    end

    // this edge
    edge_count++;
    edge_time = $time;
    if (bin_valid && bin_k == 10'd0) begin
      edge_symbol = int'(bin_tag[15:8]);
      tone_zero_edge[edge_symbol] = edge_count;
    end
    edge_por       = por_n;
    edge_rst       = rst_n;
    edge_tone_zero = bin_valid && bin_k == 10'd0;
    edge_running   = bin_tag[2:0];
    edge_clear     = model_clear;
    edge_avg_we    = reg_avg_shift_we;
    edge_avg       = reg_avg_shift;
    edge_version   = set_version;
    edge_busy      = coef_store_busy;
    edge_ready     = shadow_state == 2'd2;
    edge_start     = denoiser_start;
    edge_active    = active_bank;
    edge_wr_bank   = coef_wr_bank;
    edge_flags     = restart;
    model_clear    = reg_coef_clear;
  end

  // SYMBOL STREAM
  int sym_train [MAX_SYMBOLS];
  int sym_m [MAX_SYMBOLS];
  int sym_running [MAX_SYMBOLS];
  int sym_count [MAX_SYMBOLS];

  task automatic plan_training(int first, int last, int length);
    for (int s = first; s <= last; s++) begin
      sym_train[s]   = 1;
      sym_m[s]       = s % length;
      sym_running[s] = 7;
      sym_count[s]   = s;
    end
  endtask

  task automatic plan_data(int first, int last);
    for (int s = first; s <= last; s++) begin
      sym_train[s]   = 0;
      sym_m[s]       = 0;
      sym_running[s] = 7;
      sym_count[s]   = s;
    end
  endtask

  // Stimulus changes on the falling edge, clear of the design's sampling.
  task automatic send(int symbols);
    send_range(0, symbols - 1);
  endtask

  task automatic send_range(int first, int last);
    for (int s = first; s <= last; s++) begin
      for (int k = 0; k < POINTS; k++) begin
        bin_valid <= 1'b1;
        bin_k     <= 10'(k);
        bin_tag   <= {8'(sym_count[s]), 1'(sym_train[s]), 4'(sym_m[s]), 3'(sym_running[s])};
        if (k == 0) symbol_index = s;
        @(negedge clk);
        bin_valid <= 1'b0;
        @(negedge clk);
      end
      repeat (GAP_CLOCKS) @(negedge clk);
    end
  endtask

  task automatic power_up();
    rst_n <= 1'b0;
    por_n <= 1'b0;
    repeat (3) @(negedge clk);
    por_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    cycle = 0;
    starts = 0;
    swaps = 0;
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      log_enable[s] = 0;
      log_first[s] = 0;
      tone_zero_edge[s] = -1;
    end
    latch_symbol.delete();
    latch_edge.delete();
    latch_flags.delete();
    latch_shift.delete();
    swap_symbol.delete();
    swap_edge.delete();
    swap_count.delete();
    ready_rises = 0;
  endtask

  task automatic write_register(bit train, int value);
    if (train) begin
      reg_train_len_we <= 1'b1;
      reg_train_len    <= 5'(value);
    end else begin
      reg_hold_we <= 1'b1;
      reg_hold    <= 1'(value);
    end
    @(negedge clk);
    reg_train_len_we <= 1'b0;
    reg_hold_we      <= 1'b0;
  endtask

  task automatic write_avg_shift(int value);
    reg_avg_shift_we <= 1'b1;
    reg_avg_shift    <= 3'(value);
    @(negedge clk);
    reg_avg_shift_we <= 1'b0;
  endtask

  // With +break=NAME only scenario NAME runs, and every expectation in it is
  // off by one, so that the run must fail on that scenario's own checks.
  string scenario = "";
  string break_name = "";

  // Every task is inlined at every call in the Verilator build, which made
  // this testbench take minutes to compile. The comparison is a function of
  // its arguments only, so that it can stay one C++ function.
  function automatic int mismatch(string name, string flipped, string what, int got, int want);
    /*verilator no_inline_task*/
    if (name != "" && name == flipped)
      want = want ^ 1;
    if (got == want)
      return 0;
    $display("[%s] %s: got %0d, want %0d", name, what, got, want);
    return 1;
  endfunction

  task automatic expect_value(string what, int got, int want);
    errors += mismatch(scenario, break_name, what, got, want);
  endtask

  // Symbols in [first, first + length) accumulated, m = 0 overwriting.
  task automatic expect_run(int first, int length, int shift);
    for (int s = first; s < first + length; s++) begin
      expect_value($sformatf("symbol %0d enable", s), log_enable[s], 1);
      expect_value($sformatf("symbol %0d first", s), log_first[s], s == first ? 1 : 0);
      expect_value($sformatf("symbol %0d m", s), log_m[s], (s - first) % 4);
      expect_value($sformatf("symbol %0d shift", s), log_shift[s], shift);
    end
  endtask

  task automatic expect_idle(int first, int last);
    for (int s = first; s <= last; s++)
      expect_value($sformatf("symbol %0d enable", s), log_enable[s], 0);
  endtask

  // SCENARIOS
  task automatic unbroken_training();
    power_up();
    plan_training(0, 79, 16);
    plan_data(80, 95);
    send(96);
    expect_run(0, 16, 14);
    expect_idle(16, 31);
    expect_run(32, 16, 14);
    expect_idle(48, 63);
    expect_run(64, 16, 14);
    expect_value("unbroken: denoiser starts", starts, 3);
    expect_value("unbroken: updates", set_version, 3);
    if (starts >= 2)
      $display("unbroken M = 16: runs start every %0d symbols",
               (start_cycle[1] - start_cycle[0]) / (2 * POINTS + GAP_CLOCKS));
    expect_value("unbroken: symbols between updates",
                 (start_cycle[1] - start_cycle[0]) / (2 * POINTS + GAP_CLOCKS), 32);
  endtask

  task automatic broken_runs();
    power_up();
    plan_training(0, 79, 16);
    sym_running[7] = 3'b101;                // port B drops in symbol 7
    sym_m[56] = 9;                          // m out of step at symbol 56
    plan_data(80, 95);
    send(96);
    expect_run(0, 7, 14);
    expect_idle(7, 15);
    expect_run(16, 16, 14);
    expect_idle(32, 47);
    expect_run(48, 8, 14);
    expect_idle(56, 63);
    expect_run(64, 16, 14);
    expect_value("broken: denoiser starts", starts, 2);
    expect_value("broken: updates", set_version, 2);
  endtask

  task automatic held_swap();
    power_up();
    write_register(1'b1, 4);
    write_register(1'b1, 5);                // not a run length, ignored
    write_register(1'b0, 1);
    expect_value("train_len", train_len, 4);
    plan_training(0, 29, 4);
    send(30);
    expect_run(0, 4, 12);
    expect_value("held: version", set_version, 0);
    expect_value("held: shadow", shadow_state, 2);
    expect_value("held: state", train_state, 3);
    expect_value("held: denoiser starts", starts, 1);
    write_register(1'b0, 0);
    plan_data(0, 19);
    for (int s = 0; s < 20; s++) sym_count[s] = 30 + s;
    send(20);
    expect_value("released: denoiser starts", starts, 2);
    expect_value("released: version", set_version, 2);
  endtask

  // Finds the swap clock of an M = 4 run, then repeats the run with a core
  // reset asserted at every clock around it and at three offsets within
  // the clock.
  int swap_cycle;

  task automatic reset_sequence(int reset_at, int offset, output int version_after);
    power_up();
    write_register(1'b1, 4);
    plan_training(0, 3, 4);
    plan_data(4, 15);
    plan_training(16, 19, 4);
    for (int s = 16; s < 20; s++) sym_m[s] = s - 16;
    plan_data(20, 31);
    fork
      send(32);
      if (reset_at > 0) begin
        while (cycle < reset_at) @(posedge clk);
        if (offset < 0) begin
          #9;                               // just before the next edge
        end else if (offset > 0) begin
          #1;                               // just after this edge
        end
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        expect_value("reset: shadow empty", shadow_state, 0);
        expect_value("reset: state", train_state, 0);
        rst_n <= 1'b1;
        expect_value("reset: TRAIN_LEN kept", train_len, 4);
      end
    join
    version_after = set_version;
  endtask

  task automatic reset_around_swap();
    int version_after, used, dropped;
    reset_sequence(0, 0, version_after);
    expect_value("reference: version", version_after, 2);
    swap_cycle = -1;
    // the reference run again, to find the first swap clock
    fork
      reset_sequence(0, 0, version_after);
      begin
        // A process waiting on por_n itself makes Verilator miss the next
        // asynchronous por_n assertion in the design for one clock.
        wait (set_version == 16'd0);
        wait (set_version == 16'd1);
        swap_cycle = cycle;
      end
    join
    used = 0;
    dropped = 0;
    for (int d = -5; d <= 5; d++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        reset_sequence(swap_cycle + d, offset, version_after);
        if (version_after == 2) used++;
        else if (version_after == 1) dropped++;
        else begin
          $display("reset at clock %0d offset %0d: version %0d", d, offset, version_after);
          errors++;
        end
      end
    end
    $display("reset around the swap: first set used in %0d runs, dropped in %0d", used, dropped);
  endtask

  // A host clear drops version and valid and keeps the bank select, so the
  // shadow bank being written stays the shadow.
  task automatic host_clear();
    logic bank;
    bank = active_bank;
    reg_coef_clear <= 1'b1;
    @(negedge clk);
    reg_coef_clear <= 1'b0;
    repeat (2) @(negedge clk);
    expect_value("clear: version", set_version, 0);
    expect_value("clear: valid", coef_valid, 0);
    expect_value("clear: bank", active_bank, bank);
  endtask

  // Moves the end of the denoiser across the last clocks of a gap, so that
  // READY comes up as the gap closes.
  int tone_zero_cycle [$];
  always @(posedge clk) if (bin_valid && bin_k == 10'd0) tone_zero_cycle.push_back(cycle);

  task automatic late_ready();
    int version_after, close_offset;
    tone_zero_cycle.delete();
    reset_sequence(0, 0, version_after);
    close_offset = -1;
    foreach (tone_zero_cycle[i])
      if (close_offset < 0 && tone_zero_cycle[i] > start_cycle[0] + WRITE_CLOCKS)
        close_offset = tone_zero_cycle[i] - start_cycle[0];
    for (int shift = -8; shift <= 3; shift++) begin
      write_clocks = close_offset + shift;
      reset_sequence(0, 0, version_after);
      expect_value($sformatf("late ready %0d: version", shift), version_after, 2);
    end
    write_clocks = WRITE_CLOCKS;
  endtask

  // HOLD must survive a core reset.
  task automatic hold_through_reset();
    write_register(1'b0, 1);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    expect_value("hold after a core reset", hold, 1);
    write_register(1'b0, 0);
  endtask

  // AVERAGING SCENARIOS
  // Runs of M = 4 every 12 symbols, a short denoiser and AVG_SHIFT 7. Each
  // run is latched in the gap after its symbol 3 and swapped in the gap
  // after symbol 8, so symbols 4 to 8 fall between a latch and its swap and
  // symbols 9 to 11 between a swap and the next latch.
  localparam int PERIOD = 12;

  task automatic plan_periodic(int symbols);
    for (int s = 0; s < symbols; s++) begin
      sym_train[s]   = s % PERIOD < 4 ? 1 : 0;
      sym_m[s]       = s % PERIOD < 4 ? s % PERIOD : 0;
      sym_running[s] = 7;
      sym_count[s]   = s;
    end
  endtask

  task automatic plan_down(int s, int port);
    sym_running[s] = sym_running[s] & ~(1 << port);
  endtask

  task automatic averaging_setup(int symbols);
    power_up();
    write_clocks = 10000;
    write_register(1'b1, 4);
    write_avg_shift(7);
    plan_periodic(symbols);
  endtask

  // The waits below poll at the falling edge. Waits on expressions of
  // signals that change every clock made this testbench about twice as slow
  // in Verilator.

  // Returns in the clock after tone 0 of symbol s was taken.
  task automatic wait_symbol(int s);
    while (edge_symbol != s) @(negedge clk);
  endtask

  // Returns in the clock after edge number count.
  task automatic wait_edge(int count);
    while (edge_count < count) @(negedge clk);
  endtask

  // Shifts of the latches from first_latch on and counts of the swaps from
  // first_swap on, three ports each.
  task automatic expect_record(string what, int first_latch, int shifts [], int first_swap, int counts []);
    foreach (shifts[j])
      expect_value($sformatf("%s: latch %0d port %c shift", what, first_latch + j / 3 + 1, 8'h41 + j % 3),
                   first_latch + j / 3 < latch_shift.size() ? int'(latch_shift[first_latch + j / 3][j % 3]) : -1,
                   shifts[j]);
    foreach (counts[j])
      expect_value($sformatf("%s: swap %0d port %c count", what, first_swap + j / 3 + 1, 8'h41 + j % 3),
                   first_swap + j / 3 < swap_count.size() ? int'(swap_count[first_swap + j / 3][j % 3]) : -1,
                   counts[j]);
  endtask

  task automatic expect_timing(string what, int latches, int swaps);
    for (int j = 0; j < latches; j++)
      expect_value($sformatf("%s: latch %0d after symbol", what, j + 1),
                   j < latch_symbol.size() ? latch_symbol[j] : -1, PERIOD * j + 3);
    for (int j = 0; j < swaps; j++)
      expect_value($sformatf("%s: swap %0d after symbol", what, j + 1),
                   j < swap_symbol.size() ? swap_symbol[j] : -1, PERIOD * j + 8);
  endtask

  // Shift sequence after power-on, then AVG_SHIFT 2, 0 and 7 written
  // between latches.
  task automatic shift_sequence();
    int want [12] = '{0, 1, 1, 2, 2, 2, 2, 3, 3, 2, 0, 3};
    int shifts [], counts [];
    scenario = "sequence";
    averaging_setup(139);
    send_range(0, 104);
    write_avg_shift(2);
    send_range(105, 116);
    write_avg_shift(0);
    send_range(117, 128);
    write_avg_shift(7);
    send_range(129, 138);
    expect_value("sequence: latches", latch_shift.size(), 12);
    expect_value("sequence: swaps", swap_count.size(), 11);
    expect_timing("sequence", 12, 11);
    shifts = new[36];
    counts = new[33];
    foreach (shifts[j]) shifts[j] = want[j / 3];
    foreach (counts[j]) counts[j] = j / 3 + 1;
    expect_record("sequence", 0, shifts, 0, counts);
  endtask

  // Port C drops out before the second latch, port B between that latch and
  // its swap.
  task automatic restart_rules();
    scenario = "restarts";
    averaging_setup(44);
    plan_down(10, 2);
    plan_down(17, 1);
    fork
      send(44);
      begin
        wait_symbol(10);
        expect_value("restarts: flags after port C down", restart, 3'b100);
        wait_symbol(17);
        expect_value("restarts: flags after port B down", restart, 3'b010);
      end
    join
    expect_timing("restarts", 4, 3);
    expect_record("restarts", 0, '{0, 0, 0,  1, 1, 0,  1, 0, 1,  2, 1, 1}, 0, '{1, 1, 1,  2, 0, 1,  3, 1, 2});
  endtask

  // Port A is down in symbol 10, and HOLD is cleared at clocks around the
  // one that puts the first swap on tone 0 of that symbol. A restart in the
  // swap clock counts as after the swap.
  task automatic restart_on_swap();
    int base, target, hits_before;
    scenario = "swapclock";
    averaging_setup(24);
    plan_down(10, 0);
    write_register(1'b0, 1);
    base = edge_count;
    fork
      send(24);
      begin
        wait_symbol(11);
        write_register(1'b0, 0);
      end
    join
    target = tone_zero_edge[10] - base;
    hits_before = cover_tag_swap;
    for (int d = -2; d <= 2; d++) begin
      averaging_setup(24);
      plan_down(10, 0);
      write_register(1'b0, 1);
      base = edge_count;
      fork
        send(24);
        begin
          // HOLD sampled low two edges before the swap
          wait_edge(base + target - 3 + d);
          write_register(1'b0, 0);
        end
      join
      expect_record($sformatf("swapclock %0d", d), 1, '{0, 1, 1}, 0, '{d <= 0 ? 1 : 0, 1, 1,  1, 2, 2});
      if (d == 0)
        expect_value("swapclock: swap edge on tone 0 of symbol 10",
                     swap_edge.size() > 0 ? swap_edge[0] - base : -1, target);
    end
    expect_value("swapclock: swaps on a port-down tone 0", cover_tag_swap - hits_before, 1);
  endtask

  // COEF_CLEAR acting one clock before, in and after the second latch, and
  // then around the second swap.
  task automatic clear_rules();
    int base, latch_at, swap_at, at, clear_edge, early, late;
    scenario = "clear";
    averaging_setup(40);
    base = edge_count;
    send(40);
    expect_timing("clear reference", 3, 3);
    latch_at = latch_edge.size() > 1 ? latch_edge[1] - base : 0;
    swap_at = swap_edge.size() > 1 ? swap_edge[1] - base : 0;
    for (int on_swap = 0; on_swap < 2; on_swap++)
      for (int d = -1; d <= 1; d++) begin
        string what = $sformatf("clear %s %0d", on_swap ? "swap" : "latch", d);
        averaging_setup(40);
        base = edge_count;
        at = (on_swap ? swap_at : latch_at) + d;
        fork
          send(40);
          begin
            // strobe sampled one edge before the clock that it acts in
            wait_edge(base + at - 2);
            reg_coef_clear <= 1'b1;
            @(negedge clk);
            reg_coef_clear <= 1'b0;
            @(negedge clk);
            clear_edge = edge_count - base;
            expect_value({what, ": flags"}, restart, 3'b111);
            for (int p = 0; p < 3; p++)
              expect_value($sformatf("%s: count %0d", what, p), int'(update_count[p]), 0);
            expect_value({what, ": version"}, set_version, on_swap && d == 0 ? 2 : 0);
          end
        join
        expect_value({what, ": clear edge"}, clear_edge, at);
        // A clear before the latch makes that set whole, a later one the next.
        early = d < 0 ? 1 : 0;
        late  = d > 0 ? 2 : 0;
        if (!on_swap)
          expect_record(what, 1, '{1 - early, 1 - early, 1 - early,  early, early, early},
                        1, '{early, early, early});
        else
          expect_record(what, 2, '{0, 0, 0}, 1, '{late, late, late,  1, 1, 1});
      end
  endtask

  // Counts forced near the top after the first swap. Port B at 2^32 - 1
  // is where an n + 1 in 32 bits would wrap to a shift of 0.
  task automatic saturation();
    logic [2:0][31:0] near_top;
    scenario = "saturation";
    near_top = {32'h7fff_ffff, 32'hffff_ffff, 32'hffff_fffe};
    averaging_setup(36);
    fork
      send(36);
      begin
        wait_symbol(10);
        @(posedge clk);
        #2;
        force dut.update_count = near_top;
        model_count = near_top;
        @(posedge clk);
        #2;
        release dut.update_count;
        @(negedge clk);
        expect_value("saturation: forced count held", int'(update_count[0]), 32'hffff_fffe);
      end
    join
    expect_record("saturation", 1, '{7, 7, 7,  7, 7, 7}, 1,
                  '{32'hffff_ffff, 32'hffff_ffff, 32'h8000_0000,  32'hffff_ffff, 32'hffff_ffff, 32'h8000_0001});
  endtask

  // A long core reset in the third run, then a reset of three clocks at
  // every clock around the second latch.
  task automatic core_reset_rules();
    int base, latch_at, reset_edge, wrong_clocks, after;
    scenario = "corereset";
    averaging_setup(48);
    wrong_clocks = 0;
    fork
      send(48);
      begin
        wait_symbol(29);
        expect_value("corereset: flags before the reset", restart, 3'b000);
        rst_n <= 1'b0;
        repeat (50) begin
          @(negedge clk);
          if (restart != 3'b111 || shadow_state != 2'd0) wrong_clocks++;
        end
        expect_value("corereset: clocks of the reset without every flag", wrong_clocks, 0);
        for (int p = 0; p < 3; p++)
          expect_value($sformatf("corereset: count %0d kept", p), int'(update_count[p]), 2);
        expect_value("corereset: version kept", set_version, 2);
        expect_value("corereset: TRAIN_LEN kept", train_len, 4);
        expect_value("corereset: AVG_SHIFT kept", avg_shift, 7);
        rst_n <= 1'b1;
      end
    join
    expect_record("corereset", 2, '{1, 1, 1,  0, 0, 0}, 2, '{1, 1, 1});

    averaging_setup(40);
    base = edge_count;
    send(40);
    latch_at = latch_edge.size() > 1 ? latch_edge[1] - base : 0;
    for (int d = -3; d <= 3; d++) begin
      averaging_setup(40);
      base = edge_count;
      fork
        send(40);
        begin
          wait_edge(base + latch_at + d);
          rst_n = 1'b0;
          reset_edge = edge_count + 1;
          repeat (3) @(negedge clk);
          rst_n <= 1'b1;
        end
      join
      after = -1;
      foreach (latch_edge[j])
        if (after < 0 && latch_edge[j] > reset_edge) after = j;
      if (after < 0)
        expect_value($sformatf("corereset %0d: latch after the reset", d), 0, 1);
      else
        expect_record($sformatf("corereset %0d: first latch after the reset", d), after, '{0, 0, 0}, 0, '{});
    end
  endtask

  // HOLD after two swaps, a core reset while a set waits, and a second set
  // waiting until HOLD is cleared. The counts stay with the version.
  task automatic hold_counts();
    scenario = "hold";
    averaging_setup(54);
    fork
      send(54);
      begin
        wait_symbol(22);
        write_register(1'b0, 1);
        wait_symbol(34);
        expect_value("hold: waiting set before the reset", shadow_state, 2);
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        @(negedge clk);
        expect_value("hold: shadow after the reset", shadow_state, 0);
        expect_value("hold: HOLD kept", hold, 1);
        for (int p = 0; p < 3; p++)
          expect_value($sformatf("hold: count %0d after the reset", p), int'(update_count[p]), 2);
        wait_symbol(46);
        expect_value("hold: waiting set after the reset", shadow_state, 2);
        expect_value("hold: version", set_version, 2);
        for (int p = 0; p < 3; p++)
          expect_value($sformatf("hold: count %0d before the release", p), int'(update_count[p]), 2);
        write_register(1'b0, 0);
      end
    join
    expect_value("hold: version after the release", set_version, 3);
    expect_record("hold", 3, '{0, 0, 0}, 1, '{2, 2, 2,  1, 1, 1});
  endtask

  // The bin stream stops between the first swap and the second latch, so
  // that tone 0 of symbol 11 comes spacing clocks after tone 0 of symbol
  // 10. No tag shows a port missing, and only the silence rule restarts.
  task automatic silence_run(int spacing, bit restarts);
    string what = $sformatf("silence %0d", spacing);
    int want_flags = restarts ? 3'b111 : 3'b000;
    averaging_setup(24);
    send_range(0, 10);
    repeat (spacing - SYMBOL_CLOCKS) @(negedge clk);
    expect_value({what, ": flags before tone 0 of symbol 11"}, restart,
                 spacing > 2 * SYMBOL_CLOCKS + 1 ? 3'b111 : 3'b000);
    fork
      send_range(11, 23);
      begin
        wait_symbol(11);
        expect_value({what, ": flags after tone 0 of symbol 11"}, restart, want_flags);
      end
    join
    expect_timing(what, 2, 2);
    expect_value({what, ": flags at latch 2"}, latch_flags.size() > 1 ? int'(latch_flags[1]) : -1, want_flags);
    if (restarts)
      expect_record(what, 1, '{0, 0, 0}, 1, '{1, 1, 1});
    else
      expect_record(what, 1, '{1, 1, 1}, 1, '{2, 2, 2});
  endtask

  // The stream stops right after the first run, so the silence restart
  // falls between latch 1 and swap 1, as in the Murphi counterexample of
  // SILENCE_UNFLAGGED. Swap 1 must count 0 and set 2 is taken whole.
  task automatic silence_after_run();
    string what = "silence after a run";
    averaging_setup(24);
    send_range(0, 3);
    repeat (4 * SYMBOL_CLOCKS) @(negedge clk);
    send_range(4, 23);
    expect_value({what, ": latches"}, latch_shift.size(), 2);
    expect_record(what, 1, '{0, 0, 0}, 0, '{0, 0, 0, 1, 1, 1});
  endtask

  // Three symbol periods of silence, then the two spacings around the
  // threshold. With 4,608 clocks (one symbol missing) tone 0 comes one clock
  // before the restart would, and with 4,609 the restart falls in the clock
  // of tone 0 itself.
  task automatic stream_pause();
    scenario = "silence";
    silence_run(4 * SYMBOL_CLOCKS, 1'b1);
    silence_run(2 * SYMBOL_CLOCKS, 1'b0);
    silence_run(2 * SYMBOL_CLOCKS + 1, 1'b1);
    silence_after_run();
  endtask

  task automatic register_reset();
    scenario = "registers";
    power_up();
    write_register(1'b1, 8);
    write_avg_shift(5);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    expect_value("registers: TRAIN_LEN after a core reset", train_len, 8);
    expect_value("registers: AVG_SHIFT after a core reset", avg_shift, 5);
    power_up();
    expect_value("registers: TRAIN_LEN after power-on", train_len, 16);
    expect_value("registers: AVG_SHIFT after power-on", avg_shift, 0);
    expect_value("registers: flags after power-on", restart, 3'b111);
    for (int p = 0; p < 3; p++)
      expect_value($sformatf("registers: count %0d after power-on", p), int'(update_count[p]), 0);
  endtask

  // Stores still in flight 400 clocks after set_done. READY must wait for
  // them, and a core reset among them leaves the shadow EMPTY.
  task automatic store_busy_rules();
    int done_edge, idle_edge, ready_edge;
    scenario = "storebusy";
    store_tail = 400;
    power_up();
    write_register(1'b1, 4);
    plan_training(0, 3, 4);
    plan_data(4, 19);
    fork
      send(20);
      begin
        while (!denoiser_set_done) @(negedge clk);
        done_edge = edge_count;
        while (coef_store_busy) @(negedge clk);
        idle_edge = edge_count;
        while (shadow_state != 2'd2) @(negedge clk);
        ready_edge = edge_count;
      end
    join
    $display("set_done to the last store %0d clocks, last store to READY %0d clocks",
             idle_edge - done_edge, ready_edge - idle_edge);
    expect_value("storebusy: stores after set_done", idle_edge - done_edge >= 400, 1);
    expect_value("storebusy: READY within four clocks of the last store",
                 ready_edge > idle_edge && ready_edge - idle_edge <= 4, 1);
    expect_value("storebusy: version", set_version, 1);

    power_up();
    write_register(1'b1, 4);
    fork
      send(20);
      begin
        while (!denoiser_set_done) @(negedge clk);
        repeat (100) @(negedge clk);
        expect_value("storebusy: WRITING while stores are in flight", shadow_state, 1);
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        expect_value("storebusy: shadow in the reset", shadow_state, 0);
        rst_n <= 1'b1;
      end
    join
    expect_value("storebusy: READY after a reset among the stores", ready_rises, 0);
    expect_value("storebusy: version after a reset among the stores", set_version, 0);
    store_tail = 5;
  endtask

  // Each scenario runs in its own process, started in turn by an event.
  // With all of them inlined into one process the Verilator build took two
  // minutes, and a wait on a variable in every process made the run three
  // times as long.
  event start [10];
  event finished;

  initial begin @(start[0]); shift_sequence();   -> finished; end
  initial begin @(start[1]); restart_rules();    -> finished; end
  initial begin @(start[2]); restart_on_swap();  -> finished; end
  initial begin @(start[3]); clear_rules();      -> finished; end
  initial begin @(start[4]); saturation();       -> finished; end
  initial begin @(start[5]); core_reset_rules(); -> finished; end
  initial begin @(start[6]); hold_counts();      -> finished; end
  initial begin @(start[7]); stream_pause();     -> finished; end
  initial begin @(start[8]); register_reset();   -> finished; end
  initial begin @(start[9]); store_busy_rules(); -> finished; end

  string names [10] = '{"sequence", "restarts", "swapclock", "clear", "saturation", "corereset",
                        "hold", "silence", "registers", "storebusy"};

  task automatic run_scenario(string name);
    int errors_before = errors + model_errors;
    int index = -1;
    foreach (names[i])
      if (names[i] == name) index = i;
    if (index < 0) $fatal(1, "no scenario %s", name);
    -> start[index];
    @(finished);
    $display("scenario %s: %0d errors", name, errors + model_errors - errors_before);
    scenario = "";
    write_clocks = WRITE_CLOCKS;
  endtask

  // A design that never answers (no swap, no set_done) would leave a
  // scenario waiting for good. The whole run takes about 6.8 million clocks,
  // so a run still going after 12 million has hung and fails.
  localparam longint WATCHDOG_CLOCKS = 12_000_000;
  initial begin
    #(WATCHDOG_CLOCKS * 10);
    $display("ERROR [watchdog] still running after %0d clocks, scenario '%s'", WATCHDOG_CLOCKS,
             scenario);
    $fatal(1, "coef_ctrl_tb FAILED");
  end

  initial begin
    void'($value$plusargs("break=%s", break_name));
    if (break_name == "training") begin
      scenario = "training";
      power_up();
      plan_training(0, 15, 16);
      send(16);
      expect_run(0, 16, 14);
    end else if (break_name == "model") begin
      // a count rule that ignores a restart after the latch
      model_wrong = 1'b1;
      run_scenario("restarts");
    end else if (break_name == "silencemodel") begin
      // a silence rule one clock late
      silence_limit++;
      run_scenario("silence");
    end else if (break_name != "") begin
      run_scenario(break_name);
    end else begin
      unbroken_training();
      broken_runs();
      held_swap();
      reset_around_swap();
      late_ready();
      host_clear();
      hold_through_reset();
      foreach (names[i]) run_scenario(names[i]);
      expect_value("COEF_CLEAR on a latch clock reached", cover_clear_latch > 0, 1);
      expect_value("COEF_CLEAR on a swap clock reached", cover_clear_swap > 0, 1);
      expect_value("port-down tone 0 on a swap clock reached", cover_tag_swap > 0, 1);
      expect_value("core reset on a swap clock reached", cover_reset_swap > 0, 1);
      expect_value("restart between latch and swap reached", cover_restart_pending > 0, 1);
      expect_value("saturated count reached", cover_saturated > 0, 1);
      $display("model: %0d clocks with a core reset on the edge", unsure_edges);
    end
    expect_value("swaps inside a symbol", swaps_in_symbol, 0);
    errors += model_errors;
    $display("coef_ctrl_tb: %0d errors, %0d of them from the model", errors, model_errors);
    if (errors != 0) $fatal(1, "coef_ctrl_tb FAILED");
    $display("coef_ctrl_tb PASSED");
    $finish;
  end

endmodule
