// Request engine: session and replay store, eth registers, register bus and trace readout master.
module eth_request #(
  parameter int RECORDS     = 3855,
  parameter int HOLD_CYCLES = 4096     // wait for the eth reset after requesting it
) (
  input  logic        clk,
  input  logic        rst_n,

  // parser
  input  logic        frame_done,
  input  logic        frame_arp,
  input  logic        frame_request,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [31:0] req_session,
  input  logic [15:0] req_sequence,
  input  logic [7:0]  req_opcode,
  input  logic [7:0]  req_count,
  input  logic [31:0] req_address,
  input  logic [31:0] req_data,

  // transmitter
  output logic        arp_send,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_sent,
  output logic        response_send,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [8:0]  response_base,
  output logic [8:0]  response_words,
  input  logic        response_sent,
  input  logic        tx_busy,
  input  logic        tx_underrun,

  // replay store write port
  output logic        store_write,
  output logic [8:0]  store_address,
  output logic [31:0] store_data,

  // register bus
  output logic        bus_req,
  output logic        bus_write,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata,

  // trace readout
  output logic        rd_req,
  output logic [22:0] rd_addr,
  output logic [8:0]  rd_count,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_pop,
  input  logic        trace_busy,
  input  logic        sdram_in_reset,

  // eth registers
  input  logic [15:0] eth_status,
  input  logic        link_up,
  output logic [5:0]  soft_reset_req
);

  // CODES
  localparam logic [7:0] OP_READ  = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;

  localparam logic [2:0] OK          = 3'd0;
  localparam logic [2:0] STALE       = 3'd1;
  localparam logic [2:0] IN_RESET    = 3'd2;
  localparam logic [2:0] BAD_ADDRESS = 3'd3;
  localparam logic [2:0] BAD_REQUEST = 3'd4;
  localparam logic [2:0] BUSY        = 3'd5;

  localparam logic [31:0] ID_VALUE = 32'h6466_6478;   // "dfdx"

  // The stored response starts at word 0 and takes at most 259 words. A STALE
  // response is built at the top of the RAM, so the stored one survives it.
  localparam logic [8:0] STORE_BASE   = 9'd0;
  localparam logic [8:0] SCRATCH_BASE = 9'd509;

  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  localparam logic [22:0] TRACE_WORDS = 23'(RECORDS * 2176);

  typedef enum logic [3:0] {
    IDLE, COMPARE, CLASSIFY, WORD, DISPATCH, BUS, NEXT,
    TRACE_CHECK, TRACE_DECIDE, TRACE_WAIT, TRACE_READ,
    HEADER, RESPOND, RESET_WAIT, RESET_HOLD
  } state_t;

  state_t      state;
  logic        session_open;
  logic [15:0] dropped;
  logic [15:0] underruns;
  logic        counters_clear;

  // REQUEST COPY
  logic [31:0] session;
  logic [15:0] sequence_number;
  logic [7:0]  opcode;
  logic [7:0]  count;
  logic [31:0] address;
  logic [31:0] write_data;
  logic        take_request;
  logic        take_arp;

  assign take_request = frame_done && frame_request && (state == IDLE);
  assign take_arp     = frame_done && frame_arp && !arp_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session         <= '0;
      sequence_number <= '0;
      opcode          <= '0;
      count           <= '0;
      address         <= '0;
      write_data      <= '0;
      response_mac    <= '0;
      response_ip     <= '0;
      response_port   <= '0;
    end else if (take_request) begin
      session         <= req_session;
      sequence_number <= req_sequence;
      opcode          <= req_opcode;
      count           <= req_count;
      address         <= req_address;
      write_data      <= req_data;
      response_mac    <= peer_mac;
      response_ip     <= peer_ip;
      response_port   <= peer_port;
    end
  end

  // ARP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arp_send <= 1'b0;
      arp_mac  <= '0;
      arp_ip   <= '0;
    end else if (take_arp) begin
      arp_send <= 1'b1;
      arp_mac  <= peer_mac;
      arp_ip   <= peer_ip;
    end else if (arp_sent) begin
      arp_send <= 1'b0;
    end
  end

  // DROPPED FRAMES AND TRANSMIT UNDERRUNS
  // A clear wins over an event in the same clock, as for the other clear registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped   <= '0;
      underruns <= '0;
    end else if (counters_clear) begin
      dropped   <= '0;
      underruns <= '0;
    end else begin
      if (frame_done && !take_request && !take_arp && dropped != 16'hffff)
        dropped <= dropped + 16'd1;
      if (tx_underrun && underruns != 16'hffff)
        underruns <= underruns + 16'd1;
    end
  end

  // COMPARISONS
  logic        same_session;
  logic        same_sequence;
  logic        next_in_order;
  logic        zero_sequence;
  logic        bad_request;
  logic        trace_target;
  logic [8:0]  words_total;
  logic [31:0] open_session;
  logic [15:0] open_sequence;
  logic [15:0] next_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_session  <= 1'b0;
      same_sequence <= 1'b0;
      next_in_order <= 1'b0;
      zero_sequence <= 1'b0;
      bad_request   <= 1'b0;
      trace_target  <= 1'b0;
      words_total   <= '0;
    end else if (state == COMPARE) begin
      same_session  <= session_open && (session == open_session);
      same_sequence <= (sequence_number == open_sequence);
      next_in_order <= (sequence_number == next_sequence);
      zero_sequence <= (sequence_number == 16'd0);
      bad_request   <= !(opcode == OP_READ || opcode == OP_WRITE)
                       || (opcode == OP_WRITE && count != 8'd1)
                       || (address[1:0] != 2'b00);
      trace_target  <= (address[31:25] == 7'b0001_000);
      // count 0 stands for 256 words
      words_total   <= (count == 8'd0) ? 9'd256 : {1'b0, count};
    end
  end

  logic replay;
  logic execute;

  assign replay  = same_session && same_sequence;
  assign execute = (same_session && next_in_order) || (!same_session && zero_sequence);

  // SESSION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_open  <= 1'b0;
      open_session  <= '0;
      open_sequence <= '0;
      next_sequence <= '0;
    end else if (state == CLASSIFY && !replay && execute) begin
      session_open  <= 1'b1;
      open_session  <= session;
      open_sequence <= sequence_number;
      next_sequence <= sequence_number + 16'd1;
    end
  end

  // WORD DECODE
  logic [31:0] word_address;
  logic [8:0]  word_index;
  logic        last_word;
  logic        local_hit;
  logic        local_writable;
  logic        local_soft_reset;
  logic        local_clear;
  logic [31:0] local_value;
  logic        is_read;

  assign is_read = (opcode == OP_READ);

  // LOCAL REGISTERS
  typedef enum logic [2:0] {
    LOCAL_NONE, LOCAL_ID, LOCAL_STATUS, LOCAL_SOFT_RESET, LOCAL_ETH, LOCAL_DROPPED, LOCAL_UNDERRUNS,
    LOCAL_CLEAR
  } local_select_t;

  logic          local_page;
  local_select_t local_select;

  assign local_page = word_address[31:11] == '0 && word_address[1:0] == 2'd0;

  always_comb begin
    case (word_address[10:2])
      9'h000:  local_select = LOCAL_ID;
      9'h001:  local_select = LOCAL_STATUS;
      9'h002:  local_select = LOCAL_SOFT_RESET;
      9'h100:  local_select = LOCAL_ETH;
      9'h101:  local_select = LOCAL_DROPPED;
      9'h102:  local_select = LOCAL_UNDERRUNS;
      9'h103:  local_select = LOCAL_CLEAR;
      default: local_select = LOCAL_NONE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_hit        <= 1'b0;
      local_writable   <= 1'b0;
      local_soft_reset <= 1'b0;
      local_clear      <= 1'b0;
      local_value      <= '0;
      last_word        <= 1'b0;
    end else if (state == WORD) begin
      // The high bits are tested once and apart from the word select, so the
      // decode stays a shallow tree.
      local_hit        <= local_page && local_select != LOCAL_NONE;
      local_writable   <= local_page && (local_select == LOCAL_SOFT_RESET || local_select == LOCAL_CLEAR);
      local_soft_reset <= local_page && local_select == LOCAL_SOFT_RESET;
      local_clear      <= local_page && local_select == LOCAL_CLEAR && !is_read && write_data[0];
      case (local_select)
        LOCAL_ID:        local_value <= ID_VALUE;
        LOCAL_STATUS:    local_value <= {16'd0, eth_status};
        LOCAL_ETH:       local_value <= {30'd0, session_open, link_up};
        LOCAL_DROPPED:   local_value <= {16'd0, dropped};
        LOCAL_UNDERRUNS: local_value <= {16'd0, underruns};
        default:         local_value <= '0;
      endcase
      last_word <= (word_index + 9'd1 == words_total);
    end
  end

  // SOFT RESET REQUESTS
  // The eth bit waits until the response to its write has left the MAC.
  logic       soft_reset_start;
  logic [5:0] soft_reset_bits;
  logic [3:0] soft_reset_count;
  logic       eth_reset_pending;

  always_comb begin
    soft_reset_start = 1'b0;
    soft_reset_bits  = '0;
    if (state == DISPATCH && local_soft_reset && !is_read) begin
      soft_reset_start = 1'b1;
      soft_reset_bits  = write_data[5:0] & 6'b110111;
    end else if (state == RESET_WAIT && !tx_busy) begin
      soft_reset_start = 1'b1;
      soft_reset_bits  = 6'b001000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_req   <= '0;
      soft_reset_count <= '0;
    end else if (soft_reset_start) begin
      soft_reset_req   <= soft_reset_bits;
      soft_reset_count <= 4'd15;
    end else if (soft_reset_count != 4'd0) begin
      soft_reset_count <= soft_reset_count - 4'd1;
    end else begin
      soft_reset_req   <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eth_reset_pending <= 1'b0;
    else if (state == DISPATCH && local_soft_reset && !is_read)
      eth_reset_pending <= write_data[3];
    else if (state == RESET_HOLD)
      eth_reset_pending <= 1'b0;
  end

  assign counters_clear = state == DISPATCH && local_clear;

  // TRACE RANGE
  logic [22:0] trace_first;
  logic [23:0] trace_last;
  logic        trace_start_beyond;
  logic        trace_end_beyond;

  assign trace_first = address[24:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_last         <= '0;
      trace_start_beyond <= 1'b0;
    end else if (state == TRACE_CHECK) begin
      trace_last         <= {1'b0, trace_first} + {15'd0, words_total} - 24'd1;
      trace_start_beyond <= (trace_first >= TRACE_WORDS);
    end
  end

  assign trace_end_beyond = (trace_last >= {1'b0, TRACE_WORDS});

  // SEQUENCER
  logic [2:0]  status;
  logic [2:0]  word_status;
  logic [8:0]  stored_words;
  logic [8:0]  header_base;
  logic        keep_response;
  logic [1:0]  header_step;
  logic [8:0]  popped;
  logic        popped_last;     // popped + 1 is words_total
  logic [HOLD_W-1:0] hold_count;
  logic        pop;

  assign pop    = (state == TRACE_READ) && rd_valid && !sdram_in_reset;
  assign rd_pop = pop;

  function automatic logic [2:0] bus_result(input logic [1:0] code);
    case (code)
      2'd0:    return OK;
      2'd1:    return IN_RESET;
      default: return BAD_ADDRESS;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      status         <= OK;
      word_status    <= OK;
      word_address   <= '0;
      word_index     <= '0;
      header_base    <= STORE_BASE;
      keep_response  <= 1'b0;
      header_step    <= '0;
      popped         <= '0;
      popped_last    <= 1'b0;
      hold_count     <= '0;
      response_send  <= 1'b0;
      response_base  <= STORE_BASE;
      response_words <= '0;
      bus_req        <= 1'b0;
      bus_write      <= 1'b0;
      bus_addr       <= '0;
      bus_wdata      <= '0;
      rd_req         <= 1'b0;
      rd_addr        <= '0;
      rd_count       <= '0;
    end else begin
      case (state)
        IDLE:
          if (take_request)
            state <= COMPARE;

        COMPARE:
          state <= CLASSIFY;

        CLASSIFY: begin
          word_address  <= address;
          word_index    <= '0;
          header_base   <= STORE_BASE;
          keep_response <= 1'b1;
          if (replay) begin
            response_base  <= STORE_BASE;
            response_words <= stored_words;
            response_send  <= 1'b1;
            state          <= RESPOND;
          end else if (!execute) begin
            status        <= STALE;
            header_base   <= SCRATCH_BASE;
            keep_response <= 1'b0;
            state         <= HEADER;
          end else if (bad_request) begin
            status <= BAD_REQUEST;
            state  <= HEADER;
          end else if (trace_target) begin
            state <= TRACE_CHECK;
          end else begin
            state <= WORD;
          end
        end

        // registers, one word at a time
        WORD:
          state <= DISPATCH;

        DISPATCH:
          if (local_hit) begin
            word_status <= (is_read || local_writable) ? OK : BAD_ADDRESS;
            state       <= NEXT;
          end else begin
            bus_req   <= 1'b1;
            bus_write <= !is_read;
            bus_addr  <= word_address;
            bus_wdata <= write_data;
            state     <= BUS;
          end

        BUS:
          if (bus_ack) begin
            bus_req     <= 1'b0;
            word_status <= bus_result(bus_status);
            state       <= NEXT;
          end

        NEXT:
          if (word_status != OK || last_word) begin
            status <= word_status;
            state  <= HEADER;
          end else begin
            word_index   <= word_index + 9'd1;
            word_address <= word_address + 32'd4;
            state        <= WORD;
          end

        // trace buffer
        TRACE_CHECK:
          state <= TRACE_DECIDE;

        TRACE_DECIDE:
          if (!is_read || trace_start_beyond) begin
            status <= BAD_ADDRESS;
            state  <= HEADER;
          end else if (trace_busy) begin
            status <= BUSY;
            state  <= HEADER;
          end else if (sdram_in_reset) begin
            status <= IN_RESET;
            state  <= HEADER;
          end else if (trace_end_beyond) begin
            status <= BAD_ADDRESS;
            state  <= HEADER;
          end else begin
            rd_addr  <= trace_first;
            rd_count <= words_total;
            state    <= TRACE_WAIT;
          end

        TRACE_WAIT:
          if (sdram_in_reset) begin
            status <= IN_RESET;
            state  <= HEADER;
          end else if (!rd_ack) begin
            rd_req      <= 1'b1;
            popped      <= '0;
            popped_last <= words_total == 9'd1;
            state       <= TRACE_READ;
          end

        TRACE_READ:
          if (sdram_in_reset) begin
            rd_req <= 1'b0;
            status <= IN_RESET;
            state  <= HEADER;
          end else if (pop) begin
            popped      <= popped + 9'd1;
            popped_last <= popped + 9'd2 == words_total;
            if (popped_last) begin
              rd_req <= 1'b0;
              status <= OK;
              state  <= HEADER;
            end
          end

        // response header, then send
        HEADER: begin
          header_step <= header_step + 2'd1;
          if (header_step == 2'd2) begin
            header_step    <= '0;
            response_base  <= header_base;
            response_words <= (status == OK && is_read) ? words_total + 9'd3 : 9'd3;
            response_send  <= 1'b1;
            state          <= RESPOND;
          end
        end

        RESPOND:
          if (response_sent) begin
            response_send <= 1'b0;
            if (eth_reset_pending)
              state <= RESET_WAIT;
            else
              state <= IDLE;
          end

        RESET_WAIT:
          if (!tx_busy) begin
            hold_count <= HOLD_W'(HOLD_CYCLES - 1);
            state      <= RESET_HOLD;
          end

        // Requests are dropped until the eth reset arrives. Without one the
        // engine goes back to idle after HOLD_CYCLES.
        RESET_HOLD:
          if (hold_count == '0)
            state <= IDLE;
          else
            hold_count <= hold_count - 1'b1;

        default:
          state <= IDLE;
      endcase
    end
  end

  // STORED RESPONSE LENGTH
  // The replay uses the stored length, so it changes only when a new
  // response goes into the store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stored_words <= 9'd3;
    else if (state == HEADER && header_step == 2'd2 && keep_response)
      stored_words <= (status == OK && is_read) ? words_total + 9'd3 : 9'd3;
  end

  // STORE WRITES
  // Data word i goes to word 3 + i, the header to words 0 to 2 at the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write   <= 1'b0;
      store_address <= '0;
      store_data    <= '0;
    end else begin
      store_write   <= 1'b0;
      store_address <= STORE_BASE + 9'd3 + word_index;
      store_data    <= local_value;
      if (state == DISPATCH && local_hit && is_read) begin
        store_write <= 1'b1;
      end else if (state == BUS && bus_ack && !bus_write) begin
        store_write <= 1'b1;
        store_data  <= bus_rdata;
      end else if (pop) begin
        store_write   <= 1'b1;
        store_address <= STORE_BASE + 9'd3 + popped;
        store_data    <= rd_data;
      end else if (state == HEADER) begin
        store_write   <= 1'b1;
        store_address <= header_base + {7'd0, header_step};
        case (header_step)
          2'd0:    store_data <= session;
          2'd1:    store_data <= {sequence_number, opcode, 5'd0, status};
          default: store_data <= address;
        endcase
      end
    end
  end

endmodule
