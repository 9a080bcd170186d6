# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed design of release run r12 (commit 95c74f0) on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip.

## Status

This is release 1.0. `make signoff RELEASE=1` from a clean checkout of commit
95c74f0 (run r12) rebuilt the layout and the hand-off views, and the sign-off
command gave SIGNOFF PASS with `--release` (31 checks passed; frozen, levels
and faults not applicable). Every own check passed: scan shift, four-state
reset, clock insertion and skew, utilization and outline, pin matching and model
accuracy. The layout equals run r11's byte for byte, and the committed views
equal the rebuilt ones. The RTL is frozen at commit 759eebf, and the die at
2,280 x 1,140 um.

Open: nothing of the sign-off command or the own checks. Not run: the kit's
extra DRC rules, which the sign-off command leaves out of a release over 10,000
cells, and density, which its DRC does not check. The integration notes
(`doc/integration.rst`) list what was not checked at the SoC level.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs bit-exact against the model | pass | pass | r12 |
| column of four instances against the model (`make column`) | pass | pass | CI, 95c74f0 |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | r12 (workload) |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | r12 (workload) |
| range bins per period | equal to the lane count | 48 of 48 | bench run workload |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | r12 |
| coverage | 90% of lines and branches | 99.7% and 97.7% | r12 |
| synthesized netlist, the sign-off command's count | at most 96,000 | 44,970 | r12 |
| logic cells, flops and clock gates after synthesis (own count) | about 32,000 planned | 44,959 at 48 lanes | r12 |
| setup, 140 MHz with OCV | met at every corner | +0.161 ns slow, +2.758 typical, +2.998 fast | r12 |
| hold | met at every corner | +0.180 ns slow, +0.099 typical, +0.026 fast | r12 |
| slew, capacitance, fanout | within limits | met | r12 |
| clock insertion and skew, every sink | at most 2.7 ns and 0.6 ns | 1.919 and 0.555 ns slow, 1.281 and 0.376 typical, 0.916 and 0.264 fast | r12 (own check) |
| port registers near the mean clock arrival | sign-off's bound | port skew 0.150 ns | r12 |
| utilization | 54% | 54.04% | r12 |
| outline | 2:1 rectangle, 2,599,200 um2 | 2,280 x 1,140 um | r12 |
| power on the workload | | 112.3 mW | r12 |
| static IR drop | at most 3% per rail | 0.12% (1.46 mV) | r12 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | r12 |
| scan shift, nine chains | pass | 7,153 flops, 30,249 bits, no mismatch | r12 (own check) |
| no control output unknown after reset | pass | pass | r12 (own check) |
| north and south pins matched | within one track | 20 of 20 at offset 0 | r12 (own check) |
| Liberty models within 5% of the routed block | slow, typical, fast | 1,263 arcs, worst 0.04%, 0.40%, 0.59% | r12 (own check) |
| committed views equal a fresh build | LEF, Liberty, SDC, pin order | equal | r12 |

The run records are in `runs/`, and open items, when there are any, in
`signoff/pending`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the column of four instances against the model (`make column`), takes the design
through synthesis, floorplan, scan flop replacement, power grid and placement,
checks the constraints of both modes and the floorplan targets, and runs the
sign-off command's early checks on the placed database. It takes about 5 minutes
on 8 cores.

`make signoff` builds everything from a clean checkout to GDS and the hand-off
views, runs the sign-off command on them, then the project's own checks (scan
shift simulation, four-state reset simulation, clock insertion and skew,
utilization and outline, pin matching, model accuracy), and fails where any of
them fails. From a clean checkout on 8 cores the flow takes about 30 minutes
and the whole target 52 (run r12). `make signoff RELEASE=1` gives the
sign-off command `--release`, which allows nothing open.

`make views` writes the hand-off views of the final layout to `build/views`:
netlist, SPEF at three corners, LEF abstract, Liberty at three corners,
hand-off SDCs and pin order. The LEF, Liberty, SDCs and pin order are committed
under `views/` (`make views-update` refreshes them), and the sign-off command
checks that they equal a fresh build. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make final`, `make gds`, `make own-checks`,
`make check-model`, `make check-floorplan`, `make unit-cells`. Each stage saves
its database under `build/flow/` and runs again only when the content of its
inputs changes, and records its run time in `build/flow/stage_times.txt`.
`NUM_CORES` sets the thread count (8 by default).

`python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`,
and `python3 model/make_column_case.py` the column case.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`) with
its standard cells and SRAM macros.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cranesbill_mis` |
| `tb/` | self-checking bench, and the bench of a column of four |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `views/` | LEF abstract, Liberty models, hand-off SDCs and pin order of the release layout, written by `make views` |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | synthesis settings and the openroad stages |
| `scripts/` | the project's own checks, view generators and make fragments |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `runs/` | run table and run records |
