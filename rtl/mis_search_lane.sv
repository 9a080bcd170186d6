module mis_search_lane (
  input  logic        clk,
  input  logic        start_in,
  input  logic        code_in,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  (* keep *) output logic start_tap,
  (* keep *) output logic code_tap,
  output logic [20:0] sum_i,
  output logic [20:0] sum_q
);

  (* keep *) logic restart_i;
  (* keep *) logic restart_q;
  (* keep *) logic negate_i;
  (* keep *) logic negate_q;
  logic [20:0] base_i;
  logic [20:0] base_q;

  // code and pass-start delay line taps
  always_ff @(posedge clk) begin
    start_tap <= start_in;
    code_tap <= code_in;
  end

  // Each sum takes its own copies of the taps. A single tap register would drive over
  // forty adder inputs through a buffer tree in front of the one-cycle accumulate.
  always_ff @(posedge clk) begin
    restart_i <= start_in;
    restart_q <= start_in;
    negate_i <= code_in;
    negate_q <= code_in;
  end

  // accumulate one lag over 256 chips, restarting at the pass start
  assign base_i = restart_i ? 21'd0 : sum_i;
  assign base_q = restart_q ? 21'd0 : sum_q;

  always_ff @(posedge clk) begin
    sum_i <= base_i + ({21{negate_i}} ^ {{9{sample_i[11]}}, sample_i}) + 21'(negate_i);
    sum_q <= base_q + ({21{negate_q}} ^ {{9{sample_q[11]}}, sample_q}) + 21'(negate_q);
  end

endmodule
