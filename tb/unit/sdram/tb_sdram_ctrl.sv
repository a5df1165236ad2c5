// Unit testbench of sdram_ctrl: full-rate write streams, readback, readout between writes and resets.
`timescale 1ps / 1ps

module tb_sdram_ctrl #(
  parameter int INIT_CYCLES      = 1000,
  parameter int REFRESH_INTERVAL = 1562,
  parameter bit FIFO_OUT_REG     = 1'b0,
  parameter int RECORDS          = 8,
  parameter real POWER_UP_US     = 10.0
);

  // Board delays, in ps, of the clock to the part and of read data back.
  localparam int CLOCK_DELAY = 1700;
  localparam int DATA_DELAY  = 1700;

  localparam int SAMPLE_WORDS = 1152;
  localparam int TONE_WORDS   = 1024;
  localparam int RECORD_WORDS = 2176;
  localparam int SYMBOL_CLOCKS = 2304;   // clk_core per symbol

  // CLOCKS AND RESETS
  logic clk_sdram = 1'b0;
  logic clk_core  = 1'b0;
  logic clk_eth   = 1'b0;
  logic reset_sdram_raw_n = 1'b0;
  logic reset_core_raw_n  = 1'b0;
  logic reset_eth_raw_n   = 1'b0;
  logic rst_sdram_n, rst_core_n, rst_eth_n;

  always #5000 clk_sdram = !clk_sdram;
  // An over-rate plant runs the capture side at 125 MHz.
  int core_half = 10000;

  initial begin
    #3100;
    forever #(core_half) clk_core = !clk_core;
  end
  initial begin
    #1700;
    forever #4000 clk_eth = !clk_eth;
  end

  reset_sync u_sdram_reset (.clk(clk_sdram), .rst_in_n(reset_sdram_raw_n), .rst_out_n(rst_sdram_n));

  // power-on reset: the first release only
  logic power_on_n = 1'b0;
  logic por_sdram_n;

  always @(posedge reset_sdram_raw_n) power_on_n = 1'b1;

  reset_sync u_sdram_por (.clk(clk_sdram), .rst_in_n(power_on_n), .rst_out_n(por_sdram_n));
  reset_sync u_core_reset  (.clk(clk_core),  .rst_in_n(reset_core_raw_n),  .rst_out_n(rst_core_n));
  reset_sync u_eth_reset   (.clk(clk_eth),   .rst_in_n(reset_eth_raw_n),   .rst_out_n(rst_eth_n));

  // WRITE FIFOS
  logic [1:0]       stream_en;
  logic [1:0][35:0] stream_data;
  logic [1:0]       stream_full;
  logic [1:0]       wr_valid;
  logic [1:0][35:0] wr_data;
  logic [1:0]       wr_pop;
  logic [1:0][9:0]  wr_level;

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    async_fifo #(.WIDTH(36), .DEPTH(512), .OUT_REG(FIFO_OUT_REG)) u_fifo (
      .wr_clk(clk_core), .wr_rst_n(rst_core_n), .wr_en(stream_en[s]), .wr_data(stream_data[s]),
      .wr_full(stream_full[s]), .wr_ready(),
      .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_pop(wr_pop[s]), .rd_valid(wr_valid[s]),
      .rd_data(wr_data[s]), .rd_level(wr_level[s]), .rd_ready()
    );
  end

  // DEVICE AND PART
  logic        rd_req = 1'b0;
  logic [22:0] rd_addr = '0;
  logic [8:0]  rd_count = '0;
  logic        rd_ack, rd_valid, rd_pop;
  logic [31:0] rd_data;
  logic        init_done;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [31:0] part_dq;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL)) dut (
    .clk_sdram, .rst_sdram_n, .por_sdram_n, .wr_valid, .wr_data, .wr_pop, .wr_level,
    .clk_eth, .rst_eth_n, .rd_req, .rd_addr, .rd_count, .rd_ack, .rd_valid, .rd_data, .rd_pop,
    .init_done,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // The part sees every pin CLOCK_DELAY late, and the FPGA sees its data
  // DATA_DELAY late. The controller's own enable picks the direction.
  wire         part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  wire  [1:0]  part_ba;
  wire  [11:0] part_a;
  wire  [3:0]  part_dqm;
  wire  [31:0] part_dq_in;
  wire  [31:0] fpga_dq_in;
  wire         fpga_drives;
  wire         part_drive;

  assign fpga_drives = !dut.u_io.dq_release;
  // The part sees the pins from time zero, while the I/O cells still hold
  // their power-up zeros, so an early clock edge shows up as a command
  // before the power-up wait.
  assign #(CLOCK_DELAY) part_clk = sdram_clk;
  assign #(CLOCK_DELAY) part_cke = sdram_cke;
  assign #(CLOCK_DELAY) part_cs_n = sdram_cs_n;
  assign #(CLOCK_DELAY) part_ras_n = sdram_ras_n;
  assign #(CLOCK_DELAY) part_cas_n = sdram_cas_n;
  assign #(CLOCK_DELAY) part_we_n = sdram_we_n;
  assign #(CLOCK_DELAY) part_ba = sdram_ba;
  assign #(CLOCK_DELAY) part_a = sdram_a;
  assign #(CLOCK_DELAY) part_dqm = sdram_dqm;
  assign #(CLOCK_DELAY) part_dq_in = sdram_dq;
  assign #(CLOCK_DELAY) part_drive = fpga_drives;
  assign #(DATA_DELAY) fpga_dq_in = part_dq;

  assign part_dq  = part_drive ? part_dq_in : 'z;
  assign sdram_dq = fpga_drives ? 'z : fpga_dq_in;

  sdram_model #(.POWER_UP_US(POWER_UP_US)) u_part (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm), .dq(part_dq)
  );

  // EXPECTED CONTENTS
  int        failures;
  string     plant;
  bit [31:0] expected [int];
  int        pass_number;

  function automatic bit [31:0] pattern(input int address, input int pass);
    return (32'(address) * 32'h9e37_79b1) ^ (32'(pass) << 24) ^ 32'h00a5_5a00;
  endfunction

  task automatic fail(input string text);
    failures++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // CLOCK THROUGH RESETS
  // One edge may still follow an asynchronous reset, within half a clock.
  // The ODDRX1F model shows its old low-phase value for zero time at each
  // falling clock edge, so the level is checked 1 ps after the edge.
  realtime reset_since = 0.0;

  always @(negedge rst_sdram_n) reset_since = $realtime;

  always @(posedge sdram_clk) begin
    #1;
    if (sdram_clk && !rst_sdram_n && $realtime - reset_since > 10000.0)
      fail("sdram_clk edge while the controller is in reset");
  end

  // STREAMS
  // Stimulus changes on the falling edge, clear of the FIFO's sampling edge.
  // One sample word on every even clk_core and one tone word on the odd ones,
  // so a record of 8,704 bytes goes in every 46.08 us.
  int  first_record;
  int  stream_records;
  bit  streaming;
  bit  stream_stop;

  task automatic run_streams(input int first, input int count);
    int record;
    int t;
    first_record   = first;
    stream_records = count;
    streaming      = 1;
    @(negedge clk_core);
    stream_en   <= 2'b01;
    stream_data[0] <= {2'b01, 22'b0, 12'(first)};
    for (int symbol = 0; symbol < count && !stream_stop; symbol++) begin
      record = first + symbol;
      for (t = 0; t < SYMBOL_CLOCKS && !stream_stop; t++) begin
        @(negedge clk_core);
        stream_en <= '0;
        if (t % 2 == 0) begin
          int n = t / 2;
          if (n < SAMPLE_WORDS) begin
            int address = RECORD_WORDS * record + n;
            bit [31:0] value = pattern(address, pass_number);
            expected[address] = value;
            if (plant == "data" && symbol == 1 && n == 77) value ^= 32'h0000_0100;
            stream_en[0]   <= 1'b1;
            stream_data[0] <= {4'b0000, value};
          end
        end
        if (t == SYMBOL_CLOCKS - 1 && symbol + 1 < count) begin
          stream_en[0]   <= 1'b1;
          stream_data[0] <= {2'b01, 22'b0, 12'(record + 1)};
        end
        if (t == 1) begin
          stream_en[1]   <= 1'b1;
          stream_data[1] <= {2'b01, 22'b0, 12'(record)};
        end else if (t % 2 == 1 && t >= 3 && (t - 3) / 2 < TONE_WORDS) begin
          int address = RECORD_WORDS * record + SAMPLE_WORDS + (t - 3) / 2;
          expected[address] = pattern(address, pass_number);
          stream_en[1]   <= 1'b1;
          stream_data[1] <= {4'b0000, expected[address]};
        end
      end
    end
    @(negedge clk_core);
    stream_en <= '0;
    streaming = 0;
  endtask

  always @(posedge clk_core)
    for (int s = 0; s < 2; s++)
      if (stream_en[s] && stream_full[s] && rst_core_n)
        fail($sformatf("write FIFO %0d full, a word is lost", s));

  // WRITE MONITOR
  // Counts the command clocks spent on write bursts, from ACTIVE until the
  // next command is allowed after the PRECHARGE, and on refreshes.
  int     high_water [2];
  longint write_commands, burst_clocks, refresh_count, active_at;
  bit     measuring;

  always @(posedge clk_sdram) begin
    if (rst_sdram_n) begin
      for (int s = 0; s < 2; s++)
        if (int'(wr_level[s]) > high_water[s]) high_water[s] = wr_level[s];
      if (measuring) begin
        case (dut.command)
          4'b0011: active_at = $time;
          4'b0100: write_commands++;
          4'b0010: if (dut.write_burst) burst_clocks += ($time - active_at) / 10000 + 2;
          4'b0001: refresh_count++;
          default: ;
        endcase
      end
    end
  end

  // READOUT
  bit drop_early;

  task automatic read_block(input int address, input int count, input bit compare, input string label,
                            input bit at_once = 0);
    int popped = 0;
    int waited = 0;
    if (!at_once) @(posedge clk_eth);
    if (rd_valid) fail($sformatf("%s: a word waits before the request", label));
    rd_req   <= 1'b1;
    rd_addr  <= 23'(address);
    rd_count <= 9'(count);
    while (!rd_ack && waited < 20000) begin
      @(posedge clk_eth);
      waited++;
      if (rd_valid) fail($sformatf("%s: data before rd_ack", label));
    end
    if (!rd_ack) begin
      fail($sformatf("%s: no rd_ack", label));
      rd_req <= 1'b0;
      return;
    end
    waited = 0;
    while (popped < count - (drop_early ? 1 : 0) && waited < 50000) begin
      @(negedge clk_eth);
      rd_pop = rd_valid;
      if (rd_valid) begin
        bit [31:0] want;
        want = expected.exists(address + popped) ? expected[address + popped] : rd_data;
        if (compare && rd_data !== want)
          fail($sformatf("%s: word %0h read %h, written %h", label, address + popped, rd_data, want));
        popped++;
      end
      @(posedge clk_eth);
      #1 rd_pop = 1'b0;
      waited++;
    end
    if (popped < count - (drop_early ? 1 : 0)) fail($sformatf("%s: %0d of %0d words", label, popped, count));
    rd_req <= 1'b0;
    waited = 0;
    while (rd_ack && waited < 1000) begin
      @(posedge clk_eth);
      waited++;
    end
    if (rd_ack) fail($sformatf("%s: rd_ack stays high", label));
    repeat (20) @(posedge clk_eth);
    if (rd_valid) fail($sformatf("%s: a word beyond rd_count", label));
  endtask

  task automatic read_records(input int first, input int count, input string label);
    for (int record = first; record < first + count; record++)
      for (int offset = 0; offset < RECORD_WORDS; offset += 256)
        read_block(RECORD_WORDS * record + offset, (RECORD_WORDS - offset < 256) ? RECORD_WORDS - offset : 256,
                   1, label);
  endtask

  // SCENARIO
  initial begin
    real seconds, rate, efficiency;
    longint write_start, write_end;

    rd_pop = 1'b0;
    stream_en = '0;
    stream_data = '0;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (plant == "overrate") core_half = 4000;
    drop_early = 0;

    #20000;
    reset_core_raw_n = 1'b1;
    reset_eth_raw_n  = 1'b1;
    #10000;
    reset_sdram_raw_n = 1'b1;

    // INIT
    fork
      wait (init_done);
      #((INIT_CYCLES + 200) * 10000);
    join_any
    if (!init_done) fail("init_done not raised");
    $display("init_done at %0t", $time);

    // FULL-RATE CAPTURE WITH A READOUT OF OLDER RECORDS BETWEEN WRITES
    pass_number = 1;
    measuring = 1;
    write_start = $time;
    fork
      run_streams(0, RECORDS);
      begin
        #(3 * 46_080_000);
        read_records(0, 1, "during capture");
        read_block(5, 1, 1, "single word");
      end
    join
    wait (wr_level == '0 && dut.state == 3'd2);
    repeat (200) @(posedge clk_sdram);
    measuring = 0;
    write_end = longint'(u_part.last_write);

    seconds    = real'(write_end - longint'(u_part.first_write)) * 1.0e-12;
    rate       = real'(RECORDS * 8704) / real'(RECORDS) / 46.08e-6 / 1.0e6;
    efficiency = real'(write_commands) / real'(burst_clocks + refresh_count * 7);
    $display("RATE offered %.1f MB/s, written %0d words in %.2f us, %.1f MB/s over the capture",
             rate, write_commands, seconds * 1e6, real'(write_commands) * 4.0 / seconds / 1.0e6);
    $display("RATE efficiency %.3f (%0d data clocks of %0d burst and refresh clocks), %.0f MB/s at 100 MHz",
             efficiency, write_commands, burst_clocks + refresh_count * 7, efficiency * 400.0);
    $display("HIGH WATER sample %0d tone %0d words", high_water[0], high_water[1]);
    if (write_commands != longint'(RECORDS * RECORD_WORDS) && plant != "overrate")
      fail($sformatf("%0d words written, %0d offered", write_commands, RECORDS * RECORD_WORDS));
    if (high_water[0] > 384 || high_water[1] > 384)
      fail("write FIFO high-water mark above 384 words");

    // READBACK OF EVERY WORD
    read_records(0, RECORDS, "readback");
    read_block(RECORD_WORDS * 3 + 100, 1, 1, "count 1");
    read_block(511 - 3, 7, 1, "across a row end");

    // ETH RESET IN MID-READOUT, THEN A REQUEST IN ITS FIRST CLOCK
    fork
      read_block(RECORD_WORDS * 2, 256, 1, "before eth reset");
      begin
        wait (rd_ack);
        repeat (300) @(posedge clk_eth);
        reset_eth_raw_n = 1'b0;
      end
    join_any
    disable fork;
    rd_req <= 1'b0;
    rd_pop = 1'b0;
    #100;   // let the asynchronous reset reach the FIFO flags
    if (rd_valid) fail("rd_valid during the eth reset");
    repeat (30) @(posedge clk_eth);
    reset_eth_raw_n = 1'b1;
    @(posedge rst_eth_n);
    read_block(RECORD_WORDS * 4 + 500, 256, 1, "first after eth reset", 1);
    if (plant == "ack") drop_early = 1;
    read_block(RECORD_WORDS * 5, 256, 1, "dropped early");
    drop_early = 0;
    read_block(RECORD_WORDS * 6, 256, 1, "after that");

    // SDRAM RESET IN MID-BURST, WITH A REQUEST HELD ACROSS IT
    pass_number = 2;
    stream_stop = 0;
    fork
      run_streams(20, 3);
      begin
        // Just after a refresh, so that the reset and the new power-up
        // sequence fit into one refresh interval of the part.
        wait (dut.command == 4'b0001);
        wait (dut.state == 3'd4);
        repeat (40) @(posedge clk_sdram);
        $display("sdram reset at %0t, command %b, state %0d", $time, dut.command, dut.state);
        reset_sdram_raw_n = 1'b0;
        stream_stop = 1;
      end
    join
    if (dut.init_done) fail("init_done during the sdram reset");
    repeat (5) @(posedge clk_eth);
    if (rd_ack || rd_valid) fail("rd_ack or rd_valid during the sdram reset");
    repeat (100) @(posedge clk_sdram);
    reset_sdram_raw_n = 1'b1;
    @(posedge rst_sdram_n);
    read_block(RECORD_WORDS * 1, 256, 0, "first after sdram reset", 1);
    if (!init_done) fail("request served before init_done");
    expected.delete();
    stream_stop = 0;
    pass_number = 3;
    run_streams(30, 3);
    wait (wr_level == '0 && dut.state == 3'd2);
    repeat (200) @(posedge clk_sdram);
    read_records(30, 3, "after sdram reset");

    u_part.report();
    if (u_part.errors != 0) fail($sformatf("%0d SDRAM model errors", u_part.errors));
    if (failures == 0) $display("PASS tb_sdram_ctrl");
    else $display("FAILED tb_sdram_ctrl, %0d failures", failures);
    $finish;
  end

  initial begin
    #400_000_000_000;
    fail("time-out");
    $finish;
  end

endmodule
