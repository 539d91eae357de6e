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

Run: ``make eco1-source && make eco1-faults`` on the working tree at 9afd491
with the bench patch changed as described under Variants and under Read mask
of one partition. It took 2 min 9 s for 21 cases and exited 0. Before the
first change the same command failed on the variant ``clear_transfer_delayed``
and passed every other case. Before the second, the fault
``clear_hide_terms_removed`` passed the run.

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
     - 8.3
   * - ``clear_during_transfer_dropped``
     - FAIL
     - FAIL
     - ERRORS 8 after the clear, expected 2
     - 4.3
   * - ``clear_hide_terms_removed``
     - FAIL
     - FAIL
     - ERRORS of partition 6 read in ring cycle 1 after its clear: 3
     - 5.3
   * - ``clear_ignored``
     - FAIL
     - FAIL
     - ERRORS read 3 in the clear's train: 255, after 0 (103 skips since the
       clear)
     - 5.8
   * - ``clear_ignored_during_bist``
     - FAIL
     - FAIL
     - ERRORS 3 after a clear during BIST, expected 0
     - 4.4
   * - ``clear_starts_no_transfer``
     - FAIL
     - FAIL
     - ERRORS 0 after the clear, expected 112 to 253
     - 5.4
   * - ``engine_ready_late_after_reset``
     - FAIL
     - FAIL
     - the load waiting at the end of the core reset was not taken in the
       first cycle
     - 7.2
   * - ``every_transfer_clears``
     - FAIL
     - FAIL
     - ERRORS 0 after a RANGE write, expected 2
     - 6.0
   * - ``first_beat_after_reset_dropped``
     - FAIL
     - FAIL
     - ERRORS 5 after a core reset with a clear
     - 7.2
   * - ``first_load_after_reset_dropped``
     - FAIL
     - FAIL
     - ERRORS 0 after a core reset with a clear
     - 8.0
   * - ``gray_bit_late_mask_removed``
     - FAIL
     - FAIL
     - ERRORS read 0 in the clear's train: 255, after 0 (73 skips since the
       clear)
     - 5.7
   * - ``link_ready_late_after_reset``
     - FAIL
     - FAIL
     - the skip waiting at the end of the core reset was not taken in the
       first cycle
     - 7.7
   * - ``read_mask_removed``
     - FAIL
     - FAIL
     - ERRORS read 0 in the clear's train: 255, after 0 (73 skips since the
       clear)
     - 6.3
   * - ``reads_held_until_next_transfer``
     - FAIL
     - FAIL
     - ERRORS 0 after the clear, expected 112 to 253
     - 6.4
   * - ``reset_leaves_count``
     - FAIL
     - FAIL
     - ERRORS of partition 0 read in the first cycle after a ring reset: 0
     - 5.4
   * - ``reset_leaves_gray_copy``
     - FAIL
     - FAIL
     - ERRORS read 4 across a core reset from 90: 90
     - 5.3
   * - ``ring_reset_sets_clear``
     - FAIL
     - FAIL
     - ERRORS of partition 0 read in the first cycle after a ring reset: 0
     - 5.6
   * - ``saturation_removed``
     - FAIL
     - FAIL
     - ERRORS 49 after 305 skips, expected 255
     - 5.6
   * - ``clear_dropped_by_ring_reset`` (variant)
     - PASS
     - PASS
     -
     - 5.4
   * - ``clear_transfer_delayed`` (variant)
     - PASS
     - PASS
     -
     - 5.6
   * - ``readies_late_after_reset`` (variant)
     - PASS
     - PASS
     -
     - 7.8

Every message is from the ``errors`` run. Of the four faults that also run
``core_reset``, only ``first_load_after_reset_dropped`` fails it (``engine 0: no
segment for the read of cycle 3118``). Each time includes the compile.

The bench prints its first 40 failures only. To see every check that a fault
fails, the faults were run once more on a scratch copy of the bench with that
limit raised, outside the script. The bad-input column of the table in
*Verification plan*, Release 1.1: the errors run, comes from that run. It was
repeated with the old and the changed bench patch. Every fault fails the same
checks with both, and four fail more of them with the changed one, all in the
reference model's range of the count, which has no slack left once the skips
that set up a count come after the clear's bound:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failures, old bench
     - Failures, changed bench
   * - ``clear_ignored``
     - 235
     - 241
   * - ``clear_starts_no_transfer``
     - 83
     - 104
   * - ``first_load_after_reset_dropped``
     - 7
     - 10
   * - ``reads_held_until_next_transfer``
     - 69
     - 90

Most faults fail the check they were written for first. ``reset_leaves_count``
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
bound. It dropped the clear at offsets of 1.1 and 4.1 ring cycles, took it from
8.1 on, and passed. Its first read showed the count 18.0 ring cycles after the
flit returned, within the 32 allowed, and the saturated count read 142 after
its clear (112 to 253 allowed).

Finding and fix
~~~~~~~~~~~~~~~

