// Management interface of a gigabit PHY: Clause 22 frames, seven registers and the link.
`timescale 1ps / 1ps

module mdio_phy_model #(
  parameter int          PHY_ADDRESS = 0,
  parameter logic [31:0] PHY_ID = 32'h0000_fd10,   // the model's own, no vendor
  parameter real         LINK_US = 20.0,           // auto-negotiation restart to link up
  parameter real         WAKE_US = 0.0,            // after rst_n rises, before the first frame
  parameter real         MDC_MIN_NS = 400.0,       // 2.5 MHz
  parameter real         OFFSET_PPM = 200.0,       // oscillator offset the period check allows
  parameter real         MDC_PULSE_NS = 160.0,     // high and low time
  parameter real         SETUP_NS = 10.0,
  parameter real         HOLD_NS = 10.0,
  parameter real         OUTPUT_NS = 100.0         // MDC rise to read data, 0 to 300 ns allowed
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic rst_n
);

  localparam real SLACK_PS = 1.0;

  // RESULTS
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int log_file = 0;                                // host.log, when the testbench opens one
  bit enabled = 1;                                 // pins ignored while clear
  string log_lines [$];

  function automatic void fail(string text);
    errors++;
    $display("MDIO ERROR %0t: %s", $time, text);
    if (log_file != 0) $fwrite(log_file, "mdio %0d ERROR %s\n", $time, text);
  endfunction

  function automatic void note(string kind, int register, logic [15:0] value);
    string line;
    line = $sformatf("mdio %0d %s %0d %0d %04x", $time, kind, PHY_ADDRESS, register, value);
    log_lines.push_back(line);
    if (log_file != 0) $fwrite(log_file, "%s\n", line);
  endfunction

  // REGISTERS
  // Reset values: 1000 Mb/s full duplex with auto-negotiation enabled, 10/100 and
  // 1000BASE-T abilities, link down.
  localparam logic [15:0] CONTROL_RESET   = 16'h1140;
  localparam logic [15:0] STATUS_RESET    = 16'h7909;
  localparam logic [15:0] ADVERTISE_RESET = 16'h01e1;
  localparam logic [15:0] GIGABIT_RESET   = 16'h0300;

  logic [15:0] control, advertise, gigabit_control;
  bit          link_up = 0;
  realtime     negotiation_started = -1.0;

  function automatic void registers_reset();
    control = CONTROL_RESET;
    advertise = ADVERTISE_RESET;
    gigabit_control = GIGABIT_RESET;
    link_up = 0;
    negotiation_started = -1.0;
  endfunction

  initial registers_reset();

  function automatic logic [15:0] read_register(int register);
    case (register)
      0:  return control;
      1:  return STATUS_RESET | (link_up ? 16'h0024 : 16'h0000);   // link status, negotiation complete
      2:  return PHY_ID[31:16];
      3:  return PHY_ID[15:0];
      4:  return advertise;
      9:  return gigabit_control;
      10: return link_up ? 16'h3800 : 16'h0000;                     // receivers OK, partner 1000BASE-T FD
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void write_register(int register, logic [15:0] value);
    case (register)
      0: begin
        if (value[15]) begin
          registers_reset();
          return;
        end
        control = value & 16'hfdff;
        if (value[9] && value[12]) begin
          link_up = 0;
          negotiation_started = $realtime;
        end else if (!value[12]) begin
          link_up = 0;
          negotiation_started = -1.0;
        end
      end
      4: advertise = value;
      9: gigabit_control = value;
      1, 2, 3, 10: ;
      default: fail($sformatf("write to register %0d, which the model does not hold", register));
    endcase
  endfunction

  // LINK
  always #(1000.0 * 1000.0) begin
    if (rst_n === 1'b1 && negotiation_started >= 0.0 && !link_up
        && $realtime - negotiation_started >= LINK_US * 1.0e6 && gigabit_control[9] && control[12]) begin
      link_up = 1;
      if (log_file != 0) $fwrite(log_file, "mdio %0d link up\n", $time);
    end
  end

  // BUS DRIVER
  logic drive = 0;
  logic drive_value = 0;

  assign mdio = drive ? drive_value : 1'bz;

  // CLOCK CHECKS
  realtime mdc_rise = -1.0e18, mdc_fall = -1.0e18, mdio_change = -1.0e18;
  bit clock_reported = 0;
  bit in_frame = 0;

  always @(posedge mdio or negedge mdio) if (!drive && enabled) begin
    mdio_change = $realtime;
    if (in_frame && $realtime - mdc_rise < HOLD_NS * 1000.0 - SLACK_PS)
      fail($sformatf("MDIO hold violated, changed %0.1f ns after MDC rose", ($realtime - mdc_rise) / 1000.0));
  end

  // A station reset cuts the MDC pulse in the same instant as it pulls rst_n low, so
  // the pulse is judged 1 ps later and only while rst_n is still high.
  always @(negedge mdc) if (enabled) begin
    realtime high;
    high = $realtime - mdc_rise;
    mdc_fall = $realtime;
    #1;
    if (rst_n === 1'b1 && !clock_reported && high < MDC_PULSE_NS * 1000.0 - SLACK_PS) begin
      clock_reported = 1;
      fail($sformatf("MDC high for %0.1f ns", high / 1000.0));
    end
  end

  // FRAMES
  typedef enum {PREAMBLE, START, OPCODE, ADDRESS, TURNAROUND, DATA} field_t;
  field_t      field = PREAMBLE;
  int          ones = 0;
  bit          resync = 0;                         // after a malformed frame, wait for a preamble
  int          bits = 0;
  logic [13:0] header;                             // op, phy, reg
  logic [15:0] data;
  bit          reading, selected;

  task automatic send_bit(logic value);
    #(OUTPUT_NS * 1000.0);
    drive = 1;
    drive_value = value;
  endtask

  function automatic void end_frame();
    field = PREAMBLE;
    in_frame = 0;
    ones = 0;
    clock_reported = 0;
  endfunction

  // RESET
  realtime released_at = -1.0;

  // A reset cuts any frame short, so the rest of it must not parse as a new one.
  always @(negedge rst_n) begin
    registers_reset();
    drive = 0;
    end_frame();
    resync = 1;
  end
  always @(posedge rst_n) released_at = $realtime;

  always @(posedge mdc) if (enabled) begin
    realtime now;
    logic value;
    now = $realtime;
    value = mdio;

    // clock period and pulse width, not checked in reset
    if (rst_n === 1'b1 && !clock_reported) begin
      if (now - mdc_rise < MDC_MIN_NS * (1000.0 - 1.0e-3 * OFFSET_PPM)) begin
        clock_reported = 1;
        fail($sformatf("MDC period %0.1f ns, above 2.5 MHz", (now - mdc_rise) / 1000.0));
      end else if (now - mdc_fall < MDC_PULSE_NS * 1000.0 - SLACK_PS) begin
        clock_reported = 1;
        fail($sformatf("MDC low for %0.1f ns", (now - mdc_fall) / 1000.0));
      end
    end
    mdc_rise = now;
    if (!drive && in_frame && now - mdio_change < SETUP_NS * 1000.0 - SLACK_PS)
      fail($sformatf("MDIO setup violated, changed %0.1f ns before MDC rose", (now - mdio_change) / 1000.0));

    case (field)
      PREAMBLE: begin
        if (value === 1'b1) begin
          ones++;
          if (ones >= 32) resync = 0;
        end else if (value === 1'b0 && resync) begin
          ones = 0;
        end else if (value === 1'b0) begin
          in_frame = 1;
          if (rst_n !== 1'b1) fail("frame while rst_n is low");
          else if (now - released_at < WAKE_US * 1.0e6) fail("frame before the PHY woke up after reset");
          if (ones < 32) fail($sformatf("preamble of %0d ones, 32 needed", ones));
          field = START;
        end else begin
          fail("MDIO unknown in the preamble");
          ones = 0;
        end
      end
      START: begin
        if (value !== 1'b1) begin
          fail("start field is not 01");
          end_frame();
          resync = 1;
        end else begin
          field = OPCODE;
          bits = 0;
        end
      end
      OPCODE, ADDRESS: begin
        header = {header[12:0], value};
        bits++;
        if (bits == 2) begin
          if (header[1:0] != 2'b10 && header[1:0] != 2'b01) begin
            fail($sformatf("opcode %b, neither read nor write", header[1:0]));
            end_frame();
            resync = 1;
          end
          field = ADDRESS;
        end else if (bits == 12) begin
          reading = header[11:10] == 2'b10;
          selected = header[9:5] == 5'(PHY_ADDRESS);
          field = TURNAROUND;
          bits = 0;
        end
      end
      TURNAROUND: begin
        bits++;
        if (!reading && bits == 1 && value !== 1'b1) fail("write turnaround is not 10");
        if (!reading && bits == 2 && value !== 1'b0) fail("write turnaround is not 10");
        if (reading && selected && bits == 2 && value !== 1'b0) fail("read turnaround bit not 0 on the bus");
        if (reading && selected && bits == 1) begin
          data = read_register(header[4:0]);
          fork
            send_bit(1'b0);
          join_none
        end
        if (bits == 2) begin
          field = DATA;
          bits = 0;
          if (reading && selected) begin
            fork
              automatic logic first = data[15];
              send_bit(first);
            join_none
          end
        end
      end
      DATA: begin
        if (reading && selected && value !== data[15 - bits])
          fail("read data bit differs on the bus, the station drives MDIO");
        if (!reading) data = {data[14:0], value};
        bits++;
        if (bits < 16 && reading && selected) begin
          fork
            automatic logic next = data[15 - bits];
            send_bit(next);
          join_none
        end
        if (bits == 16) begin
          if (reading && selected) begin
            fork
              begin
                #(OUTPUT_NS * 1000.0);
                drive = 0;
              end
            join_none
            reads++;
            note("read", header[4:0], data);
          end else if (selected) begin
            writes++;
            note("write", header[4:0], data);
            write_register(header[4:0], data);
          end
          end_frame();
        end
      end
      default: end_frame();
    endcase
  end

  task automatic report();
    $display("mdio %0t errors %0d writes %0d reads %0d link %0d", $time, errors, writes, reads, link_up);
    if (log_file != 0) $fwrite(log_file, "mdio %0d errors %0d writes %0d reads %0d link %0d\n",
                               $time, errors, writes, reads, link_up);
  endtask

endmodule
