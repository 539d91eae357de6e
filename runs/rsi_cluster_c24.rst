c23 and c24: the new grid, the abstract's supply segments and fewer hold cells
=================================================================================

Both runs rebuild the top from synthesis on partition r17's views, whose
abstract gives each M6 supply stripe as 30 segments, and with a grid whose M7
straps lie at 5.4 um per net and whose bumps feed every M9 strap along the
whole pad (*Floorplan of the top*, Static drop). Both carry the clock tree's
full non-default rule, a ``BUFx24`` root and a hold margin of -1 ps, and the
repair on the extracted routes mends only the ends that miss. The whole top
flow took 5 minutes (c23) and 3 minutes from global routing (c24), 8 threads.

c23 still put 3,092 delay cells on 125 failing ends at global routing:

.. code-block:: text

   [INFO RSZ-0046] Found 125 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -30.145 | -646.110 | ...
       final |      96 |    3092 |            0 |    +0.2% |   5.341 |   0.000 | ...

Global routing's estimate puts the partitions' clock pins and the top's
registers some 100 ps later at SS than the tree stage and the final
extraction do, so its hold misses are mostly not there after routing. c24
leaves hold within 30 ps at that stage to the repair on the extracted routes:
it put 166 cells on one end, and after detailed routing the extracted hold at
FF was +2.7 ps with no cell added.

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 166 hold buffers.
   [INFO RCX-0910] Routed: setup slack 34.330, total 0.000, hold slack 2.726, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 52.861, total 0.000, hold slack 2.726, pins at or over limits 0.

Sign-off's timing on c24 alone (``--only slack,electrical,clocks``, 29
minutes) passes 105 of 105 items: setup +43.6 ps at SS and hold +3.7 ps at
FF in every 1 GHz mode, shift +3.49 ns. Its own drop script, run on c23 with
each partition at r17's 54.9 mW, reads 0.89% on VDD at SS (the grid is the
same in c24). A run of ``--only power,ir`` on c23 read no partition power,
because the partition's whole run was emptying its folder at that moment; it
was stopped, and its figure is not used.

Cells counted by ``scripts/cell_report.py`` on the routed DEFs:

.. list-table::
   :header-rows: 1

   * - Top
     - c22
     - c23
     - c24
   * - Hold cells
     - 18,558
     - 10,087
     - 7,161
   * - Port buffers
     - 4,538
     - 5,268
     - 5,268
   * - Clock tree
     - 633
     - 681
     - 681
   * - Repair buffers and gates
     - 9,740
     - 9,188
     - 9,188
   * - Placed cells (taps and fill apart)
     - 56,642
     - 48,361
     - 45,435
   * - Cluster, with 8 x 19,480
     - 212,482
     - 204,201
     - 201,275
   * - Setup SS / hold FF, flow
     - +5.0 / +8.7 ps
     - +20.4 / +4.0 ps
     - +52.9 / +2.7 ps

The hold margin is thin. The tree stage's repair still adds some 7,000 cells
for about 3,300 ends, on placement parasitics that read the clock some 40 ps
later than the extraction does; that stage was not changed.
