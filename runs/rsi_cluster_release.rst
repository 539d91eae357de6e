Top c25: the release run
========================

``signoff run signoff/rsi_cluster.toml -j 8 --release`` on c25, in the working
checkout at commit ``c3bb580``, whose release 1.0 scripts, constraints,
configuration, RTL and bench equal those of ``bc07f3e``. The layouts came
from ``make partition-views`` and ``make cluster-final`` in that checkout
(r17 at 8 threads, c25 at 12), and the partition's whole run
(``make partition-signoff``, ``SIGNOFF PASS rsi_partition: 29 passed``) came
first, since the top's ``levels`` check reads it. The ``record`` check found
every main figure within 2% of ``runs/signoff.csv`` for both, so the layouts
are those of the signed-off ``make signoff`` run.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        105 of 105 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 3164 s
   PASS  routing      6 of 6 items passed, 6179 s
   PASS  mutants      2 of 2 items passed, 6977 s
   PASS  drc          3 of 3 items passed, 9679 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=464.73 period_ns=1 setup_slack_ns=0.041174 hold_slack_ns=0.000942 ...
   SIGNOFF PASS rsi_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars found nothing open: ``signoff/pending`` is empty and no
check failed, so no item had to be fixed or listed. The figures equal those
of the whole run within ``make signoff``: setup +41.2 ps at SS, hold +0.9 ps
at FF and +23.2 ps at SS in every 1 GHz mode, shift +3.48 ns, IR drop 0.90%,
464.7 mW, port skew 35 ps, 0 DRC violations on the windows that the run
draws. The run took 2 hours 41 minutes, most of it the DRC windows, beside
release 1.1's partition and top runs on the same machine.
