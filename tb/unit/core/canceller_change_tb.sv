// Distance and reference sums of one canceller and the store_busy window, checked in every clock.
module canceller_change_tb;

  localparam int POINTS = 1024;
  localparam logic [17:0] MOST  = 18'h1ffff;   // +131,071
  localparam logic [17:0] LEAST = 18'h20000;   // -131,072

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_phase = 1'b0;
  always #5 clk = !clk;
  always @(posedge clk) sample_phase <= !sample_phase;

  logic               bin_valid = 1'b0;
  logic [9:0]         bin_k = '0;
  logic signed [17:0] bin_i = '0, bin_q = '0;
  logic [15:0]        bin_tag = '0;
  logic [15:0]        smp_symbol = '0;
  logic [2:0][15:0]   tone_i = '0, tone_q = '0;
  logic               active_bank = 1'b0, coef_valid = 1'b0, hold = 1'b0;
  logic [15:0]        set_version = '0;
  logic               coef_wr_en = 1'b0, coef_wr_bank = 1'b0;
  logic [1:0]         coef_wr_resp = '0;
  logic [9:0]         coef_wr_addr = '0;
  logic [35:0]        coef_wr_data = '0;
  logic [2:0]         avg_shift = '0;
  logic               store_busy;
  logic               sum_clear = 1'b0;
  logic [31:0]        dist_sum, ref_sum;
  logic               host_rd_en = 1'b0;
  logic [1:0]         host_rd_resp = '0;
  logic               host_rd_bank = 1'b0;
  logic [9:0]         host_rd_addr = '0;
  logic [35:0]        host_rd_data;
  logic               host_rd_ack;
  logic               tx_valid, tx_first, tx_hdr_valid;
  logic [2:0]         tx_symbol;
  logic [15:0]        tx_z_i, tx_z_q;
  logic [47:0]        tx_hdr;

  canceller dut (
    .clk, .rst_n, .sample_phase,
    .bin_valid, .bin_k, .bin_i, .bin_q, .bin_tag, .smp_symbol, .tone_i, .tone_q,
    .active_bank, .coef_valid, .set_version, .hold,
    .coef_wr_en, .coef_wr_resp, .coef_wr_addr, .coef_wr_data, .coef_wr_bank, .avg_shift, .store_busy,
    .sum_clear, .dist_sum, .ref_sum,
    .host_rd_en, .host_rd_resp, .host_rd_bank, .host_rd_addr, .host_rd_data, .host_rd_ack,
    .tx_valid, .tx_first, .tx_symbol, .tx_z_i, .tx_z_q, .tx_hdr_valid, .tx_hdr
  );

  // With +break=GROUP one expectation of that group is wrong.
  string break_group = "";
  int    errors = 0;
  int    checks = 0;

  task automatic report(string group, string what);
    errors++;
    if (errors <= 20)
      $display("ERROR [%s] %s", group, what);
  endtask

  function automatic longint wrong(string group, longint want);
    return group == break_group ? want ^ 1 : want;
  endfunction

  task automatic expect_value(string group, string what, longint got, longint want);
    checks++;
    want = wrong(group, want);
    if (got != want)
      report(group, $sformatf("%s: got %0d, want %0d", what, got, want));
  endtask

  // BANK MODEL
  logic [35:0] bank [2][3][POINTS];

  function automatic int part(logic [35:0] word, int half);
    return half == 0 ? int'(signed'(word[35:18])) : int'(signed'(word[17:0]));
  endfunction

  function automatic logic [35:0] averaged(logic [35:0] active, logic [35:0] fresh, int amount);
    int w [2];
    if (amount == 0)
      return fresh;
    for (int h = 0; h < 2; h++)
      w[h] = part(active, h) + ((part(fresh, h) - part(active, h) + (1 << (amount - 1))) >>> amount);
    return {18'(w[0]), 18'(w[1])};
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint word_dist(logic [35:0] active, logic [35:0] fresh);
    return magnitude(part(fresh, 0) - part(active, 0)) + magnitude(part(fresh, 1) - part(active, 1));
  endfunction

  function automatic longint word_ref(logic [35:0] active);
    return magnitude(part(active, 0)) + magnitude(part(active, 1));
  endfunction

  // EXPECTED SUMS
  // A word written on the bus in clock w is added at the end of clock w + 6,
  // so the sums show it from clock w + 7. A sum_clear in clock c shows 0
  // from clock c + 1. +late=1 expects every add and the end of every busy window one clock
  // later, which must fail.
  int     late = 0;
  int     cycle = 0;
  longint pending_dist [int];
  longint pending_ref [int];
  longint want_dist = 0, want_ref = 0;
  int     write_clock [$];
  bit     watch_zero = 1'b0;
  int     nonzero_clocks = 0;

  always @(posedge clk) begin
    bit busy;

    // this clock, taken before the design updates
    if (pending_dist.exists(cycle - 7 - late)) begin
      want_dist += pending_dist[cycle - 7 - late];
      want_ref  += pending_ref[cycle - 7 - late];
      pending_dist.delete(cycle - 7 - late);
      pending_ref.delete(cycle - 7 - late);
    end
    if (watch_zero && (dist_sum != 0 || ref_sum != 0)) nonzero_clocks++;
    if (rst_n) begin
      expect_value("sums", $sformatf("clock %0d: dist_sum", cycle), dist_sum, 32'(want_dist));
      expect_value("sums", $sformatf("clock %0d: ref_sum", cycle), ref_sum, 32'(want_ref));
      busy = 1'b0;
      foreach (write_clock[i])
        if (cycle - write_clock[i] >= 1 && cycle - write_clock[i] <= 6 + late) busy = 1'b1;
      expect_value("busy", $sformatf("clock %0d: store_busy", cycle), store_busy, busy);
    end

    // inputs of this clock
    while (write_clock.size() > 0 && cycle - write_clock[0] > 6 + late) void'(write_clock.pop_front());
    if (!rst_n || sum_clear) begin
      want_dist = 0;
      want_ref  = 0;
    end
    if (rst_n && coef_wr_en) begin
      logic [35:0] active;
      active = bank[!coef_wr_bank][coef_wr_resp][coef_wr_addr];
      write_clock.push_back(cycle);
      if (avg_shift != 0) begin
        pending_dist[cycle] = word_dist(active, coef_wr_data);
        pending_ref[cycle]  = word_ref(active);
      end
    end
    if (!rst_n) begin
      pending_dist.delete();
      pending_ref.delete();
      write_clock.delete();
    end
    cycle++;
  end

  // WRITE RUN
  // The three responses into one bank, sum_clear first as the latch gives it.
  // Each word is drawn by its kind: 0 random, 1 the largest distance with
  // A = -131,072 in I and Q, 2 the reverse, 3 the largest distance with the
  // signs of I and Q crossed.
  function automatic logic [35:0] fresh_word(logic [35:0] active, int kind);
    case (kind)
      1:       return {MOST, MOST};
      2:       return {LEAST, LEAST};
      3:       return {active[35:18] == LEAST ? MOST : LEAST, active[17:0] == LEAST ? MOST : LEAST};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  longint run_dist, run_ref;
  int     last_write;

  task automatic clear_sums();
    sum_clear <= 1'b1;
    @(negedge clk);
    sum_clear <= 1'b0;
  endtask

  task automatic write_run(int target, int amount, int kind, int max_idle);
    run_dist = 0;
    run_ref  = 0;
    coef_wr_bank <= 1'(target);
    avg_shift    <= 3'(amount);
    clear_sums();
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < POINTS; k++) begin
        logic [35:0] active, fresh;
        active = bank[1 - target][q][k];
        fresh  = fresh_word(active, kind);
        repeat ($urandom_range(0, max_idle)) @(negedge clk);
        coef_wr_en   <= 1'b1;
        coef_wr_resp <= 2'(q);
        coef_wr_addr <= 10'(k);
        coef_wr_data <= fresh;
        bank[target][q][k] = averaged(active, fresh, amount);
        if (amount != 0) begin
          run_dist += word_dist(active, fresh);
          run_ref  += word_ref(active);
        end
        last_write = cycle;
        @(negedge clk);
        coef_wr_en <= 1'b0;
      end
  endtask

  // Waits for the last write's clock 7, where the sums are final and the
  // busy window has closed.
  task automatic finish_run(string what);
    while (cycle < last_write + 7) @(negedge clk);
    expect_value("sums", {what, ": dist_sum at the end"}, dist_sum, 32'(run_dist));
    expect_value("sums", {what, ": ref_sum at the end"}, ref_sum, 32'(run_ref));
    expect_value("busy", {what, ": store_busy in clock 7 of the last write"}, store_busy, 0);
    $display("%s: dist_sum %0d, ref_sum %0d", what, dist_sum, ref_sum);
  endtask

  // Stores the words of bank_words at shift 0, so the sums stay 0.
  logic [35:0] bank_words [3][POINTS];

  task automatic load_bank(int target, string what);
    coef_wr_bank <= 1'(target);
    avg_shift    <= 3'd0;
    clear_sums();
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < POINTS; k++) begin
        coef_wr_en   <= 1'b1;
        coef_wr_resp <= 2'(q);
        coef_wr_addr <= 10'(k);
        coef_wr_data <= bank_words[q][k];
        bank[target][q][k] = bank_words[q][k];
        last_write = cycle;
        @(negedge clk);
        coef_wr_en <= 1'b0;
      end
    run_dist = 0;
    run_ref  = 0;
    finish_run(what);
  endtask

  // SINGLE WRITE
  // One word alone, so the busy window and the add clock stand out.
  task automatic single_write(int amount);
    coef_wr_bank <= 1'b1;
    avg_shift    <= 3'(amount);
    clear_sums();
    repeat (10) @(negedge clk);
    coef_wr_en   <= 1'b1;
    coef_wr_resp <= 2'd2;
    coef_wr_addr <= 10'd5;
    coef_wr_data <= {MOST, MOST};
    last_write = cycle;
    @(negedge clk);
    coef_wr_en <= 1'b0;
    bank[1][2][5] = averaged(bank[0][2][5], {MOST, MOST}, amount);
    run_dist = amount == 0 ? 0 : word_dist(bank[0][2][5], {MOST, MOST});
    run_ref  = amount == 0 ? 0 : word_ref(bank[0][2][5]);
    finish_run($sformatf("single write at shift %0d", amount));
    repeat (4) @(negedge clk);
  endtask

  // SCENARIOS
  task automatic zero_shift_run();
    watch_zero = 1'b1;
    nonzero_clocks = 0;
    write_run(1, 0, 1, 2);
    finish_run("shift 0 with the largest distances");
    repeat (4) @(negedge clk);
    watch_zero = 1'b0;
    expect_value("zero", "clocks with a nonzero sum at shift 0", nonzero_clocks, 0);
  endtask

  task automatic clear_after_run();
    expect_value("clear", "sums before sum_clear", dist_sum != 0 && ref_sum != 0, 1);
    clear_sums();
    expect_value("clear", "dist_sum after sum_clear", dist_sum, 0);
    expect_value("clear", "ref_sum after sum_clear", ref_sum, 0);
  endtask

  task automatic reset_after_run();
    expect_value("reset", "sums before the core reset", dist_sum != 0 && ref_sum != 0, 1);
    rst_n <= 1'b0;
    @(negedge clk);
    expect_value("reset", "dist_sum in the core reset", dist_sum, 0);
    expect_value("reset", "ref_sum in the core reset", ref_sum, 0);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    expect_value("reset", "dist_sum after the core reset", dist_sum, 0);
    expect_value("reset", "ref_sum after the core reset", ref_sum, 0);
  endtask

  // A core reset among the writes. Nothing may be added after it while no
  // write follows.
  task automatic reset_in_run();
    coef_wr_bank <= 1'b1;
    avg_shift    <= 3'd2;
    clear_sums();
    for (int k = 0; k < 40; k++) begin
      coef_wr_en   <= 1'b1;
      coef_wr_resp <= 2'd1;
      coef_wr_addr <= 10'(k);
      coef_wr_data <= {MOST, LEAST};
      @(negedge clk);
    end
    // the words still in flight are lost with the bank contents
    rst_n <= 1'b0;
    coef_wr_en <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (12) @(negedge clk);
    expect_value("reset", "dist_sum after a core reset among the writes", dist_sum, 0);
    expect_value("reset", "ref_sum after a core reset among the writes", ref_sum, 0);
    for (int k = 0; k < 40; k++) bank[1][1][k] = 'x;
  endtask

  initial begin
    void'($value$plusargs("break=%s", break_group));
    void'($value$plusargs("late=%d", late));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Bank 0 holds A = -131,072 or +131,071 in I and -131,072 in Q. Bank 1 is
    // then written with the largest distance from it in every word.
    foreach (bank_words[q, k]) bank_words[q][k] = k % 2 == 0 ? {LEAST, LEAST} : {MOST, LEAST};
    load_bank(0, "bank 0 at shift 0");
    write_run(1, 3, 3, 1);
    finish_run("shift 3, |N - A| = 262,143 in I and Q of every word");
    expect_value("sums", "largest dist_sum", dist_sum, 3 * POINTS * 2 * 262143);
    clear_after_run();

    // the reverse signs, into bank 0
    foreach (bank_words[q, k]) bank_words[q][k] = k % 2 == 0 ? {MOST, MOST} : {LEAST, MOST};
    load_bank(1, "bank 1 at shift 0");
    write_run(0, 7, 3, 2);
    finish_run("shift 7, |N - A| = 262,143 in I and Q of every word");
    expect_value("sums", "largest dist_sum, reverse signs", dist_sum, 3 * POINTS * 2 * 262143);
    reset_after_run();

    write_run(1, 1, 0, 3);
    finish_run("shift 1, random words");
    write_run(0, 5, 0, 0);
    finish_run("shift 5, random words, back to back");
    clear_after_run();

    zero_shift_run();
    single_write(4);
    single_write(0);
    write_run(0, 2, 2, 1);
    finish_run("shift 2, N = -131,072");
    reset_in_run();
    clear_sums();
    repeat (10) @(negedge clk);

    $display("canceller_change_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "canceller_change_tb FAILED");
    $display("canceller_change_tb PASSED");
    $finish;
  end

  initial begin
    #50_000_000;
    $display("ERROR [watchdog] still running at clock %0d", cycle);
    $fatal(1, "canceller_change_tb FAILED");
  end

endmodule