With the bench patch as committed at 9afd491 this variant failed the run, and the fault lay
in the bench. The counts set up right after a clear were compared exactly
without waiting for the clear to be in force::

   BENCH FAIL at 5495.4 ns: ERRORS 4 before the clear, expected 90
   BENCH FAIL at 16885.4 ns: ERRORS 0 before the ring reset, expected 10
   BENCH FAIL at 36875.4 ns: ERRORS 0 before the core reset, expected 20

The skips that set up those counts were sent as soon as the write's data flit
had returned, so they counted only when the loading edge came at about that
time. *Interface* allows 16 ring cycles after the flit has left the node. The
run failed 54 checks in all, the rest following from these counts.

``count_skips``, which sends the skips of every count that the run compares
exactly, now first waits until the bound of the last clear has passed (16
ring cycles after its data flit returned, the cycle that the reference model
keeps as ``clear_until``). The clear beside a ``RANGE`` write no longer needs
its own wait, which was removed. Skips inside a clear's bound are still sent by
the stream across the saturated clear and by the core-reset cases, where the
model accepts either outcome for each of them, as before. The wait overlaps the
hold of reads after a clear, which the following read waits out anyway, so the
run grew from 64,722 to 64,762 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old bench
     - Changed bench
   * - ``clear_transfer_delayed``
     - FAIL, 54 checks
     - PASS
   * - ``make eco1-faults``
     - 19 of 20 as expected, exit 1
     - 20 of 20 as expected, exit 0
   * - Cycles of the ``errors`` run (unpatched copy)
     - 64,722
     - 64,762
   * - Mutants caught, all (old: sign-off run of *Partition e1*, changed:
       below)
     - 29 of 30
     - 28 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20

Function checks of release 1.1 after the change, ``signoff run
signoff/rsi_partition_eco1.toml -j 4 --only lock,design,bench,coverage,mutants
--out build/signoff_tbfix`` on the working tree at 9afd491 with the changed
bench patch (about 12 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        16 of 16 items passed, 525 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 696 s
           note: survivor 11 (all): ../../var/cache/rsi-build/eco1/src/rtl/rsi_config_transfer.sv:59: u_config.u_transfer.pending stuck at 1
           note: survivor 28 (all): ../../var/cache/rsi-build/eco1/src/rtl/rsi_prefetch.sv:214: '!rst_n || clear' stuck at 0 as the condition of 'if (!rst_n || clear) begin', in the logic of u_prefetch.common_last_delayed
   SIGNOFF PARTIAL rsi_partition_eco1 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Lines are covered 494 of 494 and branches 170 of 171, as before. The
mutants run catches 28 of 30 (2 others proved equivalent) and 20 of 20 control
mutants. Before the change the ``errors`` run caught mutant 11, the
transfer's ``pending`` flag stuck at 1 (``mutants.csv`` of the sign-off run of
*Partition e1*: ``11,all,caught,test=errors``). Run as a fault with the print
limit raised, it failed 51 checks with the old bench, every one of them one of
the counts above or a read compared with such a count, and none with the
changed bench. With the flag stuck, transfers follow each other without a
break, so a clear waits for the transfer under way and is carried by the next.
On a scratch copy of the bench (not kept), a stream of skips was cleared at 45
write phases two core cycles apart, and the first skip counted after each
clear was located. On the release 1.1 RTL it was accepted 0.2 ring cycles
before the clear's data flit returned at every phase, with the mutant 0.2
before to 4.8 after, and with ``clear_transfer_delayed`` 9.8 after. Each is
inside the 16-cycle bound, so the mutant is one more legal timing of the clear,
and no check that keeps to *Interface* can catch it. It survives in release 1.0
for the same reason (*Verification plan*, Sign-off checks of function).

Read mask of one partition
--------------------------

The top-level draw of release 1.1 (``signoff run signoff/rsi_cluster_eco1.toml
--only mutants``) keeps this survivor with the bench patch as committed at
9afd491 and with the change under Variants::

   8,all,survived: rsi_partition_config.sv:146: 'clear_pending | (clear_carried & !transfer_idle)' stuck at 0
   in 'clear_pending | (clear_carried & !transfer_idle) | !transfer_loaded', in the logic of
   u_part6.u_config.errors_hidden

Reads of ``ERRORS`` are then held at 0 only while the loaded flag is low, after
a core reset, and no longer from a clear write until the transfer that carries
the clear has ended. The mutant changes one instance, so the fault
``clear_hide_terms_removed`` makes the change on partition 6 alone (selected by
``part_id``). Made on every partition, the same change fails the unchanged run
at once on partition 7 (``ERRORS read 0 in the clear's train: 255, after 0 (73
skips since the clear)``, 63 failures). The run cleared only partition 7, so
partition 6's mask never had a count to hide, and the fault passed the run with
both bench patches, as committed and as changed under Variants.

A scratch copy of the RTL and bench (not kept) computed the read value of the
release 1.1 RTL and of the mutant in every ring cycle of every partition, and
ran the new case below with the clear at five offsets from a ``RANGE`` write.
With three skips counted before the clear, the two differ in the ring cycles
listed here, counted from the cycle in which the node writes the register. In
each of them the mutant returns the old count and the RTL returns 0. Every
partition showed the same cycles.

