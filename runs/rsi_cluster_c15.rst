c15 to c22: clock tree, routing and GDS
=======================================

From c15 on the top runs from synthesis to GDS (``make cluster-final``) on the
partition flow's routed views, with eight threads. The tree and all later
steps load the slow and the fast corner, each with the partition's timing
view of that corner. c15 to c18 took the views of partition run r12, c19 to
c22 those of r13.

Tree against the partitions' latency
------------------------------------

The stock tree of c14 had been built and repaired with the constraints of
placement, where the port delays count from the ideal clock. Its registers
came 386 to 788 ps after the clock pin, so every port path seemed to miss by
most of that, and repair left -720 ps of setup and 11,234 hold buffers.

From c15 the tree is built with a skew bound of 30 ps and the partitions'
insertion delay from their views, which the tree builder counts at each
partition's clock pin. The clocks are then propagated and the constraints
read again, so that the port delays count from the registers' mean arrival,
before setup and hold are repaired. The fences are released before the tree,
so that clock, hold and repair buffers stand where they are needed.

.. code-block:: text

   clock tree: 6461 registers at 882.8 ps on average
   clock tree: u_part0/clk at 527.4 ps
   clock tree: u_part3/clk at 515.0 ps
   clock tree: u_part7/clk at 526.0 ps

The partitions' clock pins come 355 to 368 ps before the top's registers,
which is the partition's own insertion delay at the slow corner (333 to 341 ps
at a sharp edge in the r13 view), so the partitions' registers and the top's
meet. After the repair at the tree the worst setup slack was -49 ps, from the
core reset into ``u_part0``, against -720 ps.

Hold at the ports
-----------------

Hold did not come down to the hundreds of buffers that the tree's skew alone
would ask for. The port budgets count from the mean arrival at the top's
registers, with 5% derates early and late, and a port path shares no clock
path with its reference register to win back. On a tree of 780 to 880 ps at
the slow corner (about 440 ps at the fast one), the early and late arrivals
of two registers in different branches lie 40 to 90 ps apart, and each
``row_`` input into a link register, each ``srch_`` output and each scan path
into a register of another branch must make that up.

The tree's length is set by the far partitions: the clock pin of ``u_part0``
is 680 um from the die's clock pin, about 500 ps away at the slow corner, and
its registers come another 340 ps later. The top's registers are balanced to
them.

With every hold cell taken out of the routed c19 layout, the estimate at
placement finds these misses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints
     - Under 20 ps
     - 20 to 60 ps
     - 60 ps and more
   * - fast
     - 3,088
     - 1,153
     - 1,730
     - 205
   * - slow
     - 2,630
     - 615
     - 600
     - 1,415

Of the endpoints at the fast corner, 2,220 are register data pins (most of
them the link registers behind the ``row_`` inputs), 573 output ports, 237
scan inputs of registers and 58 partition pins. A cell each would take about
3,000 hold cells; the repair places 18,000, most of them after global routing,
where it keeps inserting cells while its worst endpoint does not move.

Runs
----

c15 had the first designed tree, with a hold margin of 5 ps. After global
routing the repair buffered 14,620 nets over the partitions against
crosstalk, 15,957 buffers that no sign-off limit asks for and that sped up
data into new hold misses. c16 turned those cures off (3 buffers instead) and
gave hold repair the platform's delay cells (``HB1xp67`` to ``HB4xp67``), which
the platform's list bars with the rest of its ``*xp*`` cells. Each is worth two
or three plain buffers at the fast corner.

c17 set the hold margin to 0. Of the 9,807 hold cells that global routing's
repair had placed in c16 for 108 failing endpoints, most padded endpoints that
already met by less than the margin. c17 routed with no violation, but missed
setup by 10 ps on ``srch_seg_data`` outputs, whose paths carried four delay
cells each from the repair at global routing, while their hold slack on the
extracted routes was 120 ps:

.. code-block:: text

   u_part5/clk (rsi_partition)                  468.5
   u_part5/srch_seg_data[323] (rsi_partition)   922.0
   hold30223/Y (HB3xp67_ASAP7_75t_R)           1009.7
   hold18649/Y (HB3xp67_ASAP7_75t_R)           1096.4
   hold23497/Y (HB4xp67_ASAP7_75t_R)           1205.7
   hold26967/Y (HB3xp67_ASAP7_75t_R)           1317.0
   srch_seg_data[2563] (out)                   1317.3
   -9.5   slack (VIOLATED)

From c18 setup and hold are repaired once more on the extracted routes, at
both corners, which closed setup. c19 first gives a port buffer that lacks
hold a delay cell in its place, as long as setup keeps 30 ps (258 ports), so
that those ports need no cell of their own.

The sign-off run on c19 (*Top sign-off*) missed setup by 0.8 ps on two link
inputs, whose paths carry two hold cells each, where the flow's extraction
had read +1.1 ps. A setup margin of 5 ps on the repair of the extracted routes
alone (c20), and a round that asks the worst paths for 2% of the period more
(c21), changed nothing: the repair found no further gain. c22 sets the setup
margin of 5 ps for every repair from the tree on, and ends at +5.0 ps.

A trial between c18 and c19 also turned off the layout tool's own hold
checks through copies of a block. It ran while the partition flow was writing its
views, found the views folder empty, and took the placed-database views; its
figures are not comparable. The clock tree step now refuses any views but the
routed ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells at the tree, global route, route
     - Setup, hold at global route
     - Setup, hold routed
   * - c14
     - stock tree, placement's constraints
     - 11,234, -, -
     - -
     - -
   * - c15
     - tree against the partitions' latency, constraints read again
     - 10,598, 11,519, -
     - +4.3 ps, met
     - -
   * - c16
     - no crosstalk cures, delay cells
     - 6,711, 11,543, -
     - -26.8 ps, met
     - -
   * - c17
     - hold margin 0
     - 6,581, 9,807, -
     - -17.6 ps, met
     - -9.5 ps, +5.9 ps
   * - c18
     - repair on the extracted routes
     - 6,581, 9,807, 3,658
     - -17.6 ps, met
     - +0.7 ps, +10.5 ps
   * - c19
     - delay cells as port buffers
     - 6,391, 8,475, 4,224
     - -5.9 ps, met
     - +1.1 ps, +10.5 ps
   * - c22
     - setup margin of 5 ps from the tree on
     - 6,370, 9,127, 4,330
     - -14.5 ps, met
     - +5.0 ps, +8.7 ps

Routed figures are the flow's own extraction, read in the functional mode
with both corners loaded; hold is the fast corner's, +30.0 ps at the slow one
in c22, which has 18,558 hold cells. Detailed routing ended without a
violation in each run, in under three minutes, and the flow takes about five
minutes from synthesis to GDS.
