module cranesbill_mis #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic        fm_in_period_start,
  input  logic        fm_in_listen,
  output logic        fm_out_period_start,
  output logic        fm_out_listen,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic        rb_valid,
  output logic        rb_first,
  output logic        rb_listen,
  output logic [19:0] rb_i,
  output logic [19:0] rb_q,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic         compute_rst_n;
  logic         range_rst_n;
  logic         ring_domain_rst_n;

  // input unit
  logic [7:0]   input_chip;
  logic         input_valid;
  logic         input_listen;
  logic         input_frame;
  logic [11:0]  input_i;
  logic [11:0]  input_q;
  logic         listen_write;
  logic [7:0]   listen_write_address;
  logic [23:0]  listen_write_data;
  logic         frame_start;
  logic         frame_running;
  logic         search_stop;
  logic         framing_error;
  logic         range_listen;
  logic         bank_slot;
  logic         search_start;

  // stages
  logic [7:0]   stage1_chip;
  logic         stage1_valid;
  logic         stage1_listen;
  logic         stage1_frame;
  logic [11:0]  stage1_i;
  logic [11:0]  stage1_q;
  logic [7:0]   stage2_chip;
  logic         stage2_valid;
  logic         stage2_listen;
  logic         stage2_frame;
  logic [11:0]  stage2_i;
  logic [11:0]  stage2_q;
  logic [7:0]   stage3_chip;
  logic         stage3_valid;
  logic         stage3_listen;
  logic         stage3_frame;
  logic [11:0]  stage3_i;
  logic [11:0]  stage3_q;
  logic         stage1_bank_request;
  logic [7:0]   stage1_bank_address;
  logic         stage2_bank_request;
  logic [7:0]   stage2_bank_address;
  logic         stage3_bank_request;
  logic [7:0]   stage3_bank_address;
  logic [2:0]   stage_active;

  // memories
  logic [15:0]  bank_read_data;
  logic [11:0]  listen_read_i;
  logic [11:0]  listen_read_q;

  // search
  logic         search_listen_request;
  logic [7:0]   search_listen_address;
  logic         search_bank_request;
  logic [7:0]   search_bank_address;
  logic [2:0]   hit_present;
  logic [3:0]   hit_code0;
  logic [3:0]   hit_code1;
  logic [3:0]   hit_code2;
  logic [7:0]   hit_lag0;
  logic [7:0]   hit_lag1;
  logic [7:0]   hit_lag2;
  logic         search_busy;
  logic         search_done;
  logic         search_truncated;
  logic [15:0]  search_cycles;
  logic         clear_hits;

  // configuration of the running frame
  logic [9:0]   frame_length;
  logic [19:0]  threshold;
  logic [4:0]   codes_searched;
  logic [255:0] own_code;
  logic         own_load;
  logic         bank_write;
  logic [7:0]   bank_write_address;
  logic [15:0]  bank_write_data;

  // crossings
  logic         apply_request;
  logic         apply_acknowledge;
  logic [255:0] shadow_own_code;
  logic [19:0]  shadow_threshold;
  logic [1:0]   shadow_active_stages;
  logic [4:0]   shadow_codes_searched;
  logic [9:0]   shadow_frame_length;
  logic         bank_request;
  logic         bank_acknowledge;
  logic [7:0]   bank_request_address;
  logic [15:0]  bank_request_data;
  logic         ring_ready;
  logic         compute_ready;
  logic         framing_request;
  logic         framing_acknowledge;
  logic         truncated_request;
  logic         truncated_acknowledge;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [54:0]  snapshot;

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  mis_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (compute_rst_n),
    .async_rst_n (range_rst_n)
  );

  mis_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (),
    .async_rst_n (ring_domain_rst_n)
  );

  mis_input u_input (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .fm_in_period_start  (fm_in_period_start),
    .fm_in_listen        (fm_in_listen),
    .fm_out_period_start (fm_out_period_start),
    .fm_out_listen       (fm_out_listen),
    .frame_length        (frame_length),
    .out_chip            (input_chip),
    .out_valid           (input_valid),
    .out_listen          (input_listen),
    .out_frame           (input_frame),
    .out_i               (input_i),
    .out_q               (input_q),
    .listen_write        (listen_write),
    .listen_address      (listen_write_address),
    .listen_data         (listen_write_data),
    .frame_start         (frame_start),
    .frame_running       (frame_running),
    .search_stop         (search_stop),
    .framing_error       (framing_error),
    .range_listen        (range_listen),
    .bank_slot           (bank_slot),
    .search_start        (search_start)
  );

  mis_listen u_listen (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .write_request (listen_write),
    .write_address (listen_write_address),
    .write_data    (listen_write_data),
    .read_request  (search_listen_request),
    .read_address  (search_listen_address),
    .read_i        (listen_read_i),
    .read_q        (listen_read_q)
  );

  mis_code_bank u_code_bank (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .stage1_request (stage1_bank_request),
    .stage1_address (stage1_bank_address),
    .stage2_request (stage2_bank_request),
    .stage2_address (stage2_bank_address),
    .stage3_request (stage3_bank_request),
    .stage3_address (stage3_bank_address),
    .search_request (search_bank_request),
    .search_address (search_bank_address),
    .write_request  (bank_write),
    .write_address  (bank_write_address),
    .write_data     (bank_write_data),
    .read_data      (bank_read_data)
  );

  // cancellation stages
  mis_cancel_stage #(.STAGE(1)) u_stage1 (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .in_chip     (input_chip),
    .in_valid    (input_valid),
    .in_listen   (input_listen),
    .in_frame    (input_frame),
    .in_i        (input_i),
    .in_q        (input_q),
    .hit_present (hit_present[0]),
    .hit_code    (hit_code0),
    .hit_lag     (hit_lag0),
    .active      (stage_active[0]),
    .bank_rdata  (bank_read_data),
    .bank_req    (stage1_bank_request),
    .bank_addr   (stage1_bank_address),
    .out_chip    (stage1_chip),
    .out_valid   (stage1_valid),
    .out_listen  (stage1_listen),
    .out_frame   (stage1_frame),
    .out_i       (stage1_i),
    .out_q       (stage1_q)
  );

  mis_cancel_stage #(.STAGE(2)) u_stage2 (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .in_chip     (stage1_chip),
    .in_valid    (stage1_valid),
    .in_listen   (stage1_listen),
    .in_frame    (stage1_frame),
    .in_i        (stage1_i),
    .in_q        (stage1_q),
    .hit_present (hit_present[1]),
    .hit_code    (hit_code1),
    .hit_lag     (hit_lag1),
    .active      (stage_active[1]),
    .bank_rdata  (bank_read_data),
    .bank_req    (stage2_bank_request),
    .bank_addr   (stage2_bank_address),
    .out_chip    (stage2_chip),
    .out_valid   (stage2_valid),
    .out_listen  (stage2_listen),
    .out_frame   (stage2_frame),
    .out_i       (stage2_i),
    .out_q       (stage2_q)
  );

  mis_cancel_stage #(.STAGE(3)) u_stage3 (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .in_chip     (stage2_chip),
    .in_valid    (stage2_valid),
    .in_listen   (stage2_listen),
    .in_frame    (stage2_frame),
    .in_i        (stage2_i),
    .in_q        (stage2_q),
    .hit_present (hit_present[2]),
    .hit_code    (hit_code2),
    .hit_lag     (hit_lag2),
    .active      (stage_active[2]),
    .bank_rdata  (bank_read_data),
    .bank_req    (stage3_bank_request),
    .bank_addr   (stage3_bank_address),
    .out_chip    (stage3_chip),
    .out_valid   (stage3_valid),
    .out_listen  (stage3_listen),
    .out_frame   (stage3_frame),
    .out_i       (stage3_i),
    .out_q       (stage3_q)
  );

  mis_range #(.LANES(LANES)) u_range (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .rb_rst_n  (range_rst_n),
    .scan_en   (scan_en),
    .in_chip   (stage3_chip),
    .in_valid  (stage3_valid),
    .in_listen (stage3_listen),
    .in_i      (stage3_i),
    .in_q      (stage3_q),
    .own_code  (own_code),
    .own_load  (own_load),
    .rb_valid  (rb_valid),
    .rb_first  (rb_first),
    .rb_listen (rb_listen),
    .rb_i      (rb_i),
    .rb_q      (rb_q)
  );

  mis_search u_search (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .start          (search_start),
    .codes_searched (codes_searched),
    .threshold      (threshold),
    .stop           (search_stop),
    .clear_hits     (clear_hits),
    .listen_rdata_i (listen_read_i),
    .listen_rdata_q (listen_read_q),
    .bank_rdata     (bank_read_data),
    .listen_req     (search_listen_request),
    .listen_addr    (search_listen_address),
    .bank_req       (search_bank_request),
    .bank_addr      (search_bank_address),
    .hit_present    (hit_present),
    .hit_code0      (hit_code0),
    .hit_code1      (hit_code1),
    .hit_code2      (hit_code2),
    .hit_lag0       (hit_lag0),
    .hit_lag1       (hit_lag1),
    .hit_lag2       (hit_lag2),
    .busy           (search_busy),
    .done           (search_done),
    .truncated      (search_truncated),
    .search_cycles  (search_cycles)
  );

  mis_config_cdc u_config (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .scan_en               (scan_en),
    .apply_request         (apply_request),
    .shadow_own_code       (shadow_own_code),
    .shadow_threshold      (shadow_threshold),
    .shadow_active_stages  (shadow_active_stages),
    .shadow_codes_searched (shadow_codes_searched),
    .shadow_frame_length   (shadow_frame_length),
    .apply_acknowledge     (apply_acknowledge),
    .bank_request          (bank_request),
    .bank_request_address  (bank_request_address),
    .bank_request_data     (bank_request_data),
    .bank_acknowledge      (bank_acknowledge),
    .ring_ready            (ring_ready),
    .compute_ready         (compute_ready),
    .framing_request       (framing_request),
    .framing_acknowledge   (framing_acknowledge),
    .truncated_request     (truncated_request),
    .truncated_acknowledge (truncated_acknowledge),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot              (snapshot),
    .frame_start           (frame_start),
    .frame_running         (frame_running),
    .framing_error         (framing_error),
    .range_listen          (range_listen),
    .bank_slot             (bank_slot),
    .search_start          (search_start),
    .search_busy           (search_busy),
    .search_truncated      (search_truncated),
    .hit_present           (hit_present),
    .hit_code0             (hit_code0),
    .hit_code1             (hit_code1),
    .hit_code2             (hit_code2),
    .hit_lag0              (hit_lag0),
    .hit_lag1              (hit_lag1),
    .hit_lag2              (hit_lag2),
    .search_cycles         (search_cycles),
    .frame_length          (frame_length),
    .threshold             (threshold),
    .codes_searched        (codes_searched),
    .stage_active          (stage_active),
    .own_code              (own_code),
    .own_load              (own_load),
    .bank_write            (bank_write),
    .bank_write_address    (bank_write_address),
    .bank_write_data       (bank_write_data),
    .clear_hits            (clear_hits)
  );

  mis_ring u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_domain_rst_n),
    .scan_en               (scan_en),
    .ring_in_valid         (ring_in_valid),
    .ring_in_first         (ring_in_first),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_first        (ring_out_first),
    .ring_out_data         (ring_out_data),
    .apply_request         (apply_request),
    .shadow_own_code       (shadow_own_code),
    .shadow_threshold      (shadow_threshold),
    .shadow_active_stages  (shadow_active_stages),
    .shadow_codes_searched (shadow_codes_searched),
    .shadow_frame_length   (shadow_frame_length),
    .apply_acknowledge     (apply_acknowledge),
    .bank_request          (bank_request),
    .bank_request_address  (bank_request_address),
    .bank_request_data     (bank_request_data),
    .bank_acknowledge      (bank_acknowledge),
    .ring_ready            (ring_ready),
    .compute_ready         (compute_ready),
    .frame_running         (frame_running),
    .framing_request       (framing_request),
    .framing_acknowledge   (framing_acknowledge),
    .truncated_request     (truncated_request),
    .truncated_acknowledge (truncated_acknowledge),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot              (snapshot)
  );

endmodule
