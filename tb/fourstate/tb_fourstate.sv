`timescale 1ps / 1ps

module tb_fourstate;

  localparam real BIT_PS = 1.0e6 / 600.0;         // input lanes, 600 Mb/s
  localparam real REF_HALF_PS = 20000.0;          // 25 MHz
  localparam real ETH_HALF_PS = 4000.0;           // 125 MHz
  localparam int  LANES = 12;
  localparam int  MAX_CHARS = 53248;
  localparam int  GROUPS = 8;

  // PINS
  logic        rx_clk = 0;
  logic [11:0] rx_lane = '0;
  wire         tx_clk;
  wire  [5:0]  tx_lane;
  logic        ref_clk = 0;
  logic        rst_n;
  logic        trig_in = 0;
  wire         trig_out;
  wire  [3:0]  status;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         eth_txc, eth_tx_ctl;
  wire  [3:0]  eth_txd;
  logic        eth_rxc = 0;
  logic        eth_rx_ctl = 0;
  logic [3:0]  eth_rxd = 4'hd;                    // in-band status while idle
  wire         eth_mdc, eth_mdio, eth_rst_n;

  // Icarus 13 does not compile the board models (automatic declarations in a
  // fork, reference ports), so the testbench drives the PHY side itself and
  // pulls MDIO up as the board does.
  pullup (eth_mdio);

  diabase_fdx_top dut (
    .rx_clk, .rx_lane, .tx_clk, .tx_lane, .ref_clk, .rst_n, .trig_in, .trig_out, .status,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_rxc, .eth_rx_ctl, .eth_rxd,
    .eth_mdc, .eth_mdio, .eth_rst_n
  );

  // SETTINGS
  // The lane stream starts once the rx domain is out of reset (7.0 us with a
  // 1 us PLL lock), so the lanes lock on the frames ahead of symbol 0 and the
  // ports join at its start.
  string  case_dir;
  string  plant = "";
  integer lane_chars;
  integer stream_ns = 8000;                       // first character of lanes.hex
  integer reset_ns = 1000;
  integer stop_ns = 40000;
  integer sweep_ps = 250;
  integer arp_ns = 24000;                         // ARP request on the RGMII receive pins
  integer requests_ns = 30000;                    // first register request, then one every 4 us
  integer late_from = -1;                         // requests from this one on wait for late_ns
  integer late_ns = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case= directory");
    if (!$value$plusargs("lane_chars=%d", lane_chars)) $fatal(1, "no +lane_chars=");
    if ($value$plusargs("stream_ns=%d", stream_ns)) ;
    if ($value$plusargs("reset_ns=%d", reset_ns)) ;
    if ($value$plusargs("stop_ns=%d", stop_ns)) ;
    if ($value$plusargs("plant=%s", plant)) ;
    if ($value$plusargs("arp_ns=%d", arp_ns)) ;
    if ($value$plusargs("requests_ns=%d", requests_ns)) ;
    if ($value$plusargs("sweep_ps=%d", sweep_ps)) ;
    if ($value$plusargs("late_from=%d", late_from)) ;
    if ($value$plusargs("late_ns=%d", late_ns)) ;
    if (lane_chars > MAX_CHARS) lane_chars = MAX_CHARS;
  end

  // INPUT STREAM
  // Only the first MAX_CHARS characters are read, 888 us of lanes.hex.
  logic [9:0] codes [LANES * MAX_CHARS];

  initial begin
    #0;
    $readmemh({case_dir, "/lanes.hex"}, codes, 0, LANES * lane_chars - 1);
  end

  // FORWARDED CLOCK AND LANES
  // Bit n starts at n bit periods after time zero and the clock edge sits in
  // its middle. Times are computed from n so that rounding never accumulates.
  initial begin
    longint index;
    longint stream_bit;
    longint char_index;
    longint first_bit;
    real    at;
    index = 0;
    #1;
    first_bit = longint'(stream_ns * 1000.0 / BIT_PS);
    forever begin
      at = index * BIT_PS;
      if (longint'(at) > $time) #(longint'(at) - $time);
      stream_bit = index - first_bit;
      char_index = stream_bit / 10;
      for (int lane = 0; lane < LANES; lane++)
        if (stream_bit < 0 || char_index >= lane_chars)
          rx_lane[lane] = 1'b0;
        else
          rx_lane[lane] = codes[LANES * char_index + lane][9 - stream_bit % 10];
      at = (index + 0.5) * BIT_PS;
      #(longint'(at) - $time);
      rx_clk = !index[0];
      index++;
    end
  end

  // LOCAL OSCILLATOR AND PHY CLOCK
  initial forever begin
    #(longint'(REF_HALF_PS));
    ref_clk = !ref_clk;
  end

  initial forever begin
    #(longint'(ETH_HALF_PS));
    eth_rxc = !eth_rxc;
  end

  // HOST FRAMES
  // One ARP request from arp.hex, and register writes from requests.hex, 72
  // bytes each, all preamble to FCS and a byte a line. The data changes midway
  // between the edges of eth_rxc, as from a PHY with its receive delay, with the
  // low nibble at the rising edge and the high nibble at the falling.
  localparam int REQUEST_BYTES = 72;
  localparam int REQUEST_FIRST = 128;             // requests.hex is read from here on

  logic [7:0] host_bytes [1024];
  integer     arp_length = 0;
  integer     requests = 0;
  integer     requests_sent = 0;
  string      arp_path = "";
  string      requests_path = "";

  task automatic send_bytes(input integer first, input integer length);
    @(negedge eth_rxc);
    for (int i = first; i < first + length; i++) begin
      #(longint'(ETH_HALF_PS / 2));
      eth_rxd = host_bytes[i][3:0];
      eth_rx_ctl = 1'b1;
      @(posedge eth_rxc);
      #(longint'(ETH_HALF_PS / 2));
      eth_rxd = host_bytes[i][7:4];
      @(negedge eth_rxc);
    end
    #(longint'(ETH_HALF_PS / 2));
    eth_rx_ctl = 1'b0;
    eth_rxd = 4'hd;
  endtask

  initial begin
    integer length;
    for (int i = 0; i < 1024; i++) host_bytes[i] = 8'hxx;
    if ($value$plusargs("arp=%s", arp_path)) begin
      $readmemh(arp_path, host_bytes, 0, REQUEST_FIRST - 1);
      while (arp_length < REQUEST_FIRST && host_bytes[arp_length] !== 8'hxx) arp_length++;
      if (arp_length < 72) $fatal(1, "%s holds %0d bytes, not a whole frame", arp_path, arp_length);
    end
    if ($value$plusargs("requests=%s", requests_path)) begin
      $readmemh(requests_path, host_bytes, REQUEST_FIRST);
      length = 0;
      while (REQUEST_FIRST + length < 1024 && host_bytes[REQUEST_FIRST + length] !== 8'hxx) length++;
      if (length == 0 || length % REQUEST_BYTES != 0)
        $fatal(1, "%s holds %0d bytes, not whole requests", requests_path, length);
      requests = length / REQUEST_BYTES;
    end
    if (arp_length > 0) begin
      #(longint'(arp_ns) * 1000);
      send_bytes(0, arp_length);
    end
    if (requests > 0) begin
      if (longint'(requests_ns) * 1000 > $time) #(longint'(requests_ns) * 1000 - $time);
      for (int k = 0; k < requests; k++) begin
        if (k == late_from && longint'(late_ns) * 1000 > $time) #(longint'(late_ns) * 1000 - $time);
        send_bytes(REQUEST_FIRST + k * REQUEST_BYTES, REQUEST_BYTES);
        requests_sent = k + 1;
        #4000000;
      end
    end
  end

  // BOARD RESET
  // The reset is driven from unknown to low so that every asynchronous clear
  // sees an edge, as the board's power-on reset does.
  logic reset_applied = 0;

  initial begin
    #1;
    rst_n = 0;
    #99999;
    reset_applied = 1;
    #(longint'(reset_ns) * 1000 - 100000);
    rst_n = 1;
  end

  // ARMING
  // A group is checked while its domain is out of reset. Group 0 holds the
  // reset outputs themselves, which must be known from the board reset on.
  wire [GROUPS-1:0] armed = {
    dut.rst_sdram_n, dut.rst_eth_n, dut.rst_tx_n, dut.por_core_n, dut.rst_core_n, dut.rst_rx_n,
    dut.ref_rst_n, reset_applied
  };
  string group_name [GROUPS] = '{"board", "ref", "rx", "core", "por", "tx", "eth", "sdram"};
  longint released_at [GROUPS];
  longint checks [GROUPS];

  initial for (int group = 0; group < GROUPS; group++) begin
    released_at[group] = -1;
    checks[group] = 0;
  end

  always @(armed)
    for (int group = 0; group < GROUPS; group++)
      if (armed[group] === 1'b1 && released_at[group] < 0)
        released_at[group] = $time;

  // SWEEP
  event sweep;
  int   unknowns = 0;                             // signals seen unknown
  int   unknown_samples = 0;

  initial begin
    #(sweep_ps / 2);
    forever begin
      #(sweep_ps);
      -> sweep;
    end
  end

  task automatic note_unknown(input string name, input string value);
    unknowns++;
    $display("tb_fourstate: %0d ps: %s = %s", $time, name, value);
  endtask

  function automatic logic driven_unknown(input logic [31:0] value);
    for (int i = 0; i < 32; i++)
      if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  // X or Z anywhere in the value fails. A released bus may float, so the
  // bidirectional pins fail only on X.
`define WATCH(GROUP, VALUE) \
  always @(sweep) if (armed[GROUP]) begin \
    int bad; \
    checks[GROUP]++; \
    if (^(VALUE) === 1'bx) begin \
      unknown_samples++; \
      if (bad == 0) note_unknown(`"VALUE`", $sformatf("%b", VALUE)); \
      bad++; \
    end \
  end

`define WATCH_BUS(GROUP, VALUE) \
  always @(sweep) if (armed[GROUP]) begin \
    int bad; \
    checks[GROUP]++; \
    if (driven_unknown(32'(VALUE))) begin \
      unknown_samples++; \
      if (bad == 0) note_unknown(`"VALUE`", $sformatf("%b", VALUE)); \
      bad++; \
    end \
  end

  // RESET OUTPUTS
  // One line per reset synchronizer of the top level, listed by run.sh.
  `include "reset_watch.svh"

  // BOARD PINS
  `WATCH(1, status)

  // SUPERVISOR
  `WATCH(1, dut.u_supervisor.state)
  `WATCH(1, dut.rx_run)
  `WATCH(1, dut.core_run)
  `WATCH(1, dut.tx_run)
  `WATCH(1, dut.input_up)
  `WATCH(1, dut.rx_eclk_stop)
  `WATCH(1, dut.rx_div_reset)
  `WATCH(1, dut.tx_eclk_stop)
  `WATCH(1, dut.tx_div_reset)
  `WATCH(1, dut.relock_count)

  // LINK RECEIVE
  `WATCH(2, dut.lane_locked)
  `WATCH(2, dut.port_up)
  `WATCH(2, dut.mark)
  `WATCH(2, dut.rx_frame_error)
  `WATCH(2, dut.queue_overflow)

  // CORE
  `WATCH(3, dut.sample_phase)
  `WATCH(3, dut.smp_valid)
  `WATCH(3, dut.smp_port_valid)
  `WATCH(3, dut.bridge_error)
  `WATCH(3, dut.bridge_overflow)
  `WATCH(3, dut.br_pop)
  `WATCH(3, dut.tx_valid)
  `WATCH(3, dut.tx_hdr_valid)
  `WATCH(3, dut.fifo_overflow)
  `WATCH(3, dut.status_train_state)
  `WATCH(3, dut.status_shadow_state)
  `WATCH(3, dut.status_denoiser_busy)
  `WATCH(3, dut.status_train_len)

  // TRACE CAPTURE
  `WATCH(3, trig_out)
  `WATCH(3, dut.u_trace.u_capture.state)

  // TRACE STATUS
  // These registers reset only at power-on, so they are watched from then on.
  `WATCH(4, dut.u_trace.u_capture.status_state)
  `WATCH(4, dut.u_trace.u_capture.stop_core)
  `WATCH(4, dut.u_trace.u_capture.stop_sdram)
  `WATCH(4, dut.u_trace.u_capture.stop_overflow)
  `WATCH(4, dut.u_trace.u_capture.trigger_seen)
  `WATCH(4, dut.u_trace.u_capture.status_trig_record)
  `WATCH(4, dut.u_trace.u_capture.status_trig_symbol)
  `WATCH(4, dut.u_trace.u_capture.status_valid)
  `WATCH(4, dut.u_trace.u_capture.status_last)
  `WATCH(4, dut.u_trace.u_capture.status_last_symbol)

  // SWAP REGISTER
  `WATCH(4, dut.status_active_bank)
  `WATCH(4, dut.status_set_version)
  `WATCH(4, dut.status_coef_valid)
  `WATCH(4, dut.status_hold)
  `WATCH(4, dut.status_avg_shift)
  `WATCH(4, dut.status_restart)
  `WATCH(4, dut.status_update_count)
  `WATCH(4, dut.u_core.control.port_shift)
  `WATCH(4, dut.u_core.control.coef_wr_bank)

  // CHANGE DETECTOR
  // The decision flops sit outside the core reset and clear synchronously, so
  // they are watched from the release of the core reset on.
  `WATCH(4, dut.status_change_gain)
  `WATCH(4, dut.status_change_count)
  `WATCH(4, dut.status_change_dist)
  `WATCH(4, dut.status_change_noise)
  `WATCH(4, dut.status_change_ref)
  `WATCH(4, dut.u_core.control.gain_latched)
  `WATCH(3, dut.u_core.control.change)
  `WATCH(3, dut.u_core.control.set_decided)
  `WATCH(3, dut.u_core.control.threshold)

  // COEFFICIENT STORES
  // Port B of every coefficient RAM half, listed by run.sh, must never store an
  // unknown word. Its enables are sampled in the middle of the clock, ahead of
  // the edge that writes. The data is checked only when it is stored, because
  // the denoiser's write bus carries unknown words between its passes. With a
  // shift of 0 the stored word is N, which must not take up the unwritten
  // active bank of the first update.
