c10 to c14: the partition's own views
=====================================

From c10 to c13 the top took the partition's LEF and slow timing view from
the partition's placed database, and from c14 on the views that the partition
flow writes from its routed layout. The partition came out at 159.948 x 105.300 um,
so the die shrank to 1,366.092 x 180.900 um with channels of 9.396 um.

The view's setup times are those of the partition's own input paths, and c10
missed setup by 114 ps into the far partitions' refill pins:

.. code-block:: text

   Startpoint: g_output[0].u_repeater.out_beat[34]$_DFF_P_
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
    195.0  545.1 ^ rebuffer6983/Y (BUFx3_ASAP7_75t_R)
    337.6  882.7 v _23581_/Y (INVx2_ASAP7_75t_R)
     11.6  981.7 v u_part0/rf_data[34] (rsi_partition)
   -114.1   slack (VIOLATED)

Setup repair had left this path at -28 ps, and detailed placement moved cells
up to 219 um (``max displacement 219.2 u``). The cells that moved were repair
buffers, which had joined the group of the repeater register whose net they
cut (source type ``TIMING``, group ``repeater_0``). The legalizer pulled them
back into the repeater's fence, away from the wire they were to drive. The
resize hook now takes every cell that repair added out of the groups before
legalization (c11), and the largest move fell to 25 um.

c11 then missed by 80 ps on the BIST collector, whose fence then ran the
channel's whole height of 114 um, so that its 159 cells spread along it; the
fence now takes the channel's upper 32.4 um (c12). The scan segments now run
from north to south, towards the partitions, and end nearer to the partition
chain that they feed.

c12 read 1.6% of static drop at the top's own cells in the middle of the
strip, where the link stages' clock gates and the crossbar stand, with the M5
straps at 10.8 um. At 5.4 um (c13), as in the partition, the drop there fell
below 1%, and the overflow at global route went to none.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - Overflow
     - Drop, VDD and VSS
   * - c10
     - partition's own view
     - -114.1 ps
     - 6
     -
   * - c11
     - repair buffers out of the groups, output slew limit
     - -79.7 ps
     - 2
     -
   * - c12
     - BIST fence in the channel's upper end, scan stripes north to south
     - -4.1 ps
     - 1
     - 1.62%, 1.60%
   * - c13
     - M5 straps at 5.4 um
     - -2.2 ps
     - 0
     - 0.95%, 0.97%

In c13 the one failing endpoint is ``u_part7/bist_start`` at -2.2 ps. The
partition's view asks for that pin by 578 ps, 422 ps before the clock edge,
and for ``rst_n`` by 384 ps: both pins lead into long paths inside the
partition. Those budgets and the clock tree decide the
rest; the tree is built against the partitions' clock latencies later.

The drop figures are the estimate of ``make cluster-ir``: 301 mW in all at
0.63 V, the registers toggling at 0.2 of the clock and each partition at
35 mW. At the partitions' supply pins the drop is 0.64% on VDD and 0.55% on
VSS. With 80 mW in each partition the same estimate read 1.45% and failed.

c14 took the partition flow's views of its routed layout, with the partition
placed anew for its BIST budgets from the collector at the top's centre. The
same settings then left one gcell edge over, at 678 um and 131 um; with the
placer aiming at 0.85 of the routing capacity in place of 0.9, as the partition
does, none was left. The drop estimate before the clock tree rose to 1.3% at
the top's cells, all of it at the link stages' clock gates, which each drive
153 clock pins alone until the tree is built. Behind the flow's stock tree it
reads 0.74% and 0.81%, and the estimate is now read there.

.. list-table::
   :header-rows: 1

   * - Figure
     - c13
     - c14
   * - worst setup slack at placement
     - -2.2 ps
     - +73.8 ps
   * - overflow, gcell edges
     - 0
     - 0
   * - drop at the partitions' pins, VDD and VSS
     - 0.64%, 0.55%
     - 0.65%, 0.55%
   * - drop at the top's cells, VDD and VSS
     - 0.95%, 0.97% (before the tree)
     - 0.74%, 0.81% (behind the stock tree)
   * - the top's cells, taps left out
     - 41,565
     - 40,809

The stock tree, which does not allow for the partitions' clock latencies,
gave the core clock 386 to 788 ps of latency and 402 ps of skew, and 11,234
hold buffers; setup after its repair was -720 ps.

Not checked: detailed routing, a clock tree built against the partitions'
latencies, the fast corner, and the sign-off command's own drop analysis,
which needs the workload's power.
