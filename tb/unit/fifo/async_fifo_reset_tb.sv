// Resets of either side of async_fifo at random phases of both clocks, in mid-traffic.
`timescale 1ps / 1ps

module async_fifo_reset_tb #(
  parameter int WIDTH   = 36,
  parameter int DEPTH   = 512,
  parameter bit OUT_REG = 1'b0
);

  localparam int ADDR_W     = $clog2(DEPTH);
  localparam int SERIAL_W   = WIDTH < 24 ? WIDTH : 24;
  localparam int SHOW       = 5;     // errors printed of each check

  // The other side's reset must have cleared this side's ready flag before
  // the fifth of this side's edges that sample it. That allows the three
  // flops of reset_sync and one edge more for a reset that falls on the edge
  // itself. The specification gives no latency for this crossing.
  localparam int OTHER_EDGES = 5;
  localparam int OWN_EDGES   = 2;

  `include "async_fifo_bench.svh"

  int events = 200;   // reset events of the run

  // ERRORS
  typedef enum int {EDGE, INTEGRITY, READY, PROGRESS} check_t;
  localparam int CHECKS = 4;
  localparam string CHECK_NAME [CHECKS] = '{"edge", "integrity", "ready", "progress"};

  int errors [CHECKS] = '{default: 0};

  function automatic void error(input check_t check, input string text);
    errors[check]++;
    if (errors[check] <= SHOW)
      $display("async_fifo_reset_tb: ERROR %s at %0d ps: %s", CHECK_NAME[check], $time, text);
  endfunction

  function automatic void lost_word(input string text);
    error(INTEGRITY, {"word lost, ", text, ", ", resets_now()});
  endfunction

  // RESET STATE
  longint wr_reset_fell = -1;   // ps, last assertion of each reset
  longint rd_reset_fell = -1;

  always @(negedge wr_rst_n) wr_reset_fell = $time;
  always @(negedge rd_rst_n) rd_reset_fell = $time;

  function automatic string resets_now();
    return $sformatf("wr_rst_n %s, rd_rst_n %s",
                     wr_rst_n ? "high" : $sformatf("low since %0d ps", wr_reset_fell),
                     rd_rst_n ? "high" : $sformatf("low since %0d ps", rd_reset_fell));
  endfunction

  // OUTPUT EDGES
  // An output may change at a rising edge of its own clock, or at once when
  // its own side's reset asserts, and at no other time.
  bit watching = 1'b0;
  longint edge_changes = 0;

  function automatic void output_moved(input string name, input bit read_side);
    longint rise, fell;
    rise = read_side ? rd_rise : wr_rise;
    fell = read_side ? rd_reset_fell : wr_reset_fell;
    if (!watching)
      return;
    edge_changes++;
    if ($time != rise && $time != fell)
      error(EDGE, $sformatf("%s changed %0d ps after the last %s edge, %s", name, $time - rise,
                            read_side ? "rd_clk" : "wr_clk", resets_now()));
  endfunction

  always @(rd_valid) output_moved("rd_valid", 1'b1);
  always @(rd_data)  output_moved("rd_data", 1'b1);
  always @(rd_level) output_moved("rd_level", 1'b1);
  always @(rd_ready) output_moved("rd_ready", 1'b1);
  always @(wr_full)  output_moved("wr_full", 1'b0);
  always @(wr_ready) output_moved("wr_ready", 1'b0);

  // SCOREBOARD
  // Data words carry a serial number in their low bits. Words still held
  // when both sides show not ready are gone, and none of them may come out.
  longint serial = 0;
  longint written = 0;
  longint delivered = 0;
  longint lost = 0;
  longint cleared = 0;
  int     clears = 0;
  bit     clear_done = 1'b1;
  longint last_serial = -1;

  function automatic logic [WIDTH-1:0] next_word();
    logic [WIDTH+31:0] bits;
    for (int i = 0; i < WIDTH; i += 32) bits[i +: 32] = $urandom;
    bits[SERIAL_W-1:0] = SERIAL_W'(serial);
    return bits[WIDTH-1:0];
  endfunction

  function automatic void clear_check();
    if (!wr_ready && !rd_ready && !clear_done) begin
      cleared += expected.size();
      expected.delete();
      clears++;
      clear_done = 1'b1;
    end
  endfunction

  // Checked at every edge of one side, which then also looks for the clear.
  function automatic void ready_check(input bit read_side, input logic ready, input int own_edges,
                                      input int other_edges);
    string side, other;
    side  = read_side ? "rd" : "wr";
    other = read_side ? "wr" : "rd";
    if (ready && own_edges >= OWN_EDGES)
      error(READY, $sformatf("%s_ready high %0d %s_clk edges into %s_rst_n", side, own_edges, side, side));
    if (ready && other_edges >= OTHER_EDGES)
      error(READY, $sformatf("%s_ready high %0d %s_clk edges into %s_rst_n", side, other_edges, side, other));
    clear_check();
  endfunction

  // WRITE SIDE
  int     write_percent = 60;
  int     pop_percent = 60;
  int     wr_own_edges = 0;     // consecutive edges with the reset low
  int     wr_other_edges = 0;
  longint full_clocks = 0;

  always @(posedge wr_clk) begin
    wr_own_edges   = wr_rst_n ? 0 : wr_own_edges + 1;
    wr_other_edges = rd_rst_n ? 0 : wr_other_edges + 1;
    ready_check(1'b0, wr_ready, wr_own_edges, wr_other_edges);

    if (wr_ready && wr_full) full_clocks++;
    if (wr_en && !wr_full) begin
      expected.push_back(wr_data);
      written++;
      serial++;
      if (expected.size() > DEPTH)
        error(INTEGRITY, $sformatf("%0d words taken without a read (DEPTH %0d)", expected.size(), DEPTH));
    end

    write_want <= $urandom_range(99) < write_percent;
    wr_data    <= next_word();
  end

  // READ SIDE
  int     rd_own_edges = 0;
  int     rd_other_edges = 0;
  longint empty_clocks = 0;

  always @(posedge rd_clk) begin
    rd_own_edges   = rd_rst_n ? 0 : rd_own_edges + 1;
    rd_other_edges = wr_rst_n ? 0 : rd_other_edges + 1;
    ready_check(1'b1, rd_ready, rd_own_edges, rd_other_edges);

    if (rd_valid && !rd_ready)
      error(READY, $sformatf("rd_valid high while rd_ready is low, %s", resets_now()));

    if (rd_ready && !rd_valid) empty_clocks++;
    if (rd_valid) begin
      longint got;
      int     skipped;
      got = longint'(rd_data[SERIAL_W-1:0]);
      skipped = queue_position(rd_data);
      if (expected.size() == 0)
        error(INTEGRITY, $sformatf("rd_valid with %h, no word is held (%s, last word read %0d)", rd_data,
                                   resets_now(), last_serial));
      else if (rd_data !== expected[0] && skipped > 0) begin
        error(INTEGRITY, $sformatf("rd_data %h is word %0d, words lost after word %0d: %0d, %s", rd_data, got,
                                   last_serial, skipped, resets_now()));
        lost += skipped;
        repeat (skipped) void'(expected.pop_front());
      end else if (rd_data !== expected[0])
        error(INTEGRITY, $sformatf("rd_data %h, expected %h, %s", rd_data, expected[0], resets_now()));

      if (rd_pop) begin
        if (expected.size() > 0 && rd_data === expected[0]) begin
          void'(expected.pop_front());
          delivered++;
          last_serial = got;
        end
      end
    end

    pop_want <= $urandom_range(99) < pop_percent;
  end

  // RESET EVENTS
  int slow_period;
  int wr_alone = 0, rd_alone = 0, both = 0, on_edge = 0, off_edge = 0;

  // Waits a random time, or to a random edge of either clock, so that the
  // reset falls at any phase of both clocks.
  task automatic random_phase();
    case ($urandom_range(7))
      0: @(posedge wr_clk);
      1: @(posedge rd_clk);
      default: #($urandom_range(2 * slow_period));
    endcase
    if ($time == wr_rise || $time == rd_rise)
      on_edge++;
    else
      off_edge++;
  endtask

  // A reset must last four clocks of the slower side (specification, Resets),
  // and every reset of the design lasts 1 us or more.
  task automatic hold();
    #(($urandom_range(4, 20) * slow_period) + $urandom_range(slow_period));
  endtask

  task automatic release_write();
    @(posedge wr_clk);
    wr_rst_n <= 1'b1;
  endtask

  task automatic release_read();
    @(posedge rd_clk);
    rd_rst_n <= 1'b1;
  endtask

  // Both sides ready again after both releases, within the same allowance
  // as the assertion.
  task automatic wait_ready();
    int clocks = 0;
    while (!(wr_ready && rd_ready)) begin
      #(slow_period);
      if (++clocks > 2 * OTHER_EDGES + 4) begin
        error(PROGRESS, $sformatf("wr_ready %b rd_ready %b %0d ns after both resets ended", wr_ready,
                                  rd_ready, clocks * slow_period / 1000));
        return;
      end
    end
  endtask

  task automatic reset_event();
    clear_done = 1'b0;
    random_phase();
    case ($urandom_range(2))
      0: begin
        wr_alone++;
        wr_rst_n = 1'b0;
        hold();
        release_write();
      end
      1: begin
        rd_alone++;
        rd_rst_n = 1'b0;
        hold();
        release_read();
      end
      default: begin
        both++;
        if ($urandom_range(1)) begin
          wr_rst_n = 1'b0;
          if ($urandom_range(2) != 0) random_phase();
          rd_rst_n = 1'b0;
        end else begin
          rd_rst_n = 1'b0;
          if ($urandom_range(2) != 0) random_phase();
          wr_rst_n = 1'b0;
        end
        hold();
        // one side released while the other is held
        if ($urandom_range(1)) begin
          release_write();
          hold();
          release_read();
        end else begin
          release_read();
          hold();
          release_write();
        end
      end
    endcase
    wait_ready();
    if (!clear_done)
      error(PROGRESS, "a reset never showed both sides not ready at once");
  endtask

  // Traffic between resets at a new choice of rates, sometimes towards full
  // or towards empty.
  task automatic traffic();
    int clocks;
    clocks = $urandom_range(4, 4 + DEPTH / 2);
    case ($urandom_range(3))
      0: begin write_percent = 95; pop_percent = 0; clocks += DEPTH; end
      1: begin write_percent = 10; pop_percent = 95; end
      default: begin
        write_percent = 10 + 20 * $urandom_range(4);
        pop_percent = 10 + 20 * $urandom_range(4);
      end
    endcase
    #(clocks * slow_period);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("rd_start=%d", rd_start));
    void'($value$plusargs("rd_drift=%d", rd_drift));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($urandom(seed));
    slow_period = wr_period > rd_period ? wr_period : rd_period;
    clocks_on = 1'b1;

    // power-up reset
    #(4 * slow_period);
    fork
      release_write();
      release_read();
    join
    wait_ready();
    watching = 1'b1;

    for (int i = 0; i < events; i++) begin
      traffic();
      reset_event();
    end
    traffic();

    // every word left is read
    pop_percent = 100;
    write_percent = 0;
    #((2 * DEPTH + 16) * slow_period);
    if (expected.size() != 0)
      error(PROGRESS, $sformatf("%0d words never read", expected.size()));
    if (full_clocks == 0) error(PROGRESS, "the FIFO never filled");
    if (empty_clocks == 0) error(PROGRESS, "the FIFO never emptied");
    if (written != delivered + lost + cleared + expected.size())
      error(INTEGRITY, $sformatf("%0d words written, %0d read, %0d lost, %0d cleared by resets and %0d held",
                                 written, delivered, lost, cleared, expected.size()));

    // a blind run must have asked for a word in every state without one
    if (blind_pop && pops_empty == 0) error(PROGRESS, "no pop was asked while the FIFO was empty");
    if (blind_pop && OUT_REG && pops_settling == 0) error(PROGRESS, "no pop was asked while the head settled");
    if (blind_pop && pops_in_reset == 0) error(PROGRESS, "no pop was asked during a reset");

    $display("async_fifo_reset_tb: WIDTH %0d DEPTH %0d OUT_REG %0d, wr %0d ps, rd %0d +- %0d ps, seed %0d%s",
             WIDTH, DEPTH, OUT_REG, wr_period, rd_period, rd_drift, seed, blind_pop ? ", blind pops" : "");
    $display("async_fifo_reset_tb: %0d resets (%0d write, %0d read, %0d both), %0d on a clock edge, %0d between",
             wr_alone + rd_alone + both, wr_alone, rd_alone, both, on_edge, off_edge);
    $display("async_fifo_reset_tb: %0d words written, %0d read, %0d cleared by %0d resets, %0d output changes",
             written, delivered, cleared, clears, edge_changes);
    if (blind_pop)
      $display("async_fifo_reset_tb: pops with rd_valid low, %0d empty, %0d settling, %0d in reset",
               pops_empty, pops_settling, pops_in_reset);
    for (int c = 0; c < CHECKS; c++)
      $display("async_fifo_reset_tb: %s check, %0d errors", CHECK_NAME[c], errors[c]);
    if (errors.sum() == 0) begin
      $display("async_fifo_reset_tb: pass");
      $finish;
    end else begin
      $display("async_fifo_reset_tb: FAIL, %0d errors", errors.sum());
      $fatal(1, "async_fifo_reset_tb failed");
    end
  end

endmodule
