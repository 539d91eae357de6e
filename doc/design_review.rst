Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and kept only faults that they could
show with a failing case: ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). A second review of the refill, watermark and
reset cases (R) found five faults that the plan still had, and a review of the
change of release 1.1, which clears ``ERRORS`` by a ring write, found four (E), and a review of release 1.2, the top on a shorter outline,
found five against the budgets (A). Each is fixed in
*Interface*, which therefore overrides the plan where the two differ.

Runs are those of the cluster testbench, named by their ``+test=`` argument.
Every run checks each segment against the reference model, the six-cycle read
latency and the readies during a core reset, so the table names the run and
the step within it that builds the failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A step brings in a column group whose rows crossed the crossbar while
       the group was outside the window. The links only stream and the top
       stores no pixels, so nothing can refill it.
     - high
     - Source contract: after each reported load or step the schedule
       streams the entering groups from the window's first line. No fetch
       channel, since the links are defined as streams.
     - Link drivers of every run follow the contract. ``window``: a window
       ahead of the stream, read clamped, then filled as lines complete.
   * - O2
     - The clamp used the highest row written in a group. After a later row
       arrived out of order, a read of an unwritten row returned stale pixels
       unclamped.
     - high
     - Each group keeps the count of contiguous rows from the window's first
       line, cleared on entry. Only the next row is written.
     - ``refill``: a gap in one group's rows, reads above, at and below it.
   * - O3
     - Rows completing inside the window between steps took bank cycles that
       no step accounted for.
     - high
     - A group is written once for each row of its stay, and those writes
       are its step's refill cycles. At most 128 read cycles are lost for
       each step, 1,024 for each load.
     - ``workload``: ``lost_cycles_per_step`` at most 128. ``refill``:
       duplicates and beats outside the window take no bank cycle.
   * - O4
     - Slot = (origin + w) mod 16 mixed column groups with column words.
       After one step a read at x = 0 returned pixels 8 to 63.
     - medium
     - Slot = (2g + w) mod 16. A beat's low word always goes to an even
       bank.
     - ``window``: nine steps, with groups wrapping past 255, each followed
       by reads at every x from 0 to 72 and beyond.
   * - O5
     - With refill first, a read accepted in the cycle that a burst started
       waited for the whole burst, 134 cycles instead of 6.
     - medium
     - A read keeps its bank cycle and the write waits. Request ready is
       taken from registered FIFO state.
     - ``latency``: refill bursts against a read every cycle, one ready-low
       cycle per written beat. ``read_latency_cycles``.
   * - L1
     - A synchronized, synchronous TAP reset lost the first TMS bits after
       ``trst_n`` rose, and with ``tck`` stopped the TAP never reset. An
       unknown start bit could hand the banks to BIST in function.
     - high
     - The TAP controller, instruction register and ``MBIST_CTRL`` reset
       asynchronously from ``trst_n``. Only the start level is synchronized
       into the core domain.
     - ``tap``: IDCODE with TMS from the first edge. ``tap_reset``: reset with
       ``tck`` stopped, in mid-scan and by TMS. Four-state reset simulation.
   * - L2
     - The ring input and the window commands had no ready, and registered
       readies were high in the cycle before reset, so transfers were
       accepted and lost.
     - high
     - Ready on every ring node. Window commands travel in the request
       channel. Every ready is low while the logic behind it is in reset.
     - ``core_reset`` and ``ring_reset``: each reset alone in mid-traffic,
       with a transfer waiting for the first ready cycle.
   * - L3
     - After the picture map changed, beats of the old picture already past
       the crossbar were written into the new window, and their end of row
       moved the watermark.
     - high
     - The partition keeps its reference picture from the load command and
       drops other tags. A load clears the counts and the local watermark.
     - ``config``: a load of another picture while beats of the old one
       still arrive, and the map changed under traffic.
   * - L4
     - A core reset alone cleared the core-domain copy of the configuration,
       while the ring registers kept their values.
     - medium
     - The ring domain sends every register again when either domain leaves
       reset.
     - ``core_reset``: ranges and map set before the reset, traffic checked
       against them after it.
   * - L5
     - BIST started during traffic took the banks while the write path kept
       dequeuing, and the read port returned March data as segments.
     - medium
     - BIST holds request ready low and stops dequeuing. At its end every
       count and the local watermark are cleared.
     - ``bist``: BIST in mid-traffic, reads clamped until the windows are
       loaded again, and a core reset during a run.
   * - B1
     - The bank-input cycles could not close at SS. Request register through
       the clamp minimum to ``addr_in`` took about 1,020 to 1,370 ps, FIFO
       head through the filter to ``wd_in`` about 1,045 ps.
     - high
     - Clamped addresses and the filtered write are registered one cycle
       before the banks. The clamp minima are computed ahead. The pixel shift
       goes straight into the output register.
     - Placed timing of the partition at SS with scan chains, derates and
       uncertainty, met at placement and global route from *r02: first run
       through global route* on (*Partition runs*).
   * - B2
     - Capture registers, BIST multiplexers and drivers (about 103 um2) did
       not fit a 6 um pin channel with 2 um row halos (about 86 um2 of
       rows).
     - medium
     - The channels carry only pin escape and the macro clock. Capture
       registers sit in the south band, drivers and BIST multiplexers in the
       north band.
     - Partition floorplan and the congestion of its global route,
       *r09: congestion in the south band*. The floorplan check of CI holds
       the channels free of rows.
   * - B3
     - The crossbar cycle with the picture lookup, round-robin grant and a
       153-bit select took about 1,080 ps at SS.
     - medium
     - The target mask is looked up in the link input stage and registered
       with the beat.
     - Placed timing of the top at SS, where the crossbar's select paths and
       the link stages' lookup are the critical ones, *c07 to c09: setup
       repair at placement* and *c10 to c13: the partition's own view*
       (*Top runs*).
   * - R1
     - After a load from a finished picture every read stayed clamped. The
       local watermark moved only on end-of-row beats, and a finished picture
       sends none.
     - high
     - Every beat carries the top's watermark of its picture
       (``rf_watermark``).
     - ``window``: load of a finished picture, reads at rows 0, 64 and 127
       unclamped. ``refill``: load of a finished picture.
   * - R2
     - A refill that started before its step command's transfer was dropped
       as outside the window, and the group never filled.
     - high
     - Source contract: a refill starts only after the command's transfer
       has been reported to the source.
     - ``refill``: the first refill beat in the cycle after the load's and
       the step's transfer, the earliest that the contract permits.
   * - R3
     - A line that completed during a step's refill either blocked the group
       or raised false skip errors.
     - high
     - The refill goes on through every line completed meanwhile. A skip
       counts as an error only when the group had already caught up with the
       watermark.
     - ``refill``: lines completing during a load's and a step's refill with
       ``ERRORS`` predicted exactly, then one real skip counted.
   * - R4
     - After a core reset alone, rows accepted before the configuration came
       back were dropped with an empty map.
     - high
     - Every ready stays low until the core-domain configuration has been
       loaded again, which defines the end of a core reset.
     - ``core_reset``: a beat and a load waiting at the pins, taken in the
       first ready cycle, and the beat's line found in the window.
   * - R5
     - A clamped read with no available row had no defined result.
     - medium
     - ``srch_seg_empty`` with zero data and row 0.
     - ``window``: a window ahead of the stream and a window never loaded.
       Every run checks the empty response's data.
   * - E1
     - A core reset alone moves the Gray-coded ``ERRORS`` count from 0111 to
       0000 at one edge. A ``ring_clk`` edge inside the capture window
       resolves the bits apart, and a read one ring cycle later returns a
       count that never existed. Release 1.0 has the same fault.
     - medium
     - Reads of ``ERRORS`` return 0 from the fall of the synchronized
       ``core_loaded`` until the count has settled after the first load that
       follows the reset, as after a clear. A third ring stage of the count
       lags the loaded flag's synchronizer. Release 1.0's limitation is
       listed in *Interface*.
     - ``errors`` (release 1.1): a read in every ring cycle through a clear
       and through a core reset, accepting only the old count, 0 or a count
       since.
   * - E2
     - A ring reset asserted two to four ring cycles after a clear write can
       arrive after the transfer's request rose for one cycle. The core loads
       the clear and the count goes to 0, although a ring reset was to keep
       the count.
     - medium
     - A clear less than 16 ``ring_clk`` cycles old when ``ring_rst_n`` is
       asserted may or may not take effect. Older clears have taken effect,
       and otherwise a ring reset keeps the count.
     - ``errors``: ring resets inside that window accept either count, those
       outside it only the kept count.
   * - E3
     - A new ``ring_clk`` flop joined to the nearest chain sits between two
       core flops, so the chain changes clock twice without a lockup latch.
       Joined to the ring run instead, chain 3 grows to 1,048 flops against
       1,046 and the chains' one-flop balance fails.
     - high
     - New ring flops join the ring-domain run between its lockup latches,
       and the cuts between chains move along the order so that the balance
       holds. Both levels' chain lists are written again.
     - ``make eco1-check-floorplan`` (four chains of 1,049 flops) and the
       scan shift simulation on release 1.1's netlists of both levels
       (``make checks-eco1``).
   * - E4
     - Placing the cells that resynthesis maps anew removes or moves about
       two dozen release 1.0 cells, so a frozen placement fails, and without
       it the promise of moving no cell is unchecked.
     - medium
     - The change adds cells and reconnects pins only. The sign-off
       configuration of release 1.1 freezes ports, pins, pin order, outline
       and placement, with cells removed and moved at 0 as targets.
     - The ``frozen`` and ``goals`` checks of ``signoff/rsi_partition_eco1.toml``
       (62 cells added, none removed or moved).
   * - A1
     - A strip of 48.6 um makes the die 162.54 um high, where four rows of
       16 um bumps on the 50 um grid centred on the die need 166 um; three
       rows carry a quarter less current into the strip, the top's worst
       drop point.
     - high
     - The strip is cut to 52.11 um (193 rows), a die of 1,366.092 x
       166.05 um, 226,840 um2, with four rows of 28 bumps; the goal is
       ``die_area_um2`` of at most 226,900.
     - The ``ir`` item of ``signoff/rsi_cluster_compact.toml`` and the shared
       drop of ``make checks-compact``.
   * - A2
     - Release 1.0's hottest gcell read 92% at placement, about 1.8 times
       the average, so a plain scaling of its fences to a shorter strip
       overflows at the crossbar's centre.
     - high
     - The arrangement is laid out again and judged at global route on both
       outlines before the strip is cut.
     - Runs k01 to k27 (*k01 to k27: the top on a shorter outline*), with
       their congestion maps. Scaled release 1.0 fences overflowed at
       52.11 um (k14); release 1.2's arrangement routed there with no
       violation (k24, k26). No arrangement met the 78% figure at 66.96 um; the
       record gives the cause.
   * - A3
     - Asking the hold repair for +5 ps (release 1.0's run c15) added about
       10,600 cells, most at the strip's centre, which A2 finds tightest.
     - high
     - The margin is taken from the clock first where setup allows, and the
       hold cells at the strip's centre are a figure of each run.
     - The ``slack`` item and the ``hold_slack_ns`` goal of the compact
       configuration; the centre's hold cells in each run's record. The
       earlier branch to the links' clock gates was measured (k23) and saved
       no cell there, so release 1.2 takes the margin from the repair.
   * - A4
     - The flat timing check fails only on negative hold, so a flat +1.9 ps
       passes.
     - high
     - The flat check holds the hierarchy to +5 ps of hold at FF for release
       1.2 (``FLAT_HOLD_MIN_PS``).
     - ``make checks-compact``; ``check-bad-flat-hold`` fails on release
       1.1's outputs (+1.9 ps against +5.0 ps).
   * - A5
     - A ``[frozen]`` table on release 1.0's final netlist has no pin
       positions, so its pin order cannot be judged.
     - low
     - The table starts from release 1.0's final DEF and keeps ports and
       pin order; outline, pin positions, placement and the scan order
       change by design, and the logic is proved by ``equiv`` and ``rtl``.
     - The ``frozen`` item of the compact configuration.

Lesser points were carried into the plan without a failing case of their own:
the credit round trip and the ``REFILL_DEPTH`` that it requires, the top's
clock tree built against the partitions' clock latency, the top's cell count
above its estimate, the source errors recorded in ``STATUS``, and the order
of a request against a command in the same channel.
