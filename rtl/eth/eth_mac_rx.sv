// Receive framing in eth_rxc: SFD search, FCS check and removal, frame status.
module eth_mac_rx (
  input  logic       eth_rxc,
  input  logic       rst_eth_rx_n,
  input  logic [7:0] rx_byte,
  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic       fifo_ready,    // write side of the receive FIFO out of reset
  input  logic       fifo_full,
  output logic       push,
  output logic [9:0] push_data      // {good, last, byte}
);

  // Register after the data and FCS of a correct frame
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {SKIP, HUNT, FRAME} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  delay [5];           // the last four bytes are the FCS at the frame end
  logic [6:0]  count;               // bytes after the SFD, held at 64
  logic        frame_error;
  logic        overflow;
  logic        lost;

  eth_crc32 u_crc (.crc(crc), .data(rx_byte), .crc_next(crc_next));

  // FIFO WRITE
  // A push that finds the FIFO full loses its byte and makes the frame bad.
  // A frame end that finds it full is pushed again, so that the reader
  // always sees the end of a frame it has started. A FIFO that is not ready
  // when a byte is due was cleared by a reset, and the rest of the frame is
  // dropped. Before the first byte is due the frame can still wait for the
  // end of a reset.
  logic push_failed;
  logic end_retry;
  logic byte_due;
  logic frame_good;

  assign push_failed = push && fifo_ready && fifo_full;
  assign end_retry   = push_failed && push_data[8];
  assign byte_due    = state == FRAME && rx_dv && count >= 7'd5 && !lost && fifo_ready;
  assign frame_good  = crc == CRC_RESIDUE && count[6] && !frame_error && !overflow && !push_failed;

  // FRAMING
  always_ff @(posedge eth_rxc or negedge rst_eth_rx_n) begin
    if (!rst_eth_rx_n) begin
      state       <= SKIP;
      crc         <= '1;
      count       <= '0;
      frame_error <= 1'b0;
      overflow    <= 1'b0;
      lost        <= 1'b0;
      push        <= 1'b0;
      push_data   <= '0;
      for (int i = 0; i < 5; i++)
        delay[i] <= '0;
    end else begin
      if (end_retry)
        push_data[9] <= 1'b0;
      else
        push <= 1'b0;

      case (state)
        // after a reset or a bad start, wait for the line to go idle
        SKIP:
          if (!rx_dv)
            state <= HUNT;

        HUNT:
          if (rx_dv) begin
            if (rx_byte == 8'hD5 && !rx_er) begin
              state       <= FRAME;
              crc         <= '1;
              count       <= '0;
              frame_error <= 1'b0;
              overflow    <= 1'b0;
              lost        <= 1'b0;
            end else if (rx_byte != 8'h55 || rx_er) begin
              state <= SKIP;
            end
          end

        FRAME:
          if (rx_dv) begin
            crc      <= crc_next;
            delay[0] <= rx_byte;
            for (int i = 1; i < 5; i++)
              delay[i] <= delay[i-1];
            if (!count[6])
              count <= count + 7'd1;
            if (rx_er)
              frame_error <= 1'b1;
            if (!fifo_ready && count >= 7'd5)
              lost <= 1'b1;
            if (push_failed)
              overflow <= 1'b1;

            if (byte_due) begin
              if (end_retry) begin
                overflow <= 1'b1;
              end else begin
                push      <= 1'b1;
                push_data <= {2'b00, delay[4]};
              end
            end
          end else begin
            state <= HUNT;
            if (!lost && fifo_ready && count != 7'd0 && !end_retry) begin
              push      <= 1'b1;
              push_data <= {frame_good, 1'b1, delay[4]};
            end
          end

        default:
          state <= SKIP;
      endcase
    end
  end

endmodule
