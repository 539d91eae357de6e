c02 to c06: the crossing at the centre
======================================

With the repeaters in fences over the strip's whole height (c02), global
routing left 136 gcell edges over the derated capacity, all horizontal and all
within 20 um of the die's centre, between the strip's foot and 30 um above
it:

.. code-block:: text

   [INFO GRT-9010] 136 gcell edges exceed the adjusted capacity by 139 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (630.4, 132.2) (632.7, 134.5) um: 107% of what detailed routing can fill

Of the 1,524 nets through those edges, 910 were driven by the buffers that
timing-driven placement put on the links' fanout to the eight crossbar outputs
and 157 by crossbar output registers. Every link feeds all eight outputs, so
about 1,312 wires cross the middle of the die whatever the order, and the
placer had packed them into the lower half of the strip, where the repeater
cells gathered at the foot of their fences, next to the partitions' pins.

A density cap over the centre (a placement blockage at 25%) was tried first.
The placer then raised its target density to 0.58 for the whole die, and
detailed placement failed on the fixed taps under the blockage (``DPL-9532``,
``DPL-0033``), so it was dropped.

Moving all fences to the upper half (c03) moved the overflow there too (50
edges, 145 to 175 um). With the fences of even outputs in the upper half and
those of odd outputs in the lower half (c04), the buses spread over the
strip's height, and 7 edges were left.

c04 missed setup by 260 ps on the BIST collector, from the first partition's
done register to the fail registers of the last:

.. code-block:: text

   Startpoint: u_mbist.done_partition[0]$_DFF_P_
   Endpoint: u_mbist.fail[61]$_DFFE_PP_
   -259.6   slack (VIOLATED)

The finish condition combines the done flags of all eight partitions and
enables all 64 fail registers in the same cycle, and the placer had spread
the collector across the die, next to the partitions' pins. Fenced into the
channel at the die's centre (c05), the collector met timing, since every
partition's flag then has a whole cycle to reach the centre. A lower density
target, 0.40 against 0.45 (c06), left one gcell edge over, at -50 ps on the
crossbar's select paths, which c07 took up.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - Overflow, gcell edges
   * - c02
     - fences over the whole strip height
     - +62.3 ps
     - 136
   * - c03
     - fences in the upper half
     - -49.6 ps
     - 50
   * - c04
     - fences alternating between the halves
     - -259.6 ps
     - 7
   * - c05
     - BIST collector in the centre channel
     - +47.7 ps
     - 9
   * - c06
     - density 0.40
     - -50.1 ps
     - 1

The collector's single-cycle finish across all eight partitions is a timing
risk of the RTL: a register on each partition's done flag ahead of the
combination, one cycle more of BIST latency, would free its placement.
