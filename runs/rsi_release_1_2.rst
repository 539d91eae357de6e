Release 1.2: make signoff from a clean checkout
===============================================

Two runs were made. The second, on ``3f253d4`` (below, *Second run*),
declares release 1.2. The first, on ``820f508``, is kept as it was made.

First run, on 820f508
---------------------

``make signoff SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12
CLUSTER_SIGNOFF_JOBS=12`` on a clean clone of commit ``820f508``, with an
empty home folder, an empty ``build`` and the locked limits beside the clone,
so that ``lock`` could run. The command built release 1.0's partition r17 and
top c25, the ECO to e1, and the compact top (k26's configuration) from the
committed scripts, ran the sign-off command with the release bars on
``rsi_partition_eco1`` and ``rsi_cluster_compact``, and then the own checks
(``make checks-compact``, flat hold floor 5 ps). It took 75 minutes 46
seconds and ended with exit status 2, because the flat timing check failed
at FF (below). Both sign-off runs passed.

This is the first whole sign-off of the ``errors`` run as changed in the
bench after release 1.1 (*Release notes*, Release 1.1, After the release):
the partition's and the top's ``bench``, ``coverage``, ``mutants`` and
``gatesim`` ran on it in full.

Partition e1 (``signoff/rsi_partition_eco1.toml``, unchanged since release
1.1)::

   PASS  frozen       5 of 5 items passed
   PASS  slack        72 of 72 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Compact top (``signoff/rsi_cluster_compact.toml``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 155 s
   PASS  slack        105 of 105 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 631 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  routing      6 of 6 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 2402 s
           note: the deck ran on 466 of the die's 2329 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_compact: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the run (``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition e1
     - Compact top
   * - Die
     - 159.948 x 105.300 um
     - 1,366.092 x 166.050 um, 226,839.6 um2 (goal at most 226,900)
   * - Setup slack, SS, every mode
     - +64.4 ps
     - +41.7 ps
   * - Hold slack, FF, every mode
     - +9.5 ps
     - +8.7 ps (goal at least +5 ps)
   * - Static drop, SS, peak load
     - 0.41%
     - 1.34% (8.46 mV), VSS 0.86%
   * - Power, SS, peak load
     - 54.87 mW
     - 466.34 mW with the partitions
   * - Port skew
     - 31.4 ps
     - 17.3 ps
   * - Placed cells
     - 19,542
     - 45,053 (201,389 in the cluster)
   * - DRC on the drawn windows
     - 0
     - 0
   * - Lines, branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 93.3% (28 of 30, 2 proved equivalent), 100%
     - 93.3% (28 of 30), 90% (18 of 20, 1 proved equivalent)

``make compact-layout`` in the working checkout at ``d434e04`` (whose scripts
equal ``820f508``'s) built the same layouts: ``cmp`` finds r17's, e1's, c25's
and the compact top's final DEFs and the compact top's chain list equal byte
for byte to the clone's.

The top's figures equal the rows of ``runs/signoff.csv`` that the working
checkout's runs on k26 wrote, which the ``record`` check compared.

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-compact``: 59 passed, 5 failed. Every flat timing session at FF
fails the 5 ps floor::

   CHECK flat_func_FF FAIL setup +260.1 ps at flops, macros and ports, +316.8 ps from latches, +84.4 ps at latches borrowing up to 0.0 of 489.1 ps (57 latches), hold +3.2 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_SS PASS setup +50.6 ps at flops, macros and ports, +102.0 ps from latches, +0.0 ps at latches borrowing up to 189.0 of 476.5 ps (57 latches), hold +5.6 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1248 flops, 0.08% from the mean of 1247.1 (at most 2%)
   CHECK partition_channels PASS 9.40 to 9.40 um, widest u_part5-u_part6 (at most 12 um)
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 1.34 (share 1.8) = 1.75% (1.25x: 2.19%); VSS 0.41 (share 0.6) + 0.86 (share 1.8) = 1.27% (1.25x: 1.59%); at most 2.4% (3% at 1.25x)

The capture, shift, bist and tap sessions at FF give the same hold figure
(+3.2 ps), and those at SS pass. Scan shift through every chain, the
four-state reset, BIST on the final netlists, the scan paths and the other
targets pass.

The worst hold path at FF (``build/checks_compact/flat-timing/timing.log``)
runs from the input ``srch_req_valid[7]`` through the top's input buffer
(``input1566``, BUFx6f) and one hold cell (``hold22353``, HB1xp67) into
``u_part7`` to ``u_read_port.request_valid``. The input budget is counted
from the register at the mean clock arrival (386.9 ps, inside ``u_part0``),
and the capturing register's clock arrives at 442.6 ps, so the input's data,
at 455.0 ps, beats the hold requirement of 451.9 ps by 3.2 ps. The top's
sign-off times the same input through e1's fast Liberty view and reads the
top at +8.7 ps. The next ends read +6.3 ps (``row_valid[6]`` into
``g_link[6].u_link.fresh_valid``) and +6.7 ps (``row_data[1000]`` into a link
entry), both at or above the floor.

The floor was therefore missed on one input path of the top, by 1.8 ps, and
not inside a partition, so release 1.2 was not declared on ``820f508`` and
``signoff/pending`` listed the item. One more hold cell on that input, as a
scripted ECO on the routed top, followed (k27), with the second run below.

The same check was run once more outside the make, on the clone's sign-off
outputs while its top run was still in its timing checks
(``make -f signoff/checks.mk check-flat-timing FLAT_HOLD_MIN_PS=5`` with the
clone's ``PARTITION_SIGNOFF`` and ``TOP_SIGNOFF``), and gave the same ten
lines.

Second run, on 3f253d4
----------------------

After the hold ECO on the routed top (k27, record *k01 to k27*), the same
``make signoff SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12
CLUSTER_SIGNOFF_JOBS=12`` ran on a clean clone of commit ``3f253d4``, with an
empty home folder, an empty ``build`` and the locked limits beside the clone.
It built r17, c25, the ECO to e1, the compact top k26 and its hold ECO from
the committed scripts, ran the sign-off command with the release bars on both
levels and then ``make checks-compact``. It took 85 minutes 32 seconds and
ended with exit status 0::

   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       2 of 2 items passed, 202 s
   PASS  slack        105 of 105 items passed, 570 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_compact: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK flat_func_FF PASS setup +260.1 ps at flops, macros and ports, ... hold +6.3 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_SS PASS setup +50.6 ps at flops, macros and ports, ... hold +5.6 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1248 flops, 0.08% from the mean of 1247.1 (at most 2%)
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 1.34 (share 1.8) = 1.75% (1.25x: 2.19%); VSS ... = 1.27% (1.25x: 1.59%); at most 2.4% (3% at 1.25x)
   64 passed, 0 failed

The top's figures (``build/signoff/rsi_cluster_compact/report.json``): die
226,839.6 um2, setup +41.7 ps at SS, hold +8.7 ps at FF, drop 1.34% VDD
(8.46 mV) and 0.86% VSS, 466.34 mW, port skew 17.3 ps on ``clk`` at SS, 0 DRC
on 466 of 2,329 windows, 45,054 placed cells; lines 100%, branches 99.4%,
mutants 28 of 30 and control 18 of 20 (1 proved equivalent). The
partition's equal the first run's: setup +64.4 ps, hold +9.5 ps, drop 0.41%,
54.87 mW, mutants 28 of 30 (2 proved equivalent) and control 20 of 20. The
``record`` item compared the rows that the working checkout's ``--record``
run on k27 wrote. The clone's final DEFs of r17, c25, e1 and the compact top
and the compact top's chain list equal the working checkout's byte for byte
(``cmp``). The flat timing sessions in the other modes read the same hold as
``func``; nothing of the run was skipped or waived.
