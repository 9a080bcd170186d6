module mis_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  codes_searched,
  input  logic [19:0] threshold,
  input  logic        stop,
  input  logic        clear_hits,
  input  logic [11:0] listen_rdata_i,
  input  logic [11:0] listen_rdata_q,
  input  logic [15:0] bank_rdata,
  output logic        listen_req,
  output logic [7:0]  listen_addr,
  output logic        bank_req,
  output logic [7:0]  bank_addr,
  output logic [2:0]  hit_present,
  output logic [3:0]  hit_code0,
  output logic [3:0]  hit_code1,
  output logic [3:0]  hit_code2,
  output logic [7:0]  hit_lag0,
  output logic [7:0]  hit_lag1,
  output logic [7:0]  hit_lag2,
  output logic        busy,
  output logic        done,
  output logic        truncated,
  output logic [15:0] search_cycles
);

  localparam int LANES = 32;

  logic [15:0] step;
  logic [15:0] code_span;
  logic        finish;
  logic [3:0]  code_pipe [3];
  logic [2:0]  pass_start_pipe;
  logic        entry_code;
  logic        entry_start;
  logic [11:0] entry_i;
  logic [11:0] entry_q;
  wire  [LANES:0] code_chain;
  wire  [LANES:0] start_chain;
  wire  [20:0] lane_sum_i [LANES];
  wire  [20:0] lane_sum_q [LANES];
  logic [15:0] candidate;
  logic        select_valid;
  logic [6:0]  select_pass;
  logic [4:0]  select_lane;
  logic [LANES-1:0] select_onehot;
  logic [20:0] selected_i;
  logic [20:0] selected_q;
  logic        candidate_valid;
  logic [3:0]  candidate_code;
  logic [7:0]  candidate_lag;
  logic [20:0] candidate_i;
  logic [20:0] candidate_q;
  logic [19:0] negated_i;
  logic [19:0] negated_q;
  logic        absolute_valid;
  logic [3:0]  absolute_code;
  logic [7:0]  absolute_lag;
  logic [19:0] absolute_i;
  logic [19:0] absolute_q;
  logic [19:0] blend_i;
  logic [19:0] blend_q;
  logic        rank_valid;
  logic [3:0]  rank_code;
  logic [7:0]  rank_lag;
  logic [19:0] magnitude;
  logic        rank_hit;
  logic        rank_open;
  logic [2:0]  beats;
  (* keep *) logic [2:0] slot_load;
  logic [3:0]  kept_code [3];
  logic [7:0]  kept_lag [3];
  logic [19:0] kept_magnitude [3];

  // sequencing: step 0 is the first request, in the cycle after start
  assign code_span = {codes_searched, 11'd0};
  assign finish = busy & (step == code_span + 16'd39);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 16'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 16'd0;
    end else if (busy) begin
      if (stop || finish)
        busy <= 1'b0;
      step <= step + 16'd1;
    end
  end

  // requests for stream position step
  // Both request lines drop in the cycle of stop itself, so the next
  // frame's listen write and stage 1 load never meet a search read.
  assign listen_req = busy & ~stop & (step < code_span + 16'd31);
  assign listen_addr = step[7:0];
  assign bank_req = busy & ~stop & (step < code_span);
  assign bank_addr = step[7:0] - {step[10:8], 5'd0};

  // request to capture register: three cycles
  always_ff @(posedge clk) begin
    code_pipe[0] <= step[14:11];
    code_pipe[1] <= code_pipe[0];
    code_pipe[2] <= code_pipe[1];
    pass_start_pipe <= {pass_start_pipe[1:0], step[7:0] == 8'd0};
  end

  // entry register
  always_ff @(posedge clk) begin
    entry_code <= bank_rdata[code_pipe[2]];
    entry_start <= pass_start_pipe[2];
    entry_i <= listen_rdata_i;
    entry_q <= listen_rdata_q;
  end

  assign code_chain[0] = entry_code;
  assign start_chain[0] = entry_start;

  // lanes in four gated groups, each with its own copy of the sample
  for (genvar group = 0; group < LANES / 8; group++) begin : g_group
    logic group_clk;
    (* keep *) logic [11:0] sample_group_i;
    (* keep *) logic [11:0] sample_group_q;

    mis_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // the attribute on the process keeps synthesis from merging the copies
    (* keep *) always_ff @(posedge group_clk) begin
      sample_group_i <= entry_i;
      sample_group_q <= entry_q;
    end

    for (genvar member = 0; member < 8; member++) begin : g_lane
      localparam int LANE = 8 * group + member;

      mis_search_lane u_lane (
        .clk       (group_clk),
        .start_in  (start_chain[LANE]),
        .code_in   (code_chain[LANE]),
        .sample_i  (sample_group_i),
        .sample_q  (sample_group_q),
        .start_tap (start_chain[LANE + 1]),
        .code_tap  (code_chain[LANE + 1]),
        .sum_i     (lane_sum_i[LANE]),
        .sum_q     (lane_sum_q[LANE])
      );
    end
  end

  // lane selection
  // Candidate 256 p + j (lag 32 (p mod 8) + j of code p div 8) is complete
  // in lane j for one cycle, at step 256 p + j + 261. Its index and a
  // one-hot select are formed a cycle ahead, so that the select lines need
  // no deep buffer trees in front of the 32-way selection.
  assign candidate = step - 16'd260;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= busy & (candidate[15:11] < codes_searched) & (candidate[7:5] == 3'd0);
  end

  always_ff @(posedge clk) begin
    select_pass <= candidate[14:8];
    select_lane <= candidate[4:0];
    select_onehot <= LANES'(1) << candidate[4:0];
  end

  always_comb begin
    selected_i = 21'd0;
    selected_q = 21'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_i = selected_i | (lane_sum_i[lane] & {21{select_onehot[lane]}});
      selected_q = selected_q | (lane_sum_q[lane] & {21{select_onehot[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    candidate_i <= selected_i;
    candidate_q <= selected_q;
    candidate_code <= select_pass[6:3];
    candidate_lag <= {select_pass[2:0], select_lane};
  end

  // magnitude, two cycles
  assign negated_i = 20'd0 - candidate_i[19:0];
  assign negated_q = 20'd0 - candidate_q[19:0];

  always_ff @(posedge clk) begin
    absolute_i <= candidate_i[20] ? negated_i : candidate_i[19:0];
    absolute_q <= candidate_q[20] ? negated_q : candidate_q[19:0];
    absolute_code <= candidate_code;
    absolute_lag <= candidate_lag;
  end

  assign blend_i = absolute_i + {1'b0, absolute_q[19:1]};
  assign blend_q = absolute_q + {1'b0, absolute_i[19:1]};

  always_ff @(posedge clk) begin
    magnitude <= (absolute_i >= absolute_q) ? blend_i : blend_q;
    rank_code <= absolute_code;
    rank_lag <= absolute_lag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      absolute_valid <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      candidate_valid <= select_valid;
      absolute_valid <= candidate_valid;
      rank_valid <= absolute_valid;
    end
  end

  // ranking: a candidate displaces a kept hit only if strictly stronger
  // The stop decode arrives late from the input unit. The slot loads are kept as nets of
  // their own, so that synthesis applies the stop in the last gate before the kept hits.
  assign rank_hit = rank_valid & (magnitude > threshold);
  assign rank_open = busy & ~stop;

  for (genvar hit = 0; hit < 3; hit++) begin : g_beats
    assign beats[hit] = ~hit_present[hit] | (magnitude > kept_magnitude[hit]);
  end

  assign slot_load[0] = rank_hit & beats[0];
  assign slot_load[1] = rank_hit & (beats[0] | beats[1]);
  assign slot_load[2] = rank_hit & (beats[0] | beats[1] | beats[2]);

  always_ff @(posedge clk) begin
    if (!rst_n || start || clear_hits) begin
      hit_present <= 3'b000;
      for (int hit = 0; hit < 3; hit++) begin
        kept_code[hit] <= 4'd0;
        kept_lag[hit] <= 8'd0;
      end
    end else if (rank_open) begin
      if (slot_load[0]) begin
        hit_present[0] <= 1'b1;
        kept_code[0] <= rank_code;
        kept_lag[0] <= rank_lag;
      end
      if (slot_load[1]) begin
        hit_present[1] <= beats[0] ? hit_present[0] : 1'b1;
        kept_code[1] <= beats[0] ? kept_code[0] : rank_code;
        kept_lag[1] <= beats[0] ? kept_lag[0] : rank_lag;
      end
      if (slot_load[2]) begin
        hit_present[2] <= (beats[0] | beats[1]) ? hit_present[1] : 1'b1;
        kept_code[2] <= (beats[0] | beats[1]) ? kept_code[1] : rank_code;
        kept_lag[2] <= (beats[0] | beats[1]) ? kept_lag[1] : rank_lag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_open) begin
      if (slot_load[0])
        kept_magnitude[0] <= magnitude;
      if (slot_load[1])
        kept_magnitude[1] <= beats[0] ? kept_magnitude[0] : magnitude;
      if (slot_load[2])
        kept_magnitude[2] <= (beats[0] | beats[1]) ? kept_magnitude[1] : magnitude;
    end
  end

  assign hit_code0 = kept_code[0];
  assign hit_code1 = kept_code[1];
  assign hit_code2 = kept_code[2];
  assign hit_lag0 = kept_lag[0];
  assign hit_lag1 = kept_lag[1];
  assign hit_lag2 = kept_lag[2];

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      truncated <= 1'b0;
      search_cycles <= 16'd0;
    end else begin
      done <= finish & ~stop;
      truncated <= busy & stop;
      if (finish && !stop)
        search_cycles <= step - 16'd1;
    end
  end

endmodule
