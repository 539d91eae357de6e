Own checks on their bad inputs
==============================

Every check in ``signoff/checks.mk`` was run on its bad input from
``tests/cases`` with ``make checks-bad``. A bad input counts as caught only
when the check fails by its own verdict: a missing file, a crash or a run that
ends without a verdict is no catch. All thirteen were caught, in 13 s with four
threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict on it
   * - four-state reset
     - ``reset_x/unreset_link_entry.patch``: the link input stage keeps its
       entry valid bits through reset
     - ``row_ready`` unknown in 6,476 of 6,663 samples
   * - scan shift
     - ``scan_shift/broken_chains.v``: chain 0 skips a flop, and
       ``scan_out[1]`` is driven from chain 0
     - chain 0 shifts 1 flop where 2 are listed, chain 1 repeats no shift of
       ``scan_in[1]``
   * - flat timing
     - ``flat_timing/``: two partitions under a top, with parasitics of both
       levels and a 40 ps clock
     - setup -0.138 ns, hold -0.016 ns, every driver annotated
   * - SLVT share
     - ``targets/partition.def``, ``targets/top.def``
     - 50.0% and 33.3%
   * - chain balance
     - ``targets/partition_chains.txt``, ``targets/top_chains.txt``
     - partition chains 1 to 3 flops, top chains 34.65% from their mean
   * - aspect, channels
     - ``targets/partition.def`` (2:1), ``targets/top.def``
     - 2.00:1, a 15.00 um channel between ``u_part3`` and ``u_part4``
   * - utilization, shared IR drop
     - ``targets/partition_report.json``, ``targets/top_report.json``
     - 61.0%, VDD 1.30 + 1.20 = 2.50% (3.12% at 1.25 times the load)
   * - BIST
     - ``bist/inverted_compare.patch`` on the RTL
     - the testbench reads ``BIST fail bits ffffffffffffffff, expected
       0000000000000000``

The BIST case runs the cluster testbench's ``bist`` run on the patched RTL
rather than on a netlist, which keeps it to seconds. Its catch is the bench's
own line about the fail bits, so the RTL's assertion failure in the first
nanoseconds (see *Four-state reset*) does not count for it.

Two cases failed as first written. The scan case had a sound second chain,
which passed, so its output now comes from the first chain. A BIST compare
that never flags was not shown by the bench, whose other failures on the RTL
as it then stood used up its 40 printed lines before the fail bits were read.
The inverted compare fails at the first BIST run instead.

::

   CHECK bad_reset_x_rtl PASS caught link entries kept through reset (unreset_link_entry.patch): 6476 unknown control outputs in 6663 samples, first row_ready
   CHECK bad_scan_broken_chains_chain0 PASS caught a skipped flop and a crossed output (broken_chains.v): shifts 1 flops, inverting; listed 2 flops, non-inverting
   CHECK bad_scan_broken_chains_chain1 PASS caught a skipped flop and a crossed output (broken_chains.v): scan_out[1] repeats no shift of scan_in[1] (1 cycles unknown first); listed 1 flops, inverting
   CHECK bad_flat_func_SS PASS caught a 40 ps clock across two partitions (tests/cases/flat_timing): setup -0.138 ns, hold -0.016 ns, 0 drivers without parasitics
   CHECK bad_slvt_rsi_partition PASS caught the target cases in tests/cases/targets: 50.0% (2 of 4 cells, at most 28%)
   CHECK bad_partition_channels PASS caught the target cases in tests/cases/targets: 10.00 to 15.00 um, widest u_part3-u_part4 (at most 12 um)
   CHECK bad_ir_drop_shared PASS caught the target cases in tests/cases/targets: VDD 1.30 + 1.20 = 2.50% (1.25x: 3.12%); VSS 1.10 + 0.90 = 2.00% (1.25x: 2.50%); at most 2.4% (3% at 1.25x)
   CHECK bad_bist_rtl PASS caught an inverted BIST compare (inverted_compare.patch): BENCH FAIL: 3 checks failed; BENCH FAIL at 12301.7 ns: BIST fail bits ffffffffffffffff, expected 0000000000000000 (4 failure lines, exited 1)
   13 passed, 0 failed

Second round
------------

``make checks-bad`` after the scan-path check was added and the four-state
bench gained its final shift (same bad inputs otherwise): 14 passed, 0
failed. The new line:

::

   CHECK bad_scan_paths_bad PASS caught a lockup latch that also feeds a data input (tests/cases/scan_paths): 1 faults, first: u_function/D: scan data reaches pin D of DFFHQNx1_ASAP7_75t_R; 1 scan inputs reach 1 scan flops and 1 lockup latches, 1 scan outputs
   CHECK bad_reset_x_rtl PASS caught link entries kept through reset (unreset_link_entry.patch): 6476 unknown control outputs in 8096 samples, first row_ready
   14 passed, 0 failed

Third round
-----------

``make checks-bad`` as a whole on commit ``d04ccbe`` (13 s, four threads):
14 passed, 0 failed, each bad input caught by its own verdict. The checks and
their cases are those of commit ``b85e017``; the shared drop's case now reads
the shares that its check prints:

::

   CHECK bad_ir_drop_shared PASS caught the target cases in tests/cases/targets: VDD 1.30 (share 0.6) + 1.20 (share 1.8) = 2.50% (1.25x: 3.12%); VSS 1.10 (share 0.6) + 0.90 (share 1.8) = 2.00% (1.25x: 2.50%); at most 2.4% (3% at 1.25x); rsi_partition report states no power corner; rsi_cluster report states no power corner
   14 passed, 0 failed

Third round
-----------

The flat-timing check now judges setup at flip-flops, from latches and at
latches apart (*Flat timing*), and its second bad input,
``tests/cases/flat_timing_latch``, is a latch whose output path misses after
it borrows. ``make -f signoff/checks.mk checks-bad``, with ``CHECKS_BUILD`` on
a scratch folder, took 15 s: 15 passed, 0 failed. The flat-timing lines:

::

   CHECK bad_flat_func_SS PASS caught a 40 ps clock across two partitions (tests/cases/flat_timing): setup -137.8 ps at flops, macros and ports, no latch, hold -16.2 ps, 0 drivers without parasitics
   CHECK bad_flat_func_SS PASS caught a latch whose output path misses after it borrows (tests/cases/flat_timing_latch): setup -119.3 ps at flops, macros and ports, -119.3 ps from latches, +0.0 ps at latches borrowing up to 10.7 of 141.9 ps (2 latches), hold +33.8 ps, 0 drivers without parasitics
   15 passed, 0 failed

The latch case's bad verdict also requires a negative figure from latches in
the log, so a miss elsewhere in the case would not count as its catch. Its
constraints give the input port 50 ps of delay, so that hold passes and only
setup fails.

The sequential proof of the prefetch unit's surviving mutant has a bad input
of its own, ``tests/cases/prefetch_mutant/run4_kept.patch``, which is run by
``make -f signoff/checks.mk prove-prefetch-mutant-bad`` and not by
``checks-bad`` (*Proof of the prefetch unit's surviving mutant*).
