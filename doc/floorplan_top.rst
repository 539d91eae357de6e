Top
---

.. image:: images/rsi_cluster_placed.png
   :width: 640

The top, ``rsi_cluster``, is a die of 1,366.092 x 180.900 um. The eight
partitions stand in one row along its south edge, and the link input stages,
crossbar, repeaters and the top's own registers lie in a strip above them that
spans the die. The picture shows the placed top: links in green, crossbar in
yellow, repeaters in cyan, watermark table in magenta, configuration, TAP, BIST
and resets in red, port buffers in dark green along the south edge.

The layout flow is ``flow/rsi_cluster/config.mk`` with the ``cluster_*``
scripts in ``scripts/``, and ``flow/cluster.mk`` holds its targets. The top
takes the partition's LEF and its slow and fast timing views from those that
the partition flow writes from its routed layout
(``build/rsi_partition/views/``), and the partition's GDS from
``build/rsi_partition/final.gds``. Where the views do not exist yet, as in CI,
which places the partition only, the flow makes a LEF and a slow view from the
partition's placed database (``scripts/cluster_partition_views.tcl``) and goes
no further than placement. Figures up to placement rest on estimated wires;
those of the routed top on the flow's extraction.

Outline
~~~~~~~

``scripts/cluster_floorplan.tcl`` derives the die from the partition's outline
in its LEF. The partitions stand on a grid of 1.728 um in x and 8.64 um in y.
These are the least common multiples of the site width (0.054 um) with the M5
and M7 track pitches (0.048 and 0.064 um), and of the row height (0.27 um)
with the M4 and M6 track pitches, so that the partitions' pins fall on the
top's tracks.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - partition
     - 159.948 x 105.300 um
   * - partition pitch, the next grid step above a 9 um channel
     - 169.344 um (98 x 1.728)
   * - channel between partitions
     - 9.396 um
   * - west and east margins
     - 10.368 um each
   * - die width, 2 x 10.368 + 7 x 169.344 + 159.948
     - 1,366.092 um
   * - south strip, port buffers
     - 8.64 um
   * - north strip
     - 66.96 um
   * - die height, 8.64 + 105.30 + 66.96
     - 180.900 um

The core is inset 1.08 um from the west and east edges and 0.54 um from the
north and south edges, 245,262 um2 in 666 rows. The die is narrower than the
planned 1,480 um because the partition came out at 160 um rather than 170 um.

The north strip's height is set by the wires that cross the middle of the die.
Every link feeds all eight crossbar outputs, so any vertical cut through the
crossbar is crossed by all eight beats of 164 bits, 1,312 wires, whatever the
order of links and outputs. With the platform's 25% routing margin the strip
offers about 40 horizontal tracks per micrometre on M2, M4 and M6, so the
crossing needs about 33 um of fully used height; 67 um leaves it at about half
use, where global routing ends without overflow.

Partitions
~~~~~~~~~~

``scripts/cluster_partitions.tcl`` finds the partitions by their master and
places ``u_part0`` to ``u_part7`` from west to east, each unmirrored and fixed,
at x = 10.368 + k x 169.344 um and y = 8.64 um. Unmirrored partitions put each
one's ring output (east edge) across a channel from the next one's ring input
(west edge).

The channels keep rows 2.16 um clear of the partitions' sides and 1.08 um
clear of their north edges (``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``),
which leaves about 5 um of rows in each channel, with taps at both row ends.

Pins
~~~~

``scripts/cluster_pins.tcl`` places every port. A port that matches no rule
stops the flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``row_*`` (1,240), ``clk``, ``rst_n``
     - On M5 at 0.24 um pitch, 298 um centred on the die, link by link from
       link 0 in the west; each link as ``row_valid``, ``row_ready``,
       ``row_last``, ``row_picture``, ``row_line``, ``row_group``,
       ``row_data``. ``clk`` and ``rst_n`` stand between links 3 and 4.
   * - south
     - ``srch_*`` (4,000)
     - On M5, each straight below the pin of its partition that it serves,
       ``srch_X[k x w + b]`` below pin ``srch_X[b]`` of ``u_partk``.
   * - west
     - ring, TAP, scan (109)
     - On M4, evenly from the north corner down: ``ring_clk``,
       ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[31:0]``, ``scan_out[31:0]``.

