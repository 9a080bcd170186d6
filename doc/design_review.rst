Cranesbill-MIS design review
============================

Before design work began, the plan of Cranesbill-MIS was reviewed for faults
against the statement of work, each fault shown by a concrete failing case.
Findings D1 to D12 come from the first review and R1 to R6 from a second one.
The fixes are part of the *Cranesbill-MIS specification* and the
*Cranesbill-MIS interface*.

Tests are the testbench runs, named by their ``+case`` argument, and every run
named passes on the RTL. The flow checks are the CI floorplan check and the
placement run. A row marked open has a part that no run covers yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A write sent with hop count 1 is decremented to 0 by instance 1 and then
       written by instances 2, 3 and 4, and a read at hop count 0 returns
       instance 4's value.
     - serious
     - Each node decrements every header that it forwards, the one it acts on
       included, and acts only on a count of 0 on arrival. Broadcast writes are
       acted on by all nodes.
     - ring
   * - D2
     - The data word of a read at hop count 0 must be replaced on its way into
       the node register, which the rule of no logic in front of input
       registers forbids.
     - serious
     - The decrement and the read replacement sit between the ring input pins
       and the node register, within the 21.5 ns that the 18 ns port budgets
       leave. The frame markers keep a plain register.
     - ring, and the ring port budgets in sign-off timing, run r07 (setup and hold met on every ring port path).
   * - D3
     - With ``FRAME_LENGTH`` 3 the next frame's stage 1 load window (cycles 769
       to 1024) overlaps stage 3's (517 to 772) on the single-port code bank,
       and a spurious listen flag two periods after a frame start keeps the
       search from ever starting.
     - serious
     - ``FRAME_LENGTH`` is at least 4, and a listen flag one to three periods
       after a frame start is a framing error and is ignored.
     - framing, codes_frame
   * - D4
     - ``ring_rst_n`` falls 0.3 ns before the ``clk`` edge that takes an APPLY,
       and the compute domain captures a half-reset shadow set. A compute reset
       in the cycle of a bank write writes a wrong word at a wrong address,
       which survives reset.
     - serious
     - A capture is kept only if its request is still present four ``clk``
       cycles later. Flops that drive SRAM pins are reset on clock edges only
       (see R3).
     - reset_compute, reset_ring, reset_both
   * - D5
     - A bank write to word 60 that reaches the compute domain during stage 1's
       load window is executed in a free cycle. Stage 2 then loads the new chip
       for a hit found with the old code, while stage 1 loaded the old one.
     - serious
     - A bank write is executed only in one slot per frame, after the third
       load window and before the search, or at once while no frame runs. A
       second write while one is pending is refused and flagged.
     - bank_writes
   * - D6
     - When ``ACTIVE_STAGES`` drops from 3 to 2, stage 3 replays the last period
       of the previous frame with A = 0 and leaves interferer 3 in it.
     - serious
     - The stage gate is sampled with chip 0 of each period and travels with
       that period's sum and amplitude.
     - active_stages
   * - D7
     - The north row is 1,405.66 um of macro against the 1,386.67 um of the
       western two thirds of a 2,080 um die, and with halos it ends inside the
       region planned for the range correlator and the pass-through pins.
     - serious
     - The rows' real extents are stated (1,465.66 um from the west core edge
       in the north row), and the eastern strip and the pin window are derived
       from the queried macro boxes plus halo.
     - The CI floorplan check (scripts/check_floorplan.py) on every placed database, and the sign-off macros and placement checks, run r07.
   * - D8
     - All I samples at -2048 against an all-one code give S = +2^19, which
       wraps in 20 bits, and S = 524,160 rounds to A = -2048 instead of +2048.
     - minor
     - Stage and search sums have 21 bits, A has 13, and the replay is formed
       in 14 bits before saturation. The range lanes keep 20 bits and wrap in
       the single case that the specification states.
     - arithmetic
   * - D9
     - The plan asked for 133 periods for a search of 16 codes, although its hit
       list is final at T + 33,586, inside 132 periods (33,792 cycles).
     - minor
     - The condition is 818 + 2048 N < 256 ``FRAME_LENGTH``, which gives 132 for
       16 codes.
     - workload, codes_frame
   * - D10
     - In the first frame after reset, a stage that shifts its code in serially
       finishes in cycle 258, after chip 0 of period 1 has read position 0 in
       cycle 257.
     - minor
     - Each register position is written when its bank data arrive, three
       cycles after the read.
     - framing, with the first frames after a framing error and hits at lags
       0, 1 and 255
   * - D11
     - ``rst_n`` of instance 2 pulsed across a listen chip holds ``fm_out`` low,
       and instances 3 and 4 miss the listen flag.
     - minor
     - The marker and ring pass-through registers have no reset, and a node in
       reset forwards the ring words.
     - reset_compute, reset_ring
   * - D12
     - The statement of work quotes 32,768 cycles for the search and the plan
       allowed 32,832 without saying what is counted.
     - minor
     - ``search_cycles`` counts from the first listen-buffer read to the cycle
       in which the hit list is final, which is 2048 N + 38.
     - workload, with ``FIGURE search_cycles``
   * - R1
     - Instance 2, held in ring reset, forwards headers unchanged. A read sent to
       instance 3 with hop count 2 then reaches instance 4 with count 0, and
       instance 4 answers.
     - serious
     - The hop count of each header is decremented whether or not the node is
       in ring reset. Only acting on packets stops in reset.
     - reset_ring, and reset_ring of the column bench, which holds
       instances 0, 2 and 3 of four each alone in ring reset with reads of
       every node and beyond in flight, and instance 1 while a broadcast
       APPLY passes
   * - R2
     - A frame ended by a missed listen flag left the search running with no
       frame, so a bank write was executed at once under the running search,
       and the next frame's stages loaded codes other than those their hits
       were found with.
     - serious
     - A missed listen flag ends the search as truncated, and a bank write
       executed while no frame runs clears the hit list.
     - bank_writes
   * - R3
     - A bank write's held address is reset at once while its write enable,
       reset through the synchronizer, stays high for up to three cycles, and
       word 0 is overwritten.
     - serious
     - The SRAM pin flops and their input cones use one reset that is asserted
       and released on ``clk`` edges.
     - reset_compute
   * - R4
     - A packet addressed beyond the last instance was to return with a
       non-zero count, but a read of instance 0 sent with count 0 also returns
       non-zero (60 in six bits), and the SoC cannot tell whether a node acted.
     - minor
     - The hop count is 6-bit two's complement and the SoC sends 0 to 31. A
       returned count is negative if the packet passed the node it was
       addressed to, zero or positive if it was addressed beyond the column. A
       node in ring reset does not act, which the count does not show (found
       by the column bench and written into the interface).
     - ring, and ring and reset_ring of the column bench
   * - R5
     - A broadcast APPLY whose data word reaches the first instance 450 ns
       before its listen chip must be taken there and by the second instance,
       but reaches the third and fourth with only 384 and 351 ns to spare.
       They may switch one frame later.
     - minor
     - The 400 ns rule holds for each instance. In a column of four the SoC
       sends a broadcast APPLY at least 520 ns (400 ns plus three ring hops)
       before the listen chip reaches the first instance, or accepts that the
       instances switch in different frames.
     - ring, for one instance, and apply_timing of the column bench for
       four: broadcast APPLYs at 520 ns, one ring cycle later and at every
       40 ns of lead below, each instance taking every APPLY in one frame
   * - R6
     - The plan did not say whether a chip with ``smp_valid`` low is skipped,
       held or zeroed, nor whether ``rb_valid`` marks bins that contain one, so
       the model and the RTL could differ.
     - minor
     - Such a chip keeps its place in the period and is processed as zero.
       ``rb_valid`` follows the bin schedule alone.
     - sample_valid, active_stages

