// Stand-in for the denoiser in core tests: reads the nine sums and writes them back unchanged.
/* verilator lint_off DECLFILENAME */  // carries the name of the unit it stands in for
module denoiser #(
  parameter int WRITE_DELAY = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        reads_done,
  output logic        set_done,
  output logic        acc_rd_en,
  output logic [1:0]  acc_rd_port,
  output logic [1:0]  acc_rd_resp,
  output logic [9:0]  acc_rd_addr,
  input  logic [35:0] acc_rd_data,
  output logic        coef_wr_en,
  output logic [1:0]  coef_wr_port,
  output logic [1:0]  coef_wr_resp,
  output logic [9:0]  coef_wr_addr,
  output logic [35:0] coef_wr_data,
  output logic [2:0][31:0] noise_sum,
  output logic        noise_done
);

  // Noise sums at full scale keep the change detector of coef_ctrl quiet.
  assign noise_sum = '1;

  logic [35:0] copy [9][1024];
  logic        reading, writing;
  logic [13:0] read_count, write_count;
  logic [13:0] capture [1:2];
  logic [1:0]  capture_valid;
  logic [7:0]  wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      reads_done    <= 1'b0;
      noise_done    <= 1'b0;
      set_done      <= 1'b0;
      reading       <= 1'b0;
      writing       <= 1'b0;
      read_count    <= '0;
      write_count   <= '0;
      capture[1]    <= '0;
      capture[2]    <= '0;
      capture_valid <= '0;
      wait_count    <= '0;
      acc_rd_en     <= 1'b0;
      acc_rd_port   <= '0;
      acc_rd_resp   <= '0;
      acc_rd_addr   <= '0;
      coef_wr_en    <= 1'b0;
      coef_wr_port  <= '0;
      coef_wr_resp  <= '0;
      coef_wr_addr  <= '0;
      coef_wr_data  <= '0;
    end else begin
      reads_done <= 1'b0;
      noise_done <= reads_done;
      set_done   <= 1'b0;
      coef_wr_en <= 1'b0;
      acc_rd_en  <= 1'b0;

      if (start && !busy) begin
        busy       <= 1'b1;
        reading    <= 1'b1;
        read_count <= '0;
      end

      // read the nine sets, response r = 3p + q
      if (reading) begin
        acc_rd_en   <= 1'b1;
        acc_rd_port <= 2'(int'(read_count) / 1024 / 3);
        acc_rd_resp <= 2'(int'(read_count) / 1024 % 3);
        acc_rd_addr <= read_count[9:0];
        read_count  <= read_count + 14'd1;
        if (read_count == 14'd9215) begin
          reading    <= 1'b0;
          wait_count <= 8'(WRITE_DELAY);
        end
      end

      // data two clocks after the enable
      capture_valid <= {capture_valid[0], acc_rd_en};
      capture[1]    <= {acc_rd_port == 2'd2 ? 4'd6 : (acc_rd_port == 2'd1 ? 4'd3 : 4'd0)}
                       * 14'd1024 + 14'(acc_rd_resp) * 14'd1024 + 14'(acc_rd_addr);
      capture[2]    <= capture[1];
      if (capture_valid[1]) begin
        copy[capture[2] / 1024][capture[2] % 1024] <= acc_rd_data;
        if (capture[2] == 14'd9215) reads_done <= 1'b1;
      end

      if (reads_done) begin
        writing     <= 1'b1;
        write_count <= '0;
      end

      if (writing) begin
        if (wait_count != 0)
          wait_count <= wait_count - 8'd1;
        else begin
          coef_wr_en   <= 1'b1;
          coef_wr_port <= 2'(int'(write_count) / 1024 / 3);
          coef_wr_resp <= 2'(int'(write_count) / 1024 % 3);
          coef_wr_addr <= write_count[9:0];
          coef_wr_data <= copy[write_count / 1024][write_count % 1024];
          write_count  <= write_count + 14'd1;
          if (write_count == 14'd9215) begin
            writing  <= 1'b0;
            busy     <= 1'b0;
            set_done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