The core clock and reset are at the centre of the north edge rather than on
the west edge, so that the core clock tree starts in the middle of its sinks
and no partition is more than half the die from the reset synchronizer.

North strip
~~~~~~~~~~~

The links and the crossbar are not fenced. The ``row_`` pins draw the link
stages to the middle of the north edge, and the crossbar settles between the
links and the repeaters.

``scripts/cluster_place.tcl`` sets the fences. Each crossbar output's repeater
stage stands in a fence 6.48 um wide halfway between the die's centre and the
middle of its partition's north edge. The fence also holds the core reset's
register for that partition, which the synchronizer at the centre drives. The
fences of even outputs take the upper half of the strip and those of odd
outputs the lower half, so that the buses spread over the strip's height; with
all fences over the whole height, the repeaters gathered at the strip's foot,
and global routing overflowed there (run c02).

.. list-table::
   :header-rows: 1

   * - Output
     - Fence from x
     - Half
   * - 0
     - 383.5 um
     - upper
   * - 1
     - 468.1 um
     - lower
   * - 2
     - 552.8 um
     - upper
   * - 3
     - 637.5 um
     - lower
   * - 4
     - 722.1 um
     - upper
   * - 5
     - 806.8 um
     - lower
   * - 6
     - 891.5 um
     - upper
   * - 7
     - 976.2 um
     - lower

The BIST collector (``u_mbist``) is fenced into the upper 32.4 um of the
channel between ``u_part3`` and ``u_part4``, at the die's centre. Its finish
condition combines the done flags of all eight partitions in one cycle, and
from the centre no partition is more than half the die away.

Repair buffers join the group of the cell whose net they cut, and the
legalizer would then pull them back into its fence, up to 220 um from where
repair placed them. ``scripts/cluster_resize.tcl`` therefore removes every
cell that repair added from the groups before detailed placement.

Power grid
~~~~~~~~~~

``scripts/cluster_pdn.tcl`` builds one grid for VDD and VSS, with its pins on
M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch for each net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps in the strips and channels
     - 0.120 um
     - 5.4 um
   * - M6
     - horizontal straps in the strips
     - 0.288 um
     - 10.8 um
   * - M7
     - vertical straps over strips and partitions, VDD and VSS 0.256 um apart
     - 0.544 um
     - 5.4 um
   * - M8
     - horizontal bump mesh, VDD and VSS 1.0 um apart
     - 1.6 um
     - 5.2 um
   * - M9
     - vertical bump mesh, VDD and VSS 1.0 um apart
     - 1.6 um
     - 5.2 um

The M7 straps drop onto the partitions' M6 supply pins wherever they cross
them. The M6 to M7 vias are laid with a cut pitch of 0.34 x 0.08 um and the M8
to M9 vias with 0.114 um, because the default via arrays break the deck's cut
spacing there. The mesh straps are 1.6 um wide with 1.0 um between them, the
spacing that the LEF asks between long wires of that width. With the M5
straps at 10.8 um, the top's cells in the middle of the strip saw 1.6% of
drop in their rails; at 5.4 um they see under 1% (run c13).

The bumps lie on a 50 um grid centred on the die, 28 columns by 4 rows from
(8.046, 15.450) um, VDD and VSS alternating in both directions, VDD at the
south-west corner. Each bump is 16 um wide and feeds every M9 strap of its net
that lies under it along the whole pad, at ten points 1.6 um apart on each
strap, 1,720 feed points for each net.
``scripts/cluster_bumps.tcl`` writes them, with the placed view, as the
sign-off configuration's ``power.sources`` (``build/rsi_cluster/bumps.toml``).

Static drop
~~~~~~~~~~~

The partitions draw nearly all of the top's supply current. In the
workload's peak phase each takes 54.9 mW at SS (its own sign-off run, r17),
87 mA on each net at 0.63 V, or 3.3 W/mm2 over its outline, while the top's
own cells take about 26 mW. The top's share of the drop is 1.8%, 11.3 mV at
0.63 V (*Plan*, Power).

