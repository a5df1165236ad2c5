// PHY reset, clause 22 set-up writes and the link status poll over MDIO.
module mdio_master #(
  parameter int PHY_ADDRESS      = 0,
  parameter int PHY_RESET_CYCLES = 1_250_000,   // clk_eth with eth_rst_n low
  parameter int PHY_WAKE_CYCLES  = 625_000,     // from eth_rst_n high to the first frame
  parameter int POLL_CYCLES      = 125_000      // between reads of register 1
) (
  input  logic clk_eth,
  input  logic rst_eth_n,
  output logic eth_mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,
  output logic eth_rst_n,
  output logic link_up
);

  localparam int MDC_DIVIDE = 50;   // 2.5 MHz
  localparam int TIMER_MAX  = (PHY_RESET_CYCLES > PHY_WAKE_CYCLES)
                            ? ((PHY_RESET_CYCLES > POLL_CYCLES) ? PHY_RESET_CYCLES : POLL_CYCLES)
                            : ((PHY_WAKE_CYCLES > POLL_CYCLES) ? PHY_WAKE_CYCLES : POLL_CYCLES);
  localparam int TIMER_W    = $clog2(TIMER_MAX + 1);

  // MDC
  // MDIO changes at the falling edge of MDC and is sampled at the rising
  // edge, through the synchronizer, about 20 ns before it. That is 380 ns
  // after the PHY's last change, more than its 300 ns output delay.
  logic [5:0] divider;
  logic       fall_tick;
  logic       rise_tick;

  assign fall_tick = divider == 6'(MDC_DIVIDE - 1);
  assign rise_tick = divider == 6'(MDC_DIVIDE / 2 - 1);

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      divider <= '0;
      eth_mdc <= 1'b0;
    end else begin
      divider <= fall_tick ? '0 : divider + 6'd1;
      if (fall_tick)
        eth_mdc <= 1'b0;
      else if (rise_tick)
        eth_mdc <= 1'b1;
    end
  end

  logic mdio_sync;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mdio_sync (
    .clk(clk_eth), .rst_n(rst_eth_n), .d(mdio_in), .q(mdio_sync)
  );

  // FRAME
  // Bits 0 to 31 are the preamble, 32 to 63 the frame word. A read releases
  // the line from the turnaround (bit 46) on.
  logic        start;
  logic        start_read;
  logic [4:0]  start_register;
  logic [15:0] start_data;
  logic        active;
  logic        reading;
  logic [5:0]  bit_index;
  logic [31:0] frame_word;
  logic [16:0] sampled;            // turnaround bit 2, then the 16 data bits
  logic        frame_done;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      active     <= 1'b0;
      reading    <= 1'b0;
      bit_index  <= '0;
      frame_word <= '0;
      sampled    <= '1;
      mdio_out   <= 1'b1;
      mdio_oe    <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;

      if (rise_tick && active)
        sampled <= {sampled[15:0], mdio_sync};

      if (fall_tick) begin
        if (active) begin
          if (bit_index == 6'd63) begin
            active     <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_oe    <= 1'b0;
            frame_done <= 1'b1;
          end else begin
            bit_index <= bit_index + 6'd1;
            if (bit_index >= 6'd31) begin
              mdio_out   <= frame_word[31];
              frame_word <= {frame_word[30:0], 1'b1};
            end
            mdio_oe <= !(reading && bit_index >= 6'd45);
          end
        end else if (start) begin
          active     <= 1'b1;
          reading    <= start_read;
          bit_index  <= '0;
          frame_word <= {2'b01, start_read ? 2'b10 : 2'b01, 5'(PHY_ADDRESS), start_register,
                         start_read ? 2'b11 : 2'b10, start_data};
          mdio_out   <= 1'b1;
          mdio_oe    <= 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  typedef enum logic [2:0] {PHY_RESET, WAKE, WRITE_ABILITY, WRITE_GIGABIT, WRITE_CONTROL, POLL_WAIT, POLL_READ} step_t;

  step_t              step;
  logic [TIMER_W-1:0] timer;
  logic               timer_done;

  assign timer_done = timer == '0;

  always_ff @(posedge clk_eth or negedge rst_eth_n) begin
    if (!rst_eth_n) begin
      step           <= PHY_RESET;
      timer          <= TIMER_W'(PHY_RESET_CYCLES - 1);
      eth_rst_n      <= 1'b0;
      link_up        <= 1'b0;
      start          <= 1'b0;
      start_read     <= 1'b0;
      start_register <= '0;
      start_data     <= '0;
    end else begin
      if (!timer_done)
        timer <= timer - 1'b1;
      if (fall_tick && !active)
        start <= 1'b0;

      case (step)
        PHY_RESET:
          if (timer_done) begin
            step      <= WAKE;
            eth_rst_n <= 1'b1;
            timer     <= TIMER_W'(PHY_WAKE_CYCLES - 1);
          end

        WAKE:
          if (timer_done) begin
            step           <= WRITE_ABILITY;
            start          <= 1'b1;
            start_read     <= 1'b0;
            start_register <= 5'd4;
            start_data     <= 16'h0001;   // selector only, no 10 or 100 Mb/s
          end

        WRITE_ABILITY:
          if (frame_done) begin
            step           <= WRITE_GIGABIT;
            start          <= 1'b1;
            start_register <= 5'd9;
            start_data     <= 16'h0200;   // 1000BASE-T full duplex
          end

        WRITE_GIGABIT:
          if (frame_done) begin
            step           <= WRITE_CONTROL;
            start          <= 1'b1;
            start_register <= 5'd0;
            start_data     <= 16'h1340;   // auto-negotiation on and restarted, 1000 Mb/s, full duplex
          end

        WRITE_CONTROL:
          if (frame_done) begin
            step  <= POLL_WAIT;
            timer <= TIMER_W'(POLL_CYCLES - 1);
          end

        POLL_WAIT:
          if (timer_done) begin
            step           <= POLL_READ;
            start          <= 1'b1;
            start_read     <= 1'b1;
            start_register <= 5'd1;
            start_data     <= 16'hFFFF;
            timer          <= TIMER_W'(POLL_CYCLES - 1);
          end

        // a turnaround bit that is not low means no PHY answered
        POLL_READ:
          if (frame_done) begin
            step    <= POLL_WAIT;
            link_up <= !sampled[16] && sampled[2];
          end

        default:
          step <= PHY_RESET;
      endcase
    end
  end

endmodule
