// Shared response denoiser: inverse pass, time window and forward pass of the nine responses on one FFT engine.
module denoiser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        reads_done,
  output logic        set_done,
  output logic        acc_rd_en,
  output logic [1:0]  acc_rd_port,
  output logic [1:0]  acc_rd_resp,
  output logic [9:0]  acc_rd_addr,
  input  logic [35:0] acc_rd_data,
  output logic        coef_wr_en,
  output logic [1:0]  coef_wr_port,
  output logic [1:0]  coef_wr_resp,
  output logic [9:0]  coef_wr_addr,
  output logic [35:0] coef_wr_data,
  output logic [2:0][31:0] noise_sum,    // taps outside the window, per receiving port
  output logic        noise_done
);

  localparam int WINDOW_LEN = 128;
  localparam int TAP_BANKS  = 3;
  localparam logic [4:0] LAST_SLOT      = 5'd19;  // 18 passes and two zero frames
  localparam logic [4:0] LAST_READ_SLOT = 5'd14;  // inverse pass of response 8
  localparam logic [4:0] FINAL_SLOT     = 5'd17;  // forward pass of response 8

  typedef enum logic [1:0] {
    KIND_INVERSE,
    KIND_FORWARD,
    KIND_FLUSH
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [3:0] response;
    logic [1:0] bank;       // tap buffer bank, response mod 3
  } plan_t;

  // FRAME SCHEDULE
  // A forward pass starts at least three frames after its inverse pass, and a
  // tap bank is refilled two frames after its forward pass, so the order holds
  // for any engine latency under two frames. Three banks are live at a time.
  function automatic plan_t slot_plan(input logic [4:0] slot);
    case (slot)
      5'd0:    return '{KIND_INVERSE, 4'd0, 2'd0};
      5'd1:    return '{KIND_INVERSE, 4'd1, 2'd1};
      5'd2:    return '{KIND_INVERSE, 4'd2, 2'd2};
      5'd3:    return '{KIND_FORWARD, 4'd0, 2'd0};
      5'd4:    return '{KIND_INVERSE, 4'd3, 2'd0};
      5'd5:    return '{KIND_FORWARD, 4'd1, 2'd1};
      5'd6:    return '{KIND_INVERSE, 4'd4, 2'd1};
      5'd7:    return '{KIND_FORWARD, 4'd2, 2'd2};
      5'd8:    return '{KIND_INVERSE, 4'd5, 2'd2};
      5'd9:    return '{KIND_FORWARD, 4'd3, 2'd0};
      5'd10:   return '{KIND_INVERSE, 4'd6, 2'd0};
      5'd11:   return '{KIND_FORWARD, 4'd4, 2'd1};
      5'd12:   return '{KIND_INVERSE, 4'd7, 2'd1};
      5'd13:   return '{KIND_FORWARD, 4'd5, 2'd2};
      5'd14:   return '{KIND_INVERSE, 4'd8, 2'd2};
      5'd15:   return '{KIND_FORWARD, 4'd6, 2'd0};
      5'd16:   return '{KIND_FORWARD, 4'd7, 2'd1};
      5'd17:   return '{KIND_FORWARD, 4'd8, 2'd2};
      default: return '{KIND_FLUSH, 4'd0, 2'd0};
    endcase
  endfunction

  // {port, source} of response r = 3p + q
  function automatic logic [3:0] response_pair(input logic [3:0] response);
    case (response)
      4'd0:    return {2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd2};
      4'd3:    return {2'd1, 2'd0};
      4'd4:    return {2'd1, 2'd1};
      4'd5:    return {2'd1, 2'd2};
      4'd6:    return {2'd2, 2'd0};
      4'd7:    return {2'd2, 2'd1};
      default: return {2'd2, 2'd2};
    endcase
  endfunction

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int b = 0; b < 10; b++)
      bitrev10[b] = value[9 - b];
  endfunction

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int b = 0; b < 7; b++)
      bitrev7[b] = value[6 - b];
  endfunction

  // RUN CONTROL
  // A start that arrives while the zero frames are still being pushed is
  // held and taken as soon as the engine stops, to avoid losing it.
  logic       issue_on;
  logic [4:0] issue_slot;
  logic [9:0] issue_point;
  logic       start_pending;
  logic       run_begin;
  logic       last_write;

  assign run_begin = !issue_on && (start_pending || (start && !busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_on      <= 1'b0;
      issue_slot    <= '0;
      issue_point   <= '0;
      start_pending <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (run_begin) begin
        issue_on    <= 1'b1;
        issue_slot  <= '0;
        issue_point <= '0;
      end else if (issue_on) begin
        issue_point <= issue_point + 10'd1;
        if (&issue_point) begin
          issue_slot <= issue_slot + 5'd1;
          if (issue_slot == LAST_SLOT)
            issue_on <= 1'b0;
        end
      end

      if (run_begin)
        start_pending <= 1'b0;
      else if (start && !busy)
        start_pending <= 1'b1;

      if (start && !busy)
        busy <= 1'b1;
      else if (last_write)
        busy <= 1'b0;
    end
  end

  // READ ISSUE
  plan_t      issue_plan;
  kind_t      issue_kind;
  logic [3:0] issue_pair;

  assign issue_plan = slot_plan(issue_slot);
  assign issue_kind = issue_plan.kind;
  assign issue_pair = response_pair(issue_plan.response);

  logic       in_window;
  logic       tap_rd_en;
  logic [8:0] tap_rd_addr;

  assign in_window = issue_point[9:7] == 3'd0;  // n < WINDOW_LEN

  logic       read_valid;
  logic       read_first;
  kind_t      read_kind;
  logic       read_window;
  logic       read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en   <= 1'b0;
      acc_rd_port <= '0;
      acc_rd_resp <= '0;
      acc_rd_addr <= '0;
      tap_rd_en   <= 1'b0;
      tap_rd_addr <= '0;
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_kind   <= KIND_FLUSH;
      read_window <= 1'b0;
      read_last   <= 1'b0;
    end else begin
      acc_rd_en   <= issue_on && issue_kind == KIND_INVERSE;
      acc_rd_port <= issue_pair[3:2];
      acc_rd_resp <= issue_pair[1:0];
      acc_rd_addr <= issue_point;
      tap_rd_en   <= issue_on && issue_kind == KIND_FORWARD && in_window;
      tap_rd_addr <= {issue_plan.bank, issue_point[6:0]};
      read_valid  <= issue_on;
      read_first  <= issue_on && issue_point == '0;
      read_kind   <= issue_kind;
      read_window <= in_window;
      read_last   <= issue_on && issue_slot == LAST_READ_SLOT && &issue_point;
    end
  end

  // READ LATENCY ALIGN
  logic  [1:0] align_valid;
  logic  [1:0] align_first;
  kind_t       align_kind [2];
  logic  [1:0] align_window;
  logic  [1:0] align_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid   <= '0;
      align_first   <= '0;
      align_kind[0] <= KIND_FLUSH;
      align_kind[1] <= KIND_FLUSH;
      align_window  <= '0;
      align_last    <= '0;
    end else begin
      align_valid   <= {align_valid[0], read_valid};
      align_first   <= {align_first[0], read_first};
      align_kind[0] <= read_kind;
      align_kind[1] <= align_kind[0];
      align_window  <= {align_window[0], read_window};
      align_last    <= {align_last[0], read_last};
    end
  end

  // ENGINE INPUT
  // Both the accumulator word and the tap word are registered here before the
  // engine, so the paths from the correlator RAMs end at this unit's flops.
  logic [35:0] tap_rd_data;
  logic        push_first;
  logic [9:0]  push_scale;
  logic        push_inverse;
  logic [35:0] push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_first   <= 1'b0;
      push_scale   <= '0;
      push_inverse <= 1'b0;
      push_data    <= '0;
      reads_done   <= 1'b0;
    end else begin
      push_first   <= align_first[1];
      push_scale   <= align_kind[1] == KIND_INVERSE ? 10'h3ff : 10'h000;
      push_inverse <= align_kind[1] == KIND_INVERSE;
      case (align_kind[1])
        KIND_INVERSE: push_data <= acc_rd_data;
        KIND_FORWARD: push_data <= align_window[1] ? tap_rd_data : '0;
        default:      push_data <= '0;
      endcase
      reads_done   <= align_last[1];
    end
  end

  logic               engine_valid;
  logic               engine_first;
  logic [9:0]         engine_pos;
  logic signed [17:0] engine_i;
  logic signed [17:0] engine_q;
  logic               engine_inverse;

  // The engine registers align_valid[1] itself, one copy a layer, so its
  // layers step in the clock after, with push_first and push_data.
  fft_sdf #(
    .EN_AHEAD    (1'b1)
  ) u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (align_valid[1]),
    .in_first    (push_first),
    .in_scale    (push_scale),
    .in_inverse  (push_inverse),
    .in_i        (push_data[35:18]),
    .in_q        (push_data[17:0]),
    .out_valid   (engine_valid),
    .out_first   (engine_first),
    .out_pos     (engine_pos),
    .out_i       (engine_i),
    .out_q       (engine_q),
    .out_inverse (engine_inverse)
  );

  // OUTPUT FRAME TRACKING
  // Leftover zero frames of the previous run leave the engine first. They are
  // forward frames, so the first inverse frame to emerge is I0 of this run.
  logic       out_wait;
  logic       out_track;
  logic [4:0] out_slot;
  logic       frame_track;
  logic [4:0] frame_slot;

  always_comb begin
    frame_track = out_track;
    frame_slot  = out_slot;
    if (engine_valid && engine_first) begin
      if (out_wait && engine_inverse) begin
        frame_track = 1'b1;
        frame_slot  = '0;
      end else if (out_track) begin
        frame_slot = out_slot + 5'd1;
      end
    end
  end

  plan_t      frame_plan;
  kind_t      frame_kind;
  logic [3:0] frame_pair;
  logic       frame_point;
  logic       frame_end;

  assign frame_plan     = slot_plan(frame_slot);
  assign frame_kind     = frame_plan.kind;
  assign frame_pair     = response_pair(frame_plan.response);
  assign frame_point    = engine_valid && frame_track;
  assign frame_end      = frame_point && frame_slot == FINAL_SLOT && &engine_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wait  <= 1'b0;
      out_track <= 1'b0;
      out_slot  <= '0;
    end else begin
      if (run_begin)
        out_wait <= 1'b1;
      else if (engine_valid && engine_first && engine_inverse)
        out_wait <= 1'b0;
      out_track <= frame_track && !frame_end;
      out_slot  <= frame_slot;
    end
  end

  // TAP STORE
  // Only taps n < WINDOW_LEN are kept. They are the points with j[2:0] = 0,
  // stored at n in the bank of the response.
  logic        tap_wr_en;
  logic [8:0]  tap_wr_addr;
  logic [35:0] tap_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_wr_en   <= 1'b0;
      tap_wr_addr <= '0;
      tap_wr_data <= '0;
    end else begin
      tap_wr_en   <= frame_point && frame_kind == KIND_INVERSE && engine_pos[2:0] == 3'd0;
      tap_wr_addr <= {frame_plan.bank, bitrev7(engine_pos[9:3])};
      tap_wr_data <= {engine_i, engine_q};
    end
  end

  mem_dp #(
    .WIDTH   (36),
    .DEPTH   (TAP_BANKS * WINDOW_LEN),
    .OUT_REG (1'b1)
  ) u_taps (
    .clk     (clk),
    .wr_en   (tap_wr_en),
    .wr_addr (tap_wr_addr),
    .wr_data (tap_wr_data),
    .rd_en   (tap_rd_en),
    .rd_addr (tap_rd_addr),
    .rd_data (tap_rd_data)
  );

  // NOISE SUMS
  // The taps that the window zeroes (n >= WINDOW_LEN, so j[2:0] != 0) are
  // summed before the window, as |I| + |Q|, per port of the response. The
  // tap register above takes every engine output, kept or not.
  logic             noise_en;
  logic [1:0]       noise_port;
  logic             noise_last;
  logic             word_en;
  logic [1:0]       word_port;
  logic             word_last;
  logic [18:0]      noise_word;

  function automatic logic [17:0] magnitude(input logic signed [17:0] value);
    return value[17] ? 18'(-value) : 18'(value);
  endfunction

  always_ff @(posedge clk)
    noise_word <= 19'(magnitude(tap_wr_data[35:18])) + 19'(magnitude(tap_wr_data[17:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_en   <= 1'b0;
      noise_port <= '0;
      noise_last <= 1'b0;
      word_en    <= 1'b0;
      word_port  <= '0;
      word_last  <= 1'b0;
      noise_done <= 1'b0;
      noise_sum  <= '0;
    end else begin
      noise_en   <= frame_point && frame_kind == KIND_INVERSE && engine_pos[2:0] != 3'd0;
      noise_port <= frame_pair[3:2];
      noise_last <= frame_point && frame_slot == LAST_READ_SLOT && &engine_pos;
      word_en    <= noise_en;
      word_port  <= noise_port;
      word_last  <= noise_last;
      noise_done <= word_last;
      for (int p = 0; p < 3; p++)
        if (run_begin)
          noise_sum[p] <= '0;
        else if (word_en && word_port == 2'(p))
          noise_sum[p] <= noise_sum[p] + 32'(noise_word);
    end
  end

  // COEFFICIENT WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en   <= 1'b0;
      coef_wr_port <= '0;
      coef_wr_resp <= '0;
      coef_wr_addr <= '0;
      coef_wr_data <= '0;
      last_write   <= 1'b0;
      set_done     <= 1'b0;
    end else begin
      coef_wr_en   <= frame_point && frame_kind == KIND_FORWARD;
      coef_wr_port <= frame_pair[3:2];
      coef_wr_resp <= frame_pair[1:0];
      coef_wr_addr <= bitrev10(engine_pos);
      coef_wr_data <= {engine_i, engine_q};
      last_write   <= frame_end;
      set_done     <= last_write;
    end
  end

endmodule