The sign-off command's solver attaches a hardened block's current at the
centre of each of its supply pin shapes. With the partition's M6 stripes
given as one shape each, every partition's current entered the top's grid at
19 points on its vertical centre line, and the M6 between those points and
the nearest M7 crossing carried all of it. In the partition the current
enters each stripe through its 30 M5-M6 via columns, 5.4 um apart, so a
stripe carries only the current between two crossings, about 0.27 mA over
10.8 um, which drops less than 0.5 mV. The partition's abstract therefore
gives each stripe as 30 abutting segments, one for each via column
(``scripts/partition_supply_segments.py``), and the solver attaches the
current where the partition takes it.

The stages were split with the command's own solver script on c22 (the run's
average at TT, 455 mW, 29.0 mV on VDD) by making one stage ideal at a time
(0.0001 ohm a square or a cut). The command sets the kit's resistance on
every layer and via: M6 0.38 and M7 to M9 0.401 ohm a square, V6 and V7 8.2
and V8 6.3 ohm a cut. The stages do not add, because the current moves when
one of them is taken out.

.. list-table:: VDD drop on c22 with one stage made ideal (mV)
   :header-rows: 1

   * - Stage made ideal
     - Stripes as one shape
     - Stripes in segments
   * - none
     - 29.0
     - 7.4
   * - M1 to M5 and their vias
     - 28.2
     -
   * - M6, the partitions' pin stripes
     - 6.3
     - 6.3
   * - V6
     - 27.0
     -
   * - M7
     - 21.9
     - 4.7
   * - M8 and V7
     - 18.9
     - 3.6
   * - M9, V8 and the bump feed
     - 19.9
     - 3.4

With the pins in segments, M7, M8 and M9 set the drop in about equal parts.
M7 may be no wider than 0.544 um, so its straps went from 10.8 to 5.4 um per
net. That doubles the M6 to M7 crossings over each partition to some 570 and
halves the M7 resistance, and it costs no routing, since the top's signals
use 108 um of M7 over all eight partitions (c22). Each bump now feeds every
M9 strap of its net along the whole pad. M8 and M9 keep 1.6 um straps at
5.2 um: the LEF asks 1.0 um between wires that wide, so wider straps would
add little metal.

With this grid the whole sign-off run on c24 reads 0.89% (5.59 mV) on VDD
and 0.87% (5.47 mV) on VSS at SS over the peak phase, with each partition at
its run's 54.9 mW and 464.5 mW in all. The worst point has moved to the top's
own cells in the north strip, where the drop reads 5.2 mV even without the
partitions (the solver script on c23, whose grid is the same). Together with
the partition's 0.41% the drop is 1.30% of the 2.4% allowed.

The flow's own estimate (``make cluster-ir``, ``scripts/cluster_ir.tcl``)
reads the drop behind the clock tree at a peak load of its own, every
register of the top toggling at 0.2 of its clock and each partition at 55 mW,
and fails above 1.8%. It only screens a grid before routing. The figures that
count are sign-off's ``ir`` item on the routed top.

Placement
~~~~~~~~~

Placement is timing-driven at the slow corner with the constraints' 5%
derates and uncertainty, at a target density of 0.40, routability-driven
towards 0.85 of the routing capacity. After the port buffers and the repair of
slew and capacitance, ``scripts/cluster_resize.tcl`` repairs setup before
legalization. Hold waits for the clock tree.

Scan
~~~~

``scripts/cluster_scan_swap.tcl`` replaces every ``DFFHQNx*`` outside the TAP
with the ``SDFHx*`` of the same drive and threshold, 6,338 flops. The TAP's
113 flops, 9 of them with an asynchronous reset, stay plain.

``scripts/cluster_scan.tcl`` stitches the 32 top chains after a first global
placement. Chain k runs from ``scan_in[k]`` through a segment of top flops into
chain k mod 4 of partition k / 4 and leaves that partition's ``scan_out`` at
``scan_out[k]``. The top flops are sorted from west to east and cut into 32
segments of 198 or 199, so that each segment lies towards its partition.
Within a segment the core-clock flops come first, in stripes 4 um high from
north to south and alternately west and east bound, and the ring-clock and
TCK flops follow behind a lockup latch (``DLLx1``) clocked by the last flop
before it; 10 latches in all. A synchronizer's second stage always follows its
first. The partition's own chain begins with its lockup latch.

The partition chains have 1,046 or 1,047 flops, so the 32 chains have 1,244
to 1,246, within 0.1% of their mean. The chain list is
``build/rsi_cluster/scan_chains.txt``, in the partition's format: ``chain k
scan_in[k] scan_out[k] top flops N partition u_partP chain C``, then a line for
each element, then the partition pin that the segment enters.

