`timescale 1ns/1ps

module cranesbill_mis_tb;

  localparam int MOST_CYCLES = 262144;
  localparam int MOST_RING_CYCLES = 65536;
  localparam int MOST_BINS = 65536;
  localparam int MOST_MISMATCHES = 8;
  localparam int LATENCY_LOW = 1000;
  localparam int LATENCY_HIGH = 1100;

`include "bench_common.svh"

  // design
  logic rst_n;
  logic ring_rst_n;
  logic smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic fm_in_period_start;
  logic fm_in_listen;
  wire fm_out_period_start;
  wire fm_out_listen;
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;
  wire rb_valid;
  wire rb_first;
  wire rb_listen;
  wire [19:0] rb_i;
  wire [19:0] rb_q;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  cranesbill_mis dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .fm_in_period_start(fm_in_period_start),
    .fm_in_listen(fm_in_listen),
    .fm_out_period_start(fm_out_period_start),
    .fm_out_listen(fm_out_listen),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .rb_valid(rb_valid),
    .rb_first(rb_first),
    .rb_listen(rb_listen),
    .rb_i(rb_i),
    .rb_q(rb_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files, each array one entry longer than the most a case may hold
  logic [31:0] meta [0:5];
  logic [31:0] stimulus [0:MOST_CYCLES];
  logic [23:0] ring_stimulus [0:MOST_RING_CYCLES];
  logic [79:0] expected_bins [0:MOST_BINS];
  logic [47:0] ring_expected [0:MOST_RING_CYCLES];

  int bin_count;
  int latency_expected;
  bit print_figures;
  bit workload;
  int release_cycle;

  // run state
  int next_bin;
  int bins_seen;
  int latency_seen;
  int search_cycles;
  bit search_seen;
  int period_bins;
  bit period_open;
  int periods_counted;
  int period_bins_low;
  int period_bins_high;

  task automatic summarize();
    $display("case %s: %0d cycles, %0d ring cycles, %0d of %0d bins seen, %0d mismatches",
             case_name, cycles, ring_cycles, bins_seen, bin_count, mismatches);
  endtask

  task automatic compare(input int cycle, input string port, input logic [19:0] expected, input logic [19:0] seen);
    if (seen !== expected)
      mismatch($sformatf("cycle %0d %s expected 0x%0h seen 0x%0h", cycle, port, expected, seen));
  endtask

  // loading
  task automatic load_case();
    open_case("tests/cases/");
    if (case_errors != 0)
      return;
    `read_case_file(meta, "meta.hex")
    `read_case_file(stimulus, "stim.hex")
    `read_case_file(ring_stimulus, "ring.hex")
    `read_case_file(expected_bins, "rb.hex")
    `read_case_file(ring_expected, "ringout.hex")

    if (meta[4] == '1 || meta[5] != '1) begin
      case_error("meta.hex does not hold five lines");
      return;
    end
    cycles = int'(meta[0]);
    ring_cycles = int'(meta[1]);
    bin_count = int'(meta[2]);
    latency_expected = int'(meta[3]);
    print_figures = meta[4][0];
    workload = meta[4][1];
    if (cycles < 1 || cycles > MOST_CYCLES)
      case_error($sformatf("N = %0d is outside 1 to %0d", cycles, MOST_CYCLES));
    if (ring_cycles < 1 || ring_cycles > MOST_RING_CYCLES)
      case_error($sformatf("M = %0d is outside 1 to %0d", ring_cycles, MOST_RING_CYCLES));
    if (bin_count < 0 || bin_count > MOST_BINS)
      case_error($sformatf("B = %0d is outside 0 to %0d", bin_count, MOST_BINS));
    if (latency_expected < LATENCY_LOW || latency_expected > LATENCY_HIGH)
      case_error($sformatf("expected latency %0d is outside %0d to %0d", latency_expected, LATENCY_LOW, LATENCY_HIGH));
    if (case_errors != 0)
      return;

    // line counts and spare bits
    `check_case_lines(stimulus, cycles, "stim.hex")
    `check_case_lines(ring_stimulus, ring_cycles, "ring.hex")
    `check_case_lines(ring_expected, ring_cycles, "ringout.hex")
    `check_case_lines(expected_bins, bin_count, "rb.hex")
    if (case_errors != 0)
      return;
    for (int cycle = 0; cycle < cycles; cycle++)
      if (stimulus[cycle][31:28] != 0)
        case_error($sformatf("stim.hex line %0d is wider than 28 bits", cycle));
    for (int ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      if (ring_stimulus[ring_cycle][23:20] != 0 || ring_stimulus[ring_cycle][16])
        case_error($sformatf("ring.hex line %0d sets a spare bit", ring_cycle));
      if (ring_expected[ring_cycle][47:40] != 0 || ring_expected[ring_cycle][35:32] != 0)
        case_error($sformatf("ringout.hex line %0d sets a spare bit", ring_cycle));
      if (ring_expected[ring_cycle][38] && (!ring_expected[ring_cycle][39] || ring_expected[ring_cycle][31:16] != 16'hffff))
        case_error($sformatf("ringout.hex line %0d is a figure without a full check", ring_cycle));
    end

    // expected bins lie after the first release, in rising cycle order
    release_cycle = -1;
    for (int cycle = 0; cycle < cycles && release_cycle < 0; cycle++)
      if (stimulus[cycle][27])
        release_cycle = cycle;
    for (int index = 0; index < bin_count; index++) begin
      if (expected_bins[index][79:72] != 0 || expected_bins[index][47:42] != 0)
        case_error($sformatf("rb.hex line %0d sets a spare bit", index));
      if (release_cycle < 0 || int'(expected_bins[index][71:48]) < release_cycle + 2 || int'(expected_bins[index][71:48]) >= cycles)
        case_error($sformatf("rb.hex line %0d is for cycle %0d, outside the checked cycles", index, expected_bins[index][71:48]));
      if (index > 0 && expected_bins[index][71:48] <= expected_bins[index - 1][71:48])
        case_error($sformatf("rb.hex line %0d is not later than the line before", index));
    end
    if (release_cycle < 0)
      $display("note: rst_n is never released in case %s, so the range bins are not checked", case_name);
  endtask

  // pins
  task automatic drive_compute(input int cycle);
    rst_n = stimulus[cycle][27];
    smp_valid = stimulus[cycle][26];
    fm_in_period_start = stimulus[cycle][25];
    fm_in_listen = stimulus[cycle][24];
    smp_q = stimulus[cycle][23:12];
    smp_i = stimulus[cycle][11:0];
  endtask

  task automatic drive_ring(input int ring_cycle);
    ring_rst_n = ring_stimulus[ring_cycle][19];
    ring_in_valid = ring_stimulus[ring_cycle][18];
    ring_in_first = ring_stimulus[ring_cycle][17];
    ring_in_data = ring_stimulus[ring_cycle][15:0];
  endtask

  // latency from the period start at the north pins
  task automatic measure_latency(input int cycle);
    int found;
    int latency;
    found = -1;
    for (int start = cycle - LATENCY_HIGH; start <= cycle - LATENCY_LOW; start++)
      if (start >= 0 && stimulus[start][25])
        if (found < 0 || cycle - start == latency_expected)
          found = start;
    if (found < 0) begin
      mismatch($sformatf("cycle %0d rb_first has no fm_in_period_start %0d to %0d cycles before", cycle, LATENCY_LOW, LATENCY_HIGH));
      return;
    end
    latency = cycle - found;
    if (latency_seen < 0)
      latency_seen = latency;
    else if (latency != latency_seen)
      mismatch($sformatf("cycle %0d latency %0d differs from %0d seen earlier in the run", cycle, latency, latency_seen));
    if (latency != latency_expected)
      mismatch($sformatf("cycle %0d latency expected %0d seen %0d", cycle, latency_expected, latency));
  endtask

  task automatic count_bins();
    if (rb_first) begin
      if (period_open) begin
        periods_counted++;
        if (periods_counted == 1 || period_bins < period_bins_low)
          period_bins_low = period_bins;
        if (periods_counted == 1 || period_bins > period_bins_high)
          period_bins_high = period_bins;
      end
      period_open = 1'b1;
      period_bins = 0;
    end
    if (rb_valid) begin
      period_bins++;
      bins_seen++;
    end
  endtask

  task automatic check_compute(input int cycle);
    logic [79:0] expected;
    logic expected_valid;
    if (cycle >= 1) begin
      compare(cycle, "fm_out_period_start", 20'(stimulus[cycle - 1][25]), 20'(fm_out_period_start));
      compare(cycle, "fm_out_listen", 20'(stimulus[cycle - 1][24]), 20'(fm_out_listen));
    end
    if (release_cycle < 0 || cycle < release_cycle + 2)
      return;
    expected = '0;
    expected_valid = 1'b0;
    if (next_bin < bin_count && int'(expected_bins[next_bin][71:48]) == cycle) begin
      expected = expected_bins[next_bin];
      expected_valid = 1'b1;
      next_bin++;
    end
    compare(cycle, "rb_valid", 20'(expected_valid), 20'(rb_valid));
    compare(cycle, "rb_first", 20'(expected[40]), 20'(rb_first));
    compare(cycle, "rb_listen", 20'(expected[41]), 20'(rb_listen));
    compare(cycle, "rb_i", expected[19:0], rb_i);
    compare(cycle, "rb_q", expected[39:20], rb_q);
    if (rb_first)
      measure_latency(cycle);
    count_bins();
  endtask

  task automatic check_ring(input int ring_cycle);
    logic [39:0] expected;
    logic [15:0] mask;
    expected = ring_expected[ring_cycle][39:0];
    mask = expected[31:16];
    if (!expected[39])
      return;
    if (ring_out_valid !== expected[37])
      mismatch($sformatf("ring cycle %0d ring_out_valid expected %0d seen %0d", ring_cycle, expected[37], ring_out_valid));
    if (ring_out_first !== expected[36])
      mismatch($sformatf("ring cycle %0d ring_out_first expected %0d seen %0d", ring_cycle, expected[36], ring_out_first));
    if ((ring_out_data & mask) !== (expected[15:0] & mask))
      mismatch($sformatf("ring cycle %0d ring_out_data expected 0x%04h seen 0x%04h under mask 0x%04h",
                         ring_cycle, expected[15:0], ring_out_data, mask));
    if (expected[38] && !search_seen) begin
      search_cycles = int'(ring_out_data);
      search_seen = 1'b1;
    end
  endtask

  // figures and verdict
  task automatic finish_run();
    if (print_figures) begin
      if (latency_seen < 0)
        mismatch("no rb_first was seen, so the latency figure cannot be given");
      else
        $display("FIGURE latency_cycles %0d", latency_seen);
      if (!search_seen)
        mismatch("no ring word carried SEARCH_CYCLES, so the search figure cannot be given");
      else
        $display("FIGURE search_cycles %0d", search_cycles);
    end
    if (workload) begin
      if (periods_counted == 0)
        mismatch("no complete period of range bins was seen, so the throughput cannot be given");
      else
        $display("throughput: %0d to %0d bins per period over %0d periods of range bins, %0d bins in all",
                 period_bins_low, period_bins_high, periods_counted, bins_seen);
    end
    stop(mismatches == 0 ? "BENCH PASS" : "BENCH FAIL");
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    fm_in_period_start = 1'b0;
    fm_in_listen = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    stopped = 1'b0;
    ring_done = 1'b0;
    mismatches = 0;
    next_bin = 0;
    bins_seen = 0;
    latency_seen = -1;
    search_cycles = 0;
    search_seen = 1'b0;
    period_bins = 0;
    period_open = 1'b0;
    periods_counted = 0;
    period_bins_low = 0;
    period_bins_high = 0;
    cycles = 0;
    ring_cycles = 0;
    bin_count = 0;

    load_case();
    if (case_errors != 0)
      stop("BENCH FAIL");
    else
      run_case();
  end

endmodule
