# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 at 140 MHz with five
SRAMs, placed four times in a column on the SoC.

![routed layout](doc/images/layout.png)

The picture is the routed ECO'd block of release 1.4's run r26 on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip. The column of four,
`cranesbill_mis_column`, is pictured in the specification, section "Column of
four".

## Status

This is release 1.4. The start block carries 80 clusters of 16 spare cells in
its base layers (1,280 spares, 2.10% of its standard cells, every logic cell
within 167 um of a cluster), and the ECO that sets the `ID` register is made
on them as a change in metal only: `ID` reads 0x1430, and no cell is added,
removed, moved or resized. The start block is a re-spin from detailed
placement on, on release 1.3's synthesized netlist, floorplan, pins, power grid
and global placement (the globally placed database is byte-identical to release
1.3's), with release 1.3's tree, repair, route and trim stages. Detailed
placement also buffers every long SRAM input net at the pin, which removes the
cause of release 1.3's one marker in the antenna deck without the drivers'
diffusion credit. The column is rebuilt on the new ECO'd block. The RTL and
benches are release 1.1's, as locked. Release 1.3 is commit d85c40b (its
documents at 02c6312) and builds with `git checkout d85c40b && make signoff
RELEASE=1`; release 1.2 is commit cd72fc8 and release 1.1 commit 76499f0.

Release 1.4 is signed off: SIGNOFF PASS with `--release` at all three levels,
the start block, the ECO'd block and the column, with every own check passing,
in run r27. Run r27 built it from a clean checkout of 91b0ee4 with
`make signoff RELEASE=1` in 1 h 31 min 32 s on 8 threads, exit status 0. Its start block's routed database is
byte-identical to run r26's, the first complete release 1.4 layout, on which
the three levels gave SIGNOFF PASS with `--record` and renewed
`runs/signoff.csv`. Every release goal and own-check bar below is met. Commits
after 91b0ee4 change only documents, run records and the own checks' shared
database reader (the checks' reports on r26 are unchanged), so the figures
below hold for HEAD.

Start block and ECO'd block, `cranesbill_mis` (the ECO level's configuration is
`signoff/cranesbill_mis_eco.toml`); release 1.3 from run r24 (commit d85c40b),
release 1.4 from runs r26 and r27 (commit 91b0ee4, equal figures):

| target | specification or release goal | release 1.3 start (r24) | release 1.3 ECO'd (r24) | release 1.4 start (r26, r27) | release 1.4 ECO'd (r26, r27) |
|---|---|---|---|---|---|
| bench, twelve runs bit-exact against the model | pass | pass (release 1.1 cases) | pass (ECO cases, 0x1330) | pass (release 1.1 cases) | pass (ECO cases, 0x1430) |
| `ID` at ring address 0x07 | 0x1430 in release 1.4 | 0x0000 (unlisted) | 0x1330 | 0x0000 (unlisted) | 0x1430 (bench) |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 cycles | 1,035 cycles | 1,035 cycles | 1,035 cycles |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 cycles | 32,806 cycles | 32,806 cycles | 32,806 cycles |
| setup, 140 MHz with OCV, slow / typical / fast | met, slow at least +0.161 ns (goal) | +0.200, +2.550, +3.019 ns | +0.200, +2.549, +3.019 ns | +0.166, +2.510, +2.997 ns | +0.166, +2.509, +2.997 ns |
| hold, slow / typical / fast | met, fast at least +0.026 ns (goal) | +0.212, +0.101, +0.040 ns | +0.212, +0.101, +0.040 ns | +0.233, +0.120, +0.054 ns | +0.233, +0.120, +0.054 ns |
| `clk` insertion and skew over every sink, slow / typical / fast (own check) | 2.7 and 0.6 ns; release: 1.90 ns at slow, skew 0.30 ns | 1.845/0.259, 1.204/0.165, 0.833/0.110 ns | 1.845/0.260, 1.204/0.165, 0.833/0.110 ns | 1.860/0.238, 1.219/0.164, 0.852/0.119 ns | 1.860/0.238, 1.219/0.164, 0.852/0.118 ns |
| clock tree cells driving no sink (own check) | 0 | 0 | 0 | 0 | 0 |
| clock power on the workload (sign-off) | at most 22.0 mW (release) | 20.62 mW | 20.62 mW | 21.03 mW | 21.04 mW |
| power on the workload (sign-off) | at most 97.0 mW (release) | 95.46 mW | 95.46 mW | 96.38 mW | 96.40 mW |
| cell area (sign-off) | at most 970,000 um2 (release) | 946,355 um2 | 946,455 um2 | 964,466 um2 | 964,466 um2 |
| utilization (own outline check) | at most 55%, die unchanged | 52.10% | 52.10% | 52.81% | 52.81% |
| spare cells (own check) | at least 2% of standard cells, every logic cell within 200 um of a cluster | none | none | 80 clusters, 1,280 spares, 2.10%, 166.71 um | 80 spares taken (79 gates, 1 diode), 2.10%, 166.71 um |
| static IR drop | at most 3% per rail | 0.08% | 0.08% | 0.09% (1.05 mV) | 0.09% (1.05 mV) |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| scan shift, four-state reset, pin match (own checks) | pass | pass | pass | pass | pass |
| Liberty models within 5% of the routed block (own check) | slow, typical, fast | 1,263 arcs, worst 0.09% | 1,263 arcs, worst 0.09% | 1,263 arcs, worst 0.15% | 1,263 arcs, worst 0.33% |
| committed views equal a fresh build | LEF, Liberty, SDC, pin order | not compared | 7 of 7 | not compared | 7 of 7 |
| sign-off verdict | SIGNOFF PASS with `--release` | PASS with `--release`, 30 passed | PASS with `--release`, 32 passed | PASS with `--release`, 30 passed (r27) | PASS with `--release`, 32 passed, frozen and the release goals included (r27) |

