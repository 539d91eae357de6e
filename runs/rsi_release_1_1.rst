Release 1.1: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12
CLUSTER_SIGNOFF_JOBS=12`` on a clean clone of commit ``44e310e``, with an
empty home folder, an empty ``build`` and the locked limits beside the clone,
so that ``lock`` could run. The command built release 1.0's partition r17 and
top c25 from the committed scripts, applied the ECO at both levels, ran the
sign-off command on both ECO configurations with the release bars, and then
the own checks (``make checks-eco1``). It took 2 hours 45 minutes and ended
with exit status 0.

The layouts it built equal those of the working checkout that the records
*Partition e1* and *Top e1* describe, byte for byte (``cmp`` on r17's and e1's
final DEFs, e1's chain list and abstract, and the top's final DEF).

Partition e1, 22 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  slack        72 of 72 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top e1, 2 hours 13 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 585 s
   PASS  slack        105 of 105 items passed, 971 s
   PASS  drc          3 of 3 items passed, 6314 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Own checks::

   CHECK flat_func_SS PASS setup +31.5 ps at flops, macros and ports, +112.1 ps from latches,
     +0.0 ps at latches borrowing up to 144.2 of 454.9 ps (58 latches), hold +23.8 ps
   CHECK flat_func_FF PASS setup +260.6 ps at flops, macros and ports, ... hold +1.9 ps
   CHECK scan_balance_rsi_partition PASS 4 chains of 1049 to 1049 flops (at most 1 apart)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1248 flops, 0.08% from the mean
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 0.90 (share 1.8) = 1.30% (1.25x: 1.63%)
   CHECK bist_final PASS BENCH PASS
   64 passed, 0 failed

The release bars found nothing open, since ``signoff/pending`` is empty. The
``record`` check found every main figure of both runs within its tolerance of
the rows in ``runs/signoff.csv`` that the working checkout's runs wrote.
With ``lock`` and ``record`` now judged, the partition passed 30 checks
(29 before) and the top 31 (30 before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition e1
     - Top e1
   * - Setup, SS, every 1 GHz mode
     - +64.4 ps
     - +41.2 ps
   * - Hold, FF / SS
     - +9.5 ps / +17.9 ps
     - +0.9 ps / +23.2 ps
   * - Static IR drop, SS
     - 0.41%
     - 0.90% VDD, 0.88% VSS
   * - Power at the peak load, SS
     - 54.87 mW
     - 464.77 mW
   * - DRC markers on the windows drawn
     - 0
     - 0
   * - Cells added, removed, moved, resized
     - 62, 0, 0, 0
     - 0, 0, not counted, 0
   * - Nets routed again
     - 128
     -
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 90%, 85%

Not judged here: the DRC deck ran on the windows that the command draws, not
on the whole die; the SRAM has a typical timing view only, so paths through
the banks are estimates; crosstalk is not analysed.
