r12: whole sign-off run
=======================

r12 is r11 with the bank clock buffers renamed (``bank_clock_buffer_*``
driving the nets ``bank_clock_*``) and the partition constraints of that
time, whose BIST port budgets had changed, so synthesis ran again (15,082
cells). It was routed with ``make -f flow/partition.mk partition-final`` and
judged by the whole sign-off run, ``signoff run signoff/rsi_partition.toml -j 8
--record`` (22 minutes), whose figures are now in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 173 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  crossings    10 of 10 items passed, 436 s
   FAIL  coverage     2 of 3 items passed, 520 s
           fail branches: 81.928 % (at least 90), 136 of 166 covered; not
           rtl/rsi_mbist.sv:103 (case), rtl/rsi_mbist.sv:104 (else), ... and 26 more
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  electrical   25 of 25 items passed, 556 s
   PASS  slack        72 of 72 items passed, 557 s
   FAIL  gatesim      0 of 2 items passed, 900 s
           fail synth/test=workload: fails from ones: BENCH FAIL at 6995.4 ns: ring
           read of node 8 address 11: 0004, expected 0000, after: FIGURE
           lost_cycles_per_step 56
           fail final/test=workload: fails from ones: (the same line)
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  clocks       32 of 32 items passed, 1165 s
   FAIL  mutants      0 of 2 items passed, 1199 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  power        4 of 4 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1322 s
   SIGNOFF FAIL rsi_partition (not signed off): 24 passed; failed: coverage,
   mutants, gatesim

Every check of the layout passes: placement, grid, routing, DRC, LVS, macros,
parasitics, timing in every mode at every corner, clocks, electrical, power
and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - worst setup slack (slow corner, every 1 GHz mode)
     - +59.5 ps
     - 0
   * - worst hold slack (fast corner, every mode)
     - +4.4 ps
     - 0
   * - clock skew at the registers
     - 27.5 ps
     - 
   * - skew of the port registers from the mean
     - 14.3 ps
     - 50 ps (5% of the period)
   * - clock pin slew at the typical corner
     - 26.1 ps
     - 60 ps
   * - clock latency, slow corner
     - 262 ps
     - 
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - utilization
     - 54.2%
     - 54%
   * - static drop
     - 0.33%
     - 1.4%
   * - power, workload
     - 54.1 mW (46.7 mW of it in the banks)
     - 

The worst hold path is a scan hop in the aligner (``u_aligner.rotate_clamped``
to the ``SI`` pin of ``u_aligner.rotated[401]``), whose capture flop sits
behind the rotation's clock gate; the flow's own final report read +5.4 ps
there. No signal wire runs above M6. Of the 2,098 hold buffers, 1,106 lead to
a scan flop's ``SI`` pin and 985 to a ``D`` pin, none to a bank.

The three failing checks judge the function, not the layout. Rows for each
went into ``signoff/pending``; those of ``gatesim`` left it again when the
check passed after a testbench change (*r13*).

* ``coverage``: the testbench leaves 30 of 166 branches unvisited, most of
  them in the BIST controller (``rtl/rsi_mbist.sv``).
* ``mutants``: 7 of 30 mutants survive, 7 of 20 among the control ones, in the
  FIFO pointers, the configuration transfer, the BIST controller and the
  prefetch unit.
* ``gatesim``: from registers that all start at one, the workload run ends
  with the top's ``STATUS[2]`` set (the ``WM_RESET`` bit of a picture written
  while an enabled map entry named it). The synthesized and the routed netlists
  fail alike, and so does the RTL: the bench binary of the same run, started
  with ``+verilator+rand+reset+1 +verilator+noassert``, prints the same line at
  the same time. The partition's assertion at ``rtl/rsi_partition.sv:331``
  fires at 1 ns in that RTL run when assertions are on. The cause lies in the
  RTL or the testbench's start from all ones, not in synthesis or the layout.

Not checked here: flat timing with the top, and the partition's views at the
top (``make -f flow/partition.mk partition-views`` writes them, see
*Floorplan*, section *Hand-off views*).
