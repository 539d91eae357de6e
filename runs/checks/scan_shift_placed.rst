Scan shift through the placed netlists
======================================

The scan shift simulation ran on the first placed partition with stitched
chains (``build/rsi_partition/placed.v`` and ``scan_chains.txt``) and on the
placed top (``build/rsi_cluster/placed.v`` and its chain list) with that
partition netlist in all eight instances. The netlists were copied at the time
of the run, since the flow was rewriting them. Both levels run in shift mode
(``scan_en`` and ``test_mode`` at 1) with every clock of the chain list driven
in phase at 100 MHz, from all-unknown flops.

::

   make check-scan-partition SCAN_PARTITION_NETLIST=.../placed.v PARTITION_CHAINS=.../scan_chains.txt
   make check-scan-cluster SCAN_TOP_NETLISTS=".../top_placed.v .../placed.v" TOP_CHAINS=.../top_scan_chains.txt \
     PARTITION_CHAINS=.../scan_chains.txt

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Shifted length and parity
     - Time
   * - partition
     - 4
     - 1,041, 1,041 (inverting), 1,040, 1,040 (non-inverting), as listed
     - 1.4 s
   * - top
     - 32
     - 1,238 to 1,240 flops each, top segment and partition chain, as listed
     - 3.1 s

::

   CHECK scan_rsi_partition_chain0 PASS 1041 flops, inverting
   CHECK scan_rsi_partition_chain1 PASS 1041 flops, inverting
   CHECK scan_rsi_partition_chain2 PASS 1040 flops, non-inverting
   CHECK scan_rsi_partition_chain3 PASS 1040 flops, non-inverting

Two faults of the bench were found on the way, on the stand-in partition that
the flow used before the partition RTL landed (2,839 flops in four chains):

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - every chain one flop longer than listed
     - the bench changed ``scan_in`` just before the rising edge, and the
       chain's first lockup latch passes it 10 ps later, after the first flop
       has sampled
     - inputs change with the falling edge, while the latch is open
   * - top chain 1 never known at ``scan_out[1]``
     - its segment holds ``u_mbist.u_done_sync``, clocked by ``tck``, which the
       bench did not drive
     - the bench drives every clock that the chain list names

After the fixes the stand-in partition shifted 710, 710, 710 and 709 flops
and the stand-in top 907 to 909, as listed.

Not covered: with every clock in phase the simulation cannot tell whether a
lockup latch is missing where a chain changes clock. The chain list and the
flow's own floorplan check hold that. The ``tck`` flops on the top chains mean
that the tester pulses ``tck`` in shift as well, which the shift mode's
constraints should time at the shift rate.
