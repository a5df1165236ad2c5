// Unit testbench of async_fifo: fill to full, drain, random traffic and resets of each side.
`timescale 1ps / 1ps

module async_fifo_tb #(
  parameter int WIDTH   = 36,
  parameter int DEPTH   = 512,
  parameter bit OUT_REG = 1'b0
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int MAX_ERRORS = 10;

  typedef enum logic [1:0] {IDLE, FILL, DRAIN, RANDOM} mode_t;

  `include "async_fifo_bench.svh"

  // ERRORS
  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("async_fifo_tb: ERROR at %0t ps: %s", $time, text);
  endtask

  task automatic lost_word(input string text);
    error({"word lost, ", text});
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] bits;
    for (int i = 0; i < WIDTH; i += 32) bits[i +: 32] = $urandom;
    return bits[WIDTH-1:0];
  endfunction

  // SCOREBOARD STATE
  mode_t mode = IDLE;
  longint accepted_total = 0;
  longint popped_total = 0;
  longint lost_total = 0;
  longint flushed_total = 0;
  int fill_accepted = 0;
  bit fill_full_seen = 1'b0;
  bit flushed = 1'b1;
  bit fill_gaps = 1'b0;
  longint last_pop = 0;   // ps
  longint full_fall_limit;
  int write_percent = 50;
  int pop_percent = 50;
  longint full_clocks = 0;
  longint empty_clocks = 0;
  int wr_reset_edges = 0;
  int rd_reset_edges = 0;

  // WRITE SIDE
  always @(posedge wr_clk) begin
    wr_reset_edges = wr_rst_n ? 0 : wr_reset_edges + 1;
    if (wr_reset_edges >= 2 && wr_ready)
      error("wr_ready high while wr_rst_n is asserted");

    // a reset of either side has reached both sides
    if (!wr_ready && !rd_ready && !flushed) begin
      flushed_total += expected.size();
      expected.delete();
      fill_accepted = 0;
      fill_full_seen = 1'b0;
      flushed = 1'b1;
    end

    if (wr_ready) begin
      if (!wr_full && expected.size() >= DEPTH)
        error($sformatf("wr_full low with %0d words held (DEPTH %0d)", expected.size(), DEPTH));

      if (mode == FILL && wr_full && !fill_full_seen) begin
        fill_full_seen = 1'b1;
        if (fill_accepted != DEPTH)
          error($sformatf("wr_full rose after %0d accepted writes, expected exactly %0d",
                          fill_accepted, DEPTH));
      end

      // Full may stay high for a while after a pop, until the read pointer has
      // crossed, but never longer than full_fall_limit.
      if (wr_full && expected.size() < DEPTH && $time - last_pop > full_fall_limit)
        error($sformatf("wr_full high with %0d words held, %0d ps after the last pop (DEPTH %0d)",
                        expected.size(), $time - last_pop, DEPTH));

      if (mode == RANDOM && wr_full) full_clocks++;

      if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
        accepted_total++;
        if (mode == FILL) begin
          fill_accepted++;
          if (fill_accepted > DEPTH)
            error($sformatf("write %0d taken with the read side stalled (DEPTH %0d)",
                            fill_accepted, DEPTH));
        end
        if (expected.size() > DEPTH)
          error($sformatf("%0d words held after a write (DEPTH %0d)", expected.size(), DEPTH));
      end
    end

    // next write
    case (mode)
      FILL:    write_want <= fill_gaps ? 1'($urandom_range(1)) : 1'b1;
      RANDOM:  write_want <= $urandom_range(99) < write_percent;
      default: write_want <= 1'b0;
    endcase
    wr_data <= (mode == RANDOM) ? random_word() : WIDTH'(accepted_total);
  end

  // READ SIDE
  // A word leaves only on a clock with rd_valid and rd_pop both high.
  always @(posedge rd_clk) begin
    int lost;
    rd_reset_edges = rd_rst_n ? 0 : rd_reset_edges + 1;
    if (rd_reset_edges >= 2 && rd_ready)
      error("rd_ready high while rd_rst_n is asserted");
    if (rd_valid && !rd_ready)
      error("rd_valid high while rd_ready is low");

    if (rd_ready && mode == RANDOM && !rd_valid) empty_clocks++;

    if (rd_valid) begin
      lost = 0;
      if (expected.size() == 0)
        error($sformatf("rd_valid with no word written, rd_data %h", rd_data));
      else if (rd_data !== expected[0])
        lost = queue_position(rd_data);

      // step over lost words, so each loss is reported once
      if (lost > 0) begin
        error($sformatf("rd_data %h is word %0d, words lost before it: %0d", rd_data,
                        popped_total + lost_total + lost, lost));
        lost_total += lost;
        repeat (lost) void'(expected.pop_front());
      end else if (expected.size() > 0 && rd_data !== expected[0])
        error($sformatf("rd_data %h, expected %h (word %0d)", rd_data, expected[0], popped_total));

      if (rd_pop) begin
        if (expected.size() > 0) void'(expected.pop_front());
        popped_total++;
        last_pop = $time;
      end
    end

    case (mode)
      DRAIN:   pop_want <= 1'b1;
      RANDOM:  pop_want <= $urandom_range(99) < pop_percent;
      default: pop_want <= 1'b0;
    endcase
  end

  // TEST STEPS
  task automatic wait_both_ready(input string step);
    int clocks = 0;
    while (!(wr_ready && rd_ready)) begin
      @(posedge rd_clk);
      if (++clocks > 64) begin
        error($sformatf("%s: both sides not ready after 64 read clocks", step));
        return;
      end
    end
  endtask

  task automatic fill();
    int clocks = 0;
    if (mode != FILL) begin
      fill_accepted = 0;
      fill_full_seen = 1'b0;
      mode = FILL;
    end
    while (!fill_full_seen) begin
      @(posedge wr_clk);
      if (++clocks > 4 * DEPTH + 64) begin
        error($sformatf("wr_full never rose, %0d writes accepted", fill_accepted));
        break;
      end
    end

    // hold the write enable on well past full
    repeat (64) @(posedge wr_clk);
    repeat (16) @(posedge rd_clk);
    repeat (16) @(posedge wr_clk);
    if (!wr_full) error("wr_full fell with the read side stalled");
    if (fill_accepted != DEPTH)
      error($sformatf("fill took %0d writes, expected exactly %0d", fill_accepted, DEPTH));
  endtask

  task automatic drain(input string step);
    int clocks = 0;
    mode = DRAIN;
    while (expected.size() > 0) begin
      @(posedge rd_clk);
      if (++clocks > 8 * DEPTH + 64) begin
        error($sformatf("%s: %0d words never read", step, expected.size()));
        break;
      end
    end

    // no word may follow the last one
    repeat (16) @(posedge rd_clk);
    repeat (16) @(posedge wr_clk);
    if (rd_valid) error($sformatf("%s: rd_valid after every word was read", step));
    if (wr_full) error($sformatf("%s: wr_full high with the FIFO empty", step));
    mode = IDLE;
  endtask

  task automatic random_traffic(input longint words);
    longint target = popped_total + words;
    longint clocks = 0;
    int segment = (8 * DEPTH > 256) ? 8 * DEPTH : 256;   // write clocks per choice of rates
    mode = RANDOM;
    while (popped_total < target) begin
      @(posedge wr_clk);
      clocks++;
      // every fourth segment runs to full and every other one to empty
      if (clocks % segment == 0) begin
        case ((clocks / segment) % 4)
          0: begin write_percent = 95; pop_percent = 5;  end
          2: begin write_percent = 5;  pop_percent = 95; end
          default: begin
            write_percent = 5 + 30 * $urandom_range(3);
            pop_percent = 5 + 30 * $urandom_range(3);
          end
        endcase
      end
      if (clocks > 400 * words + 10000) begin
        error($sformatf("random traffic: only %0d of %0d words read", words - (target - popped_total), words));
        break;
      end
    end
    drain("random traffic");
  endtask

  task automatic reset_side(input bit write_side);
    int clocks = 0;
    flushed = 1'b0;
    if (write_side) begin
      @(posedge wr_clk);
      wr_rst_n <= 1'b0;
    end else begin
      @(posedge rd_clk);
      rd_rst_n <= 1'b0;
    end
    while (!flushed) begin
      @(posedge wr_clk);
      @(posedge rd_clk);
      if (++clocks > 32) begin
        error($sformatf("%s reset did not clear both sides", write_side ? "write" : "read"));
        break;
      end
    end

    // release into a fill, so the first write comes in the first ready clock
    mode = FILL;
    repeat (12) @(posedge wr_clk);
    repeat (12) @(posedge rd_clk);
    if (write_side) begin
      @(posedge wr_clk);
      wr_rst_n <= 1'b1;
    end else begin
      @(posedge rd_clk);
      rd_rst_n <= 1'b1;
    end
    wait_both_ready(write_side ? "write reset" : "read reset");
  endtask

  // SEQUENCE
  longint random_words;
  int fills = 0;

  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("rd_drift=%d", rd_drift));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_words = (64 * DEPTH > 4096) ? 64 * DEPTH : 4096;
    full_fall_limit = 3 * rd_period + 6 * wr_period + 2 * rd_drift;
    clocks_on = 1'b1;

    // power-up reset, released into a fill
    repeat (4) @(posedge rd_clk);
    repeat (4) @(posedge wr_clk);
    mode = FILL;
    @(posedge wr_clk) wr_rst_n <= 1'b1;
    @(posedge rd_clk) rd_rst_n <= 1'b1;
    wait_both_ready("power-up reset");

    fill(); fills++;
    drain("fill");

    // writes with gaps, so full is also formed on clocks without a write
    fill_gaps = 1'b1;
    fill(); fills++;
    fill_gaps = 1'b0;
    drain("fill with gaps");
    random_traffic(random_words);

    // each side alone, in mid traffic
    for (int side = 0; side < 2; side++) begin
      mode = RANDOM;
      repeat (DEPTH + 100) @(posedge wr_clk);
      reset_side(side == 0);
      fill(); fills++;
      drain("fill after reset");
      random_traffic(random_words / 4);
    end

    if (full_clocks == 0) error("random traffic never filled the FIFO");
    if (empty_clocks == 0) error("random traffic never emptied the FIFO");
    if (accepted_total != popped_total + lost_total + flushed_total)
      error($sformatf("%0d words accepted, %0d read, %0d lost and %0d cleared by resets",
                      accepted_total, popped_total, lost_total, flushed_total));

    // a blind run that never popped an empty or settling head proved nothing
    if (blind_pop && pops_empty == 0) error("no pop was asked while the FIFO was empty");
    if (blind_pop && OUT_REG && pops_settling == 0) error("no pop was asked while the head settled");

    $display("async_fifo_tb: WIDTH %0d DEPTH %0d OUT_REG %0d, wr %0d ps, rd %0d +- %0d ps, seed %0d%s",
             WIDTH, DEPTH, OUT_REG, wr_period, rd_period, rd_drift, seed, blind_pop ? ", blind pops" : "");
    $display("async_fifo_tb: %0d fills of %0d words, %0d words written, %0d read, %0d cleared by 2 resets",
             fills, DEPTH, accepted_total, popped_total, flushed_total);
    $display("async_fifo_tb: %0d pointer wraps, %0d write clocks full, %0d read clocks empty",
             accepted_total / (2 * DEPTH), full_clocks, empty_clocks);
    if (blind_pop)
      $display("async_fifo_tb: pops with rd_valid low, %0d empty, %0d settling, %0d in reset",
               pops_empty, pops_settling, pops_in_reset);
    if (errors == 0) begin
      $display("async_fifo_tb: pass");
      $finish;
    end else begin
      $display("async_fifo_tb: FAIL, %0d errors", errors);
      $fatal(1, "async_fifo_tb failed");
    end
  end

  // stop early once the log has enough
  always @(posedge wr_clk) begin
    if (errors > MAX_ERRORS) begin
      $display("async_fifo_tb: FAIL, more than %0d errors", MAX_ERRORS);
      $fatal(1, "async_fifo_tb failed");
    end
  end

endmodule
