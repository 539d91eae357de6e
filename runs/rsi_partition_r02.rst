r02: first run through global route
===================================

With the chains fixed (*r01*), the partition met setup at placement and after
the clock tree and global routing, so the floorplan of *Floorplan*, section
*Partition*, stands as planned: one bank row across the middle, 6 um pin
channels and two bands of 28.6 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Worst hold slack
     - Utilization
     - Cells
   * - placement
     - +37 ps
     - +8 ps
     - 52.7%
     - 18,537
   * - clock tree, before its repair
     - -38 ps
     - -232 ps
     - 53.0%
     - 18,777
   * - global route, repaired
     - +53 ps
     - +20 ps
     - 55.0%
     - 22,601

The tree was built with the banks' clock pins off the net, and each bank was
hung afterwards on the nearest leaf of the register tree. Banks 0 and 1, at
the west end where few registers stand, landed on leaves 42 and 37 um away;
the others within 15 um. Hold repair after the tree added about 3,600 buffers,
most of them on the bank inputs, which ask 50 ps of hold, and on the short
paths from one scan flop to the next.

Global routing left 5 gcell edges one track over the router's derated
capacity, each with free tracks, all in the south band's centre and along the
lower edge of the bank row. The runs from r03 on deal with it (*r09*).

Not checked in this run: detailed routing, the clock tree's skew (from r03
on the flow reports 220 to 305 ps of setup skew at global route, left to the
clock tree work), and the scan shift itself.
