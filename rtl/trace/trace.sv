// Trace unit: stream taps and trigger in clk_core, write FIFOs and the SDRAM controller.
module trace #(
  parameter int RECORDS           = 3855,
  parameter int SDRAM_INIT_CYCLES = 20_000
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               por_core_n,
  input  logic               sample_phase,

  // aligner
  input  logic               smp_valid,
  input  logic [10:0]        smp_index,
  input  logic [15:0]        smp_symbol,
  input  logic [2:0]         smp_port_valid,
  input  logic [2:0][15:0]   smp_y_i,
  input  logic [2:0][15:0]   smp_y_q,
  input  logic [2:0][15:0]   smp_x_i,
  input  logic [2:0][15:0]   smp_x_q,

  // fft_rx
  input  logic [2:0]         bin_valid,
  input  logic [2:0][9:0]    bin_k,
  input  logic [2:0][17:0]   bin_i,
  input  logic [2:0][17:0]   bin_q,
  input  logic [2:0][15:0]   bin_tag,

  // canceller
  input  logic [2:0]         tx_valid,
  input  logic [2:0]         tx_first,
  input  logic [2:0][2:0]    tx_symbol,
  input  logic [2:0][15:0]   tx_z_i,
  input  logic [2:0][15:0]   tx_z_q,
  input  logic [2:0]         tx_hdr_valid,
  input  logic [2:0][47:0]   tx_hdr,

  // trigger
  input  logic [15:0]        status_set_version,
  input  logic [2:0]         status_train_state,
  input  logic               trig_in,          // pin, asynchronous
  output logic               trig_out,

  // registers, clk_core
  input  logic               reg_we,
  input  logic [3:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  output logic               armed,

  // SDRAM
  input  logic               clk_sdram,
  input  logic               rst_sdram_n,
  input  logic               por_sdram_n,
  output logic               sdram_clk,
  output logic               sdram_cke,
  output logic               sdram_cs_n,
  output logic               sdram_ras_n,
  output logic               sdram_cas_n,
  output logic               sdram_we_n,
  output logic [1:0]         sdram_ba,
  output logic [11:0]        sdram_a,
  output logic [3:0]         sdram_dqm,
  inout  wire  [31:0]        sdram_dq,

  // readout, clk_eth
  input  logic               clk_eth,
  input  logic               rst_eth_n,
  input  logic               rd_req,
  input  logic [22:0]        rd_addr,
  input  logic [8:0]         rd_count,
  output logic               rd_ack,
  output logic               rd_valid,
  output logic [31:0]        rd_data,
  input  logic               rd_pop
);

  // CAPTURE
  logic [1:0]       wr_en, wr_full, wr_ready;
  logic [1:0][35:0] wr_data;
  logic             init_done;
  logic             drained;

  trace_capture #(.RECORDS(RECORDS)) u_capture (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .por_n              (por_core_n),
    .sample_phase       (sample_phase),
    .smp_valid          (smp_valid),
    .smp_index          (smp_index),
    .smp_symbol         (smp_symbol),
    .smp_port_valid     (smp_port_valid),
    .smp_y_i            (smp_y_i),
    .smp_y_q            (smp_y_q),
    .smp_x_i            (smp_x_i),
    .smp_x_q            (smp_x_q),
    .bin_valid          (bin_valid),
    .bin_k              (bin_k),
    .bin_i              (bin_i),
    .bin_q              (bin_q),
    .bin_tag            (bin_tag),
    .tx_valid           (tx_valid),
    .tx_first           (tx_first),
    .tx_symbol          (tx_symbol),
    .tx_z_i             (tx_z_i),
    .tx_z_q             (tx_z_q),
    .tx_hdr_valid       (tx_hdr_valid),
    .tx_hdr             (tx_hdr),
    .status_set_version (status_set_version),
    .status_train_state (status_train_state),
    .trig_in            (trig_in),
    .trig_out           (trig_out),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .armed              (armed),
    .wr_en              (wr_en),
    .wr_data            (wr_data),
    .wr_full            (wr_full),
    .wr_ready           (wr_ready),
    .sdram_init_done    (init_done),
    .sdram_drained      (drained)
  );

  // WRITE FIFOS
  // A register stage follows each FIFO head, so the controller's decisions
  // start from flops and not from the block RAM's output.
  logic [1:0]       fifo_valid, fifo_pop;
  logic [1:0][35:0] fifo_data;
  logic [1:0][9:0]  fifo_level;
  logic [1:0]       head_valid, head_pop;
  logic [1:0][35:0] head_data;
  logic [1:0][9:0]  head_level;

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(36), .DEPTH(512)) u_fifo (
      .wr_clk   (clk_core),
      .wr_rst_n (rst_core_n),
      .wr_en    (wr_en[s]),
      .wr_data  (wr_data[s]),
      .wr_full  (wr_full[s]),
      .wr_ready (wr_ready[s]),
      .rd_clk   (clk_sdram),
      .rd_rst_n (rst_sdram_n),
      .rd_pop   (fifo_pop[s]),
      .rd_valid (fifo_valid[s]),
      .rd_data  (fifo_data[s]),
      .rd_level (fifo_level[s]),
      .rd_ready ()            // the controller sees a reset through its own rst_sdram_n
    );
    /* verilator lint_on PINCONNECTEMPTY */

    fifo_head_stage #(.WIDTH(36), .LEVEL_W(10)) u_head (
      .clk       (clk_sdram),
      .rst_n     (rst_sdram_n),
      .src_valid (fifo_valid[s]),
      .src_data  (fifo_data[s]),
      .src_level (fifo_level[s]),
      .src_pop   (fifo_pop[s]),
      .valid     (head_valid[s]),
      .data      (head_data[s]),
      .level     (head_level[s]),
      .pop       (head_pop[s])
    );
  end

  // Both heads empty, for the end of a capture. The capture side waits long
  // enough after its last write for that word to reach the head first.
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n)
      drained <= 1'b0;
    else
      drained <= !fifo_valid[0] && !fifo_valid[1] && !head_valid[0] && !head_valid[1];
  end

  // SDRAM CONTROLLER
  sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) u_sdram (
    .clk_sdram   (clk_sdram),
    .rst_sdram_n (rst_sdram_n),
    .por_sdram_n (por_sdram_n),
    .wr_valid    (head_valid),
    .wr_data     (head_data),
    .wr_pop      (head_pop),
    .wr_level    (head_level),
    .clk_eth     (clk_eth),
    .rst_eth_n   (rst_eth_n),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_count    (rd_count),
    .rd_ack      (rd_ack),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop),
    .init_done   (init_done),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

endmodule