The stitch reads the constraints again and writes them back to the flow,
because the constraints set their scan exceptions only on scan ports that
reach registers, and none did before the stitch.

Clock tree
~~~~~~~~~~

The fences are released before the tree (``scripts/cluster_pre_cts.tcl``),
since clock, hold and repair buffers would otherwise be legalized into the
fence of the cell whose net they cut. The tree is built with a skew bound of
30 ps and with each partition's insertion delay from its timing view, which
the tree builder counts at the partition's clock pin, so that the partitions'
registers and the top's meet. Every level but the registers' own nets takes
the builder's non-default rule, and the root is a ``BUFx24_ASAP7_75t_R``. Clock
wires are estimated as M4 and M5 (``scripts/cluster_timing.tcl``).
``scripts/cluster_post_cts.tcl`` then reads the constraints again with the
tree built, so that the port delays count from the mean arrival at the top's
registers, and repairs setup and hold at both corners with 5 ps of setup
margin.

The hold margin of the flow's repairs is -1 ps. At 0 the layout tool also pads
ends that already meet hold: after global routing it put 9,045 delay cells on
138 failing ends, and 97% of the cells that stayed lie on paths that met hold
on the same routes before the repair. A margin just under 0 stops that, and
the repair on the extracted routes mends only the ends that miss, to 0 ps.

The builder balances each partition's clock pin by the partition's view,
within its 30 ps skew bound, which left the partitions' registers 22 ps
before the top's at FF and 31 ps at SS on the extracted routes of c24. The
top's own timing does not see that gap, but timing across the hierarchy
counts the port budgets from the mean arrival of all the cluster's
registers, 84% of them inside the partitions, and lost its hold margin on the
link inputs to it. So a balance step follows the tree: it reads each
partition's mean register insertion at each corner from the partition's own
routed tree (``scripts/views_clocks.tcl``, one corner per session) and puts
one or two buffers of the ``BUFx2`` to ``BUFx12f`` family ahead of each
partition's clock pin, sized so that at FF the partition's registers come
6 ps after the top's on the flow's estimate. On c25 it added 10 buffers,
10 to 31 ps at FF and 22 to 69 ps at SS, and the flat check passes hold at
FF by 1 ps (*c25*).

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency at the slow corner
     - Spread
   * - ``clk``, the top's registers
     - 697 to 753 ps, 734 ps on average (FF: 408 ps)
     - 56 ps, gated branches included
   * - ``clk``, partitions' clock pins, balance buffers included
     - 407 to 449 ps (FF: 237 to 253 ps)
     - partitions' own insertion delay 323 ps on average (FF: 165 ps)
   * - ``ring_clk``, the top's registers
     - 718 to 734 ps
     - 16 ps
   * - ``tck``
     - 430 to 431 ps
     - 2 ps

The figures are those of the routed c25 with its extracted parasitics
(``make -f flow/views.mk views`` on the layouts that ``make signoff`` built
from commit ``d04ccbe``, *Integration notes*). The partitions' registers
come on average 2.7 ps after the top's at FF and 19 ps after at SS (c24:
22 ps and 31 ps before). At the tree stage of c23, before the balance
step, on the flow's estimate of the wires, the partitions' clock pins lay at
442 to 464 ps and the top's
registers at 823 ps on average (c23, whose tree c24 keeps). The tree's
length is set by the far partitions, whose clock pins lie 680 um from the
die's clock pin. Port budgets count from the mean arrival, with 5% derates
and no common clock path to win back, so on this tree a port path's early
and late arrivals lie 40 to 90 ps apart (measured on c22). That sets most of
the hold repair: 3,320 endpoints miss hold without it at the tree stage of
c23 (2,337 on c25), mostly the link registers behind the ``row_`` inputs and
the ``srch_`` outputs. A port buffer that lacks
hold is first swapped for one of the platform's delay cells
(``HB1xp67`` to ``HB4xp67``) where setup keeps 30 ps; these cells are freed for
the layout alone, and hold repair uses them too.

Routing and GDS
~~~~~~~~~~~~~~~

.. image:: images/rsi_cluster.png
   :width: 640

