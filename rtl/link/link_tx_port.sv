// Output port: tone buffer and FIFOs, frame builder, 8b/10b encoders and 10-to-4 gearboxes of its I and Q lanes.
module link_tx_port
  import link_code_pkg::*;
#(
  parameter logic [1:0] PORT       = 2'd0,
  parameter int         OWN_PERIOD = 6912    // clk_tx per symbol of the own cadence
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tx_valid,
  input  logic        tx_first,
  input  logic [2:0]  tx_symbol,
  input  logic [15:0] tx_z_i,
  input  logic [15:0] tx_z_q,
  input  logic        tx_hdr_valid,
  input  logic [47:0] tx_hdr,
  output logic        fifo_overflow,       // sticky, clk_core
  input  logic        fifo_overflow_clear,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [2:0]  phase,               // 0..4, common to all output lanes
  input  logic        input_up,
  input  logic        release_tx,
  input  logic [1:0]  release_fits,        // bit n: the release makes a slot at bit 2n
  input  logic        marks_active,
  output logic [3:0]  lane_i_bits,         // [0] first in time
  output logic [3:0]  lane_q_bits,
  output logic        frame_abort,         // pulse at the end of an aborted frame
  output logic        frame_resync,        // pulse at a RESYNC frame
  output logic        release_late,        // sticky, a release waited for a frame
  input  logic        release_late_clear,
  output logic        own_cadence          // idle frames on the own cadence
);

  localparam logic [3:0] REASON_NONE     = 4'd0;
  localparam logic [3:0] REASON_NO_INPUT = 4'd2;
  localparam logic [3:0] REASON_RESYNC   = 4'd3;

  // TONE BUFFER
  // The 512-word buffer is read on clk_core and refills an 8-word LUT RAM
  // FIFO into clk_tx. This keeps the 4 ns clock-to-output of the block RAM,
  // whose output register yosys leaves unused, off the clk_tx paths. Both
  // stages clear on the core or the tx reset. The tx reset reaches the buffer
  // as a synchronized level and clears it on a clk_core edge, because the
  // buffer feeds flops that only the core reset clears.
  logic        tx_alive;
  logic        tx_up;
  logic        buffer_ready;
  logic        buffer_full;
  logic        buffer_write;
  logic        buffer_wrote;      // write of the previous clock
  logic [9:0]  buffer_wr_ptr;
  logic [9:0]  buffer_rd_ptr;
  logic [9:0]  buffer_unread;
  logic        buffer_read;
  logic        buffer_fetched;    // read data valid in this clock
  logic [35:0] buffer_data;
  logic [35:0] queue_word [2];    // read words waiting for the crossing FIFO
  logic [1:0]  queue_count;
  logic        queue_take;
  logic        queue_space;
  logic        crossing_full;
  logic        crossing_ready;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n)
      tx_alive <= 1'b0;
    else
      tx_alive <= 1'b1;
  end

  sync_bits u_tx_up (.clk(clk_core), .rst_n(1'b1), .d(tx_alive), .q(tx_up));

  assign buffer_write = tx_valid && buffer_ready && !buffer_full;

  // The RAM is read at a registered address. A read is made only while the
  // queue will have room for its word, which comes a clock later.
  assign queue_take  = queue_count != 2'd0 && crossing_ready && !crossing_full;
  assign queue_space = 3'(queue_count) + 3'(buffer_fetched) - 3'(queue_take) <= 3'd1;
  assign buffer_read = buffer_unread != '0 && queue_space;

  // Full is raised three words early, so it can lag the count by a clock.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_ready   <= 1'b0;
      buffer_full    <= 1'b0;
      buffer_wrote   <= 1'b0;
      buffer_wr_ptr  <= '0;
      buffer_rd_ptr  <= '0;
      buffer_unread  <= '0;
      buffer_fetched <= 1'b0;
      queue_count    <= '0;
    end else begin
      buffer_ready   <= tx_up;
      buffer_full    <= tx_up && buffer_wr_ptr - buffer_rd_ptr >= 10'd509;
      buffer_wrote   <= tx_up && buffer_write;
      buffer_wr_ptr  <= tx_up ? buffer_wr_ptr + 10'(buffer_write) : '0;
      buffer_rd_ptr  <= tx_up ? buffer_rd_ptr + 10'(buffer_read) : '0;
      buffer_unread  <= tx_up ? buffer_unread + 10'(buffer_wrote) - 10'(buffer_read) : '0;
      buffer_fetched <= tx_up && buffer_read;
      queue_count    <= tx_up ? queue_count + 2'(buffer_fetched) - 2'(queue_take) : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_take)
      queue_word[0] <= queue_word[1];
    if (buffer_fetched) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_take))
        queue_word[0] <= buffer_data;
      else
        queue_word[1] <= buffer_data;
    end
  end

  mem_dp #(.WIDTH(36), .DEPTH(512), .OUT_REG(1'b0)) u_buffer (
    .clk    (clk_core),
    .wr_en  (buffer_write),
    .wr_addr(buffer_wr_ptr[8:0]),
    .wr_data({tx_first, tx_symbol, tx_z_i, tx_z_q}),
    .rd_en  (buffer_read),
    .rd_addr(buffer_rd_ptr[8:0]),
    .rd_data(buffer_data)
  );

  // FIFOS INTO CLK_TX
  // The tone FIFO keeps the first-tone flag and the low symbol bits with
  // every word.
  logic        data_valid;
  logic [35:0] data_head;
  logic        data_pop;
  logic        data_ready;
  logic        hdr_valid;
  logic [47:0] hdr_head;
  logic        hdr_pop;
  logic        hdr_full;
  logic        hdr_ready_core;
  logic        hdr_ready_tx;
  logic [3:0]  data_level;
  logic [2:0]  hdr_level;
  logic        word_held;          // head registers, below
  logic        hdr_held;

  async_fifo #(.WIDTH(36), .DEPTH(8), .OUT_REG(1'b1)) u_data (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .wr_en   (queue_count != 2'd0 && crossing_ready),
    .wr_data (queue_word[0]),
    .wr_full (crossing_full),
    .wr_ready(crossing_ready),
    .rd_clk  (clk_tx),
    .rd_rst_n(rst_tx_n),
    .rd_pop  (!word_held),
    .rd_valid(data_valid),
    .rd_data (data_head),
    .rd_level(data_level),
    .rd_ready(data_ready)
  );

  async_fifo #(.WIDTH(48), .DEPTH(4), .OUT_REG(1'b1)) u_header (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .wr_en   (tx_hdr_valid),
    .wr_data (tx_hdr),
    .wr_full (hdr_full),
    .wr_ready(hdr_ready_core),
    .rd_clk  (clk_tx),
    .rd_rst_n(rst_tx_n),
    .rd_pop  (!hdr_held),
    .rd_valid(hdr_valid),
    .rd_data (hdr_head),
    .rd_level(hdr_level),
    .rd_ready(hdr_ready_tx)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fifo;
  assign unused_fifo = ^{data_level, hdr_level};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      fifo_overflow <= 1'b0;
    else if ((tx_valid && buffer_full && buffer_ready) || (tx_hdr_valid && hdr_full && hdr_ready_core))
      fifo_overflow <= 1'b1;
    else if (fifo_overflow_clear)
      fifo_overflow <= 1'b0;
  end

  // HEAD REGISTERS
  // One word and one header wait in registers in front of the FIFOs, so the
  // frame logic never reaches the RAM read address.
  logic [35:0] word_head;
  logic        word_take;
  logic [47:0] hdr_word;
  logic        hdr_take;
  logic        head_first;
  logic [2:0]  head_symbol;

  // The FIFOs take rd_pop only while rd_valid, so they are asked with the
  // free head register alone, which keeps rd_valid (and the write side's
  // reset level in it) off their RAM read addresses.
  assign data_pop    = data_valid && !word_held;
  assign hdr_pop     = hdr_valid && !hdr_held;
  assign head_first  = word_head[35];
  assign head_symbol = word_head[34:32];

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      word_held <= 1'b0;
      hdr_held  <= 1'b0;
    end else begin
      if (!data_ready)
        word_held <= 1'b0;
      else if (data_pop)
        word_held <= 1'b1;
      else if (word_take)
        word_held <= 1'b0;

      if (!hdr_ready_tx)
        hdr_held <= 1'b0;
      else if (hdr_pop)
        hdr_held <= 1'b1;
      else if (hdr_take)
        hdr_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (data_pop)
      word_head <= data_head;
    if (hdr_pop)
      hdr_word <= hdr_head;
  end

  // INPUT STATE
  // input_up arrives from one synchronizer flop at the top level and is
  // taken again here, one flop per port, so that the top-level flop drives
  // no logic. The process is kept because yosys would otherwise merge the
  // identical flops of the three ports into one.
  logic input_ok;          // input up and the tone FIFO out of reset
  logic own_mode;          // no marks arriving or no input, so the own cadence runs

  (* keep *) always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      input_ok <= 1'b0;
      own_mode <= 1'b1;
    end else begin
      input_ok <= input_up && data_ready;
      own_mode <= !marks_active || !input_up;
    end
  end

  assign own_cadence = own_mode;

  // SLOT TIMING
  // Characters go out in slots at phases 0 and 2, which are at least two
  // clocks apart. Every choice for a slot is made in the clock before it and
  // registered, so the slot clock only loads registers.
  logic before_slot;
  logic slot;
  logic late_slot;               // the coming slot is at phase 2, bit 2 of its group

  // kept per port for the same reason as the input flops
  (* keep *) always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      before_slot <= 1'b0;
      slot        <= 1'b1;
      late_slot   <= 1'b0;
    end else begin
      before_slot <= phase == 3'd3 || phase == 3'd0;
      slot        <= before_slot;
      late_slot   <= phase == 3'd0;
    end
  end

  // CHARACTER FLAGS
  // The flags describe the character that the next slot sends (the coming
  // character). The flags of the one after it are worked out while they
  // stand and are taken over at the slot, so they are ready in the clock
  // before a slot that follows at once. Every flag is zero between frames.
  typedef struct packed {
    logic header;      // C0 to C7
    logic c0;
    logic first_word;  // high byte of word 0
    logic later_word;  // high byte of words 1 to 1023
    logic low_byte;    // low byte of any word
    logic crc;         // either check sum byte
    logic last;
    logic summed;      // header and words
  } char_flags_t;

  localparam char_flags_t FLAGS_C0 = '{header: 1'b1, c0: 1'b1, summed: 1'b1, default: 1'b0};

  // FRAME STATE
  logic        busy;
  logic        pending;
  logic        idle_frame;
  logic        abort;
  logic        abort_idle_due;
  char_flags_t flags;
  char_flags_t flags_next;
  logic [2:0]  header_at;         // header character of the coming character
  logic [9:0]  word_at;           // word of the coming character
  logic        last_word;
  logic [7:0]  header_byte;       // C0 to C7 of the I lane, for the coming slot
  logic [47:0] header_rest;       // C1 to C6, shifted up one byte per header slot
  logic        discard;
  logic [2:0]  discard_symbol;
  logic        reset_cut;         // tx reset within 128 clocks, no frame since
  logic        cut_seen;          // a word waited without its header, no frame since
  logic [7:0]  word_i;            // low bytes of the word in flight
  logic [7:0]  word_q;
  logic [15:0] crc_i;
  logic [15:0] crc_q;

  always_ff @(posedge clk_tx) begin
    last_word <= word_at == 10'd1023;

    flags_next.header     <= flags.header && header_at != 3'd7;
    flags_next.c0         <= 1'b0;
    flags_next.first_word <= flags.header && header_at == 3'd7 && !idle_frame;
    flags_next.later_word <= flags.low_byte && !last_word;
    flags_next.low_byte   <= flags.first_word || flags.later_word;
    flags_next.crc        <= (flags.header && header_at == 3'd7 && idle_frame) ||
                             (flags.low_byte && last_word) || (flags.crc && !flags.last);
    flags_next.last       <= flags.crc && !flags.last;
    flags_next.summed     <= (flags.header && !(header_at == 3'd7 && idle_frame)) ||
                             flags.first_word || flags.later_word || (flags.low_byte && !last_word);
  end

  // HEAD STATE
  // Registered a clock ahead of use. A word or header popped in the clock
  // before the slot counts as missing, which costs one clock of FIFO margin.
  // The coming character's flags stand in flags_next in a slot clock and in
  // flags after it; neither holds a word flag right after a frame start.
  logic fetch_ready;     // the coming character is a word high byte and its word is held
  logic header_in;       // a header is held and the input is up
  logic header_clean;    // and it has no reason of its own, with its tone 0 held
  logic header_flagged;  // and it carries a reason
  logic header_lost;     // no header, the input is up and a symbol was cut

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      fetch_ready    <= 1'b0;
      header_in      <= 1'b0;
      header_clean   <= 1'b0;
      header_flagged <= 1'b0;
      header_lost    <= 1'b0;
    end else begin
      fetch_ready    <= word_held && input_ok && !abort &&
                        (slot ? (head_first ? flags_next.first_word : flags_next.later_word)
                              : (head_first ? flags.first_word : flags.later_word));
      header_in      <= hdr_held && input_ok;
      header_clean   <= hdr_held && input_ok && hdr_word[15:12] == REASON_NONE && word_held &&
                        head_first && head_symbol == hdr_word[34:32];
      header_flagged <= hdr_held && input_ok && hdr_word[15:12] != REASON_NONE;
      header_lost    <= !hdr_held && input_ok && (reset_cut || cut_seen);
    end
  end

  // DECISIONS BEFORE THE SLOT
  // A release arriving in the clock before a slot takes that slot if its bit
  // comes no later than the slot's character boundary.
  logic own_due;
  logic release_now;
  logic plan_release;
  logic plan_other;
  (* keep *) logic plan_start;

  assign release_now  = release_tx && (late_slot ? release_fits[1] : release_fits[0]);
  assign plan_release = !busy && (pending || release_now);
  assign plan_other   = !busy && !pending && !release_tx && (abort_idle_due || own_due);
  assign plan_start   = plan_release || plan_other;

  // Registered decisions, one-clock pulses in the slot. Each state register
  // of the slot then depends on a few of them only.
  logic start;
  logic take_other;
  logic frame_data;       // header taken, reason none, tone 0 at the head
  logic frame_flagged;    // header taken with a reason of its own
  logic frame_lost;       // no header for a symbol that a reset cut
  logic fetch;
  logic miss;
  logic char_summed;
  logic char_crc_high;
  logic step;             // a frame character goes out
  logic step_header;
  logic step_word;        // the low byte of a word goes out
  logic step_last;

  // the next character
  logic       char_k;
  logic [7:0] char_i;
  logic [7:0] char_q;

  // The byte is an OR of terms that are each one LUT from registers, and
  // between frames every term is zero but the comma or fill. The terms are
  // kept as nets because abc9 otherwise merges them into the start decision
  // and, with slack against its slowest carry path, maps six levels deep.
  (* keep *) logic [7:0] term_a_i;    // header or low byte
  (* keep *) logic [7:0] term_a_q;
  (* keep *) logic [7:0] term_c_i;    // check sum
  (* keep *) logic [7:0] term_c_q;
  (* keep *) logic [7:0] term_f_i;    // high byte of the held word
  (* keep *) logic [7:0] term_f_q;
  logic [7:0] term_k;                 // K28.5 at a start, K28.0 otherwise, which differ in bits 7 and 5
  logic [7:0] next_i;
  logic [7:0] next_q;

  assign term_a_i = ({8{flags.header}} & header_byte) | ({8{flags.low_byte}} & word_i);
  assign term_a_q = ({8{flags.header}} & (header_byte | {2'b00, flags.c0, 5'b00000})) |
                    ({8{flags.low_byte}} & word_q);
  assign term_c_i = {8{flags.crc}} & (crc_i[15:8] ^ {8{abort}});
  assign term_c_q = {8{flags.crc}} & (crc_q[15:8] ^ {8{abort}});
  assign term_f_i = {8{fetch_ready}} & word_head[31:24];
  assign term_f_q = {8{fetch_ready}} & word_head[15:8];
  assign term_k   = {plan_start, 1'b0, plan_start, {3{!busy}}, 2'b00};
  assign next_i   = term_a_i | term_c_i | term_f_i | term_k;
  assign next_q   = term_a_q | term_c_q | term_f_q | term_k;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      start         <= 1'b0;
      take_other    <= 1'b0;
      hdr_take      <= 1'b0;
      frame_data    <= 1'b0;
      frame_flagged <= 1'b0;
      frame_lost    <= 1'b0;
      fetch         <= 1'b0;
      miss          <= 1'b0;
      char_summed   <= 1'b0;
      char_crc_high <= 1'b0;
      step          <= 1'b0;
      step_header   <= 1'b0;
      step_word     <= 1'b0;
      step_last     <= 1'b0;
      char_k        <= 1'b1;
      char_i        <= K28_0;
      char_q        <= K28_0;
    end else begin
      start         <= before_slot && plan_start;
      take_other    <= before_slot && plan_other;
      hdr_take      <= before_slot && plan_release && header_in;
      frame_data    <= before_slot && plan_release && header_clean;
      frame_flagged <= before_slot && plan_release && header_flagged;
      frame_lost    <= before_slot && plan_release && header_lost;
      fetch         <= before_slot && fetch_ready;
      miss          <= before_slot && (flags.first_word || flags.later_word) && !fetch_ready;
      char_summed   <= before_slot && flags.summed;
      char_crc_high <= before_slot && flags.crc && !flags.last;
      step          <= before_slot && busy;
      step_header   <= before_slot && flags.header;
      step_word     <= before_slot && flags.low_byte;
      step_last     <= before_slot && flags.last;
      if (before_slot) begin
        char_k <= !busy;
        char_i <= next_i;
        char_q <= next_q;
      end
    end
  end

  // WORD DROPS
  // Between frames, every word without the first-tone flag is dropped, and
  // during a discard every word up to the first tone of a later symbol. The
  // rest of a symbol cut by a tx reset keeps arriving from the core with no
  // header, so it must not wait at the head for one. The drop is decided
  // from registers and taken a clock later, and never for a word already
  // being taken.
  logic drop;
  logic discard_more;    // the held word still belongs to the discarded symbol
  logic stale;           // a word without tone 0
  logic drop_check;

  assign discard_more = !(head_first && head_symbol != discard_symbol);
  assign stale        = !head_first;
  assign drop_check   = !busy && word_held && !word_take;
  assign word_take    = fetch || drop;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n)
      drop <= 1'b0;
    else
      drop <= drop_check && (discard ? discard_more : stale);
  end

  // FRAME CONTROL
  logic [12:0] own_count;
  logic        own_wrap;
  logic [15:0] own_symbol;
  logic [3:0]  start_reason;

  always_comb begin
    if (frame_data)
      start_reason = REASON_NONE;
    else if (frame_flagged)
      start_reason = hdr_word[15:12];
    else if (hdr_take || frame_lost)
      start_reason = REASON_RESYNC;
    else
      start_reason = REASON_NO_INPUT;
  end

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      own_count      <= '0;
      own_wrap       <= 1'b0;
      own_symbol     <= '0;
      own_due        <= 1'b0;
      pending        <= 1'b0;
      busy           <= 1'b0;
      idle_frame     <= 1'b1;
      abort          <= 1'b0;
      abort_idle_due <= 1'b0;
      flags          <= '0;
      header_at      <= '0;
      word_at        <= '0;
      header_byte    <= '0;
      header_rest    <= '0;
      discard        <= 1'b0;
      discard_symbol <= '0;
      reset_cut      <= 1'b1;
      cut_seen       <= 1'b0;
      frame_abort    <= 1'b0;
      frame_resync   <= 1'b0;
      release_late   <= 1'b0;
    end else begin
      frame_abort  <= 1'b0;
      frame_resync <= 1'b0;

      // own cadence, one idle frame a symbol while no marks arrive
      own_wrap <= own_count == 13'(OWN_PERIOD - 2);
      if (own_wrap) begin
        own_count  <= '0;
        own_symbol <= own_symbol + 16'd1;
        if (own_mode)
          own_due <= 1'b1;
      end else begin
        own_count <= own_count + 13'd1;
      end
      if (!own_mode)
        own_due <= 1'b0;

      // releases wait for the next slot, or for the frame in flight
      if (before_slot && plan_release)
        pending <= 1'b0;
      else if (release_tx)
        pending <= 1'b1;
      if ((pending || release_tx) && busy)
        release_late <= 1'b1;
      else if (release_late_clear)
        release_late <= 1'b0;

      if (discard && drop_check)
        discard <= discard_more;

      // CUT SYMBOL
      // A tx reset empties the header FIFO while the core goes on writing the
      // symbol that it cut, so the rest of that symbol arrives without a
      // header. Its first word reaches the head about 0.25 us after the reset,
      // which reset_cut covers. Without such words the header went in a core
      // reset, which is NO_INPUT.
      if (own_count[7])
        reset_cut <= 1'b0;
      if (!busy && word_held && !hdr_held && !discard)
        cut_seen <= 1'b1;

      // FRAME START
      if (start) begin
        busy        <= 1'b1;
        flags       <= FLAGS_C0;
        header_at   <= '0;
        word_at     <= '0;
        header_byte <= {PORT, 1'b0, !frame_data, start_reason};
        header_rest <= {own_symbol, 32'h0};
        abort       <= 1'b0;
        idle_frame  <= !frame_data;
        reset_cut   <= 1'b0;
        cut_seen    <= 1'b0;
        if (take_other) begin
          if (abort_idle_due)
            abort_idle_due <= 1'b0;
          else
            own_due <= 1'b0;
        end
        if (hdr_take) begin
          header_rest    <= {hdr_word[47:16], hdr_word[11:4], hdr_word[3:0], 4'h0};
          discard_symbol <= hdr_word[34:32];
          discard        <= !frame_data;
          frame_resync   <= !frame_data && !frame_flagged;
        end

        // The last word seen belongs to the cut symbol, so the discard
        // starts from its symbol number.
        if (frame_lost) begin
          discard_symbol <= head_symbol;
          discard        <= cut_seen;
          frame_resync   <= 1'b1;
        end
      end

      // FRAME BODY
      // No abort starts once the check sum is under way, so both check sum
      // bytes see the same abort.
      if (busy && !idle_frame && flags.summed && !input_ok)
        abort <= 1'b1;
      if (miss)
        abort <= 1'b1;
      if (step)
        flags <= flags.last ? '0 : flags_next;
      if (step_header) begin
        header_at   <= header_at + 3'd1;
        header_byte <= header_rest[47:40];
        header_rest <= {header_rest[39:0], 8'h00};
      end
      if (step_word)
        word_at <= word_at + 10'd1;
      if (step_last) begin
        busy <= 1'b0;
        if (abort) begin
          abort_idle_due <= 1'b1;
          frame_abort    <= 1'b1;
        end
      end
    end
  end

  // A word whose high byte has gone is completed even if the frame aborts
  // before its low byte, so the abort zeroes whole words only.
  always_ff @(posedge clk_tx) begin
    if (fetch || miss) begin
      word_i <= fetch ? word_head[23:16] : 8'h00;
      word_q <= fetch ? word_head[7:0] : 8'h00;
    end
  end

`ifndef SYNTHESIS
  // Tones must be in the FIFO before they are due; a missing one is a
  // latency fault unless the input is down or the core side was reset.
  // Tests that starve the FIFO on purpose pass +link_tx_underrun_ok. The
  // check samples the reset as a plain input, which concerns simulation only.
  /* verilator lint_off SYNCASYNCNET */
  logic underrun_ok;
  logic input_ok_before;
  initial underrun_ok = $test$plusargs("link_tx_underrun_ok");

  always @(posedge clk_tx)
    input_ok_before <= input_ok;

  always @(posedge clk_tx) begin
    if (rst_tx_n && before_slot && busy && (flags.first_word || flags.later_word) && !fetch_ready && !abort &&
        input_ok && input_ok_before && !underrun_ok)
      $error("link_tx: port %0d tone FIFO underrun at word %0d", PORT, word_at);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // CHECK SUMS
  // The sums take each character in its slot. At the high check sum byte
  // they shift up, so the low byte also goes out from the top.
  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      crc_i <= 16'hFFFF;
      crc_q <= 16'hFFFF;
    end else if (start) begin
      crc_i <= 16'hFFFF;
      crc_q <= 16'hFFFF;
    end else if (char_summed) begin
      crc_i <= crc16_byte(crc_i, char_i);
      crc_q <= crc16_byte(crc_q, char_q);
    end else if (char_crc_high) begin
      crc_i <= {crc_i[7:0], 8'h00};
      crc_q <= {crc_q[7:0], 8'h00};
    end
  end

  // ENCODERS AND GEARBOXES
  link_tx_serializer u_lane_i (
    .clk(clk_tx), .rst_n(rst_tx_n), .phase(phase),
    .char_valid(slot), .char_k(char_k), .char_byte(char_i), .bits(lane_i_bits)
  );

  link_tx_serializer u_lane_q (
    .clk(clk_tx), .rst_n(rst_tx_n), .phase(phase),
    .char_valid(slot), .char_k(char_k), .char_byte(char_q), .bits(lane_q_bits)
  );

endmodule
