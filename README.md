# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed ECO'd block of release run r19 (commit f8f5a57) on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip. The column of four,
`cranesbill_mis_column`, is pictured in the specification, section "Column of
four".

## Status

This is release 1.2. It adds a read-only `ID` register at ring address 0x07,
which reads 0x1230 (lane count 48, release 1.2), and removes one clock tree
buffer that drove nothing. Release 1.1's RTL and benches are frozen, so the
change is made as an ECO on the routed release 1.1 layout: RTL, model and bench
changes are patches under `eco/`, and `flow/eco/` changes the routed database.
Release 1.1 is commit 76499f0 and builds with `git checkout 76499f0 && make
signoff RELEASE=1`.

In run r19 a clean clone built the start block, which is release 1.1's layout
byte for byte (DEF, netlist and database equal to r17's), and `make signoff
RELEASE=1` on commit f8f5a57 then signed it off, applied the ECO, signed off the
ECO'd block, and built and signed off the column on it, in one piece. The
sign-off command gave SIGNOFF PASS with `--release` at all three levels: the
start block with 30 checks passed (frozen, rebuilt, levels and faults not
applicable), the ECO'd block with 32 (levels and faults not applicable;
frozen, goals, rebuilt, equiv and rtl passed) and the column with 31 (frozen,
rebuilt and faults not applicable). Every own check
passed at the start and at the ECO level (scan shift, four-state reset, clock
insertion and skew, utilization and outline, pin matching, model accuracy),
and the column's flat timing passed.

Open: nothing of the sign-off command or the own checks. Not run: density,
which the sign-off DRC does not check, and the kit's extra DRC rules, which the
sign-off command leaves out of a release over 10,000 cells. They were run once
on release 1.1's GDS and found nothing (runs/r16_release.rst), and not on the
ECO'd GDS. The integration notes (`doc/integration.rst`) list what was not
checked at the SoC level.

Start block and ECO'd block, `cranesbill_mis` (the ECO level's configuration is
`signoff/cranesbill_mis_eco.toml`):

| target | specification | release 1.1 (start, r19) | release 1.2 (ECO'd, r19) |
|---|---|---|---|
| bench, twelve runs bit-exact against the model | pass | pass (release 1.1 cases) | pass (ECO cases) |
| `ID` at ring address 0x07 | 0x1230, writes without effect | 0x0000 (unlisted address) | 0x1230 in every reset state; the 0xFFFF data word comes back from a node in ring reset |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | 1,035 cycles |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | 32,806 cycles |
| range bins per period | equal to the lane count | 48 of 48 | 48 of 48 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 99.7% and 97.7% | 99.7% and 97.7% |
| synthesized netlist, the sign-off command's count | at most 96,000 | 44,970 | 44,994 (resynthesized patched RTL) |
| setup, 140 MHz with OCV, slow / typical / fast | met | +0.161, +2.758, +2.998 ns | +0.161, +2.761, +2.998 ns |
| hold, slow / typical / fast | met | +0.180, +0.099, +0.026 ns | +0.180, +0.099, +0.026 ns |
| slew, capacitance, fanout | within limits | met | met |
| clock insertion and skew over every sink, slow / typical / fast | at most 2.7 ns and 0.6 ns | 1.919/0.555, 1.281/0.376, 0.916/0.264 ns | 1.918/0.555, 1.280/0.376, 0.916/0.264 ns |
| port registers near the mean clock arrival | sign-off's bound | port skew 0.150 ns | port skew 0.149 ns |
| utilization | 54% | 54.04% | 54.04% |
| outline | 2:1 rectangle, 2,599,200 um2 | 2,280 x 1,140 um | unchanged (frozen) |
| power on the workload | | 112.3 mW | 112.3 mW |
| static IR drop | at most 3% per rail | 0.12% (1.46 mV) | 0.12% |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| scan shift, nine chains (own check) | pass | 7,153 flops, 30,249 bits, no mismatch | 7,153 flops, 30,249 bits, no mismatch |
| no control output unknown after reset (own check) | pass | pass | pass |
| north and south pins matched (own check) | within one track | 20 of 20 at offset 0 | 20 of 20 at offset 0 |
| Liberty models within 5% of the routed block (own check) | slow, typical, fast | 1,263 arcs, worst 0.59% (its own views in `build/views`) | 1,263 arcs, worst 0.46% |
| committed views equal a fresh build | LEF, Liberty, SDC, pin order | not compared at this level | equal, 7 of 7 |
| sign-off verdict with `--release` | SIGNOFF PASS | 30 passed | 32 passed, frozen and goals included |

ECO figures, from the ECO level's frozen check and the ECO stages (r19):

| figure | goal, from the netlist stage's list | measured |
|---|---|---|
| endpoints with another function | found by the cone comparison | 4 of 3,973 restructured (3,969 proved equal): `u_ring/ring_out_data[4]`, `[5]`, `[9]`, `[12]` |
| cells added | exactly 40 | 40: 36 gates and 4 fanout buffers |
| cells removed | exactly 33 | 33: 32 swept gates and the clock buffer without a sink |
| cells moved | 0 | 0 |
| nets rerouted | at most 144 (112 changed, 32 removed with their cells) | 144 |
| wiring of every other net | as in release 1.1 | 59,560 nets equal, the `clk` trunks among them |
| router and antenna violations of the changed nets | 0 | 0 and 0 |

Column, `cranesbill_mis_column`, on the ECO'd block:

| target | specification | measured | run |
|---|---|---|---|
| column bench, five runs bit-exact against the model, on the patched RTL | pass | pass; `ID` 0x1230 read from every instance | r19 |
| latency of every channel | at most 1,045 cycles, all equal | 1,035 cycles on each | r19 (workload) |
| coverage, block RTL through the column | 90% of lines and branches | 96.7% and 92.9% | r19 |
| mutants caught, column RTL | 26 of 30 | 27 of 30 | r19 |
| setup and hold, hand-off budgets from the instance clock pins | met at every corner | +1.821 ns setup slow, +0.155 ns hold fast | r19 |
| flat timing, every port against the mean register arrival | 2.9, 3.6, 3.2 and 18 ns | met, worst slack +0.128 ns (range bin hold, fast) | r19 (own check) |
| flat timing between instances | met at every corner | markers +3.913 ns setup slow, +0.563 ns hold fast; ring +32.24 ns setup slow, +0.714 ns hold fast | r19 (own check) |
| clock insertion and skew over every sink of the column | at most 2.7 ns and 0.6 ns | 2.526 and 0.576 ns slow, 1.643 and 0.380 typical, 1.141 and 0.260 fast | r19 (own check) |
| instance clock pins, arrival spread | within 40 ps at every corner | 3.4 ps or less (flow), 8 ps or less (flat) | r19 |
| flat timing against the Liberty models | within the models' 5% | 24 ps at most, without derates | r19 (own check) |
| die | four abutted instances and a margin | 2,313.12 x 4,585.14 um | r19 |
| static IR drop, column and block added | at most 3% per rail | 0.17% + 0.12% = 0.29% | r19 |
| power on the workload | | 449.3 mW | r19 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | r19 |
| sign-off verdict with `--release` | SIGNOFF PASS | 31 passed, levels on the ECO level's report | r19 |

The run records are in `runs/`, and open items, when there are any, in
`signoff/pending`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the start block, of the ECO level on the patched copy (`make eco-ci`) and of
the column (`make column`), takes the block through synthesis, floorplan, scan
flop replacement, power grid and placement, checks the constraints of both
modes and the floorplan targets, runs the sign-off command's early checks on
the placed block and on the synthesized netlist of the patched RTL (`make
eco-early`), then builds the column through placement and runs its early
checks. `make eco-sources`, which copies `rtl/`, `tb/` and `model/` to
`build/eco` and applies the patches in `eco/`, comes first in every target that
reads the copy. On a clean clone of cd72fc8 on 8 cores, with an empty HOME
and the lock beside it, it took 9 min 15 s (10 min 37 s on c9f765f beside the
release run r19).

`make signoff` builds the start block from a clean checkout to GDS and the
hand-off views, runs the sign-off command on them and the project's own checks
(scan shift simulation, four-state reset simulation, clock insertion and skew,
utilization and outline, pin matching, model accuracy). It then applies the ECO
(`make eco-views`: patched RTL synthesized, cones compared, netlist change on
the routed start, placement, route of the changed nets, fill, GDS, extraction
and views), runs the sign-off command and the own checks on the ECO'd block
(`make eco-checks`), builds the column from its own netlist to GDS on the
ECO'd block's views and GDS, runs the sign-off command on it and the column's
flat timing (`make check-column-timing`), and fails where any part fails. From
a checkout whose start block was already built, on 8 cores, the target took
52 min 30 s (run r19). The start's build from a clean clone took 56 min.
`make signoff RELEASE=1` gives the sign-off command `--release`, which allows
nothing open.

`make views` writes the hand-off views of the start's layout to `build/views`,
and `make eco-views` those of the ECO'd layout to `build/eco/views`: netlist,
SPEF at three corners, LEF abstract, Liberty at three corners, hand-off SDCs
and pin order. The ECO'd block's LEF, Liberty, SDCs and pin order are committed
under `views/` (`make eco-views-update` refreshes them), and the ECO level's
sign-off run checks that they equal a fresh build. Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make final`, `make gds`, `make
own-checks`, `make check-model`, `make check-floorplan`, `make unit-cells`, for
the ECO `make eco-synth`, `make eco-netlist`, `make eco-place`, `make
eco-route`, `make eco-final`, `make eco-gds`, and for the column `make
column-place`, `make column-route`, `make column-gds`, `make column-pictures`
and `make check-column-timing`. Each stage saves its database under
`build/flow/` (the ECO's under `build/eco/`, the column's under
`build/column/flow/`) and runs again only when the content of its inputs
changes, and records its run time in `stage_times.txt` there. `NUM_CORES` sets
the thread count (8 by default); it is one of the stages' settings, so a build
with another count runs every stage again.

`python3 model/make_cases.py` regenerates release 1.1's bench cases in
`tests/cases/`, and `python3 model/make_column_case.py` the column's in
`tests/cases/column/`. `make eco-cases` and `make eco-column-cases` write the
ECO's cases into `tests/cases/eco/` and `tests/cases/eco/column/` with the
patched model.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, GNU patch, and the IHP SG13G2 kit
(`$PDK_ROOT`) with its standard cells and SRAM macros. The ECO's cone
comparison needs python-sat from PyPI, which `make eco-netlist` installs into
the Python of `$PYTHON_EXE` when it is missing.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, block `cranesbill_mis` and column `cranesbill_mis_column` |
| `tb/` | self-checking benches of the block and of the column, and their shared include |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model; the ECO's in `tests/cases/eco/` |
| `eco/` | the release 1.2 patches of the RTL, the model and the benches, applied to a copy under `build/eco` |
| `views/` | LEF abstract, Liberty models, hand-off SDCs and pin order of the ECO'd layout, written by `make eco-views` |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, for the block and the column |
| `flow/` | synthesis settings and the openroad stages of the block, of the ECO in `flow/eco/` and of the column in `flow/column/` |
| `scripts/` | the project's own checks, view generators and make fragments |
| `signoff/` | sign-off configurations of the three levels, their shared settings, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `designs/` | the design files of the start block and of the ECO level; `design.json` at the top is the column's |
| `runs/` | run table and run records |