The first review also worked through the following and found them sound: the
rounding formula at -384, -383, -128, -127, 127, 128, 383 and 384, the magnitude
width, the search's pass, lag and ranking order with its tie rule, the two-port
write and read addresses and the 258-cycle stage, the latency in every
configuration, the range lanes and own code delay line across an ``OWN_CODE``
change, the SRAM read path at the slow corner, the area at 54% on the trial die,
the pin counts per edge, and the static drop at the estimated power.

Implementation findings
-----------------------

The implementation was read at commit 58cc2d4 (run r08), without a flow run.
Each finding was fixed at its cause, and the clean runs r09, r11 and r12 carry
the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - id
     - finding
     - outcome
     - evidence
   * - F1
     - Synthesis gave 49,535 buffers beside 44,959 logic cells, all removed
       again at the floorplan. The sign-off size check counted 94,496 cells
       against its bound of 96,000.
     - The buffers came from ``buffer -c`` at the end of the flow's ABC area
       script. ABC now runs with the project's own script, which maps and
       sizes the same way without that step. Nine buffers remain, on the
       tied-low scan outputs, and the floorplan removes them before the scan
       stage connects the chain ends.
     - size check: 44,970 cells (r09 to r12), 94,496 before (r08)
   * - F2
     - The README set the project's count of logic cells against the bound of
       the sign-off command's count.
     - The README gives the sign-off figure beside its bound, and the
       project's own count in a row of its own.
     - README, target table
   * - F3
     - The specification's units table and area section still gave the first
       plan's estimates for 64 lanes.
     - The units table gives synthesized cells and flops of every unit at 48
       lanes, and the text gives the cost of a lane, which puts the design
       about 40% above the statement of work's estimate.
     - specification, Units and Lane count; ``make unit-cells``
   * - F4
     - Clock tree buffers took the names of the nets they drive, and the final
       stage renamed them.
     - Tree buffers take a ``_buffer`` suffix where they are made, and the
       renaming is gone from the final stage.
     - LVS and gate-level simulation of r09, r11 and r12 pass
   * - F5
     - The loop over macro pins was written twice, and the utilization sum
       three times.
     - One procedure returns the macro clock pins or the other inputs. The
       utilization is computed once, in the checks' common module, and the
       flow reports run the outline script for it.
     - ``flow/macro_inputs.tcl``, ``scripts/check_common.py``