ECO figures, from the ECO level's frozen check and the ECO stages:

| figure | release 1.3 (r24) | release 1.4 goal | release 1.4 (r26, r27) |
|---|---|---|---|
| endpoints with another function | 5: `ring_out_data[4]`, `[5]`, `[8]`, `[9]`, `[12]` | found by the cone comparison | 4: `ring_out_data[4]`, `[5]`, `[10]`, `[12]` |
| patch gates | 51 new gates and 3 new buffers | spare types only | 79 on spares: 29 `nand2`, 14 `nor2`, 14 `a21oi`, 11 `inv`, 6 `o21ai`, 5 `buf_4`, in 19 clusters |
| cells added, removed, moved, resized (frozen) | 54, 39, 0, not measured | 0, 0, 0, 0, empty `except` list | 0, 0, 0, 0 |
| start gates left without a load | 39 removed | tied off in place | 36 tied off to the nearest cluster's tie cell |
| antenna repair | one new diode | spare diodes or layer changes | 1 spare diode connected, no cell added |
| nets rerouted (frozen) | 167 | at most 215 (the change list) | 215 (181 routed, 34 gone with the outputs of tied-off gates) |
| Via4 and Metal5 on the changed nets | rerouted whole | held | 4 nets with 8 Via4 and 4 Metal5 shapes, all kept |
| layers changed (own mask list) | all | Metal1 to Metal4, Via1 to Via3 | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| wiring of every other net | as in the start | as in the start | 59,670 nets equal |
| base layers (frozen), fill included | changed | unchanged | unchanged |

Column, `cranesbill_mis_column`, on the ECO'd block:

| target | specification or release goal | release 1.3 (r24) | release 1.4 (r26, r27) |
|---|---|---|---|
| column bench, five runs bit-exact against the model, on the patched RTL | pass | pass, `ID` 0x1330 from every instance | pass, `ID` 0x1430 from every instance |
| latency of every channel | at most 1,045 cycles, all equal | 1,035 cycles | 1,035 cycles |
| setup and hold, hand-off budgets from the instance clock pins | met at every corner | +1.446 ns setup slow, +0.144 ns hold fast | +1.376 ns setup slow, +0.144 ns hold fast |
| flat timing, every port against the mean register arrival (own check) | 2.9, 3.6, 3.2 and 18 ns | met, worst +0.116 ns | met, worst +0.116 ns |
| flat timing between instances (own check) | met at every corner | markers +3.579 / +0.627 ns, ring +31.95 / +0.717 ns (setup slow / hold fast) | markers +3.555 / +0.648 ns, ring +29.96 / +0.701 ns (setup slow / hold fast) |
| `clk` insertion and skew over every sink of the column, flat (own check) | 2.7 and 0.6 ns; release: skew at most 0.35 ns at slow | 2.472/0.286 slow, 1.567/0.168 typical, 1.061/0.113 fast ns | 2.484/0.259 slow, 1.582/0.168 typical, 1.075/0.117 fast ns |
| instance clock pins, arrival spread (flat) | within 40 ps at every corner | 4 ps or less | 4 ps or less |
| static IR drop, column and block added | at most 3% per rail | 0.15% + 0.08% | 0.15% + 0.09% |
| power on the workload | | 382.1 mW | 385.9 mW |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| sign-off verdict | SIGNOFF PASS with `--release` | PASS with `--release`, 31 passed | PASS with `--release`, 31 passed (r27) |