.. list-table::
   :header-rows: 1

   * - Clear written
     - Ring cycles with the old count
   * - Alone
     - 1 to 4
   * - 2 ring cycles after a ``RANGE`` write, during its transfer
     - 1 to 8
   * - 4 after
     - 1 to 6
   * - 6 after
     - 1 to 4
   * - 8 or 10 after, once the transfer has ended
     - 1 to 4

In the rest of the run the mutant also showed the count before the first of
two clears written two ring cycles apart (ring cycles 0 to 2 after the second),
and, with a clear written during a core reset, four skips counted after the
reset that the clear then removed (ring cycles 26 to 30). Where skips are
counted after the loading edge, the mutant shows them a few ring cycles before
the RTL does, which is allowed.

*Interface* (Clearing ERRORS, value of a read) requires 0 from a clear write
until the count since the clear is shown, so the old count is not allowed and
the mutant is a fault, not a legal variant.

The run has a new last case. Partitions 1 to 6 are mapped to picture 0 with
their windows loaded, every partition counts three skips, and each partition
then gets a train of its own: a read, the clear and three reads, which reach
the node 1, 3 and 5 ring cycles after the clear's write. The read before the
clear must return the model's count, and each read behind it 0. The case runs
three times, with the clear alone, 2 ring cycles after a ``RANGE`` write of
the same value and 8 after it, which covers the longest window and the first
clear after a transfer has ended. The fault then fails seven checks, every read
of partition 6 in those windows::

   BENCH FAIL at 68025.4 ns: ERRORS of partition 6 read in ring cycle 1 after its clear: 3
   BENCH FAIL at 69455.4 ns: ERRORS of partition 6 read in ring cycle 5 after its clear, 7 after a RANGE write: 3
   BENCH FAIL at 71245.4 ns: ERRORS of partition 6 read in ring cycle 1 after its clear, 9 after a RANGE write: 3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the case
     - With the case
   * - ``clear_hide_terms_removed``
     - PASS
     - FAIL, 7 checks
   * - Cycles of the ``errors`` run (unpatched copy)
     - 64,762
     - 71,484
   * - ``clear_ignored``, failures
     - 241
     - 282
   * - ``clear_starts_no_transfer``, failures
     - 104
     - 145
   * - ``first_load_after_reset_dropped``, failures
     - 10
     - 10
   * - ``reads_held_until_next_transfer``, failures
     - 90
     - 115

The failures with the case are the totals that the bench prints last (``BENCH
FAIL: N checks failed``) in the run of ``make eco1-faults`` above. Every other
case ends as before, and the variants pass the new case.

Function checks of release 1.1 with the new case, ``signoff run
signoff/rsi_partition_eco1.toml -j 4 --only lock,design,bench,coverage,mutants
--out build/signoff_mut8`` on the working tree at 9afd491 with the changed
bench patch (about 9 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 481 s
           note: survivor 11 (all): ../../var/cache/rsi-build/eco1/src/rtl/rsi_config_transfer.sv:59: u_config.u_transfer.pending stuck at 1
           note: survivor 28 (all): ../../var/cache/rsi-build/eco1/src/rtl/rsi_prefetch.sv:214: '!rst_n || clear' stuck at 0 as the condition of 'if (!rst_n || clear) begin', in the logic of u_prefetch.common_last_delayed
   SIGNOFF PARTIAL rsi_partition_eco1 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Lines are covered 494 of 494 and branches 170 of 171, the mutants run catches
28 of 30 (2 others proved equivalent) and 20 of 20 control mutants, all as
before the case. The ``errors`` run took 1.9 s there. The partition-level
draw contains no mutant of the read mask (``mutants.csv`` has none at
``rsi_partition_config.sv:146``).

The top-level draw was repeated with the changed bench, ``signoff run
signoff/rsi_cluster_eco1.toml -j 3 --only bench,coverage,mutants,gatesim
--out build/signoff_tbfix2_top`` (31 minutes), and the partition's
gate-level runs with ``--only gatesim --out build/signoff_tbfix2_part``::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  mutants      2 of 2 items passed, 1958 s
   (partition) PASS  gatesim      24 of 24 items passed, 1444 s

Mutant 8 is caught there, and the draw catches 28 of 30 (93.3%, 27 of 30
before) and 17 of 20 control mutants with 1 proved equivalent, as before.
Lines are covered 764 of 764 and branches 322 of 324. The survivors left are
those of release 1.0's table in *Verification plan*.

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

The latency of a clear with the ``pending`` flag stuck was measured at 45
write phases, not proved. The first counted skip came at six offsets one ring
cycle apart, which suggests that the writes met every ring-cycle phase of the
back-to-back transfers.

The new case reads each partition in fixed ring cycles
of one write phase against the core clock. The reads that a clear written
during a core reset would expose (ring cycles 26 to 30 above) are not checked.
