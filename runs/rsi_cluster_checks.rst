Top checks on bad inputs
========================

Each check of the top's flow was run once on an input that it must refuse.
The bad inputs were copies under ``build/rsi_cluster/bad/`` and are not kept.
``scripts/cluster_checks.tcl`` ran as the ``cluster-checks`` target of
``flow/cluster.mk`` on the layout of c13, with one input exchanged each time,
and exited 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict
   * - constraints match
     - the flow constraints and one line more, a false path from ``row_z*``
     - FAIL: the query ``get_ports row_z*`` finds nothing
   * - constrained endpoints
     - constraints with the three clocks alone
     - FAIL: 12,927 endpoints, ``ring_in_ready`` first
   * - partitions
     - ``u_part3`` turned MX, moved 20 um north and no longer fixed
     - FAIL: not fixed, turned MX, out of the row, 28.64 um above the south
       edge
   * - pins
     - ``row_data[0]`` moved to the west edge
     - FAIL: not in the middle of the north edge
   * - layers
     - ``config.mk`` with ``MAX_ROUTING_LAYER = M8``
     - FAIL: routing up to M8
   * - SLVT share
     - every second cell swapped to its SLVT twin
     - FAIL: 50.0% of 41,565 cells (the endpoint check failed too, since the
       timing has no SLVT libraries loaded)
   * - scan chains
     - chain list with the first flop of chain 5 taken out
     - FAIL: chain 5 has 198 flops in the layout, 197 listed

``scripts/cluster_ir.tcl``, the ``cluster-ir`` target, read 1.45% at the
partitions' pins with 80 mW in each partition and stopped with
``FLW-0050 static drop above 1.0% on VDD and VSS``.

The route check, ``scripts/cluster_route_check.tcl``, first relied on the
router to stop on overflow. The router ends without an error where gcell edges
exceed the derated capacity but keep free tracks, as it did with a derating of
0.85 in place of 0.25 (372,335 edges over). The check now counts the edges
that the router's congestion report lists: on c13 none, and with the derating
of 0.85 it stopped with ``FLW-0060 global route leaves 20000 gcell edges over
the derated capacity`` (the report lists 20,000 at most).

The first traces of the scan check found faults of the check itself, not of
the layout: a glob pattern with brackets never matched a port name, and a
limit of 16 buffers lost the chains that the scan ports feed across the die
through longer repeater chains. Both are mended.
