// Drives the SDRAM model with a clean command sequence or with one planted violation.
`timescale 1ps / 1ps

module tb_sdram_selftest;
  localparam int PERIOD_PS = 10_000;

  // COMMAND CODES, {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110, PRECHARGE = 4'b0010, REFRESH = 4'b0001, LOAD_MODE = 4'b0000;

  logic        clk = 0;
  logic        cke = 0;
  logic [3:0]  command = 4'b1111;
  logic [1:0]  ba = '0;
  logic [11:0] a = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 'z;

  always #(PERIOD_PS / 2) clk = !clk;

  sdram_model memory (
    .clk, .cke, .cs_n(command[3]), .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
    .ba, .a, .dqm, .dq
  );

  string test;
  logic [3:0] no_masks [$];
  int    mismatches = 0;
  int    checked = 0;

  // BUS FUNCTIONS
  // Pins change on the falling edge, so the model samples them in mid-period.
  task automatic issue(logic [3:0] code, logic [1:0] bank = 0, logic [11:0] address = 0);
    @(negedge clk);
    command = code;
    ba = bank;
    a = address;
  endtask

  task automatic idle(int clocks);
    repeat (clocks) issue(NOP);
  endtask

  task automatic load_mode(int latency, int length_code, bit single_write = 0, bit interleave = 0);
    issue(LOAD_MODE, 0, {2'b00, single_write, 2'b00, 3'(latency), interleave, 3'(length_code)});
    idle(2);
  endtask

  task automatic initialize();
    idle(10);
    @(negedge clk) cke = 1;
    idle(10_050);
    issue(PRECHARGE, 0, 12'h400);
    idle(2);
    repeat (2) begin
      issue(REFRESH);
      idle(7);
    end
    load_mode(2, 3);
  endtask

  task automatic refresh();
    issue(REFRESH);
    idle(7);
  endtask

  // Write burst with one DQM value a word.
  task automatic write_burst(int bank, int column, logic [31:0] words [$], logic [3:0] masks [$],
                             bit auto_precharge = 0);
    for (int i = 0; i < words.size(); i++) begin
      if (i == 0) issue(WRITE, 2'(bank), {1'b0, auto_precharge, 1'b0, 9'(column)});
      else issue(NOP);
      dq_out = words[i];
      dq_drive = 1;
      dqm = masks.size() > i ? masks[i] : 4'h0;
    end
    @(negedge clk);
    command = NOP;
    dq_drive = 0;
    dqm = '1;
  endtask

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] want);
    checked++;
    if (seen !== want) begin
      mismatches++;
      $display("MISMATCH %s: read %08x, expected %08x", what, seen, want);
    end
  endfunction

  // Read burst of `count` words (BURST TERMINATE after them when `terminate`), with
  // DQM taken from `masks` at the command clock and after. Bytes masked on the bus
  // are compared against the model's output enable, not the bus value.
  task automatic read_burst(int bank, int column, int latency, int count, logic [31:0] want [$],
                            bit terminate, logic [3:0] masks [$]);
    fork
      begin
        issue(READ, 2'(bank), {3'b000, 9'(column)});
        dqm = masks.size() > 0 ? masks[0] : 4'h0;
        for (int i = 1; i < count + latency; i++) begin
          issue((terminate && i == count) ? TERMINATE : NOP);
          dqm = masks.size() > i ? masks[i] : 4'h0;
        end
        dqm = '1;
      end
      begin
        @(negedge clk);
        repeat (latency + 1) @(posedge clk);
        for (int i = 0; i < count; i++) begin
          logic [3:0] mask;
          mask = masks.size() > i + latency - 2 ? masks[i + latency - 2] : 4'h0;
          #1;
          for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
            if (mask[byte_lane]) begin
              checked++;
              if (memory.drive_enable[byte_lane]) begin
                mismatches++;
                $display("MISMATCH word %0d byte %0d driven under DQM", i, byte_lane);
              end
            end else if (dq[8 * byte_lane +: 8] !== want[i][8 * byte_lane +: 8]) begin
              mismatches++;
              $display("MISMATCH read word %0d byte %0d: %02x, expected %02x", i, byte_lane,
                       dq[8 * byte_lane +: 8], want[i][8 * byte_lane +: 8]);
            end else begin
              checked++;
            end
          end
          @(posedge clk);
        end
        #(PERIOD_PS / 2 - 1);
        if (terminate && memory.drive_enable != 0) begin
          mismatches++;
          $display("MISMATCH bus still driven after BURST TERMINATE");
        end
      end
    join
  endtask

  // CLEAN SEQUENCE
  task automatic clean_run();
    logic [31:0] words [$];
    logic [31:0] want [$];

    // BL 8 and CL 2, wrap inside the burst
    issue(ACTIVE, 0, 12'd5);
    idle(1);
    words = {32'h1111_0000, 32'h1111_0001, 32'h1111_0002, 32'h1111_0003,
             32'h1111_0004, 32'h1111_0005, 32'h1111_0006, 32'h1111_0007};
    write_burst(0, 8, words, no_masks);
    idle(1);
    read_burst(0, 8, 2, 8, words, 0, no_masks);
    read_burst(0, 13, 2, 8, {words[5], words[6], words[7], words[0], words[1], words[2], words[3], words[4]}, 0, no_masks);

    // write DQM masks bytes, read DQM floats the second word two clocks later
    write_burst(0, 16, {32'haabb_ccdd}, {4'h0}, 0);
    idle(7);
    write_burst(0, 16, {32'h1122_3344}, {4'b0101});
    idle(7);
    read_burst(0, 16, 2, 1, {32'h11bb_33dd}, 1, no_masks);
    write_burst(0, 24, {32'h0, 32'h1, 32'h2, 32'h3}, no_masks);
    idle(4);
    read_burst(0, 24, 2, 4, {32'h0, 32'h1, 32'h2, 32'h3}, 1, {4'h0, 4'hf, 4'h0, 4'h0});
    issue(PRECHARGE, 0, 12'h400);
    idle(1);

    // BL 4 and CL 3 at the last row and column
    load_mode(3, 2);
    issue(ACTIVE, 1, 12'd4095);
    idle(1);
    write_burst(1, 511, {32'h4444_0511, 32'h4444_0508, 32'h4444_0509, 32'h4444_0510}, no_masks);
    idle(1);
    read_burst(1, 509, 3, 4, {32'h4444_0509, 32'h4444_0510, 32'h4444_0511, 32'h4444_0508}, 0, no_masks);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);
    refresh();

    // full page, wraps at the row end, stopped by BURST TERMINATE
    load_mode(2, 7);
    issue(ACTIVE, 2, 12'd100);
    idle(1);
    words = {};
    for (int i = 0; i < 20; i++) words.push_back(32'hf000_0000 + i);
    write_burst(2, 500, words, no_masks);
    issue(TERMINATE);
    idle(1);
    read_burst(2, 500, 2, 20, words, 1, no_masks);
    idle(2);
    expect_word("full page wrap", memory.peek({2'd2, 12'd100, 9'd3}), 32'hf000_000f);
    issue(PRECHARGE, 2, 12'h000);
    idle(1);

    // BL 2 with auto precharge, then ACTIVE on the same bank after tWR and tRP
    load_mode(2, 1);
    issue(ACTIVE, 3, 12'd7);
    idle(4);
    write_burst(3, 2, {32'hdead_0001, 32'hdead_0002}, no_masks, 1);
    idle(4);
    issue(ACTIVE, 3, 12'd7);
    idle(1);
    read_burst(3, 3, 2, 2, {32'hdead_0002, 32'hdead_0001}, 0, no_masks);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);

    // interleaved BL 8
    load_mode(2, 3, 0, 1);
    issue(ACTIVE, 0, 12'd9);
    idle(1);
    words = {};
    for (int i = 0; i < 8; i++) words.push_back(32'h1ee0_0000 + (3 ^ i));
    write_burst(0, 35, words, no_masks);
    idle(1);
    want = {};
    for (int i = 0; i < 8; i++) want.push_back(32'h1ee0_0000 + i);
    read_burst(0, 32, 2, 8, want, 0, no_masks);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);

    // single-location writes under BL 4
    load_mode(2, 2, 1);
    issue(ACTIVE, 0, 12'd9);
    idle(1);
    write_burst(0, 40, {32'h5a5a_0000}, no_masks);
    write_burst(0, 41, {32'h5a5a_0001}, no_masks);
    idle(1);
    read_burst(0, 40, 2, 2, {32'h5a5a_0000, 32'h5a5a_0001}, 1, no_masks);
    idle(3);
    issue(PRECHARGE, 0, 12'h400);
    idle(1);

    // refreshes on time over three intervals
    repeat (3) begin
      refresh();
      idle(1_500);
    end
    refresh();
  endtask

  // PLANTED VIOLATIONS
  task automatic bad_run();
    case (test)
      "trcd": begin
        issue(ACTIVE, 0, 12'd1);
        issue(READ, 0, 12'd0);
      end
      "trp": begin
        issue(ACTIVE, 0, 12'd1);
        idle(5);
        issue(PRECHARGE, 0, 12'h000);
        issue(ACTIVE, 0, 12'd1);
      end
      "tras": begin
        issue(ACTIVE, 0, 12'd1);
        idle(2);
        issue(PRECHARGE, 0, 12'h000);
      end
      "tras_max": begin
        issue(ACTIVE, 0, 12'd1);
        repeat (7) idle(1_500);
      end
      "trc": begin
        issue(ACTIVE, 0, 12'd1);
        idle(3);
        issue(PRECHARGE, 0, 12'h000);
        issue(ACTIVE, 0, 12'd1);
      end
      "twr": begin
        issue(ACTIVE, 0, 12'd1);
        idle(5);
        issue(WRITE, 0, 12'd0);
        dq_out = 32'h1234_5678;
        dq_drive = 1;
        dqm = 4'h0;
        issue(PRECHARGE, 0, 12'h000);
        dq_drive = 0;
        dqm = '1;
      end
      "trfc": begin
        issue(REFRESH);
        idle(3);
        issue(REFRESH);
      end
      "tmrd": begin
        issue(LOAD_MODE, 0, 12'h023);
        issue(ACTIVE, 0, 12'd1);
      end
      "refresh": idle(1_600);
      "postpone": begin
        memory.postpone = 1;
        idle(3_200);
        refresh();
      end
      "postpone_ok": begin
        memory.postpone = 1;
        idle(2_000);
        repeat (4) begin
          refresh();
          idle(1_500);
        end
        refresh();
      end
      "not_active": issue(READ, 1, 12'd0);
      "open_bank": begin
        issue(ACTIVE, 0, 12'd1);
        idle(2);
        issue(ACTIVE, 0, 12'd2);
      end
      "column": begin
        issue(ACTIVE, 0, 12'd1);
        idle(2);
        issue(WRITE, 0, 12'h200);
      end
      "contention": begin
        issue(ACTIVE, 0, 12'd1);
        idle(2);
        write_burst(0, 0, {32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, no_masks);
        issue(READ, 0, 12'd0);
        dqm = 4'h0;
        idle(2);
        dq_out = 32'hffff_ffff;
        dq_drive = 1;
        idle(4);
        dq_drive = 0;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    idle(10);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "clean";
    case (test)
      "powerup": begin
        idle(10);
        @(negedge clk) cke = 1;
        idle(5_000);
        issue(PRECHARGE, 0, 12'h400);
        idle(10);
      end
      "init_order": begin
        idle(10);
        @(negedge clk) cke = 1;
        idle(10_050);
        issue(PRECHARGE, 0, 12'h400);
        idle(2);
        refresh();
        refresh();
        issue(ACTIVE, 0, 12'd1);
        idle(10);
      end
      "clean": begin
        initialize();
        clean_run();
      end
      default: begin
        initialize();
        bad_run();
      end
    endcase
    memory.report(1);
    $display("RESULT test %s model_errors %0d checked %0d mismatches %0d", test, memory.errors, checked, mismatches);
    $finish;
  end

endmodule
