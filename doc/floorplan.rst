Floorplan
=========

This document records the layout as built. The planned figures and their
reasons are in *Design plan*, section *Floorplan*; the runs that set the
values below are in ``runs/``.

Partition
---------

.. image:: images/rsi_partition.png
   :width: 480

The partition, ``rsi_partition``, is a die of 159.948 x 105.300 um with a core
of 157.788 x 103.140 um (2,922 sites by 382 rows), 1.53:1. The eight banks
stand in one row across the middle of the core, and the logic lies in a north
and a south band of about 28.6 um of rows each. The layout flow, its hooks and
its settings are ``flow/rsi_partition/config.mk`` and the ``partition_*`` and
``scan_*`` scripts in ``scripts/``; ``make -f flow/partition.mk ci-partition``
builds the partition through placement and checks it, ``partition-final``
takes it to the routed DEF and GDS, ``partition-views`` writes the hand-off
views and ``partition-signoff`` runs the whole sign-off.

Outline
~~~~~~~

The width is set by the bank row. Eight banks of 16.72 um and four pin
channels of 6 um make 157.76 um, and the core takes the next whole number of
sites. The back edges of neighbouring pairs abut, and the outer banks stand at
the core's edges, so the row has no end margins. That is narrower than the
planned 168 um: the channels carry no rows (see *Bank row*), so the halo needs
no space of its own between the pairs.

The height follows from the utilization target of 54%, counted as standard
cells, taps and macros over the core area on the routed layout:

.. list-table::
   :header-rows: 1

   * - Part
     - Area
   * - eight banks (LEF outline)
     - 5,618 um2
   * - standard cells at the first synthesis, scan flops included
     - 2,720 um2
   * - clock tree, hold and repair buffers, taps (about 16%)
     - 430 um2
   * - total
     - 8,768 um2
   * - core at 54%
     - 16,240 um2, 157.8 x 103.0 um

The layout reaches 52.8% at placement and 53.8% routed (table *Results*),
within a point of the target.

Bank row
~~~~~~~~

A beat writes its low word into an even bank and its high word into the odd
bank beside it, so banks 2k and 2k+1 form a pair. The west bank of each pair
is mirrored (MY), so that the pin edges of both banks (the west edge of the
macro) face one channel of 6 um between them. The row runs 0 to 7 from west to
east. The word rotation selects each output word from all eight banks: its
multiplexers choose first between the banks of a pair, which share a channel,
then between neighbouring pairs and last between the two halves of the row,
so this order keeps the early stages of the selection short.

The bank macro has its signal pins on M4, ``rd_out`` in the lower 18.2 um of
the pin edge and ``wd_in``, the address, the controls and the clock above it.
The capture registers therefore sit in the south band below the channels, and
the write registers, BIST multiplexers and input drivers in the north band
above them. The banks block M1 to M4, so signals between the bands cross over
them on M5 and M6.

The channels carry only the pin escapes and the bank clock. The rows stop 3 um
from the banks' side edges (``MACRO_ROWS_HALO_X``), which leaves no row in a
channel, and 2 um from their top and bottom edges. Soft placement blockages
over the channels were tried first and did not keep cells out (the placers put
132 cells into them on a trial netlist), and a hard blockage conflicts with
the end caps of the short channel rows.

The banks are placed by ``scripts/partition_macros.tcl``, which finds them by
their master and takes each bank's number from its instance name.

Pins
~~~~

``scripts/partition_pins.tcl`` places the ports by prefix, in bus order, spread
evenly over a stretch of their edge. North and south pins are on M5, west and
east pins on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Ports
   * - north
     - 4.8 to 19.2 um
     - ``scan_in``, ``scan_en``, ``test_mode``, ``part_id``, ``ring_clk``,
       ``ring_rst_n``
   * - north
     - 22.4 to 137.6 um
     - ``rf_data[63:0]``, ``clk``, ``rst_n``, ``rf_data[127:64]``,
       ``rf_picture``, ``rf_line``, ``rf_group``, ``rf_watermark``,
       ``rf_valid``, ``rf_credit``
   * - north
     - 140.8 to 155.1 um
     - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_out``
   * - south
     - 3.2 to 72.0 um
     - ``srch_seg_data[223:0]``
   * - south
     - 72.0 to 88.0 um
     - ``srch_req_*``, ``srch_seg_valid``, ``srch_seg_clamped``,
       ``srch_seg_empty``, ``srch_seg_row``
   * - south
     - 88.0 to 156.7 um
     - ``srch_seg_data[447:224]``
   * - west
     - 79.0 to 100.0 um
     - ``ring_in_*``
   * - east
     - 79.0 to 100.0 um
     - ``ring_out_*``

