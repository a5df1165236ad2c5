// Drives the PHY management model as a station, cleanly or with one planted fault.
`timescale 1ps / 1ps

module tb_mdio_selftest;
  logic mdc = 0;
  logic rst_n = 0;
  logic drive = 0;
  logic drive_value = 1;
  wire  mdio;

  pullup (mdio);
  assign mdio = drive ? drive_value : 1'bz;

  mdio_phy_model #(.PHY_ADDRESS(1), .LINK_US(50.0), .WAKE_US(5.0)) phy (.mdc, .mdio, .rst_n);

  string test;
  int    half_ns = 200;
  int    mismatches = 0;

  // STATION
  // MDIO changes on the falling edge of MDC and is sampled on the rising edge.
  task automatic clock_bit(logic value, bit floating = 0);
    #(half_ns * 1000);
    mdc = 0;
    drive = !floating;
    drive_value = value;
    #(half_ns * 1000);
    mdc = 1;

    // a glitch 5 ns after the clock edge breaks the 10 ns hold time
    if (test == "hold" && !floating) begin
      #5000 drive_value = !drive_value;
      #1000 drive_value = !drive_value;
    end
  endtask

  task automatic frame(logic [1:0] op, int phy_address, int register, logic [15:0] value,
                       output logic [15:0] read_value, input int preamble = 32,
                       input logic [1:0] start = 2'b01, input logic [1:0] turnaround = 2'b10);
    bit reading = op == 2'b10;
    repeat (preamble) clock_bit(1);
    for (int i = 1; i >= 0; i--) clock_bit(start[i]);
    for (int i = 1; i >= 0; i--) clock_bit(op[i]);
    for (int i = 4; i >= 0; i--) clock_bit(phy_address[i]);
    for (int i = 4; i >= 0; i--) clock_bit(register[i]);
    if (reading) begin
      clock_bit(1, 1);
      clock_bit(1, 1);
      for (int i = 15; i >= 0; i--) begin
        clock_bit(1, 1);
        read_value[i] = mdio;
      end
    end else begin
      for (int i = 1; i >= 0; i--) clock_bit(turnaround[i]);
      for (int i = 15; i >= 0; i--) clock_bit(value[i]);
    end
    clock_bit(1, 1);
  endtask

  task automatic write_register(int register, logic [15:0] value, int address = 1);
    logic [15:0] unused;
    frame(2'b01, address, register, value, unused);
  endtask

  task automatic expect_register(int register, logic [15:0] want);
    logic [15:0] value;
    frame(2'b10, 1, register, 16'h0, value);
    if (value !== want) begin
      mismatches++;
      $display("MISMATCH register %0d read %04x, expected %04x", register, value, want);
    end
  endtask

  initial begin
    logic [15:0] unused;
    if (!$value$plusargs("test=%s", test)) test = "clean";
    #1_000_000;
    if (test == "reset") write_register(0, 16'h1340);
    rst_n = 1;
    #6_000_000;
    case (test)
      "clean": begin
        expect_register(2, 16'h0000);
        expect_register(3, 16'hfd10);
        expect_register(0, 16'h1140);
        expect_register(1, 16'h7909);
        write_register(4, 16'h0001);
        write_register(9, 16'h0100);
        write_register(0, 16'h1340);
        write_register(9, 16'h0000, 2);
        #60_000_000;
        expect_register(1, 16'h7909);
        write_register(9, 16'h0200);
        write_register(0, 16'h1340);
        expect_register(1, 16'h7909);
        #30_000_000;
        expect_register(1, 16'h792d);
        expect_register(10, 16'h3800);
        expect_register(9, 16'h0200);
        expect_register(4, 16'h0001);
      end
      "fast": begin
        half_ns = 100;
        write_register(4, 16'h0001);
      end
      "start": frame(2'b01, 1, 4, 16'h0001, unused, 32, 2'b00);
      "preamble": frame(2'b01, 1, 4, 16'h0001, unused, 16);
      "turnaround": frame(2'b01, 1, 4, 16'h0001, unused, 32, 2'b01, 2'b11);
      "opcode": frame(2'b11, 1, 4, 16'h0001, unused);
      "reset": ;
      "hold": write_register(4, 16'h0001);
      default: $fatal(1, "unknown test %s", test);
    endcase
    phy.report();
    $display("RESULT test %s model_errors %0d mismatches %0d", test, phy.errors, mismatches);
    foreach (phy.log_lines[i]) $display("%s", phy.log_lines[i]);
    $finish;
  end

endmodule
