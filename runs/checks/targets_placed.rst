Targets on the placed levels
============================

``make check-targets`` reads the sign-off reports and the final DEF of each
level, none of which exist yet. To try it, it ran on the placed DEFs and
chain lists of both levels, copied at the time of the run::

   make check-targets PARTITION_DEF=.../partition_placed.def TOP_DEF=.../top_placed.def \
     PARTITION_CHAINS=.../scan_chains.txt TOP_CHAINS=.../top_scan_chains.txt

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Placed
   * - SLVT share, partition
     - 28%
     - 1.5% (265 of 18,117 cells)
   * - SLVT share, top
     - 28%
     - 0.0% (35,559 cells)
   * - partition chains
     - one flop apart
     - 1,040 to 1,041
   * - top chains
     - 2% from the mean
     - 1,238 to 1,240, 0.12% from 1,238.6
   * - partition aspect
     - 1.5:1, within 0.15
     - 1.52:1, 159.95 x 105.30 um
   * - channels at the top
     - 12 um
     - 16.31 um (FAIL)
   * - partition utilization, routed
     - 54%, within 2 points
     - no report
   * - IR drop, partition and top
     - 2.4% at the simulated load
     - no report

The channels fail because the top was placed with the partition's earlier
outline of 166.08 x 111.24 um, at a pitch of 176.256 um. With the partition at
159.95 um, channels of 12 um need a pitch of at most 171.95 um. Utilization
and IR drop are read from the sign-off reports and cannot run before them.
