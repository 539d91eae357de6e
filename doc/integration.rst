Integration notes
=================

``rsi_cluster`` is delivered as a hard block, one for each of the chip's four
encoder clusters. It contains the eight ``rsi_partition`` instances, each with
eight ``fakeram_256x64`` macros, and it is placed with its north edge toward
the cores' reconstruction outputs and its south edge abutting the
motion-search engines. Ports, registers and behaviour are defined in
*Interface*, the structure and budgets in *Design plan*, and the test access
port in *TAP instructions and registers*.

Release 1.2: the compact top
----------------------------

Release 1.2 changes only the top's outline and layout: the north strip is
cut from 66.96 um to 52.11 um, so the block is 1,366.092 x 166.050 um
(226,840 um2) instead of 1,366.092 x 180.900 um (247,126 um2). Ports, pin
sides, the order of the pins on every edge, the clocks, the budgets and the
partition (release 1.1's e1) are unchanged. ``make views-compact`` writes its
views into ``build/views_compact``, as ``make views`` does for release 1.0.

.. list-table:: Pins that moved
   :header-rows: 1

   * - Edge
     - Release 1.0 and 1.1
     - Release 1.2
   * - north (``row_*``, ``clk``, ``rst_n``)
     - on y = 180.900 um
     - on y = 166.050 um, each at its former x (``clk`` at 682.908 um)
   * - west (ring, TAP, scan)
     - from y = 178.908 um down, 1.584 um apart
     - from y = 164.028 um down, 1.440 um apart, in the same order
   * - south (``srch_*``)
     - on y = 0
     - unchanged

The bumps stay on the 50 um grid centred on the die, 28 columns by 4 rows,
now from (8.046, 8.025) um, VDD at the south-west corner, and the M8 and M9
mesh is redrawn for the new die. The top's own drop budget and the shared
budget are unchanged (section *Power*).

``make views-compact`` on the compact top k27 (k26 with its hold ECO,
working checkout at ``fef26e0``, 4 threads) took 90 seconds, and gave the
same chain and clock figures as on k26. Its chain lists hold 4 chains of
1,049 flops in the partition and 32 chains of 1,247 to 1,248 at the top, as
in release 1.1. At SS the top's 6,121 ``clk`` registers see the clock 721.5
to 770.9 ps after the port (mean 748.3 ps), and the partitions' ``clk`` pins
412.8 to 448.9 ps (``clocks_slow.txt``); the tables in *Clock pins and
insertion delays* give release 1.0's figures.

Views
-----

``make views`` writes the views of both levels into
``build/views/rsi_partition`` and ``build/views/rsi_cluster``. Every view is
made from the routed database that the level's flow leaves (``6_final.odb``)
or from the files written with it, so the target remakes the views after a
new layout. The layout tool runs one session at a time with 4 threads. On
the top of c24 the target took 2.4 minutes. The partition's views of r17 were
already up to date, and they take half a minute. On the layouts of r17 and
c25 that ``make signoff`` built, both levels' views took 1.8 minutes with 3
threads (``VIEWS_THREADS=3``).

.. list-table::
   :header-rows: 1

   * - View
     - File of each level
     - How it is made
     - What it holds
   * - GDS
     - ``LEVEL.gds``
     - copy of the flow's final merged GDS
     - Every layer of the routed layout, with the standard cells' layouts
       merged in, and at the top the partition's merged GDS in eight
       instances.
   * - LEF
     - ``LEVEL.lef``
     - abstract written from the routed database
     - Outline, signal pins on M4 and M5 where the floorplan put them, the supply
       pins on the level's top supply layer (partition: M6 straps, top: M9
       straps), and obstructions over the whole outline on every routing
       layer up to that one.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model of the routed level at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), each in a session that loads that corner's libraries alone
     - Arcs and checks at every port, with the clock insertion delays as
       ``min_clock_tree_path`` and ``max_clock_tree_path``, under the
       level's view constraints.
   * - netlist
     - ``LEVEL.v``
     - copy of the flow's final Verilog netlist
     - Every logic cell with the scan chains and lockup latches. Tap, filler
       and decap cells are left out.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extraction of the routed database in the same session as the Liberty
       view of that corner
     - Resistance and coupling capacitance of every routed net of the level.
       The top's file leaves the partitions' insides to the partition's file.
   * - SDC
     - ``sdc/*.sdc``, ``sdc/modes.txt``
     - copies of the files that the sign-off configuration lists for each
       mode, with the files that they read
     - Partition: ``func``, ``capture``, ``shift`` and ``bist``. Top: those and
       ``tap``. ``modes.txt`` gives the files of each mode in reading order.
   * - chain list
     - ``LEVEL.chains``
     - traced through the final netlist (at the top through both netlists)
     - Every scan chain in shift order, see *Scan chain lists*.
   * - clock insertion
     - ``clocks_slow.txt``, ``clocks_fast.txt``
     - measured on the routed database with the view's parasitics
     - Insertion delays of every clock, see *Clock pins and insertion
       delays*.

The timing views are written under ``views.sdc`` of each level. At the
partition that is the flow's constraint set, with the test controls free,
since the top uses the partition's views in every mode. At the top it is
``func``. Both leave out the input drivers, because a view would otherwise
count the clock port's driver into every arc. The layout tool leaves out path
exceptions that use ``-through`` or ``-to`` when it writes a model, so a view
can be tighter than the sign-off timing on such a path.

The kit's extraction rules hold one process corner, so the SS and FF
parasitics differ only in the order of their nodes. Sign-off extracts its own
parasitics, so delays read from the views can differ slightly from the
sign-off figures.

The partition's abstract gives each M6 supply stripe as 30 abutting
segments, one centred on each of the partition's M5-M6 via columns
(``scripts/partition_supply_segments.py``), 570 VDD and 600 VSS segments in
all. The segments together cover the stripe. They are needed because the
sign-off command's drop solver attaches a hardened block's current at the
centre of each of its supply pin shapes. With whole stripes each partition's
current entered the top's grid at 19 points on its vertical centre line, and
not at its via columns (the top's floorplan document, section *Static drop*).
A drop analysis of the top that attaches current in the same way must use
this abstract. ``make views`` writes the same file as the one the top is
built and signed off on (``build/rsi_partition/views``).

The kit has no layout of ``fakeram_256x64``. Its 64 instances are empty cells
in the GDS, and the chip's GDS must take the memory's own layout in their
place.

``common.sdc`` of each level reads the port-budget helper of the sign-off
tool (``at_mean_arrival``), which sets every budget against the register
nearest the mean clock arrival of the level once the clock tree is built.
``modes.txt`` names that file, which is not copied. A flow outside sign-off
must provide the same procedure, or take the budgets as counted from the mean
arrival in *Clock pins and insertion delays*.

Scan chain lists
----------------

Each level's list is traced in the final netlist, backwards from every
``scan_out`` bit to the ``scan_in`` port where its chain starts. The trace
passes buffers and inverters, and it goes from each flip-flop's scan input, or
each lockup latch's data input, to the element that drives it. At the top
the trace passes into each partition's netlist at its ``scan_out`` pin and
leaves it at its ``scan_in`` pin, so the top's list holds every element of
the 32 chains. The tracer stops with an
error where a chain passes any other cell, where a scan flip-flop's enable is
not ``scan_en``, or where a scan flip-flop lies on no chain.

The list is a text file. Lines that start with ``#`` are comments, and the
fields of the other lines are separated by spaces.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - chain header
     - ``chain`` *index* ``in`` *scan input port* ``out`` *scan output port*
       ``length`` *flip-flops* ``lockups`` *latches*
   * - element
     - *position* *kind* *instance* *cell* *clock* *edge* *sense*, indented by
       two spaces
   * - partition entry
     - ``partition`` *instance* ``in`` *scan input pin* ``out`` *scan output
       pin*, indented by two spaces, before the partition's first element
   * - chain end
     - ``end`` *scan output port* *sense*

Elements are listed in shift order, from the scan input toward the scan output.

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - position
     - 1 for the first flip-flop after the scan input, up to the chain's
       length, and ``-`` for a lockup latch, which adds no shift cycle
   * - kind
     - ``flop`` or ``lockup``
   * - instance
     - the instance name, with the partition instance and ``/`` in front of
       names inside a partition
   * - clock
     - the level's clock port behind the element's clock pin
   * - edge
     - ``rise`` or ``fall`` of that port for a flip-flop; ``low`` or ``high``
       for the port level at which a lockup latch is transparent
   * - sense
     - ``+`` if the element holds the bit as it was shifted in at the scan
       input, ``-`` if it holds the complement. At the chain end, the sense
       of the bit at the scan output.

For example, the top's chain 0 starts and enters ``u_part0`` as follows.

.. code-block:: text

   chain 0 in scan_in[0] out scan_out[0] length 1246 lockups 2
     1 flop g_output[0].u_repeater.out_beat[147]$_DFF_P_ SDFHx1_ASAP7_75t_R clk rise +
     2 flop g_output[0].u_repeater.out_beat[3]$_DFF_P_ SDFHx1_ASAP7_75t_R clk rise -
   ...
     - lockup scan_lockup_top_0_0 DLLx1_ASAP7_75t_R clk low +
     195 flop u_ring_reset.u_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R ring_clk rise +
   ...
     partition u_part0 in scan_in[0] out scan_out[0]
     - lockup u_part0/scan_lockup_0_0 DLLx1_ASAP7_75t_R clk low -
     200 flop u_part0/u_aligner.srch_seg_data[77]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R clk rise -
   ...
   end scan_out[0] +

The scan flip-flops drive their next element from the inverting output, so
the sense alternates along a chain. Every flip-flop captures on the rising
edge of its clock, and every lockup latch is transparent while its clock is
low, so it holds the last bit of one domain through the high phase.

.. list-table:: Chains of release 1.3 (e1 and e3)
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Lockup latches
     - Flip-flops by clock
   * - partition
     - 4
     - 1,049
     - 6
     - ``clk`` 4,097, ``ring_clk`` 99
   * - top
     - 32
     - 1,247 to 1,250
     - 66, of which 48 in the partitions
     - ``clk`` 38,900, ``ring_clk`` 1,007, ``tck`` 2

The figures come from the chain lists that the ECOs wrote, which the
scan-shift check of ``make checks-eco2`` holds the final netlists to, chain
by chain. The top's chains are within 0.23% of their mean length of 1,247.2.
On release 1.0's layouts r17 and c25 the traced lists were also compared
with the stitch's lists and were equal, element for element.

The tester shifts with ``scan_en`` and ``test_mode`` at 1 and ``clk``,
``ring_clk`` and ``tck`` pulsed together at 100 MHz. One top chain (chain 18 in
release 1.3's list) holds the two ``tck`` registers of the BIST done
synchronizer, behind a lockup latch on ``clk`` and ahead of one on ``tck``.
Every top segment ends on a ``clk`` register ahead of its partition. The
scan-shift check of ``make checks`` pulses ``tck`` with ``clk``.

Clock pins and insertion delays
-------------------------------

.. list-table:: Clock pins in the LEF views of r17 and c25
   :header-rows: 1

   * - Level
     - Pin
     - Edge
     - Layer
     - Position (um)
   * - partition
     - ``clk``
     - north
     - M5
     - 66.588, 105.300
   * - partition
     - ``ring_clk``
     - north
     - M5
     - 17.244, 105.300
   * - top
     - ``clk``
     - north
     - M5
     - 682.908, 180.900
   * - top
     - ``ring_clk``
     - west
     - M4
     - 0, 178.908
   * - top
     - ``tck``
     - west
     - M4
     - 0, 118.716

The insertion delays below are the late arrival of the rising edge at each
sink, in ps from the clock port, on the routed trees with the views'
parasitics, under the sign-off's ``func`` constraints with their
``BUFx4_ASAP7_75t_R`` driver at the port and without the 5% derates. The
registers are every register of the level that the rising edge clocks, apart
from the macros and partitions, which are given on their own lines. The
figures come from the views run on r17 and c25. The partition's figures
equal those of r16, since r17 differs from it only in supply vias.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - partition
     - ``clk``
     - 4,097 registers
     - 298.0 / 322.9 / 355.4
     - 155.8 / 165.1 / 175.7
   * - partition
     - ``clk``
     - 8 SRAM clock pins
     - 171.2 / 197.2 / 223.2
     - 88.2 / 98.4 / 108.5
   * - partition
     - ``ring_clk``
     - 89 registers
     - 108.8 / 109.5 / 109.9
     - 58.9 / 59.6 / 60.2
   * - top
     - ``clk``
     - 6,121 registers
     - 696.5 / 734.3 / 752.6
     - 375.9 / 407.7 / 420.0
   * - top
     - ``clk``
     - 8 partition ``clk`` pins
     - 407.4 / 430.2 / 449.2
     - 236.9 / 245.3 / 252.6
   * - top
     - ``ring_clk``
     - 215 registers
     - 717.9 / 732.7 / 734.1
     - 429.0 / 437.2 / 440.5
   * - top
     - ``ring_clk``
     - 8 partition ``ring_clk`` pins
     - 638.0 / 642.6 / 646.1
     - 380.4 / 392.3 / 401.9
   * - top
     - ``tck``
     - 114 registers
     - 429.6 / 430.6 / 431.4
     - 254.0 / 257.3 / 258.7

The partitions' registers see ``clk`` at the partition's pin plus the
partition's own insertion, 245.3 + 165.1 = 410.4 ps at FF on average,
against 407.7 ps at the top's registers, so on average the partitions'
registers are clocked 2.7 ps later than the top's at FF (430.2 + 322.9 =
753.1 against 734.3 ps, 19 ps later, at SS). The top's tree puts a balance
buffer or two ahead of each partition's clock pin for that (*Floorplan of
the top*, Clock tree); on c24, without them, the partitions' registers came
22 ps (FF) and 31 ps (SS) earlier. The top's sign-off timing reads the
partitions through their timing views, which carry that insertion delay, and
passes on c25 in every mode (setup +41.2 ps at SS, hold +0.9 ps at FF). The chip's clock tree should balance the block's ``clk``
pin as a sink with the insertion delay above, which the Liberty views carry,
so that the port budgets below hold against the chip's registers.

Port budgets
------------

The top's port budgets, as signed off, count from the mean arrival of ``clk``,
``ring_clk`` or ``tck`` at the top's registers, and the minimum delay of every
port is 0. The derivations are in *Timing constraints*, section *Port
budgets*.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load on outputs
   * - ``row_*``
     - ``clk``
     - 450
     - 450 (``row_ready``)
     - 4
   * - ``srch_*``
     - ``clk``
     - 400
     - 400
     - 3
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000
     - 4,000
     - 10
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16,000 (4,000 in ``shift``)
     - 16,000 (4,000 in ``shift``), with ``tdo`` launched on the falling edge
     - 10
   * - ``scan_in``, ``scan_out``
     - ``clk`` at 100 MHz in ``shift``, ten cycles at speed
     - 4,000
     - 4,000
     - 10

Every input is timed behind a ``BUFx4_ASAP7_75t_R``. The reset pins are
asynchronous. Inside the block the paths from ``rst_n`` are bounded by two
core periods, since that pin also forces the readies low and gates each
link's ``row_valid``. The paths from ``ring_rst_n``, which forces
``ring_in_ready`` low and gates ring node 8's ``ring_in_valid``, are bounded
by 20,000 ps, and those from ``trst_n`` by 40,000 ps. ``scan_en`` and
``test_mode`` are static in each mode.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - The chip provides
   * - ``clk``
     - 1.0 GHz in function, BIST and capture, 100 MHz in scan shift. Setup
       uncertainty 30 ps, hold 8 ps.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``. It must run whenever ``clk`` runs,
       because a core reset ends only after the ring domain has reloaded
       the core-domain configuration.
   * - ``tck``
     - 25 MHz at most, asynchronous to both. It may be stopped in function.
   * - ``rst_n``, ``ring_rst_n``
     - Active low, asserted and released at any time, held low for at least
       16 cycles of their own clock with that clock running. They are
       synchronized inside, so the chip needs no synchronizer.
   * - ``trst_n``
     - Active low and asynchronous. Hold it low in function, so the TAP
       stays in Test-Logic-Reset.
   * - ``scan_en``, ``test_mode``
     - 0 in function and BIST.

At power-up the chip holds all three resets low while the clocks start.
``ring_rst_n`` must have been low for 16 ``ring_clk`` cycles before ``rst_n``
rises, so that the core domain never loads its configuration from an unreset
ring domain, and the two must be low together for at least three ``clk``
cycles, which clears the watermark table. Apart from that, the two may be
released in either order. The block accepts beats and requests from the end of
the core reset, whose bound *Interface*, section *Clocks and resets*, gives.
Each reset may also be applied alone during traffic, with the effects tabled
in *Interface*, section *Clocks and resets*. A core reset alone keeps the
watermark table, so the sources need not send finished pictures again.

Source contract
---------------

The interconnect fetches nothing, so the schedule that drives the links must
keep to the source contract of *Interface*, section *Links and the source
contract*:

* Stream every newly reconstructed line at once, in line order, to all of its
  column groups, with ``row_last`` on its last beat.
* Carry each picture on one link only.
* After a core's load has been transferred on its request channel and
  reported to the source, stream the window's eight column groups from the
  window's first line upward. After a step, stream the entering group the same
  way. A refill that starts earlier is dropped and leaves the group empty.
* Continue a group's refill through every line that completes meanwhile,
  until the picture's watermark is reached.
* Reuse a picture tag only after no core searches the old picture and the
  host has cleared the tag through ``WM_RESET``.

A refill step costs the core at most 128 read cycles, and a load at most
1,024.

Ring host
---------

The host reaches the registers through ``ring_in_`` and reads the returning
packets on ``ring_out_``. The packet format and register map are in
*Interface*, section *Configuration ring*. ``ring_out_ready`` must be high for
the ring to move, since every node passes every flit on.

To configure a core *k*:

1. Write ``RANGE`` of node *k* if the search range is not 127.
2. Write ``MAPk`` of node 8 with the reference picture and the enable bit.
3. Let core *k* send its load command, and report it to the source.

To reuse picture tag *p*:

1. Disable every map entry that names *p*.
2. Write ``WM_RESET`` with bit *p* set. This clears the watermark entry and
   its owning link.
3. Write ``WM_RESET`` with bit *p* clear.
4. Configure the cores that search the new picture as above.

``STATUS`` reports source errors as sticky bits: two links carrying one tag,
a completed line out of order, and a ``WM_RESET`` bit set while a map entry
named that tag. ``ERRORS`` of each partition counts rows skipped after the
group had caught up with the watermark.

Memory BIST
-----------

BIST runs through the TAP with ``clk`` at 1.0 GHz, by the sequence of *TAP
instructions and registers*, section *BIST through the TAP*. A run takes
2,571 ``clk`` cycles on an idle block, and a few more when bank reads or
writes are still in flight at the start. ``done`` reaches the TAP 2,640 ns
after the start.
BIST destroys the windows' contents, so every core loads its window again
afterwards.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - north
     - ``row_*``, ``clk`` and ``rst_n``, 1,242
     - Grouped in the middle of the edge, over the link input stages and the
       crossbar, with ``clk`` at the centre.
   * - south
     - ``srch_*``, 4,000
     - Engine *k*'s 500 pins lie directly below partition ``u_partk``.
   * - west
     - ring, TAP, scan, ``ring_clk`` and ``ring_rst_n``, 109
     - Along the edge.

The layers and exact positions are in the LEF, and the placement is recorded
in the top's floorplan document.

Power
-----

The block's supply mesh is on M8 (horizontal) and M9 (vertical), 1.6 um
straps at 5.2 um for each net. The bumps lie on a 50 um grid centred on the
die, 16 um wide, VDD and VSS alternating in both directions, with VDD at the
south-west corner. On the present die that is 28 columns by 4 rows, 112 bumps,
from (8.046, 15.450) um. Each bump must connect to every M9 strap of its net
under it along the whole pad, as the drop figures below assume.

The requirement allows 3% of IR drop on each rail at 1.25 times the peak load,
which is 2.4% at the simulated peak load. That load is the phase of the
workload run in which every link streams and every port reads (648.5 to
4,376 ns), with 3 mW added to each SRAM's own Liberty power. The drops of the
two levels add, so the budget is shared, and both shares are judged at the SS
corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share of the supply
   * - partition
     - partition supply pins to its cells and macros
     - 0.6%
   * - top
     - bumps to the partitions' supply pins
     - 1.8%
   * - both
     -
     - 2.4%

The drop in the package and in the chip's bumps is outside the block's share.
The partition's whole sign-off run on r17 reads 0.41% (2.6 mV) of its 0.6%,
with 54.9 mW over the peak phase. The top's whole sign-off run on c25 reads
0.90% on VDD and 0.88% on VSS at SS against 1.8%, with each partition at
54.9 mW and 464.7 mW in all, so the two levels together reach 1.30% of the
2.4% allowed (``make checks`` of the same ``make signoff``; c24 read 0.89% and
0.87%).

Not analysed
------------

The following were not analysed, or only in part, and the chip's own sign-off
has to cover them.

* Crosstalk. The router's own cures against crosstalk are turned off at the
  top, and sign-off has no noise check, so no net of either level has been
  checked for coupled noise or for delay change by coupling.
* DRC on the whole layout. Sign-off draws its deck on a sample of windows:
  36 of the partition's 176 and, in the whole runs on c22, c24 and c25, 521
  of the top's 2,603. The top's windows on c22 found four ``M4.S.2`` markers inside the
  partitions that the partition's own sample had missed. That one rule, run
  alone over the partition's whole GDS, marks 18 edges on r16 and none on
  r17. The rest of the deck has been drawn on the sampled windows only.
* The SRAM's timing. ``fakeram_256x64`` has a typical timing view only, derated
  by 10% each way at every corner. Every slack through a bank, the banks'
  delays inside the Liberty views, and the 3 mW of each bank in power and IR
  drop are therefore estimates.
* Faults of the sign-off command. ``signoff/pending`` holds no ``tool:`` row.
  The last two, ``equiv`` and ``rtl`` on the 32 partition ``scan_in`` pins,
  were closed by holding those pins at 0 in the comparison, so their wiring
  in shift is proved only by the own checks: the chain trace of ``make
  cluster-checks``, the shift through every chain on the final netlists
  (``make checks``) and the chain lists of these views.

One ``make signoff`` from a clean checkout (commit ``d04ccbe``) built r17
and c25 and ended in ``SIGNOFF PASS`` at both levels, and the design's own
checks passed, 64 of 64, among them flat timing across the hierarchy in every
mode at SS and FF. ``signoff/pending`` is empty. The hold margins at FF are
thin: +0.9 ps at the top's sign-off and +1 ps flat, both with the 8 ps hold
uncertainty of the constraints included; an integrator who times the cluster
flat with other derates or uncertainty should expect the link inputs
(``row_data``, ``row_picture``) to be the first to miss.
