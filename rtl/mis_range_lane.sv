module mis_range_lane (
  input  logic        clk,
  input  logic        start_in,
  input  logic        code_in,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        start_tap,
  output logic        code_tap,
  output logic [19:0] result_i,
  output logic [19:0] result_q
);

  logic [19:0] base_i;
  logic [19:0] base_q;

  // own-code and window-start delay line taps
  always_ff @(posedge clk) begin
    start_tap <= start_in;
    code_tap <= code_in;
  end

  // accumulate, restarting at the window start; wraps in 20 bits
  assign base_i = start_tap ? 20'd0 : result_i;
  assign base_q = start_tap ? 20'd0 : result_q;

  always_ff @(posedge clk) begin
    result_i <= base_i + ({20{code_tap}} ^ {{8{sample_i[11]}}, sample_i}) + 20'(code_tap);
    result_q <= base_q + ({20{code_tap}} ^ {{8{sample_q[11]}}, sample_q}) + 20'(code_tap);
  end

endmodule
