// Averaging stage at every shift, at the extremes of A and N, on rounding ties and on random words.
module coef_average_tb;

  localparam int LOW  = -131072;
  localparam int HIGH = 131071;

  logic        clk = 1'b0;
  logic [2:0]  shift = '0;
  logic [35:0] active_word = '0;
  logic [35:0] new_word = '0;
  logic [35:0] average_word;

  always #5 clk = !clk;

  coef_average dut (.*);

  // With +break=GROUP every expectation of that group is off by one, and the
  // bounds group narrows the interval by one on each side.
  string break_group = "";
  int    errors = 0;
  int    checks = 0;
  int    dump_file = 0;

  function automatic int expected_part(int active, int fresh, int amount);
    if (amount == 0)
      return fresh;
    return active + ((fresh - active + (1 << (amount - 1))) >>> amount);
  endfunction

  function automatic int signed18(logic [17:0] value);
    return int'(signed'(value));
  endfunction

  // PIPELINE OF EXPECTATIONS
  // A word driven on one falling edge is at the output two rising edges
  // later. Stage 0 holds the word just driven, stage 1 the word at the output.
  bit          stage_valid [2];
  string       stage_group [2], stage_name [2];
  int          stage_shift [2];
  bit          stage_known [2];
  int          stage_active_i [2], stage_active_q [2], stage_new_i [2], stage_new_q [2];
  logic [35:0] stage_want [2];

  task automatic report(string group, string what);
    errors++;
    if (errors <= 20)
      $display("ERROR [%s] %s", group, what);
  endtask

  task automatic check_output();
    logic [35:0] want;
    int          got_i, got_q, low_i, high_i, low_q, high_q, margin;
    if (!stage_valid[1])
      return;
    checks++;
    want = stage_want[1];
    if (stage_group[1] == break_group)
      want = $isunknown(want) ? '0 : want ^ 36'd1;
    if (average_word !== want)
      report(stage_group[1], $sformatf("%s: shift %0d A %0d %0d N %0d %0d, W %h, want %h",
                                       stage_name[1], stage_shift[1], stage_active_i[1],
                                       stage_active_q[1], stage_new_i[1], stage_new_q[1],
                                       average_word, want));
    if (!stage_known[1])
      return;

    // W between A and N, for I and Q
    margin = break_group == "bounds" ? 1 : 0;
    got_i  = signed18(average_word[35:18]);
    got_q  = signed18(average_word[17:0]);
    low_i  = (stage_active_i[1] < stage_new_i[1] ? stage_active_i[1] : stage_new_i[1]) + margin;
    high_i = (stage_active_i[1] < stage_new_i[1] ? stage_new_i[1] : stage_active_i[1]) - margin;
    low_q  = (stage_active_q[1] < stage_new_q[1] ? stage_active_q[1] : stage_new_q[1]) + margin;
    high_q = (stage_active_q[1] < stage_new_q[1] ? stage_new_q[1] : stage_active_q[1]) - margin;
    if (got_i < low_i || got_i > high_i || got_q < low_q || got_q > high_q)
      report("bounds", $sformatf("%s: shift %0d W %0d %0d outside A %0d %0d and N %0d %0d",
                                 stage_name[1], stage_shift[1], got_i, got_q, stage_active_i[1],
                                 stage_active_q[1], stage_new_i[1], stage_new_q[1]));
    if (dump_file != 0)
      $fwrite(dump_file, "%0d %0d %0d %0d %0d %0d %0d\n", stage_shift[1], stage_active_i[1],
              stage_new_i[1], stage_active_q[1], stage_new_q[1], got_i, got_q);
  endtask

  task automatic advance();
    stage_valid[1]    = stage_valid[0];
    stage_group[1]    = stage_group[0];
    stage_name[1]     = stage_name[0];
    stage_shift[1]    = stage_shift[0];
    stage_known[1]    = stage_known[0];
    stage_active_i[1] = stage_active_i[0];
    stage_active_q[1] = stage_active_q[0];
    stage_new_i[1]    = stage_new_i[0];
    stage_new_q[1]    = stage_new_q[0];
    stage_want[1]     = stage_want[0];
    stage_valid[0]    = 1'b0;
  endtask

  // Drives one word on a falling edge and checks the word driven one falling
  // edge before.
  task automatic apply(string group, string name, int amount, logic [35:0] active, logic [35:0] fresh,
                       logic [35:0] want);
    shift       <= 3'(amount);
    active_word <= active;
    new_word    <= fresh;
    @(negedge clk);
    advance();
    stage_valid[0]    = 1'b1;
    stage_group[0]    = group;
    stage_name[0]     = name;
    stage_shift[0]    = amount;
    stage_known[0]    = !$isunknown(active);
    stage_active_i[0] = signed18(active[35:18]);
    stage_active_q[0] = signed18(active[17:0]);
    stage_new_i[0]    = signed18(fresh[35:18]);
    stage_new_q[0]    = signed18(fresh[17:0]);
    stage_want[0]     = want;
    check_output();
  endtask

  // Expected word from the formula of the testbench.
  task automatic apply_pair(string group, string name, int amount, int active_i, int new_i,
                            int active_q, int new_q);
    apply(group, name, amount, {18'(active_i), 18'(active_q)}, {18'(new_i), 18'(new_q)},
          {18'(expected_part(active_i, new_i, amount)), 18'(expected_part(active_q, new_q, amount))});
  endtask

  task automatic flush();
    repeat (2) begin
      @(negedge clk);
      advance();
      check_output();
    end
  endtask

  // EXTREMES
  int extreme [7] = '{LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH};

  task automatic extremes();
    for (int s = 0; s < 8; s++)
      foreach (extreme[a])
        foreach (extreme[n])
          apply_pair("extremes", "extremes", s, extreme[a], extreme[n], extreme[n], extreme[a]);

    // N - A + 2^(s-1) of 262,145 needs the 20th bit
    apply("extremes", "A -131,072, N 131,071, shift 2", 2, {18'(LOW), 18'(HIGH)}, {18'(HIGH), 18'(LOW)},
          {18'(-65536), 18'(65535)});
    // a step of +131,072 needs 19 bits
    apply("extremes", "A -131,072, N 131,071, shift 1", 1, {18'(LOW), 18'(HIGH)}, {18'(HIGH), 18'(LOW)},
          {18'(0), 18'(0)});
    apply("extremes", "A -131,072, N 131,071, shift 7", 7, {18'(LOW), 18'(HIGH)}, {18'(HIGH), 18'(LOW)},
          {18'(LOW + 2048), 18'(HIGH - 2048)});
  endtask

  // ROUNDING TIES
  // N - A = m 2^(s-1) for odd m rounds half up, to (m + 1) / 2.
  int odd [6] = '{1, -1, 3, -3, 5, -5};

  task automatic ties();
    for (int s = 1; s < 8; s++)
      foreach (odd[j])
        for (int n = 0; n < 16; n++) begin
          int half, active_i, active_q, new_i, new_q;
          half     = 1 << (s - 1);
          active_i = LOW + 320 + int'($urandom_range(0, 262143 - 640));
          active_q = LOW + 320 + int'($urandom_range(0, 262143 - 640));
          new_i    = active_i + odd[j] * half;
          new_q    = active_q - odd[j] * half;
          apply("ties", $sformatf("tie %0d x 2^%0d", odd[j], s - 1), s,
                {18'(active_i), 18'(active_q)}, {18'(new_i), 18'(new_q)},
                {18'(active_i + (odd[j] + 1) / 2), 18'(active_q + (1 - odd[j]) / 2)});
        end
  endtask

  // RANDOM WORDS
  task automatic random_words(int count);
    for (int n = 0; n < count; n++) begin
      logic [35:0] active, fresh;
      int          amount;
      active = {$urandom, $urandom};
      fresh  = {$urandom, $urandom};
      amount = $urandom_range(0, 7);
      apply_pair("random", "random", amount, signed18(active[35:18]), signed18(fresh[35:18]),
                 signed18(active[17:0]), signed18(fresh[17:0]));
    end
  endtask

  // PASS-THROUGH AT SHIFT 0
  // A is unknown or garbage, and W must be N exactly. Words at other shifts
  // in between show that an unknown A does not stay in the stage.
  task automatic pass_through(int count);
    for (int n = 0; n < count; n++) begin
      logic [35:0] fresh, garbage;
      fresh   = {$urandom, $urandom};
      garbage = {$urandom, $urandom};
      case (n % 4)
        0: apply("passthrough", "A unknown", 0, 'x, fresh, fresh);
        1: apply("passthrough", "A partly unknown", 0, {garbage[35:18], 18'bx}, fresh, fresh);
        2: apply("passthrough", "A garbage", 0, garbage, fresh, fresh);
        default: apply_pair("passthrough", "after an unknown A", $urandom_range(1, 7),
                            signed18(garbage[35:18]), signed18(fresh[35:18]),
                            signed18(garbage[17:0]), signed18(fresh[17:0]));
      endcase
    end
  endtask

  // With A unknown at a nonzero shift, W must come out unknown in a
  // four-state simulator, or the pass-through check above proves nothing.
  task automatic unknown_carried();
`ifndef VERILATOR
    for (int s = 1; s < 8; s++)
      apply("fourstate", "A unknown at a nonzero shift", s, 'x, {$urandom, $urandom}, 'x);
`endif
  endtask

  initial begin
    string dump;
    void'($value$plusargs("break=%s", break_group));
    if ($value$plusargs("dump=%s", dump)) begin
      dump_file = $fopen(dump, "w");
      if (dump_file == 0) $fatal(1, "cannot write %s", dump);
    end
    repeat (2) @(negedge clk);
    extremes();
    ties();
    random_words(20000);
    pass_through(400);
    unknown_carried();
    flush();
    if (dump_file != 0) $fclose(dump_file);
    $display("coef_average_tb: %0d words checked, %0d errors", checks, errors);
    if (errors != 0 || checks < 20000) $fatal(1, "coef_average_tb FAILED");
    $display("coef_average_tb PASSED");
    $finish;
  end

endmodule
