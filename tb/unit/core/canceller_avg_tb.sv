// Averaged coefficient stores of one canceller, read back over the host port, with the store timing and its collisions.
module canceller_avg_tb;

  localparam int POINTS = 1024;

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
    .sum_clear (1'b0), .dist_sum, .ref_sum,
    .host_rd_en, .host_rd_resp, .host_rd_bank, .host_rd_addr, .host_rd_data, .host_rd_ack,
    .tx_valid, .tx_first, .tx_symbol, .tx_z_i, .tx_z_q, .tx_hdr_valid, .tx_hdr
  );

  // With +break=GROUP every expectation of that group is wrong.
  string break_group = "";
  int    errors = 0;
  int    checks = 0;

  task automatic report(string group, string what);
    errors++;
    if (errors <= 20)
      $display("ERROR [%s] %s", group, what);
  endtask

  task automatic expect_value(string group, string what, int got, int want);
    checks++;
    if (group == break_group)
      want = want ^ 1;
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

  function automatic logic [35:0] random_word(int n);
    case (n % 16)
      0:       return {18'h20000, 18'h1ffff};
      1:       return {18'h1ffff, 18'h20000};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // WRITE RUN
  // Every word of the three responses into one bank, with idle clocks
  // between some writes. The active bank input moves during the run when
  // no bins are sent, and the stores must keep to the bank of the bus.
  task automatic write_run(int target, int amount, bit move_active);
    int n = 0;
    coef_wr_bank <= 1'(target);
    avg_shift    <= 3'(amount);
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < POINTS; k++) begin
        logic [35:0] fresh;
        fresh = random_word(n);
        while ($urandom_range(0, 3) == 0) @(negedge clk);
        if (move_active && n % 700 == 350) begin
          active_bank <= !active_bank;
          set_version <= set_version + 16'd1;
        end
        coef_wr_en   <= 1'b1;
        coef_wr_resp <= 2'(q);
        coef_wr_addr <= 10'(k);
        coef_wr_data <= fresh;
        bank[target][q][k] = averaged(bank[1 - target][q][k], fresh, amount);
        @(negedge clk);
        coef_wr_en <= 1'b0;
        n++;
      end
    while (store_busy) @(negedge clk);
    active_bank <= 1'b0;
  endtask

  // HOST READ
  // The read is issued in the clock after host_rd_en while no bin is sent.
  logic [35:0] read_word;
  int          read_busy;

  task automatic host_read(int target, int q, int k);
    int waited = 0;
    host_rd_en   <= 1'b1;
    host_rd_bank <= 1'(target);
    host_rd_resp <= 2'(q);
    host_rd_addr <= 10'(k);
    @(negedge clk);
    host_rd_en <= 1'b0;
    read_busy = store_busy;
    while (!host_rd_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) $fatal(1, "host read never acknowledged");
    end
    read_word = host_rd_data;
  endtask

  // +stride=N reads every Nth word, to keep the four-state run short.
  int stride = 1;

  task automatic read_bank(string group, int target);
    for (int q = 0; q < 3; q++)
      for (int k = 0; k < POINTS; k += stride) begin
        host_read(target, q, k);
        checks++;
        if (read_word !== (bank[target][q][k] ^ (group == break_group ? 36'd1 : 36'd0)))
          report(group, $sformatf("bank %0d resp %0d k %0d: %h, want %h", target, q, k, read_word,
                                  bank[target][q][k]));
      end
  endtask

  // BINS
  // Symbols of the own port on the tone path while a run stores. The tones
  // use bank 0, which holds a whole set, so no unknown may reach them even
  // where the tone reads of the shadow bank meet the stores.
  bit send_bins = 1'b0;
  int unknown_tones = 0, tones = 0;

  always @(negedge clk) begin
    if (tx_valid) begin
      tones++;
      if ($isunknown({tx_z_i, tx_z_q})) unknown_tones++;
    end
  end

  task automatic send_symbols();
    int count = 0;
    while (send_bins) begin
      smp_symbol <= 16'(count + 1);
      for (int k = 0; k < POINTS; k++) begin
        bin_valid <= 1'b1;
        bin_k     <= 10'(k);
        bin_i     <= 18'($urandom);
        bin_q     <= 18'($urandom);
        bin_tag   <= {8'(count), 5'd0, 3'b111};
        for (int p = 0; p < 3; p++) begin
          tone_i[p] <= 16'($urandom);
          tone_q[p] <= 16'($urandom);
        end
        @(negedge clk);
        bin_valid <= 1'b0;
        @(negedge clk);
      end
      repeat (256) @(negedge clk);
      count++;
    end
  endtask

  // STORE TIMING
  // One word written, and the same word read back from the shadow bank with
  // the read issued 0 to 11 clocks after the write enable. Each read gives
  // the old word, the new word or, in the clock of the store, a collision.
  // While store_busy is low the store must be done.
  int  collisions = 0;
  time collision_time = 0;

`ifdef VERILATOR
  // A two-state simulator has no X, so the collision is taken from the RAM
  // ports, as port A reading the address that port B writes.
  for (genvar b = 0; b < 2; b++) begin : g_watch_bank
    for (genvar q = 0; q < 3; q++) begin : g_watch_resp
      always @(posedge clk)
        if (dut.g_bank[b].g_resp[q].g_part[0].coef.a_en && dut.g_bank[b].g_resp[q].g_part[0].coef.b_en &&
            dut.g_bank[b].g_resp[q].g_part[0].coef.b_we &&
            dut.g_bank[b].g_resp[q].g_part[0].coef.a_addr == dut.g_bank[b].g_resp[q].g_part[0].coef.b_addr &&
            !bin_valid)
          collision_time = $time;
    end
  end
`endif

  task automatic store_timing(int target, int amount);
    int  classes [12];     // 0 old, 1 collision, 2 new, 3 other
    int  seen_collision, seen_old, seen_new, step_back;
    coef_wr_bank <= 1'(target);
    avg_shift    <= 3'(amount);
    @(negedge clk);
    for (int offset = 0; offset < 12; offset++) begin
      logic [35:0] fresh, old_word, new_word;
      time         read_time;
      int          k;
      k        = 200 + 16 * offset + target;
      fresh    = random_word(offset + 2);
      old_word = bank[target][0][k];
      new_word = averaged(bank[1 - target][0][k], fresh, amount);
      fork
        begin
          coef_wr_en   <= 1'b1;
          coef_wr_resp <= 2'd0;
          coef_wr_addr <= 10'(k);
          coef_wr_data <= fresh;
          @(negedge clk);
          coef_wr_en <= 1'b0;
        end
        begin
          // port A reads at the second rising edge after the read enable
          repeat (offset) @(negedge clk);
          collision_time = 0;
          read_time = $time + 15;
          host_read(target, 0, k);
        end
      join
      bank[target][0][k] = new_word;
      if (read_word === new_word)
        classes[offset] = 2;
      else if (read_word === old_word)
        classes[offset] = 0;
`ifdef VERILATOR
      else if (collision_time == read_time)
        classes[offset] = 1;
`else
      else if (read_word === 'x)
        classes[offset] = 1;
`endif
      else
        classes[offset] = 3;
      if (classes[offset] != 2 && !read_busy)
        report("timing", $sformatf("offset %0d: store_busy low at the read, but the store is not done", offset));
      repeat (12) @(negedge clk);
    end

    seen_collision = 0;
    seen_old = 0;
    seen_new = 0;
    step_back = 0;
    for (int offset = 0; offset < 12; offset++) begin
      if (classes[offset] == 3)
        report("timing", $sformatf("bank %0d offset %0d: read neither the old nor the new word", target, offset));
      if (offset > 0 && classes[offset] < classes[offset - 1]) step_back++;
      seen_old += classes[offset] == 0;
      seen_collision += classes[offset] == 1;
      seen_new += classes[offset] == 2;
    end
    $display("store timing, bank %0d: %0d reads of the old word, %0d collisions, then the new word",
             target, seen_old, seen_collision);
    collisions += seen_collision;
    expect_value("timing", $sformatf("bank %0d: old word read before the store", target), seen_old > 0, 1);
    expect_value("timing", $sformatf("bank %0d: new word read after the store", target), seen_new > 0, 1);
    expect_value("collision", $sformatf("bank %0d: collisions", target), seen_collision, 1);
    expect_value("timing", $sformatf("bank %0d: reads in order old, collision, new", target), step_back, 0);
  endtask

  initial begin
    void'($value$plusargs("break=%s", break_group));
    void'($value$plusargs("stride=%d", stride));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // The first set is stored at shift 0 while bank 1 is still unwritten,
    // so it must reach bank 0 whole. In a four-state simulator the unwritten
    // bank reads unknown.
`ifndef VERILATOR
    for (int k = 0; k < 8; k++) begin
      host_read(1, k % 3, 101 * k);
      expect_value("passthrough", "unwritten bank 1 reads unknown", $isunknown(read_word), 1);
    end
`endif
    write_run(0, 0, 1'b0);
    read_bank("passthrough", 0);

    // averaged runs, the first with bins and a valid set in bank 0
    coef_valid <= 1'b1;
    send_bins = 1'b1;
    fork
      send_symbols();
      begin
        write_run(1, 3, 1'b0);
        send_bins = 1'b0;
      end
    join
    read_bank("average", 1);
    read_bank("average", 0);
    write_run(0, 7, 1'b1);
    read_bank("average", 0);
    write_run(1, 1, 1'b1);
    read_bank("average", 1);

    store_timing(1, 2);
    store_timing(0, 5);

    expect_value("average", "tones with unknown words", unknown_tones, 0);
    expect_value("average", "tones sent during the store run", tones >= POINTS, 1);
    $display("canceller_avg_tb: %0d checks, %0d tones, %0d collisions, %0d errors", checks, tones, collisions, errors);
    if (errors != 0) $fatal(1, "canceller_avg_tb FAILED");
    $display("canceller_avg_tb PASSED");
    $finish;
  end

endmodule
