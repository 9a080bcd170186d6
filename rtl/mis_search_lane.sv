module mis_search_lane (
  input  logic        clk,
  input  logic        start_in,
  input  logic        code_in,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        start_tap,
  output logic        code_tap,
  output logic [20:0] sum_i,
  output logic [20:0] sum_q
);

  logic [20:0] base_i;
  logic [20:0] base_q;

  // code and pass-start delay line taps
  always_ff @(posedge clk) begin
    start_tap <= start_in;
    code_tap <= code_in;
  end

  // accumulate one lag over 256 chips, restarting at the pass start
  assign base_i = start_tap ? 21'd0 : sum_i;
  assign base_q = start_tap ? 21'd0 : sum_q;

  always_ff @(posedge clk) begin
    sum_i <= base_i + ({21{code_tap}} ^ {{9{sample_i[11]}}, sample_i}) + 21'(code_tap);
    sum_q <= base_q + ({21{code_tap}} ^ {{9{sample_q[11]}}, sample_q}) + 21'(code_tap);
  end

endmodule
