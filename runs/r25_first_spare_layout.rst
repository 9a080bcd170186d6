r25: first release 1.4 start block with spare clusters
=====================================================

The start block was built from synthesis to GDS at commit 8c55cb6 (the
``spares`` stage, the tree buffers placed clear of the clusters, the Metal2
obstructions over spare outputs), with 8 threads, and signed off at the block
level. The globally placed database has the md5 of run r24's
(66fc8f2ad5483dec44da41b72cabca6d), so every difference below comes from the
spare clusters.

.. code-block:: text

   spare flops on clk reset by range_rst_n (43 flops there)
   spare flops on ring_clk reset by ring_domain_rst_n (415 flops there)
   spare clusters: 80, 1280 spare cells, 2.53% of 50501 standard cells
   chain lengths: 849 850 849 850 849 849 850 849 438
   [INFO RSZ-0042] Inserted 715 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 6942 tie sg13g2_tiehi instances.
   spare outputs under a Metal2 obstruction: 1040
   router violations: 0
   spares: PASS 80 clusters, 1280 spares of 60752 cells (2.11%), worst distance 166.71 um
   clock_tree: PASS insertion delay at most 1.885 ns, skew at most 0.279 ns over 6803 sinks at slow, typ, fast
   SIGNOFF FAIL cranesbill_mis (not signed off): 28 passed; failed: goals, record

Spares. The stage laid 80 clusters on the 165 um grid, 77 on ``clk`` and 3 on
``ring_clk`` by the flops around them, before the chains were stitched. Tie
repair in detailed placement inserted exactly as many tie cells as in run r24,
so it left the dont_touch tie nets of the clusters alone. The first attempt of
the stage set the cells dont_touch before their supplies were joined, and
``global_connect`` skips dont_touch cells (ODB-0383), so every spare had open
supply pins; the stage now joins the supplies first. The spare check, run on
this database with the script of the next commits, found every cluster
complete, a share of 2.11% and every logic cell within 166.71 um of a cluster.

Sign-off. Every check but two passed, equivalence, LVS, DRC, the antenna
check and the routing check among them. The record check failed on the
excepted endpoints (4,132 against 3,978 recorded), which the spare flops
raise and which ``--record`` renews. The goals check failed on two of the
release's goals:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3 (r24)
     - r25
     - goal
   * - setup slack at slow
     - +0.200 ns
     - +0.158 ns
     - at least +0.161 ns
   * - hold slack at fast
     - +0.040 ns
     - +0.025 ns
     - at least +0.026 ns
   * - ``clock_power_mw``
     - 20.62 mW
     - 21.02 mW
     - at most 22.0 mW
   * - ``power_mw``
     - 95.46 mW
     - 96.36 mW
     - at most 97.0 mW
   * - ``cell_area_um2``
     - 946,355 um2
     - 963,350 um2
     - at most 970,000 um2
   * - utilization (own outline check)
     - 52.10%
     - 52.77%
     - at most 55%
   * - ``clk`` insertion and skew (own check)
     - 1.845, 0.259 ns
     - 1.885, 0.279 ns
     - at most 1.90, 0.30 ns

Hold. The three worst hold paths at the fast corner all start at a spare flop
and end at the scan input of the next flop in its chain (+0.025, +0.047 and
+0.058 ns), the next of any other kind at +0.057 ns. A spare flop hangs on an
ungated leaf of its region, while the flops that it shifts into are mostly on
the gated leaves of the search lanes and the stages, which arrive up to
0.17 ns later. The flow's hold repair had left the worst hop at +0.090 ns on
placement parasitics, 0.065 ns above what sign-off read after the route and
the clock trim. Fix: after the last hold repair, every hop out of a spare flop
with less than 0.15 ns of hold at the fast corner gets a delay cell
(``sg13g2_dlygate4sd1_1``) at the scan input (28 hops on this database).

Setup. The worst path is release 1.3's kind, a search lane accumulator, at
+0.158 ns at sign-off against +0.321 ns at the end of the repair stage
(release 1.3: +0.200 against +0.374 ns). The flow's setup margin of 0.3 ns
therefore does not cover the measured gap of 0.16 to 0.17 ns plus the goal.
Fix: ``SETUP_MARGIN`` 0.35 ns.

Antenna. The antenna deck without the drivers' diffusion credit was not run on
this GDS. Its release 1.3 marker was traced on run r24's block GDS (the deck
took 12 min 54 s there) to a signal net, not a tie net: stage 1's ``A_ADDR[3]``,
driven by a buffer 210.6 um from the pin over 179.7 um of Metal3. The marked
gate lies inside the macro, 15 um east of ``B_BIST_CLK`` and ``B_BIST_MEN``,
because the macro's own Metal3 runs west from the ``A_ADDR[3]`` pin, and that
metal (up to 17 um2 a pin) is not in the LEF's antenna figures that the
flow's check reads: the flow read the net at 186.3, the deck at 200.5. Every
SRAM tie pin already has a tie cell of its own within 61.3 um. Fix: detailed
placement gives every macro data, address and control input whose net spans
over 60 um a buffer beside the pin, with a dont_touch net to the pin, and stops
where such a net spans over 80 um after legalization (run r26).

Not run: the hand-off views, the model accuracy check, the ECO and the column
on this start block. The ECO's netlist and assignment stages ran on a copy of
it (79 patch gates on 79 spares in 19 clusters, 36 start gates tied off, no
cell added, removed, moved or resized).
