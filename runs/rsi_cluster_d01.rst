d01 to d07: the stage logs of c15 to c19
========================================

The logs ``d01`` to ``d07`` in ``build/rsi_cluster/runs`` hold the runs c15 to
c19 of *c15 to c22* and one trial between them, each on eight threads. Some
started from synthesis, some from the netlist that synthesis had left, and
some from a later stage. All seven finished between 18:24
and 19:01, before c20 began, so none of them worked on the database of c22.
Each is tied to its run by the hold cells and slacks that the record of c15
to c22 gives:

.. list-table::
   :header-rows: 1

   * - Log
     - Stages
     - Run
     - Figures that tie it
   * - ``d01_cts``, ``d01_grt``
     - netlist to the tree, then global route
     - c15
     - 10,598 and 11,519 hold cells, 15,957 crosstalk buffers, +4.3 ps
   * - ``d02_grt``
     - synthesis to global route
     - c16
     - 6,711 and 11,543 hold cells, -26.8 ps
   * - ``d03_grt``, ``d03_final``
     - netlist to global route, then detailed route to GDS
     - c17
     - 6,581 and 9,807 hold cells, -17.6 ps, 52,199 cells
   * - ``d04_final``
     - global route to GDS, with the route hook
     - c18
     - 3,658 hold cells on the extracted routes
   * - ``d05_final``
     - tree to GDS
     - c19
     - 6,391, 8,475 and 4,224 hold cells
   * - ``d06_final``
     - partition views, synthesis to GDS
     - trial
     - views from the partition's placed database
   * - ``d07_final``
     - synthesis to GDS
     - c19, built again
     - every figure equal to ``d05_final``

Only the trial lacked a record of its own figures. It also turned off the
layout tool's own hold checks through copies of a block, which its log
shows as ``set_signoff_parts -block_copies 0 -noise_cures 0``. It ran while
the partition flow was writing its views, and the top's make built views from
the partition's placed database instead:

.. code-block:: text

   VIEWS_DIR=.../rsi_cluster/partition PARTITION_DB=.../rsi_partition/base/3_place.odb
   [INFO CTS-0901]  Latency 619.4 - 753.9 ps, skew 134.4 ps, largest slew at a register 522.0 ps, wire 19818 um
   [INFO RCX-0910] Routed: setup slack -21.090, total -5406.674, hold slack -10.234, pins at or over limits 16.
   [INFO RCX-0911] Round 2 kept: setup slack 2.632, total 0.000, hold slack 9.962, pins at or over limits 16.
   [WARNING RCX-0952] 16 pin(s) are past their library's limit of slew or load (16 when the repair began), the worst by 67 %: u_part4/clk.

Its tree reached a register with 522 ps of slew, and 16 pins stayed past
their limits. The trial placed some 6,900 more cells than c19, and its
figures cannot be compared with the runs around it. Since then the tree step
stops unless the partition's routed views are in use, which the logs of c20
on show:

.. code-block:: text

   test "/work/main/build/rsi_partition/views/rsi_partition.lef" = "/work/main/build/rsi_partition/views/rsi_partition.lef" || \
     { echo "the clock tree needs the partition's routed views in /work/main/build/rsi_partition/views"; false; }

c19 was then built again from synthesis (``d07_final``), with every figure
equal to its first build. The parted sign-off run on c19 started half a
minute after that build ended.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition views
     - Hold cells at the tree, global route, route
     - Setup, hold after the route hook
     - Cells, area
     - Flow's drop estimate, VDD
   * - c19 (``d05_final``)
     - routed layout
     - 6,391, 8,481, 4,224
     - +0.1 ps, +10.4 ps
     - 56,130, 7,054 um2
     - 1.27%
   * - trial (``d06_final``)
     - placed database
     - 10,672, 12,436, 1,751
     - +2.6 ps, +10.0 ps
     - 62,993, 7,671 um2
     - 4.50%
   * - c19 (``d07_final``)
     - routed layout
     - 6,391, 8,481, 4,224
     - +0.1 ps, +10.4 ps
     - 56,130, 7,054 um2
     - 1.27%

Hold cells at global route count every round of the repair there (c19's
8,475 of the first round and 6 after it). Slacks are the route hook's own
read on the flow's extraction, with both corners loaded.

Not recovered
-------------

The views log of the trial (``build/rsi_cluster/partition/views.log``) and
the flow reports of all seven runs were overwritten by later runs. The global
route row of c19 in ``runs.csv`` gives +1.5 ps of hold, which matches no
line of ``d05_final`` or ``d07_final`` (their hold repairs at global route
end between -1.6 and +0.5 ps), so its source is unknown. c18's global route
(``d04_final``) repeated c17's, with equal figures, and has no row of its own.
