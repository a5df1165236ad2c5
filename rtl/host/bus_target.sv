// Target end of one register bus crossing: request synchronizer, access strobe and held read data.
module bus_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,               // clk_eth level
  output logic        ack,               // to clk_eth
  output logic        access,            // first clock of an access
  output logic        active,            // from access until done
  input  logic        done,
  input  logic [31:0] result,
  output logic [31:0] rdata              // to clk_eth, held until the next access
);

  typedef enum logic [1:0] {REARM, IDLE, BUSY, ANSWER} state_t;

  state_t state;
  logic   req_seen;

  // The synchronizer leaves reset showing a request, so that a request still
  // standing from before the reset is never taken. The target waits for it to
  // drop and arms on the next rising edge.
  sync_bits #(.RESET_VALUE(1'b1)) u_req (.clk, .rst_n, .d(req), .q(req_seen));

  assign access = state == IDLE && req_seen;
  assign active = access || state == BUSY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REARM;
      ack   <= 1'b0;
      rdata <= '0;
    end else begin
      case (state)
        REARM: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE, BUSY: begin
          if (active && done) begin
            rdata <= result;
            state <= ANSWER;
          end else if (active) begin
            state <= BUSY;
          end
        end
        default: begin
          ack   <= 1'b1;
          state <= REARM;
        end
      endcase
    end
  end

endmodule
