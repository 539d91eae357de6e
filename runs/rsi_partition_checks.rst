Partition checks on bad inputs
==============================

Each check of the partition's flow was run once on an input that it must
refuse. The bad inputs were copies under ``build/rsi_partition/bad/`` and are
not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict
   * - ``check_floorplan.py``, layers
     - ``config.mk`` with ``MAX_ROUTING_LAYER = M7``
     - FAIL: ``MAX_ROUTING_LAYER is M7, expected M6``
   * - ``check_floorplan.py``, pins
     - ``placed.def`` with ``srch_seg_data[0]`` moved to the north edge
     - FAIL: ``srch_seg_data[0] on the north edge, expected south``
   * - ``check_floorplan.py``, scan
     - chain list with two flops taken out of chain 1
     - FAIL: lengths 1,047, 1,045, 1,046 and 1,046, and two scan flops in no
       chain
   * - ``partition_checks.tcl``, supplies
     - the first stitched layout, whose lockup latches were made after the
       supplies were connected
     - FAIL: 10 supply pins of 5 latches on no net
   * - ``partition_checks.tcl``, constrained endpoints
     - a first trial constraint file without a delay on ``scan_en``
     - FAIL: 2,840 scan enable pins
   * - ``partition_checks.tcl``, constraints
     - the flow constraints and one line more, a false path from
       ``srch_req_z*``
     - FAIL: the query ``get_ports srch_req_z*`` finds nothing
   * - ``partition_checks.tcl``, macros
     - r09's placement with bank 1 turned MX and no longer fixed
     - FAIL: not fixed, outside the core and turned MX; the placement check
       fails too
   * - equivalence
     - the placed netlist with one ``INVx1`` made a ``BUFx2``
     - not equivalent, first at ``srch_seg_data[184]``

The commands were ``python3 scripts/check_floorplan.py --def DEF --config
CONFIG --chains CHAINS`` on the r08 layout, ``scripts/partition_checks.tcl``
as the ``partition-checks`` target of ``flow/partition.mk``, and the
partition's equivalence job on the changed netlist; each exited 1.

The supply fault was real: the stitching script now connects the supplies of
the cells that it adds. The constraint file of the second case was a trial of
the flow's own and never part of the project; the project's constraints give
``scan_en`` a delay limit.

The endpoint check first also failed on the project's constraints, on 4,150
scan enable and clock-gate test pins that have a setup limit from
``scan_en`` but no hold check, because the constraints cut hold from the
static test controls on purpose. It now counts an endpoint as unconstrained
only when it has no setup or delay limit at all.
