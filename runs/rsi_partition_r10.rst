r10: routed
===========

r09 met setup with margin at global route and left no overflow, so the flow
was taken on through detailed routing and the final report
(``partition-final``), with r09's settings and the same RTL. The stages up to
global routing repeated r09's figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, extracted
   * - worst setup slack, slow corner
     - +43 ps
     - +62 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, fast corner
     - +20 ps
     - +11 ps
   * - router violations
     - 
     - 0
   * - utilization
     - 54.9%
     - 54.9%
   * - cells, taps excluded
     - 21,824
     - 21,824

The router's fourth pass left ten violations and its fifth none, and it
reached every bank pin in the 6 um channels without a warning. The clock tree and
hold repair were left as the placement flow builds them, with the flow
reporting 209 ps of setup skew, and the final report reads one set of
parasitics for both corners, so the hold figure is an estimate until sign-off
times each corner with its own. Sign-off's timing and electrical checks alone (``signoff run
signoff/rsi_partition.toml --only slack,electrical``) pass on the routed
layout, in every mode at both corners: setup +105 ps and hold +12 ps, with the
note that paths through the banks rest on their typical view. The views for
the top and the whole sign-off run belong to the clock tree and routing work
that follows.
