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
  output logic              wr_ready,   // write side out of reset

  input  logic              rd_clk,
  input  logic              rd_rst_n,   // released synchronously to rd_clk
  input  logic              rd_pop,     // only while rd_valid
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data,
  output logic [ADDR_W:0]   rd_level,
  output logic              rd_ready    // read side out of reset
);

  // RESETS
  // Either reset clears both sides, so that a reset of one domain alone
  // cannot leave a stale pointer behind on the other. Each side's own reset
  // (synchronous release in its clock) acts at once, so the first clock after
  // it ends can already transfer. The other side's reset comes through a
  // reset synchronizer.
  logic rd_reset_at_wr_n;
  logic wr_reset_at_rd_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  reset_sync u_rd_reset_at_wr (.clk(wr_clk), .rst_in_n(rd_rst_n), .rst_out_n(rd_reset_at_wr_n));
  reset_sync u_wr_reset_at_rd (.clk(rd_clk), .rst_in_n(wr_rst_n), .rst_out_n(wr_reset_at_rd_n));

  assign wr_side_rst_n = wr_rst_n & rd_reset_at_wr_n;
  assign rd_side_rst_n = rd_rst_n & wr_reset_at_rd_n;

  // out-of-reset flags as flops, so that no logic reads a reset net
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n)
      wr_ready <= 1'b0;
    else
      wr_ready <= 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n)
      rd_ready <= 1'b0;
    else
      rd_ready <= 1'b1;
  end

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

  sync_bits #(.WIDTH(ADDR_W + 1)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_gray), .q(rd_gray_sync)
  );

  assign write           = wr_en && !wr_full;
  assign rd_gray_wrapped = {~rd_gray_sync[ADDR_W -: 2], rd_gray_sync[ADDR_W-2:0]};

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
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
  logic [ADDR_W:0] wr_gray_sync;
  logic [ADDR_W:0] wr_ptr_seen;
  logic [ADDR_W:0] rd_ptr_next;
  logic            pop;
  logic            settling;

  sync_bits #(.WIDTH(ADDR_W + 1)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_gray), .q(wr_gray_sync)
  );

  assign pop         = rd_pop && rd_valid;
  assign rd_ptr_next = pop ? rd_ptr + 1'b1 : rd_ptr;
  assign rd_level    = wr_ptr_seen - rd_ptr;

  // With OUT_REG the clock after a pop is spent settling anyway, so the
  // empty compare can be registered and the pop stays short.
  logic filled;

  if (OUT_REG) begin : g_filled_reg
    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n)
        filled <= 1'b0;
      else
        filled <= wr_ptr_seen != rd_ptr;
    end
  end else begin : g_filled_now
    assign filled = wr_ptr_seen != rd_ptr;
  end

  assign rd_valid = filled && !settling;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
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
