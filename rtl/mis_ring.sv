module mis_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  output logic         apply_request,
  output logic [255:0] shadow_own_code,
  output logic [19:0]  shadow_threshold,
  output logic [1:0]   shadow_active_stages,
  output logic [4:0]   shadow_codes_searched,
  output logic [9:0]   shadow_frame_length,
  input  logic         apply_acknowledge,

  output logic         bank_request,
  output logic [7:0]   bank_request_address,
  output logic [15:0]  bank_request_data,
  input  logic         bank_acknowledge,

  output logic         ring_ready,
  input  logic         compute_ready,
  input  logic         frame_running,
  input  logic         framing_request,
  output logic         framing_acknowledge,
  input  logic         truncated_request,
  output logic         truncated_acknowledge,
  input  logic         snapshot_request,
  output logic         snapshot_acknowledge,
  input  logic [54:0]  snapshot
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_BROADCAST = 2'd3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD_LO = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD_HI = 8'h03;
  localparam logic [7:0] ADDR_ACTIVE_STAGES = 8'h04;
  localparam logic [7:0] ADDR_CODES_SEARCHED = 8'h05;
  localparam logic [7:0] ADDR_FRAME_LENGTH = 8'h06;
  localparam logic [7:0] ADDR_BANK_ADDR = 8'h08;
  localparam logic [7:0] ADDR_BANK_DATA = 8'h09;
  localparam logic [7:0] ADDR_HIT0 = 8'h20;
  localparam logic [7:0] ADDR_HIT1 = 8'h21;
  localparam logic [7:0] ADDR_HIT2 = 8'h22;
  localparam logic [7:0] ADDR_SEARCH_CYCLES = 8'h23;

  logic         apply_acknowledge_synced;
  logic         bank_acknowledge_synced;
  logic         compute_ready_synced;
  logic         frame_running_synced;
  logic         framing_request_synced;
  logic         truncated_request_synced;
  logic         snapshot_request_synced;
  logic         compute_in_reset;
  logic         framing_seen;
  logic         truncated_seen;

  logic         in_header;
  logic         out_header;
  logic [1:0]   out_operation;
  logic [5:0]   out_hop;
  logic [7:0]   out_address;
  logic         replace;
  logic [15:0]  read_value;

  logic         write_armed;
  logic [7:0]   write_address;
  logic         write_strobe;
  logic [15:0]  write_data;

  logic         shadow_write;
  logic         shadow_refused;
  logic         apply_write;
  logic         apply_accept;
  logic         apply_refused;
  logic         bank_data_write;
  logic         bank_accept;
  logic         bank_refused;
  logic         status_write;

  logic         apply_pending;
  logic         bank_pending;
  logic         sticky_bank_refused;
  logic         sticky_truncated;
  logic         sticky_framing;
  logic         sticky_config_refused;
  logic [7:0]   status;

  logic [7:0]   bank_address;
  logic [15:0]  own_code_enable;
  logic [15:0]  own_code_clk;
  logic [15:0]  threshold_low;
  logic [3:0]   threshold_high;
  logic         threshold_low_clk;
  logic         threshold_high_clk;
  logic         bank_hold_clk;
  logic         snapshot_clk;
  logic         snapshot_capture;

  logic [15:0]  hit0;
  logic [15:0]  hit1;
  logic [15:0]  hit2;
  logic [15:0]  search_cycles;

  // levels from the compute domain
  mis_sync #(.ASYNC_RESET(1'b1)) u_apply_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (apply_acknowledge),
    .q     (apply_acknowledge_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_bank_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bank_acknowledge),
    .q     (bank_acknowledge_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_compute_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (compute_ready),
    .q     (compute_ready_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_frame_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (frame_running),
    .q     (frame_running_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_framing_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (framing_request),
    .q     (framing_request_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_truncated_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (truncated_request),
    .q     (truncated_request_synced)
  );

  mis_sync #(.ASYNC_RESET(1'b1)) u_snapshot_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_synced)
  );

  assign compute_in_reset = !compute_ready_synced;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_ready <= 1'b0;
    else
      ring_ready <= 1'b1;
  end

  // pass-through register with the decrement and read replacement in front
  assign in_header = ring_in_valid & ring_in_first;
  assign out_header = ring_out_valid & ring_out_first;
  assign out_operation = ring_out_data[15:14];
  assign out_hop = ring_out_data[13:8];
  assign out_address = ring_out_data[7:0];

  // a hop count of 0 on arrival leaves as -1
  assign replace = ring_rst_n & out_header & (out_operation == OP_READ) & (out_hop == 6'h3f) & ring_in_valid & !ring_in_first;

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_first <= ring_in_first;
    if (in_header)
      ring_out_data <= {ring_in_data[15:14], ring_in_data[13:8] - 6'd1, ring_in_data[7:0]};
    else if (replace)
      ring_out_data <= read_value;
    else
      ring_out_data <= ring_in_data;
  end

  // write decode from the register, header then data word
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_armed <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_armed <= out_header & (((out_operation == OP_WRITE) & (out_hop == 6'h3f)) | (out_operation == OP_BROADCAST));
      write_address <= out_address;
    end
  end

  assign write_strobe = write_armed & ring_out_valid & !ring_out_first;
  assign write_data = ring_out_data;

  // register writes and refusals
  assign shadow_write = write_strobe & ((write_address >= ADDR_THRESHOLD_LO & write_address <= ADDR_FRAME_LENGTH) | (write_address[7:4] == 4'h1));
  assign shadow_refused = shadow_write & apply_pending;
  assign apply_write = write_strobe & (write_address == ADDR_CONTROL) & write_data[0];
  assign apply_refused = apply_write & compute_in_reset;
  assign apply_accept = apply_write & !compute_in_reset & !apply_pending;
  assign bank_data_write = write_strobe & (write_address == ADDR_BANK_DATA);
  assign bank_refused = bank_data_write & (bank_pending | compute_in_reset);
  assign bank_accept = bank_data_write & !bank_pending & !compute_in_reset;
  assign status_write = write_strobe & (write_address == ADDR_STATUS);

  // shadow set
  // Each gate also opens during reset, so that the reset value is clocked in
  // even where a simulator sees no falling edge on the reset.
  for (genvar w = 0; w < 16; w++) begin : g_own_code
    assign own_code_enable[w] = (write_strobe & !apply_pending & (write_address == 8'h10 + 8'(w))) | !ring_rst_n;

    mis_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (own_code_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (own_code_clk[w])
    );

    logic [15:0] word;

    always_ff @(posedge own_code_clk[w] or negedge ring_rst_n) begin
      if (!ring_rst_n)
        word <= 16'd0;
      else
        word <= write_data;
    end

    assign shadow_own_code[16 * w +: 16] = word;
  end

  mis_clock_gate u_threshold_low_gate (
    .clk         (ring_clk),
    .enable      ((shadow_write & !apply_pending & (write_address == ADDR_THRESHOLD_LO)) | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_low_clk)
  );

  always_ff @(posedge threshold_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      threshold_low <= 16'hffff;
    else
      threshold_low <= write_data;
  end

  mis_clock_gate u_threshold_high_gate (
    .clk         (ring_clk),
    .enable      ((shadow_write & !apply_pending & (write_address == ADDR_THRESHOLD_HI)) | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_high_clk)
  );

  always_ff @(posedge threshold_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      threshold_high <= 4'hf;
    else
      threshold_high <= write_data[3:0];
  end

  assign shadow_threshold = {threshold_high, threshold_low};

  // clamped on the way in, so a read returns the value in use
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_active_stages <= 2'd0;
      shadow_codes_searched <= 5'd16;
      shadow_frame_length <= 10'd256;
    end else if (shadow_write & !apply_pending) begin
      if (write_address == ADDR_ACTIVE_STAGES)
        shadow_active_stages <= write_data[1:0];
      if (write_address == ADDR_CODES_SEARCHED) begin
        if (write_data[4:0] == 5'd0)
          shadow_codes_searched <= 5'd1;
        else if (write_data[4:0] > 5'd16)
          shadow_codes_searched <= 5'd16;
        else
          shadow_codes_searched <= write_data[4:0];
      end
      if (write_address == ADDR_FRAME_LENGTH) begin
        if (write_data[9:0] < 10'd4)
          shadow_frame_length <= 10'd4;
        else
          shadow_frame_length <= write_data[9:0];
      end
    end
  end

  // apply handshake, four phases
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_pending <= 1'b0;
      apply_request <= 1'b0;
    end else if (compute_in_reset) begin
      apply_pending <= 1'b0;
      apply_request <= 1'b0;
    end else if (apply_request) begin
      if (apply_acknowledge_synced) begin
        apply_pending <= 1'b0;
        apply_request <= 1'b0;
      end
    end else begin
      if (apply_accept)
        apply_pending <= 1'b1;
      if (apply_pending & !apply_acknowledge_synced)
        apply_request <= 1'b1;
    end
  end

  // bank write handshake, four phases
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_pending <= 1'b0;
      bank_request <= 1'b0;
    end else if (compute_in_reset) begin
      bank_pending <= 1'b0;
      bank_request <= 1'b0;
    end else if (bank_request) begin
      if (bank_acknowledge_synced) begin
        bank_pending <= 1'b0;
        bank_request <= 1'b0;
      end
    end else begin
      if (bank_accept)
        bank_pending <= 1'b1;
      if (bank_pending & !bank_acknowledge_synced)
        bank_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      bank_address <= 8'd0;
    else if (bank_accept)
      bank_address <= bank_address + 8'd1;
    else if (write_strobe & (write_address == ADDR_BANK_ADDR))
      bank_address <= write_data[7:0];
  end

  mis_clock_gate u_bank_hold_gate (
    .clk         (ring_clk),
    .enable      (bank_accept | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_hold_clk)
  );

  always_ff @(posedge bank_hold_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_request_address <= 8'd0;
      bank_request_data <= 16'd0;
    end else begin
      bank_request_address <= bank_address;
      bank_request_data <= write_data;
    end
  end

  // event levels from the compute domain, acknowledged by their synchronized copy
  assign framing_acknowledge = framing_request_synced;
  assign truncated_acknowledge = truncated_request_synced;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      framing_seen <= 1'b0;
      truncated_seen <= 1'b0;
    end else begin
      framing_seen <= framing_request_synced;
      truncated_seen <= truncated_request_synced;
    end
  end

  // sticky status bits (an event wins over a clear)
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sticky_bank_refused <= 1'b0;
      sticky_truncated <= 1'b0;
      sticky_framing <= 1'b0;
      sticky_config_refused <= 1'b0;
    end else begin
      sticky_bank_refused <= bank_refused | (sticky_bank_refused & !(status_write & write_data[2]));
      sticky_truncated <= (truncated_request_synced & !truncated_seen) | (sticky_truncated & !(status_write & write_data[3]));
      sticky_framing <= (framing_request_synced & !framing_seen) | (sticky_framing & !(status_write & write_data[4]));
      sticky_config_refused <= shadow_refused | apply_refused | (sticky_config_refused & !(status_write & write_data[6]));
    end
  end

  assign status = {frame_running_synced, sticky_config_refused, compute_in_reset, sticky_framing, sticky_truncated, sticky_bank_refused, bank_pending, apply_pending};

  // hit list and search cycles, each copy held until acknowledged
  assign snapshot_capture = (snapshot_request_synced != snapshot_acknowledge) & compute_ready_synced;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= snapshot_request_synced;
  end

  mis_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_capture | compute_in_reset | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // a compute reset empties the hit list, so the copy reads 0 while it lasts
  always_ff @(posedge snapshot_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hit0 <= 16'd0;
      hit1 <= 16'd0;
      hit2 <= 16'd0;
      search_cycles <= 16'd0;
    end else if (compute_in_reset) begin
      hit0 <= 16'd0;
      hit1 <= 16'd0;
      hit2 <= 16'd0;
      search_cycles <= 16'd0;
    end else begin
      hit0 <= {snapshot[28], 3'd0, snapshot[27:16]};
      hit1 <= {snapshot[41], 3'd0, snapshot[40:29]};
      hit2 <= {snapshot[54], 3'd0, snapshot[53:42]};
      search_cycles <= snapshot[15:0];
    end
  end

  // register read
  always_comb begin
    read_value = 16'd0;
    case (out_address)
      ADDR_STATUS: read_value = {8'd0, status};
      ADDR_THRESHOLD_LO: read_value = shadow_threshold[15:0];
      ADDR_THRESHOLD_HI: read_value = {12'd0, shadow_threshold[19:16]};
      ADDR_ACTIVE_STAGES: read_value = {14'd0, shadow_active_stages};
      ADDR_CODES_SEARCHED: read_value = {11'd0, shadow_codes_searched};
      ADDR_FRAME_LENGTH: read_value = {6'd0, shadow_frame_length};
      ADDR_BANK_ADDR: read_value = {8'd0, bank_address};
      ADDR_HIT0: read_value = hit0;
      ADDR_HIT1: read_value = hit1;
      ADDR_HIT2: read_value = hit2;
      ADDR_SEARCH_CYCLES: read_value = search_cycles;
      default: begin
        if (out_address[7:4] == 4'h1)
          read_value = shadow_own_code[16 * out_address[3:0] +: 16];
      end
    endcase
  end

endmodule
