`timescale 1ns/1ps

module cranesbill_mis_column_tb;

  localparam int INSTANCES = 4;
  localparam int MOST_CYCLES = 262144;
  localparam int MOST_RING_CYCLES = 65536;
  localparam int MOST_BINS = 262144;
  localparam int MOST_EVENTS = 255;
  localparam int MOST_MISMATCHES = 16;
  localparam int WATCHDOG_CYCLES = 100;
  localparam int LATENCY_LOW = 1000;
  localparam int LATENCY_HIGH = 1100;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 3.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 1.0;

  // SoC side of the column
  logic clk;
  logic [INSTANCES-1:0] rst_n;
  logic ring_clk;
  logic [INSTANCES-1:0] ring_rst_n;
  logic soc_period_start;
  logic soc_listen;
  logic soc_ring_valid;
  logic soc_ring_first;
  logic [15:0] soc_ring_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;

  // samples at each instance's west pins, i cycles behind the SoC's channel stream
  logic smp_valid [INSTANCES];
  logic [11:0] smp_i [INSTANCES];
  logic [11:0] smp_q [INSTANCES];

  // instance outputs
  wire fm_out_period_start [INSTANCES];
  wire fm_out_listen [INSTANCES];
  wire ring_out_valid [INSTANCES];
  wire ring_out_first [INSTANCES];
  wire [15:0] ring_out_data [INSTANCES];
  wire rb_valid [INSTANCES];
  wire rb_first [INSTANCES];
  wire rb_listen [INSTANCES];
  wire [19:0] rb_i [INSTANCES];
  wire [19:0] rb_q [INSTANCES];
  wire [8:0] scan_out [INSTANCES];

  // north pins of instance 0 from the SoC, of instance i from the south pins of instance i - 1
  for (genvar index = 0; index < INSTANCES; index++) begin : g_column
    wire fm_in_period_start;
    wire fm_in_listen;
    wire ring_in_valid;
    wire ring_in_first;
    wire [15:0] ring_in_data;

    if (index == 0) begin : g_top
      assign fm_in_period_start = soc_period_start;
      assign fm_in_listen = soc_listen;
      assign ring_in_valid = soc_ring_valid;
      assign ring_in_first = soc_ring_first;
      assign ring_in_data = soc_ring_data;
    end
    else begin : g_below
      assign fm_in_period_start = fm_out_period_start[index - 1];
      assign fm_in_listen = fm_out_listen[index - 1];
      assign ring_in_valid = ring_out_valid[index - 1];
      assign ring_in_first = ring_out_first[index - 1];
      assign ring_in_data = ring_out_data[index - 1];
    end

    cranesbill_mis u_mis (
      .clk(clk),
      .rst_n(rst_n[index]),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n[index]),
      .smp_valid(smp_valid[index]),
      .smp_i(smp_i[index]),
      .smp_q(smp_q[index]),
      .fm_in_period_start(fm_in_period_start),
      .fm_in_listen(fm_in_listen),
      .fm_out_period_start(fm_out_period_start[index]),
      .fm_out_listen(fm_out_listen[index]),
      .ring_in_valid(ring_in_valid),
      .ring_in_first(ring_in_first),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid[index]),
      .ring_out_first(ring_out_first[index]),
      .ring_out_data(ring_out_data[index]),
      .rb_valid(rb_valid[index]),
      .rb_first(rb_first[index]),
      .rb_listen(rb_listen[index]),
      .rb_i(rb_i[index]),
      .rb_q(rb_q[index]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out[index])
    );
  end

  // case files, each array one entry longer than the most a case may hold
  logic [31:0] meta [0:8];
  logic [107:0] stimulus [0:MOST_CYCLES];
  logic [23:0] ring_stimulus [0:MOST_RING_CYCLES];
  logic [87:0] expected_bins [0:MOST_BINS];
  logic [159:0] ring_expected [0:MOST_RING_CYCLES];

  string folder;
  real period_ns;
  int cycles;
  int ring_cycles;
  int bin_lines [INSTANCES];
  int first_line [INSTANCES];
  int total_lines;
  int latency_expected;
  int events;
  int release_cycle [INSTANCES];
  int case_errors;

  // run state
  bit stopped;
  bit ring_done;
  int mismatches;
  int next_line [INSTANCES];
  int bins_seen [INSTANCES];
  int latency_seen [INSTANCES];
  bit outcome_open [INSTANCES][MOST_EVENTS + 1][2];
  bit outcome_seen [INSTANCES][MOST_EVENTS + 1];
  int reports;

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic stop(input string verdict);
    if (stopped)
      return;
    stopped = 1'b1;
    for (int node = 0; node < INSTANCES; node++)
      $display("instance %0d: %0d of %0d bin lines reached, %0d bins seen, latency %0d",
               node, next_line[node] - first_line[node], bin_lines[node],
               bins_seen[node], latency_seen[node]);
    $display("column: %0d cycles, %0d ring cycles, %0d mismatches", cycles, ring_cycles, mismatches);
    $display("%s", verdict);
    $finish;
  endtask

  task automatic mismatch(input string text);
    if (stopped)
      return;
    mismatches++;
    $display("mismatch: %s", text);
    if (mismatches >= MOST_MISMATCHES)
      stop("BENCH FAIL");
  endtask

  task automatic case_error(input string text);
    case_errors++;
    $display("case error: %s", text);
  endtask

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // loading
  task automatic load_case();
    string names [5];
    names = '{"meta.hex", "stim.hex", "ring.hex", "rb.hex", "ringout.hex"};
    case_errors = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (period_ns < 2.0 * (DRIVE_NS + SAMPLE_NS))
      case_error($sformatf("period_ns %f leaves no room to drive and sample", period_ns));
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/column";
    foreach (names[index])
      if (!readable({folder, "/", names[index]}))
        case_error({"cannot read ", folder, "/", names[index]});
    if (case_errors != 0)
      return;

    // unused entries keep all ones, which no line of a file can give
    foreach (meta[index])
      meta[index] = '1;
    foreach (stimulus[index])
      stimulus[index] = '1;
    foreach (ring_stimulus[index])
      ring_stimulus[index] = '1;
    foreach (expected_bins[index])
      expected_bins[index] = '1;
    foreach (ring_expected[index])
      ring_expected[index] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/ring.hex"}, ring_stimulus);
    $readmemh({folder, "/rb.hex"}, expected_bins);
    $readmemh({folder, "/ringout.hex"}, ring_expected);

    if (meta[7] == '1 || meta[8] != '1) begin
      case_error("meta.hex does not hold eight lines");
      return;
    end
    cycles = int'(meta[0]);
    ring_cycles = int'(meta[1]);
    total_lines = 0;
    for (int node = 0; node < INSTANCES; node++) begin
      bin_lines[node] = int'(meta[2 + node]);
      first_line[node] = total_lines;
      total_lines += bin_lines[node];
    end
    latency_expected = int'(meta[6]);
    events = int'(meta[7]);
    if (cycles < 1 || cycles > MOST_CYCLES)
      case_error($sformatf("N = %0d is outside 1 to %0d", cycles, MOST_CYCLES));
    if (ring_cycles < 1 || ring_cycles > MOST_RING_CYCLES)
      case_error($sformatf("M = %0d is outside 1 to %0d", ring_cycles, MOST_RING_CYCLES));
    if (total_lines < 0 || total_lines > MOST_BINS)
      case_error($sformatf("%0d bin lines is outside 0 to %0d", total_lines, MOST_BINS));
    if (latency_expected < LATENCY_LOW || latency_expected > LATENCY_HIGH)
      case_error($sformatf("expected latency %0d is outside %0d to %0d", latency_expected, LATENCY_LOW, LATENCY_HIGH));
    if (events < 0 || events > MOST_EVENTS)
      case_error($sformatf("%0d APPLY events is outside 0 to %0d", events, MOST_EVENTS));
    if (case_errors != 0)
      return;

    // line counts and spare bits
    if (stimulus[cycles - 1] == '1 || stimulus[cycles] != '1)
      case_error($sformatf("stim.hex does not hold N = %0d lines", cycles));
    if (ring_stimulus[ring_cycles - 1] == '1 || ring_stimulus[ring_cycles] != '1)
      case_error($sformatf("ring.hex does not hold M = %0d lines", ring_cycles));
    if (ring_expected[ring_cycles - 1] == '1 || ring_expected[ring_cycles] != '1)
      case_error($sformatf("ringout.hex does not hold M = %0d lines", ring_cycles));
    if ((total_lines > 0 && expected_bins[total_lines - 1] == '1) || expected_bins[total_lines] != '1)
      case_error($sformatf("rb.hex does not hold %0d lines", total_lines));
    if (case_errors != 0)
      return;
    for (int cycle = 0; cycle < cycles; cycle++)
      if (stimulus[cycle][107:106] != 0)
        case_error($sformatf("stim.hex line %0d is wider than 106 bits", cycle));
    for (int ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      if (ring_stimulus[ring_cycle][19] || ring_stimulus[ring_cycle][16])
        case_error($sformatf("ring.hex line %0d sets a spare bit", ring_cycle));
      for (int node = 0; node < INSTANCES; node++)
        if (ring_expected[ring_cycle][40 * node + 32 +: 4] != 0)
          case_error($sformatf("ringout.hex line %0d sets a spare bit of instance %0d", ring_cycle, node));
    end

    // bin lines by instance, then cycle; a bin that a free APPLY leaves open has one line per outcome
    for (int node = 0; node < INSTANCES; node++) begin
      release_cycle[node] = -1;
      for (int cycle = 0; cycle < cycles && release_cycle[node] < 0; cycle++)
        if (stimulus[cycle][102 + node])
          release_cycle[node] = cycle;
      if (release_cycle[node] < 0)
        case_error($sformatf("rst_n of instance %0d is never released, so its range bins are not checked", node));
      for (int index = first_line[node]; index < first_line[node] + bin_lines[node]; index++) begin
        logic [87:0] line;
        logic [87:0] previous;
        line = expected_bins[index];
        if (int'(line[87:84]) != node)
          case_error($sformatf("rb.hex line %0d is for instance %0d among those of instance %0d", index, line[87:84], node));
        if (line[75:72] != 0 || line[47:43] != 0)
          case_error($sformatf("rb.hex line %0d sets a spare bit", index));
        if (int'(line[83:76]) > events || (line[83:76] == 0 && line[42]))
          case_error($sformatf("rb.hex line %0d names an outcome of no APPLY event", index));
        if (release_cycle[node] < 0 || int'(line[71:48]) < release_cycle[node] + 2 || int'(line[71:48]) >= cycles)
          case_error($sformatf("rb.hex line %0d is for cycle %0d, outside the checked cycles", index, line[71:48]));
        if (line[83:76] != 0 && !line[42] && (expected_bins[index + 1][42] != 1'b1
            || expected_bins[index + 1][83:48] != line[83:48]))
          case_error($sformatf("rb.hex line %0d has no line for the other outcome after it", index));
        if (index == first_line[node])
          continue;
        previous = expected_bins[index - 1];
        if (line[42] ? (line[83:48] != previous[83:48] || previous[42]) : line[71:48] <= previous[71:48])
          case_error($sformatf("rb.hex line %0d does not follow the line before", index));
      end
    end
  endtask

  // pins
  task automatic drive_compute(input int cycle);
    logic [107:0] line;
    line = stimulus[cycle];
    rst_n = line[105:102];
    soc_period_start = line[101];
    soc_listen = line[100];
    for (int node = 0; node < INSTANCES; node++) begin
      if (cycle >= node) begin
        line = stimulus[cycle - node];
        smp_valid[node] = line[25 * node + 24];
        smp_q[node] = line[25 * node + 12 +: 12];
        smp_i[node] = line[25 * node +: 12];
      end
      else begin
        smp_valid[node] = 1'b0;
        smp_q[node] = '0;
        smp_i[node] = '0;
      end
    end
  endtask

  task automatic drive_ring(input int ring_cycle);
    ring_rst_n = ring_stimulus[ring_cycle][23:20];
    soc_ring_valid = ring_stimulus[ring_cycle][18];
    soc_ring_first = ring_stimulus[ring_cycle][17];
    soc_ring_data = ring_stimulus[ring_cycle][15:0];
  endtask

  // latency from the period start at the instance's own north pins, i cycles after the SoC's
  task automatic measure_latency(input int node, input int cycle);
    int found;
    int latency;
    found = -1;
    for (int start = cycle - node - LATENCY_HIGH; start <= cycle - node - LATENCY_LOW; start++)
      if (start >= 0 && stimulus[start][101])
        if (found < 0 || cycle - node - start == latency_expected)
          found = start;
    if (found < 0) begin
      mismatch($sformatf("instance %0d cycle %0d rb_first has no period start %0d to %0d cycles before",
                         node, cycle, LATENCY_LOW, LATENCY_HIGH));
      return;
    end
    latency = cycle - node - found;
    if (latency_seen[node] < 0)
      latency_seen[node] = latency;
    else if (latency != latency_seen[node])
      mismatch($sformatf("instance %0d cycle %0d latency %0d differs from %0d seen earlier",
                         node, cycle, latency, latency_seen[node]));
    if (latency != latency_expected)
      mismatch($sformatf("instance %0d cycle %0d latency expected %0d seen %0d", node, cycle, latency_expected, latency));
  endtask

  function automatic bit bin_matches(input int node, input logic [87:0] line, input bit listed);
    return rb_valid[node] === listed && rb_first[node] === (listed & line[40])
        && rb_listen[node] === (listed & line[41]) && rb_i[node] === (listed ? line[19:0] : 20'd0)
        && rb_q[node] === (listed ? line[39:20] : 20'd0);
  endfunction

  function automatic string bin_text(input logic valid, input logic first, input logic listen,
                                     input logic [19:0] value_i, input logic [19:0] value_q);
    return $sformatf("valid %0d first %0d listen %0d i 0x%05h q 0x%05h", valid, first, listen, value_i, value_q);
  endfunction

  task automatic check_bins(input int node, input int cycle);
    logic [87:0] line;
    logic [87:0] other;
    int event_index;
    bit listed;
    bit first_matches;
    bit second_matches;
    string seen;
    seen = bin_text(rb_valid[node], rb_first[node], rb_listen[node], rb_i[node], rb_q[node]);
    line = '0;
    listed = 1'b0;
    if (next_line[node] < first_line[node] + bin_lines[node]) begin
      line = expected_bins[next_line[node]];
      listed = int'(line[71:48]) == cycle;
    end

    // a bin with one line per outcome of a free APPLY
    if (listed && line[83:76] != 0) begin
      other = expected_bins[next_line[node] + 1];
      event_index = int'(line[83:76]);
      next_line[node] += 2;
      first_matches = bin_matches(node, line, 1'b1);
      second_matches = bin_matches(node, other, 1'b1);
      outcome_seen[node][event_index] = 1'b1;
      if (!first_matches)
        outcome_open[node][event_index][0] = 1'b0;
      if (!second_matches)
        outcome_open[node][event_index][1] = 1'b0;
      if (!first_matches && !second_matches)
        mismatch($sformatf("instance %0d cycle %0d bin fits neither outcome of APPLY %0d: expected %s or %s, seen %s",
                           node, cycle, event_index,
                           bin_text(1'b1, line[40], line[41], line[19:0], line[39:20]),
                           bin_text(1'b1, other[40], other[41], other[19:0], other[39:20]), seen));
      else if (!outcome_open[node][event_index][0] && !outcome_open[node][event_index][1])
        mismatch($sformatf("instance %0d cycle %0d bin takes the other outcome of APPLY %0d than earlier bins",
                           node, cycle, event_index));
    end
    else begin
      if (listed)
        next_line[node]++;
      if (!bin_matches(node, line, listed))
        mismatch($sformatf("instance %0d cycle %0d expected %s seen %s", node, cycle,
                           listed ? bin_text(1'b1, line[40], line[41], line[19:0], line[39:20])
                                  : bin_text(1'b0, 1'b0, 1'b0, 20'd0, 20'd0), seen));
    end
    if (rb_valid[node])
      bins_seen[node]++;
    if (rb_first[node])
      measure_latency(node, cycle);
  endtask

  task automatic check_compute(input int cycle);
    for (int node = 0; node < INSTANCES; node++) begin
      // markers leave instance i i + 1 cycles after the SoC drove them
      if (cycle >= node + 1) begin
        if (fm_out_period_start[node] !== stimulus[cycle - node - 1][101])
          mismatch($sformatf("instance %0d cycle %0d fm_out_period_start expected %0d seen %0d", node, cycle,
                             stimulus[cycle - node - 1][101], fm_out_period_start[node]));
        if (fm_out_listen[node] !== stimulus[cycle - node - 1][100])
          mismatch($sformatf("instance %0d cycle %0d fm_out_listen expected %0d seen %0d", node, cycle,
                             stimulus[cycle - node - 1][100], fm_out_listen[node]));
      end
      if (cycle >= release_cycle[node] + 2)
        check_bins(node, cycle);
    end
  endtask

  task automatic check_ring(input int ring_cycle);
    logic [39:0] expected;
    logic [15:0] mask;
    for (int node = 0; node < INSTANCES; node++) begin
      expected = ring_expected[ring_cycle][40 * node +: 40];
      mask = expected[31:16];
      if (!expected[39])
        continue;
      if (ring_out_valid[node] !== expected[37])
        mismatch($sformatf("instance %0d ring cycle %0d ring_out_valid expected %0d seen %0d",
                           node, ring_cycle, expected[37], ring_out_valid[node]));
      if (ring_out_first[node] !== expected[36])
        mismatch($sformatf("instance %0d ring cycle %0d ring_out_first expected %0d seen %0d",
                           node, ring_cycle, expected[36], ring_out_first[node]));
      if ((ring_out_data[node] & mask) !== (expected[15:0] & mask))
        mismatch($sformatf("instance %0d ring cycle %0d ring_out_data expected 0x%04h seen 0x%04h under mask 0x%04h",
                           node, ring_cycle, expected[15:0], ring_out_data[node], mask));

      // words that return to the SoC from the end of the column, for the log
      if (expected[38]) begin
        reports++;
        if (ring_out_first[node])
          $display("returned: ring cycle %0d header 0x%04h, hop count %0d", ring_cycle, ring_out_data[node],
                   $signed(ring_out_data[node][13:8]));
        else
          $display("returned: ring cycle %0d data 0x%04h", ring_cycle, ring_out_data[node]);
      end
    end
  endtask

  // clocks
  task automatic run_clock();
    for (longint edge_number = 1; ; edge_number++) begin
      wait_until(edge_number * period_ns);
      clk = 1'b1;
      wait_until((edge_number + 0.5) * period_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    for (longint edge_number = 1; ; edge_number++) begin
      wait_until(edge_number * RING_PERIOD_NS + RING_OFFSET_NS);
      ring_clk = 1'b1;
      wait_until((edge_number + 0.5) * RING_PERIOD_NS + RING_OFFSET_NS);
      ring_clk = 1'b0;
    end
  endtask

  // inputs are driven just after an edge and outputs sampled just before the next
  task automatic run_compute();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_until(cycle * period_ns + DRIVE_NS);
      drive_compute(cycle);
      wait_until((cycle + 1) * period_ns - SAMPLE_NS);
      check_compute(cycle);
    end
  endtask

  task automatic run_ring();
    for (int ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      wait_until(ring_cycle == 0 ? DRIVE_NS : ring_cycle * RING_PERIOD_NS + RING_OFFSET_NS + DRIVE_NS);
      drive_ring(ring_cycle);
      wait_until((ring_cycle + 1) * RING_PERIOD_NS + RING_OFFSET_NS - SAMPLE_NS);
      check_ring(ring_cycle);
    end
    ring_done = 1'b1;
  endtask

  task automatic run_watchdog();
    wait_until((cycles + WATCHDOG_CYCLES) * period_ns);
    $display("watchdog: time-out, the run went past N + %0d = %0d cycles", WATCHDOG_CYCLES, cycles + WATCHDOG_CYCLES);
    stop("BENCH FAIL");
  endtask

  // outcomes of the free APPLYs and the verdict
  task automatic finish_run();
    for (int node = 0; node < INSTANCES; node++) begin
      if (next_line[node] != first_line[node] + bin_lines[node])
        mismatch($sformatf("instance %0d: %0d bin lines were not reached", node,
                           first_line[node] + bin_lines[node] - next_line[node]));
      if (latency_seen[node] < 0)
        mismatch($sformatf("instance %0d: no rb_first was seen, so the latency was not measured", node));
      for (int event_index = 1; event_index <= events; event_index++) begin
        if (!outcome_seen[node][event_index])
          continue;
        if (outcome_open[node][event_index][0])
          $display("instance %0d took APPLY %0d at the first frame start it could", node, event_index);
        else if (outcome_open[node][event_index][1])
          $display("instance %0d took APPLY %0d one frame later", node, event_index);
        else
          mismatch($sformatf("instance %0d: the bins of APPLY %0d fit neither outcome alone", node, event_index));
      end
    end
    if (reports == 0)
      mismatch("no returned ring word was marked for the log");
    stop(mismatches == 0 ? "BENCH PASS" : "BENCH FAIL");
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = '0;
    ring_rst_n = '0;
    soc_period_start = 1'b0;
    soc_listen = 1'b0;
    soc_ring_valid = 1'b0;
    soc_ring_first = 1'b0;
    soc_ring_data = '0;
    stopped = 1'b0;
    ring_done = 1'b0;
    mismatches = 0;
    reports = 0;
    cycles = 0;
    ring_cycles = 0;
    events = 0;
    for (int node = 0; node < INSTANCES; node++) begin
      smp_valid[node] = 1'b0;
      smp_i[node] = '0;
      smp_q[node] = '0;
      bin_lines[node] = 0;
      first_line[node] = 0;
      next_line[node] = 0;
      bins_seen[node] = 0;
      latency_seen[node] = -1;
      for (int event_index = 0; event_index <= MOST_EVENTS; event_index++) begin
        outcome_open[node][event_index] = '{1'b1, 1'b1};
        outcome_seen[node][event_index] = 1'b0;
      end
    end

    load_case();
    if (case_errors != 0) begin
      stop("BENCH FAIL");
    end
    else begin
      for (int node = 0; node < INSTANCES; node++)
        next_line[node] = first_line[node];

      // cycle 0 has no edge before it, so its inputs can stand from time 0
      drive_compute(0);
      drive_ring(0);

      fork
        run_clock();
        run_ring_clock();
        run_watchdog();
        run_ring();
      join_none
      run_compute();
      wait (ring_done);
      finish_run();
    end
  end

endmodule

// The kit's Verilog model of this clock gate takes its inputs through nets that only its
// specify block drives, which Verilator ignores. The function is the same: a latch that is
// open while CLK is low and holds GATE or SCE, ANDed with CLK.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
