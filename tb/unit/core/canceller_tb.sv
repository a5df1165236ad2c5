// Cancellers of all three ports against the model's canceled tones, with bank latching and host readback.
module canceller_tb;

  localparam int POINTS = 1024;
  localparam int MAX_SYMBOLS = 16;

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
  logic [2:0]         host_rd_en = '0;
  logic [1:0]         host_rd_resp = '0;
  logic               host_rd_bank = 1'b0;
  logic [9:0]         host_rd_addr = '0;
  logic [2:0][35:0]   host_rd_data;
  logic [2:0]         host_rd_ack;
  logic [2:0]         tx_valid, tx_first, tx_hdr_valid;
  logic [2:0][2:0]    tx_symbol;
  logic [2:0][15:0]   tx_z_i, tx_z_q;
  logic [2:0][47:0]   tx_hdr;
  logic [2:0]         store_busy;

  for (genvar p = 0; p < 3; p++) begin : g_dut
    canceller #(.PORT(p)) dut (
      .clk, .rst_n, .sample_phase,
      .bin_valid, .bin_k, .bin_i, .bin_q, .bin_tag, .smp_symbol, .tone_i, .tone_q,
      .active_bank, .coef_valid, .set_version, .hold,
      .coef_wr_en, .coef_wr_resp, .coef_wr_addr, .coef_wr_data, .coef_wr_bank,
      .avg_shift (3'd0), .store_busy (store_busy[p]),
      .sum_clear (1'b0), .dist_sum (), .ref_sum (),
      .host_rd_en (host_rd_en[p]), .host_rd_resp, .host_rd_bank, .host_rd_addr,
      .host_rd_data (host_rd_data[p]), .host_rd_ack (host_rd_ack[p]),
      .tx_valid (tx_valid[p]), .tx_first (tx_first[p]), .tx_symbol (tx_symbol[p]),
      .tx_z_i (tx_z_i[p]), .tx_z_q (tx_z_q[p]),
      .tx_hdr_valid (tx_hdr_valid[p]), .tx_hdr (tx_hdr[p])
    );
  end

  // VECTORS
  string dir;
  int    symbols;
  int    present [MAX_SYMBOLS];
  int    c_re [3][POINTS], c_im [3][POINTS];
  int    y_re [MAX_SYMBOLS][POINTS], y_im [MAX_SYMBOLS][POINTS];
  int    x_re [MAX_SYMBOLS][3][POINTS], x_im [MAX_SYMBOLS][3][POINTS];
  int    z_re [MAX_SYMBOLS][POINTS], z_im [MAX_SYMBOLS][POINTS];
  int    errors = 0;
  bit    break_first;

  task automatic load();
    int fd, n, s;
    fd = $fopen({dir, "/canceller_symbols.txt"}, "r");
    if (fd == 0) $fatal(1, "no vectors in %s", dir);
    symbols = 0;
    while ($fscanf(fd, "%d %d\n", s, present[symbols]) == 2) symbols++;
    $fclose(fd);
    fd = $fopen({dir, "/canceller_coef.txt"}, "r");
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", c_re[q][k], c_im[q][k]);
    $fclose(fd);
    fd = $fopen({dir, "/canceller_y.txt"}, "r");
    for (int t = 0; t < symbols; t++)
      for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", y_re[t][k], y_im[t][k]);
    $fclose(fd);
    fd = $fopen({dir, "/canceller_x.txt"}, "r");
    for (int t = 0; t < symbols; t++)
      for (int q = 0; q < 3; q++)
        for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", x_re[t][q][k], x_im[t][q][k]);
    $fclose(fd);
    fd = $fopen({dir, "/canceller_z.txt"}, "r");
    for (int t = 0; t < symbols; t++)
      for (int k = 0; k < POINTS; k++) n = $fscanf(fd, "%d %d\n", z_re[t][k], z_im[t][k]);
    $fclose(fd);
    if (symbols == 0 || n != 2) $fatal(1, "short vector files in %s", dir);
  endtask

  // Bank 1 holds the model's set, bank 0 a rotated copy that must never
  // reach the output while bank 1 is latched.
  function automatic logic [35:0] coef_word(int bank, int q, int k);
    int r = bank == 1 ? q : (q + 1) % 3;
    return {18'(c_re[r][k]), 18'(c_im[r][k])};
  endfunction

  // Stimulus changes on the falling edge, clear of the design's sampling.
  // The store bank may move only once the stores of the previous bank are
  // done, as it does at a denoiser start.
  task automatic load_banks();
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 3; q++)
        for (int k = 0; k < POINTS; k++) begin
          coef_wr_en   <= 1'b1;
          coef_wr_bank <= 1'(b);
          coef_wr_resp <= 2'(q);
          coef_wr_addr <= 10'(k);
          coef_wr_data <= coef_word(b, q, k);
          @(negedge clk);
        end
      coef_wr_en <= 1'b0;
      @(negedge clk);
      while (store_busy != '0) @(negedge clk);
    end
  endtask

  // EXPECTED STREAM PER PORT
  typedef struct {
    int    vector;      // vector symbol that gave the bins
    int    count;
    int    present;
    int    version;
    bit    valid;
    bit    train;
    int    m;
  } expect_t;

  expect_t expected [3][32];
  int      pushed [3];
  int      popped [3];

  task automatic send_symbol(int t, int count, bit valid, int version, bit train, int m);
    expect_t e = '{vector: t, count: count, present: present[t],
                   version: version, valid: valid, train: train, m: m};
    for (int p = 0; p < 3; p++)
      if (present[t] >> p & 1) begin
        expected[p][pushed[p]] = e;
        pushed[p]++;
      end
    smp_symbol <= 16'(count + 1);
    for (int k = 0; k < POINTS; k++) begin
      bin_valid <= 1'b1;
      bin_k     <= 10'(k);
      bin_i     <= 18'(y_re[t][k]);
      bin_q     <= 18'(y_im[t][k]);
      bin_tag   <= {8'(count), train, 4'(m), 3'(present[t])};
      for (int q = 0; q < 3; q++) begin
        tone_i[q] <= 16'(x_re[t][q][k]);
        tone_q[q] <= 16'(x_im[t][q][k]);
      end
      if (k == 0) begin
        active_bank <= 1'b1;
        coef_valid  <= valid;
        set_version <= 16'(version);
      end else if (k == 500) begin
        // a change inside a symbol must wait for the next tone 0
        active_bank <= 1'b0;
        coef_valid  <= !valid;
        set_version <= 16'hdead;
      end
      @(negedge clk);
      bin_valid <= 1'b0;
      @(negedge clk);
    end
  endtask

  // OUTPUT CHECK
  int tones_seen [3];
  int headers_seen [3];

  for (genvar p = 0; p < 3; p++) begin : g_check
    expect_t cur;
    int      k = 0;
    always @(negedge clk) begin
      if (tx_hdr_valid[p]) begin
        logic [47:0] want;
        if (popped[p] == pushed[p]) begin
          $display("port %0d: unexpected header", p);
          errors++;
        end else begin
          cur = expected[p][popped[p]];
          popped[p]++;
          want = {16'(cur.count), 16'(cur.version), cur.valid ? 4'd0 : 4'd1,
                  3'(cur.present), cur.valid, hold, cur.train, 2'b00, 4'(cur.m)};
          if (tx_hdr[p] != want) begin
            $display("port %0d: header %h, want %h", p, tx_hdr[p], want);
            errors++;
          end
          headers_seen[p]++;
        end
        if (!tx_first[p]) begin
          $display("port %0d: header without first tone", p);
          errors++;
        end
        k = 0;
      end
      if (tx_valid[p]) begin
        int want_re, want_im;
        if (cur.valid) begin
          want_re = z_re[cur.vector][k];
          want_im = z_im[cur.vector][k];
        end else begin
          want_re = sat16(y_re[cur.vector][k]);
          want_im = sat16(y_im[cur.vector][k]);
        end
        if (break_first && p == 0 && headers_seen[0] == 1 && k == 0) want_re++;
        if (int'(signed'(tx_z_i[p])) != want_re || int'(signed'(tx_z_q[p])) != want_im) begin
          if (errors < 10)
            $display("port %0d count %0d k %0d: got %0d %0d, want %0d %0d", p, cur.count, k,
                     signed'(tx_z_i[p]), signed'(tx_z_q[p]), want_re, want_im);
          errors++;
        end
        if (tx_symbol[p] != 3'(cur.count)) begin
          $display("port %0d: tx_symbol %0d for count %0d", p, tx_symbol[p], cur.count);
          errors++;
        end
        k++;
        tones_seen[p]++;
      end
    end
  end

  function automatic int sat16(int v);
    return v > 32767 ? 32767 : (v < -32768 ? -32768 : v);
  endfunction

  // OUTPUT CLIPS
  // The rounded sum is rebuilt from the last pipeline stage, and a clipped tone
  // must leave at the limit one clock later.
  int clips_high = 0, clips_low = 0;

  for (genvar p = 0; p < 3; p++) begin : g_clips
    int due_i = 0, due_q = 0;

    function automatic int rounded_side(logic signed [39:0] total);
      longint rounded;
      rounded = (longint'(total) + 32768) >>> 16;
      return rounded > 32767 ? 32767 : (rounded < -32768 ? -32768 : 0);
    endfunction

    always @(posedge clk) begin
      if (due_i != 0 && int'(signed'(tx_z_i[p])) != due_i ||
          due_q != 0 && int'(signed'(tx_z_q[p])) != due_q) begin
        if (errors < 10) $display("port %0d: clipped tone %0d %0d, want %0d %0d", p,
                                  signed'(tx_z_i[p]), signed'(tx_z_q[p]), due_i, due_q);
        errors++;
      end
      due_i = 0;
      due_q = 0;
      if (rst_n && g_dut[p].dut.ctl[8].valid) begin
        due_i = rounded_side(g_dut[p].dut.total_i8);
        due_q = rounded_side(g_dut[p].dut.total_q8);
        clips_high += int'(due_i > 0) + int'(due_q > 0);
        clips_low += int'(due_i < 0) + int'(due_q < 0);
      end
    end
  end

  // HOST READBACK
  // Reads every word of both banks on all ports while the bins run.
  int host_reads = 0;

  task automatic host_readback();
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 2; b++)
        for (int q = 0; q < 3; q++)
          for (int k = 0; k < POINTS; k += 1 + (k % 7)) begin
            int wait_clocks = 0;
            host_rd_en[p] <= 1'b1;
            host_rd_bank  <= 1'(b);
            host_rd_resp  <= 2'(q);
            host_rd_addr  <= 10'(k);
            @(negedge clk);
            host_rd_en <= '0;
            while (!host_rd_ack[p]) begin
              @(negedge clk);
              wait_clocks++;
              if (wait_clocks > 20) begin
                $display("port %0d: host read never acknowledged", p);
                errors++;
                return;
              end
            end
            if (host_rd_data[p] != coef_word(b, q, k)) begin
              if (errors < 10)
                $display("port %0d host read bank %0d resp %0d k %0d: %h, want %h",
                         p, b, q, k, host_rd_data[p], coef_word(b, q, k));
              errors++;
            end
            host_reads++;
          end
  endtask

  initial begin
    int count, expected_tones;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "+vectors=DIR missing");
    break_first = $test$plusargs("break");
    load();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    load_banks();
    repeat (5) @(negedge clk);

    // Counts run across the wrap of the tag's low byte. Symbol 2 is sent a
    // second time without a valid set and with the hold bit up.
    fork
      host_readback();
      begin
        count = 16'h12fb;
        for (int t = 0; t < symbols; t++) begin
          repeat (t % 2 == 0 ? 0 : 33) @(negedge clk);
          send_symbol(t, count, 1'b1, 5 + t, t % 3 == 0, t);
          count++;
        end
        hold <= 1'b1;
        send_symbol(2, 4802, 1'b0, 0, 1'b1, 15);
      end
    join
    repeat (20) @(negedge clk);

    expected_tones = 0;
    for (int p = 0; p < 3; p++) begin
      if (popped[p] != pushed[p]) begin
        $display("port %0d: %0d symbols never came out", p, pushed[p] - popped[p]);
        errors++;
      end
      expected_tones += tones_seen[p];
    end
    if (clips_high == 0 || clips_low == 0) begin
      $display("tones clipped %0d times high and %0d low, both are needed", clips_high, clips_low);
      errors++;
    end
    $display("canceller_tb: %0d tones and %0d host reads checked, %0d clipped high, %0d low, %0d errors",
             expected_tones, host_reads, clips_high, clips_low, errors);
    if (errors != 0) $fatal(1, "canceller_tb FAILED");
    $display("canceller_tb PASSED");
    $finish;
  end

endmodule
