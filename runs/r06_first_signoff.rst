r06: first routed layout and first sign-off run
===============================================

The flow of run r05 went on through detailed routing, fill, the final database
and the GDS (working tree between a5e8ea3 and 4b50dad; the flow files of
4b50dad differ from it only in the name fix below). Detailed routing ended with
no violation, and no antenna fault was left after one repair round. The full
sign-off run on that layout (``build/signoff/full``) passed lock, design,
bench, coverage, mutants, size, antenna, placement, corners, grid, constrained,
clocks, sdc, exceptions, macros, routing and lvs, with setup met in every mode
and corner.

Seven checks could not run, all for one reason:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:184401: ERROR: Cannot add
              cell `\clkbuf_regs_0__delay_1' because a signal with the same name was
              already created at .../layout/final.v:29356.7-29356.29!

The clock-tree stage had named its buffers after the nets they drive, which a
database allows and Verilog does not. The same clash left 126 nets without
parasitics. The fix renames every cell that carries a net's name in the final
stage, and the stage fails if one remains.

The same run found three clock buffers over the fanout limit of 8 (OpenSTA
counts the antenna diodes there, which the next run did not report), slew over
the SRAM's 0.595 ns limit at three code bank data pins (0.761 ns worst), and a
hold miss of 0.024 ns at the fast corner on the code bank's data pin 0.

The kit's extra DRC rules, which run on one core each, had not finished after
80 minutes; the four that finished found nothing. They are left out of the
routine run from here on, as at a release over 10,000 cells.
