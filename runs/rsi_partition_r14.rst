r14: sign-off pass
==================

r14 is r13's layout, unchanged, judged again after the testbench gained its
later cases and the partition's function checks were given every testbench
run instead of the workload alone. ``signoff run signoff/rsi_partition.toml
-j 6 --record`` took 28 minutes and ended in a pass.

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed, 570 s
   PASS  slack        72 of 72 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  gatesim      22 of 22 items passed, 1602 s
   PASS  clocks       32 of 32 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 1699 s
   SIGNOFF PASS rsi_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - branches covered
     - 81.9%
     - 99.4%
   * - mutants caught, all / control
     - 76.7% / 65%
     - 90% / 100%
   * - gate-level runs
     - 0 of 2 (all-ones start, ``STATUS[2]``)
     - 22 of 22
   * - setup / hold slack
     - +64.4 / +9.5 ps
     - +64.4 / +9.5 ps
   * - power on the workload
     - 53.8 mW (46.7 mW in the banks)
     - 53.8 mW

The gate-level runs from an all-ones start passed once the testbench held the
ring reset for 16 ``ring_clk`` cycles before releasing the core reset, as the
interface now requires at power-up, and judged ``tdo`` only after a falling
edge of ``tck`` that follows ``trst_n``. Figures resting on the SRAM's
typical-only model (bank power, the 10% derated bank paths) are estimates.
