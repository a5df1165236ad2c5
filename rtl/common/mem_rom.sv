// Read-only memory wrapper with a registered output, loaded from a hex file.
module mem_rom #(
  parameter int    WIDTH     = 36,
  parameter int    DEPTH     = 1024,
  parameter string INIT_FILE = "",
  parameter bit    LOGIC     = 1'b0,   // 1: a table of LUTs or gates, no RAM macro
  parameter int    ADDR_W    = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] word;

  if (LOGIC) begin : g_logic
    (* rom_style = "logic" *) logic [WIDTH-1:0] table_words [DEPTH];

    initial $readmemh(INIT_FILE, table_words);

    assign word = table_words[rd_addr];
  end else begin : g_block
    logic [WIDTH-1:0] table_words [DEPTH];

    initial $readmemh(INIT_FILE, table_words);

    assign word = table_words[rd_addr];
  end

  always_ff @(posedge clk) begin
    if (rd_en)
      rd_data <= word;
  end

endmodule
