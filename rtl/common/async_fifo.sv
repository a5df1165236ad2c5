// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through head.
module async_fifo #(
  parameter int WIDTH   = 36,
  parameter int DEPTH   = 512,     // power of two
  parameter bit OUT_REG = 1'b0,    // RAM output register, one more cycle to the head
  parameter int ADDR_W  = $clog2(DEPTH)
) (
  input  logic              wr_clk,
  input  logic              wr_rst_n,   // released synchronously to wr_clk
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_full,
  output logic              wr_ready,   // both sides up and acknowledged, in wr_clk

  input  logic              rd_clk,
  input  logic              rd_rst_n,   // released synchronously to rd_clk
  input  logic              rd_pop,     // takes the head only while rd_valid
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data,
  output logic [ADDR_W:0]   rd_level,
  output logic              rd_ready    // both sides up and acknowledged, in rd_clk
);

  localparam int PTR_STAGES = 3;

  // RESETS
  // Each side takes only its own reset asynchronously. A side sends its alive
  // level to the other side through two flops, and the other side clears
  // synchronously, with ready low, while that level is low, so no output
  // changes between its own clock edges. The flop after the level marks the
  // edge on which the side was cleared that way and goes back as the
  // acknowledge. A side raises alive only when an acknowledge taken after its
  // reset has passed three flops of its own clock, so a side whose clock is
  // stopped holds the other side down until it runs again and has cleared.
  // The pointer cleared on the acknowledged edge passes three flops as well,
  // so it is seen by the time alive rises. Until then the write side counts
  // the read pointer as zero, where the read side will start, and can take
  // words from the first clock after its reset. The level and acknowledge
  // flops have no reset and follow the other side through this side's reset.
  logic wr_up;             // out of reset
  logic wr_alive;          // out of reset and acknowledged
  logic rd_alive;
  logic rd_up_at_wr;       // read side's alive, seen in wr_clk
  logic wr_up_at_rd;
  logic wr_cleared;        // write side cleared for a read side reset
  logic rd_cleared;
  logic wr_acked;          // rd_cleared, seen in wr_clk since the write reset
  logic rd_acked;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up    <= 1'b0;
      wr_alive <= 1'b0;
    end else begin
      wr_up <= 1'b1;
      if (wr_acked)
        wr_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_alive <= 1'b0;
    else if (rd_acked)
      rd_alive <= 1'b1;
  end

  sync_bits u_rd_alive_sync (.clk(wr_clk), .rst_n(1'b1), .d(rd_alive), .q(rd_up_at_wr));
  sync_bits u_wr_alive_sync (.clk(rd_clk), .rst_n(1'b1), .d(wr_alive), .q(wr_up_at_rd));

  always_ff @(posedge wr_clk)
    wr_cleared <= !rd_up_at_wr;

  always_ff @(posedge rd_clk)
    rd_cleared <= !wr_up_at_rd;

  sync_bits #(.STAGES(PTR_STAGES)) u_wr_ack_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_cleared), .q(wr_acked));
  sync_bits #(.STAGES(PTR_STAGES)) u_rd_ack_sync (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_cleared), .q(rd_acked));

  assign wr_ready = wr_up && rd_up_at_wr;
  assign rd_ready = rd_alive && wr_up_at_rd;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, so the decode is a shallow tree and not a
  // chain through every bit, which was the longest path of the clk_rx bridges.
  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] code);
    logic [ADDR_W:0] value;
    for (int i = 0; i <= ADDR_W; i++)
      value[i] = ^(code >> i);
    return value;
  endfunction

  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] rd_ptr;
  logic [ADDR_W:0] rd_gray;

  // WRITE SIDE
  // Full is registered from the Gray code of the pointer after this clock's
  // write, against the synchronized read pointer with its two top bits
  // inverted, so it rises on the write that takes the last free word. Both
  // candidates of that code are registered, so the compare starts from flops
  // and the synchronizer, and the write only selects between two results.
  logic [ADDR_W:0] rd_gray_sync;
  logic [ADDR_W:0] rd_gray_wrapped;
  logic [ADDR_W:0] wr_ptr_inc;
  logic [ADDR_W:0] wr_gray_inc;
  logic            write;

  sync_bits #(.WIDTH(ADDR_W + 1), .STAGES(PTR_STAGES)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_sync)
  );

  assign write           = wr_en && !wr_full;
  assign rd_gray_wrapped = wr_alive ? {~rd_gray_sync[ADDR_W -: 2], rd_gray_sync[ADDR_W-2:0]}
                                    : {2'b11, (ADDR_W - 1)'(0)};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_addr     <= '0;
      wr_gray     <= '0;
      wr_ptr_inc  <= (ADDR_W + 1)'(1);
      wr_gray_inc <= to_gray((ADDR_W + 1)'(1));
      wr_full     <= 1'b0;
    end else if (!rd_up_at_wr) begin
      wr_addr     <= '0;
      wr_gray     <= '0;
      wr_ptr_inc  <= (ADDR_W + 1)'(1);
      wr_gray_inc <= to_gray((ADDR_W + 1)'(1));
      wr_full     <= 1'b0;
    end else begin
      if (write) begin
        wr_addr     <= wr_ptr_inc[ADDR_W-1:0];
        wr_gray     <= wr_gray_inc;
        wr_ptr_inc  <= wr_ptr_inc + 1'b1;
        wr_gray_inc <= to_gray(wr_ptr_inc + 1'b1);
      end
      wr_full <= write ? wr_gray_inc == rd_gray_wrapped : wr_gray == rd_gray_wrapped;
    end
  end

  // READ SIDE
  // The RAM is read every cycle at the head, or at the word after it when
  // popping, so the head is ready one cycle after a pop (two with OUT_REG).
  // The write pointer is seen one cycle after its synchronizer, which keeps
  // every read of a new word at least one read clock after its write.
  // The pop that moves the read address leaves out rd_ready: while it is
  // low, rd_valid is low and the clearing edge overwrites the pointer, so the
  // address of that clock reads nothing that is used. A reader that asks
  // with rd_pop independent of rd_valid keeps the reset levels off the RAM
  // read address.
  logic [ADDR_W:0] wr_gray_sync;
  logic [ADDR_W:0] wr_ptr_seen;
  logic [ADDR_W:0] rd_ptr_next;
  logic            head_ready;
  logic            pop;
  logic            settling;

  sync_bits #(.WIDTH(ADDR_W + 1), .STAGES(PTR_STAGES)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_sync)
  );

  assign pop         = rd_pop && head_ready;
  assign rd_ptr_next = pop ? rd_ptr + 1'b1 : rd_ptr;
  assign rd_level    = wr_ptr_seen - rd_ptr;

  // With OUT_REG the clock after a pop is spent settling anyway, so the
  // empty compare can be registered and the pop stays short.
  logic filled;

  if (OUT_REG) begin : g_filled_reg
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n)
        filled <= 1'b0;
      else
        filled <= rd_ready && wr_ptr_seen != rd_ptr;
    end
  end else begin : g_filled_now
    assign filled = wr_ptr_seen != rd_ptr;
  end

  assign head_ready = filled && !settling;
  assign rd_valid   = rd_ready && head_ready;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      wr_ptr_seen <= '0;
      settling    <= 1'b0;
    end else if (!rd_ready) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      wr_ptr_seen <= '0;
      settling    <= 1'b0;
    end else begin
      wr_ptr_seen <= from_gray(wr_gray_sync);
      rd_ptr      <= rd_ptr_next;
      rd_gray     <= to_gray(rd_ptr_next);
      settling    <= OUT_REG && pop;
    end
  end

  // STORAGE
  mem_dp_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUT_REG(OUT_REG)) u_store (
    .wr_clk (wr_clk),
    .wr_en  (write),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk (rd_clk),
    .rd_en  (1'b1),
    .rd_addr(rd_ptr_next[ADDR_W-1:0]),
    .rd_data(rd_data)
  );

endmodule