`define WATCH_STORE(GROUP, CLK, EN, WE, DATA) \
  always @(negedge CLK) if (armed[GROUP]) begin \
    int bad; \
    checks[GROUP]++; \
    if ((^{EN, WE}) === 1'bx || (EN && WE && ^(DATA) === 1'bx)) begin \
      unknown_samples++; \
      if (bad == 0) note_unknown(`"DATA`", $sformatf("en %b we %b data %b", EN, WE, DATA)); \
      bad++; \
    end \
    if (EN === 1'b1 && WE === 1'b1) stores++; \
  end

  int stores = 0;
  `include "store_watch.svh"

  `WATCH(3, dut.u_core.\g_canc[0].canc .store_busy)
  `WATCH(3, dut.u_core.\g_canc[1].canc .store_busy)
  `WATCH(3, dut.u_core.\g_canc[2].canc .store_busy)

  // LINK TRANSMIT
  `WATCH(5, tx_clk)
  `WATCH(5, tx_lane)
  `WATCH(5, dut.input_up_tx)
  `WATCH(5, dut.u_link_tx.phase)
  `WATCH(5, dut.frame_abort)
  `WATCH(5, dut.frame_resync)
  `WATCH(5, dut.release_late)
  `WATCH(5, dut.u_link_tx.\g_port[0].u_port .busy)
  `WATCH(5, dut.u_link_tx.\g_port[0].u_port .pending)
  `WATCH(5, dut.u_link_tx.\g_port[0].u_port .idle_frame)
  `WATCH(5, dut.u_link_tx.\g_port[0].u_port .abort)
  `WATCH(5, dut.u_link_tx.\g_port[1].u_port .busy)
  `WATCH(5, dut.u_link_tx.\g_port[1].u_port .pending)
  `WATCH(5, dut.u_link_tx.\g_port[1].u_port .idle_frame)
  `WATCH(5, dut.u_link_tx.\g_port[1].u_port .abort)
  `WATCH(5, dut.u_link_tx.\g_port[2].u_port .busy)
  `WATCH(5, dut.u_link_tx.\g_port[2].u_port .pending)
  `WATCH(5, dut.u_link_tx.\g_port[2].u_port .idle_frame)
  `WATCH(5, dut.u_link_tx.\g_port[2].u_port .abort)

  // RGMII, MDIO AND REGISTER BUS
  `WATCH(6, eth_txc)
  `WATCH(6, eth_tx_ctl)
  `WATCH(6, eth_txd)
  `WATCH(6, eth_mdc)
  `WATCH_BUS(6, eth_mdio)
  `WATCH(6, eth_rst_n)
  `WATCH(6, dut.u_eth_host.u_request.state)
  `WATCH(6, dut.u_eth_host.u_mdio.link_up)
  `WATCH(6, dut.u_eth_host.u_mac.u_core.u_tx.state)
  `WATCH(6, dut.u_host_regs.state)

  // SDRAM
  `WATCH(7, sdram_clk)
  `WATCH(7, sdram_cke)
  `WATCH(7, sdram_cs_n)
  `WATCH(7, sdram_ras_n)
  `WATCH(7, sdram_cas_n)
  `WATCH(7, sdram_we_n)
  `WATCH(7, sdram_ba)
  `WATCH(7, sdram_a)
  `WATCH(7, sdram_dqm)
  `WATCH_BUS(7, sdram_dq)
  `WATCH(7, dut.u_trace.u_sdram.state)

  // PLANTED FAULT
  // The self test drives the core run level unknown for 200 ns once the core
  // domain is up, and the run must then fail. The second plant does the same to
  // the request state of the Ethernet host once its domain is up, the third to
  // the store enable of one coefficient RAM, the fourth to the change counts
  // that the host reads and the fifth to TRACE_LAST_SYMBOL.
  initial begin
    #1;
    if (plant == "x") begin
      wait (dut.rst_core_n === 1'b1);
      #500000;
      force dut.core_run = 1'bx;
      #200000;
      release dut.core_run;
    end
    if (plant == "x_eth") begin
      wait (dut.rst_eth_n === 1'b1);
      #500000;
      force dut.u_eth_host.u_request.state = 4'bxxxx;
      #200000;
      release dut.u_eth_host.u_request.state;
    end
    if (plant == "x_change") begin
      wait (dut.rst_core_n === 1'b1);
      #500000;
      force dut.status_change_count = 'x;
      #200000;
      release dut.status_change_count;
    end
    if (plant == "x_trace") begin
      wait (dut.por_core_n === 1'b1);
      #500000;
      force dut.u_trace.u_capture.status_last_symbol = 'x;
      #200000;
      release dut.u_trace.u_capture.status_last_symbol;
    end
    if (plant == "x_store") begin
      wait (dut.rst_core_n === 1'b1);
      #500000;
      force dut.u_core.\g_canc[0].canc .\g_bank[1].g_resp[0].b_en = 1'bx;
      #200000;
      release dut.u_core.\g_canc[0].canc .\g_bank[1].g_resp[0].b_en ;
    end
  end

  // PROGRESS
  longint port_up_at [3];
  longint smp_valid_at;
  longint tx_frame_at;
  longint mdio_frame_at, sdram_command_at, eth_frame_at;

  initial begin
    for (int port = 0; port < 3; port++) port_up_at[port] = -1;
    smp_valid_at = -1;
    tx_frame_at = -1;
    mdio_frame_at = -1;
    sdram_command_at = -1;
    eth_frame_at = -1;
  end

  // MDIO idles high on its pull-up, so its first low is the start field of the
  // first frame. A NOP also has CS# low, so an SDRAM command needs RAS#, CAS# or
  // WE# low as well.
  always @(negedge eth_mdio)
    if (mdio_frame_at < 0 && armed[6]) mdio_frame_at = $time;

  always @(posedge sdram_clk)
    if (sdram_command_at < 0 && armed[7] && sdram_cs_n === 1'b0
        && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
      sdram_command_at = $time;

  always @(posedge eth_tx_ctl)
    if (eth_frame_at < 0 && armed[6]) eth_frame_at = $time;

  always @(dut.port_up)
    for (int port = 0; port < 3; port++)
      if (dut.port_up[port] === 1'b1 && port_up_at[port] < 0) port_up_at[port] = $time;

  always @(posedge dut.smp_valid)
    if (smp_valid_at < 0) smp_valid_at = $time;

  always @(posedge dut.u_link_tx.\g_port[0].u_port .busy)
    if (tx_frame_at < 0) tx_frame_at = $time;

  // FIRST UPDATE
  // With +avg_shift=S the writes of requests.hex must have set AVG_SHIFT to S,
  // and set 1 must be in use early enough for its data frames to be watched.
  integer expect_shift = -1;
  longint swapped_at = -1;
  longint started_at = -1;
  logic [2:0][2:0] first_shifts;

  initial if ($value$plusargs("avg_shift=%d", expect_shift)) ;

  always @(posedge dut.status_coef_valid)
    if (swapped_at < 0) swapped_at = $time;

  always @(posedge dut.u_core.control.denoiser_start)
    if (started_at < 0) started_at = $time;

  initial begin
    wait (started_at >= 0);
    #200000;
    first_shifts = dut.u_core.control.port_shift;
  end

  // END OF RUN
  function automatic string moment(input longint at);
    if (at < 0) return "never";
    return $sformatf("at %0d ns", at / 1000);
  endfunction

  initial begin
    int failures;
    failures = 0;
    #1;
    #(longint'(stop_ns) * 1000);
    for (int group = 0; group < GROUPS; group++) begin
      $display("tb_fourstate: %-5s released %s, %0d checks", group_name[group],
               moment(released_at[group]), checks[group]);
      if (released_at[group] < 0 || checks[group] == 0) begin
        $display("tb_fourstate: ERROR: %s never came out of reset", group_name[group]);
        failures++;
      end
    end
    for (int port = 0; port < 3; port++) begin
      $display("tb_fourstate: port %0d up %s", port, moment(port_up_at[port]));
      if (port_up_at[port] < 0) failures++;
    end
    $display("tb_fourstate: first sample %s, first output frame of port 0 %s",
             moment(smp_valid_at), moment(tx_frame_at));
    if (smp_valid_at < 0) failures++;
    $display("tb_fourstate: first MDIO frame %s, first SDRAM command %s, first RGMII frame %s",
             moment(mdio_frame_at), moment(sdram_command_at), moment(eth_frame_at));
    if (mdio_frame_at < 0 || sdram_command_at < 0) failures++;
    if (arp_path.len() > 0 && eth_frame_at < 0) failures++;
    $display("tb_fourstate: %0d of %0d register requests sent, CHANGE_GAIN %0d, CHANGE_NOISE %h",
             requests_sent, requests, dut.status_change_gain, dut.status_change_noise);
    $display("tb_fourstate: TRACE_STATUS [5] %b, TRACE_VALID %h, TRACE_LAST_SYMBOL %h",
             dut.u_trace.u_capture.trigger_seen, {4'd0, dut.u_trace.u_capture.status_last, 4'd0,
             dut.u_trace.u_capture.status_valid}, dut.u_trace.u_capture.status_last_symbol);
    if (requests_sent != requests) begin
      $display("tb_fourstate: ERROR: the register requests were not all sent before the end");
      failures++;
    end
    if (expect_shift >= 0) begin
      $display("tb_fourstate: AVG_SHIFT %0d, TRAIN_LEN %0d, first denoiser start %s with shifts %0d %0d %0d, set %0d in use %s",
               dut.status_avg_shift, dut.status_train_len, moment(started_at), first_shifts[0], first_shifts[1],
               first_shifts[2], dut.status_set_version, moment(swapped_at));
      $display("tb_fourstate: %0d coefficient words stored", stores);
      if (stores == 0) begin
        $display("tb_fourstate: ERROR: no coefficient word was stored");
        failures++;
      end
      if (dut.status_avg_shift !== 3'(expect_shift)) begin
        $display("tb_fourstate: ERROR: AVG_SHIFT is not the %0d written over the host", expect_shift);
        failures++;
      end
      if (swapped_at < 0 || dut.status_set_version !== 16'd1 || longint'(stop_ns) * 1000 - swapped_at < 90000000) begin
        $display("tb_fourstate: ERROR: set 1 was not in use 90 us before the end of the run");
        failures++;
      end
    end
    if (unknowns > 0)
      $display("tb_fourstate: ERROR: %0d signals unknown after release, %0d samples",
               unknowns, unknown_samples);
    if (failures > 0 || unknowns > 0) begin
      $display("tb_fourstate: FAIL");
      $fatal(1, "unknown control values or missing progress");
    end
    $display("tb_fourstate: PASS");
    $finish;
  end

endmodule
