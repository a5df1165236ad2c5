// Soft reset timer: one fixed-length reset pulse in clk_ref per host request.
module soft_reset_ctrl #(
  parameter int WIDTH         = 6,
  parameter int PULSE_CYCLES  = 25       // 1 us of the 25 MHz reference
) (
  input  logic             ref_clk,
  input  logic             ref_rst_n,
  input  logic [WIDTH-1:0] request,      // clk_eth levels, held 16 clk_eth
  output logic [WIDTH-1:0] soft_reset
);

  localparam int COUNT_W = $clog2(PULSE_CYCLES);

  logic [WIDTH-1:0] request_seen, request_last;

  sync_bits #(.WIDTH(WIDTH)) u_request (.clk(ref_clk), .rst_n(ref_rst_n), .d(request), .q(request_seen));

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [COUNT_W-1:0] count;

    always_ff @(posedge ref_clk or negedge ref_rst_n) begin
      if (!ref_rst_n) begin
        request_last[b] <= 1'b0;
        count           <= '0;
        soft_reset[b]   <= 1'b0;
      end else begin
        request_last[b] <= request_seen[b];
        if (request_seen[b] && !request_last[b]) begin
          count         <= COUNT_W'(PULSE_CYCLES - 1);
          soft_reset[b] <= 1'b1;
        end else if (count != '0) begin
          count         <= count - 1'b1;
        end else begin
          soft_reset[b] <= 1'b0;
        end
      end
    end
  end

endmodule
