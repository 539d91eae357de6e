r11: clock tree with the banks ahead of the registers
=====================================================

r10 kept the tree that the placement flow builds: each bank hung on the
nearest leaf of the register tree, banks 0 and 1 on a leaf 44 and 50 um away,
and hold repair with a 20 ps margin. It added 3,589 hold buffers, most of
them at the bank inputs, whose 50 ps hold at every corner met registers
clocked as early as the bank or earlier. r11 changes the clock tree stage
alone, on r10's RTL and floorplan:

* The banks are clocked ahead of the registers. After the tree is built, each
  bank pair gets a ``BUFx12f`` at the north mouth of its channel, about 3 um
  from both clock pins, fed from the nearest ungated tree net that the clock
  reaches 80 ps (slow corner) plus the buffer's delay before the registers'
  mean arrival (``BANK_CLOCK_LEAD``).
* The tree is built with a skew bound of 20 ps and no rule of its own. Its
  trunk nets, 81 of them, then take a rule of double width and spacing on
  M4 to M6; the leaf nets keep the default, so that they reach the pins.
* Clock wires are estimated with the resistance and capacitance of M4 and M5,
  the layers that the tree is routed on, in place of M5 alone.
* Hold repair keeps 6 ps in hand in place of 20, which leaves the top's flat
  timing a few ps inside the block.

The first try fed each pair's buffer from a net chosen by its depth in the
tree and drove it with a ``BUFx4``. The depth said little about the arrival,
since the tree is built through 23 clock gates, and the ``BUFx4`` took 55 to
63 ps on the two 25 fF clock pins, so the banks came 30 to 50 ps after the
registers with a slew of 155 ps at the slow corner. Choosing by arrival and a
stronger buffer gave the figures below (global-route estimate, ``flow.sdc``).

.. list-table::
   :header-rows: 1

   * - Clock arrival
     - Slow corner
     - Fast corner
   * - registers, mean
     - 348 ps
     - 179 ps
   * - banks
     - 245 to 250 ps
     - 123 to 128 ps
   * - bank clock pin slew
     - 61 ps
     - 33 ps

The hook stops the flow when no tree net is early enough. It was seen to do
so with ``BANK_CLOCK_LEAD`` set to 1,000 ps: ``no ungated tree net reached by
-748.2 ps``.

Every core-clock register lies within 30 ps of the mean at the slow corner.
The report of the flow still gives about 227 ps of setup skew, between a
register and a clock gate's own clock pin, which the tree reaches a gate's
depth earlier by design.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - hold buffers
     - 3,589
     - 2,087
   * - cells, taps excluded
     - 21,824
     - 20,335
   * - cell area
     - 3,310 um2
     - 3,156 um2
   * - worst setup slack, global route
     - +43 ps
     - +43 ps
   * - worst setup slack, routed (flow)
     - +62 ps
     - +54 ps
   * - worst hold slack, routed, fast corner (flow)
     - +11 ps
     - +8 ps
   * - router violations
     - 0
     - 0

The bank inputs now meet hold by 63 ps or more at the fast corner with no
buffer, and the hold buffers left lie between registers (*r12* counts them).
Setup at the banks' write inputs fell to +61 ps at the slow corner, on the
BIST bank select, which fans out to every write data bit.

The whole sign-off run on r11 (``signoff run signoff/rsi_partition.toml -j 8``)
passed the layout's own checks (placement, grid, routing, DRC, LVS, macros,
clocks, electrical, slack in every mode and corner with +62.8 ps setup and
+6.9 ps hold) and failed every check that reads the routed netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 13 s
           error run: yosys exited with 1: .../layout/final.v:76285: ERROR: Cannot add
           cell `\bank_clock_0_1' because a signal with the same name was already
           created at .../layout/final.v:15177.7-15177.21!
   FAIL  parasitics   0 of 3 items passed, 782 s
           fail SS: 4 of 21097 loaded nets have no or partial parasitics (unrouted or
           open?): bank_clock_0_1, bank_clock_2_3, bank_clock_4_5, bank_clock_6_7

Each bank buffer had the name of the net that it drives, which Verilog and the
parasitics file cannot tell apart. The buffers are now named
``bank_clock_buffer_*`` and drive the nets ``bank_clock_*`` (*r12*).
