Own checks on the final netlists
================================

``make checks`` ran after the partition's passing whole run (r15) and a parted
run of the top (``--only equiv,parasitics``) that wrote the top's final
netlist, DEF and parasitics. It ended with 45 passed and 12 failed.

.. code-block:: text

   CHECK scan_rsi_cluster_chain0 PASS 1246 flops, non-inverting
   CHECK scan_rsi_partition_chain3 PASS 1046 flops, non-inverting
   CHECK slvt_rsi_cluster PASS 0.0% (0 of 56642 cells, at most 28%)
   CHECK partition_channels PASS 9.40 to 9.40 um, widest u_part5-u_part6 (at most 12 um)
   CHECK bist_final PASS BENCH PASS
   CHECK reset_x_netlist FAIL 6584 unknown control outputs in 6663 samples, first scan_out
   CHECK flat_func_SS FAIL setup -0.744 ns, hold -0.707 ns, 8 drivers without parasitics
   CHECK ir_drop_shared FAIL cannot run: missing sign-off report .../rsi_cluster/report.json

All 36 chains shift as listed on the final netlists, and the testbench's BIST
run passes on the final netlists of both levels, with all 64 macros passing
and the injected failure caught. The ten flat-timing items fail with eight
drivers left without parasitics, and the four-state reset check fails on
``scan_out``, whose chains end on flops without reset. The shared IR check
waits for the top's whole run. Each stands in ``signoff/pending``.

Second round, after the top's whole run
---------------------------------------

The flat-timing check now counts port budgets from the built tree's mean
arrival, as the constraints do after the tree, and lists a driver whose net
has no load instead of counting it; the four-state check judges ``scan_out``
after a shift through every chain; the scan-path check is new. ``make -f
signoff/checks.mk`` ran each check on the same final netlists (c22 and r15),
the targets against the top's whole run (*Top sign-off*, Whole run on c22):
59 passed and 5 failed (``summary.py`` over the eight checks of ``make checks``).

.. code-block:: text

   CHECK reset_x_netlist PASS 0 unknown control outputs in 8096 samples
   CHECK scan_paths_rsi_partition_func PASS 4 scan inputs reach 4 scan flops and 4 lockup latches, 4 scan outputs, all with scan enable at 0 and outputs from chain ends alone
   CHECK scan_paths_rsi_cluster_func PASS 32 scan inputs reach 32 scan flops and 0 lockup latches, 32 scan outputs, all with scan enable at 0 and outputs from chain ends alone
   CHECK flat_func_SS FAIL setup -0.006 ns, hold 0.012 ns, 0 drivers without parasitics
   CHECK flat_func_FF PASS setup 0.128 ns, hold 0.006 ns, 0 drivers without parasitics
   CHECK bist_final PASS BENCH PASS
   CHECK bist_synth PASS BENCH PASS
   CHECK ir_drop_shared FAIL VDD 0.33 + 4.14 = 4.48% (1.25x: 5.59%); VSS 0.33 + 3.67 = 4.00% (1.25x: 5.00%); at most 2.4% (3% at 1.25x)

Flat timing fails at SS in ``func``, ``capture``, ``bist`` and ``tap`` by 6
ps, on a path from a partition's ``srch_seg_data`` register through four HB3
hold cells to its port; shift and every FF item pass. The eight drivers
listed without load are each partition's unused full-adder carry
(``_23776_/CON``). The shared IR check fails on the top's drop. Both stand in
``signoff/pending``. The scan-path check passes in all seven mode and level
items, and fails on its bad input (*Own checks on their bad inputs*).

Third round: r17 and c24
------------------------

``make checks`` on the final netlists of the whole runs r17 and c24 (3.6
minutes) ends with 59 passed and 5 failed:

.. code-block:: text

   CHECK reset_x_netlist PASS 0 unknown control outputs in 8096 samples
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1244 to 1246 flops, 0.12% from the mean of 1244.6 (at most 2%)
   CHECK scan_paths_rsi_cluster_func PASS 32 scan inputs reach 32 scan flops and 0 lockup latches, 32 scan outputs, all with scan enable at 0 and outputs from chain ends alone
   CHECK flat_func_SS PASS setup -0.000 ns, hold 0.002 ns, 0 drivers without parasitics
   CHECK flat_func_FF FAIL setup 0.089 ns, hold -0.013 ns, 0 drivers without parasitics
   CHECK slvt_rsi_cluster PASS 0.0% (0 of 45435 cells, at most 28%)
   CHECK partition_utilization PASS 53.8% on the routed layout (54 +- 2)
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 0.89 (share 1.8) = 1.30% (1.25x: 1.62%); VSS 0.41 (share 0.6) + 0.87 (share 1.8) = 1.28% (1.25x: 1.60%); at most 2.4% (3% at 1.25x)
   CHECK bist_final PASS BENCH PASS

The five failures are flat timing at FF in every mode: hold misses by 13 ps
from the link input ``row_picture[0]`` to a link register of the top. The
flat run counts the input budget from the mean arrival of every register,
the partitions' included, and on c24 the partitions' registers see the clock
22 ps before the top's at FF, so the budget moves earlier than the top's own
sign-off counts it. The setup miss of c22 is gone with the surplus hold cells
(SS setup reads 0.0 ps, printed as -0.000). The flat-timing row stays in
``signoff/pending``; the shared drop passes and its row is closed. The bad
inputs were not run again in this round: neither the checks nor their cases
changed, except the shared drop's, whose bad case was run when it changed
(*Own checks on their bad inputs*).

Fourth round: r17 and c25, in make signoff
-------------------------------------------

``make checks``, as the last step of the ``make signoff`` run on a clean clone
of ``d04ccbe`` (*Top sign-off*, make signoff on c25), ends with 64 passed and
0 failed:

.. code-block:: text

   CHECK reset_x_netlist PASS 0 unknown control outputs in 8096 samples
   CHECK scan_paths_rsi_cluster_func PASS 32 scan inputs reach 32 scan flops and 0 lockup latches, 32 scan outputs, all with scan enable at 0 and outputs from chain ends alone
   CHECK flat_func_SS PASS setup -0.000 ns, hold 0.024 ns, 0 drivers without parasitics
   CHECK flat_func_FF PASS setup 0.114 ns, hold 0.001 ns, 0 drivers without parasitics
   CHECK slvt_rsi_cluster PASS 0.0% (0 of 45213 cells, at most 28%)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1244 to 1246 flops, 0.12% from the mean of 1244.6 (at most 2%)
   CHECK partition_utilization PASS 53.8% on the routed layout (54 +- 2)
   CHECK partition_channels PASS 9.40 to 9.40 um, widest u_part5-u_part6 (at most 12 um)
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 0.90 (share 1.8) = 1.30% (1.25x: 1.63%); VSS 0.41 (share 0.6) + 0.88 (share 1.8) = 1.29% (1.25x: 1.62%); at most 2.4% (3% at 1.25x)
   CHECK bist_final PASS BENCH PASS

Flat timing now passes in every mode at both corners: the balance buffers of
c25 put the partitions' registers 2.7 ps after the top's at FF, and the hold
at FF on the link inputs rose from -13 ps (c24) to +1 ps. SS setup reads
0.0 ps, printed as -0.000, as on c24; the check's verdict takes it as met.
The flat-timing row is gone from ``signoff/pending``, which is now empty.
The same flat check, run alone in the working checkout on the sign-off
outputs of that clone (4 minutes, 4 threads), gave the same ten lines.
