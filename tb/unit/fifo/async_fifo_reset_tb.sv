// Resets of either side of async_fifo at random phases of both clocks, in mid-traffic, or with a clock stopped.
`timescale 1ps / 1ps

module async_fifo_reset_tb #(
  parameter int WIDTH   = 36,
  parameter int DEPTH   = 512,
  parameter bit OUT_REG = 1'b0
);

  localparam int ADDR_W     = $clog2(DEPTH);
  localparam int SERIAL_W   = WIDTH < 24 ? WIDTH : 24;
  localparam int SHOW       = 5;     // errors printed of each check

  // While the other side's reset is asserted, this side's ready flag must be
  // low from the fifth of its edges. NOTICE_EDGES is the tighter rule for the
  // clocks right after the assertion, which may deliver or take a word.
  localparam int OTHER_EDGES   = 5;
  localparam int OWN_EDGES     = 2;
  localparam int NOTICE_EDGES  = 3;   // not ready within three clocks (Resets)
  localparam int CLEAR_EDGES   = 3;   // two level flops and the clearing edge
  localparam int ACK_EDGES     = 3;   // acknowledge flops of the reset side
  localparam int READ_FIRST    = 5;   // first read edge after a read release
  localparam int WRITE_FIRST   = 3;   // first write edge after a write release, read side up
  localparam int RESTART_EDGES = 2;   // read edges after a restart that may still read
  localparam int WRITE_HOLD    = 4;   // shortest write reset, in read clocks
  localparam int UP_EDGES      = 4;   // write edges from a read side seen up to wr_ready

  `include "async_fifo_bench.svh"

  int events = 200;   // reset events of the run

  // ERRORS
  typedef enum int {EDGE, INTEGRITY, READY, PROGRESS, STALE, ORDER, WAITING, LOCKUP, EARLY, REPEAT} check_t;
  localparam int CHECKS = 10;
  localparam string CHECK_NAME [CHECKS] = '{"edge", "integrity", "ready", "progress", "stale", "order",
                                            "waiting", "lockup", "early", "repeat"};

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
  longint wr_reset_prev = -1;   // ps, the assertion before
  longint rd_reset_prev = -1;
  longint wr_edges = 0;
  longint rd_edges = 0;
  longint wr_edges_at_rd_reset = 0;
  longint rd_edges_at_wr_reset = 0;

  always @(negedge wr_rst_n) begin
    wr_reset_prev = wr_reset_fell;
    wr_reset_fell = $time;
    rd_edges_at_wr_reset = rd_edges;
  end

  always @(negedge rd_rst_n) begin
    rd_reset_prev = rd_reset_fell;
    rd_reset_fell = $time;
    wr_edges_at_rd_reset = wr_edges;
  end

  string last_event = "power-up";
  bit    after_stop = 1'b0;     // the last event stopped a clock
  int    stale_after_stop = 0;
  string first_stale_after_stop = "";

  function automatic string resets_now();
    return $sformatf("wr_rst_n %s, rd_rst_n %s%s%s",
                     wr_rst_n ? "high" : $sformatf("low since %0d ps", wr_reset_fell),
                     rd_rst_n ? "high" : $sformatf("low since %0d ps", rd_reset_fell),
                     wr_stop ? $sformatf(", wr_clk stopped after %0d ps", wr_rise) : "",
                     rd_stop ? $sformatf(", rd_clk stopped after %0d ps", rd_rise) : "");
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
  // Data words carry a serial number in their low bits. The words held when
  // the write reset asserts move to old_words, from whose head the read side
  // may still take words until it sees the reset. The words held at a read
  // reset are gone once the write side shows not ready.
  longint serial = 0;
  longint written = 0;
  longint delivered = 0;
  longint lost = 0;
  longint cleared = 0;
  int     clears = 0;
  bit     both_down = 1'b1;     // both sides seen not ready since the event began
  longint last_serial = -1;

  logic [WIDTH-1:0] old_words [$];
  bit               read_clear_due = 1'b0;
  longint           old_read = 0;       // old words read in the three clocks after a write reset
  longint           restart_old = 0;    // of those, read in the two clocks after a restart

  always @(negedge wr_rst_n) begin
    drop_repeats();
    cleared += old_words.size();
    old_words = expected;
    if (expected.size() > 0) clears++;
    expected.delete();
  end

  always @(negedge rd_rst_n) begin
    cleared += old_words.size();
    old_words.delete();
    read_clear_due = 1'b1;
  end

  function automatic void read_clear();
    drop_repeats();
    cleared += expected.size();
    if (expected.size() > 0) clears++;
    expected.delete();
    read_clear_due = 1'b0;
  endfunction

  function automatic logic [WIDTH-1:0] next_word();
    logic [WIDTH+31:0] bits;
    for (int i = 0; i < WIDTH; i += 32) bits[i +: 32] = $urandom;
    bits[SERIAL_W-1:0] = SERIAL_W'(serial);
    return bits[WIDTH-1:0];
  endfunction

  function automatic void down_check();
    if (!wr_ready && !rd_ready) both_down = 1'b1;
  endfunction

  // WRITE HISTORY
  // Every word taken is kept with its write time, so that a word read can be
  // placed against the resets asserted since. A word taken within the first
  // clocks of a read reset is marked, as the write side may take it before it
  // sees that reset. So is a word taken after a write release while the read
  // side has not come up again, which must wait behind the cleared read
  // pointer and come out in order.
  logic [WIDTH-1:0] history_word [$];
  longint           history_time [$];
  bit               history_noticed [$];
  bit               history_early [$];
  bit               read_waiting = 1'b0;   // since the write reset, until rd_ready is seen again
  longint           early_taken = 0;
  longint           early_read = 0;
  longint           early_lost = 0;
  longint           newest_read = -1;
  longint           lost_in_resets = 0;
  longint           span = longint'(1) << SERIAL_W;

  always @(negedge wr_rst_n) read_waiting = 1'b1;

  function automatic void record_write(input logic [WIDTH-1:0] word);
    history_word.push_back(word);
    history_time.push_back($time);
    history_noticed.push_back(rd_reset_fell >= 0 && wr_edges - wr_edges_at_rd_reset <= NOTICE_EDGES);
    history_early.push_back(read_waiting);
    if (read_waiting) early_taken++;
  endfunction

  // Serial of a word read, searched after the newest word read and then
  // before it. Within span writes the serial bits make a word unique.
  function automatic longint find_serial(input logic [WIDTH-1:0] word);
    longint size = history_word.size();
    for (longint i = newest_read + 1; i < size && i < newest_read + span; i++)
      if (history_word[i] === word) return i;
    for (longint i = newest_read; i >= 0 && i > size - span; i--)
      if (history_word[i] === word) return i;
    return -1;
  endfunction

  // A word read must have been written after every reset asserted before the
  // read, except a write reset in its first NOTICE_EDGES read clocks.
  function automatic void history_check(input logic [WIDTH-1:0] word);
    longint number, read_reset, write_reset, latest, written;
    number = find_serial(word);
    if (number < 0) begin
      error(STALE, $sformatf("rd_data %h is none of the last %0d words written, %s", word, span,
                             resets_now()));
      return;
    end
    written = history_time[number];

    read_reset  = rd_reset_fell < $time ? rd_reset_fell : rd_reset_prev;
    write_reset = rd_edges - rd_edges_at_wr_reset > NOTICE_EDGES ? wr_reset_fell : wr_reset_prev;
    if (written <= read_reset || written <= write_reset) begin
      string text;
      text = $sformatf("rd_data %h is word %0d, written at %0d ps, before %s fell at %0d ps, %s, last event %s",
                       word, number, written, written <= read_reset ? "rd_rst_n" : "wr_rst_n",
                       written <= read_reset ? read_reset : write_reset, resets_now(), last_event);
      error(STALE, text);
      if (after_stop) begin
        if (stale_after_stop == 0)
          first_stale_after_stop = $sformatf("at %0d ps: %s", $time, text);
        stale_after_stop++;
      end
    end

    if (number == newest_read)
      error(ORDER, $sformatf("word %0d read twice, %s", number, resets_now()));
    else if (number < newest_read)
      error(ORDER, $sformatf("word %0d read after word %0d, %s", number, newest_read, resets_now()));
    else begin
      latest = wr_reset_fell > rd_reset_fell ? wr_reset_fell : rd_reset_fell;
      for (longint i = newest_read + 1; i < number; i++) begin
        if (history_noticed[i] || history_time[i] <= latest)
          lost_in_resets++;
        else if (history_early[i]) begin
          early_lost++;
          error(EARLY, $sformatf("word %0d, taken at %0d ps while the read side waited, lost, %s",
                                 i, history_time[i], $sformatf("word %0d read next, %s", number, last_event)));
        end else
          error(ORDER, $sformatf("word %0d, written at %0d ps, lost with no reset since, word %0d read next",
                                 i, history_time[i], number));
      end
      if (history_early[number]) early_read++;
      newest_read = number;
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
    down_check();
  endfunction

  // STOPPED CLOCKS
  // Under +stop_clock=wr the write clock stops in mid-traffic and the read
  // side is reset alone, and +stop_clock=rd does the same the other way.
  string  stop_clock = "";
  bit     stop_mode = 1'b0, stop_write = 1'b0;
  longint last_write = -1;                      // ps
  int     wr_up_edges = 0, rd_up_edges = 0;     // consecutive edges with ready high
  int     wr_since_release = 0, rd_since_release = 0;

  // A reset that falls and rises between two edges starts the count again.
  always @(negedge wr_rst_n) wr_since_release = 0;
  always @(negedge rd_rst_n) rd_since_release = 0;

  // The read side is up from the first read edge that shows rd_ready until
  // its next reset. The write side must see it UP_EDGES write edges later,
  // which allows one edge more than the two level flops and the release race
  // for the stand-in, whose read side comes up before its write side.
  longint rd_seen_up_at = -1;

  always @(negedge rd_rst_n) rd_seen_up_at = -1;

  // After a stop the read side stays not ready until the stopped clock has
  // run CLEAR_EDGES and the reset side, out of its reset, has passed the
  // acknowledge through ACK_EDGES flops. A stopped read clock runs its first
  // RESTART_EDGES edges before it sees the write reset.
  bit     holding = 1'b0;
  bit     restarted = 1'b0;
  longint wait_start = 0;       // ps
  int     restart_edges = 0;    // edges of the stopped clock since its restart
  int     ack_edges = -1;       // reset side edges since the clear, -1 before

  // Words written since the write reset and taken in the restart window,
  // which must come again in their turn
  logic [WIDTH-1:0] repeat_due [$];
  int               repeat_limit = RESTART_EDGES;   // +repeat_limit=0 plants an overrun
  int               restart_taken = 0;               // of this restart
  longint           restart_new = 0;
  longint           repeated = 0;
  longint           repeat_cleared = 0;

  // Position of a word in the queue of held words, -1 if it is not there
  function automatic int held_position(input logic [WIDTH-1:0] word);
    for (int i = 0; i < expected.size(); i++)
      if (expected[i] === word) return i;
    return -1;
  endfunction

  // A reset that clears the held words also clears their second copies. A
  // word due again that is no longer held has been read or lost without its
  // second copy.
  function automatic void drop_repeats();
    foreach (repeat_due[i])
      if (held_position(repeat_due[i]) < 0)
        error(REPEAT, $sformatf("rd_data %h, taken after a restart, is no longer held at the reset, %s",
                                repeat_due[i], resets_now()));
    repeat_cleared += repeat_due.size();
    repeat_due.delete();
  endfunction

  // Read clock restarted with the write side reset alone, before the read
  // side can have seen that reset.
  function automatic bit restart_window();
    return holding && !stop_write && restarted && restart_edges <= RESTART_EDGES;
  endfunction

  task automatic clock_edge(input bit read_clock);
    if (read_clock) @(posedge rd_clk);
    else @(posedge wr_clk);
  endtask

  function automatic void acknowledge_check(input bit read_side);
    string what;
    int    since;
    if (read_side) begin
      rd_since_release = rd_rst_n ? rd_since_release + 1 : 0;
      rd_up_edges = rd_ready ? rd_up_edges + 1 : 0;
      since = rd_since_release;
    end else begin
      wr_since_release = wr_rst_n ? wr_since_release + 1 : 0;
      wr_up_edges = wr_ready ? wr_up_edges + 1 : 0;
      since = wr_since_release;
    end

    // The count includes the release edge, which a flop of the FIFO may or
    // may not see as released, so one edge more is allowed for the race.
    if (!read_side && !wr_ready && since >= WRITE_FIRST && rd_seen_up_at >= 0 &&
        wr_edges - rd_seen_up_at >= UP_EDGES)
      error(WAITING, $sformatf("wr_ready low %0d wr_clk edges after wr_rst_n was released, read side up, %s",
                               since, resets_now()));
    if (!stop_mode)
      return;

    // The stand-in has no acknowledge, so the read side's wait is checked
    // only in the stopped-clock runs, which use the RTL alone.
    if (read_side && rd_ready && since >= 1 && since < READ_FIRST)
      error(WAITING, $sformatf("rd_ready high %0d rd_clk edges after rd_rst_n was released, %s", since,
                               resets_now()));

    if (holding && restarted && read_side != stop_write && ack_edges < 0) begin
      restart_edges++;
      if (restart_edges >= CLEAR_EDGES) ack_edges = 0;
    end

    // an edge on the assertion itself still comes before it
    if (read_side && holding && $time > wait_start && (stop_write || restart_edges > RESTART_EDGES)) begin
      what = restarted ? $sformatf("%s_clk restarted, %0d edges", stop_clock, restart_edges) :
                         $sformatf("%s_clk stopped", stop_clock);
      if (rd_ready)
        error(WAITING, $sformatf("rd_ready high while the read side waits, %s, %s", what, resets_now()));
      if (rd_valid)
        error(WAITING, $sformatf("rd_valid high while the read side waits, %s, %s", what, resets_now()));
    end

    if (holding && read_side == stop_write && ack_edges >= 0 && since >= 1) begin
      ack_edges++;
      if (ack_edges >= ACK_EDGES) holding = 1'b0;
    end
  endfunction

  // WRITE SIDE
  int     write_percent = 60;
  int     pop_percent = 60;
  int     wr_own_edges = 0;     // consecutive edges with the reset low
  int     wr_other_edges = 0;
  longint full_clocks = 0;

  always @(posedge wr_clk) begin
    wr_edges++;
    wr_own_edges   = wr_rst_n ? 0 : wr_own_edges + 1;
    wr_other_edges = rd_rst_n ? 0 : wr_other_edges + 1;
    ready_check(1'b0, wr_ready, wr_own_edges, wr_other_edges);
    if (wr_ready && rd_reset_fell >= 0 && wr_edges - wr_edges_at_rd_reset == NOTICE_EDGES + 1)
      error(READY, $sformatf("wr_ready high %0d wr_clk edges after rd_rst_n fell, %s", NOTICE_EDGES + 1,
                             resets_now()));
    acknowledge_check(1'b0);
    if (read_clear_due && wr_edges - wr_edges_at_rd_reset > NOTICE_EDGES)
      read_clear();

    // A write on the assertion edge of wr_rst_n is one of the old words.
    if (wr_ready && wr_full) full_clocks++;
    if (wr_en && !wr_full) begin
      if ($time == wr_reset_fell)
        old_words.push_back(wr_data);
      else
        expected.push_back(wr_data);
      record_write(wr_data);
      last_write = $time;
      written++;
      serial++;
      if (expected.size() > DEPTH)
        error(INTEGRITY, $sformatf("%0d words taken without a read (DEPTH %0d)", expected.size(), DEPTH));
      if (read_waiting && expected.size() > DEPTH)
        error(EARLY, $sformatf("word %0d taken while the read side waited, %s %0d, %s", serial - 1,
                               $sformatf("with %0d words held it overwrites word", DEPTH), serial - 1 - DEPTH,
                               last_event));
    end

    write_want <= $urandom_range(99) < write_percent;
    wr_data    <= next_word();
  end

  // READ SIDE
  int     rd_own_edges = 0;
  int     rd_other_edges = 0;
  longint empty_clocks = 0;

  always @(posedge rd_clk) begin
    rd_edges++;
    rd_own_edges   = rd_rst_n ? 0 : rd_own_edges + 1;
    rd_other_edges = wr_rst_n ? 0 : rd_other_edges + 1;
    ready_check(1'b1, rd_ready, rd_own_edges, rd_other_edges);
    if (rd_ready && wr_reset_fell >= 0 && rd_edges - rd_edges_at_wr_reset == NOTICE_EDGES + 1)
      error(READY, $sformatf("rd_ready high %0d rd_clk edges after wr_rst_n fell, %s", NOTICE_EDGES + 1,
                             resets_now()));
    acknowledge_check(1'b1);
    if (old_words.size() > 0 && rd_edges - rd_edges_at_wr_reset > NOTICE_EDGES) begin
      cleared += old_words.size();
      old_words.delete();
    end
    if (rd_ready && rd_rst_n && rd_seen_up_at < 0) rd_seen_up_at = wr_edges;
    if (rd_ready && rd_edges - rd_edges_at_wr_reset > NOTICE_EDGES) read_waiting = 1'b0;

    if (rd_valid && !rd_ready)
      error(READY, $sformatf("rd_valid high while rd_ready is low, %s", resets_now()));

    if (rd_ready && !rd_valid) empty_clocks++;
    if (rd_valid && old_words.size() > 0 && rd_data === old_words[0]) begin
      // Old words can come out in the first three read clocks of a write
      // reset, as Resets allows ready until then. Those in the two clocks
      // after a read clock restart are counted apart.
      if (rd_pop) begin
        history_check(rd_data);
        void'(old_words.pop_front());
        delivered++;
        old_read++;
        if (restart_window()) restart_old++;
        last_serial = longint'(rd_data[SERIAL_W-1:0]);
      end
    end else if (rd_valid && restart_window()) begin
      // Clocks lets the restarted read side hand out "one of the old
      // contents, or one that the write side has written since its reset over
      // that position, which then comes again in its turn". Such a word must
      // still be held, and a restart may hand out at most two of them.
      longint number;
      int     position;
      number = find_serial(rd_data);
      position = held_position(rd_data);
      if (number < 0)
        error(EARLY, $sformatf("rd_data %h, %0d rd_clk edges after the restart, is no word written, %s",
                               rd_data, restart_edges, last_event));
      else if (position < 0)
        error(EARLY, $sformatf("rd_data %h is word %0d, taken at %0d ps, not held, %s", rd_data, number,
                               history_time[number], $sformatf("read %0d rd_clk edges after the restart, %s",
                                                               restart_edges, last_event)));
      else if (rd_pop) begin
        restart_new++;
        restart_taken++;
        repeat_due.push_back(rd_data);
        if (restart_taken > repeat_limit)
          error(REPEAT, $sformatf("word %0d, held at position %0d, is new word %0d of the restart, %s, %s",
                                  number, position, restart_taken,
                                  $sformatf("taken %0d rd_clk edges after it, %0d allowed", restart_edges,
                                            repeat_limit), last_event));
      end
    end else if (rd_valid) begin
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
        history_check(rd_data);
        if (expected.size() > 0 && rd_data === expected[0]) begin
          void'(expected.pop_front());
          delivered++;
          last_serial = got;
          if (repeat_due.size() > 0 && rd_data === repeat_due[0]) begin
            void'(repeat_due.pop_front());
            repeated++;
          end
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

  // A reset or a stop lasts under one clock, a few clocks, or up to 5 us.
  function automatic longint random_span(input int period);
    case ($urandom_range(2))
      0: return longint'($urandom_range(period));
      1: return longint'($urandom_range(2, 20)) * period + $urandom_range(period);
      default: return longint'($urandom_range(200_000, 5_000_000));
    endcase
  endfunction

  // Plain resets last four to twenty clocks of the slower side. With stopped
  // clocks a read reset can be of any length, and a write reset lasts at
  // least WRITE_HOLD read clocks, because the write side takes words again
  // from its first clock and the read side must have cleared by then.
  task automatic hold(input bit write_reset);
    if (!stop_mode)
      #(($urandom_range(4, 20) * slow_period) + $urandom_range(slow_period));
    else if (write_reset)
      #(WRITE_HOLD * (rd_period + rd_drift) + random_span(slow_period));
    else
      #(random_span(slow_period));
  endtask

  task automatic release_write();
    @(posedge wr_clk);
    wr_rst_n <= 1'b1;
  endtask

  task automatic release_read();
    @(posedge rd_clk);
    rd_rst_n <= 1'b1;
  endtask

  // LOCK-UP BOUND
  // Counted from the time both clocks run and both resets are released, with
  // one spare edge at each crossing for the phase. After a read reset the
  // write side sees alive low and clears (3 + 1 write clocks), the
  // acknowledge passes three read flops and sets alive (4 + 1 read clocks),
  // and the write side sees alive through two flops (2 + 1 write clocks).
  // After a write reset the write side is ready on its second clock, and the
  // read side runs the same chain the other way before it is ready. It
  // clears (3 + 1 read clocks), the acknowledge sets the write side's alive
  // (4 + 1 write clocks), and alive crosses back (2 + 1 read clocks). Both
  // sides are then up within 5 clocks of the reset side and 7 of the other
  // side, and with both sides reset the two chains overlap.
  function automatic longint up_limit(input bit read_reset, input bit write_reset);
    longint read_first, write_first;
    read_first  = 5 * (rd_period + rd_drift) + 7 * wr_period;
    write_first = 5 * wr_period + 7 * (rd_period + rd_drift);
    if (read_reset && write_reset)
      return read_first > write_first ? read_first : write_first;
    return read_reset ? read_first : write_first;
  endfunction

  longint longest_up = 0;   // ps
  longint up_bound = 0;

  task automatic wait_up(input longint since, input longint limit);
    while (!(wr_ready && rd_ready)) begin
      @(posedge wr_clk or posedge rd_clk);
      #1;
      if ($time - since > limit) begin
        error(LOCKUP, $sformatf("wr_ready %b rd_ready %b %0d ps after both clocks ran and both resets ended, %s",
                                wr_ready, rd_ready, $time - since, $sformatf("bound %0d ps", limit)));
        return;
      end
    end
    if ($time - since > longest_up) begin
      longest_up = $time - since;
      up_bound = limit;
    end
  endtask

  // Once both sides are up a word must get through again.
  task automatic flow_check();
    longint delivered_before = delivered;
    int     clocks = 0;
    write_percent = 50 + 20 * $urandom_range(2);
    pop_percent = 50 + 20 * $urandom_range(2);
    while (delivered == delivered_before) begin
      @(posedge rd_clk);
      if (++clocks > 64) begin
        error(LOCKUP, $sformatf("no word read in 64 rd_clk after both sides came up, wr_ready %b rd_ready %b",
                                wr_ready, rd_ready));
        return;
      end
    end
  endtask

  // Both sides ready again after both releases, within the same allowance
  // as the assertion.
  task automatic wait_ready(input bit read_reset, input bit write_reset);
    int clocks = 0;
    if (stop_mode) begin
      wait_up($time, up_limit(read_reset, write_reset));
      return;
    end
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
    both_down = 1'b0;
    random_phase();
    last_event = $sformatf("plain reset at %0d ps", $time);
    after_stop = 1'b0;
    case ($urandom_range(2))
      0: begin
        wr_alone++;
        wr_rst_n = 1'b0;
        hold(1'b1);
        release_write();
        wait_ready(1'b0, 1'b1);
      end
      1: begin
        rd_alone++;
        rd_rst_n = 1'b0;
        hold(1'b0);
        release_read();
        wait_ready(1'b1, 1'b0);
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
        hold(1'b1);
        // one side released while the other is held
        if ($urandom_range(1)) begin
          release_write();
          hold(1'b0);
          release_read();
        end else begin
          release_read();
          hold(1'b0);
          release_write();
        end
        wait_ready(1'b1, 1'b1);
      end
    endcase
    if (!both_down)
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

  // STOPPED CLOCK EVENT
  int     stops = 0, stops_held = 0, stops_in_flight = 0, most_held = 0;
  int     restarts_in_reset = 0, restarts_after = 0;
  int     stops_written = 0;    // write releases in a read clock stop, then writes
  longint shortest_reset = -1, longest_reset = 0, shortest_stop = -1, longest_stop = 0;

  task automatic stopped_event();
    int     reset_period, stopped_period, target, clocks, held, up;
    longint stopped, asserted, released, restart_at, restart_time, length, delay;
    longint serial_at_release, serial_at_restart;

    reset_period   = stop_write ? rd_period : wr_period;
    stopped_period = stop_write ? wr_period : rd_period;
    both_down = 1'b0;

    // words held, and the stopping side up for a few clocks
    write_percent = 40 + 20 * $urandom_range(2);
    pop_percent = 10 + 20 * $urandom_range(3);
    target = $urandom_range(1, DEPTH);
    clocks = 0;
    up = stop_write ? wr_up_edges : rd_up_edges;
    while ((expected.size() < target || up < 3) && clocks < 4 * DEPTH + 64) begin
      clock_edge(!stop_write);
      up = stop_write ? wr_up_edges : rd_up_edges;
      clocks++;
    end
    #($urandom_range(stopped_period));

    if (stop_write) wr_stop = 1'b1;
    else rd_stop = 1'b1;
    stopped = $time;
    stops++;
    held = expected.size();
    if (held > 0) stops_held++;
    if (held > most_held) most_held = held;
    if ($time - last_write < 4 * rd_period) stops_in_flight++;

    // reset side, at any phase of its own clock
    delay = random_span(reset_period);
    #(delay);
    if ($urandom_range(3) == 0) clock_edge(stop_write);
    restarted = 1'b0;
    restart_edges = 0;
    ack_edges = -1;
    wait_start = $time;
    holding = 1'b1;
    if (stop_write) begin
      rd_alone++;
      rd_rst_n = 1'b0;
    end else begin
      wr_alone++;
      wr_rst_n = 1'b0;
    end
    asserted = $time;
    after_stop = 1'b1;
    last_event = $sformatf("%s_clk stopped at %0d ps, %s_rst_n fell at %0d ps", stop_clock, stopped,
                           stop_write ? "rd" : "wr", asserted);

    // The clock restarts in the reset, just after the release or later. A
    // write side released in a read clock stop often writes fast until the
    // restart, so that it fills the FIFO against the read pointer of zero.
    length = random_span(reset_period);
    case ($urandom_range(2))
      0: restart_at = longint'($urandom_range(32'(length)));
      1: restart_at = length + $urandom_range(6 * reset_period);
      default: restart_at = length + random_span(reset_period);
    endcase
    fork
      begin
        #(length);
        if (stop_write) release_read();
        else release_write();
        released = $time;
        serial_at_release = serial;
        if (!stop_write && rd_stop && $urandom_range(1)) write_percent = 95;
      end
      begin
        #(restart_at);
        if ($urandom_range(3) == 0) clock_edge(stop_write);
        restarted = 1'b1;
        restart_taken = 0;
        serial_at_restart = serial;
        if (stop_write) wr_stop = 1'b0;
        else rd_stop = 1'b0;
        restart_time = $time;
      end
    join
    restart_at = restart_time;
    last_event = $sformatf("%s_clk stopped at %0d ps and restarted at %0d ps, %s_rst_n from %0d to %0d ps",
                           stop_clock, stopped, restart_at, stop_write ? "rd" : "wr", asserted, released);

    if (restart_at < released) restarts_in_reset++;
    else restarts_after++;
    if (!stop_write && restart_at > released && serial_at_restart > serial_at_release) stops_written++;
    if (shortest_reset < 0 || released - asserted < shortest_reset) shortest_reset = released - asserted;
    if (released - asserted > longest_reset) longest_reset = released - asserted;
    if (shortest_stop < 0 || restart_at - stopped < shortest_stop) shortest_stop = restart_at - stopped;
    if (restart_at - stopped > longest_stop) longest_stop = restart_at - stopped;

    write_percent = 50 + 20 * $urandom_range(2);
    pop_percent = 50 + 20 * $urandom_range(2);

    // Right after a read clock restart both ready flags can still be high,
    // so the wait for both sides starts once the read side has had to clear.
    wait (!holding);
    wait_up(released > restart_at ? released : restart_at, up_limit(stop_write, !stop_write));

    // The write side is ready again while the read clock is stopped, so
    // only a read reset must show both sides not ready at once.
    if (stop_write && !both_down)
      error(PROGRESS, "a reset with a stopped clock never showed both sides not ready at once");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("rd_start=%d", rd_start));
    void'($value$plusargs("rd_drift=%d", rd_drift));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("repeat_limit=%d", repeat_limit));
    if ($value$plusargs("stop_clock=%s", stop_clock)) begin
      if (stop_clock != "wr" && stop_clock != "rd")
        $fatal(1, "async_fifo_reset_tb: +stop_clock takes wr or rd, not %s", stop_clock);
      stop_mode = 1'b1;
      stop_write = stop_clock == "wr";
    end
    void'($urandom(seed));
    slow_period = wr_period > rd_period ? wr_period : rd_period;
    clocks_on = 1'b1;

    // power-up reset
    #(4 * slow_period);
    fork
      release_write();
      release_read();
    join
    wait_ready(1'b1, 1'b1);
    watching = 1'b1;

    // with stopped clocks, a third of the events are plain resets
    for (int i = 0; i < events; i++) begin
      traffic();
      if (stop_mode && $urandom_range(2) != 0)
        stopped_event();
      else
        reset_event();
      if (stop_mode)
        flow_check();
    end
    traffic();

    // every word left is read
    pop_percent = 100;
    write_percent = 0;
    #((2 * DEPTH + 16) * slow_period);
    if (expected.size() != 0)
      error(PROGRESS, $sformatf("%0d words never read", expected.size()));
    if (repeat_due.size() != 0)
      error(REPEAT, $sformatf("%0d words taken after a restart never came again", repeat_due.size()));
    if (full_clocks == 0) error(PROGRESS, "the FIFO never filled");
    if (empty_clocks == 0) error(PROGRESS, "the FIFO never emptied");
    if (written != delivered + lost + cleared + expected.size())
      error(INTEGRITY, $sformatf("%0d words written, %0d read, %0d lost, %0d cleared by resets and %0d held",
                                 written, delivered, lost, cleared, expected.size()));

    // a blind run must have asked for a word in every state without one
    if (blind_pop && pops_empty == 0) error(PROGRESS, "no pop was asked while the FIFO was empty");
    if (blind_pop && OUT_REG && pops_settling == 0) error(PROGRESS, "no pop was asked while the head settled");
    if (blind_pop && pops_in_reset == 0) error(PROGRESS, "no pop was asked during a reset");
    if (stop_mode && early_taken == 0) error(PROGRESS, "no word was taken while the read side waited");
    if (stop_mode && !stop_write && stops_written == 0)
      error(PROGRESS, "no write release in a read clock stop was followed by a write before the restart");

    $display("async_fifo_reset_tb: WIDTH %0d DEPTH %0d OUT_REG %0d, wr %0d ps, rd %0d +- %0d ps, seed %0d%s",
             WIDTH, DEPTH, OUT_REG, wr_period, rd_period, rd_drift, seed, blind_pop ? ", blind pops" : "");
    $display("async_fifo_reset_tb: %0d resets (%0d write, %0d read, %0d both), %0d on a clock edge, %0d between",
             wr_alone + rd_alone + both, wr_alone, rd_alone, both, on_edge, off_edge);
    $display("async_fifo_reset_tb: %0d words written, %0d read, %0d cleared by %0d resets, %0d output changes",
             written, delivered, cleared, clears, edge_changes);
    if (blind_pop)
      $display("async_fifo_reset_tb: pops with rd_valid low, %0d empty, %0d settling, %0d in reset",
               pops_empty, pops_settling, pops_in_reset);
    if (stop_mode) begin
      $display("async_fifo_reset_tb: %0d stops of %s_clk, %0d with words held (up to %0d), %0d with a %s",
               stops, stop_clock, stops_held, most_held, stops_in_flight, "write in flight");
      $display("async_fifo_reset_tb: restarts %0d in the reset, %0d after it, resets %0d to %0d ns, %s",
               restarts_in_reset, restarts_after, shortest_reset / 1000, longest_reset / 1000,
               $sformatf("stops %0d to %0d ns", shortest_stop / 1000, longest_stop / 1000));
      $display("async_fifo_reset_tb: both sides up at most %0d ns after the later release or restart, %s",
               longest_up / 1000, $sformatf("bound %0d ns", up_bound / 1000));
    end
    $display("async_fifo_reset_tb: %0d words lost across resets, newest word read %0d", lost_in_resets,
             newest_read);
    $display("async_fifo_reset_tb: %0d words taken while the read side waited, %0d read in order, %0d lost%s",
             early_taken, early_read, early_lost,
             stop_mode && !stop_write ? $sformatf(", %0d stops with writes after the release", stops_written) :
                                        "");
    $display("async_fifo_reset_tb: %0d words of the old contents read after a write reset, %0d %s, %s",
             old_read, restart_old, "in the two rd_clk after a restart",
             $sformatf("%0d new words there, %0d repeated in their turn, %0d cleared first", restart_new,
                       repeated, repeat_cleared));
    if (stop_mode)
      $display("async_fifo_reset_tb: %0d stale words after a stopped clock%s", stale_after_stop,
               stale_after_stop > 0 ? {", first ", first_stale_after_stop} : "");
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
