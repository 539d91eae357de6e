Design plan
===========

The reference-sharing interconnect (RSI) serves one cluster of eight encoder
cores on a transcoding chip that holds four such clusters. Each core codes its
own pictures and streams every row that it reconstructs north on a valid/ready
link. Each core also searches one reference picture, which another core may
still be reconstructing. The interconnect multicasts every beat of a picture to
the cores that search it, keeps each core's 128 x 128 pixel search window in
SRAM, and returns aligned 56-pixel row segments to the core's motion-search
engine, one per cycle.

The design has two levels. The top, ``rsi_cluster``, takes the eight links,
keeps a watermark of the completed rows of each picture and multicasts the
beats through an 8 x 8 crossbar. The partition, ``rsi_partition``, is hardened
once and placed eight times (``u_part0`` to ``u_part7``), one for each core. It
holds the core's window in eight single-port banks, filters and writes the
refill beats, clamps reads to the rows that are already present, and aligns
the segments. The kit is ASAP7 and the clock is 1.0 GHz. The only memory is
the platform's ``fakeram_256x64`` (256 words of 64 bits, 16.72 x 42.0 um, all
signal pins on the west edge on M4, 218 ps clock to output), eight in each
partition and 64 in all.

What is seen at the ports and registers, with every ordering rule, is defined
in *Interface*. This plan gives the structure, the budgets and the physical
design, and derives the main figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - core
     - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - links, watermark table, crossbar, partitions, BIST
   * - ring
     - ``ring_clk``
     - 10 ns
     - configuration ring, ring registers
   * - TAP
     - ``tck``
     - 40 ns
     - TAP controller and its registers

The three clocks are asynchronous to each other. Every clock has 30 ps of setup
and 8 ps of hold uncertainty. Signals cross between domains only through the
synchronizer wrapper (two stages) or through a handshake whose data is held
stable while it crosses.

Each domain has its own active-low reset, asynchronous at the top's pins. The
top synchronizes ``rst_n`` and ``ring_rst_n`` and distributes them as
synchronous resets. The core reset reaches the top's logic and all eight
partitions through the same number of stages, so every part leaves reset in
the same cycle. ASAP7 has no scan flip-flop with an asynchronous reset, so
every scanned register is reset synchronously, and in ``test_mode`` each
synchronized reset is taken straight from its pin so that ATPG controls it.
The TAP is the exception. ``trst_n`` resets the TAP controller, the instruction
register and ``MBIST_CTRL`` asynchronously, so the TAP reaches
Test-Logic-Reset even with ``tck`` stopped.

Every ready is low while the logic behind it is in reset. A core reset ends
only when the core-domain copies of the configuration have been loaded again
from the ring domain (*Interface*, section *Clocks and resets*, gives the
bound), so that no beat is accepted with an empty map.
What each reset alone clears and keeps is tabled in *Interface*, section
*Clocks and resets*.

.. list-table:: Sign-off modes
   :header-rows: 1

   * - Mode
     - Levels
     - Clocks
     - Settings
   * - ``func``
     - both
     - ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz, ``tck`` 25 MHz at the top
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``capture``
     - both
     - as ``func``
     - at-speed scan capture, ``test_mode`` = 1, ``scan_en`` = 0
   * - ``shift``
     - both
     - ``clk`` and ``ring_clk`` at 100 MHz
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``bist``
     - both
     - as ``func``
     - bank inputs switched to the BIST controllers
   * - ``tap``
     - top
     - ``tck`` 25 MHz with ``clk`` running
     - TAP access to the BIST registers

The constraints for each mode, and the reason for every exception, are in
*Timing constraints*.

Data flow and latency
---------------------

The encoders' schedule allows six cycles, without contention, from a north pin
to the SRAM write in any partition, and six cycles from a read request to the
aligned segment. The plan uses all six in both directions. The tables count
register edges from the transfer, so edge *n* is the rising edge that ends
cycle *c + n - 1* for a transfer in cycle *c*.

