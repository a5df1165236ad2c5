// Training run control, shadow bank state and the coefficient swap register.
module coef_ctrl #(
  parameter int TRAIN_LEN_RESET = 16,
  parameter int START_HOLDOFF   = 0,    // test hook, clocks between an EMPTY shadow and the start
  parameter int CHANGE_GAIN_RESET = 288  // 18.0
) (
  input  logic        clk,
  // READY and the requests take the core reset synchronously on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,             // core reset
  /* verilator lint_on SYNCASYNCNET */
  input  logic        por_n,             // power-on reset of the swap register and HOLD

  // bins two clocks ahead of the correlators
  input  logic        bin_valid,
  input  logic [9:0]  bin_k,
  input  logic [15:0] bin_tag,
  input  logic        gap,               // between symbols at the subtractor

  // correlators
  output logic        acc_enable,
  output logic        acc_first,
  output logic [1:0]  acc_m,
  output logic [3:0]  acc_shift,
  input  logic        acc_done,

  // denoiser
  output logic        denoiser_start,
  input  logic        denoiser_reads_done,
  input  logic        denoiser_set_done,
  input  logic        coef_store_busy,   // a canceller still stores or sums a word

  // channel-change sums
  input  logic [2:0][31:0] dist_sum,
  input  logic [2:0][31:0] ref_sum,
  input  logic [2:0][31:0] noise_sum,
  input  logic        noise_done,

  // swap register and shadow bank
  output logic        active_bank,
  output logic [15:0] set_version,
  output logic        coef_valid,
  output logic        coef_wr_bank,      // fixed at the denoiser start
  output logic [2:0][2:0] port_shift,    // averaging shift of each port for the run

  // registers
  input  logic        reg_train_len_we,
  input  logic [4:0]  reg_train_len,
  input  logic        reg_hold_we,
  input  logic        reg_hold,
  input  logic        reg_coef_clear,
  input  logic        reg_avg_shift_we,
  input  logic [2:0]  reg_avg_shift,
  input  logic        reg_change_gain_we,
  input  logic [8:0]  reg_change_gain,
  output logic [4:0]  train_len,
  output logic        hold,
  output logic [2:0]  avg_shift,
  output logic [2:0]  restart,
  output logic [2:0][31:0] update_count,
  output logic [8:0]  change_gain,
  output logic [2:0]  change,            // one clock, the set just stored shows a channel change
  output logic [2:0][31:0] change_count,
  output logic [2:0][31:0] change_dist,
  output logic [2:0][31:0] change_noise,
  output logic [2:0][31:0] change_ref,
  output logic [2:0]  train_state,
  output logic [1:0]  shadow_state
);

  localparam logic [2:0] FREE    = 3'd0;  // correlators free
  localparam logic [2:0] RUN     = 3'd1;  // accumulating
  localparam logic [2:0] DRAIN   = 3'd2;  // last symbol of the run in flight
  localparam logic [2:0] ENDED   = 3'd3;  // waiting for an empty shadow
  localparam logic [2:0] READING = 3'd4;  // denoiser reading the sums

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;

  // REGISTERS
  // TRAIN_LEN, HOLD, AVG_SHIFT and CHANGE_GAIN survive a core reset. A board
  // that trains with M = 4 must retrain after a clock loss without a host
  // write, and a cleared HOLD would let a set trained after the reset swap
  // under a host that still holds the banks.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      train_len   <= 5'(TRAIN_LEN_RESET);
      hold        <= 1'b0;
      avg_shift   <= '0;
      change_gain <= 9'(CHANGE_GAIN_RESET);
    end else begin
      if (reg_train_len_we && reg_train_len inside {5'd4, 5'd8, 5'd16})
        train_len <= reg_train_len;
      if (reg_hold_we)
        hold <= reg_hold;
      if (reg_avg_shift_we)
        avg_shift <= reg_avg_shift;
      if (reg_change_gain_we)
        change_gain <= reg_change_gain;
    end
  end

  // SYMBOL TAG AT TONE 0
  logic       tone_zero;
  logic       tag_train;
  logic [3:0] tag_m;
  logic [7:0] tag_count;
  logic       all_running;
  logic       run_opens;
  logic       run_continues;
  logic [3:0] expect_m;
  logic [7:0] last_count;
  logic [4:0] run_len;

  assign tone_zero     = bin_valid && bin_k == '0;
  assign tag_count     = bin_tag[15:8];
  assign tag_train     = bin_tag[7];
  assign tag_m         = bin_tag[6:3];
  assign all_running   = bin_tag[2:0] == 3'b111;
  assign run_opens     = tag_train && tag_m == 4'd0 && all_running;
  assign run_continues = tag_train && all_running && tag_m == expect_m
                         && tag_count == last_count + 8'd1;

  function automatic logic [3:0] shift_for(input logic [4:0] length);
    case (length)
      5'd4:    return 4'd12;
      5'd8:    return 4'd13;
      default: return 4'd14;
    endcase
  endfunction

  // TRAINING STATE MACHINE
  logic writing;
  logic ready;
  logic shadow_empty;
  logic last_tone_seen;

  assign shadow_empty = !writing && !ready;

  // START HOLDOFF
  // The denoiser's length is fixed and the core clock is locked to the input,
  // so set_done always lands at the same point of a symbol. The testbench
  // sets START_HOLDOFF to move it into the gap, which the board never does.
  logic holdoff_done;

  if (START_HOLDOFF > 0) begin : g_holdoff
    logic [$clog2(START_HOLDOFF + 1)-1:0] holdoff;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        holdoff <= '0;
      else if (train_state != ENDED || !shadow_empty)
        holdoff <= '0;
      else if (!holdoff_done)
        holdoff <= holdoff + 1'b1;
    end

    assign holdoff_done = holdoff == START_HOLDOFF[$clog2(START_HOLDOFF + 1)-1:0];
  end else begin : g_no_holdoff
    assign holdoff_done = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_state    <= FREE;
      acc_enable     <= 1'b0;
      acc_first      <= 1'b0;
      acc_m          <= '0;
      acc_shift      <= 4'd14;
      expect_m       <= '0;
      last_count     <= '0;
      run_len        <= 5'd16;
      last_tone_seen <= 1'b0;
      denoiser_start <= 1'b0;
    end else begin
      denoiser_start <= 1'b0;

      if (tone_zero) begin
        last_count <= tag_count;
        acc_m      <= tag_m[1:0];
      end

      case (train_state)
        FREE, RUN: begin
          if (tone_zero) begin
            if (train_state == RUN && run_continues) begin
              acc_enable <= 1'b1;
              acc_first  <= 1'b0;
              expect_m   <= tag_m + 4'd1;
              if (tag_m == 4'(run_len - 5'd1)) begin
                train_state    <= DRAIN;
                last_tone_seen <= 1'b0;
              end
            end else if (run_opens) begin
              // An open run that breaks at another m = 0 restarts from it.
              train_state <= RUN;
              acc_enable  <= 1'b1;
              acc_first   <= 1'b1;
              acc_shift   <= shift_for(train_len);
              run_len     <= train_len;
              expect_m    <= 4'd1;
            end else begin
              train_state <= FREE;
              acc_enable  <= 1'b0;
            end
          end
        end

        DRAIN: begin
          if (tone_zero)
            acc_enable <= 1'b0;
          if (bin_valid && bin_k == 10'd1023)
            last_tone_seen <= 1'b1;
          if (acc_done && last_tone_seen)
            train_state <= ENDED;
          else if (tone_zero && !last_tone_seen)
            train_state <= FREE;      // stream broke inside the last symbol
        end

        ENDED: begin
          if (tone_zero)
            acc_enable <= 1'b0;
          if (shadow_empty && holdoff_done) begin
            denoiser_start <= 1'b1;
            train_state    <= READING;
          end
        end

        READING: begin
          if (tone_zero)
            acc_enable <= 1'b0;
          if (denoiser_reads_done)
            train_state <= FREE;
        end

        default: train_state <= FREE;
      endcase
    end
  end

  // SHADOW BANK
  // WRITING sits inside the core reset. READY and the two requests below
  // sit outside it and clear synchronously, and the swap register updates
  // only from swap_request, so an asynchronous reset edge reaches the swap
  // through one flop and all its bits move together or not at all.
  logic swap_request;
  logic clear_request;

  // The denoiser's last write still has six clocks to go in the cancellers,
  // so the set is whole only when it has been stored and summed. A swap on
  // set_done itself could flip the bank a clock before the last store.
  // set_stored falls in clock 7 of the last write, the change decision is
  // registered in clock 8, and READY is seen in clock 9.
  logic set_done_seen;
  logic set_stored;
  logic set_decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      set_done_seen <= 1'b0;
    else if (set_stored)
      set_done_seen <= 1'b0;
    else if (denoiser_set_done && writing)
      set_done_seen <= 1'b1;
  end

  assign set_stored = set_done_seen && !coef_store_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      writing <= 1'b0;
    else if (denoiser_start)
      writing <= 1'b1;
    else if (set_decided)
      writing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      swap_request  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (set_decided && writing)
        ready <= 1'b1;
      else if (swap_request)
        ready <= 1'b0;
      swap_request  <= ready && gap && !hold && !swap_request;
      clear_request <= reg_coef_clear;
    end
  end

  assign shadow_state = ready ? READY : (writing ? WRITING : EMPTY);

  // SWAP REGISTER
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      active_bank <= 1'b0;
      set_version <= '0;
      coef_valid  <= 1'b0;
    end else if (swap_request) begin
      active_bank <= !active_bank;
      set_version <= set_version + 16'd1;
      coef_valid  <= 1'b1;
    end else if (clear_request) begin
      set_version <= '0;
      coef_valid  <= 1'b0;
    end
  end

  // RESTARTS
  // A restart means the port's next set is taken whole. The flags sit outside
  // the core reset and sample it, so every clock of a core reset, a clock loss
  // included, restarts all three ports. A port missing from a symbol's tag
  // restarts at its tone 0, in symbol order with the latch.
  logic [2:0] restart_now;
  logic       stream_silent;

  always_comb begin
    for (int p = 0; p < 3; p++)
      restart_now[p] = !rst_n || clear_request || stream_silent || (tone_zero && !bin_tag[p]) || change[p];
  end

  // With every port down the aligner sends no samples at all, so no tag can
  // show a port missing. Two symbol periods without a tone 0 restart all
  // three ports instead.
  localparam int SILENCE_CLOCKS = 2 * 2304;

  logic [12:0] silence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      silence <= '0;
    else if (tone_zero)
      silence <= '0;
    else if (silence != 13'(SILENCE_CLOCKS))
      silence <= silence + 13'd1;
  end

  assign stream_silent = silence == 13'(SILENCE_CLOCKS);

  // LATCH AT THE DENOISER START
  // Every response of one run takes the shifts, the gain and the bank fixed
  // here. A restart in the latch clock wins over the clear of its flag.
  logic [2:0] restart_latched;
  logic [8:0] gain_latched;

  function automatic logic [2:0] shift_for_count(input logic [31:0] count, input logic [2:0] limit);
    logic [2:0] merged;
    merged = 3'd0;
    for (int k = 1; k <= 7; k++)
      if (count >= (32'd1 << k) - 32'd1)
        merged = 3'(k);
    return merged < limit ? merged : limit;
  endfunction

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      restart         <= 3'b111;
      restart_latched <= 3'b111;
      gain_latched    <= 9'(CHANGE_GAIN_RESET);
      coef_wr_bank    <= 1'b1;
      for (int p = 0; p < 3; p++)
        port_shift[p] <= '0;
    end else begin
      if (denoiser_start) begin
        restart_latched <= restart;
        gain_latched    <= change_gain;
        coef_wr_bank    <= !active_bank;
        for (int p = 0; p < 3; p++)
          port_shift[p] <= restart[p] ? 3'd0 : shift_for_count(update_count[p], avg_shift);
        restart <= restart_now;
      end else begin
        restart <= restart | restart_now;
      end
    end
  end

  // UPDATE COUNTS
  // Counts move only with the swap register and COEF_CLEAR, so HOLD freezes
  // them with the version through a core reset. A port restarted since the
  // latch shows 0, although the set now swapped in is used.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      for (int p = 0; p < 3; p++)
        update_count[p] <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (clear_request)
          update_count[p] <= '0;
        else if (swap_request) begin
          if (restart[p])
            update_count[p] <= '0;
          else if (restart_latched[p])
            update_count[p] <= 32'd1;
          else if (update_count[p] != '1)
            update_count[p] <= update_count[p] + 32'd1;
        end
      end
    end
  end

  // CHANGE THRESHOLD
  // T = G x E, nine shift-add steps from the top bit of G after the noise
  // sums are final. They finish about 3,000 clocks before the last store.
  logic [2:0][40:0] threshold;
  logic [8:0]       gain_bits;
  logic [3:0]       steps_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold  <= '0;
      gain_bits  <= '0;
      steps_left <= '0;
    end else if (noise_done) begin
      threshold  <= '0;
      gain_bits  <= gain_latched;
      steps_left <= 4'd9;
    end else if (steps_left != '0) begin
      for (int p = 0; p < 3; p++)
        threshold[p] <= {threshold[p][39:0], 1'b0} + (gain_bits[8] ? 41'(noise_sum[p]) : 41'd0);
      gain_bits  <= {gain_bits[7:0], 1'b0};
      steps_left <= steps_left - 4'd1;
    end
  end

  // CHANGE DECISION
  // 16 D > G x E, with G in sixteenths. change and set_decided sit outside the
  // core reset like READY and clear in every clock of it, so sums that a reset
  // clears unevenly never count a change.
  logic [2:0] change_found;

  always_comb begin
    for (int p = 0; p < 3; p++)
      change_found[p] = port_shift[p] >= 3'd2 && gain_latched != '0
                        && 41'({dist_sum[p], 4'b0000}) > threshold[p];
  end

  always_ff @(posedge clk) begin
    set_decided <= rst_n && set_stored && writing;
    change      <= {3{rst_n && set_stored && writing}} & change_found;
  end

  // CHANGE COUNTS AND HELD SUMS
  // These keep their values through a core reset. The sums load only while
  // the reset is released, and a COEF_CLEAR in the clock of a change wins.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      for (int p = 0; p < 3; p++) begin
        change_count[p] <= '0;
        change_dist[p]  <= '0;
        change_noise[p] <= '0;
        change_ref[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (clear_request)
          change_count[p] <= '0;
        else if (change[p] && change_count[p] != '1)
          change_count[p] <= change_count[p] + 32'd1;

        if (rst_n && set_stored && writing) begin
          change_dist[p]  <= dist_sum[p];
          change_noise[p] <= noise_sum[p];
          change_ref[p]   <= ref_sum[p];
        end
      end
    end
  end

endmodule
