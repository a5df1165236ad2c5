// Register bus target for the testbench: domains with set latencies, resets and a write log.
module bus_standin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [31:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_rdata,
  input  logic        rx_reset,
  input  logic        core_reset,
  input  logic        tx_reset,
  input  logic        plant_address
);

  localparam int NONE = 0, RX = 1, CORE = 2, TX = 3;
  localparam int UNUSED = 0, R = 1, RW = 2, W = 3;

  logic [31:0] registers [logic [31:0]];
  logic [31:0] write_address [$];
  logic [31:0] write_value [$];
  int accesses;
  int errors;

  function automatic int domain_of(input logic [31:0] address);
    if (address >= 32'h100 && address <= 32'h1ff) return RX;
    if (address >= 32'h200 && address <= 32'h2ff) return CORE;
    if (address >= 32'h500 && address <= 32'h5ff) return CORE;
    if (address >= 32'h0010_0000 && address <= 32'h0013_ffff) return CORE;
    if (address >= 32'h300 && address <= 32'h3ff) return TX;
    return NONE;
  endfunction

  function automatic int kind_of(input logic [31:0] address);
    case (address)
      32'h100, 32'h104, 32'h108, 32'h10c: return R;
      32'h110: return W;
      32'h200, 32'h204: return RW;
      32'h208, 32'h20c, 32'h214: return R;
      32'h210, 32'h218: return W;
      32'h300, 32'h304, 32'h308: return R;
      32'h30c: return W;
      32'h500: return W;
      32'h504, 32'h508, 32'h50c: return RW;
      32'h510, 32'h514, 32'h518, 32'h51c, 32'h520: return R;
      default: return (address >= 32'h0010_0000 && address <= 32'h0013_ffff) ? R : UNUSED;
    endcase
  endfunction

  function automatic int latency_of(input int domain);
    case (domain)
      RX:      return 5;
      CORE:    return 12;
      TX:      return 7;
      default: return 0;
    endcase
  endfunction

  function automatic logic in_reset(input int domain);
    case (domain)
      RX:      return rx_reset;
      CORE:    return core_reset;
      TX:      return tx_reset;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] read_value(input logic [31:0] address);
    if (kind_of(address) == W) return '0;
    if (registers.exists(address)) return registers[address];
    return {address[23:0], 8'hc3};
  endfunction

  typedef enum {IDLE, WAIT, AFTER, LOW} state_t;

  state_t      state;
  int          remaining;
  int          domain;
  logic        held_write;
  logic [31:0] held_address;
  logic [31:0] held_data;
  logic [31:0] seen_address;

  assign seen_address = bus_addr ^ (plant_address ? 32'h4 : 32'h0);

  task automatic error(input string text);
    $display("ERROR [bus] %0t: %s", $time, text);
    errors++;
  endtask

  task automatic answer(input logic [1:0] code, input logic [31:0] data);
    bus_ack    <= 1'b1;
    bus_status <= code;
    bus_rdata  <= data;
    state      <= AFTER;
  endtask

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      bus_ack    <= 1'b0;
      bus_status <= '0;
      bus_rdata  <= '0;
    end else begin
      bus_ack <= 1'b0;
      case (state)
        IDLE:
          if (bus_req) begin
            accesses++;
            held_write   = bus_write;
            held_address = bus_addr;
            held_data    = bus_wdata;
            domain       = domain_of(bus_addr);
            remaining    = latency_of(domain);
            if (domain == NONE || kind_of(bus_addr) == UNUSED)
              answer(2'd2, '0);
            else if (in_reset(domain))
              answer(2'd1, '0);
            else if (bus_write && kind_of(bus_addr) == R)
              answer(2'd2, '0);
            else
              state <= WAIT;
          end

        WAIT: begin
          if (!bus_req || bus_write != held_write || seen_address != held_address
              || (held_write && bus_wdata != held_data))
            error($sformatf("request changed before its ack (address %h)", held_address));
          if (in_reset(domain)) begin
            answer(2'd1, '0);
          end else if (remaining <= 1) begin
            if (held_write) begin
              registers[held_address] = held_data;
              write_address.push_back(held_address);
              write_value.push_back(held_data);
              answer(2'd0, '0);
            end else begin
              answer(2'd0, read_value(held_address));
            end
          end else begin
            remaining--;
          end
        end

        // bus_ack is high in this cycle, the request may still be high
        AFTER:
          state <= LOW;

        LOW: begin
          if (bus_req)
            error("bus_req still high in the cycle after bus_ack");
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
