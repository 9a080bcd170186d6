module mis_range #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rb_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   in_chip,
  input  logic         in_valid,
  input  logic         in_listen,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  input  logic [255:0] own_code,
  input  logic         own_load,
  output logic         rb_valid,
  output logic         rb_first,
  output logic         rb_listen,
  output logic [19:0]  rb_i,
  output logic [19:0]  rb_q
);

  localparam int GROUPS = (LANES + 7) / 8;
  localparam int SLOTS = GROUPS * 8;

  logic           own_enable;
  logic           own_clk;
  logic [255:0]   own_copy;
  logic [7:0]     entry_chip;
  logic [11:0]    entry_i;
  logic [11:0]    entry_q;
  wire  [LANES:0] code_chain;
  wire  [LANES:0] start_chain;
  wire  [19:0]    lane_i [SLOTS];
  wire  [19:0]    lane_q [SLOTS];
  logic           entry_valid;
  logic           entry_listen;
  logic           replay_valid;
  logic           replay_listen;
  logic [7:0]     finish_lane;
  logic [7:0]     member_select;
  logic [19:0]    member_pick_i [GROUPS];
  logic [19:0]    member_pick_q [GROUPS];
  logic [19:0]    group_result_i [GROUPS];
  logic [19:0]    group_result_q [GROUPS];
  logic [GROUPS-1:0] group_select;
  logic           select_valid;
  logic           select_first;
  logic           select_listen;
  logic [19:0]    selected_i;
  logic [19:0]    selected_q;

  // own code copy, loaded at the first chip of a frame that took an APPLY
  assign own_enable = own_load | ~rst_n;

  mis_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_enable),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (!rst_n)
      own_copy <= '0;
    else
      own_copy <= own_code;
  end

  // entry register
  always_ff @(posedge clk) begin
    entry_chip <= in_chip;
    entry_i <= in_i;
    entry_q <= in_q;
  end

  // delay line heads: own chip n and the window start of lane 0
  assign code_chain[0] = own_copy[entry_chip];
  assign start_chain[0] = entry_chip == 8'd0;

  // lane groups, each with its own copy of the sample
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) logic [11:0] sample_group_i;
    (* keep *) logic [11:0] sample_group_q;

    // the attribute on the process keeps synthesis from merging the copies
    (* keep *) always_ff @(posedge clk) begin
      sample_group_i <= entry_i;
      sample_group_q <= entry_q;
    end

    for (genvar member = 0; member < 8; member++) begin : g_member
      localparam int LANE = 8 * group + member;

      if (LANE < LANES) begin : g_lane
        mis_range_lane u_lane (
          .clk       (clk),
          .start_in  (start_chain[LANE]),
          .code_in   (code_chain[LANE]),
          .sample_i  (sample_group_i),
          .sample_q  (sample_group_q),
          .start_tap (start_chain[LANE + 1]),
          .code_tap  (code_chain[LANE + 1]),
          .result_i  (lane_i[LANE]),
          .result_q  (lane_q[LANE])
        );
      end else begin : g_empty
        assign lane_i[LANE] = '0;
        assign lane_q[LANE] = '0;
      end
    end
  end

  // period flags, sampled at chip 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_listen <= 1'b0;
      replay_valid <= 1'b0;
      replay_listen <= 1'b0;
    end else if (in_chip == 8'd0) begin
      entry_valid <= in_valid;
      entry_listen <= in_listen;
      replay_valid <= entry_valid;
      replay_listen <= entry_listen;
    end
  end

  // output selection
  // Lane r holds its finished bin for one cycle only, 258 cycles after
  // chip 0 of its period was at the input, when finish_lane equals r.
  // Both selects are one-hot to keep their fanout trees shallow.
  always_ff @(posedge clk) begin
    finish_lane <= entry_chip;
    member_select <= 8'd1 << entry_chip[2:0];
    group_select <= GROUPS'(1) << finish_lane[6:3];
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      member_pick_i[group] = 20'd0;
      member_pick_q[group] = 20'd0;
      for (int member = 0; member < 8; member++) begin
        member_pick_i[group] = member_pick_i[group] | (lane_i[8 * group + member] & {20{member_select[member]}});
        member_pick_q[group] = member_pick_q[group] | (lane_q[8 * group + member] & {20{member_select[member]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_result_i[group] <= member_pick_i[group];
      group_result_q[group] <= member_pick_q[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_listen <= 1'b0;
    end else begin
      select_valid <= replay_valid & (finish_lane < 8'(LANES));
      select_first <= replay_valid & (finish_lane == 8'd0);
      select_listen <= replay_valid & replay_listen & (finish_lane < 8'(LANES));
    end
  end

  always_comb begin
    selected_i = 20'd0;
    selected_q = 20'd0;
    for (int group = 0; group < GROUPS; group++) begin
      selected_i = selected_i | (group_result_i[group] & {20{group_select[group]}});
      selected_q = selected_q | (group_result_q[group] & {20{group_select[group]}});
    end
  end

  // east port registers, cleared at once by the pin reset
  always_ff @(posedge clk or negedge rb_rst_n) begin
    if (!rb_rst_n) begin
      rb_valid <= 1'b0;
      rb_first <= 1'b0;
      rb_listen <= 1'b0;
      rb_i <= 20'd0;
      rb_q <= 20'd0;
    end else begin
      rb_valid <= select_valid;
      rb_first <= select_first;
      rb_listen <= select_listen;
      rb_i <= select_valid ? selected_i : 20'd0;
      rb_q <= select_valid ? selected_q : 20'd0;
    end
  end

endmodule
