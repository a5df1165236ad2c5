// Exponential average of a new coefficient with the active one, for I and Q.
module coef_average (
  input  logic        clk,
  input  logic [2:0]  shift,
  input  logic [35:0] active_word,   // A, {I, Q}
  input  logic [35:0] new_word,      // N
  output logic [35:0] average_word   // W, two clocks after the inputs
);

  // ROUNDED STEP
  // The rounding sum takes 20 bits (A = -131,072, N = 131,071 and a shift of
  // 2 overflow 19). The step keeps 19, because a shift of 1 can give
  // +131,072. A + step always fits in 18, since W lies between A and N.
  function automatic logic signed [18:0] step(input logic signed [17:0] active,
                                               input logic signed [17:0] fresh,
                                               input logic [2:0] amount);
    logic signed [19:0] difference;
    logic signed [19:0] half;
    difference = 20'(fresh) - 20'(active);
    half       = amount == 3'd0 ? 20'sd0 : 20'sd1 <<< (amount - 3'd1);
    return 19'((difference + half) >>> amount);
  endfunction

  logic signed [18:0] step_i, step_q;
  logic signed [17:0] base_i, base_q;
  logic [35:0]        new_held;
  logic               take_new;

  always_ff @(posedge clk) begin
    step_i   <= step(active_word[35:18], new_word[35:18], shift);
    step_q   <= step(active_word[17:0], new_word[17:0], shift);
    base_i   <= active_word[35:18];
    base_q   <= active_word[17:0];
    new_held <= new_word;
    take_new <= shift == 3'd0;
  end

  // SUM
  // A shift of 0 passes N itself, so an unwritten active bank never reaches
  // the shadow bank.
  always_ff @(posedge clk) begin
    if (take_new)
      average_word <= new_held;
    else
      average_word <= {18'(19'(base_i) + step_i), 18'(19'(base_q) + step_q)};
  end

endmodule
