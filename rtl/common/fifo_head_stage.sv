// Two-entry register stage behind a first-word-fall-through head, at full rate.
module fifo_head_stage #(
  parameter int WIDTH   = 36,
  parameter int LEVEL_W = 10
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               src_valid,
  input  logic [WIDTH-1:0]   src_data,
  input  logic [LEVEL_W-1:0] src_level,
  output logic               src_pop,

  output logic               valid,
  output logic [WIDTH-1:0]   data,
  output logic [LEVEL_W-1:0] level,
  input  logic               pop
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             take, give;

  assign src_pop = src_valid && count != 2'd2;
  assign take    = src_pop;
  assign give    = pop && valid;

  assign valid = count != 2'd0;
  assign data  = entry[0];
  assign level = src_level + LEVEL_W'(count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(take) - 2'(give);
    end
  end

  // ENTRIES
  // entry[0] is the head; a word taken while the head leaves moves straight
  // into whichever entry is the head or behind it after the pop.
  always_ff @(posedge clk) begin
    unique case ({give, take})
      2'b10: entry[0] <= entry[1];
      2'b01: begin
        if (count == 2'd0)
          entry[0] <= src_data;
        else
          entry[1] <= src_data;
      end
      2'b11: begin
        if (count == 2'd1) begin
          entry[0] <= src_data;
        end else begin
          entry[0] <= entry[1];
          entry[1] <= src_data;
        end
      end
      default: ;
    endcase
  end

endmodule
