c07 to c09: setup repair at placement
=====================================

Placement alone left the crossbar's select paths and the link stages' map
lookup within 50 ps either side of the clock from one run to the next. The
flow now repairs setup after the port buffers and the repair of slew and
capacitance, ahead of legalization (``scripts/cluster_resize.tcl``). In c07
that took the worst slack from -50.1 ps to +114.6 ps, but repair reported 32
ends that it could not meet: the ``scan_in`` paths of the stale constraints
(*c01: first placement of the top*). With the constraints read again after the stitch
(c08), repair no longer stopped on them.

The repair of slew and capacitance reported 20 output ports with no slew
limit, the slowest ``scan_out[20]`` at 5.4 ns at the port: the partitions'
scan outputs run the die's length to the west edge with nothing to make
repair put repeaters on them. From c11 the flow held the output ports to the
cells' own limit of 320 ps, and the constraints now do so themselves.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Total negative slack
     - Overflow, gcell edges
   * - c06
     - -50.1 ps
     - -890.8 ps
     - 1
   * - c07, repair
     - +114.6 ps
     - 0
     - 4
   * - c08, constraints read again
     - +78.2 ps
     - 0
     - 2
   * - c09, routability aim 0.9
     - +103.4 ps
     - 0
     - 2

A routability aim of 0.9 of the tracks in place of 1.0 (c09) left the
overflow at two edges, each one track over the derated capacity with free tracks; the
router ends without an error there.
