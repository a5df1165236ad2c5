// Register bus target of the host: address decode, domain crossings and every register outside clk_eth.
module host_regs #(
  parameter int COOLDOWN_CYCLES = 8      // clk_eth the request stays low after an access ended by a reset
) (
  // ETH
  input  logic        clk_eth,
  input  logic        rst_eth_n,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [31:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_rdata,
  output logic [15:0] eth_status,
  output logic        sdram_in_reset,
  output logic        trace_busy,
  input  logic [5:0]  soft_reset_req,

  // REF
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        input_up,
  input  logic        core_pll_lock,
  input  logic        tx_pll_lock,
  input  logic [7:0]  relock_count,
  output logic [5:0]  soft_reset,

  // SDRAM
  input  logic        rst_sdram_n,

  // RX
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [3:0]  lane_locked [3],
  input  logic        port_up [3],
  input  logic        rx_frame_error [3],
  input  logic        bridge_overflow [3],
  output logic        overflow_clear,    // clk_rx, to every link_rx
  output logic        queue_overflow_clear,   // clk_rx, to link_tx

  // CORE
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_train_len_we,
  output logic [4:0]  reg_train_len,
  output logic        reg_hold_we,
  output logic        reg_hold,
  output logic        reg_coef_clear,
  output logic        reg_avg_shift_we,
  output logic [2:0]  reg_avg_shift,
  output logic        reg_change_gain_we,
  output logic [8:0]  reg_change_gain,
  output logic        host_rd_en,
  output logic [1:0]  host_rd_port,
  output logic [1:0]  host_rd_resp,
  output logic        host_rd_bank,
  output logic [9:0]  host_rd_addr,
  input  logic [35:0] host_rd_data,
  input  logic        host_rd_ack,
  input  logic [2:0]  status_train_state,
  input  logic [1:0]  status_shadow_state,
  input  logic        status_active_bank,
  input  logic        status_coef_valid,
  input  logic [15:0] status_set_version,
  input  logic [4:0]  status_train_len,
  input  logic        status_hold,
  input  logic        status_denoiser_busy,
  input  logic [2:0]  status_avg_shift,
  input  logic [2:0]  status_restart,
  input  logic [2:0][31:0] status_update_count,
  input  logic [8:0]  status_change_gain,
  input  logic [2:0][31:0] status_change_count,
  input  logic [2:0][31:0] status_change_dist,
  input  logic [2:0][31:0] status_change_noise,
  input  logic [2:0][31:0] status_change_ref,
  input  logic [2:0]  smp_port_valid,
  input  logic [2:0]  bridge_error,
  input  logic [15:0] smp_symbol,
  output logic        trace_reg_we,
  output logic [3:0]  trace_reg_addr,
  output logic [31:0] trace_reg_wdata,
  input  logic [31:0] trace_reg_rdata,
  input  logic        trace_armed,
  output logic        fifo_overflow_clear,    // clk_core, to link_tx

  // TX
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [2:0]  fifo_overflow,
  input  logic [2:0]  queue_overflow,
  input  logic [2:0]  release_late,
  input  logic [2:0]  frame_abort,
  input  logic [2:0]  frame_resync,
  input  logic [2:0]  own_cadence,
  output logic        release_late_clear      // clk_tx, to link_tx
);

  localparam int RX = 0, CORE = 1, TX = 2, SDRAM = 3;

  localparam logic [1:0] OK          = 2'd0;
  localparam logic [1:0] IN_RESET    = 2'd1;
  localparam logic [1:0] BAD_ADDRESS = 2'd2;

  // DOMAIN RESETS SEEN IN CLK_ETH
  // Each domain reset clears a short chain at once, and two more flops take
  // the chain into clk_eth. The bus sees a domain out of reset four clk_eth
  // edges after its reset releases, so never before the domain's own flops.
  logic [3:0] domain_reset_n, caught_n, domain_up;

  assign domain_reset_n = {rst_sdram_n, rst_tx_n, rst_core_n, rst_rx_n};

  for (genvar d = 0; d < 4; d++) begin : g_view
    reset_sync #(.STAGES(2)) u_catch (.clk(clk_eth), .rst_in_n(domain_reset_n[d]), .rst_out_n(caught_n[d]));
  end

  sync_bits #(.WIDTH(4)) u_view (.clk(clk_eth), .rst_n(rst_eth_n), .d(caught_n), .q(domain_up));

  assign sdram_in_reset = !domain_up[SDRAM];

  sync_bits u_trace_busy (.clk(clk_eth), .rst_n(rst_eth_n), .d(trace_armed), .q(trace_busy));

  // STATUS AND SOFT RESETS
  status_sync u_status (
    .ref_clk, .ref_rst_n, .input_up, .core_pll_lock, .tx_pll_lock, .relock_count,
    .clk_eth, .rst_eth_n, .in_reset(~domain_up), .status(eth_status)
  );

  soft_reset_ctrl u_soft_reset (.ref_clk, .ref_rst_n, .request(soft_reset_req), .soft_reset);

  // ACCESS REGISTERS
  // Address and data are loaded one clock before a request rises and held
  // until the access ends, so the targets read them straight across.
  logic        access_write;
  logic [31:0] access_addr, access_wdata;
  logic [2:0]  req, ack, ack_seen;
  logic [31:0] target_rdata [3];

  sync_bits #(.WIDTH(3)) u_ack (.clk(clk_eth), .rst_n(rst_eth_n), .d(ack), .q(ack_seen));

  // DECODE
  logic       bad;
  logic [1:0] target;
  logic [5:0] word;
  logic       coef_range, coef_pq3;

  assign word       = access_addr[7:2];
  assign coef_range = access_addr[31:18] == 14'h0004;
  assign coef_pq3   = access_addr[17:16] == 2'd3 || access_addr[15:14] == 2'd3;

  always_comb begin
    bad    = 1'b1;
    target = 2'(CORE);
    if (access_addr[1:0] != 2'd0) begin
      bad = 1'b1;
    end else if (coef_range) begin
      bad = access_write || coef_pq3;
    end else if (access_addr[31:12] == '0) begin
      case (access_addr[11:8])
        4'h1: begin
          target = 2'(RX);
          bad    = word > 6'd4 || (access_write && word != 6'd4);
        end
        4'h2: begin
          target = 2'(CORE);
          bad    = word > 6'd23 || (access_write && !(word inside {6'd0, 6'd1, 6'd4, 6'd6, 6'd7, 6'd11}));
        end
        4'h3: begin
          target = 2'(TX);
          bad    = word > 6'd3 || (access_write && word != 6'd3);
        end
        4'h5: begin
          target = 2'(CORE);
          bad    = word > 6'd8 || (access_write && word > 6'd3);
        end
        default: bad = 1'b1;
      endcase
    end
  end

  // BUS SEQUENCE
  typedef enum logic [1:0] {IDLE, DECODE, DECIDE, WAIT} state_t;

  localparam int COOLDOWN_W = $clog2(COOLDOWN_CYCLES + 1);

  state_t                state;
  logic                  access_bad;
  logic [1:0]            access_target;
  logic                  bus_free;       // bus_req seen low since the last acknowledge
  logic [COOLDOWN_W-1:0] cooldown [3];
  logic                  target_free;

  // After an access that a reset ended, the request must stay low long
  // enough for the slowest target to see it, because a target that left
  // reset arms only on a low request.
  assign target_free = !ack_seen[access_target] && cooldown[access_target] == '0;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      state         <= IDLE;
      bus_free      <= 1'b0;
      bus_ack       <= 1'b0;
      bus_status    <= OK;
      bus_rdata     <= '0;
      access_write  <= 1'b0;
      access_addr   <= '0;
      access_wdata  <= '0;
      access_bad    <= 1'b1;
      access_target <= '0;
      req           <= '0;
      for (int t = 0; t < 3; t++)
        cooldown[t] <= '0;
    end else begin
      bus_ack <= 1'b0;
      for (int t = 0; t < 3; t++)
        if (cooldown[t] != '0)
          cooldown[t] <= cooldown[t] - 1'b1;

      case (state)
        IDLE: begin
          if (!bus_req)
            bus_free <= 1'b1;
          if (bus_req && bus_free) begin
            access_write <= bus_write;
            access_addr  <= bus_addr;
            access_wdata <= bus_wdata;
            state        <= DECODE;
          end
        end

        DECODE: begin
          access_bad    <= bad;
          access_target <= target;
          state         <= DECIDE;
        end

        DECIDE: begin
          if (access_bad || !domain_up[access_target]) begin
            bus_ack    <= 1'b1;
            bus_status <= access_bad ? BAD_ADDRESS : IN_RESET;
            bus_free   <= 1'b0;
            state      <= IDLE;
          end else if (target_free) begin
            req[access_target] <= 1'b1;
            state              <= WAIT;
          end
        end

        default: begin
          // The target holds its read data from before its acknowledge, so
          // the data is taken on every waiting clock. bus_rdata counts only
          // with an OK acknowledge of a read.
          bus_rdata <= target_rdata[access_target];
          if (!domain_up[access_target]) begin
            req[access_target]      <= 1'b0;
            cooldown[access_target] <= COOLDOWN_W'(COOLDOWN_CYCLES);
            bus_ack                 <= 1'b1;
            bus_status              <= IN_RESET;
            bus_free                <= 1'b0;
            state                   <= IDLE;
          end else if (ack_seen[access_target]) begin
            req[access_target] <= 1'b0;
            bus_ack            <= 1'b1;
            bus_status         <= OK;
            bus_free           <= 1'b0;
            state              <= IDLE;
          end
        end
      endcase
    end
  end

`ifdef FLAG_WATCH
  // ACCESS WATCH
  // Every decided access is logged with the clk_eth cycles since the bus saw
  // its domain leave reset (0 is the first clock the bus sees it up). An
  // access decided while its domain was up, with the domain up until the
  // answer, must never end IN_RESET. The watch_* signals carry the same
  // record for the testbench, which writes the first-clock lines of host.log.
  localparam int WATCH_MAX = 1023;

  int         up_cycles [3];
  logic [2:0] up_last;
  int         decided_cycles;
  logic       decided_up, stayed_up;

  // read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic        watch_valid;
  logic [1:0]  watch_domain;       // 0 rx, 1 core, 2 tx
  logic        watch_write;
  logic [31:0] watch_addr;
  logic [1:0]  watch_status;
  int          watch_cycles;       // -1 if the domain was in reset at the decision
  logic        watch_first;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    up_last     = '0;
    decided_up  = 1'b0;
    stayed_up   = 1'b0;
    watch_valid = 1'b0;
    for (int d = 0; d < 3; d++)
      up_cycles[d] = WATCH_MAX;
  end

  function automatic string domain_name(logic [1:0] domain);
    case (domain)
      2'd0:    return "rx";
      2'd1:    return "core";
      default: return "tx";
    endcase
  endfunction

  // The counts are updated in place so that a decision in this clock sees
  // the count of this clock.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_eth) begin
    watch_valid <= 1'b0;

    for (int d = 0; d < 3; d++) begin
      if (domain_up[d] && !up_last[d])
        up_cycles[d] = 0;
      else if (domain_up[d] && up_cycles[d] < WATCH_MAX)
        up_cycles[d] = up_cycles[d] + 1;
      up_last[d] = domain_up[d];
    end

    if (rst_eth_n && state == DECIDE && !access_bad) begin
      decided_up     = domain_up[access_target];
      decided_cycles = decided_up ? up_cycles[access_target] : -1;
      stayed_up      = decided_up;
    end else if (rst_eth_n && state == WAIT && !domain_up[access_target]) begin
      stayed_up = 1'b0;
    end

    if (rst_eth_n && bus_ack && bus_status != BAD_ADDRESS) begin
      watch_valid  <= 1'b1;
      watch_domain <= access_target;
      watch_write  <= access_write;
      watch_addr   <= access_addr;
      watch_status <= bus_status;
      watch_cycles <= decided_cycles;
      watch_first  <= decided_cycles == 0;
      $display("bus_watch %0t %s %s %08h %s %0d", $time, domain_name(access_target),
               access_write ? "write" : "read", access_addr, bus_status == OK ? "OK" : "IN_RESET",
               decided_cycles);
      if (decided_up && stayed_up && bus_status == IN_RESET)
        $error("host_regs: %s access to %08h decided %0d clk_eth after the domain left reset ended IN_RESET",
               domain_name(access_target), access_addr, decided_cycles);
    end
  end
  /* verilator lint_on BLKSEQ */
`endif

  // TARGETS
  regs_rx u_rx (
    .clk_rx, .rst_rx_n,
    .req(req[RX]), .ack(ack[RX]), .write(access_write), .index(access_addr[4:2]),
    .clear_bit(access_wdata[0]), .rdata(target_rdata[RX]),
    .lane_locked, .port_up, .frame_error(rx_frame_error), .bridge_overflow, .overflow_clear
  );

  regs_core u_core (
    .clk_core, .rst_core_n,
    .req(req[CORE]), .ack(ack[CORE]), .write(access_write),
    .coef_sel(access_addr[20]), .trace_sel(access_addr[8]), .addr(access_addr[17:2]),
    .wdata(access_wdata), .rdata(target_rdata[CORE]),
    .reg_train_len_we, .reg_train_len, .reg_hold_we, .reg_hold, .reg_coef_clear,
    .reg_avg_shift_we, .reg_avg_shift, .reg_change_gain_we, .reg_change_gain,
    .host_rd_en, .host_rd_port, .host_rd_resp, .host_rd_bank, .host_rd_addr, .host_rd_data, .host_rd_ack,
    .status_train_state, .status_shadow_state, .status_active_bank, .status_coef_valid,
    .status_set_version, .status_train_len, .status_hold, .status_denoiser_busy,
    .status_avg_shift, .status_restart, .status_update_count,
    .status_change_gain, .status_change_count, .status_change_dist, .status_change_noise, .status_change_ref,
    .smp_port_valid, .bridge_error, .smp_symbol,
    .trace_reg_we, .trace_reg_addr, .trace_reg_wdata, .trace_reg_rdata
  );

  logic sticky_clear;

  regs_tx u_tx (
    .clk_tx, .rst_tx_n,
    .req(req[TX]), .ack(ack[TX]), .write(access_write), .index(access_addr[3:2]),
    .clear_bit(access_wdata[0]), .rdata(target_rdata[TX]),
    .fifo_overflow, .queue_overflow, .release_late, .frame_abort, .frame_resync, .own_cadence,
    .sticky_clear
  );

  // TX_CLEAR IN THE OTHER CLOCKS
  // These synchronizers carry a level and have no reset. Their flags sit in
  // link_tx under other resets, and a domain reset routed across the device
  // to them was the longest clk_rx path of one seed.
  assign release_late_clear = sticky_clear;

  sync_bits u_clear_core (.clk(clk_core), .rst_n(1'b1), .d(sticky_clear), .q(fifo_overflow_clear));
  sync_bits u_clear_rx   (.clk(clk_rx),   .rst_n(1'b1), .d(sticky_clear), .q(queue_overflow_clear));

endmodule
