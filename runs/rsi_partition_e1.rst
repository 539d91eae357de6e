Partition e1: the ERRORS clear as an ECO on r17
===============================================

e1 is release 1.1's partition: r17's routed database with the change that
lets a ring write clear ``ERRORS`` (*Interface*, Clearing ERRORS). It is made
by ``make eco1-partition`` (``scripts/eco1_partition.tcl`` and
``scripts/eco1_partition_scan.tcl``, 4 threads, 7 seconds), and signed off by
``make eco1-partition-signoff`` with ``PARTITION_SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` in the working checkout of commit ``c3bb580`` plus
the uncommitted make rules of this record's commit: ``SIGNOFF PASS
rsi_partition_eco1: 29 passed``.

The change
----------

Resynthesis of the patched RTL maps the whole partition anew (15,145 cells
against r17's 15,207, with hundreds of gates changed), so its cells were not
placed. The script writes the change by hand in cells of the kit instead,
reading only the outputs of release 1.0's registers, two port buffers and the
prefetch unit's ``skip_error`` net, and reconnecting pins:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Clear write decode (``reg_write`` and address 0x01)
     - 5
   * - Transfer start, rebuilt from the transfer's registers, and its complement
     - 3
   * - A clear write starts a transfer (gate ahead of ``pending``'s D)
     - 1
   * - ``clear_pending`` and ``clear_carried`` with their next-state gates
     - 2 flops, 2 gates
   * - Reads hidden while a clear or a core reset settles
     - 3
   * - Third stage of the Gray count, its inputs and the masked outputs that
       now feed the read decode in place of the second stage
     - 8 flops, 16 gates
   * - Core-domain clear (``load`` and ``clear_carried``) and the reset for bit 0
     - 5
   * - Gates ahead of the D pins of ``errors`` and ``errors_gray``
     - 16
   * - Total
     - 62: 10 scan flops, 52 gates

The ten ring registers join chain 3's ring run ahead of its lockup latch back
to ``clk``. Chain 3 then holds 1,056 flops against 1,047, 1,047 and 1,046, so
the cuts move along the order by 2, 4 and 7 flops, the moved connections
taken at their head with the hold buffers that they carry: four chains of
1,049 (``make eco1-check-floorplan``). Each new flop hangs on the nearest
``ring_clk`` leaf buffer. Release 1.0's cells are held while the new ones are
legalized. Two new cells landed more than 12 rows from their seeds, the
reset inverter farthest at 5.0 um, since no nearer site was free.

The script touched 119 nets (62 new, 57 of r17, among them two ``ring_clk``
leaves, the scan enable and the scan connections at the cuts). The sign-off
command counts 128 rerouted nets: the router also rewired 9 neighbours.

The first try joined bit 0 of the count to the reset straight from the port
buffer of ``rst_n``, and a quick timing of the routed result at FF read
-1.7 ps of hold there. The reset now comes through an inverter of its own,
and that path reads +17.9 ps at SS in sign-off.

Targets
-------

The configuration ``signoff/rsi_partition_eco1.toml`` keeps the locked limits
and adds, from the table above: at most 62 cells added, none removed, moved
or resized, and at most 140 nets rerouted (the 119 that the change touches and
room for neighbours that the router moves). Its ``[frozen]`` table holds
ports, pins, pin order, outline and placement to r17's DEF.

::

   PASS  frozen       5 of 5 items passed, 102 s
   PASS  goals        6 of 6 items passed, 0 s
       cells_added 62 (at most 62), cells_removed 0, cells_moved 0,
       cells_resized 0, nets_rerouted 128 (at most 140)
   PASS  equiv        6 of 6 items passed, 799 s
   PASS  rtl          6 of 6 items passed, 1174 s
   PASS  crossings    11 of 11 items passed, 245 s
   SIGNOFF PASS rsi_partition_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the final netlist equal to the patched RTL's synthesized
netlist, register by register, and ``rtl`` to the patched RTL. The new
crossing, ``clear_carried`` into the core's count, is listed as qualified
like the holding register beside it.

Before and after
----------------

Both from the sign-off command's whole runs in the working checkout, r17's
(``make partition-signoff``, 29 passed) and e1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - e1
   * - Setup, SS, every 1 GHz mode
     - +64.4 ps
     - +64.4 ps
   * - Hold, FF, every mode
     - +9.5 ps
     - +9.5 ps
   * - Hold, SS, every mode
     - +19.0 ps
     - +17.9 ps (``rst_n`` to ``errors_gray[0]``)
   * - Setup, shift, SS
     - +801.2 ps
     - +801.9 ps
   * - Static IR drop, VDD and VSS
     - 0.409%, 0.413%
     - 0.409%, 0.413%
   * - Power at the peak load, SS
     - 54.86 mW
     - 54.87 mW
   * - Placed cells
     - 19,480
     - 19,542
   * - Cell area
     - 3,100.4 um2
     - 3,108.3 um2
   * - Scan chains
     - 1,047, 1,047, 1,046, 1,046
     - 1,049 each

The worst paths of every mode are release 1.0's. The abstract that the flow
writes from e1 equals r17's byte for byte, so the top's database stays valid.

Pictures: ``doc/images/rsi_partition_eco1.png`` (the whole partition, added
cells marked) and ``doc/images/rsi_partition_eco1_detail.png`` (the area of
the change), from ``make eco1-image``.

Not checked here: the change's timing inside the top, which the top's run
and the flat timing of ``make checks-eco1`` judge (*Top e1*).
