// Transmit side: builds ARP replies and UDP responses and feeds the MAC one byte a clock.
module eth_host_tx #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_00_fd_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hc0_a8_01_32,
  parameter logic [15:0] UDP_PORT    = 16'd4660
) (
  input  logic        clk,
  input  logic        rst_n,

  // requests, held until their sent pulse
  input  logic        arp_send,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_sent,
  input  logic        response_send,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [8:0]  response_base,
  input  logic [8:0]  response_words,
  output logic        response_sent,

  // replay store read port, two clocks of latency
  output logic        store_read,
  output logic [8:0]  store_read_address,
  input  logic [31:0] store_read_data,

  // MAC
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready
);

  localparam int DEPTH       = 8;
  localparam int START_LEVEL = 6;

  // IPv4 header words other than length and destination, summed once
  localparam logic [19:0] HEADER_SUM = 20'h04500 + 20'h04000 + 20'h04011
                                       + {4'd0, IP_ADDRESS[31:16]} + {4'd0, IP_ADDRESS[15:0]};

  typedef enum logic [1:0] {IDLE, PREPARE, RUN} state_t;

  state_t      state;
  logic        arp_frame;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [10:0] last_position;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [2:0]  prepare_step;
  logic [19:0] sum;
  logic [15:0] checksum;
  logic        frame_end;

  assign checksum = ~sum[15:0];

  // FRAME SETUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      arp_frame     <= 1'b0;
      dest_mac      <= '0;
      dest_ip       <= '0;
      dest_port     <= '0;
      ip_length     <= '0;
      udp_length    <= '0;
      last_position <= '0;
      prepare_step  <= '0;
      sum           <= '0;
    end else begin
      case (state)
        IDLE:
          if (arp_send) begin
            arp_frame     <= 1'b1;
            dest_mac      <= arp_mac;
            dest_ip       <= arp_ip;
            last_position <= 11'd41;
            prepare_step  <= '0;
            state         <= PREPARE;
          end else if (response_send) begin
            arp_frame     <= 1'b0;
            dest_mac      <= response_mac;
            dest_ip       <= response_ip;
            dest_port     <= response_port;
            ip_length     <= 16'd28 + {5'd0, response_words, 2'b00};
            udp_length    <= 16'd8 + {5'd0, response_words, 2'b00};
            last_position <= 11'd41 + {response_words, 2'b00};
            prepare_step  <= '0;
            state         <= PREPARE;
          end

        // header checksum, one addition a clock
        PREPARE: begin
          prepare_step <= prepare_step + 3'd1;
          case (prepare_step)
            3'd0:    sum <= HEADER_SUM + {4'd0, ip_length};
            3'd1:    sum <= sum + {4'd0, dest_ip[31:16]};
            3'd2:    sum <= sum + {4'd0, dest_ip[15:0]};
            3'd3:    sum <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
            default: begin
              sum   <= {4'd0, sum[15:0]} + {19'd0, sum[16]};
              state <= RUN;
            end
          endcase
        end

        RUN:
          if (frame_end)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // HEADER BYTES
  function automatic logic [7:0] udp_byte(input logic [5:0] at);
    case (at)
      6'd0:  return dest_mac[47:40];
      6'd1:  return dest_mac[39:32];
      6'd2:  return dest_mac[31:24];
      6'd3:  return dest_mac[23:16];
      6'd4:  return dest_mac[15:8];
      6'd5:  return dest_mac[7:0];
      6'd6:  return MAC_ADDRESS[47:40];
      6'd7:  return MAC_ADDRESS[39:32];
      6'd8:  return MAC_ADDRESS[31:24];
      6'd9:  return MAC_ADDRESS[23:16];
      6'd10: return MAC_ADDRESS[15:8];
      6'd11: return MAC_ADDRESS[7:0];
      6'd12: return 8'h08;
      6'd14: return 8'h45;
      6'd16: return ip_length[15:8];
      6'd17: return ip_length[7:0];
      6'd20: return 8'h40;                 // don't fragment
      6'd22: return 8'h40;                 // TTL 64
      6'd23: return 8'h11;
      6'd24: return checksum[15:8];
      6'd25: return checksum[7:0];
      6'd26: return IP_ADDRESS[31:24];
      6'd27: return IP_ADDRESS[23:16];
      6'd28: return IP_ADDRESS[15:8];
      6'd29: return IP_ADDRESS[7:0];
      6'd30: return dest_ip[31:24];
      6'd31: return dest_ip[23:16];
      6'd32: return dest_ip[15:8];
      6'd33: return dest_ip[7:0];
      6'd34: return UDP_PORT[15:8];
      6'd35: return UDP_PORT[7:0];
      6'd36: return dest_port[15:8];
      6'd37: return dest_port[7:0];
      6'd38: return udp_length[15:8];
      6'd39: return udp_length[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] arp_byte(input logic [5:0] at);
    case (at)
      6'd0:  return dest_mac[47:40];
      6'd1:  return dest_mac[39:32];
      6'd2:  return dest_mac[31:24];
      6'd3:  return dest_mac[23:16];
      6'd4:  return dest_mac[15:8];
      6'd5:  return dest_mac[7:0];
      6'd6:  return MAC_ADDRESS[47:40];
      6'd7:  return MAC_ADDRESS[39:32];
      6'd8:  return MAC_ADDRESS[31:24];
      6'd9:  return MAC_ADDRESS[23:16];
      6'd10: return MAC_ADDRESS[15:8];
      6'd11: return MAC_ADDRESS[7:0];
      6'd12: return 8'h08;
      6'd13: return 8'h06;
      6'd15: return 8'h01;
      6'd16: return 8'h08;
      6'd18: return 8'h06;
      6'd19: return 8'h04;
      6'd21: return 8'h02;                 // reply
      6'd22: return MAC_ADDRESS[47:40];
      6'd23: return MAC_ADDRESS[39:32];
      6'd24: return MAC_ADDRESS[31:24];
      6'd25: return MAC_ADDRESS[23:16];
      6'd26: return MAC_ADDRESS[15:8];
      6'd27: return MAC_ADDRESS[7:0];
      6'd28: return IP_ADDRESS[31:24];
      6'd29: return IP_ADDRESS[23:16];
      6'd30: return IP_ADDRESS[15:8];
      6'd31: return IP_ADDRESS[7:0];
      6'd32: return dest_mac[47:40];
      6'd33: return dest_mac[39:32];
      6'd34: return dest_mac[31:24];
      6'd35: return dest_mac[23:16];
      6'd36: return dest_mac[15:8];
      6'd37: return dest_mac[7:0];
      6'd38: return dest_ip[31:24];
      6'd39: return dest_ip[23:16];
      6'd40: return dest_ip[15:8];
      6'd41: return dest_ip[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] header_byte(input logic [5:0] at);
    return arp_frame ? arp_byte(at) : udp_byte(at);
  endfunction

  // BYTE GENERATOR
  // Stage A issues a position and, at the first byte of a payload word, the
  // store read. The word arrives two clocks later in stage C, where the byte
  // goes into the FIFO. The header byte is chosen in two steps, within each
  // group of eight in stage B and between the groups in stage C. A position
  // is issued only when the FIFO has room for everything in flight, so the
  // generator never has to stop a stage.
  logic [10:0] issue_position;
  logic        issue_done;
  logic        issue_payload;
  logic [1:0]  issue_lane;
  logic [8:0]  read_address;
  logic        issue;
  logic [3:0]  fifo_count;
  logic        b_valid, b_payload, b_last;
  logic [1:0]  b_lane;
  logic [7:0]  b_group [6];
  logic [2:0]  b_group_select;
  logic        c_valid, c_payload, c_last;
  logic [1:0]  c_lane;
  logic [7:0]  c_header;

  assign issue = (state == RUN) && !issue_done
                 && ({1'b0, fifo_count} + {4'd0, b_valid} + {4'd0, c_valid} < 5'(DEPTH));

  assign store_read         = issue && issue_payload && (issue_lane == 2'd0);
  assign store_read_address = read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_position <= '0;
      issue_done     <= 1'b0;
      issue_payload  <= 1'b0;
      issue_lane     <= '0;
      read_address   <= '0;
    end else if (state != RUN) begin
      issue_position <= '0;
      issue_done     <= 1'b0;
      issue_payload  <= 1'b0;
      issue_lane     <= '0;
      read_address   <= response_base;
    end else if (issue) begin
      issue_position <= issue_position + 11'd1;
      if (issue_position == last_position)
        issue_done <= 1'b1;
      if (issue_position == 11'd41)
        issue_payload <= 1'b1;
      if (issue_payload) begin
        issue_lane <= issue_lane + 2'd1;
        if (issue_lane == 2'd3)
          read_address <= read_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_payload <= 1'b0;
      b_last    <= 1'b0;
      b_lane    <= '0;
      b_group_select <= '0;
      for (int g = 0; g < 6; g++)
        b_group[g] <= '0;
      c_valid   <= 1'b0;
      c_payload <= 1'b0;
      c_last    <= 1'b0;
      c_lane    <= '0;
      c_header  <= '0;
    end else begin
      b_valid   <= issue;
      b_payload <= issue_payload;
      b_last    <= (issue_position == last_position);
      b_lane    <= issue_lane;
      b_group_select <= issue_position[5:3];
      for (int g = 0; g < 6; g++)
        b_group[g] <= header_byte({3'(g), issue_position[2:0]});
      c_valid   <= b_valid;
      c_payload <= b_payload;
      c_last    <= b_last;
      c_lane    <= b_lane;
      c_header  <= (b_group_select < 3'd6) ? b_group[b_group_select] : 8'h00;
    end
  end

  logic [7:0] c_byte;

  always_comb begin
    c_byte = c_header;
    if (c_payload)
      case (c_lane)
        2'd0:    c_byte = store_read_data[31:24];
        2'd1:    c_byte = store_read_data[23:16];
        2'd2:    c_byte = store_read_data[15:8];
        default: c_byte = store_read_data[7:0];
      endcase
  end

  // OUTPUT FIFO
  logic [8:0] fifo [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       started;
  logic       accept;

  assign tx_valid  = (fifo_count != '0) && (started || fifo_count >= 4'(START_LEVEL));
  assign tx_data   = fifo[read_pointer][7:0];
  assign tx_last   = fifo[read_pointer][8];
  assign accept    = tx_valid && (tx_ready || started);
  assign frame_end = accept && tx_last;

  always_ff @(posedge clk) begin
    if (c_valid)
      fifo[write_pointer] <= {c_last, c_byte};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      started       <= 1'b0;
    end else begin
      if (c_valid)
        write_pointer <= write_pointer + 3'd1;
      if (accept)
        read_pointer <= read_pointer + 3'd1;
      fifo_count <= fifo_count + {3'd0, c_valid} - {3'd0, accept};
      if (frame_end)
        started <= 1'b0;
      else if (accept)
        started <= 1'b1;
    end
  end

  // The sent pulses are not registered, so the request drops in the same
  // clock as this side returns to idle and is not taken twice.
  assign arp_sent      = frame_end && arp_frame;
  assign response_sent = frame_end && !arp_frame;

endmodule
