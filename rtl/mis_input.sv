module mis_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        fm_in_period_start,
  input  logic        fm_in_listen,
  output logic        fm_out_period_start,
  output logic        fm_out_listen,

  input  logic [9:0]  frame_length,

  output logic [7:0]  out_chip,
  output logic        out_valid,
  output logic        out_listen,
  output logic        out_frame,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  output logic        listen_write,
  output logic [7:0]  listen_address,
  output logic [23:0] listen_data,

  output logic        frame_start,
  output logic        frame_running,
  output logic        search_stop,
  output logic        framing_error,
  output logic        range_listen,
  output logic        bank_slot,
  output logic        search_start
);

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  logic        aligned;
  logic [7:0]  chip_count;
  logic        at_chip_zero;
  logic        period_listen;
  logic [9:0]  period_count;
  logic        expected_listen;
  logic        listen_allowed;

  logic        align_now;
  logic        chip_zero;
  logic        frame_end;
  logic        listen_error;
  logic        marker_error;
  logic        in_period_three;

  // west sample and north markers, no reset
  always_ff @(posedge clk) begin
    sample_valid <= smp_valid;
    sample_i <= smp_i;
    sample_q <= smp_q;
    fm_out_period_start <= fm_in_period_start;
    fm_out_listen <= fm_in_listen;
  end

  // chip 0 decisions
  assign align_now = rst_n & !aligned & fm_out_period_start;
  assign chip_zero = at_chip_zero | align_now;
  assign frame_start = rst_n & chip_zero & fm_out_listen & (!frame_running | listen_allowed);
  assign frame_end = rst_n & chip_zero & frame_running & !fm_out_listen & expected_listen;
  assign listen_error = chip_zero & frame_running & fm_out_listen & !expected_listen;
  assign marker_error = aligned & (at_chip_zero ^ fm_out_period_start);
  assign framing_error = rst_n & (listen_error | frame_end | marker_error);
  assign search_stop = frame_start | frame_end;

  // stage 1 sideband, decided in chip 0 and held for the period
  assign out_chip = align_now ? 8'd0 : chip_count;
  assign out_valid = aligned | align_now;
  assign out_listen = chip_zero ? frame_start : period_listen;
  assign out_frame = chip_zero ? (frame_start | (frame_running & !frame_end)) : frame_running;
  assign out_i = sample_valid ? sample_i : 12'd0;
  assign out_q = sample_valid ? sample_q : 12'd0;

  // listen buffer write
  assign listen_write = out_listen;
  assign listen_address = out_chip;
  assign listen_data = {out_q, out_i};

  // chip and period counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      chip_count <= 8'd0;
      at_chip_zero <= 1'b0;
      frame_running <= 1'b0;
      period_listen <= 1'b0;
      period_count <= 10'd0;
      expected_listen <= 1'b0;
      listen_allowed <= 1'b0;
    end else begin
      aligned <= aligned | align_now;
      chip_count <= align_now ? 8'd1 : chip_count + 8'd1;
      at_chip_zero <= aligned & (chip_count == 8'd255);
      if (chip_zero) begin
        frame_running <= frame_start | (frame_running & !frame_end);
        period_listen <= frame_start;
        if (frame_start)
          period_count <= 10'd0;
        else if (frame_running)
          period_count <= period_count + 10'd1;
      end
      expected_listen <= (period_count + 10'd1 == frame_length);
      listen_allowed <= (period_count >= 10'd3);
    end
  end

  // frame strobes in period 3 of a frame (T + 768 + chip)
  assign in_period_three = frame_running & (period_count == 10'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_listen <= 1'b0;
      bank_slot <= 1'b0;
      search_start <= 1'b0;
    end else begin
      range_listen <= in_period_three & (chip_count == 8'd5);
      bank_slot <= in_period_three & (chip_count == 8'd6);
      search_start <= in_period_three & (chip_count == 8'd9);
    end
  end

endmodule