Column level
------------

The plan of the column of four and its limits were read for faults before the
column was built, by working the release 1.0 views and figures through it. The
five findings below were fixed in the plan and the column's limits, and the
column's sign-off configuration, its constraints and its own checks carry the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The column has no registers, so its port budgets would count from the
       ideal edge at the column's clock port. The block's arc from ``clk`` to
       ``fm_out_listen`` (3.240 ns at slow, 3.40 ns with the 5% derate), a
       port buffer and the feed delay F exceed the 3.742 ns left by a 3.2 ns
       budget once F passes about 0.2 ns, and inputs fail hold at fast by 0.6
       to 0.9 ns the other way.
     - serious
     - The column's limits give no port budgets. Its constraints take the
       block's hand-off budgets and count each from the clock pin of the
       instance behind the port, which takes F out. The flat timing holds
       every port to 2.9, 3.6, 3.2 and 18 ns against the mean register arrival
       of all four instances.
     - column sign-off (sdc, slack), ``make check-column-timing`` port groups
       at slow, typical and fast, run r17
   * - C2
     - The block's skew is 0.555 ns at slow, so a spread of 50 ps between the
       instances' clock pins gives 0.605 ns over the column.
     - serious
     - The four pin arrivals lie within 40 ps at every corner, from a
       symmetric feed whose leaf cell gives the models' input transition.
     - flow feed report and ``make check-column-timing`` clock table, run r17
   * - C3
     - Both levels held their own drop to 3%, so a column grid at 2.95% passes
       with the block's 0.12% on top, 3.07% in all.
     - serious
     - The two drops add, and their sum stays within 3% on each rail.
     - column sign-off (ir) and the run record's drop table, run r17
   * - C4
     - With the block's modules in the column's coverage and mutant checks,
       the column bench would need about 3.3 million instance-cycles to reach
       the block's bars, far over the 40 s that all runs may take.
     - serious
     - The column bench covers what the column adds, and the block's modules
       are judged at the block's level. They are kept free of mutants at the
       column. The sign-off command does not let them be left out of coverage,
       because the column file alone has no procedure, and the column's runs
       reach both bars on them.
     - column sign-off (bench, coverage, mutants, gatesim), run r17
   * - C5
     - The port buffers and the clock feed sit outside every instance, where
       the planned TopMetal2 stripes had no rails or straps below them.
     - serious
     - The TopMetal2 stripes cover the margin, and its rows get Metal1 rails
       fed from TopMetal1 straps that the stripes cross.
     - column early sign-off in CI, column sign-off (grid, ir), run r17

