Top runs
========

Runs c01 to c14 take the top from synthesis through placement with the flow
of ``flow/cluster.mk``, four threads, and then route the placed cells
globally (``make cluster-route-check``). The core clock's net is left out of
that route, since its tree is not built yet. Their figures in ``runs.csv`` are
read after detailed placement and after that global route, with the column
meanings of *Partition runs*, except that they have no hold figure: at
placement the clocks are ideal and the slow corner alone is loaded.
``area_um2`` counts the top's standard cells and taps, partitions excluded.

From c15 on each run goes from synthesis to GDS (``make cluster-final``) on
eight threads, with the built tree and both corners from the tree on. Rows of
the stage ``global route`` then come from the flow's global routing after its
repair, whose overflow counts the gcell edges over the platform's derated
capacity after the first route, each with free tracks left; rows of the stage
``route`` come from the routed layout with the flow's extraction, read in the
functional mode, except those of c21 and of the trial d06, which carry the
route hook's own read on that extraction, the only one left in their logs.
Rows of the stage ``sign-off`` come from parted runs of the sign-off command
on the routed layout, and ``whole sign-off`` and ``second whole sign-off``
from its two whole runs on c22.

Runs c01 to c09 placed the top on a stand-in of the partition, an outline of
166.08 x 111.24 um with its pins on the edges that the partition's pin plan
gives them, spread along them from c02 on, and plain register arcs. Runs c10
to c13 took the partition's LEF and slow timing view from the partition's
placed database, and c14 the views that the partition flow writes from its
routed layout. Up to c14 the top's wires are estimated, so those figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - What it decided
   * - *c01: first placement of the top*
     - c01
     - scan segment order; the flow's constraints after the stitch
   * - *c02 to c06: the crossing at the centre*
     - c02 to c06
     - repeater fences by halves of the strip, BIST collector at the centre
   * - *c07 to c09: setup repair at placement*
     - c07 to c09
     - setup repair before legalization, output slew limit
   * - *c10 to c14: the partition's own views*
     - c10 to c14
     - repair buffers out of the fences, M5 grid pitch, routability aim
   * - *c15 to c22: clock tree, routing and GDS*
     - c15 to c22
     - tree against the partitions' latency, fences released before it, no
       crosstalk cures, delay cells for hold, repair on the extracted routes
   * - *d01 to d07: the stage logs of c15 to c19*
     - c15 to c19, d06
     - which log holds which run; the trial on the partition's placed views,
       after which the tree step takes the routed views alone
   * - *c20 and c21: repair on the extracted routes of c19's tree*
     - c20, c21
     - a margin in the route hook alone wins nothing; the margin moves to
       every repair from the tree on (c22)
   * - *c23 and c24: the new grid, the abstract's supply segments and fewer hold cells*
     - c23, c24
     - M7 at 5.4 um, bumps fed along the pad, no hold padding, global
       routing's hold left to the extracted routes; the present layout
   * - *Trunk trials: a hand-built clock trunk on c22's and c23's placements*
     - t1 to t4, c23f3
     - a balanced trunk on M6 and M7 under a wide rule: 313 ps at the
       partitions' pins and a quarter fewer hold cells, 0.47 ps of routed
       hold; not adopted
   * - *Top sign-off*
     - c19, c22, c24
     - sign-off of the routed top in two parts; pending rows for the
       partitions' scan inputs and the gate-level assertion
   * - *Top checks on bad inputs*
     -
     - the top's checks on bad inputs