.. list-table:: Refill write
   :header-rows: 1

   * - Edge
     - Level
     - Registered at that edge
   * - 1
     - top
     - Link input stage: the beat and its target mask, looked up in the
       picture-to-core map. The stage is a skid buffer, so ``row_ready`` is a
       register.
   * - 2
     - top
     - Crossbar output register of every output that grants the beat.
   * - 3
     - top
     - Repeater register, one on every crossbar output, about half way to the
       partition. Every partition sees the same latency.
   * - 4
     - partition
     - Refill FIFO entry.
   * - 5
     - partition
     - Write queue: filter decision, bank pair, address and data. Its three
       entries hold a write while reads keep the banks.
   * - 6
     - partition
     - SRAM write, captured by the two banks.

.. list-table:: Read
   :header-rows: 1

   * - Edge
     - Registered at that edge
   * - 1
     - Request register.
   * - 2
     - Clamped row and the eight bank addresses. The clamp only indexes
       minima that are computed ahead whenever a count changes.
   * - 3
     - SRAM read address, captured by all eight banks.
   * - 4
     - Capture registers, one word of each bank (218 ps read, about 240 ps
       with the derate that stands in for the missing slow view).
   * - 5
     - Word rotation by the first bank of the segment.
   * - 6
     - Pixel shift by *x* mod 8, straight into the output register that drives
       the south pins.

So a read transferred in cycle *c* presents its segment in cycle *c* + 6. The
cheap clamp at edge 2 and the separate write register at edge 5 are what let
the bank inputs close at the slow corner. If placed timing frees a stage, such
as the repeater, both budgets gain it.

.. list-table:: Boundary budgets in ``func``
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - north inputs ``row_*``
     - 450 ps
     - 520 ps to the link input register
   * - ``row_ready``
     - 450 ps
     - 520 ps from its register's clock
   * - south outputs ``srch_*``
     - 400 ps
     - 570 ps from the output register's clock
   * - south inputs ``srch_req_*``
     - 400 ps
     - 570 ps to the request register
   * - ring pins
     - 4 ns (40% of 10 ns)
     - 5.97 ns
   * - ``tms``, ``tdi``
     - 16 ns (40% of 40 ns)
     - 23.97 ns
   * - ``tdo``
     - 16 ns
     - 3.97 ns, since it is launched on the falling edge

Each figure left inside is the period less the external delay and the 30 ps
setup uncertainty. The south outputs leave the partition's output register
through two port buffers (partition and top), which is why the partitions
stand flush with the top's south edge. The partition's own budgets, derived
from these, are in *Timing constraints*.

Refills and reads share the banks. An accepted read keeps its bank cycle, and
a refill write that meets it waits in the write queue. ``srch_req_ready`` is computed
from registered FIFO state and is low for one cycle for each written beat, so
a refill of *n* written beats costs exactly *n* read cycles and a dropped beat
costs none.

Source contract and refill cycles
---------------------------------

The interconnect stores no pixels outside the windows and never asks for data.
The schedule that feeds the links therefore streams, after each load or step
has been reported to it, the entering column groups from the window's first
row upward, and it streams every new row as it completes. The contract is
stated in *Interface*, section *Links and the source contract*, and the
testbench's link drivers keep to it.

A partition writes a beat only if it is the next row of its column group's
contiguous run from the window's first row. So each group is written at most
once for each row of the window, 128 times for each stay in the window, and
the rows that complete while the group is in the window are among those 128.
A group's count is cleared only when the group enters the window (one group
for a step, eight for a load) and at the end of a BIST run. Since each written
beat costs one read cycle, the read cycles lost over any run are bounded:

.. math::

   \text{lost cycles} \le 128 \times (\text{steps} + 8 \times \text{loads} + 8 \times \text{BIST runs})

A step therefore costs at most 128 refill cycles, as required, and the port
delivers a segment in every other cycle. The workload run of the testbench
measures the figure (``lost_cycles_per_step``).