Every port must find its edge, or the script stops the flow.

Power grid
~~~~~~~~~~

``scripts/partition_pdn.tcl`` builds one grid for VDD and VSS. The M6 straps
are the partition's supply pins, onto which the top drops its M7 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.120 um
     - 5.4 um
   * - M6
     - horizontal straps and supply pins
     - 0.288 um
     - 5.4 um

The banks' supply bars on M4 are joined to the M5 straps that cross them. The
static drop at a peak load is 0.62% on VDD and 0.59% on VSS, against the
partition's share of 1.4%. That figure is an estimate: the banks count 3 mW
each, the logic toggles at 0.2 of the clock rate in place of the workload
run's activity, and the grid is fed along its M6 straps.

Taps are the platform's, set 25 um apart in a checkerboard with one at each
end of a row, 1,062 in all. Rows run up to 2 um from the banks' top and bottom
edges, so the cells beside the banks have taps in their own rows, and the
early sign-off run finds every placed cell within the kit's 30 um.

Scan
~~~~

After the floorplan, ``scripts/scan_swap.tcl`` replaces every ``DFFHQNx*``
with the ``SDFHx*`` of the same drive and threshold and ties its scan enable
to ``scan_en``. Synthesis maps no flop without a scan twin (``DFFHQx4`` and
the others are barred), and the script stops on any that it finds. ``SDFHx*``
has only an inverting output, so the chains invert at every flop.

After the first global placement, ``scripts/scan_stitch.tcl`` orders the
flops in stripes 4 um high across the core, alternately west and east bound,
and cuts the order into four chains whose lengths differ by one flop at most.
Each chain starts with a lockup latch (``DLLx1``) from its ``scan_in`` port,
clocked by the root of the core clock. The ring-domain flops sit inside the
last chain, between two runs of core flops, behind a lockup latch clocked by
the last core flop's clock and ahead of one clocked by ``ring_clk``, because
the scan ports are timed on the core clock. A synchronizer's first stage is
always followed by its second stage, so it drives nothing else and never ends
a chain. Placement then runs again, timing-driven, with the chains in place.

The chain list is ``build/rsi_partition/scan_chains.txt``, a hand-off view.
Each chain begins with a line ``chain N scan_in[N] scan_out[N] flops COUNT``,
followed by one line per element in shift order: ``lockup NAME CLOCK`` or
``flop NAME CLOCK inverting``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 1,047
     - 1
   * - 1
     - 1,047
     - 1
   * - 2
     - 1,046
     - 1
   * - 3
     - 1,046
     - 3

``scan_en`` reaches 4,186 flops and 23 clock gates through a tree of 191
buffers and inverters that placement builds on it, at most 10 levels deep and
64 loads on a driver. It has the 6 ns that a shift leaves after the tester's
4 ns.

Placement
~~~~~~~~~

Placement runs at the slow corner with the fast corner for hold, on the flow
constraints ``constraints/rsi_partition/flow.sdc`` with their derates (5%, and
10% on the banks) and uncertainty. ``scripts/partition_timing.tcl`` reads the
constraints again at every stage until the tree is built, since the exceptions
on the scan ports depend on the stitched chains. The target density is 0.62,
and routability-driven placement aims at 0.85 of the tracks, which keeps the
south band's centre, where the rotation's wires cross, within the router's
derated capacity.

Clock tree
~~~~~~~~~~

The core clock reaches 4,102 sinks, 23 of them behind clock gates, and the
ring clock 90. The tree builder works with a skew bound of 20 ps and prices
clock wires with the resistance and capacitance of M4 and M5, the layers that
the tree is routed on (``scripts/partition_timing.tcl``). Its trunk nets, all
but the nets that drive registers, then take the rule ``clock_trunk``, of
double width and spacing on M4 to M6; the leaf nets keep the default rule so
that they reach the pins in the rows.

The banks are not sinks of that tree. Their inputs ask 50 ps of hold at every
corner, so ``scripts/partition_pre_cts.tcl`` takes their clock pins off the
clock net, and after the tree is built ``scripts/partition_post_cts.tcl``
clocks them ahead of the registers. Each bank pair gets a ``BUFx12f`` in the
first row above the north mouth of its channel, about 3 um from both clock
pins, fed from the nearest ungated tree net that the clock reaches
``BANK_CLOCK_LEAD`` (80 ps) plus the buffer's delay before the registers'
mean arrival at the slow corner. The nearest such net may be earlier still,
so the banks are clocked 100 to 170 ps ahead of the registers at the slow
corner and 60 to 85 ps at the fast corner (global-route estimate). Their
inputs meet hold with no buffer, and the write path gives up that much setup,
which it has to spare. The read path gains it.

