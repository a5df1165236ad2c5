// Channel-change decision, counts, held sums and gain of coef_ctrl, with its inputs driven directly.
module coef_ctrl_change_tb;

  // Symbols are cut to 128 clocks with only tones 0 and 1023 sent, which is
  // all that coef_ctrl looks at, so that a run of M = 4 takes 12 symbols of
  // 1,536 clocks.
  localparam int SYMBOL_CLOCKS = 128;
  localparam int LAST_TONE     = 60;     // phase of tone 1023
  localparam int PERIOD        = 12;     // symbols from one run's m = 0 to the next
  localparam int READ_CLOCKS   = 200;    // latch to reads_done
  localparam int NOISE_CLOCKS  = 400;    // latch to noise_done
  localparam int WRITE_FIRST   = 500;    // latch to the first write
  localparam int WRITE_LEAST   = 700;    // latch to the earliest last write
  localparam longint WORD_MAX  = 64'hffff_ffff;
  localparam longint DIST_MAX  = 3 * 1024 * 2 * 262143;   // largest D of a canceller

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;

  // A core reset asserted on a rising edge falls just before the clock rises,
  // in the same time step, so that the edge samples it low while the flops
  // that it clears asynchronously still show their old values.
  bit edge_reset = 1'b0;

  always begin
    #5;
    if (!clk && edge_reset) begin
      rst_n = 1'b0;
      edge_reset = 1'b0;
    end
    clk = !clk;
  end

  logic        bin_valid = 1'b0;
  logic [9:0]  bin_k = '0;
  logic [15:0] bin_tag = '0;
  logic        gap;
  logic        acc_enable, acc_first;
  logic [1:0]  acc_m;
  logic [3:0]  acc_shift;
  logic        acc_done;
  logic        denoiser_start;
  logic        denoiser_reads_done = 1'b0;
  logic        denoiser_set_done = 1'b0;
  logic        coef_store_busy = 1'b0;
  logic [2:0][31:0] dist_sum = '0, ref_sum = '0, noise_sum = '0;
  logic        noise_done = 1'b0;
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
  logic        reg_change_gain_we = 1'b0;
  logic [8:0]  reg_change_gain = '0;
  logic [4:0]  train_len;
  logic        hold;
  logic [2:0]  avg_shift;
  logic [2:0]  restart;
  logic [2:0][31:0] update_count;
  logic [8:0]  change_gain;
  logic [2:0]  change;
  logic [2:0][31:0] change_count, change_dist, change_noise, change_ref;
  logic [2:0]  train_state;
  logic [1:0]  shadow_state;

  coef_ctrl dut (.*);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;

  // CHECK HELPERS
  // With +break=NAME only scenario NAME runs and each of its expectations is
  // off by one. With +only=NAME it runs as it is.
  string scenario = "";
  string break_name = "";
  int    errors = 0;
  int    checks = 0;

  function automatic int mismatch(string name, string flipped, string what, longint got, longint want,
                                  int shown);
    /*verilator no_inline_task*/
    if (name != "" && name == flipped)
      want = want ^ 1;
    if (got == want)
      return 0;
    if (shown < 30)
      $display("[%s] %s: got %0d, want %0d", name, what, got, want);
    return 1;
  endfunction

  task automatic expect_value(string what, longint got, longint want);
    checks++;
    errors += mismatch(scenario, break_name, what, got, want, errors);
  endtask

  // CORRELATOR STAND-IN
  // The bins reach the correlators two clocks later, and the end of an
  // accumulated symbol is reported seven clocks after its tone 1023.
  logic [1:2] late_valid;
  logic [9:0] late_k [1:2];
  logic       symbol_enabled;
  logic [7:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid     <= '0;
      late_k[1]      <= '0;
      late_k[2]      <= '0;
      gap            <= 1'b1;
      symbol_enabled <= 1'b0;
      done_delay     <= '0;
    end else begin
      late_valid <= {bin_valid, late_valid[1]};
      late_k[1]  <= bin_k;
      late_k[2]  <= late_k[1];
      if (bin_valid && bin_k == 10'd0)
        gap <= 1'b0;
      else if (late_valid[2] && late_k[2] == 10'd1023)
        gap <= 1'b1;
      done_delay <= {done_delay[6:0], late_valid[2] && late_k[2] == 10'd1023 && symbol_enabled};
      if (late_valid[2] && late_k[2] == 10'd0)
        symbol_enabled <= acc_enable;
    end
  end

  assign acc_done = done_delay[7];

  // RUN SETTINGS
  // Each denoiser start takes the next entry, or the quiet default. Offsets
  // count from the clock of the last coefficient write (clock 0).
  typedef struct {
    longint distance [3];
    longint noise [3];
    longint refs [3];
    int     last_phase;      // symbol phase of the last write
    int     next_gain;       // CHANGE_GAIN written 100 clocks after the start, or -1
    int     clear_offset;    // COEF_CLEAR strobe, or -100
    int     reset_offset;    // core reset asserted inside this clock, or -100
    bit     reset_on_edge;   // asserted on the edge that ends that clock instead
    int     reset_clocks;
    int     intent [3];      // change the schedule aims at, or -1
  } run_t;

  run_t plan [$];
  run_t run_record [$];
  run_t run;
  int   runs = 0;

  function automatic run_t quiet_run();
    run_t r;
    for (int p = 0; p < 3; p++) begin
      r.distance[p]   = 100 + p;
      r.noise[p]  = 1000 + p;
      r.refs[p]   = 50 + p;
      r.intent[p] = 0;
    end
    r.last_phase   = 70;
    r.next_gain    = -1;
    r.clear_offset = -100;
    r.reset_offset = -100;
    r.reset_on_edge = 1'b0;
    r.reset_clocks = 3;
    return r;
  endfunction

  // REFERENCE MODEL
  // A clock's outputs are checked at its falling edge, after the model has
  // stepped with the inputs of the clock before.
  logic [2:0]       model_flags, model_latched;
  logic [2:0][2:0]  model_shift;
  longint           model_update [3];
  longint           model_change_count [3];
  longint           model_held [3][3];    // D, E and R of each port
  int               model_gain, model_gain_latched, model_avg;
  logic [2:0]       model_change;
  bit               model_rule_wrong = 1'b0;   // 16 D >= G E, which the checks must catch

  function automatic longint saturated_step(longint value);
    return value == WORD_MAX ? value : value + 1;
  endfunction

  function automatic logic [2:0] merged_shift(longint count, int limit);
    int k = 0;
    while (k < 7 && count + 1 >= (longint'(1) << (k + 1))) k++;
    return 3'(k < limit ? k : limit);
  endfunction

  function automatic bit decide(int shift, int gain, longint distance, longint noise);
    if (model_rule_wrong)
      return shift >= 2 && gain != 0 && 16 * distance >= longint'(gain) * noise;
    return shift >= 2 && gain != 0 && 16 * distance > longint'(gain) * noise;
  endfunction

  // STIMULUS AND STAND-INS
  // Everything that drives the design changes at the falling edge, in the
  // one process below, so the order within a clock is fixed.
  int  cycle = 0;
  int  stream_base = 0;
  bit  streaming = 1'b0;

  // denoiser and cancellers
  int  start_clock = -1;       // latch clock of the run in flight
  int  last_write = -1;        // its clock 0
  int  first_write = -1;
  bit  run_alive = 1'b0;       // no core reset since the latch
  int  write_clocks [$];
  int  reset_at = -1;          // core reset asserted inside this clock
  bit  reset_on_edge = 1'b0;
  int  reset_clocks = 3;
  bit  rst_sampled;            // the core reset as the edge ending this clock takes it
  int  reset_until = -1;
  int  clear_clock = -100;     // COEF_CLEAR strobe
  bit  gain_we_now;

  // previous clock
  bit          prev_rst = 1'b0, prev_rst_level = 1'b0, prev_start = 1'b0, prev_clear = 1'b0, prev_clear_request = 1'b0;
  bit          prev_gain_we = 1'b0, prev_avg_we = 1'b0, prev_gap = 1'b0;
  int          prev_gain_value = 0, prev_avg_value = 0;
  logic [15:0] prev_version = '0;
  logic [1:0]  prev_shadow = EMPTY;
  bit          prev_decision_load = 1'b0;
  logic [2:0]  prev_decision = '0;
  longint      prev_sums [3][3];

  // records
  logic [2:0][2:0] latch_shift [$];
  int          latch_gain [$];
  logic [2:0][31:0] swap_update [$];
  int          swap_clock [$];
  int          ready_clock [$];
  logic [2:0]  decided [$];
  int          swap_wanted = -1;     // earliest swap clock of the stored set
  bit          ready_due = 1'b0;

  task automatic model_reset();
    model_flags   = '1;
    model_latched = '1;
    model_shift   = '0;
    model_change  = '0;
    model_gain    = 288;
    model_gain_latched = 288;
    model_avg     = 0;
    for (int p = 0; p < 3; p++) begin
      model_update[p] = 0;
      model_change_count[p] = 0;
      for (int s = 0; s < 3; s++) model_held[p][s] = 0;
    end
  endtask

  initial run = quiet_run();

  function automatic int phase_of(int clock);
    return (clock - stream_base) % SYMBOL_CLOCKS;
  endfunction

  always @(negedge clk) begin
    bit swap, start_now, decision_load;
    logic [2:0] restart_now;

    // MODEL STEP, inputs of the clock before
    swap = por_n && set_version != prev_version && set_version == prev_version + 16'd1;
    if (!por_n) begin
      model_reset();
    end else begin
      start_now = prev_start && prev_rst_level;
      for (int p = 0; p < 3; p++)
        restart_now[p] = !prev_rst || prev_clear_request || model_change[p];

      for (int p = 0; p < 3; p++) begin
        if (prev_clear_request)
          model_update[p] = 0;
        else if (swap)
          model_update[p] = model_flags[p] ? 0 : (model_latched[p] ? 1 : saturated_step(model_update[p]));

        if (prev_clear_request)
          model_change_count[p] = 0;
        else if (model_change[p])
          model_change_count[p] = saturated_step(model_change_count[p]);
      end

      if (start_now) begin
        for (int p = 0; p < 3; p++)
          model_shift[p] = model_flags[p] ? 3'd0 : merged_shift(model_update[p], model_avg);
        model_latched = model_flags;
        model_gain_latched = model_gain;
        model_flags = restart_now;
      end else begin
        model_flags = model_flags | restart_now;
      end

      if (prev_decision_load)
        for (int p = 0; p < 3; p++)
          for (int s = 0; s < 3; s++) model_held[p][s] = prev_sums[p][s];
      model_change = prev_decision_load ? prev_decision : 3'b000;

      if (prev_gain_we) model_gain = prev_gain_value;
      if (prev_avg_we) model_avg = prev_avg_value;
    end

    // CHECKS OF THIS CLOCK
    if (por_n && cycle > 0) begin
      expect_value($sformatf("clock %0d: change", cycle), change, model_change);
      expect_value($sformatf("clock %0d: restart", cycle), restart, model_flags);
      expect_value($sformatf("clock %0d: CHANGE_GAIN", cycle), change_gain, model_gain);
      expect_value($sformatf("clock %0d: port_shift", cycle), port_shift, model_shift);
      for (int p = 0; p < 3; p++) begin
        expect_value($sformatf("clock %0d: update_count %0d", cycle, p), update_count[p], model_update[p]);
        expect_value($sformatf("clock %0d: CHANGE_COUNT %0d", cycle, p), change_count[p], model_change_count[p]);
        expect_value($sformatf("clock %0d: CHANGE_DIST %0d", cycle, p), change_dist[p], model_held[p][0]);
        expect_value($sformatf("clock %0d: CHANGE_NOISE %0d", cycle, p), change_noise[p], model_held[p][1]);
        expect_value($sformatf("clock %0d: CHANGE_REF %0d", cycle, p), change_ref[p], model_held[p][2]);
      end
      if (prev_shadow == WRITING && shadow_state == EMPTY && prev_rst && rst_n)
        expect_value($sformatf("clock %0d: EMPTY straight after WRITING", cycle), 1, 0);
    end

    // READY AND SWAP CLOCKS OF THE STORED SET
    if (run_alive && last_write >= 0) begin
      automatic int offset = cycle - last_write;
      if (offset >= 1 && offset <= 8)
        expect_value($sformatf("clock %0d of the last write: shadow", offset), shadow_state, WRITING);
      if (offset == 9) begin
        expect_value("clock 9 of the last write: shadow", shadow_state, READY);
        ready_due = 1'b1;
      end
    end
    if (shadow_state == READY && prev_shadow != READY) ready_clock.push_back(cycle - last_write);
    if (ready_due && swap_wanted < 0 && prev_gap && !hold && cycle - last_write >= 10)
      swap_wanted = cycle;
    if (swap) begin
      swap_clock.push_back(cycle - 1 - last_write);
      swap_update.push_back(update_count);
      if (ready_due)
        expect_value($sformatf("swap clock after the last write %0d", last_write), cycle - 1, swap_wanted);
      ready_due = 1'b0;
      swap_wanted = -1;
    end
    if (!rst_n) begin
      ready_due = 1'b0;
      swap_wanted = -1;
    end

    if (start_clock >= 0 && cycle == start_clock + 1) begin
      latch_shift.push_back(port_shift);
      latch_gain.push_back(model_gain_latched);
    end

    // INPUTS OF THIS CLOCK
    // registers, one-clock strobes
    reg_coef_clear     <= 1'b0;
    reg_change_gain_we <= 1'b0;
    if (cycle == clear_clock) reg_coef_clear <= 1'b1;

    // core reset
    if (cycle == reset_at) begin
      if (reset_on_edge)
        edge_reset = 1'b1;
      else
        rst_n = 1'b0;
      reset_until = cycle + reset_clocks;
    end
    if (reset_until >= 0 && cycle == reset_until) begin
      rst_n = 1'b1;
      reset_until = -1;
    end

    // bin stream
    bin_valid <= 1'b0;
    if (streaming && por_n) begin
      automatic int position = cycle - stream_base;
      automatic int symbol = position / SYMBOL_CLOCKS;
      automatic int phase = position % SYMBOL_CLOCKS;
      automatic bit training = symbol % PERIOD < 4;
      if (phase == 0 || phase == LAST_TONE) begin
        bin_valid <= 1'b1;
        bin_k     <= phase == 0 ? 10'd0 : 10'd1023;
        bin_tag   <= {8'(symbol), 1'(training), 4'(training ? symbol % PERIOD : 0), 3'b111};
      end
    end

    rst_sampled = rst_n && !edge_reset;

    // denoiser and canceller stand-ins
    if (denoiser_start && rst_n) begin
      run = plan.size() > 0 ? plan.pop_front() : quiet_run();
      run_record.push_back(run);
      runs++;
      start_clock = cycle;
      last_write = -1;
      first_write = -1;
      run_alive = 1'b1;
    end
    if (!rst_n) begin
      run_alive = 1'b0;
      start_clock = -1;
      write_clocks.delete();
      dist_sum  <= '0;
      ref_sum   <= '0;
      noise_sum <= '0;
    end

    denoiser_reads_done <= 1'b0;
    denoiser_set_done   <= 1'b0;
    noise_done          <= 1'b0;
    coef_store_busy     <= 1'b0;
    decision_load = 1'b0;
    gain_we_now = 1'b0;
    if (run_alive) begin
      automatic int age = cycle - start_clock;
      bit write_now;
      if (age == READ_CLOCKS) denoiser_reads_done <= 1'b1;
      if (age == 100 && run.next_gain >= 0) begin
        gain_we_now = 1'b1;
        reg_change_gain_we <= 1'b1;
        reg_change_gain    <= 9'(run.next_gain);
      end

      // noise sums, cleared at the start, half way, then final with noise_done
      for (int p = 0; p < 3; p++)
        if (age >= 1 && age < NOISE_CLOCKS - 100) noise_sum[p] <= '0;
        else if (age >= NOISE_CLOCKS - 100 && age < NOISE_CLOCKS) noise_sum[p] <= 32'(run.noise[p] / 2);
        else if (age == NOISE_CLOCKS) noise_sum[p] <= 32'(run.noise[p]);
      if (age == NOISE_CLOCKS) noise_done <= 1'b1;

      // writes, two in three clocks, the last one at the chosen phase
      write_now = 1'b0;
      if (last_write < 0 && age >= WRITE_FIRST) begin
        write_now = (age - WRITE_FIRST) % 3 != 1;
        if (age >= WRITE_LEAST && phase_of(cycle) == run.last_phase) begin
          write_now = 1'b1;
          last_write = cycle;
          if (run.clear_offset > -100) clear_clock = cycle + run.clear_offset - 1;
          if (run.reset_offset > -100) begin
            reset_at = cycle + run.reset_offset;
            reset_on_edge = run.reset_on_edge;
            reset_clocks = run.reset_clocks;
          end
        end
      end
      if (write_now) begin
        write_clocks.push_back(cycle);
        if (first_write < 0) first_write = cycle;
      end
      while (write_clocks.size() > 0 && cycle - write_clocks[0] > 6) void'(write_clocks.pop_front());
      foreach (write_clocks[i])
        if (cycle - write_clocks[i] >= 1) coef_store_busy <= 1'b1;
      if (last_write >= 0 && cycle == last_write + 1) denoiser_set_done <= 1'b1;

      // distance and reference sums, cleared by the latch, final from clock 7
      for (int p = 0; p < 3; p++)
        if (age >= 1 && (first_write < 0 || cycle < first_write + 7)) begin
          dist_sum[p] <= '0;
          ref_sum[p]  <= '0;
        end else if (last_write < 0 || cycle < last_write + 7) begin
          dist_sum[p] <= 32'(run.distance[p] >= 16 ? run.distance[p] - 16 : 0);
          ref_sum[p]  <= 32'(run.refs[p] >= 1 ? run.refs[p] - 1 : 0);
        end else begin
          dist_sum[p] <= 32'(run.distance[p]);
          ref_sum[p]  <= 32'(run.refs[p]);
        end

      // the decision clock, clock 7 of the last write
      if (last_write >= 0 && cycle == last_write + 7 && rst_sampled) begin
        logic [2:0] outcome;
        decision_load = 1'b1;
        for (int p = 0; p < 3; p++) begin
          outcome[p] = decide(model_shift[p], model_gain_latched, run.distance[p], run.noise[p]);
          prev_sums[p][0] = run.distance[p];
          prev_sums[p][1] = run.noise[p];
          prev_sums[p][2] = run.refs[p];
          if (run.intent[p] >= 0 && !model_rule_wrong)
            expect_value($sformatf("schedule: run %0d port %0d reaches its case", runs, p), outcome[p],
                         run.intent[p]);
        end
        prev_decision = outcome;
        decided.push_back(outcome);
      end
    end

    if (!rst_sampled) run_alive = 1'b0;

    // SAVE THIS CLOCK
    prev_rst           = rst_sampled;
    prev_rst_level     = rst_n;
    prev_start         = denoiser_start;
    prev_clear_request = prev_clear;
    prev_clear         = cycle == clear_clock;
    prev_gain_we       = gain_we_now;
    prev_gain_value    = run.next_gain;
    prev_avg_we        = reg_avg_shift_we;
    prev_avg_value     = reg_avg_shift;
    prev_gap           = gap;
    prev_version       = set_version;
    prev_shadow        = shadow_state;
    prev_decision_load = decision_load;
    cycle++;
  end

  // SCENARIO HELPERS
  // Scenarios act just after a rising edge, where cycle names the clock
  // that has begun and the outputs are those of that clock.
  task automatic next_clock();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_clock(int clock);
    while (cycle < clock) next_clock();
  endtask

  task automatic power_up();
    por_n = 1'b0;
    rst_n = 1'b0;
    streaming = 1'b0;
    plan.delete();
    run_alive = 1'b0;
    last_write = -1;
    start_clock = -1;
    clear_clock = -100;
    reset_at = -1;
    reset_on_edge = 1'b0;
    edge_reset = 1'b0;
    reset_until = -1;
    ready_due = 1'b0;
    swap_wanted = -1;
    repeat (4) next_clock();
    por_n = 1'b1;
    rst_n = 1'b1;
    repeat (2) next_clock();
    runs = 0;
    run_record.delete();
    latch_shift.delete();
    latch_gain.delete();
    swap_update.delete();
    swap_clock.delete();
    ready_clock.delete();
    decided.delete();
    expect_value("power-on CHANGE_GAIN", change_gain, 288);
    for (int p = 0; p < 3; p++) begin
      expect_value("power-on CHANGE_COUNT", change_count[p], 0);
      expect_value("power-on CHANGE_DIST", change_dist[p], 0);
      expect_value("power-on CHANGE_NOISE", change_noise[p], 0);
      expect_value("power-on CHANGE_REF", change_ref[p], 0);
    end

    // TRAIN_LEN 4 and AVG_SHIFT 7
    reg_train_len_we = 1'b1;
    reg_train_len    = 5'd4;
    reg_avg_shift_we = 1'b1;
    reg_avg_shift    = 3'd7;
    next_clock();
    reg_train_len_we = 1'b0;
    reg_avg_shift_we = 1'b0;
    next_clock();
    stream_base = cycle + 1;
    streaming = 1'b1;
  endtask

  // Returns once run count has latched and its set has been stored and
  // swapped, or lost to a core reset.
  task automatic wait_runs(int count);
    while (runs < count || (last_write < 0 ? run_alive : cycle < last_write + 200)) next_clock();
  endtask

  function automatic void set_case(ref run_t r, input int p, input longint distance, input longint noise,
                                   input int intent);
    r.distance[p]   = distance;
    r.noise[p]  = noise;
    r.refs[p]   = (distance / 3 + 17 + p) & WORD_MAX;
    r.intent[p] = intent;
  endfunction

  function automatic run_t never_run();
    run_t r = quiet_run();
    for (int p = 0; p < 3; p++) set_case(r, p, WORD_MAX, 0, 0);
    return r;
  endfunction

  // First three runs after power-on, with shifts 0, 1 and 1, where the
  // largest D must not count.
  task automatic warm_up();
    repeat (3) plan.push_back(never_run());
  endtask

  function automatic bit held_equal(run_t r);
    bit same = 1'b1;
    for (int p = 0; p < 3; p++)
      same &= change_dist[p] == 32'(r.distance[p]) && change_noise[p] == 32'(r.noise[p])
              && change_ref[p] == 32'(r.refs[p]);
    return same;
  endfunction

  // SCENARIOS
  // The threshold at and around equality for G of 288, 511, 1 and 16, G = 0,
  // and shifts 0 and 1 with the largest D. Ports that have just changed
  // restart, so each run sets a case only on the ports at shift 2 or more.
  // Gains are written in the run before they apply, and those runs have
  // cases that the new gain would decide otherwise.
  task automatic decision_rule();
    run_t r;
    longint wide;
    int want [15] = '{0, 0, 0, 3'b100, 3'b010, 0, 0, 3'b001, 3'b010, 3'b100, 0, 0, 0, 3'b001, 0};
    int gains [15] = '{288, 288, 288, 288, 511, 511, 511, 511, 1, 1, 0, 0, 16, 16, 16};
    scenario = "decision";
    power_up();
    warm_up();

    // 4, G = 288: equal, 16 below, 16 above
    r = never_run();
    set_case(r, 0, 288 * 1000, 16 * 1000, 0);
    set_case(r, 1, 288 * 1000 - 1, 16 * 1000, 0);
    set_case(r, 2, 288 * 1000 + 1, 16 * 1000, 1);
    r.next_gain = 511;
    plan.push_back(r);

    // 5, G = 511: equal, and above by the least amount (G E is not a multiple of 16)
    r = never_run();
    set_case(r, 0, 511 * 12345, 16 * 12345, 0);
    set_case(r, 1, (511 * 77777) / 16 + 1, 77777, 1);
    plan.push_back(r);

    // 6, G = 511: below by less than 16
    r = never_run();
    set_case(r, 0, (511 * 77779) / 16, 77779, 0);
    plan.push_back(r);

    // 7, G = 511: E = 2^32 - 1, so G E is near 2^41 and above any 16 D
    r = never_run();
    set_case(r, 0, WORD_MAX, WORD_MAX, 0);
    plan.push_back(r);

    // 8, G = 511: the largest D of a canceller against E just below and at the threshold
    wide = (16 * DIST_MAX - 1) / 511;
    r = never_run();
    set_case(r, 0, DIST_MAX, wide, 1);
    set_case(r, 2, DIST_MAX, wide + 1, 0);
    r.next_gain = 1;
    plan.push_back(r);

    // 9, G = 1: E = 16 D - 1 and equal
    r = never_run();
    set_case(r, 1, 99999, 16 * 99999 - 1, 1);
    set_case(r, 2, 4321, 16 * 4321, 0);
    plan.push_back(r);

    // 10, G = 1: 16 above
    r = never_run();
    set_case(r, 2, 4322, 16 * 4321, 1);
    r.next_gain = 0;
    plan.push_back(r);

    // 11 and 12, G = 0: the largest D and E = 0 at shift 2 too
    plan.push_back(never_run());
    r = never_run();
    r.next_gain = 16;
    plan.push_back(r);

    // 13, G = 16: 16 below, and equal at the top of both sums
    r = never_run();
    set_case(r, 0, 123456, 123457, 0);
    set_case(r, 1, WORD_MAX, WORD_MAX, 0);
    plan.push_back(r);

    // 14, G = 16: 16 above, equal
    r = never_run();
    set_case(r, 0, 123458, 123457, 1);
    set_case(r, 1, 55555, 55555, 0);
    set_case(r, 2, 66666, 66666, 0);
    plan.push_back(r);
    plan.push_back(quiet_run());

    wait_runs(15);
    expect_value("decision: runs", runs, 15);
    expect_value("decision: decisions", decided.size(), 15);
    for (int j = 0; j < 15 && j < decided.size(); j++)
      expect_value($sformatf("decision: run %0d changes", j + 1), decided[j], want[j]);
    for (int j = 0; j < 15 && j < latch_gain.size(); j++)
      expect_value($sformatf("decision: run %0d gain", j + 1), latch_gain[j], gains[j]);
    for (int p = 0; p < 3; p++)
      expect_value($sformatf("decision: CHANGE_COUNT %0d", p), change_count[p], 2);
    expect_value("decision: CHANGE_GAIN", change_gain, 16);
  endtask

  // After a change the port counts 0 at that swap and takes the next set
  // whole, while the other ports keep counting.
  task automatic count_sequence();
    run_t r;
    scenario = "sequence";
    power_up();
    warm_up();
    r = quiet_run();
    set_case(r, 1, 1000, 10, 1);
    r.last_phase = 10;
    plan.push_back(r);
    repeat (3) plan.push_back(quiet_run());
    wait_runs(7);
    expect_value("sequence: swaps", swap_update.size(), 7);
    if (swap_update.size() == 7 && latch_shift.size() == 7) begin
      expect_value("sequence: latch 4 port B shift", latch_shift[3][1], 2);
      expect_value("sequence: swap 4 port A count", swap_update[3][0], 4);
      expect_value("sequence: swap 4 port B count", swap_update[3][1], 0);
      expect_value("sequence: swap 4 port C count", swap_update[3][2], 4);
      expect_value("sequence: latch 5 port A shift", latch_shift[4][0], 2);
      expect_value("sequence: latch 5 port B shift", latch_shift[4][1], 0);
      expect_value("sequence: latch 5 port C shift", latch_shift[4][2], 2);
      expect_value("sequence: swap 5 port B count", swap_update[4][1], 1);
      expect_value("sequence: latch 6 port B shift", latch_shift[5][1], 1);
      expect_value("sequence: swap 7 port A count", swap_update[6][0], 7);
      expect_value("sequence: swap 7 port B count", swap_update[6][1], 3);
    end
    if (ready_clock.size() > 3)
      expect_value("sequence: READY of set 4 inside a symbol", ready_clock[3], 9);
    expect_value("sequence: CHANGE_COUNT A", change_count[0], 0);
    expect_value("sequence: CHANGE_COUNT B", change_count[1], 1);
  endtask

  // The set stored in a gap, so READY comes in clock 9 and the swap request
  // in clock 10, with a change decided on port B.
  task automatic gap_swap();
    run_t r;
    scenario = "gapswap";
    power_up();
    warm_up();
    r = quiet_run();
    set_case(r, 1, 1000, 10, 1);
    r.last_phase = 70;
    plan.push_back(r);
    plan.push_back(quiet_run());
    wait_runs(5);
    expect_value("gapswap: READY in clock 9 of the last write", ready_clock.size() > 3 ? ready_clock[3] : -1, 9);
    expect_value("gapswap: swap in clock 10 of the last write", swap_clock.size() > 3 ? swap_clock[3] : -1, 10);
    expect_value("gapswap: count of port B at the swap", swap_update.size() > 3 ? swap_update[3][1] : -1, 0);
    expect_value("gapswap: count of port A at the swap", swap_update.size() > 3 ? swap_update[3][0] : -1, 4);
    expect_value("gapswap: next latch port B shift", latch_shift.size() > 4 ? latch_shift[4][1] : -1, 0);
    expect_value("gapswap: next latch port C shift", latch_shift.size() > 4 ? latch_shift[4][2] : -1, 2);
    expect_value("gapswap: CHANGE_COUNT B", change_count[1], 1);
  endtask

  // COEF_CLEAR acting in clock 7, 8 and 9 of the last write, with a change
  // on every port. The clear acts one clock after its strobe.
  task automatic clear_rules();
    run_t r;
    int count_in_9;
    scenario = "clear";
    for (int acting = 7; acting <= 9; acting++) begin
      power_up();
      warm_up();
      r = quiet_run();
      for (int p = 0; p < 3; p++) set_case(r, p, 5000, 100, 1);
      r.clear_offset = acting;
      plan.push_back(r);
      while (runs < 4 || last_write < 0) next_clock();
      wait_clock(last_write + 9);
      count_in_9 = int'(change_count[0]);
      wait_clock(last_write + 10);
      expect_value($sformatf("clear %0d: flags in clock 10", acting), restart, 3'b111);
      expect_value($sformatf("clear %0d: version in clock 10", acting), set_version, 0);
      wait_runs(4);
      expect_value($sformatf("clear %0d: CHANGE_COUNT in clock 9", acting), count_in_9, acting == 8 ? 0 : 1);
      for (int p = 0; p < 3; p++)
        expect_value($sformatf("clear %0d: CHANGE_COUNT %0d", acting, p), change_count[p], acting == 7 ? 1 : 0);
    end
  endtask

  // Counts forced near the top, then a change on every port.
  task automatic saturation();
    run_t r;
    logic [2:0][31:0] near_top;
    scenario = "saturation";
    near_top = {32'd5, 32'hffff_ffff, 32'hffff_fffe};
    power_up();
    warm_up();
    r = quiet_run();
    for (int p = 0; p < 3; p++) set_case(r, p, 5000, 100, 1);
    plan.push_back(r);
    while (runs < 4) next_clock();
    #1;
    force dut.change_count = near_top;
    for (int p = 0; p < 3; p++) model_change_count[p] = near_top[p];
    next_clock();
    #1;
    release dut.change_count;
    wait_runs(4);
    expect_value("saturation: CHANGE_COUNT A", change_count[0], 32'hffff_ffff);
    expect_value("saturation: CHANGE_COUNT B", change_count[1], 32'hffff_ffff);
    expect_value("saturation: CHANGE_COUNT C", change_count[2], 6);
  endtask

  // Held sums, counts and CHANGE_GAIN through a long core reset.
  task automatic held_through_reset();
    run_t r;
    logic [2:0][31:0] count_before;
    scenario = "held";
    power_up();
    warm_up();
    r = quiet_run();
    set_case(r, 0, 5000, 100, 1);
    set_case(r, 1, 300, 200, 0);
    set_case(r, 2, 4000, 100, 1);
    r.next_gain = 200;
    plan.push_back(r);
    wait_runs(4);
    count_before = change_count;
    expect_value("held: sums of set 4 before the reset", held_equal(r), 1);
    expect_value("held: CHANGE_COUNT B before the reset", change_count[1], 0);
    expect_value("held: CHANGE_GAIN before the reset", change_gain, 200);
    reset_clocks = 50;
    reset_at = cycle + 2;
    wait_clock(reset_at + 55);
    expect_value("held: sums of set 4 after the reset", held_equal(r), 1);
    expect_value("held: CHANGE_COUNT after the reset", change_count, count_before);
    expect_value("held: CHANGE_GAIN after the reset", change_gain, 200);
  endtask

  // A core reset starting inside each clock from the last store (clock 5) to
  // one after the swap request (clock 11), on a set stored in a gap with a
  // change on every port, then asserted on the edges that end clocks 6 to 8.
  // A reset that the end of clock 7 samples must leave no count, the old held
  // sums and no READY.
  task automatic reset_cut();
    run_t r;
    scenario = "resetcut";
    for (int trial = 0; trial < 10; trial++) begin
      int offset, readies;
      bit on_edge, is_old, is_new;
      string held, where;
      on_edge = trial >= 7;
      offset = on_edge ? trial - 1 : trial + 5;
      power_up();
      warm_up();
      r = quiet_run();
      for (int p = 0; p < 3; p++) set_case(r, p, 5000 + p, 100 + p, 1);
      r.last_phase    = 70;
      r.reset_offset  = offset;
      r.reset_on_edge = on_edge;
      r.reset_clocks  = 3;
      plan.push_back(r);
      plan.push_back(quiet_run());
      wait_runs(4);
      readies = ready_clock.size();
      is_old = held_equal(run_record[2]);
      is_new = held_equal(run_record[3]);
      held = is_new ? "new" : is_old ? "old" : "mixed";
      where = on_edge ? "on the edge ending" : "inside";
      $display("reset %s clock %0d of the last write: CHANGE_COUNT %0d, held sums %s, READY %0d times, version %0d",
               where, offset, change_count[0], held, readies, set_version);
      expect_value($sformatf("resetcut %0d %0d: held sums whole", offset, on_edge), is_old || is_new, 1);
      expect_value($sformatf("resetcut %0d %0d: held sums of the new set", offset, on_edge), is_new, offset >= 8);
      for (int p = 0; p < 3; p++)
        expect_value($sformatf("resetcut %0d %0d: CHANGE_COUNT %0d", offset, on_edge, p), change_count[p],
                     offset >= 8);
      if (offset <= 7) begin
        expect_value($sformatf("resetcut %0d %0d: READY of the cut set", offset, on_edge), readies, 3);
        expect_value($sformatf("resetcut %0d %0d: version", offset, on_edge), set_version, 3);
      end
      if (set_version == 4 && swap_update.size() == 4)
        for (int p = 0; p < 3; p++)
          expect_value($sformatf("resetcut %0d %0d: count %0d at the swap", offset, on_edge, p),
                       swap_update[3][p], 0);

      // the next run is taken whole on every port
      wait_runs(5);
      expect_value($sformatf("resetcut %0d %0d: runs", offset, on_edge), runs, 5);
      if (latch_shift.size() == 5)
        expect_value($sformatf("resetcut %0d %0d: shifts of the next run", offset, on_edge), latch_shift[4], 0);
    end
  endtask

  // SCENARIO SEQUENCE
  event start [7];
  event finished;

  initial begin @(start[0]); decision_rule();      -> finished; end
  initial begin @(start[1]); count_sequence();     -> finished; end
  initial begin @(start[2]); gap_swap();           -> finished; end
  initial begin @(start[3]); clear_rules();        -> finished; end
  initial begin @(start[4]); saturation();         -> finished; end
  initial begin @(start[5]); held_through_reset(); -> finished; end
  initial begin @(start[6]); reset_cut();          -> finished; end

  string names [7] = '{"decision", "sequence", "gapswap", "clear", "saturation", "held", "resetcut"};

  task automatic run_scenario(string name);
    int errors_before = errors;
    int index = -1;
    foreach (names[i])
      if (names[i] == name) index = i;
    if (index < 0) $fatal(1, "no scenario %s", name);
    -> start[index];
    @(finished);
    $display("scenario %s: %0d errors", name, errors - errors_before);
    scenario = "";
  endtask

  localparam longint WATCHDOG_CLOCKS = 2_000_000;
  initial begin
    #(WATCHDOG_CLOCKS * 10);
    $display("ERROR [watchdog] still running after %0d clocks, scenario '%s'", WATCHDOG_CLOCKS, scenario);
    $fatal(1, "coef_ctrl_change_tb FAILED");
  end

  initial begin
    string only = "";
    void'($value$plusargs("break=%s", break_name));
    void'($value$plusargs("only=%s", only));
    if (break_name == "rule") begin
      // a decision rule that counts equality as a change
      model_rule_wrong = 1'b1;
      break_name = "";
      run_scenario("decision");
    end else if (break_name != "") begin
      run_scenario(break_name);
    end else if (only != "") begin
      run_scenario(only);
    end else begin
      foreach (names[i]) run_scenario(names[i]);
    end
    $display("coef_ctrl_change_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "coef_ctrl_change_tb FAILED");
    $display("coef_ctrl_change_tb PASSED");
    $finish;
  end

endmodule
