r01: scan ports and the ring domain
===================================

The first placement of the RTL missed setup by 3,120 ps, on one path:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival
     - Required
   * - ``u_config.u_node.out_data[1]`` (``ring_clk``)
     - ``scan_out[3]``
     - 120 ps
     - -3,000 ps

The stitching had put the ring-domain flops at the end of the last chain, so
chain 3 ended on a ``ring_clk`` flop. The scan outputs are timed on the core
clock with an output delay of 4 ns (the shift budget), and the constraints
bound every path from ``ring_clk`` to ``clk`` to one core period, which that
path now was: 1,000 ps less the 4,000 ps of the port. A chain that started on
a ring flop would meet the same bound from ``scan_in``.

The fix is in the stitching, not in the constraints: the ring-domain flops
now sit inside the last chain, between two runs of core flops, behind a lockup
latch clocked by the last core flop's clock and ahead of one clocked by
``ring_clk``. The two crossings then run from a latch to a flop and meet the
core period easily, and every chain starts and ends on the core clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack at placement
     - Total negative slack
   * - r01
     - -3,120 ps
     - -3,152 ps
   * - r02
     - +37 ps
     - 0

The rest of r01's negative slack, 31 ps in all, went with the
repair of r02. r01's area and cell count were not kept.