Cluster top
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - link input stage (8)
     - ``rsi_link_input``
     - Skid buffer for one link. Looks up the beat's target mask and registers
       it with the beat and its watermark.
   * - watermark table
     - ``rsi_watermark``
     - Count of completed rows of each of 16 pictures, the owning link of each
       tag, and the source-error status bits.
   * - crossbar
     - ``rsi_crossbar``
     - 8 x 8, 164 bits, multicast by fanout splitting. Each output arbitrates
       round robin and holds ``REFILL_DEPTH`` credits for its partition's FIFO.
       A beat retires when its mask is empty.
   * - repeaters
     - ``rsi_repeater``
     - One register on each crossbar output. A plain register in
       ``rsi_cluster`` does the same for each credit return.
   * - ring node and registers
     - ``rsi_ring_node``, ``rsi_cluster_config``
     - Node 8 of the ring: picture-to-core map, ``WM_RESET``, ``STATUS``,
       ``ID``.
   * - TAP
     - ``rsi_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS, ``MBIST_CTRL`` and
       ``MBIST_STATUS``.
   * - BIST sequencer
     - ``rsi_mbist_top``
     - Starts the eight partition controllers together and collects their
       results.
   * - reset, scan and port cells
     - ``rsi_reset_sync``, ``rsi_sync``, lockup latches, buffers
     - Reset synchronizers and pipelines, lockup latches, a buffer at every
       port.

A beat crosses the crossbar with 164 bits: 128 of pixels, a 4-bit picture
tag, a 12-bit line, an 8-bit column group and the 12-bit watermark that the top
attaches when it accepts the beat. Carrying the watermark with every beat lets
a partition that has just loaded a finished picture see that picture's
watermark on its first refill beat.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - refill FIFO
     - ``rsi_refill_fifo``
     - ``REFILL_DEPTH`` entries of 164 bits. Returns ``rf_credit`` for each
       entry that leaves.
   * - prefetch unit
     - ``rsi_prefetch``
     - Window (picture, first column group, first line), the count of each
       group, the local watermark, the refill filter, the error count and the
       precomputed clamp minima.
   * - write queue
     - ``rsi_write_queue``
     - Three entries. A beat is two column words and writes an even and an
       odd bank in one cycle, as soon as no read holds them.
   * - bank wrapper (8)
     - ``rsi_sram_bank``
     - One ``fakeram_256x64``, its BIST multiplexer and its test-mode wrapper.
   * - read port and aligner
     - ``rsi_read_port``, ``rsi_aligner``
     - Request channel for reads and window commands, eight bank reads, word
       rotation and pixel shift to 448 bits.
   * - BIST controller
     - ``rsi_mbist``
     - March C- on the eight banks in parallel, one fail bit per bank.
   * - ring node and registers
     - ``rsi_ring_node``, ``rsi_partition_config``, ``rsi_config_transfer``
     - Node ``part_id``: ``RANGE`` and ``ERRORS``, with the handshake that
       copies ``RANGE`` into the core domain.

Column word *a* of the picture is held in bank *a* mod 8, at address
{window row, (*a* / 8) mod 2}. A 56-pixel segment at any offset touches at most
eight consecutive column words, one in each bank, so one read of all eight
banks serves it.

Registers
---------

The configuration registers are reached over the daisy-chained ring, which
runs through the top (node 8) and the partitions (nodes 0 to 7). The packet
format and the register map are in *Interface*, section *Configuration ring*,
and the TAP's registers in *TAP instructions and registers*.

Refill FIFO depth
-----------------

A crossbar output may send only while it holds a credit, and a credit comes
back only after its beat has left the partition's FIFO. A credit spent in
cycle 1 can be spent again in cycle 7, so the round trip is seven cycles
counted inclusively, and each credit is out of the counter for six:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Output grants the beat and spends a credit. Crossbar output register.
   * - 2
     - Repeater register.
   * - 3
     - Beat written into the refill FIFO.
   * - 4
     - Beat leaves the FIFO (the head is taken in every cycle outside BIST),
       ``rf_credit`` registered.
   * - 5
     - Credit return register at the top.
   * - 6
     - Credit counter incremented.
   * - 7
     - Credit spent again.

With ``REFILL_DEPTH`` = *D*, one output sends at most *D* beats in any six
cycles. A depth below six therefore throttles a link that streams to the
partition, and since a link waits for its slowest target, it throttles every
partition that the link feeds. The planned depth is 8, which leaves room for
one more register stage in each direction if the wires of the top need it. The
range allowed is 4 to 16. At 4 a streaming link runs at two thirds of its
rate. Each entry costs 164 flip-flops and its share of the head multiplexer,
about 76 um2 of cells or 141 um2 of core at 54%. Going from 8 to 16 entries
grows the partition's core by about 7%, and going to 4 shrinks it by about 3%,
which makes the depth the parameter that moves the partition's size most. The
routed layouts keep the depth at 8, frozen with the RTL and the outline: the
cluster places 201,275 cells (c24), against the 200,000 of the requirements,
and a deeper FIFO would only widen the gap (run record *Refill FIFO depth and
cell count*).

