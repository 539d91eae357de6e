Four-state reset
================

``signoff/checks/reset_x_tb.sv`` starts ``rsi_cluster`` with every register
unknown, holds ``rst_n``, ``ring_rst_n`` and ``trst_n`` low for eight ring
cycles, releases them apart and off the clock edges, and then resets each
domain alone in mid-traffic. After each release it sends a read on every
engine, a beat on every link, a ring read of ``ID`` and an IDCODE scan. Every
core cycle it samples the readies (from time 0), ``srch_seg_valid``,
``srch_seg_clamped``, ``srch_seg_empty``, ``ring_out_valid`` and ``scan_out``
(from 80 ns) and ``tdo`` (from the first falling ``tck`` edge).

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Unknown samples
   * - RTL (``make check-reset-x``)
     - FAIL: the simulator exits 1
     - 0 of 6,663; 24 segments and 5 ring flits seen
   * - synthesized netlists of both levels
     - PASS
     - 0 of 6,663
   * - placed netlists of both levels, chains stitched
     - FAIL
     - ``scan_out`` in 6,584 of 6,663, no other output

RTL. No control output is unknown, but the partition's assertion that every
read returns its segment six cycles later (``rtl/rsi_partition.sv``, line 321
at the time of the run) fails at 0.8 ns and 1.8 ns in all eight partitions::

   ERROR: /work/main/rtl/rsi_partition.sv:321: [ProcAssertFail] concurrent assertion failed
          Time: 800  Scope: reset_x_tb.dut.u_part0

``disable iff (!rst_n)`` does not disable the assertion while ``rst_n`` is
still unknown, before the reset has reached the partition. ``disable iff
(rst_n !== 1'b1)`` would. The check stays failed until the RTL changes.

Placed netlists. Each chain ends on a flop that has no reset, so ``scan_out``
is unknown in functional operation for as long as the run lasts. Every other
control output is known. ``scan_out`` gated by ``scan_en`` (or ``test_mode``)
at the top, or chains that end on a reset flop, would clear it. This is open.

Seen while tracing the testbench's BIST run (*BIST on the synthesized
netlists*), and not part of the check: on the synthesized netlists, a core
reset of four core cycles, with ``ring_rst_n`` still low, leaves
``srch_req_ready`` and ``row_ready`` unknown for 69 cycles, where the RTL keeps
them known. A ring reset of two ring cycles leaves them unknown until the next
reset of both domains. The specification gives the latency of a reset (two to
four cycles of its clock) but no least width, and it should.
