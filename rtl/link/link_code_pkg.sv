// 8b/10b line code and frame checks shared by the link units.
package link_code_pkg;

  // Not every unit uses every constant or table of this package.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_5 = 8'hBC;
  /* verilator lint_on UNUSEDPARAM */

  // abcdei fghj, bit a at bit 9
  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
  localparam logic [9:0] K28_0_NEG = 10'b0011110100;
  localparam logic [9:0] K28_0_POS = 10'b1100001011;

  // DISPARITY CLASSES
  // A sub-block either leaves the running disparity alone or requires one
  // value before it and sets another after it, packed as {fixed, need, after}.
  typedef struct packed {
    logic fixed;       // sub-block constrains the running disparity
    logic need;        // required value before, 1 for positive
    logic after;       // value after
  } disp_class_t;

  // 5B/6B AND 3B/4B TABLES

  function automatic logic [5:0] six_neg(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_neg(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic int unsigned ones6(input logic [5:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]) + int'(v[4]) + int'(v[5]);
  endfunction

  function automatic int unsigned ones4(input logic [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  // The positive column is the complement wherever the negative code is
  // unbalanced, and for the two balanced codes that carry a disparity (D.7, D.x.3).
  function automatic logic [5:0] six_pos(input logic [4:0] x);
    logic [5:0] code = six_neg(x);
    return (ones6(code) != 3 || code == 6'b111000) ? ~code : code;
  endfunction

  function automatic logic [3:0] four_pos(input logic [2:0] y);
    logic [3:0] code = four_neg(y);
    return (ones4(code) != 2 || code == 4'b1100) ? ~code : code;
  endfunction

  function automatic disp_class_t class6(input logic [5:0] code);
    case (ones6(code))
      4: return 3'b101;
      2: return 3'b110;
      default: begin
        if (code == 6'b111000) return 3'b100;
        if (code == 6'b000111) return 3'b111;
        return 3'b000;
      end
    endcase
  endfunction

  function automatic disp_class_t class4(input logic [3:0] code);
    case (ones4(code))
      3: return 3'b101;
      1: return 3'b110;
      default: begin
        if (code == 4'b1100) return 3'b100;
        if (code == 4'b0011) return 3'b111;
        return 3'b000;
      end
    endcase
  endfunction

  // ENCODER
  // Data bytes and the two controls K28.0 and K28.5 only. Written as small
  // tables on x and y so that each code bit stays a shallow function.
  function automatic logic six_flips(input logic [4:0] x);
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd7, 5'd8, 5'd15, 5'd16,
      5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [10:0] encode(input logic [7:0] value, input logic control,
                                         input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_mid;
    logic       alternate;
    logic       four_unbalanced;

    if (control) begin
      if (value == K28_5)
        return rd ? {1'b0, K28_5_POS} : {1'b1, K28_5_NEG};
      return rd ? {1'b1, K28_0_POS} : {1'b0, K28_0_NEG};
    end

    x = value[4:0];
    y = value[7:5];
    six    = (rd && six_flips(x)) ? ~six_neg(x) : six_neg(x);
    rd_mid = rd ^ (six_flips(x) && x != 5'd7);

    alternate = y == 3'd7 &&
                ((!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                 (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    four_unbalanced = y == 3'd0 || y == 3'd4 || y == 3'd7;
    if (alternate)
      four = rd_mid ? 4'b1000 : 4'b0111;
    else if (rd_mid && (four_unbalanced || y == 3'd3))
      four = ~four_neg(y);
    else
      four = four_neg(y);
    return {rd_mid ^ four_unbalanced, six, four};
  endfunction

  // DECODER LOOKUP
  // Returns {valid, value}, and for the 3b/4b part {valid, alternate 7, value}.
  // Which of the two 7 codes a 5b/6b code allows is left to the caller.
  function automatic logic [5:0] decode6(input logic [5:0] code);
    for (int x = 0; x < 32; x++) begin
      if (code == six_neg(5'(x)) || code == six_pos(5'(x)))
        return {1'b1, 5'(x)};
    end
    return '0;
  endfunction

  function automatic logic [4:0] decode4(input logic [3:0] code);
    if (code == 4'b0111 || code == 4'b1000)
      return {1'b1, 1'b1, 3'd7};
    for (int y = 0; y < 8; y++) begin
      if (code == four_neg(3'(y)) || code == four_pos(3'(y)))
        return {1'b1, 1'b0, 3'(y)};
    end
    return '0;
  endfunction

  // Both lookups as constant tables, so that synthesis sees plain
  // functions of six and four inputs rather than chains of compares.
  function automatic logic [64*6-1:0] build_decode6();
    logic [64*6-1:0] table_bits;
    for (int c = 0; c < 64; c++)
      table_bits[c*6 +: 6] = decode6(6'(c));
    return table_bits;
  endfunction

  function automatic logic [16*5-1:0] build_decode4();
    logic [16*5-1:0] table_bits;
    for (int c = 0; c < 16; c++)
      table_bits[c*5 +: 5] = decode4(4'(c));
    return table_bits;
  endfunction

  function automatic logic [64*3-1:0] build_class6();
    logic [64*3-1:0] table_bits;
    for (int c = 0; c < 64; c++)
      table_bits[c*3 +: 3] = class6(6'(c));
    return table_bits;
  endfunction

  function automatic logic [16*3-1:0] build_class4();
    logic [16*3-1:0] table_bits;
    for (int c = 0; c < 16; c++)
      table_bits[c*3 +: 3] = class4(4'(c));
    return table_bits;
  endfunction

  /* verilator lint_off UNUSEDPARAM */
  localparam logic [64*6-1:0] DECODE6_TABLE = build_decode6();
  localparam logic [16*5-1:0] DECODE4_TABLE = build_decode4();
  localparam logic [64*3-1:0] CLASS6_TABLE  = build_class6();
  localparam logic [16*3-1:0] CLASS4_TABLE  = build_class4();
  /* verilator lint_on UNUSEDPARAM */

  // Bit order in time (a first, at bit 0) from the code order (a at bit 9).
  function automatic logic [9:0] time_order(input logic [9:0] code);
    logic [9:0] bits;
    for (int i = 0; i < 10; i++)
      bits[i] = code[9 - i];
    return bits;
  endfunction

  // CHECK SUMS

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

endpackage