The tree's own timing repair is skipped. The hook reads the constraints with
the tree built, so that the port budgets count from the mean arrival of the
tree, and repairs setup and hold with 6 ps of hold in hand, which the top's
flat timing may use. That repair may use the platform's delay cells
(``HB1xp67`` to ``HB4xp67``), which its dont-use list bars with the other
small cells. It adds 689 of them, and the repair after global routing 755
buffers more. Of the 1,444 hold cells, 959 lead to a scan flop's ``SI`` pin
and 480 to a ``D`` pin.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placement
     - Global route
     - Routed
     - Sign-off
   * - worst setup slack (slow corner)
     - 0 or better
     - +67 ps
     - +59 ps
     - +74 ps
     - +64.4 ps
   * - total negative slack
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack (fast corner)
     - 0 or better
     - +9 ps
     - 
     - +6 ps
     - +9.5 ps
   * - clock skew at the registers
     - 
     - 
     - 
     - 
     - 54.8 ps
   * - port registers from their mean arrival
     - 50 ps or less
     - 
     - 
     - 
     - 31.1 ps
   * - clock pin slew, typical corner
     - 60 ps or less
     - 
     - 
     - 
     - 28.4 ps
   * - gcell edges over the router's capacity
     - 0
     - 
     - 0
     - 
     - 
   * - router and DRC violations
     - 0
     - 
     - 
     - 0
     - 0
   * - utilization
     - 54%
     - 52.8%
     - 
     - 
     - 53.8%
   * - cells, taps excluded
     - about 23,000
     - 18,169
     - 
     - 19,480
     - 19,480
   * - SLVT share of the cells
     - 28% or less
     - 0.8%
     - 
     - 0.3%
     - 
   * - static drop at the workload's power
     - 1.4%
     - 
     - 
     - 
     - 0.33%

The figures are those of run r13 (``runs/rsi_partition_r13.rst``). Placement
uses ideal clocks. The routed figures come from the flow's final report, which
reads the extracted parasitics for each corner, and the last column from the
whole sign-off run, which times every mode at the slow, typical and fast
corners on its own extraction. Paths through the banks rest on their typical
view with a doubled derate, so their figures are estimates. The drop at the
peak load that the power grid is sized for is in *Power grid*.

Hand-off views
~~~~~~~~~~~~~~

``make -f flow/partition.mk partition-views`` writes the views that the top
reads into ``build/rsi_partition/views/`` and collects every hand-off view in
``build/rsi_partition/handoff/``. Each timing view is written in a session
that has only its corner loaded, since with several loaded every view takes
the slow corner's clock-to-output. The views read
``constraints/rsi_partition/views.sdc``, which leaves out the port drivers
that would otherwise be counted into every arc.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rsi_partition.gds``, ``rsi_partition.def``
     - routed layout, cells as instances of the platform's GDS
   * - ``rsi_partition.lef``
     - abstract: outline, 731 signal pins on M4 and M5, M6 supply pins, every
       layer up to M6 blocked
   * - ``rsi_partition_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
   * - ``rsi_partition.v``
     - routed netlist, without taps and fill
   * - ``rsi_partition_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics; the kit has one set of rules, so the three are
       equal
   * - ``scan_chains.txt``
     - chain list (see *Scan*)
   * - ``sdc/``
     - constraints by mode: ``func``, ``capture``, ``shift`` and ``bist``
       with ``common.sdc``

The clock latency that the top's tree is built against is 314 ps at the slow
corner, 216 ps at the typical and 161 ps at the fast corner, the mean arrival
at the registers.

``scripts/partition_checks.tcl`` holds the placed partition to its constraints
(every query matches, every endpoint has a setup or delay limit), its macros
(fixed, inside the core, turned R0 or MY, on the grid, apart), its placement
and its supplies (every supply pin on its net, both grids connected).
``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings to
the targets of this document: utilization within 4 points of 54%, the SLVT
share, the aspect ratio, the bank row and its channels, the keep-outs, the
pin edges by prefix, the routing layers and the supply pin layer, and the
balance and lockup latches of the chains.
