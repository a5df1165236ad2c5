// Release queue of one output port: symbol-end marks delayed in clk_rx, then crossed to clk_tx.
module link_tx_release #(
  parameter int RELEASE_DELAY = 8250,    // clk_rx from mark to release
  parameter int ACTIVE_HOLD   = 16383,   // clk_rx that one mark keeps the port on marks
  parameter int STRETCH       = 8        // clk_rx the release level is held high
) (
  input  logic       clk_rx,
  input  logic       rst_queue_n,        // power-on and input clock loss only
  input  logic       mark,
  input  logic [1:0] mark_pos,
  output logic       queue_overflow,     // sticky, clk_rx
  input  logic       queue_overflow_clear,

  input  logic       clk_tx,
  input  logic       rst_tx_n,
  output logic       release_tx,         // pulse, clk_tx
  output logic [1:0] release_fits,       // with release_tx, bit n: makes a slot at bit 2n
  output logic       marks_active        // clk_tx level
);

  localparam int COUNT_W = $clog2(RELEASE_DELAY);
  localparam int HOLD_W  = $clog2(ACTIVE_HOLD + 1);

  // MARK INPUT
  // The marks come from flops on the rx reset, which the queue does not take.
  // They are registered once before use, so that an rx reset asserted in the
  // clock of a mark can at worst drop that mark, never load half a slot.
  logic       mark_taken;
  logic [1:0] mark_pos_taken;

  always_ff @(posedge clk_rx or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      mark_taken     <= 1'b0;
      mark_pos_taken <= '0;
    end else begin
      mark_taken     <= mark;
      mark_pos_taken <= mark_pos;
    end
  end

  // TWO-ENTRY QUEUE
  // Each mark is timed by its own slot, because the next mark arrives
  // 6,912 clocks later, before the 8,250 of this one have run out.
  logic [1:0]         slot_busy;
  logic [1:0]         slot_last;
  logic [COUNT_W-1:0] slot_count [2];
  logic [1:0]         slot_pos   [2];
  logic [2:0]         stretch_count;
  logic               release_level;
  logic [1:0]         release_pos_rx;
  logic [HOLD_W-1:0]  hold_count;
  logic               active_rx;

  always_ff @(posedge clk_rx or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      slot_busy      <= '0;
      slot_last      <= '0;
      slot_count[0]  <= '0;
      slot_count[1]  <= '0;
      slot_pos[0]    <= '0;
      slot_pos[1]    <= '0;
      stretch_count  <= '0;
      release_level  <= 1'b0;
      hold_count     <= '0;
      active_rx      <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      if (queue_overflow_clear)
        queue_overflow <= 1'b0;

      // release level, high for STRETCH clocks
      if (stretch_count != 3'd0)
        stretch_count <= stretch_count - 3'd1;
      else
        release_level <= 1'b0;

      // the end of a count is seen one clock ahead, off the compare
      for (int s = 0; s < 2; s++) begin
        slot_last[s] <= slot_busy[s] && !slot_last[s] && slot_count[s] == COUNT_W'(1);
        if (slot_busy[s])
          slot_count[s] <= slot_count[s] - 1'b1;
        if (slot_last[s]) begin
          slot_busy[s]  <= 1'b0;
          release_level <= 1'b1;
          stretch_count <= 3'(STRETCH - 1);
        end
      end

      // Load a mark into a free slot. The count starts four short of the
      // delay: two clocks go to the slot pipeline, one to the mark input
      // register and one to the frame builder, which decides a character
      // slot in the clock before it. That clock is a clk_tx, at the same rate.
      if (mark_taken) begin
        if (!slot_busy[0]) begin
          slot_busy[0]  <= 1'b1;
          slot_count[0] <= COUNT_W'(RELEASE_DELAY - 4);
          slot_pos[0]   <= mark_pos_taken;
        end else if (!slot_busy[1]) begin
          slot_busy[1]  <= 1'b1;
          slot_count[1] <= COUNT_W'(RELEASE_DELAY - 4);
          slot_pos[1]   <= mark_pos_taken;
        end else begin
          queue_overflow <= 1'b1;
        end
      end

      // marks arriving, so the own cadence of the transmitter stays off
      if (mark_taken)
        hold_count <= HOLD_W'(ACTIVE_HOLD);
      else if (hold_count != '0)
        hold_count <= hold_count - 1'b1;
      active_rx <= mark_taken || hold_count != '0;
    end
  end

  // The position is read across the crossing, so its flop has no reset: a
  // queue reset must not change it while the tx side may be taking it.
  always_ff @(posedge clk_rx) begin
    if (slot_last[0])
      release_pos_rx <= slot_pos[0];
    else if (slot_last[1])
      release_pos_rx <= slot_pos[1];
  end

  // CROSSING TO CLK_TX
  // The release is a level held for STRETCH clk_rx, so that a queue reset
  // only ever lowers it and cannot fake a release. The position is
  // taken on the synchronized rising edge and is stable for a whole symbol.
  // It leaves as two flags, whether the release bit comes no later than a
  // character boundary at bit 0 or at bit 2 of a clock group.
  logic [1:0] synced;
  logic       level_seen;
  logic [1:0] settle;

  sync_bits #(.WIDTH(2), .STAGES(2)) u_sync (
    .clk  (clk_tx),
    .rst_n(rst_tx_n),
    .d    ({active_rx, release_level}),
    .q    (synced)
  );

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      level_seen   <= 1'b0;
      settle       <= '0;
      release_tx   <= 1'b0;
      release_fits <= '0;
      marks_active <= 1'b0;
    end else begin
      // ignore a level that was already high when the tx side left reset
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      level_seen   <= synced[0];
      release_tx   <= synced[0] && !level_seen && settle == 2'd3;
      marks_active <= synced[1];
      if (synced[0] && !level_seen)
        release_fits <= {release_pos_rx <= 2'd2, release_pos_rx == 2'd0};
    end
  end

endmodule
