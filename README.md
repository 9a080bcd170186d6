# Cranesbill-MIS

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per cycle, finds other radars' codes in the listen period
that opens each frame, subtracts up to three of them in three successive
cancellation stages, and correlates the result against the radar's own code in
48 sliding range lanes. It is a hard macro in IHP SG13G2 with five SRAMs,
placed four times in a column on the SoC. Release 2.0 runs the compute clock
at 150 MHz (6.666 ns), releases 1.0 to 1.4 at 140 MHz.

![routed layout](doc/images/layout.png)

The picture is the routed ECO'd block of release 2.0's run r37 on the
2,280 x 1,140 um die: period buffers of stages 1 and 2 along the north edge,
code bank, listen buffer and stage 3's period buffer along the south edge, logic
in the middle band and the eastern strip. The column of four,
`cranesbill_mis_column`, is pictured in the specification, section "Column of
four".

## Status

Release 2.0 at 150 MHz is signed off at commit 6d10616 (run r38), and the
commits after it change documents only. The sign-off command gave SIGNOFF PASS
with `--release` at the block, the ECO'd block and the column, and every own
check passed at the release's bars. Run r38 was made in the development folder
on the layout of run r37. Run r39, `make signoff NUM_CORES=8 RELEASE=1` on a
clean checkout of e3803d6 (6d10616 and documents), rebuilt the same GDS in
2 h 38 min and passed at every level with the same figures. Release 1.4 at
140 MHz, commit 91b0ee4 (run r27), stays buildable with `git checkout 91b0ee4
&& make signoff RELEASE=1`.

Release 2.0 closes the same function, die, floorplan, pins, grid, spare
clusters, scan chains, metal-only ECO and column at 6.666 ns. Two RTL changes
in the search unit fix the paths that 6.666 ns breaks at their cause (register
copies of each lane's taps, and the search stop applied last in the hit-list
ranking), and keep the latency at 1,035 cycles and the search at 32,806 cycles.
The model holds the period once and every case folder is written again at
6.666 ns. The ECO sets `ID` to 0x2030 on spare cells in metal only.

The configuration crossing answers only the APPLY that it has taken, and
reloads the hit list snapshot while the ring domain is in reset. Commit dcb27d8
(run r34), the earlier sign-off of release 2.0, does neither: it loses an APPLY
written after a ring reset between a frame start and its search start, and
after a ring reset its hit registers and `SEARCH_CYCLES` first return the copy
taken when the reset began. It stays buildable with `git checkout dcb27d8 &&
make signoff RELEASE=1`. The mend was laid out afresh (runs r35 to r37), so no
ECO script or patch of it exists. `runs/signoff.csv` holds run r38's figures,
written by `signoff run --record` in runs of their own, and the `--release`
runs' record checks passed against them. `signoff/pending` is empty.

The kit's extra DRC rules (`run_drc.py --mp=3 --no_density`, which the
sign-off command leaves out above 10,000 cells) ran on their own on run r37's
ECO'd GDS in 4 h 36 min: all 774 markers lie inside the kit's SRAM cells
(768 off-grid Metal1 pins in the single-port SRAMs, 6 of rule M2.c1 in the
two-port SRAM's row decoder), none in the block's own layout, as on run r31's.
The antenna deck without the drivers' diffusion credit found no marker on the
same GDS (1,496 s on one core). No sign-off item of release 2.0 is open.

Start block and ECO'd block, `cranesbill_mis` (the ECO level's configuration is
`signoff/cranesbill_mis_eco.toml`); release 1.4 from runs r26 and r27 (commit
91b0ee4), release 2.0 from the sign-off runs r38 on run r37's layout (commit
6d10616):

