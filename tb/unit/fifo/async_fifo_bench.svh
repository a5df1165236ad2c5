  // CLOCKS
  int wr_period = 6667;   // ps
  int rd_period = 20000;
  int rd_start  = 1234;   // ps, first read edge
  int rd_drift  = 200;    // ps, peak of the read clock's period sweep
  int seed      = 1;

  logic   wr_clk = 1'b0;
  logic   rd_clk = 1'b0;
  logic   clocks_on = 1'b0;
  bit     wr_stop = 1'b0;   // hold the clock low before its next rising edge
  bit     rd_stop = 1'b0;
  longint wr_rise = -1;   // ps, last rising edge
  longint rd_rise = -1;

  // The edge time is taken before the clock moves, so that whatever the edge
  // changes sees its own edge. A stopped clock rises again at the moment
  // it is let go, which sets the restart phase.
  initial begin
    wait (clocks_on);
    forever begin
      #(wr_period / 2);
      if (wr_stop) wait (!wr_stop);
      wr_rise = $time;
      wr_clk = 1'b1;
      #(wr_period - wr_period / 2) wr_clk = 1'b0;
    end
  end

  // The read period walks up and down by one ps a cycle, so the phase between
  // the clocks sweeps through every offset many times in a run.
  initial begin
    int offset, step, period;
    offset = 0;
    step = 1;
    wait (clocks_on);
    #(rd_start);
    forever begin
      period = rd_period + offset;
      #(period / 2);
      if (rd_stop) wait (!rd_stop);
      rd_rise = $time;
      rd_clk = 1'b1;
      #(period - period / 2) rd_clk = 1'b0;
      if (offset >= rd_drift) step = -1;
      if (offset <= -rd_drift) step = 1;
      offset += step;
    end
  end

  // DUT
  logic              wr_rst_n = 1'b0;
  logic              rd_rst_n = 1'b0;
  logic              wr_en;
  logic [WIDTH-1:0]  wr_data = '0;
  logic              wr_full;
  logic              wr_ready;
  logic              rd_pop;
  logic              rd_valid;
  logic [WIDTH-1:0]  rd_data;
  logic [ADDR_W:0]   rd_level;
  logic              rd_ready;

  logic write_want = 1'b0;
  logic pop_want = 1'b0;
  bit   blind_pop = 1'b0;   // rd_pop from pop_want alone

  // Under +blind_pop the reader asks without looking at rd_valid, as the
  // link_tx output FIFOs do, so pops also arrive while the FIFO is empty,
  // settling or in reset.
  initial blind_pop = $test$plusargs("blind_pop");

  assign wr_en  = write_want && wr_ready;
  assign rd_pop = blind_pop ? pop_want : pop_want && rd_valid && rd_ready;

  // SCOREBOARD QUEUE
  logic [WIDTH-1:0] expected [$];

  // Position of a word behind the head of the queue, 0 if it is not there.
  // A head that turns up further back means the words before it were lost.
  function automatic int queue_position(input logic [WIDTH-1:0] word);
    for (int i = 1; i < expected.size(); i++)
      if (expected[i] === word) return i;
    return 0;
  endfunction

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUT_REG(OUT_REG)) dut (
    .wr_clk, .wr_rst_n, .wr_en, .wr_data, .wr_full, .wr_ready,
    .rd_clk, .rd_rst_n, .rd_pop, .rd_valid, .rd_data, .rd_level, .rd_ready
  );

  // POPS WITHOUT RD_VALID
  // Between two read clocks with rd_ready high, rd_level can fall only by the
  // word taken, so a larger fall shows a pop taken while rd_valid was low even
  // when no later word comes out to show the gap.
  longint pops_empty = 0;
  longint pops_settling = 0;
  longint pops_in_reset = 0;
  bit     word_taken = 1'b0;   // on the last read edge
  bit     ready_before = 1'b0;
  int     level_before = 0;

  always @(posedge rd_clk) begin
    if (rd_pop && !rd_valid) begin
      if (!rd_ready)
        pops_in_reset++;
      else if (OUT_REG && word_taken)
        pops_settling++;
      else
        pops_empty++;
    end

    if (rd_ready && ready_before) begin
      if (int'(rd_level) > DEPTH)
        lost_word($sformatf("rd_level went from %0d to %0d, above DEPTH %0d", level_before, rd_level, DEPTH));
      else if (int'(rd_level) + int'(word_taken) < level_before)
        lost_word($sformatf("rd_level fell from %0d to %0d with %0d words taken", level_before, rd_level,
                            word_taken));
    end

    word_taken   = rd_valid && rd_pop;
    ready_before = rd_ready;
    level_before = int'(rd_level);
  end
