# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed block of release run r17 (commit 76499f0), equal to
that of release 1.0, on the 2,280 x 1,140 um die: period buffers of stages 1
and 2 along the north edge, code bank, listen buffer and stage 3's period buffer
along the south edge, logic in the middle band and the eastern strip. The
column of four, `cranesbill_mis_column`, is pictured in the specification,
section "Column of four".

## Status

This is release 1.1. It adds the column of four instances as a second sign-off
level. `make signoff RELEASE=1` from a clean checkout of commit 76499f0 (run
r17) rebuilt the block, its hand-off views and the column, and the sign-off
command gave SIGNOFF PASS with `--release` at both levels: the block with 31
checks passed (frozen, levels and faults not applicable) and the column with 31
(frozen, rebuilt and faults not applicable). Every own check passed: scan shift,
four-state reset, clock insertion and skew, utilization and outline, pin
matching and model accuracy of the block, and the flat timing of the column.
The block's layout equals release 1.0's byte for byte. Its Liberty models now
give pin limits, and the committed views equal the rebuilt ones. Run r16, on
commit a13c5c6 before a clean-up of the flow scripts, gave the same layouts and
figures.

Open: nothing of the sign-off command or the own checks. Not run: density,
which the sign-off DRC does not check. The kit's extra DRC rules, which the
sign-off command leaves out of a release over 10,000 cells, were run once to the
end on the block's release GDS and found nothing (runs/r16_release.rst).
The integration notes (`doc/integration.rst`) list what was not checked at the
SoC level.

Block, `cranesbill_mis`:

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs bit-exact against the model | pass | pass | r17 |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | r17 (workload) |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | r17 (workload) |
| range bins per period | equal to the lane count | 48 of 48 | bench run workload |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | r17 |
| coverage | 90% of lines and branches | 99.7% and 97.7% | r17 |
| synthesized netlist, the sign-off command's count | at most 96,000 | 44,970 | r17 |
| logic cells, flops and clock gates after synthesis (own count) | about 32,000 planned | 44,959 at 48 lanes | r17 |
| setup, 140 MHz with OCV | met at every corner | +0.161 ns slow, +2.758 typical, +2.998 fast | r17 |
| hold | met at every corner | +0.180 ns slow, +0.099 typical, +0.026 fast | r17 |
| slew, capacitance, fanout | within limits | met | r17 |
| clock insertion and skew, every sink | at most 2.7 ns and 0.6 ns | 1.919 and 0.555 ns slow, 1.281 and 0.376 typical, 0.916 and 0.264 fast | r17 (own check) |
| port registers near the mean clock arrival | sign-off's bound | port skew 0.150 ns | r17 |
| utilization | 54% | 54.04% | r17 |
| outline | 2:1 rectangle, 2,599,200 um2 | 2,280 x 1,140 um | r17 |
| power on the workload | | 112.3 mW | r17 |
| static IR drop | at most 3% per rail | 0.12% (1.46 mV) | r17 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | r17 |
| kit's extra DRC rules, release GDS | clean | 0, in 2 h 48 min | own run of the kit's rules on the release layout |
| scan shift, nine chains | pass | 7,153 flops, 30,249 bits, no mismatch | r17 (own check) |
| no control output unknown after reset | pass | pass | r17 (own check) |
| north and south pins matched | within one track | 20 of 20 at offset 0 | r17 (own check) |
| Liberty models within 5% of the routed block | slow, typical, fast | 1,263 arcs, worst 0.04%, 0.40%, 0.59% | r17 (own check) |
| pin limits in the Liberty models | every input and output | max_transition 2.5074 ns on data inputs, max_capacitance 0.293 to 0.299 pF | r17 (views) |
| committed views equal a fresh build | LEF, Liberty, SDC, pin order | equal | r17 |

Column, `cranesbill_mis_column`:

