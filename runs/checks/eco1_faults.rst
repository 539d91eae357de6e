Release 1.1 errors run on deliberate faults
===========================================

The ``errors`` run of release 1.1 is judged on copies of the patched RTL, each
with one deliberate fault, which it must fail, and with legal variants, which
it must pass. ``make eco1-faults`` writes the patched copy (``make
eco1-source``) and calls ``tests/run_eco1_faults.sh``. For every patch in
``tests/cases/eco1_faults`` and ``tests/cases/eco1_variants`` the script copies
``build/eco1/src`` to ``build/eco1_faults/NAME``, adds ``tools/sim.mk``, which
the copy does not carry, applies the patch with ``patch -p1`` and runs
``tests/run_bench.sh errors`` in the copy, one case at a time with the
simulator at four threads. The five cases about the end of a core reset also
run ``core_reset``. The unpatched copy runs first and must pass every run that
a case adds.

A fault counts as caught only when a run ends with ``BENCH FAIL`` from one of
the bench's checks. A patch that touches a file outside ``rtl/``, holds no diff
or does not apply is an error, as is a run that ends without a verdict
(compile error, crash, time-out). The script prints one line per case and a
count, and exits non-zero when any case goes the wrong way. ``ECO1_FAULTS`` and
``ECO1_VARIANTS`` point it at other folders of patches.

Results
-------

Run: ``make eco1-faults`` on the working tree at 44e310e plus these files. It
took 1 min 54 s for 20 cases, and exited non-zero on one variant.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 46 8

   * - Case
     - Expected
     - Outcome
     - First failed check
     - Time (s)
   * - unpatched copy
     - PASS
     - PASS
     -
     - 6.4
   * - ``clear_during_transfer_dropped``
     - FAIL
     - FAIL
     - ERRORS 8 after the clear, expected 2
     - 5.3
   * - ``clear_ignored``
     - FAIL
     - FAIL
     - ERRORS read 3 in the clear's train: 255, after 0 (103 skips since the
       clear)
     - 5.5
   * - ``clear_ignored_during_bist``
     - FAIL
     - FAIL
     - ERRORS 3 after a clear during BIST, expected 0
     - 4.7
   * - ``clear_starts_no_transfer``
     - FAIL
     - FAIL
     - ERRORS 0 after the clear, expected 112 to 253
     - 4.9
   * - ``engine_ready_late_after_reset``
     - FAIL
     - FAIL
     - the load waiting at the end of the core reset was not taken in the
       first cycle
     - 6.7
   * - ``every_transfer_clears``
     - FAIL
     - FAIL
     - ERRORS 0 after a RANGE write, expected 2
     - 5.6
   * - ``first_beat_after_reset_dropped``
     - FAIL
     - FAIL
     - ERRORS 5 after a core reset with a clear
     - 6.8
   * - ``first_load_after_reset_dropped``
     - FAIL
     - FAIL
     - ERRORS 0 after a core reset with a clear
     - 6.8
   * - ``gray_bit_late_mask_removed``
     - FAIL
     - FAIL
     - ERRORS read 0 in the clear's train: 255, after 0 (73 skips since the
       clear)
     - 6.0
   * - ``link_ready_late_after_reset``
     - FAIL
     - FAIL
     - the skip waiting at the end of the core reset was not taken in the
       first cycle
     - 8.0
   * - ``read_mask_removed``
     - FAIL
     - FAIL
     - ERRORS read 0 in the clear's train: 255, after 0 (73 skips since the
       clear)
     - 5.4
   * - ``reads_held_until_next_transfer``
     - FAIL
     - FAIL
     - ERRORS 0 after the clear, expected 112 to 253
     - 5.3
   * - ``reset_leaves_count``
     - FAIL
     - FAIL
     - ERRORS of partition 0 read in the first cycle after a ring reset: 0
     - 5.3
   * - ``reset_leaves_gray_copy``
     - FAIL
     - FAIL
     - ERRORS read 4 across a core reset from 90: 90
     - 4.7
   * - ``ring_reset_sets_clear``
     - FAIL
     - FAIL
     - ERRORS of partition 0 read in the first cycle after a ring reset: 0
     - 4.8
   * - ``saturation_removed``
     - FAIL
     - FAIL
     - ERRORS 49 after 305 skips, expected 255
     - 5.4
   * - ``clear_dropped_by_ring_reset`` (variant)
     - PASS
     - PASS
     -
     - 4.6
   * - ``clear_transfer_delayed`` (variant)
     - PASS
     - FAIL
     - ERRORS 4 before the clear, expected 90
     - 5.0
   * - ``readies_late_after_reset`` (variant)
     - PASS
     - PASS
     -
     - 6.9

