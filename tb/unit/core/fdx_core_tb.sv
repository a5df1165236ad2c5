// Core integration with stand-in FFT and denoiser, output written for core_case.py to check.
module fdx_core_tb;

  localparam int POINTS  = 1024;
  localparam int SAMPLES = 1152;
  localparam int SYMBOLS = 56;
  localparam int FIRST_COUNT = 250;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  always #5 clk = !clk;

  logic             smp_valid = 1'b0;
  logic [10:0]      smp_index = '0;
  logic [15:0]      smp_symbol = '0;
  logic             smp_train = 1'b0;
  logic [3:0]       smp_m = '0;
  logic [2:0]       smp_port_valid = '0;
  logic [2:0][15:0] smp_y_i = '0, smp_y_q = '0, smp_x_i = '0, smp_x_q = '0;
  logic [2:0]       tx_valid, tx_first, tx_hdr_valid;
  logic [2:0][2:0]  tx_symbol;
  logic [2:0][15:0] tx_z_i, tx_z_q;
  logic [2:0][47:0] tx_hdr;
  logic             host_rd_en = 1'b0;
  logic [1:0]       host_rd_port = '0, host_rd_resp = '0;
  logic             host_rd_bank = 1'b0;
  logic [9:0]       host_rd_addr = '0;
  logic [35:0]      host_rd_data;
  logic             host_rd_ack;
  logic             reg_train_len_we = 1'b0;
  logic [4:0]       reg_train_len = '0;
  logic             reg_hold_we = 1'b0, reg_hold = 1'b0, reg_coef_clear = 1'b0;
  logic             reg_avg_shift_we = 1'b0;
  logic [2:0]       reg_avg_shift = '0;
  logic [2:0]       status_train_state;
  logic [1:0]       status_shadow_state;
  logic             status_active_bank, status_coef_valid, status_hold, status_denoiser_busy;
  // receive bins for the trace taps, not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       fft_out_valid;
  logic [2:0][9:0]  fft_out_k;
  logic [2:0][17:0] fft_out_i, fft_out_q;
  logic [2:0][15:0] fft_out_tag;
  logic             sample_phase;   // the core's own divider, the stimulus keeps its own pace
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      status_set_version;
  logic [4:0]       status_train_len;
  logic [2:0]       status_avg_shift, status_restart;
  logic [2:0][31:0] status_update_count;
  logic             reg_change_gain_we = 1'b0;
  logic [8:0]       reg_change_gain = '0;
  logic [8:0]       status_change_gain;
  logic [2:0][31:0] status_change_count, status_change_dist, status_change_noise, status_change_ref;

  fdx_core #(.TRAIN_LEN_RESET(4)) dut (.*);

  // CASE
  string dir;
  int    sym_train [SYMBOLS], sym_m [SYMBOLS], down_port [SYMBOLS], down_from [SYMBOLS];
  int    y_re [SYMBOLS][3][POINTS], y_im [SYMBOLS][3][POINTS];
  int    x_re [SYMBOLS][3][POINTS], x_im [SYMBOLS][3][POINTS];
  int    out_file;

  task automatic load();
    int fd, n;
    fd = $fopen({dir, "/symbols.txt"}, "r");
    if (fd == 0) $fatal(1, "no case in %s", dir);
    for (int s = 0; s < SYMBOLS; s++)
      n = $fscanf(fd, "%d %d %d %d\n", sym_train[s], sym_m[s], down_port[s], down_from[s]);
    $fclose(fd);
    fd = $fopen({dir, "/tones.txt"}, "r");
    for (int s = 0; s < SYMBOLS; s++)
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < POINTS; k++)
          n = $fscanf(fd, "%d %d %d %d\n", y_re[s][p][k], y_im[s][p][k], x_re[s][p][k], x_im[s][p][k]);
    $fclose(fd);
    if (n != 4) $fatal(1, "short case files in %s", dir);
  endtask

  // ALIGNER STREAM
  // Stimulus changes on the falling edge, clear of the design's sampling.
  task automatic send_symbol(int s);
    for (int n = 0; n < SAMPLES; n++) begin
      smp_valid  <= 1'b1;
      smp_index  <= 11'(n);
      smp_symbol <= 16'(FIRST_COUNT + s);
      smp_train  <= 1'(sym_train[s]);
      smp_m      <= 4'(sym_m[s]);
      for (int p = 0; p < 3; p++) begin
        bit up = !(p == down_port[s] && n >= down_from[s]);
        smp_port_valid[p] <= up;
        smp_y_i[p] <= (up && n >= 128) ? 16'(y_re[s][p][n - 128]) : '0;
        smp_y_q[p] <= (up && n >= 128) ? 16'(y_im[s][p][n - 128]) : '0;
        smp_x_i[p] <= (up && n >= 128) ? 16'(x_re[s][p][n - 128]) : '0;
        smp_x_q[p] <= (up && n >= 128) ? 16'(x_im[s][p][n - 128]) : '0;
      end
      @(negedge clk);
      smp_valid <= 1'b0;
      @(negedge clk);
    end
  endtask

  // OUTPUT RECORD
  int          tone_k [3];
  logic [15:0] frame_count [3];

  always @(negedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (tx_hdr_valid[p]) begin
        $fwrite(out_file, "H %0d %012h\n", p, tx_hdr[p]);
        frame_count[p] = tx_hdr[p][47:32];
      end
      if (tx_valid[p]) begin
        tone_k[p] = tx_first[p] ? 0 : tone_k[p] + 1;
        if (tx_first[p] != tx_hdr_valid[p])
          $fwrite(out_file, "E first tone without its header on port %0d\n", p);
        $fwrite(out_file, "T %0d %0d %0d %0d %0d\n", p, frame_count[p], tone_k[p],
                signed'(tx_z_i[p]), signed'(tx_z_q[p]));
      end
    end
  end

  // LATENCY
  // Bin 0 out of the FFT to tone 0 at link_tx, and the last sample of a
  // symbol to its last tone at link_tx.
  int bin_cycle = 0, latency = -1, cycle = 0;
  int last_sample_cycle [SYMBOLS];
  int symbol_latency = -1;

  always @(posedge clk) begin
    cycle++;
    if (smp_valid && smp_index == 11'd1151)
      last_sample_cycle[smp_symbol - 16'(FIRST_COUNT)] = cycle;
    if (dut.fft_valid[0] && dut.fft_k[0] == 10'd0) bin_cycle = cycle;
    if (tx_first[0] && latency < 0) latency = cycle - bin_cycle;
    if (tx_valid[0] && tone_k[0] == 1023 && symbol_latency < 0)
      symbol_latency = cycle - last_sample_cycle[frame_count[0] - 16'(FIRST_COUNT)];
  end

  task automatic host_read(int port, int resp, int bank, int addr);
    int waited = 0;
    host_rd_en   <= 1'b1;
    host_rd_port <= 2'(port);
    host_rd_resp <= 2'(resp);
    host_rd_bank <= 1'(bank);
    host_rd_addr <= 10'(addr);
    @(negedge clk);
    host_rd_en <= 1'b0;
    while (!host_rd_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (host_rd_ack)
      $fwrite(out_file, "R %0d %0d %0d %0d %0d %0d\n", port, resp, bank, addr,
              signed'(host_rd_data[35:18]), signed'(host_rd_data[17:0]));
    else
      $fwrite(out_file, "E host read not acknowledged\n");
  endtask

  // Core reset alone in mid-symbol, asserted between clock edges. The units
  // leave reset one clock after rst_n rises, behind their reset copies. A
  // read of port 0 in the clock before that must be ignored, and a read of
  // port 1 in the first clock out of reset must be served. Each canceller
  // answers only its own port, so the two reads cannot mask each other, and
  // every ack in the window is counted.
  task automatic core_reset();
    int symbol, acks;
    if (!$value$plusargs("reset_symbol=%d", symbol)) return;
    wait (smp_symbol == 16'(FIRST_COUNT + symbol) && smp_index == 11'd700);
    #3;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;

    host_rd_en   <= 1'b1;
    host_rd_port <= 2'd0;
    host_rd_resp <= 2'd1;
    host_rd_bank <= 1'b1;
    host_rd_addr <= 10'd9;
    @(negedge clk);
    acks = 0;
    fork
      host_read(1, 2, 1, 5);
      repeat (24) begin
        @(negedge clk);
        if (host_rd_ack) acks++;
      end
    join
    $fwrite(out_file, "P %0d\n", acks);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "+case=DIR missing");
    load();
    out_file = $fopen({dir, "/out.txt"}, "w");
    repeat (4) @(negedge clk);
    por_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    fork
      for (int s = 0; s < SYMBOLS; s++)
        send_symbol(s);
      core_reset();
    join
    repeat (40) @(negedge clk);
    for (int port = 0; port < 3; port++)
      for (int bank = 0; bank < 2; bank++)
        for (int addr = 0; addr < POINTS; addr += 97)
          host_read(port, addr % 3, bank, addr);
    $fwrite(out_file, "L %0d %0d\n", latency, symbol_latency);
    $fwrite(out_file, "C %0d %0d %0d %0d %b\n", status_update_count[0], status_update_count[1],
            status_update_count[2], status_avg_shift, status_restart);
    $fclose(out_file);
    $display("fdx_core_tb: version %0d, bank %0d, bin to tx %0d clocks, last sample to last tone %0d clocks",
             status_set_version, status_active_bank, latency, symbol_latency);
    $finish;
  end

endmodule