Sizes
-----

The first plan's cell counts were estimates. The partition's cells are
mostly the aligner's multiplexers and the pipeline registers. The table of
placed cells below gives the corrected sizes, from the routed layouts.

.. list-table:: Partition flip-flops, as elaborated from the RTL
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Count
   * - refill FIFO
     - 8 x 164, pointers and occupancy
     - 1,330
   * - write queue
     - 3 x (128 data, pair, address)
     - 420
   * - read pipeline
     - request, addresses, capture (512), rotation (504), output (448)
     - about 1,800
   * - other
     - window, counts, watermark, clamp minima, errors, BIST, ring node,
       configuration copy, reset
     - about 650
   * - total
     - 
     - 4,195

The top elaborates to about 6,470 flip-flops, 115 of them in the TAP.

.. list-table:: Placed cells, planned at first and routed (r17, c24)
   :header-rows: 1

   * - Level
     - First plan
     - Routed
     - Main parts
   * - partition
     - 23,000
     - 19,480
     - 15,050 design cells (4,195 flip-flops, the aligner's multiplexers),
       1,983 repair cells, 1,444 hold cells, 722 port buffers, 275 clock
       cells
   * - top
     - 16,000, likely 20,000 or more
     - 45,435
     - 23,127 design cells (6,470 flip-flops, crossbar selects), 9,188 repair
       cells, 7,161 hold cells, 5,268 port buffers, 681 clock cells
   * - placed
     - about 200,000
     - 201,275
     - 8 x 19,480 + 45,435, and 64 macros

Taps, end caps and fill are left out (``scripts/cell_report.py`` on the
routed DEFs). The top is nearly three times the first estimate. Its repair
buffers drive wires across a die 1.37 mm wide, and the port budgets, counted
from the tree's mean arrival, need hold cells on the port paths.

.. list-table:: Signal pins
   :header-rows: 1

   * - Level
     - Edge
     - Count
     - Derivation
   * - top
     - north
     - 1,240
     - 8 links x (128 data + 4 picture + 12 line + 8 group + last + valid +
       ready)
   * - top
     - south
     - 4,000
     - 8 engines x 500
   * - top
     - west
     - 111
     - ring 36, TAP 5, scan 66, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``
   * - partition
     - south
     - 500
     - request 42 (valid, ready, command 2, x 7, y 7, picture 4, group 8,
       line 12), segment 458 (valid, data 448, row 7, clamped, empty)
   * - partition
     - north
     - 189
     - refill 165, ``rf_credit``, BIST 10, scan 8, ``scan_en``,
       ``test_mode``, ``part_id`` 3
   * - partition
     - west, east
     - 18 each
     - ring in and ring out

Floorplan
---------

The figures in this section are planned. The first synthesis and placement
replace them, and *Floorplan* records the layout as built.

The partition is a wide rectangle at 54% utilization, counted as standard
cells, taps and macros over the core area. The eight macros cover
8 x 16.72 x 42.0 = 5,618 um2 and the cells about 3,400 um2, so the core is
about 9,018 / 0.54 = 16,700 um2, or 158 x 106 um at 1.5:1.

The macros stand in one row across the middle, mirrored in pairs so that each
pair's pin edges face one channel. A channel carries only the pin escape and
the macro clock. The 278 signal pins of a pair leave on M4 and turn onto M3 and
M5, and with the platform's 2 um row halo on each side the channel is at least
6 um wide. The row's width is then:

.. list-table::
   :header-rows: 1

   * - Part
     - Width
   * - eight macros
     - 133.8 um
   * - four pin channels of 6 um
     - 24.0 um
   * - three back-to-back gaps of 2 um
     - 6.0 um
   * - two end margins of 2 um
     - 4.0 um
   * - row
     - 167.8 um

The row alone fills 158 um only with the macros' back edges abutting and no
margin at the ends, so the core is laid out about 168 um wide and its height
follows from the area: about 168 x 99 um, 1.7:1, with the estimated cells. The
ratio reaches 1.5:1 (168 x 112 um) when the cells come to about 4,500 um2.
If the first synthesis leaves the channels too narrow at 54%, the floorplan
changes before placement, not the utilization.

Above and below the macro row lie two bands of about 28 um. The macros' pin
edges hold ``rd_out`` in their lower 18.2 um and ``wd_in``, the address and the
controls above it, so the capture registers sit in the south band under the
``rd_out`` end, and the write registers, BIST multiplexers and input drivers in
the north band. The refill FIFO, prefetch unit and write path lie in the north
band under the ``rf_`` pins, and the aligner and output registers in the south
band under the ``srch_`` pins. The macros block M1 to M4, so signals between
the bands cross over them on M5 and M6. The bank order along the row is chosen
to shorten the word rotation, and every bank input keeps room for about five
hold buffers, since the macro asks 50 ps of hold at each pin.

The top places the eight partitions in one row with channels of at most
12 um, flush with the south edge but for a strip for the port buffers. The
north strip spans the die. The link input stages and the crossbar sit at its
centre under the ``row_`` pins, which are grouped in the middle of the north
edge, and the crossbar outputs run east and west in the strip to the
partitions' north edges, with the repeaters at about half the distance. At the
centre, the outputs of four partitions (4 x 164 = 656 wires) cross each way.
M4 and M6 give 36 horizontal tracks per micrometre, and at half of them usable
the wires need about 36 um of the strip's height. With partitions about
170 um wide the row spans 8 x 170 + 7 x 12 = 1,444 um, and the die is about
1,480 x 185 um.

The top's clock tree is built against each partition's clock latency from its
timing view, so that the partitions' port registers and the top's registers
meet near the mean arrival.

Power
-----

The partition routes its signals up to M6 and has its grid pins on M6. The top
routes to M7, carries the bump mesh on M8 and M9, and stacks M7 straps down to
the partitions' M6 grid. The bumps are on a 50 um pitch, VDD and VSS
alternating, which puts four rows of about 29 bump sites on the die.

The requirement allows 3% of IR drop on each rail at 1.25 times the peak load,
the load with all cores refilling and reading at once. Static drop scales with
current, so at the simulated peak load the limit is 3% / 1.25 = 2.4%. The drops
of the two levels add, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
     - At 0.63 V
   * - partition
     - partition grid pins to the cells and macros
     - 0.6%
     - 3.8 mV
   * - top
     - bumps to the partition grid pins
     - 1.8%
     - 11.3 mV
   * - total
     -
     - 2.4%
     - 15.1 mV

The first split gave the partition 1.4% and the top 1.0%. The routed partition
then read 0.33% (r15) and the first routed top 4.14% (c22), both at the typical
corner and over the whole workload run, so the larger share went to the top.
The partition keeps nearly twice its measured drop, and the total is
unchanged.

Power and drop are judged at the SS corner (0.63 V), whose timing the drop
erodes. At the same power the drop in percent grows with the inverse square of
the supply, so a load reads about (0.70 / 0.63)^2 = 1.23 times the typical
corner's drop at SS. Each active SRAM counts 3 mW, so the macros draw 24 mW in
each partition and 192 mW in the cluster at the peak load. Sign-off adds the
3 mW to each macro's own Liberty power. The logic's share comes from the
workload run's activity on the final netlist. Sign-off takes the kit's
resistance on every layer and via, M8 and M9 included.

Power window
~~~~~~~~~~~~

The peak load is the phase of the workload run in which every link streams and
every port reads. The testbench prints its bounds as two figures.
``peak_start_ns`` is the first clock edge by which every link has carried a
beat and every port has taken a read, and ``peak_end_ns`` is where the
pictures and the reads stop (648.5 ns and 4,376.0 ns of the run's 6,575 ns).
Both sign-off configurations take power between them, so bring-up, the
configuration writes and the read sweeps after the streams are left out.

The top counts each partition at the power of the partition's own whole run,
so the top is judged after that run on the same layout. A top run made while
the partition's whole run was of an older layout counted the partitions at
nothing (26.5 mW in all on c22).

The figures below are sign-off's power and IR items at SS, run once with the
window and once over the whole workload run, on the partition r17 and the top
c24. The partition's window figures equal those of its whole run on r17. For
the top's whole-run figure a copy of the configuration counts each partition
at its own whole-run average of 52.37 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Peak window
     - Whole run
     - Drop at the peak, VDD / VSS
     - Drop over the whole run, VDD / VSS
   * - partition (r17)
     - 54.86 mW
     - 52.37 mW
     - 0.41% / 0.41%
     - 0.41% / 0.41%
   * - top, partitions included (c24)
     - 464.5 mW
     - 437.9 mW
     - 0.89% / 0.87%
     - 0.70% / 0.64%

In the partition the macros draw 46.7 mW in both cases, and the logic rises
from 5.7 mW over the whole run to 8.2 mW in the window. The partition's worst
point is at bank 0's macro, so its drop moves by less than 0.001%. The top's
own cells rise from 18.9 mW to 25.6 mW, and its worst point is among them in
the north strip, so its drop rises by a quarter. At the peak the two levels
add to 1.30% on VDD against 2.4%, or 1.62% at 1.25 times the load against 3%.
The project's own check ``ir_drop_shared`` adds the drops of the two levels'
whole runs and fails where either run took its power at another corner than
SS.

Test
----

Scan is full. Every flip-flop outside the TAP is a scan flip-flop, and the
chains are ordered by placement. Each partition has four chains, balanced
within one flip-flop, each starting with a lockup latch. The top has 32 chains,
each a top segment followed by one partition chain, so every partition chain
is part of exactly one top chain. Ring-domain registers join the chains
through lockup latches, and a chain that crosses a partition boundary crosses
one too. Clock gates are ``ICGx1`` cells behind the clock-gate wrapper, with
their test enable on ``scan_en``.

.. list-table:: Chain lengths (estimate)
   :header-rows: 1

   * - Part
     - Flip-flops
     - Per chain
   * - partition
     - 4,195
     - about 1,049 in each of 4 chains
   * - top, scanned
     - about 6,350
     - about 198 in each of 32 segments
   * - top chain
     - 
     - about 1,247, within 25 flip-flops (2%) of the mean

The top segments are sized after placement so that every top chain is within
2% of the mean. A pattern then shifts in about 1,250 cycles, 12.5 us at
100 MHz. The TAP controller, the instruction register, ``MBIST_CTRL`` and the
TAP's data registers are not scanned, because the TAP controls test. They are
listed in *TAP instructions and registers*.

The SRAMs are black boxes to scan. Without help, faults in the logic that only
feeds a macro's inputs are never observed, and the logic after its outputs
sees an unknown value, which blocks the faults behind it. The thesis on
improving fault coverage by removing black-box faults classes these faults in
Section 3.2.3 (*Test Coverage Analysis and Fault Classes*) and shows in
Section 4.2 (*ATPG Coverage Analysis*) how making a black box's inputs
observable and its outputs controllable recovers them. In ``test_mode`` each bank wrapper's
capture register therefore takes the macro's inputs (address, write data and
controls) folded to 64 bits instead of ``rd_out``. The inputs are observed
through that register, and what the outputs would drive is controlled by
loading it. The macro's own cells are left to the memory BIST, as is usual for
large RAMs (*Automatic Test Generation for Digital Electronic Circuits*,
section *Sequential ATPG*).

Each partition has a March C- controller that tests its eight macros in
parallel with all-zero and all-one words, in ten operations per word:
10 x 256 = 2,560 cycles, about 2,600 with its start and end. The top starts all
eight controllers together from the TAP, so all 64 macros run at once, and it
reports one pass/fail bit per macro. BIST must pass in simulation of the final
netlist. While BIST runs, a partition holds ``srch_req_ready`` low and stops
dequeuing, so its credits hold the crossbar, and at the end it clears every
count and the local watermark.

Estimates
---------

The platform's macro has one Liberty view, typical at 0.7 V and 25 C, with a
218 ps clock-to-output and 50 ps of setup and hold at every pin. Every figure
that rests on it is an estimate: the capture-register slack, setup and hold at
the bank pins at the slow and fast corners, the derated 240 ps read, and the
SRAM share of power and IR drop (3 mW per macro is the requirement's figure,
not the model's). The cell counts, chain lengths and floorplan sizes above are
estimates until the first synthesis and placement, and the flip-flop counts
are those of the RTL before synthesis.
