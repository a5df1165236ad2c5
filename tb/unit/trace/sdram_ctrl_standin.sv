// Stand-in for the SDRAM controller: pops both write FIFOs, checks the entry format and keeps every word by address.
module sdram_ctrl #(
  parameter int INIT_CYCLES      = 20_000,
  parameter int REFRESH_INTERVAL = 1_562
) (
  input  logic              clk_sdram,
  input  logic              rst_sdram_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              por_sdram_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        wr_valid,
  input  logic [1:0][35:0]  wr_data,
  output logic [1:0]        wr_pop,
  input  logic [1:0][9:0]   wr_level,
  input  logic              clk_eth,
  input  logic              rst_eth_n,
  input  logic              rd_req,
  input  logic [22:0]       rd_addr,
  input  logic [8:0]        rd_count,
  output logic              rd_ack,
  output logic              rd_valid,
  output logic [31:0]       rd_data,
  input  logic              rd_pop,
  output logic              init_done,
  output logic              sdram_clk,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [11:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  inout  wire  [31:0]       sdram_dq
);

  localparam int BLOCK [2] = '{1152, 1024};
  localparam int OFFSET [2] = '{0, 1152};

  // PINS AND READOUT, unused here
  assign rd_ack      = 1'b0;
  assign rd_valid    = 1'b0;
  assign rd_data     = '0;
  assign sdram_clk   = clk_sdram;
  assign sdram_cke   = 1'b1;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '0;
  assign sdram_dq    = 'z;

  // TESTBENCH VIEW
  bit          hold_writes = 1'b0;    // stop popping, to fill the FIFOs
  bit          fifo_cleared = 1'b0;   // set by the testbench when a core reset empties the FIFOs
  int          cut_blocks = 0;
  int          errors = 0;
  logic [31:0] memory [int];          // word address -> data
  int          block_record [2][$];   // per stream, record of each block in order
  logic [31:0] block_words [2][$];    // per stream, every data word in order
  int          open_count [2] = '{-1, -1};
  int          open_record [2];

  // INIT
  int init_wait;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      init_wait <= 0;
      init_done <= 1'b0;
    end else if (init_wait < INIT_CYCLES) begin
      init_wait <= init_wait + 1;
    end else begin
      init_done <= 1'b1;
    end
  end

  // WRITES
  // One pop a clock, alternating between the streams when both wait.
  logic turn;

  always_comb begin
    wr_pop = '0;
    if (init_done && !hold_writes) begin
      if (wr_valid[turn])
        wr_pop[turn] = 1'b1;
      else if (wr_valid[!turn])
        wr_pop[!turn] = 1'b1;
    end
  end

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      turn <= 1'b0;
      open_count[0] <= -1;
      open_count[1] <= -1;
    end else begin
      turn <= !turn;
      for (int s = 0; s < 2; s++) begin
        if (wr_pop[s]) begin
          if (wr_data[s][35:34] == 2'b01) begin
            // A header always opens a new block. A block cut short is legal only
            // when a core reset has emptied the FIFOs since it began.
            if (open_count[s] >= 0 && fifo_cleared) begin
              cut_blocks++;
            end else if (open_count[s] >= 0) begin
              $display("STANDIN ERROR %0t: stream %0d header after %0d of %0d words", $time, s,
                       open_count[s], BLOCK[s]);
              errors++;
            end
            open_record[s] <= int'(wr_data[s][11:0]);
            open_count[s]  <= 0;
            block_record[s].push_back(int'(wr_data[s][11:0]));
          end else if (wr_data[s][35:34] == 2'b00 && wr_data[s][33:32] == 2'b00 && open_count[s] >= 0) begin
            memory[2176 * open_record[s] + OFFSET[s] + open_count[s]] = wr_data[s][31:0];
            block_words[s].push_back(wr_data[s][31:0]);
            open_count[s] <= open_count[s] + 1 == BLOCK[s] ? -1 : open_count[s] + 1;
          end else begin
            $display("STANDIN ERROR %0t: stream %0d bad entry %h", $time, s, wr_data[s]);
            errors++;
          end
        end
      end
    end
  end

endmodule