The same reading found sound the marker and ring paths between abutted
instances, the 20 pin pairs at an offset of 0 um, a stack of
2,280 x 4,560 um, the latency of 1,035 cycles on every channel, the markers and
ring passing an instance in reset, and the shift mode within each channel.

Functional ECO (release 1.2)
----------------------------

The plan of the functional ECO was read for faults before the ECO was built,
against the project as built in release 1.1. Seven faults were found, three of
them serious. The plan, the ECO level's configuration and the column's carry
the fixes. The bench runs named are those of ``tests/cases/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The frozen table listed the fill cells, which the frozen check does not
       compare, so the entry matched no change and failed. It left out the
       start gates that the netlist change removes, which then showed as
       removed under placement and failed that item.
     - serious
     - ``except`` names the removed clock buffer and every start gate that the
       netlist change removes, as the netlist stage lists them, with a reason.
       Fill is not listed.
     - the ECO level's frozen check (``cells_added``, ``cells_removed``,
       ``cells_moved``, ``nets_rerouted``), run r19
   * - E2
     - A stock detailed route on the routed database also moves neighbouring
       wires and the clock trunks, and clears a DRT-1231 stop by destroying
       wires of untouched nets. ``nets_rerouted`` then exceeds any bound set
       from the changed nets, and a moved trunk shifts every ``clk`` sink,
       where release 1.1 leaves 24 ps of the column's skew limit and
       +0.026 ns of hold at fast.
     - serious
     - The changed nets are routed in a scratch session with every other net
       held as special wiring, and spliced back. The ECO level measures
       clock insertion, skew and hold at every corner again.
     - the ECO level's sign-off run, its frozen check and its own clock
       check, run r19
   * - E3
     - With only the column's ``[[macro]]`` changed, the column's stream still
       merges the release 1.1 GDS from the start's final folder and fails the
       macro GDS comparison, and its flat timing passes on the release 1.1
       netlist and parasitics.
     - serious
     - The ECO writes to folders of its own under ``build/eco``. The column's
       ``[[macro]]``, stream and flat timing all take the ECO'd block's files,
       and ``[[macro]]`` names the ECO level's report.
     - the column's sign-off run (macros, drc on the merged GDS) and its flat
       timing on the ECO'd block, run r19
   * - E4
     - The block's ring case reads 0x07 and expects 0x0000, so the patched RTL
       fails the bench, and gatesim, coverage and mutants with it. The start
       level still needs that expectation.
     - minor
     - The patched model writes the ECO's cases into folders of their own,
       which the ECO level's and the column's benches read. The release 1.1
       cases stay.
     - ring, reset_compute, reset_ring and reset_both, which read ``ID``
       without a reset, in each reset state and after each release
   * - E5
     - A node in ring reset returns a read's data word unchanged, so an ``ID``
       read sent with the data word 0 returns 0x0000, the answer of
       release 1.1.
     - minor
     - The SoC sends 0xFFFF as the data word of an ``ID`` read, and the
       interface gives the three answers.
     - reset_ring and reset_both, and reset_ring of the column bench, each
       reading ``ID`` during a ring reset
   * - E6
     - On a clean checkout the patched copy does not exist yet, so the design
       checks of the ECO level and of the column fail on missing files. The
       ECO level had no early run in CI.
     - minor
     - ``make eco-sources`` is a prerequisite of every check that reads the
       copy. CI runs the ECO level's lock, design, bench, coverage and mutant
       checks and its early run on the resynthesized netlist.
     - ``make ci`` on clean clones of c9f765f and cd72fc8 with an empty HOME
   * - E7
     - The release 1.2 views overwrite the files that the start level's
       rebuilt check compares with its release 1.1 build, so an arc that moves
       by more than 1% or 0.5 ps fails the start level. The plan also named
       GDS, netlist and SPEF among the committed views.
     - minor
     - The committed LEF, Liberty, SDC and pin order are the ECO'd block's and
       are compared by the ECO level alone. The start level has no rebuilt
       entries. GDS, netlist and SPEF are built and never committed.
     - the ECO level's rebuilt check and the start level's sign-off run
       without rebuilt entries, run r19

