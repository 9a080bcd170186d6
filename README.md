# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed design of run r08 (commit 5f3ce84) on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip.

## Status

The sign-off command gave SIGNOFF PASS on the routed layout of commit 5f3ce84
(run r08, `build/signoff/full4`), and the project's own checks passed on the
same layout. The RTL is frozen at commit 759eebf, and the die at
2,280 x 1,140 um. The layout was built stage by stage in one build folder;
`make signoff` has not yet been run in one piece from a clean checkout. The
kit's extra DRC rules are left out of the routine run, as a release over 10,000
cells leaves them out, and the hand-off views (LEF abstract, Liberty models,
SPEF) and their model-accuracy check are not built yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, all twelve runs bit-exact against the model | pass | pass | 5f3ce84, r08 |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | 5f3ce84, r08 (workload) |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | 5f3ce84, r08 (workload) |
| range bins per period | equal to the lane count | 48 of 48 | 3352938, bench run workload |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 5f3ce84, r08 |
| coverage | 90% of lines and branches | 99.7% and 97.7% | 5f3ce84, r08 |
| cells after synthesis (logic, flops, gates) | about 32,000, at most 96,000 | 44,959 at 48 lanes | 5f3ce84, r08 |
| setup, 140 MHz with OCV | met at every corner | +0.478 ns slow, +2.857 typical, +3.028 fast | 5f3ce84, r08 |
| hold | met at every corner | +0.219 ns slow, +0.130 typical, +0.054 fast | 5f3ce84, r08 |
| slew, capacitance, fanout | within limits | met | 5f3ce84, r08 |
| clock insertion and skew, every sink | at most 2.7 ns and 0.6 ns | 1.865 and 0.514 ns slow, 1.233 and 0.337 typical, 0.871 and 0.229 fast | 5f3ce84, r08 (own check) |
| port registers near the mean clock arrival | sign-off's bound | port skew 0.103 ns | 5f3ce84, r08 |
| utilization | 54% | 54.64% | 5f3ce84, r08 |
| outline | 2:1 rectangle | 2,280 x 1,140 um | 5f3ce84, r08 |
| power on the workload | | 112.9 mW | 5f3ce84, r08 |
| static IR drop | at most 3% per rail | 0.12% (1.48 mV) | 5f3ce84, r08 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 5f3ce84, r08 |
| scan shift, nine chains | pass | 7,153 flops, 30,249 bits, no mismatch | 5f3ce84, r08 (own check) |
| no control output unknown after reset | pass | pass | 5f3ce84, r08 (own check) |
| north and south pins matched | within one track | 20 of 20 at offset 0 | 5f3ce84, r08 (own check) |
| Liberty models within 5% of the routed block | slow, typical, fast | not built yet | |

The run records are in `runs/`, and open items, when there are any, in
`signoff/pending`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the
design through synthesis, floorplan, scan flop replacement, power grid and
placement, checks the constraints of both modes and the floorplan targets, and
runs the sign-off command's early checks on the placed database. It takes about
20 minutes on 8 cores.

`make signoff` builds everything from a clean checkout to GDS (about an hour on
8 cores), runs the sign-off command on it, then the project's own checks (scan
shift simulation, four-state reset simulation, clock insertion and skew,
utilization and outline, pin matching), and fails where any of them fails.
Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make gds`, `make own-checks`, `make check-floorplan`. Each stage saves its database under `build/flow/` and
runs again only when the content of its inputs changes. `NUM_CORES` sets the
thread count (8 by default).

`python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`.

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
| `tb/` | self-checking bench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | synthesis settings and the openroad stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan, model |
| `runs/` | run table and run records |
