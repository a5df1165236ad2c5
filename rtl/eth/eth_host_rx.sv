// Receive parser: sorts each frame from the MAC into ARP request, host request or drop.
module eth_host_rx #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_00_fd_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hc0_a8_01_32,
  parameter logic [15:0] UDP_PORT    = 16'd4660
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_last,
  input  logic        rx_good,

  // verdict, two clocks after the last byte
  output logic        frame_done,
  output logic        frame_arp,
  output logic        frame_request,

  // fields of that frame, held until the seventh byte of the next one
  output logic [47:0] peer_mac,          // ARP sender or Ethernet source
  output logic [31:0] peer_ip,           // ARP sender or IPv4 source
  output logic [15:0] peer_port,
  output logic [31:0] req_session,
  output logic [15:0] req_sequence,
  output logic [7:0]  req_opcode,
  output logic [7:0]  req_count,
  output logic [31:0] req_address,
  output logic [31:0] req_data
);

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP  = 16'h0806;

  // BYTE POSITION
  // Every flag below is set up from the first byte of a frame, so the flags
  // of a frame stay readable in the clock after its last byte even when the
  // next frame starts right away.
  // The header checks decode only the low six bits, qualified by a flop that
  // is set for the first 64 bytes, to keep the capture enables short.
  logic [10:0] position;
  logic [5:0]  index;
  logic        in_header;
  logic        first;
  logic        take;

  assign take  = rx_valid;
  assign index = position[5:0];
  assign first = in_header && (index == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      in_header <= 1'b1;
    end else if (take) begin
      position <= rx_last ? 11'd0 : (position == 11'h7ff ? position : position + 11'd1);
      if (rx_last)
        in_header <= 1'b1;
      else if (index == 6'd63)
        in_header <= 1'b0;
    end
  end

  function automatic logic at(input logic [5:0] place);
    return in_header && (index == place);
  endfunction

  // DESTINATION
  logic dest_mine;
  logic dest_broadcast;
  logic [7:0] own_byte;

  always_comb begin
    own_byte = 8'h00;
    if (in_header && index < 6'd6)
      own_byte = MAC_ADDRESS[8*(5 - index[2:0]) +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dest_mine      <= 1'b0;
      dest_broadcast <= 1'b0;
    end else if (take) begin
      if (first) begin
        dest_mine      <= (rx_data == own_byte);
        dest_broadcast <= (rx_data == 8'hff);
      end else if (in_header && index < 6'd6) begin
        dest_mine      <= dest_mine & (rx_data == own_byte);
        dest_broadcast <= dest_broadcast & (rx_data == 8'hff);
      end
    end
  end

  // ETHER TYPE
  // Decoded into flops at its second byte, so that the checks of later bytes
  // start from a flop.
  logic type_high;
  logic is_arp;
  logic is_ipv4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_high <= 1'b0;
      is_arp    <= 1'b0;
      is_ipv4   <= 1'b0;
    end else if (take) begin
      if (first) begin
        is_arp  <= 1'b0;
        is_ipv4 <= 1'b0;
      end
      if (at(6'd12))
        type_high <= (rx_data == TYPE_ARP[15:8]);
      if (at(6'd13)) begin
        is_arp  <= type_high && (rx_data == TYPE_ARP[7:0]);
        is_ipv4 <= type_high && (rx_data == TYPE_IPV4[7:0]);
      end
    end
  end

  // FIELD CAPTURE
  logic [15:0] total_length;
  logic [15:0] udp_length;

  function automatic logic in_range(input logic [5:0] low, input logic [5:0] high);
    return in_header && index >= low && index <= high;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_length <= '0;
      udp_length   <= '0;
      peer_mac     <= '0;
      peer_ip      <= '0;
      peer_port    <= '0;
      req_session  <= '0;
      req_sequence <= '0;
      req_opcode   <= '0;
      req_count    <= '0;
      req_address  <= '0;
      req_data     <= '0;
    end else if (take) begin
      if (in_range(6'd6, 6'd11) || (is_arp && in_range(6'd22, 6'd27)))
        peer_mac <= {peer_mac[39:0], rx_data};
      if ((is_ipv4 && in_range(6'd26, 6'd29)) || (is_arp && in_range(6'd28, 6'd31)))
        peer_ip <= {peer_ip[23:0], rx_data};
      if (in_range(6'd16, 6'd17))
        total_length <= {total_length[7:0], rx_data};
      if (in_range(6'd34, 6'd35))
        peer_port <= {peer_port[7:0], rx_data};
      if (in_range(6'd38, 6'd39))
        udp_length <= {udp_length[7:0], rx_data};
      if (in_range(6'd42, 6'd45))
        req_session <= {req_session[23:0], rx_data};
      if (in_range(6'd46, 6'd47))
        req_sequence <= {req_sequence[7:0], rx_data};
      if (at(6'd48))
        req_opcode <= rx_data;
      if (at(6'd49))
        req_count <= rx_data;
      if (in_range(6'd50, 6'd53))
        req_address <= {req_address[23:0], rx_data};
      if (in_range(6'd54, 6'd57))
        req_data <= {req_data[23:0], rx_data};
    end
  end

  // FIXED HEADER BYTES
  // IPv4 is taken without options (IHL 5), not fragmented (MF 0, offset 0),
  // protocol UDP, to our address and port. The UDP checksum is not checked.
  logic       check_byte;
  logic [7:0] check_mask;
  logic [7:0] check_value;
  logic       header_ok;

  always_comb begin
    check_byte  = 1'b0;
    check_mask  = 8'hff;
    check_value = 8'h00;
    if (is_arp && in_header) begin
      check_byte = 1'b1;
      case (index)
        6'd14: check_value = 8'h00;
        6'd15: check_value = 8'h01;
        6'd16: check_value = 8'h08;
        6'd17: check_value = 8'h00;
        6'd18: check_value = 8'h06;
        6'd19: check_value = 8'h04;
        6'd20: check_value = 8'h00;
        6'd21: check_value = 8'h01;
        6'd38: check_value = IP_ADDRESS[31:24];
        6'd39: check_value = IP_ADDRESS[23:16];
        6'd40: check_value = IP_ADDRESS[15:8];
        6'd41: check_value = IP_ADDRESS[7:0];
        default: check_byte = 1'b0;
      endcase
    end else if (is_ipv4 && in_header) begin
      check_byte = 1'b1;
      case (index)
        6'd14: check_value = 8'h45;
        6'd20: check_mask  = 8'h3f;
        6'd21: check_value = 8'h00;
        6'd23: check_value = 8'h11;
        6'd30: check_value = IP_ADDRESS[31:24];
        6'd31: check_value = IP_ADDRESS[23:16];
        6'd32: check_value = IP_ADDRESS[15:8];
        6'd33: check_value = IP_ADDRESS[7:0];
        6'd36: check_value = UDP_PORT[15:8];
        6'd37: check_value = UDP_PORT[7:0];
        default: check_byte = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      header_ok <= 1'b0;
    else if (take) begin
      if (first)
        header_ok <= 1'b1;
      else if (check_byte && ((rx_data & check_mask) != check_value))
        header_ok <= 1'b0;
    end
  end

  // IPV4 HEADER CHECKSUM
  // Ten 16-bit words are summed without folding, then folded twice in the
  // clocks that follow. The fold runs every clock and is settled long
  // before the end of any frame that carries a request.
  logic [7:0]  previous_byte;
  logic [19:0] sum;
  logic [16:0] fold_once;
  logic [15:0] fold_twice;
  logic        checksum_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_byte <= '0;
      sum           <= '0;
    end else if (take) begin
      previous_byte <= rx_data;
      if (first)
        sum <= '0;
      else if (in_range(6'd14, 6'd33) && position[0])
        sum <= sum + {4'd0, previous_byte, rx_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_once   <= '0;
      fold_twice  <= '0;
      checksum_ok <= 1'b0;
    end else begin
      fold_once   <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
      fold_twice  <= fold_once[15:0] + {15'd0, fold_once[16]};
      checksum_ok <= (fold_twice == 16'hffff);
    end
  end

  // LENGTHS
  // The UDP payload must hold 12 bytes (16 for a WRITE), the UDP datagram
  // must fit the IPv4 packet and the packet must fit the frame. Padding
  // after the packet is ignored.
  logic [15:0] packet_end;       // position of the last byte of the IPv4 packet
  logic        packet_complete;
  logic        arp_complete;
  logic        lengths_ok;
  logic        payload_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_end <= '0;
      lengths_ok <= 1'b0;
      payload_ok <= 1'b0;
    end else begin
      packet_end <= total_length + 16'd13;
      lengths_ok <= (total_length >= 16'd28) && (udp_length >= 16'd20)
                    && ({1'b0, udp_length} + 17'd20 <= {1'b0, total_length});
      payload_ok <= (req_opcode != 8'd2) || (udp_length >= 16'd24);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_complete <= 1'b0;
      arp_complete    <= 1'b0;
    end else if (take) begin
      if (first) begin
        packet_complete <= 1'b0;
        arp_complete    <= 1'b0;
      end else begin
        if (packet_end[15:11] == '0 && position == packet_end[10:0])
          packet_complete <= 1'b1;
        if (at(6'd41))
          arp_complete <= 1'b1;
      end
    end
  end

  // VERDICT
  // The frame's flags are complete in the clock after its last byte.
  logic frame_end;
  logic frame_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end  <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      frame_end  <= take && rx_last;
      frame_good <= rx_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done    <= 1'b0;
      frame_arp     <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      frame_done    <= frame_end;
      frame_arp     <= frame_end && frame_good && is_arp && (dest_mine || dest_broadcast)
                       && header_ok && arp_complete;
      frame_request <= frame_end && frame_good && is_ipv4 && dest_mine && header_ok
                       && checksum_ok && packet_complete && lengths_ok && payload_ok;
    end
  end

endmodule
