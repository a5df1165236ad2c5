// Subtractor of one port with its ping-pong coefficient banks and frame header builder.
module canceller #(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   sample_phase,  // paced by bin_valid, port kept by convention
  /* verilator lint_on UNUSEDSIGNAL */

  // bins and tones
  input  logic                   bin_valid,
  input  logic [9:0]             bin_k,
  input  logic signed [17:0]     bin_i,
  input  logic signed [17:0]     bin_q,
  input  logic [15:0]            bin_tag,
  input  logic [15:0]            smp_symbol,    // current aligner count, extends the tag
  input  logic [2:0][15:0]       tone_i,
  input  logic [2:0][15:0]       tone_q,

  // swap register, latched at tone 0
  input  logic                   active_bank,
  input  logic                   coef_valid,
  input  logic [15:0]            set_version,
  input  logic                   hold,

  // shadow bank writes
  input  logic                   coef_wr_en,
  input  logic [1:0]             coef_wr_resp,
  input  logic [9:0]             coef_wr_addr,
  input  logic [35:0]            coef_wr_data,
  input  logic                   coef_wr_bank,   // fixed at the denoiser start
  input  logic [2:0]             avg_shift,      // this port's shift for the run
  output logic                   store_busy,     // an averaged word still to be stored or summed

  // channel-change sums of the run
  input  logic                   sum_clear,      // denoiser start
  output logic [31:0]            dist_sum,
  output logic [31:0]            ref_sum,

  // host readback
  input  logic                   host_rd_en,
  input  logic [1:0]             host_rd_resp,
  input  logic                   host_rd_bank,
  input  logic [9:0]             host_rd_addr,
  output logic [35:0]            host_rd_data,
  output logic                   host_rd_ack,

  // link_tx
  output logic                   tx_valid,
  output logic                   tx_first,
  output logic [2:0]             tx_symbol,
  output logic signed [15:0]     tx_z_i,
  output logic signed [15:0]     tx_z_q,
  output logic                   tx_hdr_valid,
  output logic [47:0]            tx_hdr
);

  localparam logic [3:0] REASON_NONE    = 4'd0;
  localparam logic [3:0] REASON_NO_COEF = 4'd1;

  // SYMBOL LATCH AT TONE 0
  logic        tone_zero;
  logic        held_own, held_bank, held_valid;
  logic [2:0]  held_sources;
  logic        tone_own, tone_bank, tone_valid;
  logic [2:0]  tone_sources;
  logic [15:0] full_symbol;
  logic [7:0]  symbol_lag;

  assign tone_zero   = bin_valid && bin_k == '0;
  assign symbol_lag  = smp_symbol[7:0] - bin_tag[15:8];
  assign full_symbol = smp_symbol - {8'd0, symbol_lag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_own     <= 1'b0;
      held_bank    <= 1'b0;
      held_valid   <= 1'b0;
      held_sources <= '0;
    end else if (tone_zero) begin
      held_own     <= bin_tag[PORT];
      held_bank    <= active_bank;
      held_valid   <= coef_valid;
      held_sources <= bin_tag[2:0];
    end
  end

  always_comb begin
    if (bin_k == '0) begin
      tone_own     = bin_tag[PORT];
      tone_bank    = active_bank;
      tone_valid   = coef_valid;
      tone_sources = bin_tag[2:0];
    end else begin
      tone_own     = held_own;
      tone_bank    = held_bank;
      tone_valid   = held_valid;
      tone_sources = held_sources;
    end
  end

  // HEADER
  logic [47:0] header;
  logic [7:0]  c5;

  assign c5 = {bin_tag[2:0], coef_valid, hold, bin_tag[7], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      header <= '0;
    else if (tone_zero)
      header <= {full_symbol, set_version,
                 coef_valid ? REASON_NONE : REASON_NO_COEF, c5, bin_tag[6:3]};
  end

  // TONE PIPELINE CONTROL
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [2:0] symbol;
  } tone_ctl_t;

  localparam int LAST = 9;

  tone_ctl_t ctl [1:LAST];
  logic      bank1, bank2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= LAST; i++) ctl[i] <= '0;
      bank1 <= 1'b0;
      bank2 <= 1'b0;
    end else begin
      ctl[1] <= {bin_valid && tone_own, bin_k == '0, bin_tag[10:8]};
      for (int i = 2; i <= LAST; i++) ctl[i] <= ctl[i-1];
      bank1 <= tone_bank;
      bank2 <= bank1;
    end
  end

  // DATA PIPELINE
  // A source that is absent, or every source while no set is valid, gets a
  // zero tone so that its products vanish exactly.
  logic signed [17:0] y_i [1:6], y_q [1:6];
  logic signed [17:0] x_i [1:3][3], x_q [1:3][3];

  always_ff @(posedge clk) begin
    y_i[1] <= bin_i;
    y_q[1] <= bin_q;
    for (int i = 2; i <= 6; i++) begin
      y_i[i] <= y_i[i-1];
      y_q[i] <= y_q[i-1];
    end
    for (int q = 0; q < 3; q++) begin
      x_i[1][q] <= (tone_valid && tone_sources[q]) ? 18'(signed'(tone_i[q])) : 18'sd0;
      x_q[1][q] <= (tone_valid && tone_sources[q]) ? 18'(signed'(tone_q[q])) : 18'sd0;
      for (int i = 2; i <= 3; i++) begin
        x_i[i][q] <= x_i[i-1][q];
        x_q[i][q] <= x_q[i-1][q];
      end
    end
  end

  // HOST READ REQUEST
  logic       host_pending;
  logic [1:0] host_resp;
  logic       host_bank;
  logic [9:0] host_addr;
  logic       host_issue;
  logic [2:1] host_read;
  logic [2:0] host_sel [1:2];   // {bank, resp}

  assign host_issue = host_pending && !bin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_resp    <= '0;
      host_bank    <= 1'b0;
      host_addr    <= '0;
      host_read    <= '0;
      host_sel[1]  <= '0;
      host_sel[2]  <= '0;
    end else begin
      if (host_issue)
        host_pending <= 1'b0;
      else if (host_rd_en && !host_pending && host_read == '0) begin
        host_pending <= 1'b1;
        host_resp    <= host_rd_resp;
        host_bank    <= host_rd_bank;
        host_addr    <= host_rd_addr;
      end
      host_read   <= {host_read[1], host_issue};
      host_sel[1] <= {host_bank, host_resp};
      host_sel[2] <= host_sel[1];
    end
  end

  // COEFFICIENT WRITE
  logic        wr_en;
  logic [1:0]  wr_resp;
  logic [9:0]  wr_addr;
  logic [35:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_resp <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en   <= coef_wr_en;
      wr_resp <= coef_wr_resp;
      wr_addr <= coef_wr_addr;
      wr_data <= coef_wr_data;
    end
  end

  // AVERAGING AND STORE
  // Port B reads the active word of each write, the stage merges it with the
  // new one, and port B of the shadow bank stores the result four clocks after
  // the write left the bus register.
  localparam int STORE = 4;

  logic              store_en   [1:STORE];
  logic [1:0]        store_resp [1:STORE];
  logic [9:0]        store_addr [1:STORE];
  logic [35:0]       new_word   [1:2];
  logic [35:0]       active_word;
  logic [35:0]       average_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= STORE; i++) begin
        store_en[i]   <= 1'b0;
        store_resp[i] <= '0;
        store_addr[i] <= '0;
      end
    end else begin
      store_en[1]   <= wr_en;
      store_resp[1] <= wr_resp;
      store_addr[1] <= wr_addr;
      for (int i = 2; i <= STORE; i++) begin
        store_en[i]   <= store_en[i-1];
        store_resp[i] <= store_resp[i-1];
        store_addr[i] <= store_addr[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    new_word[1] <= wr_data;
    new_word[2] <= new_word[1];
  end

  // Each word reaches the sums one clock after its store. store_busy covers
  // that clock too, so READY and the decision never see a partial sum.
  logic sum_en;

  always_comb begin
    store_busy = wr_en || sum_en;
    for (int i = 1; i <= STORE; i++)
      store_busy = store_busy || store_en[i];
  end

  // COEFFICIENT BANKS
  // The bank select of port B comes straight from coef_ctrl, outside the core
  // reset. A registered copy inside it could reset ahead of the store enable
  // and let a store in flight land in the active bank.
  // Port A serves the tones, which read both banks of every response, and the
  // host in a clock without a bin. Port B of the shadow bank stores, port B
  // of the active bank is read for the average.
  logic [35:0] coef_word [2][3];
  logic [35:0] port_b_word [2][3];
  logic [9:0]  rd_addr;

  assign rd_addr = bin_valid ? bin_k : host_addr;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar q = 0; q < 3; q++) begin : g_resp
      logic       a_en, b_en, b_we;
      logic [9:0] b_addr;

      assign a_en   = bin_valid || (host_issue && host_bank == 1'(b) && host_resp == 2'(q));
      assign b_we   = coef_wr_bank == 1'(b);
      assign b_en   = b_we ? store_en[STORE] && store_resp[STORE] == 2'(q)
                           : wr_en && wr_resp == 2'(q) && avg_shift != 3'd0;
      assign b_addr = b_we ? store_addr[STORE] : wr_addr;

      for (genvar part = 0; part < 2; part++) begin : g_part
        mem_tdp #(.WIDTH(18), .DEPTH(1024), .OUT_REG(1'b1)) coef (
          .clk     (clk),
          .a_en    (a_en),
          .a_we    (1'b0),
          .a_addr  (rd_addr),
          .a_wdata (18'd0),
          .a_rdata (coef_word[b][q][18*part +: 18]),
          .b_en    (b_en),
          .b_we    (b_we),
          .b_addr  (b_addr),
          .b_wdata (average_word[18*part +: 18]),
          .b_rdata (port_b_word[b][q][18*part +: 18])
        );
      end
    end
  end

  assign active_word = port_b_word[!coef_wr_bank][store_resp[2]];

  coef_average average (
    .clk          (clk),
    .shift        (avg_shift),
    .active_word  (active_word),
    .new_word     (new_word[2]),
    .average_word (average_word)
  );

  // DISTANCE AND REFERENCE SUMS
  // The sums take N and A from their own copies of the averaging stage's
  // input registers, so the word is added at the end of clock 6 of a write.
  // Port B of the active bank is read only with a nonzero shift, and the sums
  // stay at 0 otherwise.
  logic [35:0]        sum_new, sum_active;
  logic signed [18:0] diff_i, diff_q;
  logic signed [17:0] base_i, base_q;
  logic [19:0]        word_dist;
  logic [18:0]        word_ref;

  function automatic logic [18:0] magnitude(input logic signed [18:0] value);
    return value[18] ? 19'(-value) : 19'(value);
  endfunction

  always_ff @(posedge clk) begin
    sum_new    <= new_word[2];
    sum_active <= active_word;
    diff_i     <= 19'(signed'(sum_new[35:18])) - 19'(signed'(sum_active[35:18]));
    diff_q     <= 19'(signed'(sum_new[17:0])) - 19'(signed'(sum_active[17:0]));
    base_i     <= sum_active[35:18];
    base_q     <= sum_active[17:0];
    word_dist  <= 20'(magnitude(diff_i)) + 20'(magnitude(diff_q));
    word_ref   <= magnitude(19'(base_i)) + magnitude(19'(base_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_en   <= 1'b0;
      dist_sum <= '0;
      ref_sum  <= '0;
    end else begin
      sum_en <= store_en[STORE];
      if (sum_clear) begin
        dist_sum <= '0;
        ref_sum  <= '0;
      end else if (sum_en && avg_shift != 3'd0) begin
        dist_sum <= dist_sum + 32'(word_dist);
        ref_sum  <= ref_sum + 32'(word_ref);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_ack  <= 1'b0;
      host_rd_data <= '0;
    end else begin
      host_rd_ack <= host_read[2];
      if (host_read[2])
        host_rd_data <= coef_word[host_sel[2][2]][host_sel[2][1:0]];
    end
  end

  // BANK SELECT
  logic signed [17:0] c_i3 [3], c_q3 [3];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      c_i3[q] <= coef_word[bank2][q][35:18];
      c_q3[q] <= coef_word[bank2][q][17:0];
    end
  end

  // MULTIPLIER OPERANDS
  // Multiplier 0 takes source 0 in the first clock of a tone and source 2 in
  // the second, multiplier 1 takes source 1 and idles in the second clock.
  logic signed [17:0] c_i4, c_q4, x_i4, x_q4;
  logic signed [17:0] op_c_i [2], op_c_q [2], op_x_i [2], op_x_q [2];

  always_ff @(posedge clk) begin
    c_i4 <= c_i3[2];
    c_q4 <= c_q3[2];
    x_i4 <= x_i[3][2];
    x_q4 <= x_q[3][2];
    if (ctl[3].valid) begin
      for (int j = 0; j < 2; j++) begin
        op_c_i[j] <= c_i3[j];
        op_c_q[j] <= c_q3[j];
        op_x_i[j] <= x_i[3][j];
        op_x_q[j] <= x_q[3][j];
      end
    end else if (ctl[4].valid) begin
      op_c_i[0] <= c_i4;
      op_c_q[0] <= c_q4;
      op_x_i[0] <= x_i4;
      op_x_q[0] <= x_q4;
    end
  end

  // PRODUCTS
  logic signed [35:0] m_rr [2], m_ii [2], m_ri [2], m_ir [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      m_rr[j] <= op_c_i[j] * op_x_i[j];
      m_ii[j] <= op_c_q[j] * op_x_q[j];
      m_ri[j] <= op_c_i[j] * op_x_q[j];
      m_ir[j] <= op_c_q[j] * op_x_i[j];
    end
  end

  // SUMS
  // Products of the first clock are visible in stage 5, those of source 2
  // in stage 6.
  logic signed [39:0] first_i6, first_q6;
  logic signed [39:0] second_i7, second_q7, part_i7, part_q7;
  logic signed [39:0] total_i8, total_q8;

  always_ff @(posedge clk) begin
    first_i6  <= 40'(m_rr[0]) - 40'(m_ii[0]) + 40'(m_rr[1]) - 40'(m_ii[1]);
    first_q6  <= 40'(m_ri[0]) + 40'(m_ir[0]) + 40'(m_ri[1]) + 40'(m_ir[1]);
    second_i7 <= 40'(m_rr[0]) - 40'(m_ii[0]);
    second_q7 <= 40'(m_ri[0]) + 40'(m_ir[0]);
    part_i7   <= (40'(y_i[6]) <<< 16) - first_i6;
    part_q7   <= (40'(y_q[6]) <<< 16) - first_q6;
    total_i8  <= part_i7 - second_i7;
    total_q8  <= part_q7 - second_q7;
  end

  // OUTPUT
  function automatic logic signed [15:0] round_sat16(input logic signed [39:0] value);
    logic signed [23:0] rounded;
    rounded = 24'((value + 40'sd32768) >>> 16);
    if (rounded > 24'sd32767)
      return 16'sh7fff;
    if (rounded < -24'sd32768)
      return 16'sh8000;
    return 16'(rounded);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid     <= 1'b0;
      tx_first     <= 1'b0;
      tx_symbol    <= '0;
      tx_z_i       <= '0;
      tx_z_q       <= '0;
      tx_hdr_valid <= 1'b0;
      tx_hdr       <= '0;
    end else begin
      tx_valid     <= ctl[8].valid;
      tx_first     <= ctl[8].valid && ctl[8].first;
      tx_symbol    <= ctl[8].symbol;
      tx_z_i       <= round_sat16(total_i8);
      tx_z_q       <= round_sat16(total_q8);
      tx_hdr_valid <= ctl[8].valid && ctl[8].first;
      if (ctl[8].valid && ctl[8].first)
        tx_hdr <= header;
    end
  end

endmodule
