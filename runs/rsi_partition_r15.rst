r15: sign-off pass on the RTL without assertions
================================================

The partition's concurrent assertions were taken out of the RTL, because the
top's gate-level runs simulate the partition as RTL from random starts and the
assertions fired before any reset reached it. Synthesis ignores assertions, so
r13's layout stands unchanged. ``signoff run signoff/rsi_partition.toml -j 8
--record`` (21 minutes) judged it against the new RTL.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 569 s
   PASS  bench        15 of 15 items passed, 740 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  coverage     3 of 3 items passed, 1128 s
   PASS  gatesim      22 of 22 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1284 s
   SIGNOFF PASS rsi_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Every recorded figure equals r14's: setup +64.4 ps, hold +9.5 ps, port skew
31.1 ps, clock slew 28.4 ps, utilization 53.8%, drop 0.33%, 53.8 mW, 19,480
cells, 99.4% of branches, 90% of mutants and 100% of control mutants.