Signals are routed on M2 to M7 and clocks on M4 to M7, with every level of the
tree above the registers' nets on a non-default rule of the tree builder. The layout tool's
own cures against crosstalk are turned off (``tools/``), since no sign-off
limit asks for them and they took some 16,000 buffers on nets over the
partitions. After detailed routing, setup and hold are repaired once more on
the extracted routes at both corners. The rows are filled with the platform's
filler cells, and the GDS merges the top's cells with the partition's own
GDS, placed eight times.

``make cluster-final`` writes ``build/rsi_cluster/final.def`` and
``final.gds``, which the sign-off configuration reads, in about five minutes
from synthesis. ``make cluster-routed-image`` draws the picture above: signal
wires of M4 to M7, units highlighted as in the placed picture.

Checks
~~~~~~

``make cluster-checks`` holds the placed top to the floorplan
(``scripts/cluster_checks.tcl``): every constraint query finds something,
every endpoint has a setup or delay limit, the eight partitions are fixed,
unturned and in one row within 10 um of the south edge with channels of at
most 12 um, every port is on its edge and each engine port within one track of
its partition's pin, routing stops at M7 and the mesh fills M8 and M9, SLVT
cells are at most 28% of the top's, and each scan chain, traced in the layout
from ``scan_in`` to ``scan_out``, holds the flops of its list and is within 2%
of the mean length. ``make cluster-route-check`` routes the placed top
globally, M2 to M7 with the platform's 25% margin, leaving out the core clock's
unbuilt net, and fails on overflow. ``make cluster-ir`` fails above the 1.8%
share. ``make cluster-early`` runs the sign-off command's early checks on the
placed DEF.

Results
~~~~~~~

Placement at the slow corner, ideal clocks, on the partition flow's views of
its routed layout (run c14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - +73.8 ps
   * - worst hold slack
     - +21.5 ps
   * - global route overflow
     - none; tightest gcell at 92%
   * - the top's cells, taps left out
     - 40,809 (5,591 um2), 17,667 of them port and repair buffers
   * - taps
     - 15,044
   * - cells at synthesis
     - 23,309 (6,451 registers)

Routed top, run c22, with the flow's extraction in the functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner
     - +5.0 ps
   * - worst hold slack, fast and slow corner
     - +8.7 ps, +30.0 ps
   * - detailed routing violations
     - none
   * - the top's cells, taps and fill left out
     - 56,642 (6,666 um2), 18,558 of them hold cells
   * - filler cells
     - 366,128

The sign-off command's early run (``make cluster-early``, 10 minutes on four
threads) passed its lock, placement (taps), exceptions, constrained and sdc
checks on the layout of run c14, with ``SIGNOFF PARTIAL``. It judged no path
into or out of the partitions, because the sign-off configuration looks for the
partition's views under ``build/rsi_partition/abstract/``, where none are.

The stock tree, which c14 had built with the constraints of placement, gave
the core clock 386 to 788 ps of latency, 11,234 hold buffers and -720 ps of
setup. The whole sign-off run of the routed top is recorded in
*Top sign-off*.

Compact top
~~~~~~~~~~~

.. image:: images/rsi_cluster_compact.png
   :width: 640

Release 1.2 lays the same netlist out on a shorter north strip, over
release 1.1's partition. The flow is release 1.0's with the compact settings
(``flow/compact.mk``, ``flow/rsi_cluster_compact/config.mk``), and only the
strip's height and arrangement, the hold margin and the placement of the
links' clock gates differ. The runs that chose them are recorded in
*k01 to k27: the top on a shorter outline*.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - north strip, 193 rows of 0.27 um
     - 52.11 um
   * - die height, 8.64 + 105.30 + 52.11
     - 166.05 um
   * - die, 1,366.092 x 166.05 um
     - 226,840 um2 (release 1.0: 247,126 um2)

