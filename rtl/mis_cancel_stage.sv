module mis_cancel_stage #(
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  in_chip,
  input  logic        in_valid,
  input  logic        in_listen,
  input  logic        in_frame,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        hit_present,
  input  logic [3:0]  hit_code,
  input  logic [7:0]  hit_lag,
  input  logic        active,
  input  logic [15:0] bank_rdata,
  output logic        bank_req,
  output logic [7:0]  bank_addr,
  output logic [7:0]  out_chip,
  output logic        out_valid,
  output logic        out_listen,
  output logic        out_frame,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic        period_start;
  logic        loading;
  logic        window_start;
  logic        stage_active;
  logic        hit_loaded;
  logic [3:0]  code_select;
  logic [7:0]  lag;
  logic [4:0]  request_group;
  logic [4:1]  fetch_valid;
  logic [4:0]  fetch_group [1:4];
  logic        load_bit;
  wire  [255:0] code_bits;
  logic        code_chip;
  logic        period_gate;
  logic        entry_valid;
  logic        entry_listen;
  logic        entry_frame;
  logic        entry_gate;
  logic        replay_valid;
  logic        replay_listen;
  logic        replay_frame;
  logic        replay_gate;
  logic        sum_first;
  logic        sum_code;
  logic [11:0] sum_sample_i;
  logic [11:0] sum_sample_q;
  logic [20:0] accumulator_i;
  logic [20:0] accumulator_q;
  logic [20:0] accumulator_next_i;
  logic [20:0] accumulator_next_q;
  logic [20:0] period_sum_i;
  logic [20:0] period_sum_q;
  logic        buffer_enable;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [11:0] stored_i;
  logic [11:0] stored_q;
  logic        stored_code;
  logic        round_i;
  logic        round_q;
  logic        carry_i;
  logic        carry_q;
  logic [13:0] difference_i;
  logic [13:0] difference_q;

  function automatic logic [11:0] saturate(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111)
      return value[11:0];
    else if (value[13])
      return 12'h800;
    else
      return 12'h7ff;
  endfunction

  assign period_start = in_chip == 8'd0;
  assign loading = in_valid & in_listen;
  assign window_start = loading & period_start;

  // frame settings, taken at the load window start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
      hit_loaded <= 1'b0;
    end else if (window_start) begin
      stage_active <= active;
      hit_loaded <= hit_present;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      code_select <= hit_code;
      lag <= hit_lag;
    end
  end

  // code bank requests, one per chip of the listen period
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_req <= 1'b0;
    else
      bank_req <= loading;
  end

  // At the window start the chip is 0, so the address is 0 - hit_lag. This
  // keeps the lag select off the subtractor's inputs.
  always_ff @(posedge clk) begin
    bank_addr <= window_start ? 8'd0 - hit_lag : in_chip - lag;
    request_group <= in_chip[7:3];
  end

  // returned word is in bank_rdata three cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[3:1], bank_req};
  end

  always_ff @(posedge clk) begin
    fetch_group[1] <= request_group;
    fetch_group[2] <= fetch_group[1];
    fetch_group[3] <= fetch_group[2];
    fetch_group[4] <= fetch_group[3];
    load_bit <= bank_rdata[code_select];
  end

  // code register, 32 gated groups of eight
  // Positions arrive in ascending order, so each group shifts its eight
  // chips in from the top and holds position 8g + j in bit j after the
  // eighth. No position is read before its group is complete.
  for (genvar group = 0; group < 32; group++) begin : g_code
    logic       group_enable;
    logic       group_clk;
    logic [7:0] code_group;

    assign group_enable = fetch_valid[4] && fetch_group[4] == 5'(group);

    mis_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      code_group <= {load_bit, code_group[7:1]};

    assign code_bits[8 * group +: 8] = code_group;
  end

  assign code_chip = code_bits[in_chip];

  // period gate and flags, sampled at chip 0
  assign period_gate = in_valid & in_frame & ~in_listen & stage_active & hit_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_listen <= 1'b0;
      entry_frame <= 1'b0;
      entry_gate <= 1'b0;
      replay_valid <= 1'b0;
      replay_listen <= 1'b0;
      replay_frame <= 1'b0;
      replay_gate <= 1'b0;
    end else if (period_start) begin
      entry_valid <= in_valid;
      entry_listen <= in_listen;
      entry_frame <= in_frame;
      entry_gate <= period_gate;
      replay_valid <= entry_valid;
      replay_listen <= entry_listen;
      replay_frame <= entry_frame;
      replay_gate <= entry_gate;
    end
  end

  // correlation over the period
  always_ff @(posedge clk) begin
    sum_first <= period_start;
    sum_code <= code_chip;
    sum_sample_i <= in_i;
    sum_sample_q <= in_q;
  end

  assign accumulator_next_i = (sum_first ? 21'd0 : accumulator_i)
                            + ({21{sum_code}} ^ {{9{sum_sample_i[11]}}, sum_sample_i})
                            + 21'(sum_code);
  assign accumulator_next_q = (sum_first ? 21'd0 : accumulator_q)
                            + ({21{sum_code}} ^ {{9{sum_sample_q[11]}}, sum_sample_q})
                            + 21'(sum_code);

  always_ff @(posedge clk) begin
    accumulator_i <= accumulator_next_i;
    accumulator_q <= accumulator_next_q;
  end

  // chip 255 is in the adder while chip 0 of the next period is at the input
  always_ff @(posedge clk) begin
    if (period_start) begin
      period_sum_i <= accumulator_next_i;
      period_sum_q <= accumulator_next_q;
    end
  end

  // period buffer pins
  // The read address runs one chip ahead of the input so that the stored
  // chip reaches the output register 258 cycles after it entered. At the
  // pins the read address is the write address plus two.
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_enable <= 1'b0;
    else
      buffer_enable <= 1'b1;
  end

  always_ff @(posedge clk) begin
    write_address <= in_chip;
    read_address <= in_chip + 8'd2;
    write_data <= {7'd0, code_chip, in_q, in_i};
  end

  mis_sram_2p256x32 u_buffer (
    .clk           (clk),
    .write_enable  (buffer_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (buffer_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // replay, subtract and saturate
  // A = (S + 128 - (S < 0)) >>> 8 is S[20:8] plus a rounding carry, and
  // x - A c is one adder with that carry folded in.
  assign stored_i = read_data[11:0];
  assign stored_q = read_data[23:12];
  assign stored_code = read_data[24];

  assign round_i = period_sum_i[7] & (~period_sum_i[20] | (|period_sum_i[6:0]));
  assign round_q = period_sum_q[7] & (~period_sum_q[20] | (|period_sum_q[6:0]));

  assign carry_i = round_i ^ ~stored_code;
  assign carry_q = round_q ^ ~stored_code;

  assign difference_i = {{2{stored_i[11]}}, stored_i}
                      + ({14{~stored_code}} ^ {period_sum_i[20], period_sum_i[20:8]})
                      + 14'(carry_i);
  assign difference_q = {{2{stored_q[11]}}, stored_q}
                      + ({14{~stored_code}} ^ {period_sum_q[20], period_sum_q[20:8]})
                      + 14'(carry_q);

  always_ff @(posedge clk) begin
    if (!replay_valid) begin
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else if (replay_gate) begin
      out_i <= saturate(difference_i);
      out_q <= saturate(difference_q);
    end else begin
      out_i <= stored_i;
      out_q <= stored_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_listen <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= replay_valid;
      out_listen <= replay_listen;
      out_frame <= replay_frame;
    end
  end

  // the chip counter runs freely, so 258 cycles back is two chips back
  always_ff @(posedge clk)
    out_chip <= in_chip - 8'd1;

endmodule
