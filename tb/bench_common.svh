  // Included in the module body of both benches, after their own localparams. The bench
  // gives MOST_MISMATCHES and the tasks summarize, drive_compute, check_compute,
  // drive_ring, check_ring and finish_run.

  localparam int WATCHDOG_CYCLES = 100;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 3.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 1.0;

  logic clk;
  logic ring_clk;

  string case_name;
  string folder;
  real period_ns;
  int cycles;
  int ring_cycles;
  int case_errors;

  // run state
  bit stopped;
  bit ring_done;
  int mismatches;

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic stop(input string verdict);
    if (stopped)
      return;
    stopped = 1'b1;
    summarize();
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

  // case folder and clock period
  task automatic open_case(input string root);
    string names [5];
    names = '{"meta.hex", "stim.hex", "ring.hex", "rb.hex", "ringout.hex"};
    case_errors = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (period_ns < 2.0 * (DRIVE_NS + SAMPLE_NS))
      case_error($sformatf("period_ns %f leaves no room to drive and sample", period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "(none)";
      case_error("no +case=NAME given");
      return;
    end
    folder = {root, case_name};
    foreach (names[index])
      if (!readable({folder, "/", names[index]}))
        case_error({"cannot read ", folder, "/", names[index]});
  endtask

  // Unused entries keep all ones, which no line of a file can give, so the entry after
  // the last line tells whether a file holds exactly the lines that meta.hex gives.
  `define read_case_file(array, name) \
    foreach (array[index]) \
      array[index] = '1; \
    $readmemh({folder, "/", name}, array);

  `define check_case_lines(array, count, text) \
    if (((count) > 0 && array[(count) - 1] == '1) || array[count] != '1) \
      case_error($sformatf("%s does not hold %0d lines", text, count));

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

  task automatic run_case();
    // cycle 0 has no edge before it, so its inputs can stand from time 0
    drive_compute(0);
    drive_ring(0);

    // no fork with a join here: a split build of Verilator 5.046 loses the join's state
    fork
      run_clock();
      run_ring_clock();
      run_watchdog();
      run_ring();
    join_none
    run_compute();
    wait (ring_done);
    finish_run();
  endtask