The same reading found sound that 0x07 lies outside the decode of the shadow
set, so writes and broadcast writes to it have no effect, that no flop is added
and the scan chains, clock gates and crossings are unchanged, that the changed
logic lies on ``ring_clk`` paths with ample slack, that the lock check accepts
an ECO configuration that includes the block's locked limits, and that the
column's levels check finds the ECO'd block's report by its GDS and top name.

Clock tree and power recovery (release 1.3)
-------------------------------------------

The plan of release 1.3 was reviewed for faults before the re-spin was built,
against the project as built in release 1.2. Five faults were found, four of
them serious, and the plan was corrected. The fixes are described in the
*Cranesbill-MIS specification*, section "Clock tree and power recovery
(release 1.3)".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan balanced the leaves on routed clock parasitics and then held
       the clock wiring, but the repair stage still added macro input buffers
       and hold buffers and legalized, the global route repeated
       design repair and legalization, and antenna repair added diodes. Only
       tree buffers were fixed, so flops moved away from their balanced wires,
       and the coupling of signal wires beside the unshielded leaves was left
       out of the balance. Routing added about 0.2 ns in release 1.0 (0.356
       to 0.555 ns), and a miss of the 0.30 ns bar would have shown only at
       sign-off.
     - serious
     - Every cell change comes before the clock is routed, and then the flops,
       clock gates and tree cells are set FIRM. After signal routing and
       antenna repair the block is extracted and the skew is trimmed at the
       leaf drivers, with only their nets rerouted in a scratch session in
       which every other net is held. The skew is measured after every stage
       that can change it.
     - the own clock check after each such stage (``make
       check-clock-stage``), runs r21 and r22, and the clock check at
       sign-off at slow, typical and fast
   * - P2
     - Hold repaired at the fast corner alone brings back the SRAM hold
       misses at slow. Run r07 failed hold at slow into
       ``u_stage1/u_buffer/u_macro/A_DIN[0]`` by -0.114 ns, because an SRAM's
       hold requirement grows with its input slew. Downsizing the macro input
       buffers after hold repair would raise that slew again (r07:
       ``A_DIN[4]`` at 0.715 ns against 0.595 ns) with no repair after it.
     - serious
     - Hold is repaired at slow, typical and fast with the extra margin at the
       macro inputs. The downsizing keeps the macro input buffers and the hold
       buffers, and hold is repaired again after it.
     - the sign-off slack check at slow, typical and fast in both modes, run
       r22
   * - P3
     - The flow repairs at nominal RC with a 0.3 ns margin, and run r09 read
       +0.326 ns in the flow on a path that sign-off read at +0.139 ns with
       maximum RC. Paths downsized to +0.30 ns in the flow would land near
       +0.11 ns at sign-off, under the goal of +0.161 ns.
     - serious
     - The downsizing runs before the clock is routed, with a setup margin of
       0.5 ns that covers the measured gap of 0.19 ns.
     - the sign-off setup slack at slow against its goal, with the count of
       downsized cells in run r22
   * - P4
     - The committed record figures (``runs/signoff.csv``) hold 112.3 mW for
       the block and 449.4 mW for the column, and the record check allows 2%,
       so a block at 105 mW fails every level with ``--release``. The
       committed ECO cases expect 0x1230, so a patch that sets the minor
       number to 3 fails the ECO level's bench, coverage, mutants and gatesim,
       and the column's bench, at the first landing.
     - serious
     - The patched model writes the ECO's cases again, and they are committed
       with the patch. The record figures are renewed with ``--record`` on the
       first complete release 1.3 layout of each level, with a run record,
       before the clean release run.
     - CI on a clean checkout after the patch change, and the record check in
       the release run
   * - P5
     - The plan measured the power split with a script of its own, although
       the sign-off power check already reports clock, sequential,
       combinational, macro and leakage power (run r07: clock 36.8 and macros
       27.2 of 112.8 mW). The script would have copied a sign-off check.
     - minor
     - The clock power goal is set on the sign-off figure ``clock_power_mw``.
       Release 1.2's split is taken from one run of the sign-off power check
       alone on a rebuild of release 1.2 (run r20), because run r19's reports
       were not kept.
     - the goals check at the block and ECO levels, run r22

