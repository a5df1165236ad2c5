// Self-checking testbench of the denoiser against the bit-exact model vectors.

module denoiser_tb;

  localparam int POINTS    = 1024;
  localparam int RESPONSES = 9;
  localparam int SETS      = 2;
  localparam int SLOT_RESPONSE [20] = '{0, 1, 2, 0, 3, 1, 4, 2, 5, 3, 6, 4, 7, 5, 8, 6, 7, 8, 0, 0};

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

  // VECTORS
  logic [35:0] acc_words  [SETS][RESPONSES][POINTS];
  logic [35:0] coef_words [SETS][RESPONSES][POINTS];
  logic [35:0] tap_words  [SETS][RESPONSES][POINTS];
  string       vector_dir [SETS];
  int          reads_cycles;
  int          done_cycles;

  task automatic load_pairs(input string path, input int set, input int kind);
    int fd, re, im, count;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    for (int r = 0; r < RESPONSES; r++)
      for (int k = 0; k < POINTS; k++) begin
        count = $fscanf(fd, "%d %d\n", re, im);
        if (count != 2) $fatal(1, "short vector file %s", path);
        case (kind)
          0: acc_words[set][r][k]  = {re[17:0], im[17:0]};
          1: coef_words[set][r][k] = {re[17:0], im[17:0]};
          default: tap_words[set][r][k] = {re[17:0], im[17:0]};
        endcase
      end
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("set0=%s", vector_dir[0])) $fatal(1, "+set0 missing");
    if (!$value$plusargs("set1=%s", vector_dir[1])) $fatal(1, "+set1 missing");
    if (!$value$plusargs("reads_cycles=%d", reads_cycles)) $fatal(1, "+reads_cycles missing");
    if (!$value$plusargs("done_cycles=%d", done_cycles)) $fatal(1, "+done_cycles missing");
    for (int s = 0; s < SETS; s++) begin
      load_pairs({vector_dir[s], "/denoiser_acc.txt"}, s, 0);
      load_pairs({vector_dir[s], "/denoiser_coef.txt"}, s, 1);
      load_pairs({vector_dir[s], "/denoiser_taps.txt"}, s, 2);
    end
    // A deliberately wrong expectation, to show that the compare can fail
    if ($test$plusargs("wrong_expectation"))
      coef_words[0][4][300] = coef_words[0][4][300] ^ 36'h1;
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

  // CHECKERS
  int  errors = 0;
  int  cycle = 0;
  int  start_cycle = -1;
  int  reads_seen, writes_seen, reads_done_seen, set_done_seen;
  int  reads_done_cycle, set_done_cycle;
  bit  read_seen  [RESPONSES][POINTS];
  bit  write_seen [RESPONSES][POINTS];
  bit  expect_quiet = 1'b1;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_run();
    reads_seen = 0;
    writes_seen = 0;
    reads_done_seen = 0;
    set_done_seen = 0;
    reads_done_cycle = -1;
    set_done_cycle = -1;
    foreach (read_seen[r, k]) begin
      read_seen[r][k] = 1'b0;
      write_seen[r][k] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && start)
      start_cycle = cycle;

    // busy holds from the clock after start until the last write
    if (rst_n && !expect_quiet && cycle > start_cycle && set_done_seen == 0 && !set_done && !busy)
      error("busy dropped before set_done");

    if (expect_quiet && (acc_rd_en || coef_wr_en || busy || reads_done || set_done))
      error("activity while the denoiser should be idle");

    if (rst_n && acc_rd_en) begin
      automatic int r = 3 * acc_rd_port + acc_rd_resp;
      if (acc_rd_port > 2 || acc_rd_resp > 2) error("read of a response that does not exist");
      else if (read_seen[r][acc_rd_addr]) error($sformatf("second read of response %0d tone %0d", r, acc_rd_addr));
      else read_seen[r][acc_rd_addr] = 1'b1;
      if (reads_done_seen != 0) error("read after reads_done");
      if (!busy) error("read while not busy");
      reads_seen++;
    end

    // taps kept after the inverse pass, response from the frame at the engine output
    if (rst_n && u_dut.tap_wr_en) begin
      automatic int r = SLOT_RESPONSE[u_dut.out_slot];
      automatic int n = int'(u_dut.tap_wr_addr[6:0]);
      if (int'(u_dut.tap_wr_addr[8:7]) != r % 3) error("tap bank does not match the response");
      else if (u_dut.tap_wr_data != tap_words[active_set][r][n])
        error($sformatf("response %0d tap %0d: got %h, expected %h", r, n,
                        u_dut.tap_wr_data, tap_words[active_set][r][n]));
    end

    if (rst_n && coef_wr_en) begin
      automatic int r = 3 * coef_wr_port + coef_wr_resp;
      if (coef_wr_port > 2 || coef_wr_resp > 2) error("write to a response that does not exist");
      else begin
        if (write_seen[r][coef_wr_addr])
          error($sformatf("second write of response %0d tone %0d", r, coef_wr_addr));
        write_seen[r][coef_wr_addr] = 1'b1;
        if (coef_wr_data !== coef_words[active_set][r][coef_wr_addr])
          error($sformatf("response %0d tone %0d: got %0d %0d, expected %0d %0d", r, coef_wr_addr,
                          $signed(coef_wr_data[35:18]), $signed(coef_wr_data[17:0]),
                          $signed(coef_words[active_set][r][coef_wr_addr][35:18]),
                          $signed(coef_words[active_set][r][coef_wr_addr][17:0])));
      end
      if (!busy) error("write while not busy");
      if (set_done_seen != 0) error("write after set_done");
      writes_seen++;
    end

    if (rst_n && reads_done) begin
      reads_done_seen++;
      reads_done_cycle = cycle - start_cycle;
      if (reads_seen != RESPONSES * POINTS)
        error($sformatf("reads_done after %0d reads", reads_seen));
    end

    if (rst_n && set_done) begin
      set_done_seen++;
      set_done_cycle = cycle - start_cycle;
      if (writes_seen != RESPONSES * POINTS)
        error($sformatf("set_done after %0d writes", writes_seen));
      if (busy) error("busy still high at set_done");
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, so the rising edge that takes them is never in doubt.
  task automatic pulse_start(input int set);
    if (clk)
      @(negedge clk);
    active_set = set;
    clear_run();
    start_cycle = cycle;
    expect_quiet = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_done(input bit check_cycles);
    while (set_done_seen == 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 40000) $fatal(1, "set_done never came");
    end
    if (reads_done_seen != 1) error($sformatf("%0d reads_done pulses", reads_done_seen));
    if (set_done_seen != 1) error($sformatf("%0d set_done pulses", set_done_seen));
    if (check_cycles) begin
      if (reads_done_cycle != reads_cycles)
        error($sformatf("reads_done %0d clocks after start, expected %0d", reads_done_cycle, reads_cycles));
      if (set_done_cycle != done_cycles)
        error($sformatf("set_done %0d clocks after start, expected %0d", set_done_cycle, done_cycles));
    end
    $display("run on set %0d: reads_done after %0d, set_done after %0d clocks, errors so far %0d",
             active_set, reads_done_cycle, set_done_cycle, errors);
    expect_quiet = 1'b1;
  endtask

  // Reset falls in the middle of the given clock after the one that takes start.
  task automatic reset_after(input int clocks);
    repeat (clocks - 1) @(negedge clk);
    rst_n = 1'b0;
    expect_quiet = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_with_reset(input int set, input int clocks, input int idle);
    pulse_start(set);
    reset_after(clocks);
    $display("reset %0d clocks after start, %0d writes before it", clocks, writes_seen);
    repeat (idle) @(posedge clk);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // normal runs, the second started during the zero frames of the first
    pulse_start(0);
    wait_done(1'b1);
    pulse_start(1);
    wait_done(1'b0);
    repeat (3000) @(posedge clk);

    // reset in mid-run, restart in the first clock after the reset
    run_with_reset(0, 12000, 0);
    pulse_start(1);
    wait_done(1'b1);
    repeat (2000) @(posedge clk);

    // reset early in the reads and just before the last write, quiet afterwards
    run_with_reset(1, 3, 25000);
    run_with_reset(0, done_cycles - 1, 25000);
    pulse_start(0);
    wait_done(1'b1);
    repeat (2000) @(posedge clk);

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
