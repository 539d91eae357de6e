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