Two figures set the height. The bumps stay on the 50 um grid centred on the
die, and four rows of 16 um bumps need 3 x 50 + 16 = 166 um of die height,
so the strip may be no lower than 166 - 8.64 - 105.30 = 52.06 um, which is
52.11 um on the 0.27 um row grid. Three rows would carry a quarter less
current into the strip, where the top's worst drop lies. The crossing at the
die's centre is about 1,372 wires (eight beats of 164 bits, and some 60 scan,
ring and test wires from the west edge). M2, M4 and M6 carry 27.8, 20.8 and
15.6 tracks a micrometre, 64 in all, and with the platform's 25% margin and
the supply rails and straps about 40 remain, so the crossing needs some
34 um of fully used height and uses about 66% of the compact strip on
average. On the guides of the release's global route the busiest vertical cut
of the strip reads 79% and the strip's mean 43% (``scripts/congestion_map.py``,
which counts guides and reads higher than the tracks in use), against 66% and
31% on release 1.0's top.

The partitions, the south strip, the channels and the pins' edges and order
stay, and the north pins keep their x positions. The west pins start 2 um
below the north-west corner as before, and are 1.44 um apart instead of
1.584 um (*Integration notes*, Release 1.2).

``scripts/compact_place.tcl`` takes release 1.0's fences and replaces its
repeater fences. The crossbar stays unfenced at the die's centre, where the
crossing is least. Each repeater, with its partition's core reset register,
stands in a column 6.48 um wide over the full height of the strip, halfway
between the centre and its partition's middle, instead of half the height:
scaled to 52.11 um, release 1.0's half-height columns were the hottest part
of the strip (run k14). Each link's two entry clock gates stand in a fence
4.32 um square under its ``row_valid`` pin, since the gate's enable comes
from that pin with 0.45 ns of the period spent outside the block, and the
gate clocks some 200 ps ahead of the entries behind its own subtree (run
k20).

The grid keeps release 1.0's layers, widths and pitches on the shorter die,
and ``scripts/cluster_bumps.tcl`` writes the 112 bumps, 28 by 4 from
(8.046, 8.025) um, as the sign-off configuration's power sources
(``scripts/config_sources.py`` keeps the configuration equal to them).

The top's own drop estimate behind the tree (``scripts/cluster_ir.tcl``, as
``make compact-ir`` runs it, on run k26's tree stage) reads 1.09% on VDD and
0.78% on VSS at the top's cells and 0.67% and 0.64% at the partitions' pins,
against the top's 1.8% share. The sign-off command's ``ir`` item on the routed
k26 (``--only`` run, *k01 to k27*) reads 1.34% on VDD and 0.86% on VSS (release
1.0: 0.90% and 0.88%), so with the partition's 0.41% the shared drop is
1.75% of the 2.4% allowed.

The chains are stitched again in the new placement's order, as in release
1.0: 32 top segments of 198 or 199 flops, each ahead of a partition chain of
1,049, so the chains hold 1,247 or 1,248 flops (floorplan check on the
placed layout).

The top's hold repair aims at +5 ps at FF after the tree
(``HOLD_SLACK_MARGIN = 5``) and at +10 ps on the extracted routes
(``tools/compact_detail_route.tcl``), where sign-off's extraction read two
ports into the partitions 3.5 ps worse than the flow's (run k24), so that the top and the flat timing
keep +5 ps of hold as a production margin, since crosstalk is not analysed.
An earlier branch to the links' clock gates was tried first (run k23) and is
off: it cost 32 ps of setup and saved no hold cell at the strip's centre,
because the entries are 38% of the registers whose mean arrival the port
budgets count from. ``make compact-checks`` holds the placed top to release
1.0's floorplan checks and to the compact outline
(``scripts/compact_outline.tcl``: die width, area of at most 226,900 um2, a
strip of at most 52.11 um and the north pins' order).

.. list-table:: Release 1.2's top at the flow's stages (run k26, and its hold ECO k27)
   :header-rows: 1

   * - Figure
     - Value
   * - global route: router's tightest area, edges over capacity
     - 97%, 82 (detailed routing: 0 violations)
   * - global route: setup at SS
     - +22.4 ps
   * - routed, the flow's extraction: setup at SS, hold at FF
     - +50.8 ps, +10.1 ps
   * - the top's cells, taps and fill left out
     - 45,053 (release 1.0: 45,213)
   * - hold cells, at the strip's centre
     - 6,329, 4,690 (release 1.0: 5,842, 3,769)
   * - hold ECO on the routes (k27, ``scripts/compact_eco.tcl``)
     - one delay cell ahead of ``u_part7/srch_req_valid``, 2 nets routed
       again: flat hold at FF +3.2 to +6.3 ps, the top's cells 45,054
