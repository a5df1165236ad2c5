// Canceller core: receive FFTs, tone buffers, correlators, denoiser, subtractors and their control.
module fdx_core #(
  parameter int TRAIN_LEN_RESET = 16,
  parameter int START_HOLDOFF   = 0,
  parameter int CHANGE_GAIN_RESET = 288
) (
  input  logic                clk,
  input  logic                rst_n,        // core reset, two synchronizer flops deep
  input  logic                por_n,
  output logic                sample_phase, // high in every second clock, for the aligner and trace

  // port aligner
  input  logic                smp_valid,
  input  logic [10:0]         smp_index,
  input  logic [15:0]         smp_symbol,
  input  logic                smp_train,
  input  logic [3:0]          smp_m,
  input  logic [2:0]          smp_port_valid,
  input  logic [2:0][15:0]    smp_y_i,
  input  logic [2:0][15:0]    smp_y_q,
  input  logic [2:0][15:0]    smp_x_i,
  input  logic [2:0][15:0]    smp_x_q,

  // link_tx, per port
  output logic [2:0]          tx_valid,
  output logic [2:0]          tx_first,
  output logic [2:0][2:0]     tx_symbol,
  output logic [2:0][15:0]    tx_z_i,
  output logic [2:0][15:0]    tx_z_q,
  output logic [2:0]          tx_hdr_valid,
  output logic [2:0][47:0]    tx_hdr,

  // host coefficient readback
  input  logic                host_rd_en,
  input  logic [1:0]          host_rd_port,
  input  logic [1:0]          host_rd_resp,
  input  logic                host_rd_bank,
  input  logic [9:0]          host_rd_addr,
  output logic [35:0]         host_rd_data,
  output logic                host_rd_ack,

  // registers
  input  logic                reg_train_len_we,
  input  logic [4:0]          reg_train_len,
  input  logic                reg_hold_we,
  input  logic                reg_hold,
  input  logic                reg_coef_clear,
  input  logic                reg_avg_shift_we,
  input  logic [2:0]          reg_avg_shift,
  input  logic                reg_change_gain_we,
  input  logic [8:0]          reg_change_gain,

  // status
  output logic [2:0]          status_train_state,
  output logic [1:0]          status_shadow_state,
  output logic                status_active_bank,
  output logic                status_coef_valid,
  output logic [15:0]         status_set_version,
  output logic [4:0]          status_train_len,
  output logic                status_hold,
  output logic                status_denoiser_busy,
  output logic [2:0]          status_avg_shift,
  output logic [2:0]          status_restart,
  output logic [2:0][31:0]    status_update_count,
  output logic [8:0]          status_change_gain,
  output logic [2:0][31:0]    status_change_count,
  output logic [2:0][31:0]    status_change_dist,
  output logic [2:0][31:0]    status_change_noise,
  output logic [2:0][31:0]    status_change_ref,

  // receive bins for the trace taps
  output logic [2:0]          fft_out_valid,
  output logic [2:0][9:0]     fft_out_k,
  output logic [2:0][17:0]    fft_out_i,
  output logic [2:0][17:0]    fft_out_q,
  output logic [2:0][15:0]    fft_out_tag
);

  // RESET COPIES
  // Each unit takes its own copy of the core reset as the third synchronizer
  // flop, so every core flop leaves reset on one edge and no single net runs
  // to all 3,400 of them across the multiplier rows.
  logic [2:0] fft_rst_n, corr_rst_n, canc_rst_n;
  logic       denoiser_rst_n, control_rst_n, phase_rst_n;

  for (genvar p = 0; p < 3; p++) begin : g_reset
    reset_copy fft_copy  (.clk(clk), .rst_in_n(rst_n), .rst_out_n(fft_rst_n[p]));
    reset_copy corr_copy (.clk(clk), .rst_in_n(rst_n), .rst_out_n(corr_rst_n[p]));
    reset_copy canc_copy (.clk(clk), .rst_in_n(rst_n), .rst_out_n(canc_rst_n[p]));
  end

  reset_copy denoiser_copy (.clk(clk), .rst_in_n(rst_n), .rst_out_n(denoiser_rst_n));
  reset_copy control_copy  (.clk(clk), .rst_in_n(rst_n), .rst_out_n(control_rst_n));
  reset_copy phase_copy    (.clk(clk), .rst_in_n(rst_n), .rst_out_n(phase_rst_n));

  // SAMPLE PHASE
  // A plain divider flop, because the phase is data to the aligner and the
  // FFTs. Flops that run at the sample rate get gates inside their units.
  always_ff @(posedge clk or negedge phase_rst_n) begin
    if (!phase_rst_n)
      sample_phase <= 1'b0;
    else
      sample_phase <= ~sample_phase;
  end

  // RECEIVE FFTS
  logic [15:0]       smp_tag;
  logic [2:0]        fft_valid;
  logic [2:0][9:0]   fft_k;
  logic [2:0][17:0]  fft_i, fft_q;
  logic [2:0][15:0]  fft_tag;

  assign smp_tag = {smp_symbol[7:0], smp_train, smp_m, smp_port_valid};

  for (genvar p = 0; p < 3; p++) begin : g_fft
    fft_rx fft (
      .clk          (clk),
      .rst_n        (fft_rst_n[p]),
      .sample_phase (sample_phase),
      .in_valid     (smp_valid),
      .in_index     (smp_index),
      .in_i         (smp_y_i[p]),
      .in_q         (smp_y_q[p]),
      .in_tag       (smp_tag),
      .out_valid    (fft_valid[p]),
      .out_k        (fft_k[p]),
      .out_i        (fft_i[p]),
      .out_q        (fft_q[p]),
      .out_tag      (fft_tag[p])
    );
  end

  assign fft_out_valid = fft_valid;
  assign fft_out_k     = fft_k;
  assign fft_out_i     = fft_i;
  assign fft_out_q     = fft_q;
  assign fft_out_tag   = fft_tag;

  // TONE BUFFERS
  // The three FFTs run in step, so port A's bin stream addresses all three
  // buffers and the read data meets every port's bins two clocks later.
  logic [2:0][15:0] tone_i, tone_q;

  for (genvar q = 0; q < 3; q++) begin : g_tones
    tone_buffer tones (
      .clk          (clk),
      .rst_n        (control_rst_n),
      .sample_phase (sample_phase),
      .smp_valid    (smp_valid),
      .smp_index    (smp_index),
      .smp_half     (smp_symbol[0]),
      .smp_x_i      (smp_x_i[q]),
      .smp_x_q      (smp_x_q[q]),
      .rd_en        (fft_valid[0]),
      .rd_half      (fft_tag[0][8]),
      .rd_k         (fft_k[0]),
      .tone_i       (tone_i[q]),
      .tone_q       (tone_q[q])
    );
  end

  // BIN DELAY TO THE TONES
  logic [2:0]       bin_valid [1:2];
  logic [2:0][9:0]  bin_k     [1:2];
  logic [2:0][17:0] bin_i     [1:2];
  logic [2:0][17:0] bin_q     [1:2];
  logic [2:0][15:0] bin_tag   [1:2];

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      for (int i = 1; i <= 2; i++) begin
        bin_valid[i] <= '0;
        bin_k[i]     <= '0;
        bin_tag[i]   <= '0;
      end
    end else begin
      bin_valid[1] <= fft_valid;
      bin_k[1]     <= fft_k;
      bin_tag[1]   <= fft_tag;
      bin_valid[2] <= bin_valid[1];
      bin_k[2]     <= bin_k[1];
      bin_tag[2]   <= bin_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    bin_i[1] <= fft_i;
    bin_q[1] <= fft_q;
    bin_i[2] <= bin_i[1];
    bin_q[2] <= bin_q[1];
  end

  // SUBTRACTOR GAP
  // The gap opens when tone 1023 has reached the subtractors and closes when
  // tone 0 leaves the FFT, two clocks ahead of them. A swap requested on
  // the last clock of the gap then lands exactly in time for the tone 0
  // latch and never inside a symbol.
  logic gap;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n)
      gap <= 1'b1;
    else if (fft_valid[0] && fft_k[0] == 10'd0)
      gap <= 1'b0;
    else if (bin_valid[2][0] && bin_k[2][0] == 10'd1023)
      gap <= 1'b1;
  end

  // COEFFICIENT CONTROL
  logic        acc_enable, acc_first;
  logic [1:0]  acc_m;
  logic [3:0]  acc_shift;
  logic [2:0]  acc_done;
  logic        denoiser_start, denoiser_reads_done, denoiser_set_done;
  logic        active_bank, coef_valid, coef_wr_bank;
  logic [15:0] set_version;
  logic [2:0][2:0] port_shift;
  logic [2:0]  store_busy;
  logic [2:0][31:0] dist_sum, ref_sum, noise_sum;
  logic        noise_done;

  coef_ctrl #(
    .TRAIN_LEN_RESET   (TRAIN_LEN_RESET),
    .START_HOLDOFF     (START_HOLDOFF),
    .CHANGE_GAIN_RESET (CHANGE_GAIN_RESET)
  ) control (
    .clk                 (clk),
    .rst_n               (control_rst_n),
    .por_n               (por_n),
    .bin_valid           (fft_valid[0]),
    .bin_k               (fft_k[0]),
    .bin_tag             (fft_tag[0]),
    .gap                 (gap),
    .acc_enable          (acc_enable),
    .acc_first           (acc_first),
    .acc_m               (acc_m),
    .acc_shift           (acc_shift),
    .acc_done            (&acc_done),
    .denoiser_start      (denoiser_start),
    .denoiser_reads_done (denoiser_reads_done),
    .denoiser_set_done   (denoiser_set_done),
    .coef_store_busy     (|store_busy),
    .dist_sum            (dist_sum),
    .ref_sum             (ref_sum),
    .noise_sum           (noise_sum),
    .noise_done          (noise_done),
    .active_bank         (active_bank),
    .set_version         (set_version),
    .coef_valid          (coef_valid),
    .coef_wr_bank        (coef_wr_bank),
    .port_shift          (port_shift),
    .reg_train_len_we    (reg_train_len_we),
    .reg_train_len       (reg_train_len),
    .reg_hold_we         (reg_hold_we),
    .reg_hold            (reg_hold),
    .reg_coef_clear      (reg_coef_clear),
    .reg_avg_shift_we    (reg_avg_shift_we),
    .reg_avg_shift       (reg_avg_shift),
    .reg_change_gain_we  (reg_change_gain_we),
    .reg_change_gain     (reg_change_gain),
    .train_len           (status_train_len),
    .hold                (status_hold),
    .avg_shift           (status_avg_shift),
    .restart             (status_restart),
    .update_count        (status_update_count),
    .change_gain         (status_change_gain),
    /* verilator lint_off PINCONNECTEMPTY */
    .change              (),       // pulse for the testbenches, not used here
    /* verilator lint_on PINCONNECTEMPTY */
    .change_count        (status_change_count),
    .change_dist         (status_change_dist),
    .change_noise        (status_change_noise),
    .change_ref          (status_change_ref),
    .train_state         (status_train_state),
    .shadow_state        (status_shadow_state)
  );

  assign status_active_bank = active_bank;
  assign status_coef_valid  = coef_valid;
  assign status_set_version = set_version;

  // DENOISER
  logic        acc_rd_en;
  logic [1:0]  acc_rd_port, acc_rd_resp;
  logic [9:0]  acc_rd_addr;
  logic [35:0] acc_rd_data;
  logic        coef_wr_en;
  logic [1:0]  coef_wr_port, coef_wr_resp;
  logic [9:0]  coef_wr_addr;
  logic [35:0] coef_wr_data;

  denoiser cleaner (
    .clk          (clk),
    .rst_n        (denoiser_rst_n),
    .start        (denoiser_start),
    .busy         (status_denoiser_busy),
    .reads_done   (denoiser_reads_done),
    .set_done     (denoiser_set_done),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_port  (acc_rd_port),
    .acc_rd_resp  (acc_rd_resp),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_data  (acc_rd_data),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_port (coef_wr_port),
    .coef_wr_resp (coef_wr_resp),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .noise_sum    (noise_sum),
    .noise_done   (noise_done)
  );

  // CORRELATORS
  logic [2:0][35:0] sums;
  logic [1:0]       read_port [1:2];

  for (genvar p = 0; p < 3; p++) begin : g_corr
    correlator corr (
      .clk          (clk),
      .rst_n        (corr_rst_n[p]),
      .sample_phase (sample_phase),
      .bin_valid    (bin_valid[2][p]),
      .bin_k        (bin_k[2][p]),
      .bin_i        (bin_i[2][p]),
      .bin_q        (bin_q[2][p]),
      .pilot_i      (tone_i[0]),
      .pilot_q      (tone_q[0]),
      .acc_enable   (acc_enable),
      .acc_first    (acc_first),
      .acc_m        (acc_m),
      .acc_shift    (acc_shift),
      .acc_done     (acc_done[p]),
      .rd_en        (acc_rd_en && acc_rd_port == 2'(p)),
      .rd_resp      (acc_rd_resp),
      .rd_addr      (acc_rd_addr),
      .rd_data      (sums[p])
    );
  end

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      read_port[1] <= '0;
      read_port[2] <= '0;
    end else begin
      read_port[1] <= acc_rd_port;
      read_port[2] <= read_port[1];
    end
  end

  always_comb begin
    case (read_port[2])
      2'd1:    acc_rd_data = sums[1];
      2'd2:    acc_rd_data = sums[2];
      default: acc_rd_data = sums[0];
    endcase
  end

  // CANCELLERS
  logic [2:0][35:0] host_data;
  logic [2:0]       host_ack;

  for (genvar p = 0; p < 3; p++) begin : g_canc
    canceller #(.PORT(p)) canc (
      .clk          (clk),
      .rst_n        (canc_rst_n[p]),
      .sample_phase (sample_phase),
      .bin_valid    (bin_valid[2][p]),
      .bin_k        (bin_k[2][p]),
      .bin_i        (bin_i[2][p]),
      .bin_q        (bin_q[2][p]),
      .bin_tag      (bin_tag[2][p]),
      .smp_symbol   (smp_symbol),
      .tone_i       (tone_i),
      .tone_q       (tone_q),
      .active_bank  (active_bank),
      .coef_valid   (coef_valid),
      .set_version  (set_version),
      .hold         (status_hold),
      .coef_wr_en   (coef_wr_en && coef_wr_port == 2'(p)),
      .coef_wr_resp (coef_wr_resp),
      .coef_wr_addr (coef_wr_addr),
      .coef_wr_data (coef_wr_data),
      .coef_wr_bank (coef_wr_bank),
      .avg_shift    (port_shift[p]),
      .store_busy   (store_busy[p]),
      .sum_clear    (denoiser_start),
      .dist_sum     (dist_sum[p]),
      .ref_sum      (ref_sum[p]),
      .host_rd_en   (host_rd_en && host_rd_port == 2'(p)),
      .host_rd_resp (host_rd_resp),
      .host_rd_bank (host_rd_bank),
      .host_rd_addr (host_rd_addr),
      .host_rd_data (host_data[p]),
      .host_rd_ack  (host_ack[p]),
      .tx_valid     (tx_valid[p]),
      .tx_first     (tx_first[p]),
      .tx_symbol    (tx_symbol[p]),
      .tx_z_i       (tx_z_i[p]),
      .tx_z_q       (tx_z_q[p]),
      .tx_hdr_valid (tx_hdr_valid[p]),
      .tx_hdr       (tx_hdr[p])
    );
  end

  assign host_rd_ack  = |host_ack;
  assign host_rd_data = host_ack[1] ? host_data[1] : (host_ack[2] ? host_data[2] : host_data[0]);

endmodule
