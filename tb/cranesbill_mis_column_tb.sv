`timescale 1ns/1ps

module cranesbill_mis_column_tb;

  localparam int CHANNELS = 4;
  localparam int MOST_CYCLES = 131072;
  localparam int MOST_RING_CYCLES = 32768;
  localparam int MOST_BINS = 65536;
  localparam int MOST_EVENTS = 255;
  localparam int MOST_MISMATCHES = 16;
  localparam int LATENCY_LOW = 1000;
  localparam int LATENCY_HIGH = 1100;

`include "bench_common.svh"

  // design
  logic [CHANNELS-1:0] rst_n;
  logic [CHANNELS-1:0] ring_rst_n;
  logic smp_valid [CHANNELS];
  logic [11:0] smp_i [CHANNELS];
  logic [11:0] smp_q [CHANNELS];
  wire rb_valid [CHANNELS];
  wire rb_first [CHANNELS];
  wire rb_listen [CHANNELS];
  wire [19:0] rb_i [CHANNELS];
  wire [19:0] rb_q [CHANNELS];
  logic [8:0] scan_in [CHANNELS];
  wire [8:0] scan_out [CHANNELS];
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
  logic scan_en;
  logic test_mode;

  cranesbill_mis_column dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .ch0_rst_n(rst_n[0]),
    .ch0_ring_rst_n(ring_rst_n[0]),
    .ch0_smp_valid(smp_valid[0]),
    .ch0_smp_i(smp_i[0]),
    .ch0_smp_q(smp_q[0]),
    .ch0_rb_valid(rb_valid[0]),
    .ch0_rb_first(rb_first[0]),
    .ch0_rb_listen(rb_listen[0]),
    .ch0_rb_i(rb_i[0]),
    .ch0_rb_q(rb_q[0]),
    .ch0_scan_in(scan_in[0]),
    .ch0_scan_out(scan_out[0]),
    .ch1_rst_n(rst_n[1]),
    .ch1_ring_rst_n(ring_rst_n[1]),
    .ch1_smp_valid(smp_valid[1]),
    .ch1_smp_i(smp_i[1]),
    .ch1_smp_q(smp_q[1]),
    .ch1_rb_valid(rb_valid[1]),
    .ch1_rb_first(rb_first[1]),
    .ch1_rb_listen(rb_listen[1]),
    .ch1_rb_i(rb_i[1]),
    .ch1_rb_q(rb_q[1]),
    .ch1_scan_in(scan_in[1]),
    .ch1_scan_out(scan_out[1]),
    .ch2_rst_n(rst_n[2]),
    .ch2_ring_rst_n(ring_rst_n[2]),
    .ch2_smp_valid(smp_valid[2]),
    .ch2_smp_i(smp_i[2]),
    .ch2_smp_q(smp_q[2]),
    .ch2_rb_valid(rb_valid[2]),
    .ch2_rb_first(rb_first[2]),
    .ch2_rb_listen(rb_listen[2]),
    .ch2_rb_i(rb_i[2]),
    .ch2_rb_q(rb_q[2]),
    .ch2_scan_in(scan_in[2]),
    .ch2_scan_out(scan_out[2]),
    .ch3_rst_n(rst_n[3]),
    .ch3_ring_rst_n(ring_rst_n[3]),
    .ch3_smp_valid(smp_valid[3]),
    .ch3_smp_i(smp_i[3]),
    .ch3_smp_q(smp_q[3]),
    .ch3_rb_valid(rb_valid[3]),
    .ch3_rb_first(rb_first[3]),
    .ch3_rb_listen(rb_listen[3]),
    .ch3_rb_i(rb_i[3]),
    .ch3_rb_q(rb_q[3]),
    .ch3_scan_in(scan_in[3]),
    .ch3_scan_out(scan_out[3]),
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
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // case files, each array one entry longer than the most a case may hold
  logic [31:0] meta [0:8];
  logic [107:0] stimulus [0:MOST_CYCLES];
  logic [23:0] ring_stimulus [0:MOST_RING_CYCLES];
  logic [87:0] expected_bins [0:MOST_BINS];
  logic [47:0] ring_expected [0:MOST_RING_CYCLES];

  int bin_lines [CHANNELS];
  int bin_count [CHANNELS];
  int first_line [CHANNELS];
  int total_lines;
  int latency_expected;
  bit print_figures;
  int events;
  int release_cycle [CHANNELS];

  // run state
  int next_line [CHANNELS];
  int bins_seen [CHANNELS];
  int latency_seen [CHANNELS];
  bit outcome_open [CHANNELS][MOST_EVENTS + 1][2];
  bit outcome_seen [CHANNELS][MOST_EVENTS + 1];

  task automatic summarize();
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("channel %0d: %0d of %0d bins seen, latency %0d", channel, bins_seen[channel],
               bin_count[channel], latency_seen[channel]);
    $display("case %s: %0d cycles, %0d ring cycles, %0d mismatches", case_name, cycles, ring_cycles, mismatches);
  endtask

  // loading
  task automatic load_case();
    open_case("tests/cases/column/");
    if (case_errors != 0)
      return;
    `read_case_file(meta, "meta.hex")
    `read_case_file(stimulus, "stim.hex")
    `read_case_file(ring_stimulus, "ring.hex")
    `read_case_file(expected_bins, "rb.hex")
    `read_case_file(ring_expected, "ringout.hex")

    if (meta[7] == '1 || meta[8] != '1) begin
      case_error("meta.hex does not hold eight lines");
      return;
    end
    cycles = int'(meta[0]);
    ring_cycles = int'(meta[1]);
    total_lines = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      bin_lines[channel] = int'(meta[2 + channel]);
      first_line[channel] = total_lines;
      total_lines += bin_lines[channel];
    end
    latency_expected = int'(meta[6]);
    print_figures = meta[7][0];
    events = int'(meta[7][15:8]);
    if (meta[7][31:16] != 0 || meta[7][7:1] != 0)
      case_error($sformatf("meta.hex line 8 sets a spare bit: 0x%0h", meta[7]));
    if (cycles < 1 || cycles > MOST_CYCLES)
      case_error($sformatf("N = %0d is outside 1 to %0d", cycles, MOST_CYCLES));
    if (ring_cycles < 1 || ring_cycles > MOST_RING_CYCLES)
      case_error($sformatf("M = %0d is outside 1 to %0d", ring_cycles, MOST_RING_CYCLES));
    if (total_lines < 0 || total_lines > MOST_BINS)
      case_error($sformatf("%0d bin lines is outside 0 to %0d", total_lines, MOST_BINS));
    if (latency_expected < LATENCY_LOW || latency_expected > LATENCY_HIGH)
      case_error($sformatf("expected latency %0d is outside %0d to %0d", latency_expected, LATENCY_LOW, LATENCY_HIGH));
    if (case_errors != 0)
      return;

    // line counts and spare bits
    `check_case_lines(stimulus, cycles, "stim.hex")
    `check_case_lines(ring_stimulus, ring_cycles, "ring.hex")
    `check_case_lines(ring_expected, ring_cycles, "ringout.hex")
    `check_case_lines(expected_bins, total_lines, "rb.hex")
    if (case_errors != 0)
      return;
    for (int cycle = 0; cycle < cycles; cycle++)
      if (stimulus[cycle][107:106] != 0)
        case_error($sformatf("stim.hex line %0d is wider than 106 bits", cycle));
    for (int ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      if (ring_stimulus[ring_cycle][19] || ring_stimulus[ring_cycle][16])
        case_error($sformatf("ring.hex line %0d sets a spare bit", ring_cycle));
      if (ring_expected[ring_cycle][47:40] != 0 || ring_expected[ring_cycle][35:32] != 0)
        case_error($sformatf("ringout.hex line %0d sets a spare bit", ring_cycle));
    end

    // bin lines by channel, then rising cycle, after the channel's first release; a bin that a
    // free APPLY leaves open has a line for each outcome, the early one first
    for (int channel = 0; channel < CHANNELS; channel++) begin
      release_cycle[channel] = -1;
      bin_count[channel] = 0;
      for (int cycle = 0; cycle < cycles && release_cycle[channel] < 0; cycle++)
        if (stimulus[cycle][102 + channel])
          release_cycle[channel] = cycle;
      if (release_cycle[channel] < 0)
        case_error($sformatf("rst_n of channel %0d is never released, so its range bins are not checked", channel));
      for (int index = first_line[channel]; index < first_line[channel] + bin_lines[channel]; index++) begin
        logic [87:0] line;
        line = expected_bins[index];
        if (!line[42])
          bin_count[channel]++;
        if (int'(line[87:84]) != channel)
          case_error($sformatf("rb.hex line %0d is for channel %0d among those of channel %0d", index, line[87:84], channel));
        if (line[75:72] != 0 || line[47:43] != 0)
          case_error($sformatf("rb.hex line %0d sets a spare bit", index));
        if (int'(line[83:76]) > events || (line[83:76] == 0 && line[42]))
          case_error($sformatf("rb.hex line %0d names an outcome of no APPLY event", index));
        if (release_cycle[channel] < 0 || int'(line[71:48]) < release_cycle[channel] + 2 || int'(line[71:48]) >= cycles)
          case_error($sformatf("rb.hex line %0d is for cycle %0d, outside the checked cycles", index, line[71:48]));
        if (line[83:76] != 0 && !line[42] && (index + 1 >= first_line[channel] + bin_lines[channel]
            || !expected_bins[index + 1][42] || expected_bins[index + 1][83:48] != line[83:48]))
          case_error($sformatf("rb.hex line %0d has no line for the other outcome after it", index));
        if (index == first_line[channel])
          continue;
        if (line[42] ? (line[83:48] != expected_bins[index - 1][83:48] || expected_bins[index - 1][42])
                     : line[71:48] <= expected_bins[index - 1][71:48])
          case_error($sformatf("rb.hex line %0d does not follow the line before", index));
      end
    end
  endtask

  // pins; the samples of channel c reach its west pins c cycles after the case gives them
  task automatic drive_compute(input int cycle);
    logic [107:0] line;
    rst_n = stimulus[cycle][105:102];
    fm_in_period_start = stimulus[cycle][101];
    fm_in_listen = stimulus[cycle][100];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      line = cycle >= channel ? stimulus[cycle - channel] : '0;
      smp_valid[channel] = line[25 * channel + 24];
      smp_q[channel] = line[25 * channel + 12 +: 12];
      smp_i[channel] = line[25 * channel +: 12];
    end
  endtask

  task automatic drive_ring(input int ring_cycle);
    ring_rst_n = ring_stimulus[ring_cycle][23:20];
    ring_in_valid = ring_stimulus[ring_cycle][18];
    ring_in_first = ring_stimulus[ring_cycle][17];
    ring_in_data = ring_stimulus[ring_cycle][15:0];
  endtask

  // latency from the period start at the west pins of the channel, c cycles after the column's north pins
  task automatic measure_latency(input int channel, input int cycle);
    int found;
    int latency;
    found = -1;
    for (int start = cycle - channel - LATENCY_HIGH; start <= cycle - channel - LATENCY_LOW; start++)
      if (start >= 0 && stimulus[start][101])
        if (found < 0 || cycle - channel - start == latency_expected)
          found = start;
    if (found < 0) begin
      mismatch($sformatf("channel %0d cycle %0d rb_first has no fm_in_period_start %0d to %0d cycles before",
                         channel, cycle, LATENCY_LOW, LATENCY_HIGH));
      return;
    end
    latency = cycle - channel - found;
    if (latency_seen[channel] < 0)
      latency_seen[channel] = latency;
    else if (latency != latency_seen[channel])
      mismatch($sformatf("channel %0d cycle %0d latency %0d differs from %0d seen earlier in the run",
                         channel, cycle, latency, latency_seen[channel]));
    if (latency != latency_expected)
      mismatch($sformatf("channel %0d cycle %0d latency expected %0d seen %0d", channel, cycle, latency_expected, latency));
  endtask

  task automatic compare(input int channel, input int cycle, input string port, input logic [19:0] expected,
                         input logic [19:0] seen);
    if (seen !== expected)
      mismatch($sformatf("channel %0d cycle %0d %s expected 0x%0h seen 0x%0h", channel, cycle, port, expected, seen));
  endtask

  function automatic bit bin_matches(input int channel, input logic [87:0] line, input bit listed);
    return rb_valid[channel] === listed && rb_first[channel] === (listed & line[40])
        && rb_listen[channel] === (listed & line[41]) && rb_i[channel] === (listed ? line[19:0] : 20'd0)
        && rb_q[channel] === (listed ? line[39:20] : 20'd0);
  endfunction

  function automatic string bin_text(input logic valid, input logic first, input logic listen,
                                     input logic [19:0] value_i, input logic [19:0] value_q);
    return $sformatf("valid %0d first %0d listen %0d i 0x%05h q 0x%05h", valid, first, listen, value_i, value_q);
  endfunction

  task automatic check_bins(input int channel, input int cycle);
    logic [87:0] line;
    logic [87:0] other;
    int event_index;
    bit listed;
    bit early_matches;
    bit late_matches;
    line = '0;
    listed = 1'b0;
    if (next_line[channel] < first_line[channel] + bin_lines[channel]) begin
      line = expected_bins[next_line[channel]];
      listed = int'(line[71:48]) == cycle;
    end

    // a bin of a free APPLY must fit one outcome, the same for every bin of that APPLY
    if (listed && line[83:76] != 0) begin
      other = expected_bins[next_line[channel] + 1];
      event_index = int'(line[83:76]);
      next_line[channel] += 2;
      early_matches = bin_matches(channel, line, 1'b1);
      late_matches = bin_matches(channel, other, 1'b1);
      outcome_seen[channel][event_index] = 1'b1;
      if (!early_matches)
        outcome_open[channel][event_index][0] = 1'b0;
      if (!late_matches)
        outcome_open[channel][event_index][1] = 1'b0;
      if (!early_matches && !late_matches)
        mismatch($sformatf("channel %0d cycle %0d bin fits neither outcome of APPLY %0d: expected %s or %s, seen %s",
                           channel, cycle, event_index,
                           bin_text(1'b1, line[40], line[41], line[19:0], line[39:20]),
                           bin_text(1'b1, other[40], other[41], other[19:0], other[39:20]),
                           bin_text(rb_valid[channel], rb_first[channel], rb_listen[channel], rb_i[channel],
                                    rb_q[channel])));
      else if (!outcome_open[channel][event_index][0] && !outcome_open[channel][event_index][1])
        mismatch($sformatf("channel %0d cycle %0d bin fits the other outcome of APPLY %0d than earlier bins",
                           channel, cycle, event_index));
    end
    else begin
      if (listed)
        next_line[channel]++;
      else
        line = '0;
      compare(channel, cycle, "rb_valid", 20'(listed), 20'(rb_valid[channel]));
      compare(channel, cycle, "rb_first", 20'(line[40]), 20'(rb_first[channel]));
      compare(channel, cycle, "rb_listen", 20'(line[41]), 20'(rb_listen[channel]));
      compare(channel, cycle, "rb_i", line[19:0], rb_i[channel]);
      compare(channel, cycle, "rb_q", line[39:20], rb_q[channel]);
    end
    if (rb_valid[channel])
      bins_seen[channel]++;
    if (rb_first[channel])
      measure_latency(channel, cycle);
  endtask

  // the markers pass four registers, one in each instance
  task automatic check_compute(input int cycle);
    if (cycle >= CHANNELS) begin
      if (fm_out_period_start !== stimulus[cycle - CHANNELS][101])
        mismatch($sformatf("cycle %0d fm_out_period_start expected %0d seen %0d", cycle,
                           stimulus[cycle - CHANNELS][101], fm_out_period_start));
      if (fm_out_listen !== stimulus[cycle - CHANNELS][100])
        mismatch($sformatf("cycle %0d fm_out_listen expected %0d seen %0d", cycle,
                           stimulus[cycle - CHANNELS][100], fm_out_listen));
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (release_cycle[channel] >= 0 && cycle >= release_cycle[channel] + 2)
        check_bins(channel, cycle);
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

    // words of the read-back and addressing checks, for the log
    if (expected[38]) begin
      if (ring_out_first)
        $display("returned: ring cycle %0d header 0x%04h, hop count %0d", ring_cycle, ring_out_data,
                 $signed(ring_out_data[13:8]));
      else
        $display("returned: ring cycle %0d data 0x%04h", ring_cycle, ring_out_data);
    end
  endtask

  // figures and verdict
  task automatic finish_run();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (next_line[channel] != first_line[channel] + bin_lines[channel])
        mismatch($sformatf("channel %0d: %0d bin lines were not reached", channel,
                           first_line[channel] + bin_lines[channel] - next_line[channel]));
      if (latency_seen[channel] < 0)
        mismatch($sformatf("channel %0d: no rb_first was seen, so its latency was not measured", channel));
      else if (latency_seen[channel] != latency_seen[0])
        mismatch($sformatf("channel %0d: latency %0d differs from %0d on channel 0", channel,
                           latency_seen[channel], latency_seen[0]));
      for (int event_index = 1; event_index <= events; event_index++) begin
        if (!outcome_seen[channel][event_index])
          continue;
        if (outcome_open[channel][event_index][0])
          $display("channel %0d took APPLY %0d at the first frame start it could", channel, event_index);
        else if (outcome_open[channel][event_index][1])
          $display("channel %0d took APPLY %0d one frame later", channel, event_index);
        else
          mismatch($sformatf("channel %0d: the bins of APPLY %0d fit neither outcome alone", channel, event_index));
      end
    end
    if (print_figures && mismatches == 0)
      $display("FIGURE latency_cycles %0d", latency_seen[0]);
    stop(mismatches == 0 ? "BENCH PASS" : "BENCH FAIL");
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = '0;
    ring_rst_n = '0;
    fm_in_period_start = 1'b0;
    fm_in_listen = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    stopped = 1'b0;
    ring_done = 1'b0;
    mismatches = 0;
    cycles = 0;
    ring_cycles = 0;
    total_lines = 0;
    events = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      smp_valid[channel] = 1'b0;
      smp_i[channel] = '0;
      smp_q[channel] = '0;
      scan_in[channel] = '0;
      bin_lines[channel] = 0;
      bin_count[channel] = 0;
      first_line[channel] = 0;
      next_line[channel] = 0;
      bins_seen[channel] = 0;
      latency_seen[channel] = -1;
      release_cycle[channel] = -1;
      for (int event_index = 0; event_index <= MOST_EVENTS; event_index++) begin
        outcome_open[channel][event_index] = '{1'b1, 1'b1};
        outcome_seen[channel][event_index] = 1'b0;
      end
    end

    load_case();
    if (case_errors != 0)
      stop("BENCH FAIL");
    else begin
      for (int channel = 0; channel < CHANNELS; channel++)
        next_line[channel] = first_line[channel];
      run_case();
    end
  end

endmodule
