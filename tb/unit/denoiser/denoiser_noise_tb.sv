// Noise sums of the denoiser and their noise_done pulse against sums computed from the accumulator vectors.

module denoiser_noise_tb;

  localparam int POINTS    = 1024;
  localparam int RESPONSES = 9;
  localparam int SETS      = 2;
  localparam int CLEAR_CLOCKS = 64;   // after the first read, before any inverse tap can leave

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        busy, reads_done, set_done;
  logic        acc_rd_en;
  logic [1:0]  acc_rd_port, acc_rd_resp;
  logic [9:0]  acc_rd_addr;
  logic [35:0] acc_rd_data;
  logic        coef_wr_en;
  logic [1:0]  coef_wr_port, coef_wr_resp;
  logic [9:0]  coef_wr_addr;
  logic [35:0] coef_wr_data;
  logic [2:0][31:0] noise_sum;
  logic        noise_done;

  always #10 clk = ~clk;

  denoiser u_dut (.*);

  // VECTORS AND EXPECTED SUMS
  logic [35:0] acc_words [SETS][RESPONSES][POINTS];
  longint      expected [SETS][3];

  task automatic load_set(input string dir, input int set);
    int fd, re, im, count;
    fd = $fopen({dir, "/denoiser_acc.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/denoiser_acc.txt", dir);
    for (int r = 0; r < RESPONSES; r++)
      for (int k = 0; k < POINTS; k++) begin
        count = $fscanf(fd, "%d %d\n", re, im);
        if (count != 2) $fatal(1, "short vector file in %s", dir);
        acc_words[set][r][k] = {re[17:0], im[17:0]};
      end
    $fclose(fd);
  endtask

  task automatic load_sums(input string path, input int set);
    int fd, count;
    longint value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    for (int p = 0; p < 3; p++) begin
      count = $fscanf(fd, "%d\n", value);
      if (count != 1) $fatal(1, "short sum file %s", path);
      expected[set][p] = value;
    end
    $fclose(fd);
  endtask

  initial begin
    string dir, path;
    for (int s = 0; s < SETS; s++) begin
      if (!$value$plusargs($sformatf("set%0d=%%s", s), dir)) $fatal(1, "+set%0d missing", s);
      if (!$value$plusargs($sformatf("sums%0d=%%s", s), path)) $fatal(1, "+sums%0d missing", s);
      load_set(dir, s);
      load_sums(path, s);
    end
    // one wrong expectation, to show that the compare can fail
    if ($test$plusargs("wrong_expectation"))
      expected[1][1] = expected[1][1] ^ 1;
  end

  // ACCUMULATOR MEMORY
  // Data is valid exactly two clocks after the read and random otherwise.
  int          active_set = 0;
  logic [35:0] acc_pipe [2];

  always @(posedge clk) begin
    acc_pipe[0] <= acc_rd_en ? acc_words[active_set][3 * acc_rd_port + acc_rd_resp][acc_rd_addr]
                             : {$urandom, $urandom} & 36'hf_ffff_ffff;
    acc_pipe[1] <= acc_pipe[0];
  end

  assign acc_rd_data = acc_pipe[1];

  // CHECKS
  // Outputs are taken at each rising edge before the design updates, so a
  // value belongs to the clock that the edge ends.
  int  errors = 0;
  int  cycle = 0;
  int  start_cycle = -1;
  int  first_read = -1;   // a start during the last run's drain is taken later
  int  done_pulses, done_cycle, set_done_cycle;
  int  last_response_write;   // first write of response 8
  bit  complete;          // the run is not cut by a reset
  bit  final_seen;
  logic [2:0][31:0] final_sum;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n && start_cycle >= 0) begin
      if (acc_rd_en && first_read < 0)
        first_read = cycle;
      if (first_read >= 0 && cycle - first_read == CLEAR_CLOCKS && noise_sum != '0)
        error($sformatf("noise_sum %0d %0d %0d, %0d clocks after the first read", noise_sum[0],
                        noise_sum[1], noise_sum[2], CLEAR_CLOCKS));

      if (noise_done) begin
        done_pulses++;
        done_cycle = cycle - start_cycle;
        final_seen = 1'b1;
        final_sum = noise_sum;
        if (!complete) error("noise_done in a run cut by a core reset");
        if (set_done_cycle >= 0) error("noise_done after set_done");
        if (done_pulses > 1) error("second noise_done in one run");
        for (int p = 0; p < 3; p++)
          if (noise_sum[p] != 32'(expected[active_set][p]))
            error($sformatf("set %0d port %0d: noise_sum %0d at noise_done, expected %0d", active_set, p,
                            noise_sum[p], expected[active_set][p]));
      end else if (final_seen && noise_sum != final_sum && !start) begin
        error("noise_sum moved after noise_done");
        final_sum = noise_sum;
      end

      if (coef_wr_en && coef_wr_port == 2'd2 && coef_wr_resp == 2'd2 && last_response_write < 0)
        last_response_write = cycle - start_cycle;

      if (set_done) begin
        set_done_cycle = cycle - start_cycle;
        if (complete && done_pulses != 1) error($sformatf("%0d noise_done pulses before set_done", done_pulses));
      end
    end
    cycle <= cycle + 1;
  end

  // STIMULUS
  // Inputs change on the falling edge, so the rising edge that takes them is never in doubt.
  task automatic pulse_start(input int set);
    if (clk)
      @(negedge clk);
    active_set = set;
    start_cycle = cycle;
    first_read = -1;
    done_pulses = 0;
    done_cycle = -1;
    last_response_write = -1;
    set_done_cycle = -1;
    complete = 1'b1;
    final_seen = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_done();
    while (set_done_cycle < 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 40000) $fatal(1, "set_done never came");
    end
    if (first_read < 0 || cycle - first_read <= CLEAR_CLOCKS) error("the clear after the first read was not checked");
    $display("run on set %0d: first read %0d, noise_done %0d, first write of response 8 %0d, set_done %0d",
             active_set, first_read - start_cycle, done_cycle, last_response_write, set_done_cycle);
    $display("  noise_sum %0d %0d %0d", final_sum[0], final_sum[1], final_sum[2]);
  endtask

  task automatic run_with_reset(input int set, input int clocks);
    pulse_start(set);
    repeat (clocks - 1) @(negedge clk);
    complete = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("reset %0d clocks after the start, %0d noise_done pulses before it", clocks, done_pulses);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // runs back to back, each sum held until the next start
    pulse_start(0);
    wait_done();
    repeat (500) @(posedge clk);
    pulse_start(1);
    wait_done();
    pulse_start(0);
    wait_done();

    // a run cut before its last inverse frame, then a whole one
    run_with_reset(1, 12000);
    repeat (100) @(posedge clk);
    pulse_start(1);
    wait_done();
    repeat (3000) @(posedge clk);

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
