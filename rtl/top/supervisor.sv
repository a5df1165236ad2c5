// Clock supervisor: watches the forwarded clock and sequences the rx, core and tx resets.
module supervisor #(
  parameter int LOCK_CYCLES   = 64,   // 2.56 us of steady lock
  parameter int LOSS_CYCLES   = 32,   // 1.28 us without an rx toggle edge
  parameter int SETTLE_CYCLES = 32
) (
  input  logic clk_ref,
  input  logic rst_n,             // board reset, synchronized to clk_ref

  // INPUT CLOCK
  input  logic core_pll_lock,     // asynchronous
  input  logic rx_toggle,         // divided toggle from clk_rx, asynchronous
  output logic rx_eclk_stop,
  output logic rx_div_reset,
  output logic rx_run,            // release request of the rx domain
  output logic core_run,          // release request of the core domain
  output logic input_up,          // input clock present and domains running

  // OUTPUT CLOCK
  input  logic tx_pll_lock,       // asynchronous
  output logic tx_eclk_stop,
  output logic tx_div_reset,
  output logic tx_run,

  output logic [7:0] relock_count
);

  typedef enum logic [1:0] {WAIT, SYNC, SETTLE, RUN} state_t;

  logic   core_lock, tx_lock, toggle, toggle_last;
  logic   rx_sync_start, rx_sync_done;
  logic   activity;
  state_t state;
  logic [$clog2(LOCK_CYCLES+1)-1:0] lock_count;
  logic [$clog2(LOSS_CYCLES+1)-1:0] quiet_count;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] settle_count;

  sync_bits #(.WIDTH(3)) u_sync (
    .clk(clk_ref), .rst_n,
    .d({core_pll_lock, tx_pll_lock, rx_toggle}),
    .q({core_lock, tx_lock, toggle})
  );

  // RX TOGGLE ACTIVITY
  always_ff @(posedge clk_ref or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      quiet_count <= '0;
    end else begin
      toggle_last <= toggle;
      if (toggle != toggle_last)
        quiet_count <= '0;
      else if (quiet_count != LOSS_CYCLES[$bits(quiet_count)-1:0])
        quiet_count <= quiet_count + 1'b1;
    end
  end

  assign activity = quiet_count != LOSS_CYCLES[$bits(quiet_count)-1:0];

  // RX AND CORE SEQUENCE
  // The rx toggle stops while the edge clock is stopped for the gearing
  // synchronization, so activity is only judged in RUN.
  always_ff @(posedge clk_ref or negedge rst_n) begin
    if (!rst_n) begin
      state        <= WAIT;
      lock_count   <= '0;
      settle_count <= '0;
      rx_run       <= 1'b0;
      core_run     <= 1'b0;
      relock_count <= '0;
    end else begin
      unique case (state)
        WAIT: begin
          rx_run   <= 1'b0;
          core_run <= 1'b0;
          if (!core_lock)
            lock_count <= '0;
          else if (lock_count != LOCK_CYCLES[$bits(lock_count)-1:0])
            lock_count <= lock_count + 1'b1;
          else
            state <= SYNC;
        end
        SYNC: begin
          settle_count <= '0;
          if (!core_lock)
            state <= WAIT;
          else if (rx_sync_done)
            state <= SETTLE;
        end
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (!core_lock) begin
            state <= WAIT;
          end else if (settle_count == SETTLE_CYCLES[$bits(settle_count)-1:0]) begin
            state <= RUN;
          end
        end
        RUN: begin
          rx_run   <= 1'b1;
          core_run <= rx_run;
          if (!core_lock || !activity) begin
            state      <= WAIT;
            lock_count <= '0;
            rx_run     <= 1'b0;
            core_run   <= 1'b0;
            if (relock_count != '1)
              relock_count <= relock_count + 1'b1;
          end
        end
        default: state <= WAIT;
      endcase
    end
  end

  assign rx_sync_start = state == SYNC || state == SETTLE || state == RUN;
  assign input_up      = core_run;

  gearing_sync u_rx_gearing (
    .clk_ref, .rst_n,
    .start(rx_sync_start),
    .eclk_stop(rx_eclk_stop),
    .div_reset(rx_div_reset),
    .done(rx_sync_done)
  );

  // TX SEQUENCE
  gearing_sync u_tx_gearing (
    .clk_ref, .rst_n,
    .start(tx_lock),
    .eclk_stop(tx_eclk_stop),
    .div_reset(tx_div_reset),
    .done(tx_run)
  );

endmodule
