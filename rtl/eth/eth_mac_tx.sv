// Transmit framing in clk_eth: preamble, SFD, padding, FCS and the interframe gap.
module eth_mac_tx (
  input  logic       clk_eth,
  input  logic       rst_eth_n,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_busy,
  output logic [7:0] out_byte,
  output logic       out_en,
  output logic       out_er,
  output logic       underrun        // pulse, a frame was ended with TX_ER
);

  localparam int MIN_LENGTH = 60;   // bytes before the FCS
  localparam int GAP_BYTES  = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  index;               // preamble, FCS and gap byte
  logic [5:0]  length;              // data and pad bytes, held at 63
  logic [31:0] crc;
  logic [31:0] crc_data;
  logic [31:0] crc_pad;

  eth_crc32 u_crc_data (.crc(crc), .data(tx_data), .crc_next(crc_data));
  eth_crc32 u_crc_pad  (.crc(crc), .data(8'h00),   .crc_next(crc_pad));

  assign tx_busy = state != IDLE;

  // The first byte is taken in the first DATA cycle, where tx_ready is high,
  // and every later byte in the cycles after it. tx_valid low in any of
  // these cycles ends the frame with TX_ER.
  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      state    <= IDLE;
      index    <= '0;
      length   <= '0;
      crc      <= '1;
      tx_ready <= 1'b0;
      out_byte <= '0;
      out_en   <= 1'b0;
      out_er   <= 1'b0;
      underrun <= 1'b0;
    end else begin
      tx_ready <= 1'b0;
      underrun <= 1'b0;
      out_er   <= 1'b0;

      case (state)
        IDLE: begin
          out_en   <= 1'b0;
          out_byte <= 8'h00;
          if (tx_valid) begin
            state    <= PREAMBLE;
            index    <= 4'd1;
            out_en   <= 1'b1;
            out_byte <= 8'h55;
          end
        end

        PREAMBLE: begin
          index <= index + 4'd1;
          if (index == 4'd7) begin
            state    <= DATA;
            tx_ready <= 1'b1;
            length   <= '0;
            crc      <= '1;
            out_byte <= 8'hD5;
          end else begin
            out_byte <= 8'h55;
          end
        end

        DATA:
          if (!tx_valid) begin
            state    <= GAP;
            index    <= '0;
            out_byte <= 8'h00;
            out_er   <= 1'b1;
            underrun <= 1'b1;
          end else begin
            out_byte <= tx_data;
            crc      <= crc_data;
            if (length != 6'd63)
              length <= length + 6'd1;
            if (tx_last) begin
              index <= '0;
              if (length >= 6'(MIN_LENGTH - 1))
                state <= FCS;
              else
                state <= PAD;
            end
          end

        PAD: begin
          out_byte <= 8'h00;
          crc      <= crc_pad;
          length   <= length + 6'd1;
          if (length == 6'(MIN_LENGTH - 1))
            state <= FCS;
        end

        FCS: begin
          out_byte <= ~crc[7:0];
          crc      <= {8'hFF, crc[31:8]};
          index    <= index + 4'd1;
          if (index == 4'd3) begin
            state <= GAP;
            index <= '0;
          end
        end

        GAP: begin
          out_en   <= 1'b0;
          out_byte <= 8'h00;
          index    <= index + 4'd1;
          if (index == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