| target | specification or release goal | release 1.4 start | release 1.4 ECO'd | release 2.0 start (r38) | release 2.0 ECO'd (r38) |
|---|---|---|---|---|---|
| `clk` period, `func` | 6.666 ns from release 2.0 | 7.142 ns | 7.142 ns | 6.666 ns | 6.666 ns |
| bench, twelve runs bit-exact against the model | pass | pass | pass (0x1430) | pass | pass (0x2030) |
| `ID` at ring address 0x07 | 0x2030 in release 2.0 | 0x0000 (unlisted) | 0x1430 | 0x0000 (unlisted) | 0x2030 (bench) |
| latency, west pins to east pins | at most 1,045 cycles | 1,035 | 1,035 | 1,035 | 1,035 |
| interferer search, 16 codes | at most 32,832 cycles | 32,806 | 32,806 | 32,806 | 32,806 |
| setup with OCV, slow / typical / fast | met | +0.166, +2.510, +2.997 ns | +0.166, +2.509, +2.997 ns | +0.368, +2.117, +2.543 ns | +0.368, +2.117, +2.544 ns |
| hold, slow / typical / fast | met | +0.233, +0.120, +0.054 ns | +0.233, +0.120, +0.054 ns | +0.228, +0.115, +0.050 ns | +0.228, +0.115, +0.050 ns |
| `clk` insertion and skew over every sink, slow / typical / fast (own check) | 2.7 and 0.6 ns; release: 1.90 ns at slow, skew 0.30 ns | 1.860/0.238, 1.219/0.164, 0.852/0.119 ns | 1.860/0.238, 1.219/0.164, 0.852/0.118 ns | 1.886/0.251, 1.232/0.166, 0.865/0.130 ns | 1.886/0.251, 1.232/0.166, 0.865/0.130 ns |
| clock tree cells driving no sink (own check) | 0 | 0 | 0 | 0 | 0 |
| clock power on the workload (sign-off) | at most 24.5 mW | 21.03 mW | 21.04 mW | 22.45 mW | 22.46 mW |
| power on the workload (sign-off) | at most 108 mW | 96.38 mW | 96.40 mW | 103.17 mW | 103.17 mW |
| cell area (sign-off) | | 964,466 um2 | 964,466 um2 | 974,030 um2 | 974,030 um2 |
| utilization (own outline check) | at most 55%, die unchanged | 52.81% | 52.81% | 53.19% | 53.19% |
| spare cells (own check) | at least 2% of the final cells, every logic cell within 200 um of a cluster | 80 clusters, 2.10%, 166.71 um | 80 spares taken, 2.10%, 166.71 um | 80 clusters, 1,280 of 61,098 cells, 2.09%, 166.71 um | 41 spares taken (39 gates, 2 diodes), 2.09%, 166.71 um |
| static IR drop | at most 3% per rail | 0.09% (1.05 mV) | 0.09% (1.05 mV) | 0.09% (1.09 mV) | 0.09% (1.09 mV) |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| scan shift, four-state reset, pin match (own checks) | pass | pass | pass | pass (31,185 bits) | pass (31,185 bits) |
| Liberty models within 5% of the routed block (own check) | slow, typical, fast | worst 0.15% | worst 0.33% | 1,263 arcs, worst 0.18% | 1,263 arcs, worst 0.15% |
| sign-off verdict | SIGNOFF PASS with `--release` | PASS with `--release` (r27) | PASS with `--release` (r27) | PASS with `--release` (r38), 30 passed | PASS with `--release` (r38), 32 passed, frozen and rebuilt included |

ECO figures, from the ECO level's frozen check and the ECO stages:

| figure | release 1.4 (r26, r27) | release 2.0 goal | release 2.0 (r37, r38) |
|---|---|---|---|
| endpoints with another function | 4: `ring_out_data[4]`, `[5]`, `[10]`, `[12]` | found by the cone comparison | 3: `ring_out_data[4]`, `[5]`, `[13]` |
| patch gates | 79 on spares in 19 clusters | spare types only | 39 on spares in 12 clusters: 15 `nand2`, 10 `a21oi`, 6 `inv`, 5 `nor2`, 2 `o21ai`, 1 `buf_4` |
| cells added, removed, moved, resized (frozen) | 0, 0, 0, 0 | 0, 0, 0, 0, empty `except` list | 0, 0, 0, 0 |
| start gates left without a load | 36 tied off | tied off in place | 20 tied off to the nearest cluster's tie cell |
| antenna repair | 1 spare diode | spare diodes or layer changes | 2 spare diodes connected, no cell added |
| nets rerouted (frozen) | 215 | at most 120 (the change list's 118 and 2 held nets taken up by the route) | 120 (103 routed, 17 gone with the outputs of tied-off gates) |
| Via4 and Metal5 on the changed nets | 4 nets, 8 Via4 and 4 Metal5 shapes, all kept | held | 4 nets, 8 Via4 and 6 Metal5 shapes, all kept |
| layers changed (own mask list) | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal4 and Via1 to Via3 | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| base layers (frozen), fill included | unchanged | unchanged | unchanged |

Column, `cranesbill_mis_column`, on the ECO'd block:

| target | specification or release goal | release 1.4 (r26, r27) | release 2.0 (r38) |
|---|---|---|---|
| column bench, five runs bit-exact against the model, on the patched RTL | pass | pass, `ID` 0x1430 | pass, `ID` 0x2030 |
| latency of every channel | at most 1,045 cycles, all equal | 1,035 cycles | 1,035 cycles |
| setup and hold, hand-off budgets from the instance clock pins | met at every corner | +1.376 ns setup slow, +0.144 ns hold fast | +1.042 ns setup slow, +0.140 ns hold fast |
| flat timing, every port against the mean register arrival (own check) | 2.9, 3.6, 3.2 and 18 ns | met, worst +0.116 ns | met, worst +0.113 ns |
| flat timing between instances (own check) | met at every corner | markers +3.555 / +0.648 ns, ring +29.96 / +0.701 ns | markers +3.418 / +0.451 ns, ring +32.15 / +0.693 ns |
| `clk` insertion and skew over every sink of the column, flat (own check) | 2.7 and 0.6 ns; release: skew at most 0.35 ns at slow | 2.484/0.259 slow ns | 2.502/0.270 slow, 1.595/0.169 typical, 1.088/0.133 fast ns |
| instance clock pins, arrival spread (flat) | within 40 ps at every corner | 4 ps or less | 4 ps or less |
| static IR drop, column and block added | at most 3% per rail | 0.15% + 0.09% | 0.16% + 0.09% |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| sign-off verdict | SIGNOFF PASS with `--release` | PASS with `--release` (r27) | PASS with `--release` (r38), 31 passed |

The run records are in `runs/` (r28 and r29 the trials at 6.666 ns, r30 the
first complete release 2.0 layout, r31 the layout with the corrected tree, r32
the release run that built another layout, r33 the views of the corrected
flow, r34 the first release 2.0 sign-off, r35 to r37 the layouts of the mended
crossing, r38 their sign-off).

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
reads the copy. On a clean clone of bc85013 with an empty HOME and the lock
beside it, `.ci/run` passed in 9 min 52 s, on a clean clone of 58f6522
(the views of run r31) in 16 min 49 s, and on a clean clone of abb3f03 (the
flow with mirroring in a session of its own and the views of run r33) in
12 min 46 s, and on a clean clone of 866219a (the views of run r37) in
27 min 28 s beside the sign-off runs of r38, all at low priority beside other
runs.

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
checkout, release 1.4's run r27 1 h 31 min 32 s. In release 2.0's run r30 the
start block took 57 min from synthesis to its views on 8 threads, and release
2.0's run r34 took 1 h 58 min 47 s in one piece, beside the kit DRC runs.
`make signoff RELEASE=1` gives the sign-off command `--release`, which allows
nothing open.

`make views` writes the hand-off views of the start's layout to `build/views`,
and `make eco-views` those of the ECO'd layout to `build/eco/views`: netlist,
SPEF at three corners, LEF abstract, Liberty at three corners, hand-off SDCs
and pin order. The ECO'd block's LEF, Liberty, SDCs and pin order are committed
under `views/` (`make eco-views-update` refreshes them), and the ECO level's
sign-off run checks that they equal a fresh build. Other targets: `make synth`,
`make place`, `make cts`, `make route` (through the clock trim), `make final`,
`make gds`, `make spares`, `make own-checks`, `make layout-picture` (the picture above), `make check-spares`,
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
| `eco/` | the patches of the RTL, the model and the benches that add the `ID` register (0x2030 in release 2.0), applied to a copy under `build/eco` |
| `views/` | LEF abstract, Liberty models, hand-off SDCs and pin order of the ECO'd layout, written by `make eco-views` |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, for the block and the column |
| `flow/` | synthesis settings and the openroad stages of the block, of the ECO in `flow/eco/` and of the column in `flow/column/` |
| `scripts/` | the project's own checks, view generators and make fragments |
| `signoff/` | sign-off configurations of the three levels, their shared settings, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `designs/` | the design files of the start block and of the ECO level; `design.json` at the top is the column's |
| `runs/` | run table and run records |