| target | specification | measured | run |
|---|---|---|---|
| column bench, five runs bit-exact against the model | pass | pass | r17 |
| latency of every channel | at most 1,045 cycles, all equal | 1,035 cycles on each | r17 (workload) |
| coverage, block RTL through the column | 90% of lines and branches | 96.7% and 92.8% | r17 |
| mutants caught, column RTL | 26 of 30 | 27 of 30 | r17 |
| setup and hold, hand-off budgets from the instance clock pins | met at every corner | +1.820 ns setup slow, +0.155 ns hold fast | r17 |
| flat timing, every port against the mean register arrival | 2.9, 3.6, 3.2 and 18 ns | met, worst slack +0.128 ns (range bin hold, fast) | r17 (own check) |
| flat timing between instances | met at every corner | markers +3.909 ns setup slow, +0.563 ns hold fast | r17 (own check) |
| clock insertion and skew over every sink of the column | at most 2.7 ns and 0.6 ns | 2.527 and 0.576 ns slow, 1.644 and 0.380 typical, 1.141 and 0.260 fast | r17 (own check) |
| instance clock pins, arrival spread | within 40 ps at every corner | 3.4 ps or less (flow), 8 ps or less (flat) | r17 |
| flat timing against the Liberty models | within the models' 5% | 24 ps at most, without derates | r17 (own check) |
| die | four abutted instances and a margin | 2,313.12 x 4,585.14 um | r17 |
| static IR drop, column and block added | at most 3% per rail | 0.17% + 0.12% = 0.29% | r17 |
| power on the workload | | 449.4 mW | r17 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | r17 |

The run records are in `runs/`, and open items, when there are any, in
`signoff/pending`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the block and of the column (`make column`), takes the block through
synthesis, floorplan, scan flop replacement, power grid and placement, checks
the constraints of both modes and the floorplan targets, runs the sign-off
command's early checks on the placed block, then builds the column through
placement and runs its early checks. On a clean checkout of 76499f0 on 8 cores,
beside a release run, it took 7 min 11 s.

`make signoff` builds the block from a clean checkout to GDS and the hand-off
views, runs the sign-off command on them, then the project's own checks (scan
shift simulation, four-state reset simulation, clock insertion and skew,
utilization and outline, pin matching, model accuracy). It then builds the
column from its own netlist to GDS with the block's views and GDS, runs the
sign-off command on it and the column's flat timing (`make
check-column-timing`), and fails where any part fails. From a clean checkout on
8 cores the whole target took 72 minutes (run r17, beside a CI run; r16 took 60). `make signoff
RELEASE=1` gives the sign-off command `--release`, which allows nothing open.

`make views` writes the hand-off views of the final layout to `build/views`:
netlist, SPEF at three corners, LEF abstract, Liberty at three corners,
hand-off SDCs and pin order. The LEF, Liberty, SDCs and pin order are committed
under `views/` (`make views-update` refreshes them), and the sign-off command
checks that they equal a fresh build. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make final`, `make gds`, `make own-checks`,
`make check-model`, `make check-floorplan`, `make unit-cells`, and for the
column `make column-place`, `make column-route`, `make column-gds`,
`make column-pictures` and `make check-column-timing`. Each stage saves its
database under `build/flow/` (the column's under `build/column/flow/`) and runs
again only when the content of its inputs changes, and records its run time in
`stage_times.txt` there. `NUM_CORES` sets the thread count (8 by default).

`python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`,
and `python3 model/make_column_case.py` the column's cases in
`tests/cases/column/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`) with
its standard cells and SRAM macros.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, block `cranesbill_mis` and column `cranesbill_mis_column` |
| `tb/` | self-checking benches of the block and of the column, and their shared include |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `views/` | LEF abstract, Liberty models, hand-off SDCs and pin order of the release layout, written by `make views` |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, for the block and the column |
| `flow/` | synthesis settings and the openroad stages of the block, and of the column in `flow/column/` |
| `scripts/` | the project's own checks, view generators and make fragments |
| `signoff/` | sign-off configurations of both levels, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `designs/` | the block's design file; `design.json` at the top is the column's |
| `runs/` | run table and run records |
