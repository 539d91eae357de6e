Partition runs
==============

Each run takes the partition from synthesis through placement, the clock tree
and global routing with the flow of ``flow/partition.mk``, four threads up to
r10 and eight from r11 on. The figures in ``runs.csv`` are read after
detailed placement, after global routing and, where it was run, after
detailed routing with extracted parasitics, from the flow's own reports. Rows
of the stage ``sign-off`` come from the whole sign-off run on the routed
layout, which extracts and times each mode and corner in a session of its
own:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``wns_ps``, ``tns_ps``
     - worst and total setup slack at the slow corner, with derates and
       uncertainty; ideal clocks at placement, the built tree at global route
   * - ``hold_ps``
     - worst hold slack at the fast corner
   * - ``overflow``
     - gcell edges over the router's derated capacity after the first global
       route, one track each in every run
   * - ``drc``
     - the detailed router's violations; empty where it was not run
   * - ``area_um2``
     - standard cells and taps, banks excluded
   * - ``cells``
     - standard cells, taps excluded

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Record
   * - r01
     - first placement of the RTL
     - *r01: scan ports and the ring domain*
   * - r02
     - ring flops inside the last chain; first clock tree and global route
     - *r02: first run through global route*
   * - r03
     - RTL with the registered filter head (15,569 cells)
     - *r09: congestion in the south band*
   * - r04
     - target density 0.55
     - *r09*
   * - r05
     - one site of padding on each side of every cell
     - *r09*
   * - r06
     - bank row raised to a 35 um south band
     - *r09*
   * - r07
     - r03's settings again
     - *r09*
   * - r08
     - RTL of the aligner reset fix (15,184 cells)
     - *r09*
   * - r09
     - routability aimed at 0.85 of the tracks
     - *r09*
   * - r10
     - r09 taken on through detailed routing and the final report
     - *r10: routed*
   * - r11
     - clock tree with the banks ahead of the registers, skew bound, trunk
       rule, hold margin of 6 ps; whole sign-off run
     - *r11: clock tree with the banks ahead of the registers*
   * - r12
     - r11 with the bank clock buffers renamed, on the constraints with the
       new BIST budgets; whole sign-off run, recorded
     - *r12: whole sign-off run*
   * - r13
     - delay cells free for hold repair after the tree, prefetch unit's new
       RTL; whole sign-off run, recorded, open on function checks alone
     - *r13: delay cells for hold, sign-off open on function checks alone*
   * - r14
     - r13's layout, whole sign-off run, recorded, SIGNOFF PASS
     - *r14: sign-off pass*
   * - r15
     - r13's layout judged on the RTL without assertions; whole sign-off
       run, recorded, SIGNOFF PASS
     - *r15: sign-off pass on the RTL without assertions*
   * - r16
     - r15 judged again for the top's levels check; SIGNOFF PASS, figures
       equal to r15's
     - *r16: sign-off pass repeated for the top's levels check*

The checks' runs on bad inputs are in *Partition checks on bad inputs*, and
the cell counts at other FIFO depths in *Refill FIFO depth and cell count*.
