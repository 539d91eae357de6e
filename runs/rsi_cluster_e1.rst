Top e1: release 1.1's top
=========================

The top keeps c25's database. ``make eco1-cluster`` copies its final DEF,
netlist and constraints, merges the GDS anew with partition e1's GDS, and
compares the DEF with c25's (``cmp``, equal byte for byte). The partition's
abstract from e1 equals r17's, so the top's pins, blockages and wires still
fit, and the top is timed with e1's Liberty views at each corner.
``make eco1-cluster-signoff CLUSTER_SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
in the working checkout (layouts from the scripts of commit ``277526a``),
after e1's partition run (``SIGNOFF PASS rsi_partition_eco1``, 29 passed),
took 2 hours 53 minutes beside the release run of c25:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  slack        105 of 105 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 10405 s
   PASS  levels       1 of 1 items passed, 0 s
       build/signoff/rsi_partition_eco1/report.json says PASS
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rsi_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``[frozen]`` table starts from c25's final netlist, since the command does
not take a start layout that equals the final one: ports, netlist and logic
show 0 changes, and cells added and removed are 0 as the configuration's
goals ask. No boundary path missed, so the top got no ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - c25 (release run)
     - e1
   * - Setup, SS, every 1 GHz mode
     - +41.2 ps
     - +41.2 ps
   * - Hold, FF, every mode
     - +0.9 ps
     - +0.9 ps
   * - Hold, SS
     - +23.2 ps
     - +23.2 ps
   * - Setup, shift, SS
     - +3.48 ns
     - +3.48 ns
   * - Static IR drop, VDD and VSS, SS
     - 0.90%, 0.88%
     - 0.90%, 0.88%
   * - Power at the peak load, SS, with the partitions
     - 464.73 mW
     - 464.77 mW
   * - Port skew, clock skew
     - 35 ps, 53 ps
     - 35 ps, 53 ps
   * - DRC on the windows that the run draws
     - 0
     - 0

The worst paths are the same link-input paths of the top as in c25; the
partitions' timing views from e1 left every boundary path as it was. The
top's coverage and mutant figures are those of the patched copy (lines 100%,
branches 99.4%, mutants 90% and 85% in control logic).

Own checks
----------

``make checks-eco1`` (``CHECKS_THREADS=8``) on both e1 runs' outputs, with
e1's chain lists and the patched RTL and bench: 64 passed, 0 failed.

::

   CHECK scan_rsi_partition_chain0 PASS 1049 flops, inverting
   CHECK scan_rsi_cluster_chain0 PASS 1248 flops, non-inverting
   CHECK flat_func_SS PASS setup +31.5 ps at flops, macros and ports, +112.1 ps from latches,
         +0.0 ps at latches borrowing up to 144.2 of 454.9 ps (58 latches), hold +23.8 ps
   CHECK flat_func_FF PASS setup +260.6 ps at flops, macros and ports, +315.9 ps from latches,
         +114.1 ps at latches borrowing up to 0.0 of 496.9 ps (58 latches), hold +1.9 ps
   CHECK scan_balance_rsi_partition PASS 4 chains of 1049 to 1049 flops (at most 1 apart)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1248 flops, 0.08% from the mean of 1247.1 (at most 2%)
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 0.90 (share 1.8) = 1.30% (1.25x: 1.63%); ...
   CHECK reset_x_netlist PASS 0 unknown control outputs in 8096 samples
   CHECK bist_final PASS BENCH PASS

Flat hold at FF reads +1.9 ps against +1.1 ps on release 1.0's outputs, and
the setup from latches +112.1 ps against +176.4 ps: the moved chain cuts give
the entry latches of chains 1 to 3 other first flops. Both changes lie in
scan connections, not in functional paths.

Rebuilt from a clean checkout
-----------------------------

``make eco1-layout eco1-check-floorplan`` on a clean checkout of ``30847dc``
with an empty home folder and an empty ``build/`` took 10 minutes 17 seconds
and gave final DEFs of r17, c25, partition e1 and top e1, e1's chain list and
its abstract equal byte for byte to those that the runs above signed off.
The sign-off runs themselves were not repeated there.
