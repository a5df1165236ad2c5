// Correlator against the model's accumulators after every symbol of the vector schedule.
module correlator_tb;

  localparam int POINTS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_phase = 1'b0;
  always #5 clk = !clk;
  always @(posedge clk) sample_phase <= !sample_phase;

  logic               bin_valid = 1'b0;
  logic [9:0]         bin_k = '0;
  logic signed [17:0] bin_i = '0, bin_q = '0;
  logic signed [15:0] pilot_i = '0, pilot_q = '0;
  logic               acc_enable = 1'b0, acc_first = 1'b0;
  logic [1:0]         acc_m = '0;
  logic [3:0]         acc_shift = '0;
  logic               acc_done;
  logic               rd_en = 1'b0;
  logic [1:0]         rd_resp = '0;
  logic [9:0]         rd_addr = '0;
  logic [35:0]        rd_data;

  correlator dut (.*);

  // VECTORS
  string dir;
  int    symbols;
  int    sched [64][7];
  int    y_re [64][POINTS], y_im [64][POINTS];
  int    p_re [64][POINTS], p_im [64][POINTS];
  int    a_re [64][3][POINTS], a_im [64][3][POINTS];
  int    errors = 0;
  int    done_count = 0;

  task automatic load();
    int fd, n;
    fd = $fopen({dir, "/correlator_symbols.txt"}, "r");
    if (fd == 0) $fatal(1, "no vectors in %s", dir);
    symbols = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d %d\n", sched[symbols][0], sched[symbols][1],
                   sched[symbols][2], sched[symbols][3], sched[symbols][4],
                   sched[symbols][5], sched[symbols][6]) == 7)
      symbols++;
    $fclose(fd);
    fd = $fopen({dir, "/correlator_y.txt"}, "r");
    for (int s = 0; s < symbols; s++)
      for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", y_re[s][k], y_im[s][k]);
    $fclose(fd);
    fd = $fopen({dir, "/correlator_pilot.txt"}, "r");
    for (int s = 0; s < symbols; s++)
      for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", p_re[s][k], p_im[s][k]);
    $fclose(fd);
    fd = $fopen({dir, "/correlator_acc.txt"}, "r");
    for (int s = 0; s < symbols; s++)
      for (int q = 0; q < 3; q++)
        for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", a_re[s][q][k], a_im[s][q][k]);
    $fclose(fd);
    if (symbols == 0 || n != 2) $fatal(1, "short vector files in %s", dir);
  endtask

  always @(posedge clk) if (acc_done) done_count++;

  // Stimulus changes on the falling edge, clear of the design's sampling.

  // One symbol of bins, one every second clock. The run inputs are set at
  // tone 0 and scrambled afterwards, which the correlator must ignore.
  task automatic send_symbol(int s);
    for (int k = 0; k < POINTS; k++) begin
      bin_valid <= 1'b1;
      bin_k     <= 10'(k);
      bin_i     <= 18'(y_re[s][k]);
      bin_q     <= 18'(y_im[s][k]);
      pilot_i   <= 16'(p_re[s][k]);
      pilot_q   <= 16'(p_im[s][k]);
      if (k == 0) begin
        acc_enable <= sched[s][5] != 0;
        acc_first  <= sched[s][6] != 0;
        acc_m      <= 2'(sched[s][2]);
        acc_shift  <= 4'(sched[s][4]);
      end else begin
        acc_enable <= 1'($urandom);
        acc_first  <= 1'($urandom);
        acc_m      <= 2'($urandom);
        acc_shift  <= 4'($urandom);
      end
      @(negedge clk);
      bin_valid <= 1'b0;
      @(negedge clk);
    end
  endtask

  task automatic check_sums(int s, bit break_first);
    int want_re, want_im, got_re, got_im;
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < POINTS; k++) begin
        rd_en   <= 1'b1;
        rd_resp <= 2'(q);
        rd_addr <= 10'(k);
        @(negedge clk);
        rd_en <= 1'b0;
        @(negedge clk);
        got_re  = int'(signed'(rd_data[35:18]));
        got_im  = int'(signed'(rd_data[17:0]));
        want_re = a_re[s][q][k] + ((break_first && q == 0 && k == 0) ? 1 : 0);
        want_im = a_im[s][q][k];
        if (got_re != want_re || got_im != want_im) begin
          if (errors < 10)
            $display("symbol %0d q %0d k %0d: got %0d %0d, want %0d %0d",
                     s, q, k, got_re, got_im, want_re, want_im);
          errors++;
        end
      end
    end
  endtask

  // ACCUMULATOR CLIPS
  // The sum is rebuilt from the pipeline, and a clipped half must reach the RAM
  // word at the limit one clock later.
  int clips_high = 0, clips_low = 0;
  logic [35:0] clip_word [3] = '{default: '0};
  logic [35:0] clip_mask [3] = '{default: '0};

  function automatic int unsigned half_sum(logic signed [23:0] t, logic negate, logic first,
                                           logic signed [17:0] previous, output logic [17:0] limit);
    longint sum;
    sum = (negate ? -longint'(t) : longint'(t)) + (first ? 0 : longint'(previous));
    limit = sum > 131071 ? 18'h1ffff : 18'h20000;
    return sum > 131071 ? 1 : (sum < -131072 ? 2 : 0);
  endfunction

  always @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if ((dut.new_word[q] & clip_mask[q]) != clip_word[q]) begin
        if (errors < 10) $display("accumulator %0d: clipped word %h, want %h under %h", q,
                                  dut.new_word[q], clip_word[q], clip_mask[q]);
        errors++;
      end
      clip_word[q] = '0;
      clip_mask[q] = '0;
      if (rst_n && dut.valid[4]) begin
        int unsigned side;
        logic [17:0] limit;
        side = half_sum(dut.t_i4, dut.negative[q], dut.ctl[4].first, dut.acc_word[q][35:18], limit);
        if (side != 0) begin
          clip_word[q][35:18] = limit;
          clip_mask[q][35:18] = '1;
          if (side == 1) clips_high++; else clips_low++;
        end
        side = half_sum(dut.t_q4, dut.negative[q], dut.ctl[4].first, dut.acc_word[q][17:0], limit);
        if (side != 0) begin
          clip_word[q][17:0] = limit;
          clip_mask[q][17:0] = '1;
          if (side == 1) clips_high++; else clips_low++;
        end
      end
    end
  end

  initial begin
    bit break_first;
    int gap, runs;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "+vectors=DIR missing");
    break_first = $test$plusargs("break");
    load();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Symbols 1, 5, 9, ... are followed at once by the next one and are
    // checked only through it.
    runs = 0;
    done_count = 0;
    for (int s = 0; s < symbols; s++) begin
      gap = (s % 4 == 2) ? 0 : (s % 4 == 3 ? 1 : 40);
      repeat (gap) @(negedge clk);
      send_symbol(s);
      runs += sched[s][5] != 0 ? 1 : 0;
      if (s % 4 != 1) begin
        repeat (12) @(negedge clk);
        check_sums(s, break_first && s == 0);
      end
    end
    if (done_count != runs) begin
      $display("%0d acc_done pulses for %0d accumulated symbols", done_count, runs);
      errors++;
    end

    if (clips_high == 0 || clips_low == 0) begin
      $display("accumulators clipped %0d times high and %0d low, both are needed", clips_high, clips_low);
      errors++;
    end

    $display("correlator_tb: %0d symbols, %0d accumulated, %0d clipped high, %0d low, %0d errors",
             symbols, runs, clips_high, clips_low, errors);
    if (errors != 0) $fatal(1, "correlator_tb FAILED");
    $display("correlator_tb PASSED");
    $finish;
  end

endmodule
