Integration notes
=================

``rsi_cluster`` is delivered as a hard block, one for each of the chip's four
encoder clusters. It contains the eight ``rsi_partition`` instances and 64
``fakeram_256x64`` macros, and it is placed with its north edge toward the
cores' reconstruction outputs and its south edge abutting the motion-search
engines. Ports, registers and behaviour are defined in *Interface*, and the
structure and budgets in *Design plan*.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the top with the eight partitions and the macros'
       abstracts replaced by their layouts.
   * - LEF
     - Abstract of the top: outline, pins, obstructions to M7, and the M8
       and M9 power mesh as pins.
   * - Liberty
     - Timing model for each corner: SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), functional mode.
   * - netlist
     - Routed Verilog netlist of the top and of the partition, with scan
       and lockup latches.
   * - SPEF
     - Parasitics of the top and of the partition for each corner.
   * - SDC
     - One set for each mode: ``func``, ``capture``, ``shift``, ``bist`` and
       ``tap``.
   * - chain lists
     - The 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, in shift
       order, with their lockup latches and lengths.
   * - TAP description
     - *TAP instructions and registers*.

The Makefile builds every view from the routed databases. The SRAM macro has a
typical view only, so every view's figures through the macros are estimates.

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

After power-up, the chip holds all three resets low while the clocks start,
then releases ``ring_rst_n`` and ``rst_n`` in either order. The block accepts
beats and requests from the end of the core reset, about three ``ring_clk``
cycles after ``rst_n`` rises. Each reset may also be applied alone during
traffic, with the effects tabled in *Interface*, section *Clocks and resets*.

Source obligations
------------------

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

BIST runs through the TAP with ``clk`` at 1.0 GHz. The procedure is in
*TAP instructions and registers*, section *BIST through the TAP*. In short,
scan the instruction MBIST_CTRL and write 1, wait at least 100 ``tck`` cycles,
scan MBIST_STATUS and read 65 bits, of which bit 0 is ``done`` and bit
8k + b + 1 is the fail bit of bank *b* in partition *k*. BIST destroys the
windows' contents, so every core loads its window again afterwards.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - north
     - ``row_*``, 1,240
     - Grouped in the middle of the edge, over the link input stages and the
       crossbar.
   * - south
     - ``srch_*``, 4,000
     - Engine *k*'s 500 pins lie directly below partition ``u_partk``.
   * - west
     - ring, TAP, scan, clocks and resets, 111
     - Along the edge.

The layers and exact positions are in the LEF, and the placement is recorded
in *Floorplan*.

Power
-----

The block's power mesh is on M8 (horizontal) and M9 (vertical), for bumps on
a 50 um pitch with VDD and VSS alternating. The chip's bumps must land on the
block's M9 straps at that pitch. The block's IR-drop share is 2.4% of the
supply at the simulated peak load, from the bumps to the cells (1.0% in the
top and 1.4% inside the partitions), which is the 3% limit at 1.25 times the
peak load. The drop in the package and in the chip's bumps is outside the
block's share. At the peak load, with every core refilling and reading at
once, the 64 macros draw 192 mW (3 mW each).
