Trunk trials: a hand-built clock trunk on c22's and c23's placements
=====================================================================

The tree builder balances every sink of the core clock to the same depth, so
the trunk to the far partitions of c23 has ten stages of about 52 ps at SS,
and their clock pins land at 442 to 464 ps. The trials built the trunk by
hand before the builder runs: two ``BUFx24`` heads at the clock pin's centre,
12 um above the partitions, then a ``BUFx16f`` over each group of four and
each pair, so that every partition clock pin is three cells and the same wire
from the port. The trunk's nets run on M6 and M7 with their own rule, 0.16 um
wide (a width of those layers' width table) and 0.072 um apart, and are not
touched afterwards. The builder then builds the top's own registers with the
trunk disconnected, and ``BUFx12f`` cells at that tree's root bring the top's
registers to the partitions' registers (pin arrival plus the insertion delay
of the partition's slow view).

Findings:

- At SS a buffer stage costs 65 to 110 ps, so a trunk on default-width wire
  was no faster than the builder's; the wide rule is what makes it pay
  (332 ps at 0.096 um to 289 ps at 0.256 um from a test driver to the pin).
- Left to balance through the trunk, the builder priced it some 130 ps slower
  than timing does and held the top's registers 170 ps late: 10,663 hold cells
  at the tree stage and setup -113 ps at global routing (trial t1).
- The trunk's height over the partitions is set by global routing: at 4 um
  part of a head net went down to M4 and the halves came out 42 ps apart, at
  22 um the last stages ran along the crowded partition edge (19 to 28 ps
  apart), at 12 um they were 5 ps apart.
- The flow clones a finished tree's inverters after the hook, which widened
  the top's register spread from 16 to 42 ps; the builder's ``-no_inverters``
  keeps it at 14 ps.

On c23's placement (c23base is the flow as released, c23f3 the trunk; SS
unless noted):

.. list-table::
   :header-rows: 1

   * - Figure
     - c23base
     - c23f3
   * - Partitions' clock pins, tree / global route
     - 442-464 / 464-516 ps
     - 313 / 363-375 ps
   * - Top's registers, mean, tree / global route
     - 823 / 878 ps
     - 678 / 713 ps
   * - Top's register spread at the tree
     - 25.5 ps
     - 17.5 ps
   * - Hold cells, tree / global route / route
     - 6,995 / 166 / 0
     - 5,323 / 0 / 17
   * - Hold at FF at global route
     - -5.0 ps, 34 ends
     - -14.0 ps, 70 ends
   * - After routing, setup SS / hold FF (flow)
     - +52.9 / +2.7 ps
     - +59.7 / +0.47 ps

The trunk takes a quarter of the hold cells away and shortens the
partitions' clock by some 130 ps, but at global routing its stages price
heavier than at the tree stage (head slew 53 to 77 ps), so the partitions'
pins move 50 to 60 ps against 35 ps for the top's registers, and the routed
hold margin is 0.47 ps. None of the trials had a sign-off run, and the
trunk's rule was checked by the router's own DRC only. The trunk is not part
of this release; c24, with the builder's tree, was signed off instead. Its
next step is a trunk whose heads and nodes are sized for the global-route
slew, then a whole sign-off run.
