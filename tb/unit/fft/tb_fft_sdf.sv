module tb_fft_sdf;

  parameter bit CLOCK_PIPE = 1'b0;

  localparam int MAX_STEPS  = 1 << 16;
  localparam int MAX_FRAMES = 64;

  // Output point j leaves STEPS en steps plus LAG clocks after input point j.
  localparam int STEPS = CLOCK_PIPE ? 1023 : 1042;
  localparam int LAG   = CLOCK_PIPE ? 19 : 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic               en = 1'b0;
  logic               in_first = 1'b0;
  logic [9:0]         in_scale = '0;
  logic               in_inverse = 1'b0;
  logic signed [17:0] in_i = '0, in_q = '0;
  logic               out_valid, out_first, out_inverse;
  logic [9:0]         out_pos;
  logic signed [17:0] out_i, out_q;

  fft_sdf #(
    .CLOCK_PIPE (CLOCK_PIPE)
  ) dut (
    .clk, .rst_n, .en, .in_first, .in_scale, .in_inverse, .in_i, .in_q,
    .out_valid, .out_first, .out_pos, .out_i, .out_q, .out_inverse
  );

  // VECTORS
  int stim_first [MAX_STEPS], stim_scale [MAX_STEPS], stim_inverse [MAX_STEPS];
  int stim_re [MAX_STEPS], stim_im [MAX_STEPS];
  int expect_inverse [MAX_STEPS], expect_re [MAX_STEPS], expect_im [MAX_STEPS];
  int frame_start [MAX_FRAMES];
  int steps = 0, points = 0, frames = 0;

  string vectors = "build/fft/unit/sdf";
  int    en_mode = 0;   // 0 always, 1 every second clock, 2 random gaps

  initial begin
    int fd, a, b, c, d, e;

    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("en_mode=%d", en_mode));

    fd = $fopen({vectors, "/stim.txt"}, "r");
    if (fd == 0) $fatal(1, "no stimulus in %s", vectors);
    while ($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      if (a != 0) begin
        frame_start[frames] = steps;
        frames++;
      end
      stim_first[steps] = a;
      stim_scale[steps] = b;
      stim_inverse[steps] = c;
      stim_re[steps] = d;
      stim_im[steps] = e;
      steps++;
    end
    $fclose(fd);

    fd = $fopen({vectors, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "no expected values in %s", vectors);
    while ($fscanf(fd, "%d %d %d", a, b, c) == 3) begin
      expect_inverse[points] = a;
      expect_re[points] = b;
      expect_im[points] = c;
      points++;
    end
    $fclose(fd);

    if (points == 0 || points != frames * 1024)
      $fatal(1, "%0d expected points for %0d frames", points, frames);
  end

  // STIMULUS
  int cycle = 0;
  int step = 0;
  int en_cycle [MAX_STEPS];
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (en) begin
      en_cycle[step] = cycle;
      step <= step + 1;
    end
  end

  always @(negedge clk) begin
    logic go;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    case (en_mode)
      1:       go = cycle[0];
      2:       go = noise[3:0] > 4'd5;
      default: go = 1'b1;
    endcase
    if (!rst_n || step >= steps)
      go = 1'b0;
    en = go;
    if (go) begin
      in_first = stim_first[step] != 0;
      in_scale = 10'(stim_scale[step]);
      in_inverse = stim_inverse[step] != 0;
      in_i = 18'(stim_re[step]);
      in_q = 18'(stim_im[step]);
    end else begin
      // junk between steps must not matter
      in_first = noise[5];
      in_scale = noise[15:6];
      in_inverse = noise[16];
      in_i = 18'(noise[31:14]);
      in_q = 18'(noise[17:0]);
    end
  end

  // CHECK
  int seen = 0, errors = 0;

  always @(posedge clk) begin
    if (rst_n && ^{out_valid, out_first, out_pos, out_inverse} === 1'bx) begin
      errors++;
      if (errors <= 10) $display("unknown control output at cycle %0d: %b %b %b %b", cycle, out_valid, out_first, out_pos, out_inverse);
    end
    if (out_valid) begin
      int frame, position, source, due;
      frame = seen / 1024;
      position = seen % 1024;
      if (seen >= points) begin
        errors++;
        if (errors <= 10) $display("extra output point at cycle %0d", cycle);
      end else begin
        source = frame_start[frame] + position;
        due = en_cycle[source + STEPS] + LAG + 1;
        if (cycle != due || out_pos != 10'(position) || out_first != (position == 0)
            || out_inverse != (expect_inverse[seen] != 0)
            || int'(out_i) != expect_re[seen] || int'(out_q) != expect_im[seen]) begin
          errors++;
          if (errors <= 10)
            $display("frame %0d pos %0d: got cycle %0d pos %0d first %0b inv %0b (%0d, %0d), want cycle %0d (%0d, %0d) inv %0d",
                     frame, position, cycle, out_pos, out_first, out_inverse, out_i, out_q,
                     due, expect_re[seen], expect_im[seen], expect_inverse[seen]);
        end
      end
      seen++;
    end else if (out_first) begin
      errors++;
      $display("out_first without out_valid at cycle %0d", cycle);
    end
  end

`ifdef VERILATOR
  // CLIPPING STEPS
  // Every clip is counted per component, for saturation.py to compare with the
  // model, and its output must sit at the limit. Icarus runs this testbench for
  // the four-state check and leaves the count out.
  localparam int HIGH = 131071;
  localparam int LOW  = -131072;

  int clips [string];

  function automatic int folded(logic signed [19:0] value, logic scale);
    return scale ? int'(value) >>> 1 : int'(value);
  endfunction

  function automatic void clip(string key, int value, int result);
    if (value >= LOW && value <= HIGH)
      return;
    clips[{key, value > HIGH ? " +" : " -"}]++;
    if (result != (value > HIGH ? HIGH : LOW)) begin
      errors++;
      if (errors <= 10) $display("%s: %0d gave %0d at cycle %0d", key, value, result, cycle);
    end
  endfunction

  function automatic void negation(string key, int result);
    clips[key]++;
    if (result != HIGH) begin
      errors++;
      if (errors <= 10) $display("%s: -(%0d) gave %0d at cycle %0d", key, LOW, result, cycle);
    end
  endfunction

  for (genvar s = 1; s <= 10; s++) begin : g_stage_clips
    always @(posedge clk) begin
      string mode;
      mode = dut.g_stage[s].scale ? "scaled" : "unscaled";
      if (rst_n && dut.g_stage[s].step && dut.g_stage[s].pair_half) begin
        clip($sformatf("stage %0d sum %s", s, mode),
             folded(dut.g_stage[s].sum_re, dut.g_stage[s].scale), int'(dut.g_stage[s].result_re));
        clip($sformatf("stage %0d sum %s", s, mode),
             folded(dut.g_stage[s].sum_im, dut.g_stage[s].scale), int'(dut.g_stage[s].result_im));
        clip($sformatf("stage %0d difference %s", s, mode),
             folded(dut.g_stage[s].diff_re, dut.g_stage[s].scale), int'(dut.g_stage[s].store_re));
        clip($sformatf("stage %0d difference %s", s, mode),
             folded(dut.g_stage[s].diff_im, dut.g_stage[s].scale), int'(dut.g_stage[s].store_im));
      end
      if (rst_n && dut.g_stage[s].step && !dut.g_stage[s].pair_half && dut.g_stage[s].rotate
          && int'(dut.g_stage[s].y_re) == LOW)
        negation($sformatf("rotate stage %0d", s), int'(dut.g_stage[s].result_im));
    end
  end

  // Registered steps are checked one clock later.
  for (genvar i = 0; i < 4; i++) begin : g_twiddle_clips
    int due_re = 0, due_im = 0;

    always @(posedge clk) begin
      if (due_re != 0) clip($sformatf("twiddle %0d", i + 1), due_re, int'(dut.g_twiddle[i].result_re));
      if (due_im != 0) clip($sformatf("twiddle %0d", i + 1), due_im, int'(dut.g_twiddle[i].result_im));
      due_re = 0;
      due_im = 0;
      if (rst_n && dut.layer_en[4 * i + 4]) begin
        due_re = int'(dut.g_twiddle[i].rounded_re);
        due_im = int'(dut.g_twiddle[i].rounded_im);
      end
    end
  end

  bit conjugate_in = 0, conjugate_out = 0;

  always @(posedge clk) begin
    if (conjugate_in) negation("conjugate input", int'(dut.in_im));
    if (conjugate_out) negation("conjugate output", int'(dut.out_q));
    conjugate_in = rst_n && dut.en && (dut.in_first ? dut.in_inverse : dut.in_mode[10])
                   && int'(dut.in_q) == LOW;
    conjugate_out = rst_n && dut.out_step && dut.valid_now && dut.inverse_now
                    && int'(dut.stage_im[10]) == LOW;
  end
`endif

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (steps > 0 && step >= steps);
    repeat (40) @(posedge clk);
    if (seen != points) begin
      errors++;
      $display("%0d output points, want %0d", seen, points);
    end
`ifdef VERILATOR
    foreach (clips[key])
      $display("SAT %s: %0d", key, clips[key]);
`endif
    if (errors != 0)
      $fatal(1, "FAIL fft_sdf CLOCK_PIPE=%0d EN_MODE=%0d: %0d mismatches", CLOCK_PIPE, en_mode, errors);
    $display("PASS fft_sdf CLOCK_PIPE=%0d EN_MODE=%0d: %0d frames, %0d points, latency %0d steps + %0d clocks",
             CLOCK_PIPE, en_mode, frames, seen, STEPS, LAG);
    $finish;
  end

endmodule
