// Trace readout stand-in: answers rd_req from a FIFO that fills with gaps, and checks the handshake.
module trace_standin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_req,
  input  logic [22:0] rd_addr,
  input  logic [8:0]  rd_count,
  output logic        rd_ack,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_pop,
  input  logic        sdram_in_reset,
  input  logic        plant_pop
);

  localparam int LATENCY = 20;

  logic [31:0] fifo [$];
  int          errors;
  int          requests;
  int          produced;
  int          popped;
  int          wait_count;
  int          count;
  logic [22:0] address;
  logic        pop_seen;

  typedef enum {IDLE, START, FILL, DRAIN, RESET} state_t;
  state_t state;

  function automatic logic [31:0] word_at(input logic [22:0] word_address);
    return {1'b1, word_address, 8'h5a};
  endfunction

  assign pop_seen = rd_pop || plant_pop;

  task automatic error(input string text);
    $display("ERROR [trace] %0t: %s", $time, text);
    errors++;
  endtask

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      rd_ack   <= 1'b0;
      rd_valid <= 1'b0;
      rd_data  <= '0;
      fifo.delete();
    end else begin
      if (pop_seen) begin
        if (fifo.size() == 0)
          error("rd_pop without rd_valid");
        else
          void'(fifo.pop_front());
        popped++;
        if (popped > count)
          error($sformatf("%0d words popped, %0d requested", popped, count));
      end

      if (sdram_in_reset) begin
        fifo.delete();
        rd_ack <= 1'b0;
        state  <= RESET;
      end else begin
        case (state)
          IDLE:
            if (rd_req && !rd_ack) begin
              requests++;
              address    = rd_addr;
              count      = int'(rd_count);
              produced   = 0;
              popped     = 0;
              wait_count = LATENCY;
              state      <= START;
            end

          START: begin
            wait_count--;
            if (wait_count == 0) begin
              rd_ack <= 1'b1;
              if (count < 1 || count > 256)
                error($sformatf("rd_count %0d out of range", count));
              state  <= FILL;
            end
          end

          // a gap every seventh clock
          FILL: begin
            wait_count = (wait_count + 1) % 7;
            if (wait_count != 6) begin
              fifo.push_back(word_at(address + 23'(produced)));
              produced++;
              if (produced == count)
                state <= DRAIN;
            end
          end

          DRAIN:
            if (!rd_req) begin
              if (popped != count)
                error($sformatf("rd_req dropped after %0d of %0d words", popped, count));
              rd_ack <= 1'b0;
              state  <= IDLE;
            end

          RESET:
            if (!rd_req)
              state <= IDLE;

          default:
            state <= IDLE;
        endcase
      end

      if (rd_req && state inside {START, FILL, DRAIN} && (rd_addr != address || int'(rd_count) != count))
        error("rd_addr or rd_count changed while rd_req was high");
      if (state == FILL && !rd_req)
        error("rd_req dropped before the words were delivered");

      // the head is a flop output, as that of an asynchronous FIFO
      rd_valid <= fifo.size() != 0;
      rd_data  <= (fifo.size() != 0) ? fifo[0] : 32'hdead_beef;
    end
  end

endmodule
