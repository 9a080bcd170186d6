module mis_config_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         apply_request,
  input  logic [255:0] shadow_own_code,
  input  logic [19:0]  shadow_threshold,
  input  logic [1:0]   shadow_active_stages,
  input  logic [4:0]   shadow_codes_searched,
  input  logic [9:0]   shadow_frame_length,
  output logic         apply_acknowledge,

  input  logic         bank_request,
  input  logic [7:0]   bank_request_address,
  input  logic [15:0]  bank_request_data,
  output logic         bank_acknowledge,

  input  logic         ring_ready,
  output logic         compute_ready,
  output logic         framing_request,
  input  logic         framing_acknowledge,
  output logic         truncated_request,
  input  logic         truncated_acknowledge,
  output logic         snapshot_request,
  input  logic         snapshot_acknowledge,
  output logic [54:0]  snapshot,

  input  logic         frame_start,
  input  logic         frame_running,
  input  logic         framing_error,
  input  logic         range_listen,
  input  logic         bank_slot,
  input  logic         search_start,
  input  logic         search_busy,
  input  logic         search_truncated,
  input  logic [2:0]   hit_present,
  input  logic [3:0]   hit_code0,
  input  logic [3:0]   hit_code1,
  input  logic [3:0]   hit_code2,
  input  logic [7:0]   hit_lag0,
  input  logic [7:0]   hit_lag1,
  input  logic [7:0]   hit_lag2,
  input  logic [15:0]  search_cycles,

  output logic [9:0]   frame_length,
  output logic [19:0]  threshold,
  output logic [4:0]   codes_searched,
  output logic [2:0]   stage_active,
  output logic [255:0] own_code,
  output logic         own_load,

  output logic         bank_write,
  output logic [7:0]   bank_write_address,
  output logic [15:0]  bank_write_data,
  output logic         clear_hits
);

  typedef enum logic [2:0] {
    APPLY_WAIT_LOW,
    APPLY_IDLE,
    APPLY_CONFIRM,
    APPLY_STAGED,
    APPLY_TAKEN,
    APPLY_WITHDRAWN,
    APPLY_DONE
  } apply_state_t;

  typedef enum logic [2:0] {
    BANK_WAIT_LOW,
    BANK_IDLE,
    BANK_CONFIRM,
    BANK_STAGED,
    BANK_ARMED,
    BANK_DONE
  } bank_state_t;

  logic         apply_request_synced;
  logic         bank_request_synced;
  logic         ring_ready_synced;
  logic         framing_acknowledge_synced;
  logic         truncated_acknowledge_synced;
  logic         snapshot_acknowledge_synced;

  apply_state_t apply_state;
  logic [1:0]   apply_count;
  logic         apply_live;
  logic         apply_capture;
  logic         apply_take;
  logic         apply_clk;
  logic         frame_clk;

  logic [19:0]  staged_threshold;
  logic [1:0]   staged_active_stages;
  logic [4:0]   staged_codes_searched;
  logic [9:0]   staged_frame_length;
  logic [1:0]   active_stages;
  logic [1:0]   active_now;

  bank_state_t  bank_state;
  logic [1:0]   bank_count;
  logic         bank_live;
  logic         bank_capture;
  logic         bank_clk;
  logic         bank_quiet;
  logic         bank_quiet_before;
  logic         idle_write;
  logic         slot_write;

  logic [1:0]   event_pulse;
  logic [1:0]   event_acknowledge;
  logic [1:0]   event_pending;
  logic [1:0]   event_request;
  logic [1:0]   event_start;

  logic         snapshot_idle;
  logic         snapshot_clk;

  // request levels from the ring domain
  mis_sync u_apply_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_request),
    .q     (apply_request_synced)
  );

  mis_sync u_bank_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bank_request),
    .q     (bank_request_synced)
  );

  mis_sync u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_ready),
    .q     (ring_ready_synced)
  );

  mis_sync u_framing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framing_acknowledge),
    .q     (framing_acknowledge_synced)
  );

  mis_sync u_truncated_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (truncated_acknowledge),
    .q     (truncated_acknowledge_synced)
  );

  mis_sync u_snapshot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      compute_ready <= 1'b0;
    else
      compute_ready <= 1'b1;
  end

  // apply handshake
  // The shadow set is captured when the request is first seen and kept only if
  // the request is still there four cycles later, so a ring reset during the
  // capture discards the half-reset copy. A taken request that falls before
  // the search start was withdrawn by a ring reset: the taken set still
  // completes, no acknowledge is raised for it, and a request raised after it
  // is captured once the search has started.
  assign apply_live = apply_request_synced & ring_ready_synced;
  assign apply_capture = (apply_state == APPLY_IDLE) & apply_live;
  assign apply_take = (apply_state == APPLY_STAGED) & frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= APPLY_WAIT_LOW;
      apply_count <= 2'd0;
      apply_acknowledge <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_WAIT_LOW: begin
          if (!apply_request_synced)
            apply_state <= APPLY_IDLE;
        end
        APPLY_IDLE: begin
          if (apply_live) begin
            apply_state <= APPLY_CONFIRM;
            apply_count <= 2'd3;
          end
        end
        APPLY_CONFIRM: begin
          if (apply_count != 2'd0)
            apply_count <= apply_count - 2'd1;
          else if (apply_live)
            apply_state <= APPLY_STAGED;
          else
            apply_state <= APPLY_IDLE;
        end
        APPLY_STAGED: begin
          if (frame_start)
            apply_state <= APPLY_TAKEN;
          else if (!apply_live)
            apply_state <= APPLY_IDLE;
        end
        APPLY_TAKEN: begin
          if (!apply_request_synced)
            apply_state <= search_start ? APPLY_IDLE : APPLY_WITHDRAWN;
          else if (search_start) begin
            apply_state <= APPLY_DONE;
            apply_acknowledge <= 1'b1;
          end
        end
        APPLY_WITHDRAWN: begin
          if (search_start)
            apply_state <= APPLY_IDLE;
        end
        APPLY_DONE: begin
          if (!apply_request_synced) begin
            apply_state <= APPLY_IDLE;
            apply_acknowledge <= 1'b0;
          end
        end
        default: apply_state <= APPLY_WAIT_LOW;
      endcase
    end
  end

  // staged shadow set
  mis_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_capture),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    own_code <= shadow_own_code;
    staged_threshold <= shadow_threshold;
    staged_active_stages <= shadow_active_stages;
    staged_codes_searched <= shadow_codes_searched;
    staged_frame_length <= shadow_frame_length;
  end

  // configuration of the running frame
  mis_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (apply_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_length <= 10'd256;
      threshold <= 20'hfffff;
      active_stages <= 2'd0;
      codes_searched <= 5'd16;
    end else begin
      frame_length <= staged_frame_length;
      threshold <= staged_threshold;
      active_stages <= staged_active_stages;
      codes_searched <= staged_codes_searched;
    end
  end

  // stage 1 reads its gate in the frame start cycle itself
  assign active_now = apply_take ? staged_active_stages : active_stages;
  assign stage_active[0] = (active_now != 2'd0);
  assign stage_active[1] = active_now[1];
  assign stage_active[2] = (active_now == 2'd3);

  // own code stays in the staged copy until the range has loaded it
  assign own_load = range_listen & ((apply_state == APPLY_TAKEN) | (apply_state == APPLY_WITHDRAWN));

  // bank write handshake
  assign bank_live = bank_request_synced & ring_ready_synced;
  assign bank_capture = (bank_state == BANK_IDLE) & bank_live;

  // The idle path waits until no frame runs and the search has been idle for
  // two cycles, so its write never meets a search read on the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_quiet <= 1'b0;
      bank_quiet_before <= 1'b0;
    end else begin
      bank_quiet <= !frame_running & !search_busy;
      bank_quiet_before <= bank_quiet;
    end
  end

  assign idle_write = (bank_state == BANK_STAGED) & bank_live & !frame_start & !frame_running & !search_busy & bank_quiet & bank_quiet_before;
  assign slot_write = (bank_state == BANK_ARMED) & bank_live & bank_slot;
  assign bank_write = idle_write | slot_write;
  assign clear_hits = idle_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state <= BANK_WAIT_LOW;
      bank_count <= 2'd0;
      bank_acknowledge <= 1'b0;
    end else begin
      case (bank_state)
        BANK_WAIT_LOW: begin
          if (!bank_request_synced)
            bank_state <= BANK_IDLE;
        end
        BANK_IDLE: begin
          if (bank_live) begin
            bank_state <= BANK_CONFIRM;
            bank_count <= 2'd3;
          end
        end
        BANK_CONFIRM: begin
          if (bank_count != 2'd0)
            bank_count <= bank_count - 2'd1;
          else if (bank_live)
            bank_state <= BANK_STAGED;
          else
            bank_state <= BANK_IDLE;
        end
        BANK_STAGED: begin
          if (frame_start)
            bank_state <= BANK_ARMED;
          else if (!bank_live)
            bank_state <= BANK_IDLE;
          else if (idle_write) begin
            bank_state <= BANK_DONE;
            bank_acknowledge <= 1'b1;
          end
        end
        BANK_ARMED: begin
          if (!bank_live)
            bank_state <= BANK_IDLE;
          else if (bank_slot) begin
            bank_state <= BANK_DONE;
            bank_acknowledge <= 1'b1;
          end
        end
        BANK_DONE: begin
          if (!bank_request_synced) begin
            bank_state <= BANK_IDLE;
            bank_acknowledge <= 1'b0;
          end
        end
        default: bank_state <= BANK_WAIT_LOW;
      endcase
    end
  end

  mis_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_capture),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_write_address <= bank_request_address;
    bank_write_data <= bank_request_data;
  end

  // framing error and truncation events, merged while one is in flight
  // Requests are dropped while the ring domain is in reset, so that the ring
  // never sees a level raised before its own reset.
  assign event_pulse = {search_truncated, framing_error};
  assign event_acknowledge = {truncated_acknowledge_synced, framing_acknowledge_synced};
  assign framing_request = event_request[0];
  assign truncated_request = event_request[1];

  for (genvar e = 0; e < 2; e++) begin : g_event
    assign event_start[e] = !event_request[e] & !event_acknowledge[e] & (event_pending[e] | event_pulse[e]);

    always_ff @(posedge clk) begin
      if (!rst_n || !ring_ready_synced) begin
        event_pending[e] <= 1'b0;
        event_request[e] <= 1'b0;
      end else begin
        event_pending[e] <= (event_pending[e] | event_pulse[e]) & !event_start[e];
        event_request[e] <= event_start[e] | (event_request[e] & !event_acknowledge[e]);
      end
    end
  end

  // hit list and search cycles, refreshed whenever the ring has taken the last
  // copy, and on every cycle while the ring domain is in reset, since the ring
  // takes the copy behind a request that may have been raised before its reset
  assign snapshot_idle = (snapshot_request == snapshot_acknowledge_synced);

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_request <= 1'b0;
    else if (snapshot_idle)
      snapshot_request <= !snapshot_request;
  end

  mis_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (rst_n & (snapshot_idle | !ring_ready_synced)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {hit_present[2], hit_code2, hit_lag2, hit_present[1], hit_code1, hit_lag1, hit_present[0], hit_code0, hit_lag0, search_cycles};
  end

endmodule
