// 1,024-point radix-2^2 single-path delay feedback FFT, one point per en step.
module fft_sdf #(
  parameter bit CLOCK_PIPE = 1'b0,  // 1: layer c steps c clocks after en
  parameter bit EN_AHEAD   = 1'b0   // 1: en comes one clock early, each layer registers its own copy
) (
  input  logic               clk,
  input  logic               rst_n,        // asynchronous, active low
  input  logic               en,           // advance one point
  input  logic               in_first,     // with en: point 0 of a frame
  input  logic [9:0]         in_scale,     // bit s-1 = scale flag of stage s, taken with in_first
  input  logic               in_inverse,   // conjugate in and out, taken with in_first
  input  logic signed [17:0] in_i, in_q,
  output logic               out_valid,    // a real output point (pipeline filled)
  output logic               out_first,    // position 0 of a frame
  output logic [9:0]         out_pos,      // bit-reversed position j, the bin is bitrev10(j)
  output logic signed [17:0] out_i, out_q,
  output logic               out_inverse   // mode of the frame at the output
);

  // Register layers: 0 input, stages at 1 2 5 6 9 10 13 14 17 18, twiddle
  // products and results after each stage pair, 19 output.
  localparam int LAYERS = 20;
  localparam int OUT_LAYER = LAYERS - 1;

  typedef logic signed [17:0] sample_t;

  // FRAME MODE: [10] inverse, [9:0] scale flags
  typedef logic [10:0] mode_t;

  function automatic int stage_layer(int stage);
    return stage + 2 * ((stage - 1) / 2);
  endfunction

  function automatic int stage_delay(int stage);
    return 512 >> (stage - 1);
  endfunction

  // Sum of the feedback delays of all stages at or before a layer.
  function automatic int delay_sum(int layer);
    int total = 0;
    for (int stage = 1; stage <= 10; stage++)
      if (stage_layer(stage) <= layer)
        total += stage_delay(stage);
    return total;
  endfunction

  // Position at a layer on the step of in_first. A stepped layer sees the
  // point the layer before took one step earlier, a lagging layer the same point.
  function automatic logic [9:0] first_position(int layer, int delay);
    return 10'((-(CLOCK_PIPE ? 0 : layer) - delay) & 1023);
  endfunction

  function automatic sample_t neg_sat(sample_t value);
    return (value == -18'sd131072) ? 18'sd131071 : -value;
  endfunction

  // Overflow is read from the top bits, which keeps comparators off the carry chains.
  function automatic sample_t sat18(logic signed [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111)
      return value[17:0];
    else
      return value[19] ? -18'sd131072 : 18'sd131071;
  endfunction

  // The sum already carries the rounding bit when scaled. A scaled difference
  // of full-scale values reaches 2^17 and is clipped like an unscaled sum.
  function automatic sample_t fold(logic signed [19:0] value, logic scale);
    return sat18(scale ? value >>> 1 : value);
  endfunction

  // LAYER ENABLES
  logic [LAYERS-1:0] layer_en, layer_first;

  if (CLOCK_PIPE) begin : g_lag
    logic [LAYERS-1:1] en_delay, first_delay;

    // Kept per instance. The three receive FFTs see the same en, and yosys
    // would otherwise merge their chains into one set of layer enables with
    // about a thousand loads each across all three FFTs.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        en_delay    <= '0;
        first_delay <= '0;
      end else begin
        en_delay    <= {en_delay[LAYERS-2:1], en};
        first_delay <= {first_delay[LAYERS-2:1], en & in_first};
      end
    end

    assign layer_en    = {en_delay, en};
    assign layer_first = {first_delay, in_first};
  end else if (EN_AHEAD) begin : g_copies
    // A continuous stream enables every layer in the same clock, about 2,100
    // flops in all. One registered copy a layer keeps each net to about a
    // hundred loads.
    (* keep *) logic [LAYERS-1:0] en_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        en_copy <= '0;
      else
        en_copy <= {LAYERS{en}};
    end

    assign layer_en    = en_copy;
    assign layer_first = {LAYERS{in_first}};
  end else begin : g_step
    assign layer_en    = {LAYERS{en}};
    assign layer_first = {LAYERS{in_first}};
  end

  // LAYER GATES
  // A layer's data flops load only on its step, so each layer has a gate:
  // half rate in the receive FFTs, idle between runs in the denoiser. Flops
  // that load on a frame start or hold a resync stay on clk with the step.
  logic [LAYERS-1:0] layer_gclk, layer_gen;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (layer_en[layer]),
      .test_enable (1'b0),
      .gclk        (layer_gclk[layer]),
      .gen         (layer_gen[layer])
    );
  end

  // INPUT LAYER
  logic [9:0] in_count, in_position;
  logic       resync;
  logic       valid [11];   // frame at stage s is real
  mode_t      mode [11];
  sample_t    stage_re [11], stage_im [11];   // index 0 input, s output of stage s
  sample_t    node_re [1:10], node_im [1:10];   // input of stage s

  assign in_position = in_first ? 10'd0 : in_count;

  // An early in_first restarts the frame count, so every frame in flight is dropped.
  assign resync = layer_en[0] & in_first & (in_count != 10'd0);

  logic     in_valid;
  mode_t    in_mode;
  sample_t  in_re, in_im;

  always_ff @(posedge layer_gclk[0] or negedge rst_n) begin
    if (!rst_n)
      in_count <= '0;
    else if (layer_gen[0])
      in_count <= in_position + 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (layer_en[0] && in_position == 10'd0)
      in_valid <= in_first;
  end

  // Mode flops have no reset, so a constant mode from the instance folds away.
  always_ff @(posedge clk) begin
    if (layer_en[0] && in_position == 10'd0)
      in_mode <= {in_inverse, in_scale};
  end

  always_ff @(posedge layer_gclk[0]) begin
    if (layer_gen[0]) begin
      in_re <= in_i;
      in_im <= (in_first ? in_inverse : in_mode[10]) ? neg_sat(in_q) : in_q;
    end
  end

  assign valid[0]    = in_valid;
  assign mode[0]     = in_mode;
  assign stage_re[0] = in_re;
  assign stage_im[0] = in_im;

  // STAGES
  for (genvar s = 1; s <= 10; s++) begin : g_stage
    localparam int LAYER = stage_layer(s);
    localparam int DELAY = stage_delay(s);
    localparam int DBITS = 10 - s;

    logic       step;
    logic [9:0] count, position;
    logic       frame_valid;
    mode_t      frame_mode;
    sample_t    out_re, out_im;
    logic       pair_half, rotate, scale;
    sample_t    x_re, x_im, y_re, y_im;
    sample_t    store_re, store_im, result_re, result_im;
    logic signed [19:0] sum_re, sum_im, diff_re, diff_im;
    (* keep *) logic signed [19:0] raw_diff_re, raw_diff_im;   // stops yosys merging the round add into the subtract

    assign step = layer_en[LAYER];
    assign x_re = node_re[s];
    assign x_im = node_im[s];

    always_ff @(posedge layer_gclk[LAYER] or negedge rst_n) begin
      if (!rst_n)
        count <= '0;
      else if (layer_gen[LAYER])
        count <= position + 10'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        frame_valid <= 1'b0;
      else if (resync)
        frame_valid <= 1'b0;
      else if (step && position == 10'd0)
        frame_valid <= valid[s-1];
    end

    always_ff @(posedge clk) begin
      if (step && position == 10'd0)
        frame_mode <= mode[s-1];
    end

    assign position   = layer_first[LAYER] ? first_position(LAYER, delay_sum(LAYER - 1)) : count;
    assign valid[s]   = frame_valid;
    assign mode[s]    = frame_mode;
    assign pair_half  = position[DBITS];
    assign scale      = frame_mode[s-1];

    // Odd stages hand the x1 - x3 quarter on multiplied by -j.
    if (s % 2 == 1) begin : g_rotate
      assign rotate = position[DBITS-1] & ~pair_half;
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    // BUTTERFLY
    assign sum_re      = 20'(y_re) + 20'(x_re) + 20'(scale);
    assign sum_im      = 20'(y_im) + 20'(x_im) + 20'(scale);
    assign raw_diff_re = 20'(y_re) - 20'(x_re);
    assign raw_diff_im = 20'(y_im) - 20'(x_im);
    assign diff_re     = raw_diff_re + 20'(scale);
    assign diff_im     = raw_diff_im + 20'(scale);

    always_comb begin
      if (pair_half) begin
        store_re  = fold(diff_re, scale);
        store_im  = fold(diff_im, scale);
        result_re = fold(sum_re, scale);
        result_im = fold(sum_im, scale);
      end else begin
        store_re  = x_re;
        store_im  = x_im;
        result_re = rotate ? y_im : y_re;
        result_im = rotate ? neg_sat(y_re) : y_im;
      end
    end

    always_ff @(posedge layer_gclk[LAYER]) begin
      if (layer_gen[LAYER]) begin
        out_re <= result_re;
        out_im <= result_im;
      end
    end

    assign stage_re[s] = out_re;
    assign stage_im[s] = out_im;

    // FEEDBACK DELAY
    if (DELAY >= 16) begin : g_ram
      logic [35:0] delay_out;

      // The read runs one step ahead, at the address written on the next step.
      mem_dp #(
        .WIDTH   (36),
        .DEPTH   (DELAY),
        .OUT_REG (1'b0)
      ) u_delay (
        .clk     (clk),
        .wr_en   (step),
        .wr_addr (position[DBITS-1:0]),
        .wr_data ({store_re, store_im}),
        .rd_en   (step),
        .rd_addr (position[DBITS-1:0] + DBITS'(1)),
        .rd_data (delay_out)
      );

      assign y_re = delay_out[35:18];
      assign y_im = delay_out[17:0];
    end else begin : g_reg
      sample_t line_re [DELAY], line_im [DELAY];

      always_ff @(posedge layer_gclk[LAYER]) begin
        if (layer_gen[LAYER]) begin
          line_re[0] <= store_re;
          line_im[0] <= store_im;
          for (int k = 1; k < DELAY; k++) begin
            line_re[k] <= line_re[k-1];
            line_im[k] <= line_im[k-1];
          end
        end
      end

      assign y_re = line_re[DELAY-1];
      assign y_im = line_im[DELAY-1];
    end
  end

  // TWIDDLE MULTIPLIERS
  for (genvar i = 0; i < 4; i++) begin : g_twiddle
    localparam int LAYER = 4 * i + 2;
    localparam int QBITS = 8 - 2 * i;

    logic        rom_step;
    logic [9:0]  count, position;
    logic [1:0]  quarter;
    logic [QBITS+1:0] factor;
    logic [9:0]  exponent;
    logic [35:0] twiddle;
    sample_t     twiddle_re, twiddle_im;
    logic signed [35:0] product_rr, product_ii, product_ri, product_ir;
    // The bits below 2^15 drop out of the rounding, so they go unread.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic signed [35:0] sum_re, sum_im;   // keeps the round add a short chain
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] rounded_re, rounded_im;
    sample_t     result_re, result_im;

    assign rom_step = layer_en[LAYER];

    // Position of the point entering the stage output register, which the
    // ROM word must meet in the product layer.
    always_ff @(posedge layer_gclk[LAYER] or negedge rst_n) begin
      if (!rst_n)
        count <= '0;
      else if (layer_gen[LAYER])
        count <= position + 10'd1;
    end

    assign position = layer_first[LAYER] ? first_position(LAYER, delay_sum(LAYER)) : count;

    assign quarter = position[QBITS+1:QBITS];

    always_comb begin
      case (quarter)
        2'd1:    factor = {1'b0, position[QBITS-1:0], 1'b0};
        2'd2:    factor = (QBITS+2)'(position[QBITS-1:0]);
        2'd3:    factor = (QBITS+2)'(position[QBITS-1:0]) + {position[QBITS-1:0], 1'b0};
        default: factor = '0;
      endcase
    end

    assign exponent = 10'(factor) << (2 * i);

    // The stages read 511, 127, 31 and 7 distinct exponents, so only the
    // first table takes block RAM.
    mem_rom #(
      .WIDTH     (36),
      .DEPTH     (1024),
      .INIT_FILE ("rtl/fft/fft_twiddle.hex"),
      .LOGIC     (i != 0)
    ) u_rom (
      .clk     (clk),
      .rd_en   (rom_step),
      .rd_addr (exponent),
      .rd_data (twiddle)
    );

    assign twiddle_re = twiddle[35:18];
    assign twiddle_im = twiddle[17:0];

    always_ff @(posedge layer_gclk[LAYER + 1]) begin
      if (layer_gen[LAYER + 1]) begin
        product_rr <= stage_re[2*i+2] * twiddle_re;
        product_ii <= stage_im[2*i+2] * twiddle_im;
        product_ri <= stage_re[2*i+2] * twiddle_im;
        product_ir <= stage_im[2*i+2] * twiddle_re;
      end
    end

    // Magnitudes stay below 2^34, so the 36-bit sums cannot wrap.
    assign sum_re     = product_rr - product_ii;
    assign sum_im     = product_ri + product_ir;
    assign rounded_re = 20'((sum_re[35:15] + 21'sd1) >>> 1);
    assign rounded_im = 20'((sum_im[35:15] + 21'sd1) >>> 1);

    always_ff @(posedge layer_gclk[LAYER + 2]) begin
      if (layer_gen[LAYER + 2]) begin
        result_re <= sat18(rounded_re);
        result_im <= sat18(rounded_im);
      end
    end

    assign node_re[2*i+3] = result_re;
    assign node_im[2*i+3] = result_im;
  end

  // STAGE LINKS
  assign node_re[1] = stage_re[0];
  assign node_im[1] = stage_im[0];

  for (genvar s = 2; s <= 10; s++) begin : g_link
    if (s % 2 == 0) begin : g_direct
      assign node_re[s] = stage_re[s-1];
      assign node_im[s] = stage_im[s-1];
    end
  end

  // OUTPUT LAYER
  logic       out_step;
  logic [9:0] out_count, out_position;
  logic       frame_valid, frame_inverse, valid_now, inverse_now;

  assign out_step = layer_en[OUT_LAYER];

  always_ff @(posedge layer_gclk[OUT_LAYER] or negedge rst_n) begin
    if (!rst_n)
      out_count <= '0;
    else if (layer_gen[OUT_LAYER])
      out_count <= out_position + 10'd1;
  end

  assign out_position = layer_first[OUT_LAYER] ? first_position(OUT_LAYER, delay_sum(OUT_LAYER)) : out_count;

  assign valid_now   = (out_position == 10'd0) ? valid[10] : frame_valid;
  assign inverse_now = (out_position == 10'd0) ? mode[10][10] : frame_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
    end else begin
      out_valid <= out_step & valid_now & ~resync;
      out_first <= out_step & valid_now & ~resync & (out_position == 10'd0);
      if (resync)
        frame_valid <= 1'b0;
      else if (out_step)
        frame_valid <= valid_now;
    end
  end

  always_ff @(posedge layer_gclk[OUT_LAYER] or negedge rst_n) begin
    if (!rst_n) begin
      out_pos     <= '0;
      out_inverse <= 1'b0;
    end else if (layer_gen[OUT_LAYER]) begin
      out_pos     <= out_position;
      out_inverse <= inverse_now & valid_now;
    end
  end

  always_ff @(posedge layer_gclk[OUT_LAYER]) begin
    if (layer_gen[OUT_LAYER]) begin
      frame_inverse <= inverse_now;
      out_i <= stage_re[10];
      out_q <= inverse_now ? neg_sat(stage_im[10]) : stage_im[10];
    end
  end

endmodule