Every message is from the ``errors`` run. Of the four faults that also run
``core_reset``, only ``first_load_after_reset_dropped`` fails it (``engine 0: no
segment for the read of cycle 3118``). Each time includes the compile.

The bench prints its first 40 failures only. To see every check that a fault
fails, the faults were run once more on a scratch copy of the bench with that
limit raised, outside the script. The bad-input column of the table in
*Verification plan*, Release 1.1: the errors run, comes from that run. Most
faults fail the check they were written for first. ``reset_leaves_count``
fails the ring reset's check first, because the count is cleared by the ring
reset instead of the core reset so that it is known from power-up, and then
fails three skips read back after a core reset (``ERRORS 93 after the core
reset, expected 3``). The 40 reads across a core reset pass on it, since the
Gray copy is still cleared.

A clear ignored by the first transfer after a core reset was tried and
dropped from the set. No port can show it: that transfer's load is the end of
the reset, the count is already 0 there, and no skip can be counted before it.

First-cycle checks
------------------

The first-cycle checks compare the cycle in which the waiting load (engine 7)
and the waiting skip (link 0) are taken with the first cycle in which any
engine's ``srch_req_ready`` or any link's ``row_ready`` is high after the
reset. The bench presents both from before the end of the reset and counts a
transfer as taken at the first edge with valid and ready high, which is also
where the RTL takes it. At the pins a transfer therefore cannot be left, or
taken a cycle late, while its own ready is high. The checks fail only when the
waiting port's ready rises after another port's of its kind:

* ``engine_ready_late_after_reset`` (partition 7's ready one cycle after the
  other partitions') and ``link_ready_late_after_reset`` (link 0's one cycle
  after the other links') fail them in all three cases of the run.
* ``readies_late_after_reset`` delays every ready by one cycle and passes,
  since the end of the reset is then taken one cycle later. *Interface* allows
  it, because a ready may be high from the end of the reset on but need not
  be.
* ``first_beat_after_reset_dropped`` and ``first_load_after_reset_dropped``
  take the transfer at the pins and drop it inside. They pass the first-cycle
  checks and fail the count that follows.

The ``core_reset`` run watches engine 2 and the link of picture 3, so neither
late ready is seen there. It also passes the dropped first beat, probably
because the load's refill sends that beat's line again. This was not traced.

Variants
--------

*Interface* leaves free whether a clear whose data flit left its node less
than 16 ``ring_clk`` cycles before a ring reset takes effect. The RTL takes it
at every offset that the run tries.

``clear_dropped_by_ring_reset`` keeps the RTL's timing and undoes a clear when
a ring reset reaches the node within 16 ring cycles of its write, holding
reads at 0 for that time so that no read shows the clear before it is undone.
It dropped the clear at offsets of 1.1, 4.1 and 8.1 ring cycles after the
flit returned (``ERRORS 10 in the first cycle after it, 12 after two skips``),
took it from 12.1 on, and passed. The bench accepts the dropped outcome.

``clear_transfer_delayed`` drops the clear in the same window more simply, by
starting its transfer ten ring cycles after the write, inside the 16-cycle
bound. Its first read showed the count 18.0 ring cycles after the flit
returned, within the 32 allowed. It failed the run, and this is a finding
about the bench. The counts set up right after a clear (``ERRORS 4 before the
clear, expected 90``, and likewise before the ring reset and before the core
reset) are compared exactly, without waiting for the clear to be in force, so
they need the loading edge before the first skip, at about the time the
write's data flit returns. *Interface* allows 16 ring cycles after the flit
has left the node. The bench was not changed, and the case stays in the set as
a listed miss, so ``make eco1-faults`` exits non-zero until the bench or the
specification is changed.

Bad inputs of the script
------------------------

The script was run with ``ECO1_FAULTS`` pointing at three bad patches in
``build/eco1_faults/demo`` (not kept): a comment changed in
``rsi_partition_config.sv``, a hunk whose context does not match, and a
change to the bench. It exited 1::

   reference                                PASS  PASS      6.8 s
   changes_nothing                          FAIL  PASS      5.0 s
   does_not_apply                           FAIL  ERROR     0.0 s  the patch does not apply: Hunk #1 FAILED at 121.
   touches_bench                            FAIL  ERROR     0.0 s  the patch touches files outside rtl/
   1 cases as expected, 3 not

Not checked
-----------

Metastability is not simulated, so a mixture of two counts appears only with
``gray_bit_late_mask_removed``. The faults run on the RTL only, not on
netlists.
