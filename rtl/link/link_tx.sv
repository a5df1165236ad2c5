// Transmit side of the three ports: release queues, frame builders and the forwarded clock pattern.
module link_tx #(
  parameter int RELEASE_DELAY = 8250,   // clk_rx from symbol-end mark to release
  parameter int OWN_PERIOD    = 6912    // clk_tx per symbol of the own cadence
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tx_valid     [3],
  input  logic        tx_first     [3],
  input  logic [2:0]  tx_symbol    [3],
  input  logic [15:0] tx_z_i       [3],
  input  logic [15:0] tx_z_q       [3],
  input  logic        tx_hdr_valid [3],
  input  logic [47:0] tx_hdr       [3],
  output logic [2:0]  fifo_overflow,      // sticky, clk_core
  input  logic        fifo_overflow_clear,

  input  logic        clk_rx,
  input  logic        rst_queue_n,        // release queues, power-on and input clock loss only
  input  logic        mark         [3],
  input  logic [1:0]  mark_pos     [3],
  output logic [2:0]  queue_overflow,     // sticky, clk_rx
  input  logic        queue_overflow_clear,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        input_up,           // clk_tx level from the supervisor
  output logic [3:0]  tx_bits      [6],   // lane 2p + (0 = I, 1 = Q), [0] first in time
  output logic [3:0]  tx_clk_bits,
  output logic [2:0]  frame_abort,        // pulses, clk_tx
  output logic [2:0]  frame_resync,
  output logic [2:0]  release_late,       // sticky, clk_tx
  input  logic        release_late_clear,
  output logic [2:0]  own_cadence         // clk_tx, a port sends idle frames on its own cadence
);

  // The output clock is high in bits 0 and 2 of every group, so each of its
  // edges falls on a bit boundary (edge-aligned, 300 MHz).
  assign tx_clk_bits = 4'b0101;

  // CHARACTER GRID
  // The grid and every port take their own copy of the tx reset, each one
  // flop deep, so the grid and the serializers still leave reset together.
  logic [2:0] phase;
  logic       grid_rst_n;

  reset_copy u_grid_copy (.clk(clk_tx), .rst_in_n(rst_tx_n), .rst_out_n(grid_rst_n));

  always_ff @(posedge clk_tx or negedge grid_rst_n) begin
    if (!grid_rst_n)
      phase <= '0;
    else
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

  // PORTS
  for (genvar p = 0; p < 3; p++) begin : g_port
    logic       release_tx;
    logic [1:0] release_fits;
    logic       marks_active;
    logic       port_rst_queue_n, port_rst_tx_n;

    reset_copy u_queue_copy (.clk(clk_rx), .rst_in_n(rst_queue_n), .rst_out_n(port_rst_queue_n));
    reset_copy u_tx_copy    (.clk(clk_tx), .rst_in_n(rst_tx_n),    .rst_out_n(port_rst_tx_n));

    link_tx_release #(.RELEASE_DELAY(RELEASE_DELAY)) u_release (
      .clk_rx        (clk_rx),
      .rst_queue_n   (port_rst_queue_n),
      .mark          (mark[p]),
      .mark_pos      (mark_pos[p]),
      .queue_overflow(queue_overflow[p]),
      .queue_overflow_clear,
      .clk_tx        (clk_tx),
      .rst_tx_n      (port_rst_tx_n),
      .release_tx    (release_tx),
      .release_fits  (release_fits),
      .marks_active  (marks_active)
    );

    link_tx_port #(.PORT(2'(p)), .OWN_PERIOD(OWN_PERIOD)) u_port (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .tx_valid     (tx_valid[p]),
      .tx_first     (tx_first[p]),
      .tx_symbol    (tx_symbol[p]),
      .tx_z_i       (tx_z_i[p]),
      .tx_z_q       (tx_z_q[p]),
      .tx_hdr_valid (tx_hdr_valid[p]),
      .tx_hdr       (tx_hdr[p]),
      .fifo_overflow(fifo_overflow[p]),
      .fifo_overflow_clear,
      .clk_tx       (clk_tx),
      .rst_tx_n     (port_rst_tx_n),
      .phase        (phase),
      .input_up     (input_up),
      .release_tx   (release_tx),
      .release_fits (release_fits),
      .marks_active (marks_active),
      .lane_i_bits  (tx_bits[2 * p]),
      .lane_q_bits  (tx_bits[2 * p + 1]),
      .frame_abort  (frame_abort[p]),
      .frame_resync (frame_resync[p]),
      .release_late (release_late[p]),
      .release_late_clear,
      .own_cadence  (own_cadence[p])
    );
  end

endmodule
