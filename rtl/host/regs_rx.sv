// Receive-domain registers: lane and port state, frame error counters and their clear.
module regs_rx (
  input  logic        clk_rx,
  input  logic        rst_rx_n,

  // bus crossing
  input  logic        req,
  output logic        ack,
  input  logic        write,
  input  logic [2:0]  index,             // (address - 0x100) / 4
  input  logic        clear_bit,         // write data [0]
  output logic [31:0] rdata,

  // link_rx
  input  logic [3:0]  lane_locked [3],
  input  logic        port_up [3],
  input  logic        frame_error [3],   // pulses
  input  logic        bridge_overflow [3],
  output logic        overflow_clear     // pulse to the three link_rx
);

  localparam logic [2:0] LINK_STATUS = 3'd0;
  localparam logic [2:0] LINK_CLEAR  = 3'd4;

  logic        access;
  logic [31:0] result;
  logic        link_clear;

  // Every access ends in its first clock.
  /* verilator lint_off PINCONNECTEMPTY */
  bus_target u_target (
    .clk(clk_rx), .rst_n(rst_rx_n), .req, .ack, .access, .active(),
    .done(1'b1), .result, .rdata
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign link_clear = access && write && index == LINK_CLEAR && clear_bit;

  // FRAME ERROR COUNTERS
  logic [15:0] errors [3];

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      for (int p = 0; p < 3; p++)
        errors[p] <= '0;
      overflow_clear <= 1'b0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (link_clear)
          errors[p] <= '0;
        else if (frame_error[p] && errors[p] != 16'hffff)
          errors[p] <= errors[p] + 16'd1;
      end
      overflow_clear <= link_clear;
    end
  end

  // READ
  always_comb begin
    result = '0;
    case (index)
      LINK_STATUS: result = {13'd0, bridge_overflow[2], bridge_overflow[1], bridge_overflow[0], 1'b0,
                             port_up[2], port_up[1], port_up[0],
                             lane_locked[2], lane_locked[1], lane_locked[0]};
      3'd1:        result = {16'd0, errors[0]};
      3'd2:        result = {16'd0, errors[1]};
      3'd3:        result = {16'd0, errors[2]};
      default:     result = '0;
    endcase
  end

endmodule
