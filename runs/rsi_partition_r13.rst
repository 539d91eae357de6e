r13: delay cells for hold, sign-off open on function checks alone
=================================================================

In r12, 1,106 of the 2,098 hold buffers led to a scan flop's ``SI`` pin and
985 to a ``D`` pin, most of them strings of ``BUFx2``. The platform's dont-use
list bars the delay cells ``HB1xp67`` to ``HB4xp67`` together with the other
small cells, so r13 frees them for the hold repair that follows the clock
tree (``scripts/partition_post_cts.tcl``). The repair after global routing
still works with the platform's list. r13 also takes up the prefetch unit's
new RTL (the skip count judged by the beat's own watermark), so synthesis
gave 15,207 cells against r12's 15,082.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - hold cells after the tree
     - 1,435 buffers
     - 689, all delay cells
   * - hold cells after global routing
     - 663
     - 755
   * - hold cells in all
     - 2,098
     - 1,444
   * - cells, taps excluded
     - 20,287
     - 19,480
   * - cell area, taps excluded
     - 3,180 um2
     - 3,100 um2
   * - worst setup slack, global route
     - +44 ps
     - +59 ps
   * - worst setup slack, routed (flow)
     - +47 ps
     - +74 ps
   * - worst hold slack, routed, fast corner (flow)
     - +5.4 ps
     - +5.8 ps

Of the 1,444 hold cells, 959 lead to an ``SI`` pin and 480 to a ``D`` pin.
The whole sign-off run (``signoff run signoff/rsi_partition.toml -j 8
--record``, 21 minutes) left only the two function checks that stand in
``signoff/pending``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 149 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  electrical   25 of 25 items passed, 406 s
   PASS  corners      17 of 17 items passed, 407 s
   PASS  slack        72 of 72 items passed, 408 s
   PASS  bench        5 of 5 items passed, 544 s
   PASS  equiv        6 of 6 items passed, 664 s
   PASS  rtl          6 of 6 items passed, 775 s
   OPEN  coverage     2 of 3 items passed, 883 s
           fail branches: 81.928 % (at least 90), 136 of 166 covered
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  clocks       32 of 32 items passed, 1134 s
   PASS  gatesim      2 of 2 items passed, 1196 s
   OPEN  mutants      0 of 2 items passed, 1264 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   figures: ... setup_slack_ns=0.06436 hold_slack_ns=0.009518 ...
   SIGNOFF OPEN rsi_partition (not signed off): 25 passed; open: coverage, mutants

``gatesim``, which failed in r12 from all-ones registers, passes since the
testbench changed; its rows left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r12
     - r13
     - Limit
   * - worst setup slack (slow corner)
     - +59.5 ps
     - +64.4 ps
     - 0
   * - worst hold slack (fast corner)
     - +4.4 ps
     - +9.5 ps
     - 0
   * - clock skew at the registers
     - 27.5 ps
     - 54.8 ps
     - 
   * - port registers from their mean arrival
     - 14.3 ps
     - 31.1 ps
     - 50 ps
   * - clock pin slew, typical corner
     - 26.1 ps
     - 28.4 ps
     - 60 ps
   * - clock latency, slow / typical / fast
     - 262 / 182 / 137 ps
     - 314 / 216 / 161 ps
     - 
   * - utilization
     - 54.2%
     - 53.8%
     - 54%
   * - static drop at the workload's power
     - 0.33%
     - 0.33%
     - 1.4%
   * - power, workload
     - 54.1 mW
     - 53.8 mW
     - 

The register skew doubled with the tree's settings unchanged. The new netlist
was placed afresh, and the cause was not traced further. The port registers
stay within the limit with 19 ps to spare. The top's tree must be built
against the latencies above, the mean arrival at the registers, which the
timing views carry.

Not checked here: flat timing with the top and the views read at the top.
