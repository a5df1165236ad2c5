// Behavioural stand-in for the FFT engine with its ports and frame timing, for denoiser tests only.
`ifndef STANDIN_EXTRA
`define STANDIN_EXTRA 12
`endif

module fft_sdf #(
  parameter bit EN_AHEAD = 1'b0   // 1: en comes one clock early, as the real engine takes it
) (
  input  logic clk, rst_n,
  input  logic en,
  input  logic in_first,
  input  logic [9:0] in_scale,
  input  logic in_inverse,
  input  logic signed [17:0] in_i, in_q,
  output logic out_valid,
  output logic out_first,
  output logic [9:0] out_pos,
  output logic signed [17:0] out_i, out_q,
  output logic out_inverse
);

  // Point j of a frame leaves with the push LATENCY points after its input
  // position, as in a delay-feedback pipeline with EXTRA register stages.
  localparam int POINTS  = 1024;
  localparam int HISTORY = 4096;
  localparam int LATENCY = POINTS + `STANDIN_EXTRA;

  logic step;

  if (EN_AHEAD) begin : g_ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        step <= 1'b0;
      else
        step <= en;
    end
  end else begin : g_now
    assign step = en;
  end

  logic [35:0] twiddle [POINTS];
  initial $readmemh("rtl/fft/fft_twiddle.hex", twiddle);

  // ARITHMETIC
  function automatic longint sat18(input longint v);
    if (v > 131071) return 131071;
    if (v < -131072) return -131072;
    return v;
  endfunction

  function automatic longint rnd(input longint v, input int shift);
    return (v + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint combine(input longint a, input longint b, input bit scaled);
    return scaled ? rnd(a + b, 1) : sat18(a + b);
  endfunction

  typedef longint frame_t [POINTS];

  task automatic transform(inout frame_t re, inout frame_t im, input logic [9:0] scale,
                           input bit inverse);
    longint xr [4], xi [4], ar [4], ai [4], br [4], bi [4];
    longint tr, ti, wr, wi;
    int len, quarter, e, f;
    bit first, second;
    if (inverse)
      for (int k = 0; k < POINTS; k++) im[k] = sat18(-im[k]);
    for (int i = 0; i < 5; i++) begin
      len = POINTS >> (2 * i);
      quarter = len / 4;
      first = scale[2 * i];
      second = scale[2 * i + 1];
      for (int o = 0; o < POINTS; o += len)
        for (int n = 0; n < quarter; n++) begin
          for (int k = 0; k < 4; k++) begin
            xr[k] = re[o + n + k * quarter];
            xi[k] = im[o + n + k * quarter];
          end
          ar[0] = combine(xr[0], xr[2], first);  ai[0] = combine(xi[0], xi[2], first);
          ar[2] = combine(xr[0], -xr[2], first); ai[2] = combine(xi[0], -xi[2], first);
          ar[1] = combine(xr[1], xr[3], first);  ai[1] = combine(xi[1], xi[3], first);
          tr = combine(xr[1], -xr[3], first);    ti = combine(xi[1], -xi[3], first);
          ar[3] = ti;                            ai[3] = sat18(-tr);
          br[0] = combine(ar[0], ar[1], second); bi[0] = combine(ai[0], ai[1], second);
          br[1] = combine(ar[0], -ar[1], second); bi[1] = combine(ai[0], -ai[1], second);
          br[2] = combine(ar[2], ar[3], second); bi[2] = combine(ai[2], ai[3], second);
          br[3] = combine(ar[2], -ar[3], second); bi[3] = combine(ai[2], -ai[3], second);
          if (i < 4) begin
            f = 4 ** i;
            for (int k = 1; k < 4; k++) begin
              e = (k == 1 ? 2 : k == 2 ? 1 : 3) * n * f;
              wr = longint'(signed'(twiddle[e][35:18]));
              wi = longint'(signed'(twiddle[e][17:0]));
              tr = sat18(rnd(br[k] * wr - bi[k] * wi, 16));
              ti = sat18(rnd(br[k] * wi + bi[k] * wr, 16));
              br[k] = tr;
              bi[k] = ti;
            end
          end
          for (int k = 0; k < 4; k++) begin
            re[o + n + k * quarter] = br[k];
            im[o + n + k * quarter] = bi[k];
          end
        end
    end
    if (inverse)
      for (int k = 0; k < POINTS; k++) im[k] = sat18(-im[k]);
  endtask

  // PUSH HISTORY
  longint   pushes;
  int       position;
  logic     mode_inverse;
  logic [9:0] mode_scale;
  longint   in_re [HISTORY], in_im [HISTORY];
  longint   res_re [HISTORY], res_im [HISTORY];
  int       pos_hist [HISTORY];
  bit       inv_hist [HISTORY];
  frame_t   work_re, work_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes      <= 0;
      position    <= POINTS - 1;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_pos     <= '0;
      out_i       <= '0;
      out_q       <= '0;
      out_inverse <= 1'b0;
    end else if (step) begin
      automatic int slot = int'(pushes % HISTORY);
      automatic int point = in_first ? 0 : (position + 1) % POINTS;
      automatic bit inverse = in_first ? in_inverse : mode_inverse;
      automatic logic [9:0] scale = in_first ? in_scale : mode_scale;
      automatic longint back;
      automatic int old;
      if (in_first) begin
        mode_inverse <= in_inverse;
        mode_scale   <= in_scale;
      end
      in_re[slot]    = longint'(in_i);
      in_im[slot]    = longint'(in_q);
      pos_hist[slot] = point;
      inv_hist[slot] = inverse;
      position      <= point;

      if (point == POINTS - 1) begin
        for (int k = 0; k < POINTS; k++) begin
          old = int'((pushes - POINTS + 1 + k) % HISTORY);
          work_re[k] = in_re[old];
          work_im[k] = in_im[old];
        end
        transform(work_re, work_im, scale, inverse);
        for (int k = 0; k < POINTS; k++) begin
          old = int'((pushes - POINTS + 1 + k) % HISTORY);
          res_re[old] = work_re[k];
          res_im[old] = work_im[k];
        end
      end

      back = pushes - LATENCY;
      if (back >= 0) begin
        old = int'(back % HISTORY);
        out_valid   <= 1'b1;
        out_first   <= pos_hist[old] == 0;
        out_pos     <= 10'(pos_hist[old]);
        out_i       <= 18'(res_re[old]);
        out_q       <= 18'(res_im[old]);
        out_inverse <= inv_hist[old];
      end
      pushes <= pushes + 1;
    end
  end

endmodule