The review also found sound that a skew of 0.30 ns in the block plus at most
40 ps between the instances' clock pins stays under 0.35 ns over the column
(run r19 added 21 ps), that the column's hand-off budgets follow from the mean
register arrival, so deriving them again from the new views covers them, that
the netlist stage finds buffers without a sink by query, so an empty physical
part of the ECO needs no change of its script, that the new ID constant adds
one changed endpoint behind the same decode and no flop, that the skew at
typical and fast scales with the skew at slow (0.376 and 0.264 ns against
0.555 ns in run r19), and that CI stops at global placement, which the re-spin
does not change.

Spare cells and a metal-only ECO (release 1.4)
----------------------------------------------

The plan of release 1.4 was reviewed for faults before the spare cells and the
metal-only ECO were built, against the project as built in release 1.3. Four
faults were found, three of them serious, and the plan was corrected. The fixes
are described in the *Cranesbill-MIS specification*, sections "Spare cells
(release 1.4)" and "Metal-only ECO (release 1.4)".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan tied the clock and reset of each of the 76 spare flops low.
       The constraint check at the end of detailed placement then reports 76
       unclocked register pins and stops the flow, so CI fails at its first
       landing. The tree scripts stop on a register clock pin without an
       arrival, and the floorplan and scan checks find 76 flops on no chain
       at both block levels.
     - serious
     - The spare flop is an ordinary scan flop in the base layers. Its clock
       pin is on the clock of the flops around it and becomes a leaf sink of
       the tree, its reset is that domain's synchronized reset, its data input
       is tied low, and the scan stage stitches it into a chain of its domain.
       The clusters are therefore made before the chains are stitched. An ECO
       rewires only the flop's data input and output.
     - CI's flow and early checks on the placed database, the clock tree
       stage, and the scan shift simulation at both block levels, in run
       records r25 and r26 and the clean release run r27
   * - S2
     - The ECO route removes and routes again the whole wire of each changed
       net. In release 1.3, 62 of the 128 changed nets were start nets reused
       as cone inputs, and Metal5 carries signal wiring in the east strip
       (4.9% of the die in run r23, about 2.8% of it the SRAM stripes). A
       changed net with a Metal5 run comes back below Metal5, and the held
       Via4 and Metal5 fail the frozen check and the mask list.
     - serious
     - The netlist stage lists the changed nets that have Via4 or Metal5
       wiring in the start. The route keeps those segments held and cuts or
       extends only the wiring below Metal5. Where that cannot be done, Via4
       and Metal5 join the ECO's masks, and the frozen table and the run
       record give the nets and the reason.
     - a count of the Via4 and Metal5 shapes of the listed nets before and
       after the ECO, the frozen check's layers item and the mask list, in
       run record r26 and the clean release run r27
   * - S3
     - Spare outputs are open, so the start route may run Metal2 over them. An
       ``sg13g2_nand2_1`` output has about two Metal2 access tracks, and with
       every other net held, one crossed track can leave it unreachable while
       no other spare is chosen. Metal2 takes about a fifth of its tracks over
       the cell area, so among 60 to 80 patch outputs a blocked one is likely.
     - serious
     - From the global route on, every open spare output pin lies under a
       Metal2 routing obstruction. A patch gate is assigned to the nearest
       free spare of its type at which every pin has a free Metal2 landing,
       by the test of the ECO placement.
     - a pin access report of the spare pins on the start database, and the
       ECO's scratch route without a violation, in run record r26
   * - S4
     - The spares were sized for about 47,000 cells, but run r22 placed 59,441
       without fill and decap. Sixty clusters of 16 are 960 spares, 1.6% of
       the block, under the plan's own bar of 2%. At the count needed, the
       spares leave only about 2,650 um2 under the planned cell area goal of
       965,000 um2 for the repair stages.
     - minor
     - With the spares counted among the cells, 2% asks for 1,213 spares, or
       76 clusters of 16. A pitch of 165 um over the free cell area gives 80
       clusters. The cell area goal is 970,000 um2: release 1.3's cell area,
       the spares and about 0.8% for the repair stages.
     - the own spare check on the start block and the sign-off cell area
       goal, in run records r25 and r26 and the clean release run r27

