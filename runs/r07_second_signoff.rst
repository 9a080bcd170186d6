r07: sign-off run on commit 4b50dad
===================================

The same layout with the cell names fixed, from commit 4b50dad, run with
``signoff run signoff/cranesbill_mis.toml`` (``build/signoff/full2``). 26
checks passed, among them drc, lvs, routing, antenna, gatesim, equiv, power and
ir. Four failed.

.. code-block:: text

   FAIL electrical  slew/func/slow_1p08V_125C: 2 pins over; worst
                    u_code_bank/u_bank/u_macro/A_DIN[4] 0.7149 ns (at most 0.5952)
   FAIL slack       hold/func/slow_1p08V_125C: -0.11391 ns, u_stage1/sum_sample_i[0]$_DFF_P_/Q
                    to u_stage1/u_buffer/u_macro/A_DIN[0]; 3 of 14300 endpoints miss
                    hold/func/fast_1p32V_m40C: -0.067364 ns, 6 endpoints
                    hold/func/typ_1p20V_25C: -0.015198 ns, u_stage1/read_address[7] to B_ADDR[7]
   FAIL rtl         302 of 7172 registers' next states differ from the RTL
   ERROR record     runs/signoff.csv has no row for cranesbill_mis

The rtl failure came from registers that synthesis merged with equal
registers (the period buffer wrapper's write registers and the stage's own
copies, a search pipeline copy), which have no partner in the netlist. With a
``[[retimed]]`` entry for them the check passes on the same layout
(``build/signoff/rtl3``), 8 of 23,031 points resting on 20,000 random cycles.

The hold misses are all at SRAM inputs, where the flow's own timing read
+0.05 ns: sign-off extracts afresh with maximum RC at the slow corner and
minimum RC at the fast one, and the margin was too small for the macros' hold
requirements. The slew misses are at the code bank's data pins, driven over a
long wire from their pin registers. Both are for the next repair pass.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, fast, typical (func)
     - +0.396, +3.027, +2.858 ns
   * - hold slack, slow, fast, typical (func)
     - -0.114, -0.067, -0.015 ns
   * - clock latency and skew (sign-off's measure)
     - 1.687 ns, 0.401 ns
   * - port skew
     - 0.101 ns
   * - power on the workload
     - 112.8 mW (clock 36.8, macros 27.2)
   * - static IR drop
     - 1.47 mV, 0.12%
   * - utilization, die
     - 54.49%, 2,280 x 1,140 um
   * - placed cells, wire length
     - 59,835, 2.69 m
   * - DRC, LVS, router violations
     - 0, clean, 0

The project's own checks on the same layout (``make own-checks``) all passed:
scan shift through nine chains (7,153 flops, 30,249 bits compared), the
four-state reset simulation, clock insertion at most 1.865 ns and skew at most
0.512 ns over 6,726 sinks at the slow corner (1.233 and 0.337 typical, 0.871
and 0.229 fast), utilization 54.49% at a ratio of 2.0000, and 20 of 20 pin
pairs at offset 0.
