`timescale 1ps / 1ps

module tb_eth_mac;

  localparam int PHY_RESET_CYCLES = 200;
  localparam int PHY_WAKE_CYCLES  = 100;
  localparam int POLL_CYCLES      = 4000;
  localparam int ETH_PERIOD       = 8000;
  localparam int MDC_PERIOD       = 50 * ETH_PERIOD;

  // RUN OPTIONS
  string plant = "";
  int    seed = 1;
  int    rxc_period = 7996;
  bit    overflow_run;
  int    errors;
  int    checks;

  function automatic void fail(string text);
    errors++;
    $display("tb_eth_mac: ERROR %0t %s", $time, text);
  endfunction

  // CLOCKS AND RESETS
  logic clk_eth = 1'b0;
  logic clk_eth90 = 1'b0;
  logic eth_rxc = 1'b0;
  logic rst_eth_n = 1'b0;
  logic rst_eth_rx_n = 1'b0;
  logic rst_mdio_n = 1'b0;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rxc_period=%d", rxc_period));
    overflow_run = $test$plusargs("overflow");
    if (overflow_run && !$value$plusargs("rxc_period=%d", rxc_period))
      rxc_period = 6800;
    void'($urandom(seed));
  end

  always #(ETH_PERIOD / 2) clk_eth = ~clk_eth;
  always @(clk_eth) clk_eth90 <= #(ETH_PERIOD / 4) clk_eth;
  initial begin
    #1;
    forever #(rxc_period / 2) eth_rxc = ~eth_rxc;
  end

  // DUT
  logic       eth_rx_ctl = 1'b0;
  logic [3:0] eth_rxd = '0;
  logic       eth_txc;
  logic       eth_tx_ctl;
  logic [3:0] eth_txd;
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_last;
  logic       rx_good;
  logic       tx_valid = 1'b0;
  logic [7:0] tx_data = '0;
  logic       tx_last = 1'b0;
  logic       tx_ready;
  logic       tx_busy;
  logic       tx_underrun;

  eth_mac u_mac (.*);

  // UNDERRUN PULSES
  int underrun_pulses = 0;
  int underrun_wide = 0;
  logic underrun_last = 1'b0;

  always @(posedge clk_eth) begin
    if (tx_underrun && !underrun_last) underrun_pulses++;
    if (tx_underrun && underrun_last) underrun_wide++;
    underrun_last <= tx_underrun;
  end

  logic eth_mdc;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic eth_rst_n;
  logic link_up;

  mdio_master #(
    .PHY_ADDRESS     (0),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .PHY_WAKE_CYCLES (PHY_WAKE_CYCLES),
    .POLL_CYCLES     (POLL_CYCLES)
  ) u_mdio (
    .clk_eth  (clk_eth),
    .rst_eth_n(rst_mdio_n),
    .eth_mdc  (eth_mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in),
    .eth_rst_n(eth_rst_n),
    .link_up  (link_up)
  );

  // FCS MODEL
  // Polynomial division in wire bit order, kept apart from the reflected
  // byte loop of the RTL on purpose.
  typedef byte unsigned byte_q[$];

  function automatic byte_q fcs_of(byte_q data);
    logic [31:0] remainder = '1;
    byte_q       fcs;
    foreach (data[n])
      for (int i = 0; i < 8; i++) begin
        logic feedback = remainder[31] ^ data[n][i];
        remainder = {remainder[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    for (int b = 0; b < 4; b++) begin
      byte unsigned value = 0;
      for (int i = 0; i < 8; i++)
        value[i] = ~remainder[31 - 8 * b - i];
      fcs.push_back(value);
    end
    return fcs;
  endfunction

  initial begin
    byte_q text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    byte_q fcs = fcs_of(text);
    byte_q known = '{8'h26, 8'h39, 8'hF4, 8'hCB};
    if (fcs != known)
      fail($sformatf("FCS model gives %p for \"123456789\"", fcs));
  end

  // FRAME RECORDS
  localparam int EXACT  = 0;   // bytes and status exactly
  localparam int PREFIX = 1;   // cut by a receive reset: a prefix, then one bad byte
  localparam int EITHER = 2;   // overflow run: exact if good, anything if bad

  class RxExpect;
    byte_q data;
    bit    good;
    int    mode;
    string name;
  endclass

  localparam int NO_ACTION = 0;
  localparam int RX_RESET  = 1;
  localparam int ETH_RESET = 2;

  class WireFrame;
    byte_q   bytes;
    bit      er[$];
    int      gap;
    int      action;
    int      action_at;
    RxExpect expect_rx;   // null when the frame is lost on purpose
  endclass

  class TxJob;
    byte_q payload;
    int    underrun_at;   // -1 for none
    bit    reset_cut;     // cut by an eth reset on purpose
  endclass

  WireFrame rx_queue[$];
  RxExpect  rx_expected[$];
  TxJob     tx_jobs[$];
  TxJob     tx_expected[$];
  int       rx_frames_sent;
  int       rx_frames_checked;
  int       rx_bad_seen;
  int       tx_frames_checked;
  int       tx_gap_min = 1_000_000;
  bit       rx_driver_idle = 1'b1;
  bit       tx_source_idle = 1'b1;

  function automatic byte_q random_bytes(int length);
    byte_q data;
    repeat (length) data.push_back(8'($urandom));
    return data;
  endfunction

  function automatic WireFrame wire_of(byte_q body, int preamble);
    WireFrame frame = new;
    repeat (preamble) frame.bytes.push_back(8'h55);
    frame.bytes.push_back(8'hD5);
    foreach (body[i]) frame.bytes.push_back(body[i]);
    foreach (frame.bytes[i]) frame.er.push_back(1'b0);
    frame.gap = 1 + $urandom_range(0, overflow_run ? 2 : 30);
    frame.action = NO_ACTION;
    return frame;
  endfunction

  // Payload of `length` bytes and its FCS, with the expected result
  function automatic WireFrame direct_frame(string name, int length, bit good, int preamble = 0);
    byte_q    payload = random_bytes(length);
    byte_q    body = payload;
    byte_q    fcs = fcs_of(payload);
    WireFrame frame;
    RxExpect  result = new;
    foreach (fcs[i]) body.push_back(fcs[i]);
    frame = wire_of(body, preamble > 0 ? preamble : 1 + $urandom_range(0, 6));
    result.data = payload;
    result.good = good;
    result.mode = overflow_run ? EITHER : EXACT;
    result.name = name;
    frame.expect_rx = result;
    return frame;
  endfunction

  // RECEIVE DRIVER
  // Data changes a quarter period after each eth_rxc edge, so both edges
  // sample it in the middle, as with the PHY's receive delay.
  task automatic drive_byte(byte unsigned value, bit dv, bit er);
    @(negedge eth_rxc);
    #(rxc_period / 4);
    eth_rxd    = value[3:0];
    eth_rx_ctl = dv;
    @(posedge eth_rxc);
    #(rxc_period / 4);
    eth_rxd    = value[7:4];
    eth_rx_ctl = dv ^ er;
  endtask

  initial begin
    WireFrame frame;
    forever begin
      wait (rx_queue.size() != 0);
      rx_driver_idle = 1'b0;
      frame = rx_queue.pop_front();
      repeat (frame.gap - 1) drive_byte(8'h00, 1'b0, 1'b0);
      if (frame.expect_rx != null)
        rx_expected.push_back(frame.expect_rx);
      rx_frames_sent++;

      foreach (frame.bytes[i]) begin
        if (frame.action != NO_ACTION && i == frame.action_at) begin
          #(rxc_period / 3);
          if (frame.action == RX_RESET)
            rst_eth_rx_n = 1'b0;
          else
            rst_eth_n = 1'b0;
        end
        drive_byte(frame.bytes[i], 1'b1, frame.er[i]);
      end
      drive_byte(8'h00, 1'b0, 1'b0);

      // Release just after an eth_rxc edge, with the next frame's first
      // byte sampled at the edge after it.
      if (frame.action == RX_RESET) begin
        drive_byte(8'h00, 1'b0, 1'b0);
        @(posedge eth_rxc);
        #100;
        rst_eth_rx_n = 1'b1;
      end
      if (frame.action == ETH_RESET) begin
        drive_byte(8'h00, 1'b0, 1'b0);
        @(posedge clk_eth);
        #100;
        rst_eth_n = 1'b1;
      end
      if (rx_queue.size() == 0)
        rx_driver_idle = 1'b1;
    end
  end

  // RECEIVE MONITOR
  byte unsigned received[$];

  function automatic int first_difference(byte_q data, byte_q other);
    foreach (data[i])
      if (i >= other.size() || data[i] != other[i]) return i;
    return data.size();
  endfunction

  task automatic check_received(byte_q data, bit good);
    RxExpect want;
    byte_q   expect_data;
    if (rx_expected.size() == 0) begin
      fail($sformatf("rx frame of %0d bytes, good %0d, with none expected", data.size(), good));
      return;
    end
    want = rx_expected.pop_front();
    expect_data = want.data;
    rx_frames_checked++;
    checks++;
    if (want.name != "good" && want.name.substr(0, 3) != "loop")
      $display("tb_eth_mac: rx %0t %s, %0d bytes, good %0d", $time, want.name, data.size(), good);
    if (!good)
      rx_bad_seen++;

    case (want.mode)
      EXACT: begin
        if (good != want.good)
          fail($sformatf("rx %s: good %0d, expected %0d", want.name, good, want.good));
        if (data != expect_data)
          fail($sformatf("rx %s: %0d bytes, expected %0d, first difference at byte %0d", want.name, data.size(),
                         expect_data.size(), first_difference(data, expect_data)));
      end
      PREFIX: begin
        if (good)
          fail($sformatf("rx %s: good after a receive reset", want.name));
        if (data.size() < 2 || data.size() - 1 > expect_data.size())
          fail($sformatf("rx %s: %0d bytes after a receive reset", want.name, data.size()));
        else
          for (int i = 0; i < data.size() - 1; i++)
            if (data[i] != expect_data[i]) begin
              fail($sformatf("rx %s: byte %0d is %02x, expected %02x", want.name, i, data[i], expect_data[i]));
              break;
            end
      end
      default:
        if (good && data != expect_data)
          fail($sformatf("rx %s: good with %0d bytes, expected %0d", want.name, data.size(), expect_data.size()));
    endcase
  endtask

  always @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      received.delete();
    end else if (rx_valid) begin
      received.push_back(rx_data);
      if (rx_last) begin
        check_received(received, rx_good);
        received.delete();
      end
    end
  end

  // TRANSMIT SOURCE
  // Inputs change at the falling edge, away from the MAC's sampling edge.
  // After a frame cut by a reset, the next one starts in the first clock
  // after the release.
  initial begin
    TxJob job;
    bit   at_release = 1'b0;
    forever begin
      wait (tx_jobs.size() != 0 && rst_eth_n);
      tx_source_idle = 1'b0;
      job = tx_jobs.pop_front();
      if (!at_release) begin
        repeat ($urandom_range(1, 20)) @(negedge clk_eth);
        if (!rst_eth_n) begin
          tx_jobs.push_front(job);
          continue;
        end
      end
      at_release = 1'b0;
      tx_expected.push_back(job);

      tx_valid = 1'b1;
      tx_data  = job.payload[0];
      tx_last  = job.payload.size() == 1;
      do @(negedge clk_eth); while (!tx_ready && rst_eth_n);
      for (int i = 1; i <= job.payload.size(); i++) begin
        @(negedge clk_eth);
        if (i == job.payload.size() || i == job.underrun_at || !rst_eth_n)
          break;
        tx_data = job.payload[i];
        tx_last = i == job.payload.size() - 1;
      end
      tx_valid = 1'b0;
      tx_last  = 1'b0;

      if (!rst_eth_n) begin
        wait (rst_eth_n);
        at_release = 1'b1;
      end
      if (tx_jobs.size() == 0)
        tx_source_idle = 1'b1;
    end
  end

  // TRANSMIT MONITOR
  // eth_txc rises in the middle of the low nibble and falls in the middle
  // of the high nibble.
  logic [3:0] tx_low;
  logic       tx_enable;
  byte_q      tx_wire;
  bit         tx_wire_er[$];
  int         tx_gap;
  bit         tx_first_frame = 1'b1;

  always @(posedge eth_txc) begin
    tx_low    <= eth_txd;
    tx_enable <= eth_tx_ctl;
  end

  task automatic check_transmitted(byte_q line, bit er[$]);
    TxJob        job;
    byte_q       body;
    byte_q       expect_body;
    byte_q       fcs;
    byte_q       wire_fcs;
    int          minimum = plant == "pad" ? 59 : 60;
    int          length;
    WireFrame    loop;
    RxExpect     result = new;

    if (tx_expected.size() == 0) begin
      fail($sformatf("tx frame of %0d bytes with none expected", line.size()));
      return;
    end
    job = tx_expected.pop_front();
    tx_frames_checked++;
    checks++;

    for (int i = 0; i < 8; i++)
      if (line.size() <= i || line[i] != (i == 7 ? 8'hD5 : 8'h55) || er[i]) begin
        fail($sformatf("tx frame %0d: preamble byte %0d wrong", tx_frames_checked, i));
        return;
      end
    body = line[8:$];

    if (job.reset_cut)
      return;

    if (job.underrun_at >= 0 || plant == "underrun") begin
      length = job.underrun_at < 0 ? job.payload.size() : job.underrun_at;
      if (body.size() != length + 1 || !er[er.size() - 1])
        fail($sformatf("tx frame %0d: %0d bytes, last TX_ER %0d, expected %0d bytes ending in TX_ER",
                       tx_frames_checked, body.size(), er[er.size() - 1], length + 1));
      for (int i = 8; i < er.size() - 1; i++)
        if (er[i]) fail($sformatf("tx frame %0d: TX_ER in byte %0d", tx_frames_checked, i));
      result.data = body[0:body.size() - 5];
      result.good = 1'b0;
    end else begin
      expect_body = job.payload;
      while (expect_body.size() < minimum) expect_body.push_back(8'h00);
      fcs = fcs_of(expect_body);
      if (plant == "tx_crc") fcs[0] ^= 8'h01;
      foreach (fcs[i]) expect_body.push_back(fcs[i]);
      if (body != expect_body)
        fail($sformatf("tx frame %0d: %0d bytes, expected %0d, first difference at byte %0d", tx_frames_checked,
                       body.size(), expect_body.size(), first_difference(body, expect_body)));
      wire_fcs = body[body.size() - 4:$];
      if (wire_fcs != fcs_of(body[0:body.size() - 5]))
        fail($sformatf("tx frame %0d: FCS %p wrong", tx_frames_checked, wire_fcs));
      foreach (er[i])
        if (er[i]) fail($sformatf("tx frame %0d: TX_ER in byte %0d", tx_frames_checked, i));
      result.data = body[0:body.size() - 5];
      result.good = 1'b1;
    end

    // loop the frame into the receive pins
    result.mode = EXACT;
    result.name = $sformatf("loop %0d", tx_frames_checked);
    loop = new;
    loop.bytes = line;
    loop.er = er;
    loop.gap = 1 + $urandom_range(0, 30);
    loop.action = NO_ACTION;
    loop.expect_rx = result;
    rx_queue.push_back(loop);
  endtask

  always @(negedge eth_txc or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      if (tx_wire.size() != 0 && tx_expected.size() != 0)
        void'(tx_expected.pop_front());
      tx_wire.delete();
      tx_wire_er.delete();
      tx_first_frame = 1'b1;
    end else if (tx_enable) begin
      if (tx_wire.size() == 0 && !tx_first_frame) begin
        if (tx_gap < tx_gap_min) tx_gap_min = tx_gap;
        if (tx_gap < (plant == "gap" ? 13 : 12))
          fail($sformatf("tx gap of %0d bytes", tx_gap));
      end
      tx_wire.push_back({eth_txd, tx_low});
      tx_wire_er.push_back(tx_enable ^ eth_tx_ctl);
    end else begin
      if (tx_wire.size() != 0) begin
        check_transmitted(tx_wire, tx_wire_er);
        tx_wire.delete();
        tx_wire_er.delete();
        tx_gap = 0;
        tx_first_frame = 1'b0;
      end
      tx_gap++;
    end
  end

  // MDIO RESPONDER
  // Registers 0, 1, 4 and 9 of a clause 22 PHY at address 0. The link comes
  // up at the second poll after a restart with 1000BASE-T advertised and
  // drops again at the fifth.
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  logic        mdio;
  logic [15:0] phy_register [32];
  int          mdio_writes[$];
  int          polls;
  int          link_polls = -1;
  longint      last_poll_time = -1;
  longint      rst_release_time;
  longint      phy_release_time = -1;
  longint      first_frame_time = -1;

  assign mdio    = mdio_oe ? mdio_out : phy_drive ? phy_bit : 1'b1;
  assign mdio_in = mdio;

  always @(posedge clk_eth)
    if (mdio_oe && phy_drive) fail("MDIO driven by both ends");

  always @(posedge eth_rst_n) phy_release_time = $time;

  task automatic mdio_bits(int count, output logic [15:0] value);
    value = '0;
    repeat (count) begin
      @(posedge eth_mdc);
      value = {value[14:0], mdio};
    end
  endtask

  initial begin
    int          ones;
    logic [15:0] field;
    logic [1:0]  opcode;
    logic [4:0]  address;
    logic [4:0]  register;
    logic [15:0] value;
    foreach (phy_register[i]) phy_register[i] = '0;
    phy_register[1] = 16'h7949;

    forever begin
      ones = 0;
      // count the ones that the master drives, not the idle pull-up
      do begin
        @(posedge eth_mdc);
        ones = !mdio_oe ? 0 : mdio ? ones + 1 : ones;
      end while (mdio || !mdio_oe);
      if (first_frame_time < 0) first_frame_time = $time;
      if (ones < 32) fail($sformatf("MDIO preamble of %0d ones", ones));
      mdio_bits(1, field);
      if (field[0] != 1'b1) fail("MDIO start field not 01");
      mdio_bits(2, field);
      opcode = field[1:0];
      mdio_bits(5, field);
      address = field[4:0];
      mdio_bits(5, field);
      register = field[4:0];
      if (address != 5'd0) fail($sformatf("MDIO PHY address %0d", address));

      if (opcode == 2'b01) begin
        mdio_bits(2, field);
        if (field[1:0] != 2'b10) fail("MDIO write turnaround not 10");
        mdio_bits(16, value);
        mdio_writes.push_back({11'b0, register, value});
        phy_register[register] = value;
        if (register == 5'd0 && value[9] && phy_register[9][9]) link_polls = 0;
        $display("tb_eth_mac: mdio write %0t register %0d value %04x", $time, register, value);
      end else if (opcode == 2'b10) begin
        logic [15:0] answer;
        if (link_polls >= 0) link_polls++;
        answer = phy_register[register];
        if (register == 5'd1) begin
          answer[2] = link_polls >= 2 && link_polls < 5;
          if (last_poll_time >= 0 &&
              ($time - last_poll_time < longint'(POLL_CYCLES) * ETH_PERIOD - MDC_PERIOD ||
               $time - last_poll_time > longint'(POLL_CYCLES) * ETH_PERIOD + MDC_PERIOD))
            fail($sformatf("MDIO poll interval %0d ps", $time - last_poll_time));
          last_poll_time = $time;
        end
        // turnaround: released, then 0, then the data, each after a rising edge
        @(posedge eth_mdc);
        #100000;
        phy_drive = 1'b1;
        phy_bit   = 1'b0;
        for (int i = 15; i >= 0; i--) begin
          @(posedge eth_mdc);
          #100000;
          phy_bit = answer[i];
        end
        @(posedge eth_mdc);
        #100000;
        phy_drive = 1'b0;
        phy_bit   = 1'b1;

        // link_up follows register 1 bit 2 once the frame has ended
        if (register == 5'd1) begin
          polls++;
          repeat (2 * 50) @(posedge clk_eth);
          checks++;
          if (link_up != (plant == "poll" ? !answer[2] : answer[2]))
            fail($sformatf("link_up %0d after poll %0d returned %0d", link_up, polls, answer[2]));
        end
      end else begin
        fail($sformatf("MDIO opcode %b", opcode));
      end
    end
  end

  task automatic check_mdio();
    int want[$] = '{{11'b0, 5'd4, 16'h0001}, {11'b0, 5'd9, 16'h0200}, {11'b0, 5'd0, 16'h1340}};
    if (plant == "mdio_write") want[1] = {11'b0, 5'd9, 16'h0300};
    checks++;
    if (mdio_writes != want)
      fail($sformatf("MDIO writes %p, expected %p", mdio_writes, want));
    if (phy_release_time - rst_release_time < longint'(PHY_RESET_CYCLES) * ETH_PERIOD - ETH_PERIOD / 2)
      fail($sformatf("eth_rst_n low for %0d ps only", phy_release_time - rst_release_time));
    if (first_frame_time - phy_release_time < longint'(PHY_WAKE_CYCLES) * ETH_PERIOD - ETH_PERIOD / 2)
      fail($sformatf("first MDIO frame %0d ps after eth_rst_n", first_frame_time - phy_release_time));
    if (polls < 6)
      fail($sformatf("%0d polls of register 1", polls));
  endtask

  // SEQUENCE
  task automatic wait_traffic(int limit_us);
    longint limit = $time + longint'(limit_us) * 1_000_000;
    while ($time < limit &&
           (tx_jobs.size() != 0 || !tx_source_idle || tx_expected.size() != 0 || tx_busy ||
            rx_queue.size() != 0 || !rx_driver_idle || rx_expected.size() != 0))
      @(posedge clk_eth);
    if ($time >= limit)
      fail($sformatf("traffic not finished: %0d tx jobs, %0d tx expected, %0d rx queued, %0d rx expected",
                     tx_jobs.size(), tx_expected.size(), rx_queue.size(), rx_expected.size()));
  endtask

  function automatic void add_tx(int length, int underrun_at = -1, bit reset_cut = 1'b0);
    TxJob job = new;
    job.payload = random_bytes(length);
    job.underrun_at = underrun_at;
    job.reset_cut = reset_cut;
    tx_jobs.push_back(job);
  endfunction

  initial begin
    WireFrame frame;
    int       position;
    int       lengths[$] = '{1, 14, 46, 59, 60, 61, 64, 100, 1500, 1514};

    #1;
    repeat (5) @(posedge clk_eth);
    #100;
    rst_eth_n = 1'b1;
    rst_mdio_n = 1'b1;
    rst_release_time = $time;
    @(posedge eth_rxc);
    #100;
    rst_eth_rx_n = 1'b1;

    if (overflow_run) begin
      // FIFO OVERFLOW: eth_rxc 25% fast, frames back to back
      repeat (12) rx_queue.push_back(direct_frame("long", 200 + $urandom_range(0, 1300), 1'b1));
      repeat (4) begin
        frame = direct_frame("short good", 60, 1'b1);
        frame.gap = 40;
        rx_queue.push_back(frame);
      end
      wait_traffic(1000);
      checks++;
      if (rx_bad_seen == 0) fail("no frame was reported bad in the overflow run");
      if (rx_frames_checked != rx_frames_sent)
        fail($sformatf("%0d frames ended, %0d sent", rx_frames_checked, rx_frames_sent));
    end else begin
      // LOOPED AND DIRECT TRAFFIC
      foreach (lengths[i]) add_tx(lengths[i]);
      repeat (12) add_tx(1 + $urandom_range(0, 1513));
      add_tx(300, 120);
      repeat (3) add_tx(1 + $urandom_range(0, 200));

      repeat (8) rx_queue.push_back(direct_frame("good", 60 + $urandom_range(0, 1454), 1'b1));
      frame = direct_frame("bad FCS", 100 + $urandom_range(0, 400), 1'b0);
      position = frame.bytes.size() - 1 - $urandom_range(0, 3);
      frame.bytes[position] ^= 8'(1 << $urandom_range(0, 7));
      rx_queue.push_back(frame);
      frame = direct_frame("good, FCS flipped", 100, 1'b1);
      position = frame.bytes.size() - 2;
      if (plant == "fcs") frame.bytes[position] ^= 8'h10;
      rx_queue.push_back(frame);
      rx_queue.push_back(direct_frame("short", 40, plant == "short"));
      rx_queue.push_back(direct_frame("63 bytes", 59, 1'b0));
      rx_queue.push_back(direct_frame("64 bytes", 60, 1'b1));
      frame = direct_frame("RX_ER", 200, plant == "rx_er");
      position = 8 + $urandom_range(0, 190);
      frame.er[position] = 1'b1;
      rx_queue.push_back(frame);
      frame = direct_frame("data", 80, 1'b1);
      if (plant == "data") frame.expect_rx.data[17] ^= 8'h04;
      rx_queue.push_back(frame);
      repeat (4) rx_queue.push_back(direct_frame("good", 60 + $urandom_range(0, 200), 1'b1));
      wait_traffic(2000);
      checks++;
      if (underrun_pulses != (plant == "underrun_count" ? 2 : 1) || underrun_wide != 0)
        fail($sformatf("%0d tx_underrun pulses, %0d clocks longer than one, expected 1 pulse of one clock",
                       underrun_pulses, underrun_wide));

      // RECEIVE RESET IN A FRAME
      frame = direct_frame("cut by rx reset", 400, 1'b0);
      frame.expect_rx.mode = PREFIX;
      frame.action = RX_RESET;
      frame.action_at = 200;
      rx_queue.push_back(frame);
      frame = direct_frame("first after rx reset", 70, 1'b1, 1);
      frame.gap = 1;
      rx_queue.push_back(frame);
      repeat (3) rx_queue.push_back(direct_frame("good", 60 + $urandom_range(0, 200), 1'b1));
      wait_traffic(200);

      // ETH RESET IN A FRAME, BOTH DIRECTIONS
      add_tx(1500, -1, 1'b1);
      add_tx(90);
      frame = direct_frame("lost in eth reset", 600, 1'b0);
      frame.expect_rx = null;
      frame.action = ETH_RESET;
      frame.action_at = 300;
      frame.gap = 200;
      rx_queue.push_back(frame);
      frame = direct_frame("first after eth reset", 70, 1'b1, 1);
      frame.gap = 1;
      rx_queue.push_back(frame);
      repeat (3) rx_queue.push_back(direct_frame("good", 60 + $urandom_range(0, 200), 1'b1));
      repeat (3) add_tx(1 + $urandom_range(0, 300));
      wait_traffic(200);


      // let the poll sequence finish
      while (polls < 6 && $time < 400_000_000) @(posedge clk_eth);
      check_mdio();
    end

    $display("tb_eth_mac: %0d rx frames checked (%0d bad), %0d tx frames checked, smallest tx gap %0d, %0d polls",
             rx_frames_checked, rx_bad_seen, tx_frames_checked, tx_gap_min, polls);
    if (errors == 0 && checks > 0)
      $display("tb_eth_mac: pass, %0d checks", checks);
    else
      $display("tb_eth_mac: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("tb_eth_mac: FAIL, time-out");
    $finish;
  end

endmodule
