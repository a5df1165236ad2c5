// Transmit-domain registers: output FIFO and queue flags, abort and resync counters and their clear.
module regs_tx #(
  parameter int CLEAR_CYCLES = 24        // clk_tx that the sticky clear is held
) (
  input  logic        clk_tx,
  input  logic        rst_tx_n,

  // bus crossing
  input  logic        req,
  output logic        ack,
  input  logic        write,
  input  logic [1:0]  index,             // (address - 0x300) / 4
  input  logic        clear_bit,         // write data [0]
  output logic [31:0] rdata,

  // link_tx
  input  logic [2:0]  fifo_overflow,     // sticky, clk_core
  input  logic [2:0]  queue_overflow,    // sticky, clk_rx
  input  logic [2:0]  release_late,      // sticky
  input  logic [2:0]  frame_abort,       // pulses
  input  logic [2:0]  frame_resync,      // pulses
  input  logic [2:0]  own_cadence,
  output logic        sticky_clear       // level, taken by link_tx in all three of its clocks
);

  localparam logic [1:0] TX_STATUS = 2'd0;
  localparam logic [1:0] TX_CLEAR  = 2'd3;
  localparam int         CLEAR_W   = $clog2(CLEAR_CYCLES + 1);

  logic        access, active, done;
  logic [31:0] result;
  logic        tx_clear;

  bus_target u_target (
    .clk(clk_tx), .rst_n(rst_tx_n), .req, .ack, .access, .active,
    .done, .result, .rdata
  );

  assign tx_clear = access && write && index == TX_CLEAR && clear_bit;

  // FLAGS FROM THE OTHER CLOCKS
  logic [2:0] fifo_overflow_tx, queue_overflow_tx;

  sync_bits #(.WIDTH(6)) u_flags (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .d({fifo_overflow, queue_overflow}), .q({fifo_overflow_tx, queue_overflow_tx})
  );

  // STICKY CLEAR
  // The clear is held long enough to reach clk_core through two flops and to
  // come back as a cleared flag, and the write is answered only after it,
  // so a TX_STATUS read after the response sees the flags cleared.
  logic [CLEAR_W-1:0] clear_count;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      clear_count  <= '0;
      sticky_clear <= 1'b0;
    end else if (tx_clear) begin
      clear_count  <= CLEAR_W'(CLEAR_CYCLES - 1);
      sticky_clear <= 1'b1;
    end else if (clear_count != '0) begin
      clear_count  <= clear_count - 1'b1;
    end else begin
      sticky_clear <= 1'b0;
    end
  end

  assign done = !tx_clear && !(active && sticky_clear);

  // COUNTERS
  logic [7:0] aborts [3], resyncs [3];

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      for (int p = 0; p < 3; p++) begin
        aborts[p]  <= '0;
        resyncs[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (tx_clear)
          aborts[p] <= '0;
        else if (frame_abort[p] && aborts[p] != 8'hff)
          aborts[p] <= aborts[p] + 8'd1;
        if (tx_clear)
          resyncs[p] <= '0;
        else if (frame_resync[p] && resyncs[p] != 8'hff)
          resyncs[p] <= resyncs[p] + 8'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (index)
      TX_STATUS: result = {22'd0, |own_cadence, release_late, queue_overflow_tx, fifo_overflow_tx};
      2'd1:      result = {8'd0, aborts[2], aborts[1], aborts[0]};
      2'd2:      result = {8'd0, resyncs[2], resyncs[1], resyncs[0]};
      default:   result = '0;
    endcase
  end

endmodule