The review also found sound one tie cell in each cluster for its 24 loads,
because design repair and the sign-off fanout check skip constant drivers, that
the change to 0x1430 touches ``ring_out_data[4]``, ``[5]``, ``[10]`` and
``[12]``, four cones in the ring domain with more than 20 ns of slack, and that
the power, clock and utilization goals and the column's skew bar hold with the
spares in place.

150 MHz speed grade (release 2.0)
---------------------------------

The plan of release 2.0 was reviewed for faults before the model, the RTL and
the layout were changed, against the project as built in release 1.4. Three
faults were found, one of them serious, and the plan was corrected. The fixes
are described in the *Cranesbill-MIS specification*, section "150 MHz speed
grade (release 2.0)", and in the *Cranesbill-MIS reference model*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The model held the period as 7,142 ps and as the literal 7142 in six
       places of its case writer, and sized each case's ring stimulus from it.
       The sign-off bench runs at the first clock's period, so in case
       ``reset_compute`` (107,961 cycles) the watchdog fires at 720.3 us while
       the ring stimulus lasts to 771.1 us, and ring events placed at
       1,400 x 7,142 ps land in other frames than the model expects. At a
       ratio of 6.0 the clocks drift by only 4 ps a ring cycle, so events
       placed by drift would test few phases.
     - serious
     - The model holds the ``clk`` period once (6,666 ps) and every case takes
       its times from it. Reset and crossing cases place their events at
       chosen phases of the two clocks. Every case folder (block, ECO, column)
       is written again, and the ECO's model patch is derived again.
     - the locked benches at 6.666 ns on the block, the ECO copy and the
       column, with coverage and mutants, in CI; run r29's commit
   * - V2
     - Eighty spare clusters hold 2% only up to 64,000 cells. Release 1.4 ended
       at 60,833, and a 150 MHz layout adds register copies, their tie cells
       and setup buffers, so at 62,800 other cells the share falls to 1.998%.
     - minor
     - The cluster pitch is set from the trial's projected final cell count
       with about 2% in hand, and the distance check runs again.
     - the trial of run r29 (61,371 cells after repair, 80 clusters needed no
       more than 64,000) and the own spare check on the release 2.0 start
       block
   * - V3
     - The release's mask-list bar named Metal1 to Metal4 and Via1 to Via3
       only, while the ECO's frozen table lets Via4 and Metal5 join the masks,
       with a reason, where a changed net's Metal5 wiring cannot be kept. On a
       new start one such net would pass the frozen check and the mask list
       and fail the bar.
     - minor
     - The bar is release 1.4's: Metal1 to Metal4 and Via1 to Via3, with Via4
       and Metal5 only on listed nets that have start wiring there.
     - the own mask list on the release 2.0 ECO'd GDS

The review also found sound the budgets at 6.666 ns (0.568, 0.706 and 0.846 ns
on the SRAM reads, 3.27, 2.97, 3.27 and 2.87 ns at the ports), the 0.476 ns of
slack lost by every path, the 10 cycles of latency and 26 search cycles left,
with a frame length of 132 periods still holding the full search, the power
bars (about 107.4 and 23.4 mW expected), the 55,090 um2 of cell area left under
55% utilization, the compute reset's minimum length of 180 ns at 6.666 ns
against the 200 ns required, and ``ID`` 0x2030 for major 2, minor 0 and 48
lanes.
