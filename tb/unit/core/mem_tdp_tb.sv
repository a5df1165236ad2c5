// True dual-port RAM wrapper in a four-state simulator, with and without its output register.
module mem_tdp_tb;

  localparam int WIDTH = 18;
  localparam int DEPTH = 16;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // Instance 0 has no output register, instance 1 has one.
  logic             a_en [2], a_we [2], b_en [2], b_we [2];
  logic [3:0]       a_addr [2], b_addr [2];
  logic [WIDTH-1:0] a_wdata [2], b_wdata [2], a_rdata [2], b_rdata [2];

  for (genvar r = 0; r < 2; r++) begin : g_ram
    mem_tdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUT_REG(1'(r))) dut (
      .clk,
      .a_en (a_en[r]), .a_we (a_we[r]), .a_addr (a_addr[r]), .a_wdata (a_wdata[r]), .a_rdata (a_rdata[r]),
      .b_en (b_en[r]), .b_we (b_we[r]), .b_addr (b_addr[r]), .b_wdata (b_wdata[r]), .b_rdata (b_rdata[r])
    );
  end

  string break_group = "";
  int    errors = 0;
  int    checks = 0;

  task automatic expect_word(string group, string what, logic [WIDTH-1:0] got, logic [WIDTH-1:0] want);
    logic [WIDTH-1:0] wanted;
    wanted = want;
    if (group == break_group)
      wanted = $isunknown(want) ? '0 : want ^ 1;
    checks++;
    if (got !== wanted) begin
      errors++;
      $display("ERROR [%s] %s: got %h, want %h", group, what, got, wanted);
    end
  endtask

  // One clock of access on both ports of both instances, then both ports
  // idle. Returns on the falling edge after the access edge.
  task automatic access(bit a_enable, bit a_write, int a_address, int a_data,
                        bit b_enable, bit b_write, int b_address, int b_data);
    for (int r = 0; r < 2; r++) begin
      a_en[r]    <= a_enable;
      a_we[r]    <= a_write;
      a_addr[r]  <= 4'(a_address);
      a_wdata[r] <= WIDTH'(a_data);
      b_en[r]    <= b_enable;
      b_we[r]    <= b_write;
      b_addr[r]  <= 4'(b_address);
      b_wdata[r] <= WIDTH'(b_data);
    end
    @(negedge clk);
    for (int r = 0; r < 2; r++) begin
      a_en[r] <= 1'b0;
      a_we[r] <= 1'b0;
      b_en[r] <= 1'b0;
      b_we[r] <= 1'b0;
    end
  endtask

  // Read words of the access just made, checked at each instance's latency.
  // One clock earlier an instance must still show the word before.
  task automatic expect_reads(string group, string what, bit check_a, logic [WIDTH-1:0] want_a,
                              bit check_b, logic [WIDTH-1:0] want_b);
    logic [WIDTH-1:0] early_a, early_b;
    early_a = a_rdata[1];
    early_b = b_rdata[1];
    for (int r = 0; r < 2; r++) begin
      if (r == 1) begin
        if (check_a && early_a === want_a)
          expect_word(group, {what, ", port A early with the output register"}, early_a, ~want_a);
        if (check_b && early_b === want_b)
          expect_word(group, {what, ", port B early with the output register"}, early_b, ~want_b);
        @(negedge clk);
      end
      if (check_a)
        expect_word(group, $sformatf("%s, port A, output register %0d", what, r), a_rdata[r], want_a);
      if (check_b)
        expect_word(group, $sformatf("%s, port B, output register %0d", what, r), b_rdata[r], want_b);
    end
    @(negedge clk);
  endtask

  function automatic int word_of(int address, int round);
    return (address * 7919 + round * 131) % (1 << WIDTH);
  endfunction

  initial begin
    void'($value$plusargs("break=%s", break_group));
    for (int r = 0; r < 2; r++) begin
      a_en[r] = 1'b0; a_we[r] = 1'b0; b_en[r] = 1'b0; b_we[r] = 1'b0;
      a_addr[r] = '0; b_addr[r] = '0; a_wdata[r] = '0; b_wdata[r] = '0;
    end
    repeat (2) @(negedge clk);

    // WRITES ON EITHER PORT, READS ON BOTH
    for (int k = 0; k < DEPTH; k++)
      access(1, 1, k, word_of(k, 1), 0, 0, 0, 0);
    for (int k = 1; k < DEPTH; k += 2)
      access(0, 0, 0, 0, 1, 1, k, word_of(k, 2));
    for (int k = 0; k < DEPTH; k++) begin
      access(1, 0, k, 0, 1, 0, DEPTH - 1 - k, 0);
      expect_reads("data", $sformatf("read %0d and %0d", k, DEPTH - 1 - k),
                   1, WIDTH'(word_of(k, 1 + k % 2)), 1, WIDTH'(word_of(DEPTH - 1 - k, 1 + (DEPTH - 1 - k) % 2)));
    end

    // both ports write, at different addresses
    access(1, 1, 2, word_of(2, 3), 1, 1, 12, word_of(12, 3));
    access(1, 0, 12, 0, 1, 0, 2, 0);
    expect_reads("data", "writes on both ports", 1, WIDTH'(word_of(12, 3)), 1, WIDTH'(word_of(2, 3)));

    // a read beside a write of the other port, and both ports reading one word
    access(1, 0, 3, 0, 1, 1, 4, word_of(4, 4));
    expect_reads("data", "A reads 3 while B writes 4", 1, WIDTH'(word_of(3, 2)), 0, '0);
    access(1, 0, 6, 0, 1, 0, 6, 0);
    expect_reads("data", "both ports read 6", 1, WIDTH'(word_of(6, 1)), 1, WIDTH'(word_of(6, 1)));

    // a write strobe without its enable is no write and no collision
    access(1, 0, 8, 0, 0, 1, 8, word_of(8, 5));
    expect_reads("data", "A reads 8 while B has we without en", 1, WIDTH'(word_of(8, 1)), 0, '0);

    // COLLISIONS
    // The read of one port where the other port writes gives X, and the
    // write itself takes place.
    access(1, 0, 5, 0, 1, 1, 5, word_of(5, 6));
    expect_reads("collision", "A reads 5 while B writes it", 1, 'x, 0, '0);
    access(1, 0, 5, 0, 0, 0, 0, 0);
    expect_reads("data", "5 after the collision", 1, WIDTH'(word_of(5, 6)), 0, '0);

    access(1, 1, 9, word_of(9, 7), 1, 0, 9, 0);
    expect_reads("collision", "B reads 9 while A writes it", 0, '0, 1, 'x);
    access(0, 0, 0, 0, 1, 0, 9, 0);
    expect_reads("data", "9 after the collision", 0, '0, 1, WIDTH'(word_of(9, 7)));

    $display("mem_tdp_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "mem_tdp_tb FAILED");
    $display("mem_tdp_tb PASSED");
    $finish;
  end

endmodule
