// Receive FFT of one port: prefix removal, SDF transform and natural-order reorder.
module fft_rx (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_phase,
  input  logic               in_valid,
  input  logic [10:0]        in_index,
  input  logic signed [15:0] in_i, in_q,
  input  logic [15:0]        in_tag,
  output logic               out_valid,
  output logic [9:0]         out_k,
  output logic signed [17:0] out_i, out_q,
  output logic [15:0]        out_tag
);

  localparam logic [9:0]  SCALE_RX = 10'b1010101010;   // stages 2, 4, 6, 8, 10
  localparam logic [10:0] PREFIX   = 11'd128;
  localparam logic [10:0] LAST     = 11'd1151;
  localparam logic [10:0] PUSH     = 11'd1150;   // sample of s + 1 that pushes the last bin of s out

  // INPUT REGISTERS
  logic               phase, valid, strobe_level;
  logic [10:0]        index;
  logic signed [15:0] sample_i, sample_q;
  logic [15:0]        tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 1'b0;
      valid        <= 1'b0;
      strobe_level <= 1'b0;
    end else begin
      phase <= sample_phase;
      valid <= in_valid;
      if (valid)
        strobe_level <= phase;
    end
  end

  // The sample registers load once a sample period at most, so they sit
  // behind a gate of their own.
  logic sample_gclk, sample_gen;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (1'b0),
    .gclk        (sample_gclk),
    .gen         (sample_gen)
  );

  always_ff @(posedge sample_gclk) begin
    if (sample_gen) begin
      index    <= in_index;
      sample_i <= in_i;
      sample_q <= in_q;
      tag      <= in_tag;
    end
  end

  // SYMBOL TAG
  logic [15:3] tag_high;
  logic [2:0]  tag_ports;
  logic [15:0] symbol_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_high   <= '0;
      tag_ports  <= '0;
      symbol_tag <= '0;
    end else if (valid) begin
      if (index == 11'd0) begin
        tag_high  <= tag[15:3];
        tag_ports <= tag[2:0];
      end else begin
        tag_ports <= tag_ports & tag[2:0];
      end
      if (index == LAST)
        symbol_tag <= {tag_high, tag_ports & tag[2:0]};
    end
  end

  // STOP DETECTION
  // The common counter strobes every second clock while any port runs, so two
  // empty clocks in a row mean every port has stopped. A symbol held in the SDF
  // across a stop would leave after the restart as if it were current, so it is
  // marked stale and never read out.
  logic idle, stopped, stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle    <= 1'b1;
      stopped <= 1'b1;
      stale   <= 1'b1;
    end else begin
      idle <= !valid;
      if (valid && index == LAST)
        stopped <= 1'b0;
      else if (idle && !valid)
        stopped <= 1'b1;
      if (valid && index == PUSH)
        stale <= stopped;
    end
  end

  // TRANSFORM
  logic               sdf_valid, sdf_first;
  logic [9:0]         sdf_pos;
  logic signed [17:0] sdf_i, sdf_q;

  // Layer c of the SDF steps c clocks after en. The last bins of a symbol then
  // leave with the last samples of the next symbol, not after the prefix after it.
  fft_sdf #(
    .CLOCK_PIPE (1'b1)
  ) u_sdf (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (valid && index >= PREFIX),
    .in_first    (valid && index == PREFIX),
    .in_scale    (SCALE_RX),
    .in_inverse  (1'b0),
    .in_i        (18'(sample_i)),
    .in_q        (18'(sample_q)),
    .out_valid   (sdf_valid),
    .out_first   (sdf_first),
    .out_pos     (sdf_pos),
    .out_i       (sdf_i),
    .out_q       (sdf_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_inverse ()   // forward only
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // REORDER WRITE
  logic        write_half, half_now;
  logic [9:0]  bin;
  logic [15:0] half_tag [2];
  logic        pending, pending_half;

  always_comb begin
    for (int b = 0; b < 10; b++)
      bin[b] = sdf_pos[9-b];
  end

  assign half_now = sdf_first ? ~write_half : write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half  <= 1'b0;
      half_tag[0] <= '0;
      half_tag[1] <= '0;
    end else if (sdf_valid && sdf_first) begin
      write_half         <= half_now;
      half_tag[half_now] <= symbol_tag;
    end
  end

  // REORDER READ
  logic        reading, read_half, issue, issue_half;
  logic [9:0]  read_k, issue_k;
  logic [1:0]  issued;
  logic [9:0]  issued_k [2];
  logic [15:0] issued_tag [2];
  logic [15:0] read_tag;
  logic [35:0] word;

  // Bins leave on the phase the samples arrive on, so the latency in clocks
  // does not depend on which phase the upstream strobe uses.
  assign issue      = (phase == strobe_level) & (reading | pending);
  assign issue_half = reading ? read_half : pending_half;
  assign issue_k    = reading ? read_k : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_half    <= 1'b0;
      read_k       <= '0;
      read_tag     <= '0;
      pending      <= 1'b0;
      pending_half <= 1'b0;
    end else begin
      if (issue) begin
        reading   <= issue_k != 10'd1023;
        read_half <= issue_half;
        read_k    <= issue_k + 10'd1;
        if (!reading) begin
          pending  <= 1'b0;
          read_tag <= half_tag[issue_half];
        end
      end

      // A symbol is read once its last bin is in, even if it lands during a read.
      if (sdf_valid && sdf_pos == 10'd1023 && !stale) begin
        pending      <= 1'b1;
        pending_half <= half_now;
      end
    end
  end

  mem_dp #(
    .WIDTH   (36),
    .DEPTH   (2048),
    .OUT_REG (1'b1)
  ) u_reorder (
    .clk     (clk),
    .wr_en   (sdf_valid),
    .wr_addr ({half_now, bin}),
    .wr_data ({sdf_i, sdf_q}),
    .rd_en   (issue),
    .rd_addr ({issue_half, issue_k}),
    .rd_data (word)
  );

  // OUTPUT ALIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued        <= '0;
      issued_k[0]   <= '0;
      issued_k[1]   <= '0;
      issued_tag[0] <= '0;
      issued_tag[1] <= '0;
    end else begin
      issued        <= {issued[0], issue};
      issued_k[0]   <= issue_k;
      issued_k[1]   <= issued_k[0];
      issued_tag[0] <= reading ? read_tag : half_tag[issue_half];
      issued_tag[1] <= issued_tag[0];
    end
  end

  assign out_valid = issued[1];
  assign out_k     = issued_k[1];
  assign out_tag   = issued_tag[1];
  assign out_i     = word[35:18];
  assign out_q     = word[17:0];

endmodule