Run on their own on release 1.4's ECO'd GDS (run r26, recorded in run r27): the kit's antenna deck without
the credit for drivers' diffusion, which found no marker (release 1.3: one, on
stage 1's `A_ADDR[3]`, repaired at its cause); its density rules, which fail
because the block carries no fill (Activ 30.7%, Metal1 to Metal5 25.4 to 5.0%,
TopMetal1 5.7%, SRAMs included); and its full rule set with the extra rules,
which found no marker in the block's own layout. All 774 of that run's markers
lie inside the kit's SRAM cells, which the sign-off DRC leaves out as black
boxes: 768 `metal1_pin_Offgrid` edges in the two single-port SRAMs and 6
`M2.c1` enclosures in the row decoder of the two-port SRAM.

The run records are in `runs/` (r25 the first start block with spares, r26 the
first complete release 1.4 layout, r27 the signed-off clean release run). `signoff/pending` is empty, and nothing of release 1.4 is open. The block
still carries no fill, as in release 1.3.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of the start block, of the ECO level on the patched copy (`make eco-ci`) and of
the column (`make column`), takes the block through synthesis, floorplan, scan
flop replacement, power grid, global placement, the spare clusters and detailed
placement, checks the constraints of both
modes and the floorplan targets, runs the sign-off command's early checks on
the placed block and on the synthesized netlist of the patched RTL (`make
eco-early`), then builds the column through placement and runs its early
checks. `make eco-sources`, which copies `rtl/`, `tb/` and `model/` to
`build/eco` and applies the patches in `eco/`, comes first in every target that
reads the copy. On a clean clone of 91b0ee4 with an empty HOME and the lock
beside it, `.ci/run` passed in 10 min 28 s, at low priority beside run r27, and on a
clean clone of 4452e1a, which holds every script change, in 7 min 58 s.

`make signoff` builds the start block from a clean checkout to GDS and the
hand-off views, runs the sign-off command on them and the project's own checks
(scan shift simulation, four-state reset simulation, clock insertion and skew
with the release's bars of 0.30 ns of skew and 1.90 ns of insertion at slow and
no tree cell without a sink, utilization and outline, pin matching, model
accuracy, spare count and distance), and the clock check on the database of
every stage from the tree to the trim (`make clock-stages`, figures only). It
then applies the ECO (`make eco-views`: patched RTL synthesized, cones compared
and mapped onto the spare cell types, patch gates assigned to spares and start
gates left without a load tied off, route of the changed nets below Metal5 with
every other net and the Via4 and Metal5 shapes held, GDS, extraction and views),
runs the sign-off command and the own checks on the ECO'd block
(`make eco-checks`), lists the masks that the ECO changed (`make check-masks`,
start GDS against ECO'd GDS), builds the column from its own netlist to GDS on the
ECO'd block's views and GDS, runs the sign-off command on it and the column's
flat timing (`make check-column-timing`, with the release's 0.35 ns bar on
the column's `clk` skew at slow), and fails where any part fails. Release 1.2's
run r19 took 56 min for the start's build and 52 min 30 s for the rest on 8
cores; release 1.3's run r24 took 1 h 26 min in one piece from a clean
checkout, release 1.4's run r27 1 h 31 min 32 s.
`make signoff RELEASE=1` gives the sign-off command `--release`, which allows
nothing open.

`make views` writes the hand-off views of the start's layout to `build/views`,
and `make eco-views` those of the ECO'd layout to `build/eco/views`: netlist,
SPEF at three corners, LEF abstract, Liberty at three corners, hand-off SDCs
and pin order. The ECO'd block's LEF, Liberty, SDCs and pin order are committed
under `views/` (`make eco-views-update` refreshes them), and the ECO level's
sign-off run checks that they equal a fresh build. Other targets: `make synth`,
`make place`, `make cts`, `make route` (through the clock trim), `make final`,
`make gds`, `make spares`, `make own-checks`, `make check-spares`,
`make check-clock-stage CLOCK_STAGE_DB=...`, `make check-model`,
`make check-floorplan`, `make unit-cells`, for
the ECO `make eco-synth`, `make eco-netlist`, `make eco-place`, `make
eco-route`, `make eco-final`, `make eco-gds`, and for the column `make
column-place`, `make column-route`, `make column-gds`, `make column-pictures`,
`make check-column-timing` and `make column-budgets`, which takes the column's
port budgets again from the committed hand-off SDC. Each stage saves its database under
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
| `eco/` | the patches of the RTL, the model and the benches that add the `ID` register (0x1430), applied to a copy under `build/eco` |
| `views/` | LEF abstract, Liberty models, hand-off SDCs and pin order of the ECO'd layout, written by `make eco-views` |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, for the block and the column |
| `flow/` | synthesis settings and the openroad stages of the block, of the ECO in `flow/eco/` and of the column in `flow/column/` |
| `scripts/` | the project's own checks, view generators and make fragments |
| `signoff/` | sign-off configurations of the three levels, their shared settings, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `designs/` | the design files of the start block and of the ECO level; `design.json` at the top is the column's |
| `runs/` | run table and run records |
