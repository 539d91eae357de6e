r17: the bank pin keep-out, and power over the peak phase
==========================================================

The top's whole run on c22 found four markers of ``M4.S.2`` inside two
partition copies: a pin access wire of bank 0, whose pins face east, ended
28 nm from the M4 pad of a supply via where a partition M5 strap crosses the
bank's M4 supply bars right over its pin edge. The partition's own run draws
36 of its 176 DRC windows and had missed it.

The grid script now removes every M4-M5 supply via within 0.2 um of a bank's
signal pins (``scripts/partition_pdn_keepout.tcl``, 110 vias, all in the
column over bank 0's pin edge and the VSS column 0.15 um inside it), and the
floorplan check fails on a supply via with an M4 pad inside that keep-out. It
failed on r16's placed layout (109 vias) and passes on r17's (0 of 15,360).
The kit deck's ``M4.S.2`` rule alone, run with KLayout over the whole
partition GDS, marks 18 edges on r16 and none on r17.

The limits now judge power and drop at SS over the workload's peak phase,
648.5 to 4,376 ns, when every link streams and every port reads.

``signoff run signoff/rsi_partition.toml -j 8 --record`` (signoff 1.6d, 34
minutes, with the top's checks running beside it):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 723 s
   PASS  drc          3 of 3 items passed, 1825 s
           note: 13702 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2055 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rsi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Setup at SS / hold at FF
     - +64.4 / +9.5 ps
     - +64.4 / +9.5 ps
   * - Power
     - 53.8 mW, TT, whole run
     - 54.9 mW, SS, peak phase (46.7 mW of it the eight banks)
   * - Static drop
     - 0.33%, TT
     - 0.41% (2.6 mV), SS, against 0.6%
   * - M4.S.2 edges over the whole GDS
     - 18
     - 0
   * - Placed cells, utilization
     - 19,480, 53.8%
     - 19,480, 53.8%
   * - Die area
     - 16,842.5 um2
     - 16,842.5 um2, against the goal of 16,843

The layout differs from r16 only in the removed vias; placement, the tree
and routing come out the same, so the timing figures are unchanged. The
abstract for the top now gives each supply stripe as 30 segments, one for
each M5-M6 via column (*Floorplan of the top*, Static drop).
