module cranesbill_mis_column (
  input  logic        clk,
  input  logic        ring_clk,

  input  logic        ch0_rst_n,
  input  logic        ch0_ring_rst_n,
  input  logic        ch0_smp_valid,
  input  logic [11:0] ch0_smp_i,
  input  logic [11:0] ch0_smp_q,
  output logic        ch0_rb_valid,
  output logic        ch0_rb_first,
  output logic        ch0_rb_listen,
  output logic [19:0] ch0_rb_i,
  output logic [19:0] ch0_rb_q,
  input  logic [8:0]  ch0_scan_in,
  output logic [8:0]  ch0_scan_out,

  input  logic        ch1_rst_n,
  input  logic        ch1_ring_rst_n,
  input  logic        ch1_smp_valid,
  input  logic [11:0] ch1_smp_i,
  input  logic [11:0] ch1_smp_q,
  output logic        ch1_rb_valid,
  output logic        ch1_rb_first,
  output logic        ch1_rb_listen,
  output logic [19:0] ch1_rb_i,
  output logic [19:0] ch1_rb_q,
  input  logic [8:0]  ch1_scan_in,
  output logic [8:0]  ch1_scan_out,

  input  logic        ch2_rst_n,
  input  logic        ch2_ring_rst_n,
  input  logic        ch2_smp_valid,
  input  logic [11:0] ch2_smp_i,
  input  logic [11:0] ch2_smp_q,
  output logic        ch2_rb_valid,
  output logic        ch2_rb_first,
  output logic        ch2_rb_listen,
  output logic [19:0] ch2_rb_i,
  output logic [19:0] ch2_rb_q,
  input  logic [8:0]  ch2_scan_in,
  output logic [8:0]  ch2_scan_out,

  input  logic        ch3_rst_n,
  input  logic        ch3_ring_rst_n,
  input  logic        ch3_smp_valid,
  input  logic [11:0] ch3_smp_i,
  input  logic [11:0] ch3_smp_q,
  output logic        ch3_rb_valid,
  output logic        ch3_rb_first,
  output logic        ch3_rb_listen,
  output logic [19:0] ch3_rb_i,
  output logic [19:0] ch3_rb_q,
  input  logic [8:0]  ch3_scan_in,
  output logic [8:0]  ch3_scan_out,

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

  input  logic        scan_en,
  input  logic        test_mode
);

  // markers and ring between abutted instances
  logic        link0_period_start;
  logic        link0_listen;
  logic        link0_ring_valid;
  logic        link0_ring_first;
  logic [15:0] link0_ring_data;
  logic        link1_period_start;
  logic        link1_listen;
  logic        link1_ring_valid;
  logic        link1_ring_first;
  logic [15:0] link1_ring_data;
  logic        link2_period_start;
  logic        link2_listen;
  logic        link2_ring_valid;
  logic        link2_ring_first;
  logic [15:0] link2_ring_data;

  // channel 0, north
  cranesbill_mis u_ch0 (
    .clk                 (clk),
    .rst_n               (ch0_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ch0_ring_rst_n),
    .smp_valid           (ch0_smp_valid),
    .smp_i               (ch0_smp_i),
    .smp_q               (ch0_smp_q),
    .fm_in_period_start  (fm_in_period_start),
    .fm_in_listen        (fm_in_listen),
    .fm_out_period_start (link0_period_start),
    .fm_out_listen       (link0_listen),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (link0_ring_valid),
    .ring_out_first      (link0_ring_first),
    .ring_out_data       (link0_ring_data),
    .rb_valid            (ch0_rb_valid),
    .rb_first            (ch0_rb_first),
    .rb_listen           (ch0_rb_listen),
    .rb_i                (ch0_rb_i),
    .rb_q                (ch0_rb_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (ch0_scan_in),
    .scan_out            (ch0_scan_out)
  );

  // channel 1
  cranesbill_mis u_ch1 (
    .clk                 (clk),
    .rst_n               (ch1_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ch1_ring_rst_n),
    .smp_valid           (ch1_smp_valid),
    .smp_i               (ch1_smp_i),
    .smp_q               (ch1_smp_q),
    .fm_in_period_start  (link0_period_start),
    .fm_in_listen        (link0_listen),
    .fm_out_period_start (link1_period_start),
    .fm_out_listen       (link1_listen),
    .ring_in_valid       (link0_ring_valid),
    .ring_in_first       (link0_ring_first),
    .ring_in_data        (link0_ring_data),
    .ring_out_valid      (link1_ring_valid),
    .ring_out_first      (link1_ring_first),
    .ring_out_data       (link1_ring_data),
    .rb_valid            (ch1_rb_valid),
    .rb_first            (ch1_rb_first),
    .rb_listen           (ch1_rb_listen),
    .rb_i                (ch1_rb_i),
    .rb_q                (ch1_rb_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (ch1_scan_in),
    .scan_out            (ch1_scan_out)
  );

  // channel 2
  cranesbill_mis u_ch2 (
    .clk                 (clk),
    .rst_n               (ch2_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ch2_ring_rst_n),
    .smp_valid           (ch2_smp_valid),
    .smp_i               (ch2_smp_i),
    .smp_q               (ch2_smp_q),
    .fm_in_period_start  (link1_period_start),
    .fm_in_listen        (link1_listen),
    .fm_out_period_start (link2_period_start),
    .fm_out_listen       (link2_listen),
    .ring_in_valid       (link1_ring_valid),
    .ring_in_first       (link1_ring_first),
    .ring_in_data        (link1_ring_data),
    .ring_out_valid      (link2_ring_valid),
    .ring_out_first      (link2_ring_first),
    .ring_out_data       (link2_ring_data),
    .rb_valid            (ch2_rb_valid),
    .rb_first            (ch2_rb_first),
    .rb_listen           (ch2_rb_listen),
    .rb_i                (ch2_rb_i),
    .rb_q                (ch2_rb_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (ch2_scan_in),
    .scan_out            (ch2_scan_out)
  );

  // channel 3, south
  cranesbill_mis u_ch3 (
    .clk                 (clk),
    .rst_n               (ch3_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ch3_ring_rst_n),
    .smp_valid           (ch3_smp_valid),
    .smp_i               (ch3_smp_i),
    .smp_q               (ch3_smp_q),
    .fm_in_period_start  (link2_period_start),
    .fm_in_listen        (link2_listen),
    .fm_out_period_start (fm_out_period_start),
    .fm_out_listen       (fm_out_listen),
    .ring_in_valid       (link2_ring_valid),
    .ring_in_first       (link2_ring_first),
    .ring_in_data        (link2_ring_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .ring_out_data       (ring_out_data),
    .rb_valid            (ch3_rb_valid),
    .rb_first            (ch3_rb_first),
    .rb_listen           (ch3_rb_listen),
    .rb_i                (ch3_rb_i),
    .rb_q                (ch3_rb_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (ch3_scan_in),
    .scan_out            (ch3_scan_out)
  );

endmodule
