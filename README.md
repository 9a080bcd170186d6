# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed design of run r07 (commit 4b50dad) on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip.

## Status

The design is not signed off. The first full pass reached a routed GDS, and its
sign-off run (r07, commit 4b50dad) passed 26 checks, among them DRC, LVS,
routing, antennas, gate-level simulation, equivalence, power and IR drop. Hold
at a few SRAM inputs and slew at two code bank data pins are still open, and
runs/signoff.csv has not been recorded; `signoff/pending` lists them with
their figures. The RTL is frozen at commit 759eebf, and the die at
2,280 x 1,140 um.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, all twelve runs bit-exact against the model | pass | pass | 4b50dad, r07 |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | 4b50dad, r07 (workload) |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | 4b50dad, r07 (workload) |
| range bins per period | equal to the lane count | 48 of 48 | 3352938, bench run workload |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 4b50dad, r07 |
| coverage | 90% of lines and branches | 99.7% and 97.7% | 4b50dad, r07 |
| cells after synthesis (logic, flops, gates) | about 32,000, at most 96,000 | 44,959 at 48 lanes | 4b50dad, r07 |
| setup, 140 MHz, slow corner with OCV | met | +0.396 ns (fast +3.027, typical +2.858) | 4b50dad, r07 |
| hold, every corner | met | -0.114 ns slow, -0.067 fast, -0.015 typical (open) | 4b50dad, r07 |
| slew, capacitance, fanout | within limits | 2 SRAM pins over slew (open) | 4b50dad, r07 |
| clock insertion and skew, every sink | at most 2.7 ns and 0.6 ns | 1.865 and 0.512 ns slow, 1.233 and 0.337 typical, 0.871 and 0.229 fast | 4b50dad, r07 (own check) |
| utilization | 54% | 54.49% | 4b50dad, r07 |
| outline | 2:1 rectangle | 2,280 x 1,140 um | 4b50dad, r07 |
| static IR drop | at most 3% per rail | 0.12% (1.47 mV) at 112.8 mW | 4b50dad, r07 |
| DRC, LVS, antennas | clean | 0, clean, 0 (the kit's extra DRC rules not run) | 4b50dad, r07 |
| scan shift, nine chains | pass | 7,153 flops, 30,249 bits, no mismatch | 4b50dad, r07 (own check) |
| no control output unknown after reset | pass | pass | 4b50dad, r07 (own check) |
| north and south pins matched | within one track | 20 of 20 at offset 0 | 4b50dad, r07 (own check) |
| Liberty models within 5% of the routed block | slow, typical, fast | not built yet | |

The kit's extra DRC rules run on one core each and had not finished after
80 minutes on the first layout (r06), where the four that finished found
nothing; the routine run leaves them out, as a release over 10,000 cells does.
The hand-off views (LEF abstract, Liberty models, SPEF) are not written by the
Makefile yet. The run records are in `runs/`.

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
