// Testbench of host_regs with stand-ins for the link, core, trace and coefficient read ports.
`timescale 1ps/1ps
module tb_host_regs;

  localparam int TRAIN_LEN_RESET = 16;

  // CLOCKS
  logic clk_eth = 1'b0, clk_rx = 1'b0, clk_tx = 1'b0, clk_core = 1'b0, ref_clk = 1'b0;

  always #4000  clk_eth  = !clk_eth;
  always #3333  clk_rx   = !clk_rx;
  always #3356  clk_tx   = !clk_tx;
  always #10000 clk_core = !clk_core;
  always #20000 ref_clk  = !ref_clk;

  // RESETS
  // Each domain reset comes out of a reset_sync, as at the top level.
  logic board_rst_n = 1'b0;
  logic rx_run = 1'b0, core_run = 1'b0, tx_run = 1'b0, sdram_run = 1'b0, eth_run = 1'b0;
  logic rst_eth_n, rst_rx_n, rst_core_n, por_core_n, rst_tx_n, rst_sdram_n, ref_rst_n;

  reset_sync u_ref_reset   (.clk(ref_clk),  .rst_in_n(board_rst_n), .rst_out_n(ref_rst_n));
  reset_sync u_eth_reset   (.clk(clk_eth),  .rst_in_n(eth_run),     .rst_out_n(rst_eth_n));
  reset_sync u_rx_reset    (.clk(clk_rx),   .rst_in_n(rx_run),      .rst_out_n(rst_rx_n));
  reset_sync u_core_reset  (.clk(clk_core), .rst_in_n(core_run),    .rst_out_n(rst_core_n));
  reset_sync u_por_reset   (.clk(clk_core), .rst_in_n(board_rst_n), .rst_out_n(por_core_n));
  reset_sync u_tx_reset    (.clk(clk_tx),   .rst_in_n(tx_run),      .rst_out_n(rst_tx_n));
  reset_sync u_sdram_reset (.clk(clk_tx),   .rst_in_n(sdram_run),   .rst_out_n(rst_sdram_n));

  // DUT
  logic        bus_req = 1'b0, bus_write = 1'b0;
  logic [31:0] bus_addr = '0, bus_wdata = '0;
  logic        bus_ack;
  logic [1:0]  bus_status;
  logic [31:0] bus_rdata;
  logic [15:0] eth_status;
  logic        sdram_in_reset, trace_busy;
  logic [5:0]  soft_reset_req = '0, soft_reset;
  logic        input_up = 1'b0, core_pll_lock = 1'b0, tx_pll_lock = 1'b0;
  logic [7:0]  relock_count = '0;
  logic [3:0]  lane_locked [3];
  logic        port_up [3], rx_frame_error [3], bridge_overflow [3];
  logic        overflow_clear, queue_overflow_clear, fifo_overflow_clear, release_late_clear;
  logic        reg_train_len_we, reg_hold_we, reg_hold, reg_coef_clear, reg_avg_shift_we;
  logic [4:0]  reg_train_len;
  logic [2:0]  reg_avg_shift;
  logic        host_rd_en, host_rd_bank, host_rd_ack;
  logic [1:0]  host_rd_port, host_rd_resp;
  logic [9:0]  host_rd_addr;
  logic [35:0] host_rd_data;
  logic [2:0]  status_train_state;
  logic [1:0]  status_shadow_state;
  logic        status_active_bank, status_coef_valid, status_hold;
  logic        status_denoiser_busy = 1'b0;
  logic [15:0] status_set_version;
  logic [4:0]  status_train_len;
  logic [2:0]  status_avg_shift, status_restart;
  logic [2:0][31:0] status_update_count;
  logic        reg_change_gain_we;
  logic [8:0]  reg_change_gain, status_change_gain;
  logic [2:0][31:0] status_change_count, status_change_dist, status_change_noise, status_change_ref;
  logic [2:0]  smp_port_valid = '0, bridge_error = '0;
  logic [15:0] smp_symbol = '0;
  logic        trace_reg_we;
  logic [3:0]  trace_reg_addr;
  logic [31:0] trace_reg_wdata, trace_reg_rdata;
  logic        trace_armed = 1'b0;
  logic [2:0]  fifo_overflow, queue_overflow, release_late;
  logic [2:0]  frame_abort = '0, frame_resync = '0;
  logic [2:0]  own_cadence;

  host_regs dut (.*);

  // COEF_CTRL
  // The real control unit holds TRAIN_LEN, HOLD, AVG_SHIFT, the swap register,
  // the restart flags and the update counts. Without bins its counts stay at
  // 0 and its flags at 1, so the sequence can put patterns in their place.
  logic [2:0]       ctrl_restart;
  logic [2:0][31:0] ctrl_update_count;
  logic             status_pattern = 1'b0;
  logic [2:0]       restart_pattern = '0;
  logic [2:0][31:0] count_pattern = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  coef_ctrl #(.TRAIN_LEN_RESET(TRAIN_LEN_RESET)) u_coef_ctrl (
    .clk(clk_core), .rst_n(rst_core_n), .por_n(por_core_n),
    .bin_valid(1'b0), .bin_k(10'd0), .bin_tag(16'd0), .gap(1'b0),
    .acc_enable(), .acc_first(), .acc_m(), .acc_shift(), .acc_done(1'b0),
    .denoiser_start(), .denoiser_reads_done(1'b0), .denoiser_set_done(1'b0), .coef_store_busy(1'b0),
    .dist_sum('0), .ref_sum('0), .noise_sum('0), .noise_done(1'b0),
    .active_bank(status_active_bank), .set_version(status_set_version), .coef_valid(status_coef_valid),
    .coef_wr_bank(), .port_shift(),
    .reg_train_len_we, .reg_train_len, .reg_hold_we, .reg_hold, .reg_coef_clear,
    .reg_avg_shift_we, .reg_avg_shift, .reg_change_gain_we, .reg_change_gain,
    .train_len(status_train_len), .hold(status_hold), .avg_shift(status_avg_shift),
    .restart(ctrl_restart), .update_count(ctrl_update_count), .train_state(status_train_state),
    .shadow_state(status_shadow_state), .change_gain(status_change_gain), .change(),
    .change_count(status_change_count), .change_dist(status_change_dist), .change_noise(status_change_noise),
    .change_ref(status_change_ref)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign status_restart      = status_pattern ? restart_pattern : ctrl_restart;
  assign status_update_count = status_pattern ? count_pattern : ctrl_update_count;

  // CHECKS
  string break_group = "";
  int    errors = 0;
  int    checks = 0;

  task automatic expect_eq(input string group, input string what, input logic [31:0] got, input logic [31:0] want);
    logic [31:0] wanted;
    wanted = want;
    if (group == break_group)
      wanted = want ^ 32'h1;
    checks++;
    if (got !== wanted) begin
      errors++;
      $display("ERROR %0t [%s] %s: got 0x%08h, expected 0x%08h", $time, group, what, got, wanted);
    end
  endtask

  // COEFFICIENT READ STAND-IN
  // Data is driven only in the clock of the acknowledge, as in fdx_core.
  int          rd_latency = 4;
  int          rd_wait;
  logic        rd_pending = 1'b0;
  logic [1:0]  rd_p, rd_q;
  logic        rd_b;
  logic [9:0]  rd_k;
  int          rd_count = 0;

  function automatic logic [35:0] coef_value(input logic [1:0] p, input logic [1:0] q, input logic b,
                                             input logic [9:0] k);
    logic [17:0] i, qv;
    i  = 18'(int'(k) * 251 + int'(p) * 40_000 + int'(q) * 9_000 + int'(b) * 3_000 - 131_000);
    qv = 18'(131_000 - int'(k) * 197 - int'(p) * 30_000 - int'(q) * 7_000 - int'(b) * 1_000);
    return {i, qv};
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_pending   <= 1'b0;
      host_rd_ack  <= 1'b0;
      host_rd_data <= '1;
    end else begin
      host_rd_ack  <= 1'b0;
      host_rd_data <= '1;
      if (rd_pending) begin
        if (rd_wait == 0) begin
          host_rd_ack  <= 1'b1;
          host_rd_data <= coef_value(rd_p, rd_q, rd_b, rd_k);
          rd_pending   <= 1'b0;
        end else begin
          rd_wait <= rd_wait - 1;
        end
      end
      if (host_rd_en) begin
        if (rd_pending) begin
          errors++;
          $display("ERROR %0t host_rd_en while a read is pending", $time);
        end
        rd_pending <= 1'b1;
        rd_wait    <= rd_latency;
        rd_p       <= host_rd_port;
        rd_q       <= host_rd_resp;
        rd_b       <= host_rd_bank;
        rd_k       <= host_rd_addr;
        rd_count   <= rd_count + 1;
      end
    end
  end

  // TRACE STAND-IN
  logic [31:0] trace_reg [9];
  int          trace_writes = 0;
  logic        trace_we_last = 1'b0;

  always @(posedge clk_core or negedge por_core_n) begin
    if (!por_core_n) begin
      trace_reg[0] <= 32'hdead_beef;    // TRACE_CTRL must still read 0
      trace_reg[1] <= 32'h03;
      trace_reg[2] <= 32'h00;
      trace_reg[3] <= 32'd1927;
      trace_reg[4] <= 32'h0000_0002;
      trace_reg[5] <= 32'h0000_0123;
      trace_reg[6] <= 32'h0000_4567;
      trace_reg[7] <= 32'h0000_0089;
      trace_reg[8] <= 32'h0000_abcd;
      trace_we_last <= 1'b0;
    end else begin
      trace_we_last <= trace_reg_we;
      if (trace_reg_we && trace_we_last) begin
        errors++;
        $display("ERROR %0t trace_reg_we longer than one clock", $time);
      end
      if (trace_reg_we) begin
        trace_writes <= trace_writes + 1;
        if (trace_reg_addr inside {4'd1, 4'd2, 4'd3})
          trace_reg[trace_reg_addr] <= trace_reg_wdata;
      end
    end
  end

  assign trace_reg_rdata = trace_reg[trace_reg_addr];

  // STROBE COUNTS
  int coef_clears = 0, overflow_clears = 0;

  always @(posedge clk_core) if (reg_coef_clear) coef_clears <= coef_clears + 1;
  always @(posedge clk_rx)   if (overflow_clear) overflow_clears <= overflow_clears + 1;

  // LINK STAND-INS
  // The sticky flags behave as in link_rx and link_tx, with their clears.
  logic [2:0] set_bridge_overflow = '0, set_fifo_overflow = '0, set_queue_overflow = '0, set_release_late = '0;
  logic [2:0] bridge_overflow_flag;
  logic       own_mode = 1'b1;

  always @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n)
      bridge_overflow_flag <= '0;
    else
      for (int p = 0; p < 3; p++)
        if (set_bridge_overflow[p])
          bridge_overflow_flag[p] <= 1'b1;
        else if (overflow_clear)
          bridge_overflow_flag[p] <= 1'b0;
  end

  for (genvar p = 0; p < 3; p++) begin : g_rx_flags
    assign bridge_overflow[p] = bridge_overflow_flag[p];
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      fifo_overflow <= '0;
    else
      for (int p = 0; p < 3; p++)
        if (set_fifo_overflow[p])
          fifo_overflow[p] <= 1'b1;
        else if (fifo_overflow_clear)
          fifo_overflow[p] <= 1'b0;
  end

  always @(posedge clk_rx or negedge board_rst_n) begin
    if (!board_rst_n)
      queue_overflow <= '0;
    else
      for (int p = 0; p < 3; p++)
        if (set_queue_overflow[p])
          queue_overflow[p] <= 1'b1;
        else if (queue_overflow_clear)
          queue_overflow[p] <= 1'b0;
  end

  always @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      release_late <= '0;
      own_cadence  <= '1;
    end else begin
      own_cadence <= {3{own_mode}};
      for (int p = 0; p < 3; p++)
        if (set_release_late[p])
          release_late[p] <= 1'b1;
        else if (release_late_clear)
          release_late[p] <= 1'b0;
    end
  end

  // BUS MASTER
  logic [1:0]  last_status;
  logic [31:0] last_rdata;
  int          last_cycles;

  localparam logic [1:0] OK = 2'd0, IN_RESET = 2'd1, BAD_ADDRESS = 2'd2;

  task automatic bus(input bit write, input logic [31:0] addr, input logic [31:0] data);
    @(negedge clk_eth);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = addr;
    bus_wdata = data;
    last_cycles = 0;
    do begin
      @(posedge clk_eth);
      #1;
      last_cycles++;
      if (last_cycles > 200_000) begin
        $display("ERROR %0t bus access to 0x%08h never acknowledged", $time, addr);
        $finish;
      end
    end while (!bus_ack);
    last_status = bus_status;
    last_rdata  = bus_rdata;
    @(negedge clk_eth);
    bus_req   = 1'b0;
    bus_addr  = 'x;
    bus_wdata = 'x;
    @(negedge clk_eth);
  endtask

  task automatic read_ok(input string group, input logic [31:0] addr, input logic [31:0] want);
    bus(1'b0, addr, '0);
    expect_eq(group, $sformatf("status of read 0x%08h", addr), 32'(last_status), 32'(OK));
    expect_eq(group, $sformatf("read 0x%08h", addr), last_rdata, want);
  endtask

  task automatic write_ok(input string group, input logic [31:0] addr, input logic [31:0] data);
    bus(1'b1, addr, data);
    expect_eq(group, $sformatf("status of write 0x%08h", addr), 32'(last_status), 32'(OK));
  endtask

  task automatic expect_status(input string group, input bit write, input logic [31:0] addr, input logic [1:0] want,
                               input int max_cycles);
    bus(write, addr, 32'hffff_ffff);
    expect_eq(group, $sformatf("status of %s 0x%08h", write ? "write" : "read", addr), 32'(last_status), 32'(want));
    expect_eq(group, $sformatf("%s 0x%08h answered within %0d clocks", write ? "write" : "read", addr, max_cycles),
              32'(last_cycles <= max_cycles), 32'd1);
  endtask

  // VIEW MONITOR
  // The bus may see a domain out of reset only while its reset is released.
  logic [3:0] up_last = '0;
  logic [3:0] resets_n;

  assign resets_n = {rst_sdram_n, rst_tx_n, rst_core_n, rst_rx_n};

  always @(posedge clk_eth) begin
    for (int d = 0; d < 4; d++)
      if (dut.domain_up[d] && !up_last[d])
        expect_eq("view", $sformatf("domain %0d released before the bus sees it", d), 32'(resets_n[d]), 32'd1);
    up_last <= dut.domain_up;
  end

  // GRAY MONITOR
  // The crossed clock loss count never steps back and never passes the source.
  logic [7:0] losses_last = '0;

  always @(posedge clk_eth) begin
    if (rst_eth_n && gray_watch) begin
      expect_eq("status", "loss count monotonic", 32'(eth_status[15:8] >= losses_last), 32'd1);
      expect_eq("status", "loss count not ahead", 32'(eth_status[15:8] <= relock_count), 32'd1);
    end
    losses_last <= eth_status[15:8];
  end

  bit gray_watch = 1'b0;

  // FIRST CLOCK AFTER A RESET
  // Raise the request so that the decision falls in the first clk_eth in
  // which the bus sees the domain out of reset.
  task automatic first_clock(input int domain, input logic [31:0] addr, input logic [31:0] want);
    int decided_at, up_at, cycle;
    decided_at = -1;
    up_at = -1;
    cycle = 0;
    while (!(dut.caught_n[domain] && !dut.u_view.stage[0][domain] && !dut.domain_up[domain]))
      @(negedge clk_eth);
    bus_req   = 1'b1;
    bus_write = 1'b0;
    bus_addr  = addr;
    do begin
      @(posedge clk_eth);
      #1;
      cycle++;
      if (dut.domain_up[domain] && up_at < 0)
        up_at = cycle;
      if (dut.state == dut.DECIDE && decided_at < 0)
        decided_at = cycle;
      if (cycle > 10_000) begin
        $display("ERROR first-clock access never acknowledged");
        $finish;
      end
    end while (!bus_ack);
    last_status = bus_status;
    last_rdata  = bus_rdata;
    @(negedge clk_eth);
    bus_req = 1'b0;
    @(negedge clk_eth);
    expect_eq("first", $sformatf("domain %0d decided in its first clock out of reset", domain),
              32'(decided_at), 32'(up_at));
    expect_eq("first", $sformatf("domain %0d first access status", domain), 32'(last_status), 32'(OK));
    expect_eq("first", $sformatf("domain %0d first access data", domain), last_rdata, want);
  endtask

  task automatic wait_eth(input int cycles);
    repeat (cycles) @(negedge clk_eth);
  endtask

  // WATCHDOG
  initial begin
    #20_000_000_000;
    $display("ERROR watchdog: the sequence did not finish");
    $finish;
  end

  // SEQUENCE
  logic [31:0] value;
  int          count_before, start_time, width;

  initial begin
    void'($value$plusargs("break=%s", break_group));
    for (int p = 0; p < 3; p++) begin
      lane_locked[p]    = '0;
      port_up[p]        = 1'b0;
      rx_frame_error[p] = 1'b0;
    end

    // POWER-ON
    #100_000;
    board_rst_n = 1'b1;
    #200_000;
    eth_run = 1'b1;
    rx_run = 1'b1; core_run = 1'b1; tx_run = 1'b1; sdram_run = 1'b1;
    wait_eth(20);

    // RESET VALUES
    $display("%0t %s", $time, "reset values");
    read_ok("reset", 32'h100, 32'h0);
    read_ok("reset", 32'h104, 32'h0);
    read_ok("reset", 32'h108, 32'h0);
    read_ok("reset", 32'h10C, 32'h0);
    read_ok("reset", 32'h110, 32'h0);
    read_ok("reset", 32'h200, 32'(TRAIN_LEN_RESET));
    read_ok("reset", 32'h204, 32'h0);
    read_ok("reset", 32'h208, 32'd128);
    read_ok("reset", 32'h20C, 32'h0E00_0000);     // restart flags of all three ports
    read_ok("reset", 32'h210, 32'h0);
    read_ok("reset", 32'h214, 32'h0);
    read_ok("reset", 32'h218, 32'h0);
    read_ok("reset", 32'h21C, 32'h0);
    read_ok("reset", 32'h220, 32'h0);
    read_ok("reset", 32'h224, 32'h0);
    read_ok("reset", 32'h228, 32'h0);
    read_ok("reset", 32'h300, 32'h200);   // own cadence runs until marks arrive
    read_ok("reset", 32'h304, 32'h0);
    read_ok("reset", 32'h308, 32'h0);
    read_ok("reset", 32'h30C, 32'h0);
    read_ok("reset", 32'h500, 32'h0);
    read_ok("reset", 32'h504, 32'h03);
    read_ok("reset", 32'h508, 32'h0);
    read_ok("reset", 32'h50C, 32'd1927);
    expect_eq("reset", "STATUS after reset", 32'(eth_status), 32'h0);

    // READ-ONLY FIELDS
    $display("%0t %s", $time, "read-only fields");
    for (int p = 0; p < 3; p++) begin
      lane_locked[p] = 4'(4'h3 + p * 5);
      port_up[p]     = p != 1;
    end
    smp_port_valid = 3'b101;
    smp_symbol     = 16'hbeef;
    own_mode       = 1'b0;
    wait_eth(10);
    read_ok("readback", 32'h100, {13'd0, 3'b000, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});
    read_ok("readback", 32'h214, {16'hbeef, 10'd0, 3'b000, 3'b101});
    read_ok("readback", 32'h300, 32'h0);
    read_ok("readback", 32'h510, 32'h2);
    read_ok("readback", 32'h514, 32'h123);
    read_ok("readback", 32'h518, 32'h4567);
    read_ok("readback", 32'h51C, 32'h89);
    read_ok("readback", 32'h520, 32'habcd);

    // WRITE AND READ BACK
    $display("%0t %s", $time, "write and read back");
    write_ok("readback", 32'h200, 32'd4);
    read_ok("readback", 32'h200, 32'd4);
    write_ok("readback", 32'h200, 32'd5);
    read_ok("readback", 32'h200, 32'd4);
    write_ok("readback", 32'h200, 32'd8);
    read_ok("readback", 32'h200, 32'd8);
    write_ok("readback", 32'h200, 32'hffff_ff10);
    read_ok("readback", 32'h200, 32'd16);
    write_ok("readback", 32'h200, 32'd4);
    write_ok("readback", 32'h204, 32'h1);
    read_ok("readback", 32'h204, 32'h1);
    read_ok("readback", 32'h20C, 32'h0E10_0000);
    write_ok("readback", 32'h504, 32'h3f);
    read_ok("readback", 32'h504, 32'h3f);
    write_ok("readback", 32'h508, 32'h31);
    read_ok("readback", 32'h508, 32'h31);
    write_ok("readback", 32'h50C, 32'd100);
    read_ok("readback", 32'h50C, 32'd100);
    count_before = trace_writes;
    write_ok("readback", 32'h500, 32'h1);
    wait_eth(4);
    expect_eq("readback", "trace writes, one strobe each", 32'(trace_writes - count_before), 32'd1);

    // W REGISTERS READ 0
    $display("%0t %s", $time, "w registers read 0");
    read_ok("wzero", 32'h110, 32'h0);
    read_ok("wzero", 32'h210, 32'h0);
    read_ok("wzero", 32'h218, 32'h0);
    read_ok("wzero", 32'h30C, 32'h0);
    read_ok("wzero", 32'h500, 32'h0);

    // AVERAGING REGISTERS
    // AVG_SHIFT keeps three bits. The counts and restart flags come from
    // patterns that differ from port to port, so that each shows at its own
    // address and bit.
    $display("%0t %s", $time, "averaging registers");
    write_ok("avg", 32'h21C, 32'd5);
    read_ok("avg", 32'h21C, 32'd5);
    write_ok("avg", 32'h21C, 32'hffff_fffa);
    read_ok("avg", 32'h21C, 32'd2);
    write_ok("avg", 32'h21C, 32'd7);
    read_ok("avg", 32'h21C, 32'd7);
    status_pattern  = 1'b1;
    count_pattern   = {32'h0000_0001, 32'hffff_ffff, 32'h89ab_cdef};
    restart_pattern = 3'b001;
    wait_eth(10);
    read_ok("avg", 32'h220, 32'h89ab_cdef);
    read_ok("avg", 32'h224, 32'hffff_ffff);
    read_ok("avg", 32'h228, 32'h0000_0001);
    read_ok("avg", 32'h20C, 32'h0210_0000);
    restart_pattern = 3'b100;
    wait_eth(10);
    read_ok("avg", 32'h20C, 32'h0810_0000);
    for (int p = 0; p < 3; p++) begin
      expect_status("avg", 1'b1, 32'h220 + 4 * p, BAD_ADDRESS, 4);
      read_ok("avg", 32'h220 + 4 * p, count_pattern[p]);
    end
    expect_status("avg", 1'b0, 32'h260, BAD_ADDRESS, 4);
    expect_status("avg", 1'b1, 32'h230, BAD_ADDRESS, 4);
    expect_status("avg", 1'b1, 32'h260, BAD_ADDRESS, 4);
    expect_status("avg", 1'b0, 32'h2F8, BAD_ADDRESS, 4);
    read_ok("avg", 32'h21C, 32'd7);
    status_pattern = 1'b0;
    wait_eth(10);

    // HOLD, TRAIN_LEN AND AVG_SHIFT THROUGH A CORE RESET
    // TRAIN_LEN is kept, since it resets at power-on only.
    $display("%0t %s", $time, "hold through");
    write_ok("avg", 32'h21C, 32'd6);
    core_run = 1'b0;
    #1_000_000;
    core_run = 1'b1;
    while (!dut.domain_up[1]) @(negedge clk_eth);
    read_ok("readback", 32'h204, 32'h1);
    read_ok("readback", 32'h200, 32'd4);
    read_ok("avg", 32'h21C, 32'd6);
    read_ok("avg", 32'h20C, 32'h0E10_0000);
    write_ok("readback", 32'h204, 32'h0);
    read_ok("readback", 32'h204, 32'h0);

    // BAD ADDRESS
    $display("%0t %s", $time, "bad address");
    count_before = trace_writes;
    foreach (bad_reads[i])
      expect_status("bad", 1'b0, bad_reads[i], BAD_ADDRESS, 4);
    foreach (bad_writes[i])
      expect_status("bad", 1'b1, bad_writes[i], BAD_ADDRESS, 4);
    expect_eq("bad", "no trace write from a bad address", 32'(trace_writes - count_before), 32'd0);
    read_ok("bad", 32'h200, 32'd4);
    read_ok("bad", 32'h204, 32'h0);

    // COEFFICIENT READBACK
    $display("%0t %s", $time, "coefficient readback");
    for (int n = 0; n < 40; n++) begin
      logic [1:0]  p, q;
      logic        b, part;
      logic [9:0]  k;
      logic [35:0] word;
      logic [17:0] half;
      p    = 2'($urandom_range(0, 2));
      q    = 2'($urandom_range(0, 2));
      b    = 1'($urandom);
      k    = 10'($urandom);
      part = 1'($urandom);
      rd_latency = (n % 8 == 7) ? 2048 : $urandom_range(0, 60);
      word = coef_value(p, q, b, k);
      half = part ? word[17:0] : word[35:18];
      read_ok("coef", 32'h0010_0000 + (32'(p) << 16) + (32'(q) << 14) + (32'(b) << 13) + (32'(k) << 3)
              + (32'(part) << 2), {{14{half[17]}}, half});
    end
    expect_eq("coef", "one RAM read per access", 32'(rd_count), 32'd40);
    rd_latency = 0;
    bus(1'b0, 32'h0010_0000, '0);
    $display("coefficient read at the shortest RAM latency: %0d clk_eth from request to acknowledge", last_cycles);
    bus(1'b0, 32'h0000_0100, '0);
    $display("rx register read: %0d clk_eth from request to acknowledge", last_cycles);

    // CLEARS AND COUNTERS
    $display("%0t %s", $time, "clears and counters");
    repeat (5) begin
      @(posedge clk_rx); rx_frame_error[0] <= 1'b1;
      @(posedge clk_rx); rx_frame_error[0] <= 1'b0;
    end
    @(posedge clk_rx); rx_frame_error[2] <= 1'b1;
    repeat (65_540) @(posedge clk_rx);
    rx_frame_error[2] <= 1'b0;
    @(posedge clk_rx); set_bridge_overflow <= 3'b110;
    @(posedge clk_rx); set_bridge_overflow <= 3'b000;
    @(posedge clk_core); bridge_error <= 3'b011;
    @(posedge clk_core); bridge_error <= 3'b000;
    @(posedge clk_core); set_fifo_overflow <= 3'b001;
    @(posedge clk_core); set_fifo_overflow <= 3'b000;
    @(posedge clk_rx); set_queue_overflow <= 3'b100;
    @(posedge clk_rx); set_queue_overflow <= 3'b000;
    @(posedge clk_tx); set_release_late <= 3'b010; frame_abort <= 3'b001; frame_resync <= 3'b111;
    @(posedge clk_tx); set_release_late <= 3'b000; frame_abort <= 3'b000; frame_resync <= 3'b000;
    repeat (300) begin
      @(posedge clk_tx); frame_abort <= 3'b100;
      @(posedge clk_tx); frame_abort <= 3'b000;
    end
    wait_eth(10);
    read_ok("counters", 32'h104, 32'd5);
    read_ok("counters", 32'h108, 32'd0);
    read_ok("counters", 32'h10C, 32'hffff);
    read_ok("counters", 32'h100, {13'd0, 3'b110, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});
    read_ok("counters", 32'h214, {16'hbeef, 10'd0, 3'b011, 3'b101});
    read_ok("counters", 32'h300, {22'd0, 1'b0, 3'b010, 3'b100, 3'b001});
    read_ok("counters", 32'h304, {8'd0, 8'hff, 8'd0, 8'd1});
    read_ok("counters", 32'h308, {8'd0, 8'd1, 8'd1, 8'd1});

    // A clear bit of 0 clears nothing.
    count_before = coef_clears;
    write_ok("clear", 32'h110, 32'h0);
    write_ok("clear", 32'h218, 32'h0);
    write_ok("clear", 32'h30C, 32'h0);
    write_ok("clear", 32'h210, 32'h0);
    read_ok("clear", 32'h104, 32'd5);
    read_ok("clear", 32'h214, {16'hbeef, 10'd0, 3'b011, 3'b101});
    read_ok("clear", 32'h304, {8'd0, 8'hff, 8'd0, 8'd1});
    expect_eq("clear", "no COEF_CLEAR strobe for 0", 32'(coef_clears - count_before), 32'd0);

    write_ok("clear", 32'h110, 32'h1);
    read_ok("clear", 32'h104, 32'd0);
    read_ok("clear", 32'h10C, 32'd0);
    read_ok("clear", 32'h100, {13'd0, 3'b000, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});
    write_ok("clear", 32'h218, 32'h1);
    read_ok("clear", 32'h214, {16'hbeef, 10'd0, 3'b000, 3'b101});
    write_ok("clear", 32'h30C, 32'h1);
    read_ok("clear", 32'h300, 32'h0);
    read_ok("clear", 32'h304, 32'h0);
    read_ok("clear", 32'h308, 32'h0);
    write_ok("clear", 32'h210, 32'h1);
    wait_eth(8);
    expect_eq("clear", "one COEF_CLEAR strobe", 32'(coef_clears - count_before), 32'd1);
    read_ok("clear", 32'h20C, 32'h0E00_0000);

    // IN_RESET
    $display("%0t %s", $time, "in_reset");
    rx_run = 1'b0;
    wait_eth(8);
    expect_status("inreset", 1'b0, 32'h100, IN_RESET, 4);
    expect_status("inreset", 1'b1, 32'h110, IN_RESET, 4);
    expect_status("inreset", 1'b1, 32'h100, BAD_ADDRESS, 4);
    expect_eq("inreset", "STATUS rx in reset", 32'(eth_status[3]), 32'd1);
    first_clock_release(0);
    first_clock(0, 32'h100, {13'd0, 3'b000, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});

    core_run = 1'b0;
    wait_eth(8);
    expect_status("inreset", 1'b0, 32'h20C, IN_RESET, 4);
    expect_status("inreset", 1'b0, 32'h0010_0000, IN_RESET, 4);
    expect_status("inreset", 1'b1, 32'h504, IN_RESET, 4);
    expect_eq("inreset", "STATUS core in reset", 32'(eth_status[4]), 32'd1);
    first_clock_release(1);
    first_clock(1, 32'h208, 32'd128);

    tx_run = 1'b0;
    wait_eth(8);
    expect_status("inreset", 1'b0, 32'h304, IN_RESET, 4);
    expect_status("inreset", 1'b1, 32'h30C, IN_RESET, 4);
    expect_eq("inreset", "STATUS tx in reset", 32'(eth_status[5]), 32'd1);
    first_clock_release(2);
    first_clock(2, 32'h300, 32'h0);

    sdram_run = 1'b0;
    wait_eth(8);
    expect_eq("inreset", "STATUS sdram in reset", 32'(eth_status[6]), 32'd1);
    expect_eq("inreset", "sdram_in_reset", 32'(sdram_in_reset), 32'd1);
    sdram_run = 1'b1;
    wait_eth(12);
    expect_eq("inreset", "sdram_in_reset released", 32'(sdram_in_reset), 32'd0);

    // RESET WHILE AN ACCESS WAITS
    $display("%0t %s", $time, "reset while an access waits");
    rd_latency = 4000;
    fork
      bus(1'b0, 32'h0010_0008, '0);
      begin
        #2_000_000;
        core_run = 1'b0;
        #1_000_000;
        core_run = 1'b1;
      end
    join
    expect_eq("midreset", "coefficient read cut by a core reset", 32'(last_status), 32'(IN_RESET));
    rd_latency = 3;
    wait_eth(200);
    read_ok("midreset", 32'h0010_0008, {{14{coef_value(0, 0, 0, 1)[35]}}, coef_value(0, 0, 0, 1)[35:18]});

    fork
      bus(1'b1, 32'h30C, 32'h1);
      begin
        #20_000;
        tx_run = 1'b0;
        #1_000_000;
        tx_run = 1'b1;
      end
    join
    expect_eq("midreset", "TX_CLEAR cut by a tx reset", 32'(last_status), 32'(IN_RESET));
    wait_eth(200);
    read_ok("midreset", 32'h304, 32'h0);

    fork
      bus(1'b0, 32'h104, '0);
      begin
        @(posedge bus_req);
        #9_000;
        rx_run = 1'b0;
        #1_000_000;
        rx_run = 1'b1;
      end
    join
    expect_eq("midreset", "read cut by an rx reset", 32'(last_status), 32'(IN_RESET));
    wait_eth(200);
    read_ok("midreset", 32'h100, {13'd0, 3'b000, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});

    // A core reset of three clocks, shorter than the bus takes to notice,
    // while a read waits. Either outcome is legal, and the next access
    // must get its own answer.
    rd_latency = 50;
    fork
      bus(1'b0, 32'h0010_0004, '0);
      begin
        #600_000;
        core_run = 1'b0;
        #1_000;
        core_run = 1'b1;
      end
    join
    expect_eq("midreset", "short core reset ends the access with OK or IN_RESET",
              32'(last_status inside {OK, IN_RESET}), 32'd1);
    $display("short core reset: access ended with status %0d", last_status);
    while (!dut.domain_up[1]) @(negedge clk_eth);
    rd_latency = 7;
    read_ok("midreset", 32'h0010_0000 + (32'd2 << 16) + (32'd1 << 14) + (32'd9 << 3),
            {{14{coef_value(2, 1, 0, 9)[35]}}, coef_value(2, 1, 0, 9)[35:18]});
    read_ok("midreset", 32'h208, 32'd128);

    fork
      bus(1'b0, 32'h108, '0);
      begin
        @(posedge bus_req);
        #10_000;
        rx_run = 1'b0;
        #1_000;
        rx_run = 1'b1;
      end
    join
    expect_eq("midreset", "short rx reset ends the access with OK or IN_RESET",
              32'(last_status inside {OK, IN_RESET}), 32'd1);
    $display("short rx reset: access ended with status %0d", last_status);
    while (!dut.domain_up[0]) @(negedge clk_eth);
    read_ok("midreset", 32'h100, {13'd0, 3'b000, 1'b0, 3'b101, 4'hd, 4'h8, 4'h3});
    read_ok("midreset", 32'h104, 32'd0);

    // STATUS WORD
    $display("%0t %s", $time, "status word");
    input_up = 1'b1;
    core_pll_lock = 1'b1;
    tx_pll_lock = 1'b1;
    trace_armed = 1'b1;
    gray_watch = 1'b1;
    for (int n = 0; n < 200; n++) begin
      @(posedge ref_clk);
      relock_count <= relock_count == 8'hff ? 8'hff : relock_count + 8'd1;
    end
    wait_eth(10);
    gray_watch = 1'b0;
    expect_eq("status", "STATUS word", 32'(eth_status), {16'd0, 8'd200, 8'h07});
    expect_eq("status", "trace_busy", 32'(trace_busy), 32'd1);

    // SOFT RESET PULSES
    $display("%0t %s", $time, "soft reset pulses");
    for (int b = 0; b < 6; b++) begin
      fork
        begin
          @(negedge clk_eth);
          soft_reset_req[b] = 1'b1;
          repeat (16) @(negedge clk_eth);
          soft_reset_req[b] = 1'b0;
        end
        @(posedge soft_reset[b]);
      join_any
      disable fork;
      if (!soft_reset[b])
        @(posedge soft_reset[b]);
      #1;
      expect_eq("soft", $sformatf("soft_reset[%0d] alone", b), 32'(soft_reset), 32'(1 << b));
      width = 0;
      while (soft_reset[b]) begin
        @(posedge ref_clk);
        #1;
        width++;
      end
      expect_eq("soft", $sformatf("soft_reset[%0d] width in clk_ref", b), 32'(width), 32'd25);
      repeat (4) @(posedge ref_clk);
    end

    wait_eth(10);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASSED");
    else
      $display("FAILED");
    $finish;
  end

  // Releases a domain held in reset by the sequence, from a separate
  // process, so that first_clock can watch the view rise.
  task automatic first_clock_release(input int domain);
    fork
      begin
        #400_000;
        case (domain)
          0:       rx_run = 1'b1;
          1:       core_run = 1'b1;
          default: tx_run = 1'b1;
        endcase
      end
    join_none
  endtask

  // The eth page (0x000 to 0x008, 0x400 to 0x40C) is served by eth_request and
  // never reaches this bus, so host_regs answers it BAD_ADDRESS.
  logic [31:0] bad_reads [] = '{
    32'h0000_0000, 32'h0000_0004, 32'h0000_0008, 32'h0000_0114, 32'h0000_0120, 32'h0000_01FC,
    32'h0000_0260, 32'h0000_02FC, 32'h0000_0310, 32'h0000_03FC, 32'h0000_0400, 32'h0000_0404,
    32'h0000_0408, 32'h0000_040C,
    32'h0000_0524, 32'h0000_05FC, 32'h0000_0600, 32'h0000_1100, 32'h0000_0102, 32'h0000_0201,
    32'h0003_0000, 32'h0010_0000 + (32'd3 << 16), 32'h0010_0000 + (32'd3 << 14),
    32'h0010_0000 + (32'd3 << 16) + (32'd3 << 14), 32'h000F_FFFC, 32'h0014_0000, 32'h0020_0000,
    32'h1000_0000, 32'h8000_0100
  };

  logic [31:0] bad_writes [] = '{
    32'h0000_0100, 32'h0000_0104, 32'h0000_0108, 32'h0000_010C, 32'h0000_0208, 32'h0000_020C,
    32'h0000_0214, 32'h0000_0300, 32'h0000_0304, 32'h0000_0308, 32'h0000_0510, 32'h0000_0514,
    32'h0000_0518, 32'h0000_051C, 32'h0000_0520, 32'h0010_0000, 32'h0013_FFFC, 32'h0000_0114, 32'h0000_0524
  };

endmodule
