Verification plan
=================

The block is verified against *Interface* at three levels. A self-checking
testbench of the whole cluster, written from the specification alone, runs
eleven directed and random runs in the RTL and on the netlists (twelve in
release 1.1, with ``errors``), and checks every output cycle against a
reference model. The sign-off command judges that
testbench, its coverage and the mutants that it catches. The project's own
scripts cover scan, reset and timing questions that neither of these reaches.
The crossbar and partition protocols were model-checked before their RTL, as
described in *Protocol models*.

Testbench
---------

The testbench instantiates ``rsi_cluster`` once, with all eight partitions, and
drives every port of the top.

.. list-table::
   :header-rows: 1

   * - Part
     - What it does
   * - link drivers
     - Eight sources that keep to the source contract. Each picture streams
       its lines at its own period, and every load or step reported on a
       request channel starts the refill of the entering groups on the
       picture's link, in the cycle after the transfer. A refill goes on
       until it has sent every line that the live stream has begun, so a line
       in progress at the command is waited for and refilled. Idle cycles
       carry random data.
   * - engines
     - Eight request drivers: scripted loads, steps and reads, optional reads
       in every cycle, and random values on the request pins while idle.
   * - ring host
     - Writes and reads registers over the ring with random stalls on
       ``ring_out_ready``, and matches every returning packet.
   * - TAP driver
     - IR and DR scans, with or without a rest in Pause-IR or Pause-DR, scans
       that shift nothing, an IR scan that goes on into a DR scan without
       Run-Test/Idle, resets by TMS, and ``tck`` that can be stopped in any
       state. It follows the controller's state from ``tms``
       and ``trst_n``, and ``tdo`` must be 0 at every rising edge of ``tck``
       that follows a falling edge outside Shift-IR and Shift-DR.
   * - SRAM model
     - Replaces ``fakeram_256x64``. It writes plainly, logs every write with
       its time for the bank checker, and can hold one bit of one macro stuck.
   * - monitors
     - North acceptances feed the model. Every segment is checked six cycles
       after its read, with its data, row, clamp and empty flags, and every
       output of an idle engine must be 0. Every SRAM write must hold a word
       of the window. No ready may be high while ``rst_n`` is low. Ready-low
       cycles and bank writes are counted against the beats written. A read
       can carry the row, clamp and empty flags that its case states, which
       are checked beside the model.

The reference model (``rsi_model``) follows *Interface*. The top model keeps
the map, the watermark table, the owners of the tags and ``STATUS``, and
computes each beat's target mask and watermark. The partition model keeps the
window, the counts, the local watermark and ``ERRORS``. Where the
specification leaves an outcome free (a beat seen by a read before the bound
of *Interface*, Timing of requests; the order between links; a configuration
change in flight), the model keeps a lower and an upper bound, and a read passes if its row lies
between them. Reads issued at quiet points, after all traffic has drained,
must match exactly. Every run ends with such a sweep and with a check of
``ERRORS`` and ``STATUS`` over the ring.

The skip rule is modelled in its one reading: a skip counts when *L0* +
count(G) is not below the beat's own watermark, past the window's last line as
well. ``ERRORS`` is predicted exactly, except for beats that were in flight at
a load, a step or a map change, each of which widens the range by one. A
configuration write is taken to be in force 16 ``ring_clk`` cycles after its
data flit returns on ``ring_out_``. From then on every read must use the new
``RANGE`` and every beat the new map. The flit returns after it has left its
node, so this is the specification's bound or looser by the flit's way to
``ring_out_``. The defaults that a ring reset sends have no stated bound, and
the model allows 400 cycles.

Every reset is held low for 16 cycles of its own clock, the shortest time
allowed. At power-up ``ring_rst_n`` is held low for 16 ``ring_clk`` cycles and
released before ``rst_n`` rises.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Cases
     - Figures
   * - ``workload``
     - All eight links stream while every core loads a window, steps ten
       times and reads in every cycle. The activity of this run gives power.
     - ``lost_cycles_per_step``
   * - ``latency``
     - One beat to one partition and to seven at once, each written exactly
       six cycles after its north transfer. Refill bursts against a read in
       every cycle, with ready low exactly once per written beat. Reads at
       rest.
     - ``write_latency_cycles``, ``read_latency_cycles``
   * - ``core_reset``
     - A sticky ``STATUS`` bit. A core reset in mid-traffic with a load, a
       beat and reads waiting at the pins, which must be taken in the first
       cycle after the reset ends. ``RANGE`` and the map kept through it and
       through a second reset of 16 cycles. Then, after both resets as at
       power-up, the watermark table across a core reset: a finished picture
       searched before and after it (every row unclamped, ``ERRORS`` 0), a
       picture streaming through it (``ERRORS`` 0), the kept entry and owner
       seen through ``STATUS``, and both resets together, overlapping by 100
       and by 4 cycles, clearing entry and owner. Then a ``row_last`` beat
       waiting on link 2 as ``rst_n`` falls, at three phases and with reset
       lengths of 16 to 38 cycles, once with valid dropped during the reset:
       it must be transferred exactly once after the reset, in the first
       ready cycle, and ``STATUS`` must stay 0. Last, twelve core resets at
       random phases while six links stream, with last beats waiting at the
       fall and beats dropped and offered again.
     - 
   * - ``ring_reset``
     - A ring reset with one packet in flight and one waiting for the first
       ready. Defaults read back. Beats dropped at the top until the map is
       written again. Then picture 4 with lines 0 to 9 complete and no map
       entry naming it, and ten ring resets that cut a ``WM_RESET`` write
       of bit 4 after two writes of ``MAP7``: with 0 to 6 idle edges
       between the writes, ``ring_rst_n`` falls 0.3 to 2 ns after the
       header's transfer, and the data flit is held for one to four edges
       with ``ring_in_ready`` low, then dropped; once the header itself is
       held instead. After each reset core 0 loads picture 4 and reads row
       5 and others: entry 4 must still be 10, and ``STATUS`` 0.
     - 
   * - ``tap_reset``
     - ``trst_n`` with ``tck`` stopped, in mid-scan, and reset by five TMS
       edges, each followed by IDCODE. No BIST starts, and traffic is not
       disturbed.
     - 
   * - ``tap``
     - IDCODE from the first edge after ``trst_n``, BYPASS, six unlisted
       codes that select BYPASS, and the BIST registers at rest. An
       instruction in force from Update-IR straight into Capture-DR, scans
       through Pause-IR and Pause-DR, and scans that shift nothing (the
       captured 0101 selects BYPASS, ``MBIST_CTRL`` keeps its value). ``MBIST_CTRL`` written with ``tck`` stopped in
       Update-DR, which must start BIST only at the edge that leaves it, with
       the engines idle. A second rising edge of ``start`` during the run,
       which must not lengthen it. ``start`` kept through Test-Logic-Reset by
       TMS and through a core reset without starting BIST, and cleared by
       ``trst_n``.
     - 
   * - ``bist``
     - BIST in mid-traffic on all 64 macros, reads clamped until the windows
       are loaded again, ``trst_n`` during a run, one stuck bit in one macro
       reported in exactly its bit, and a core reset during a run.
     - 
   * - ``config``
     - Register reset values and widths, unknown addresses, read-only
       registers and absent nodes. Every ``WM_RESET`` bit set with no map
       entry enabled, which leaves ``STATUS`` at 0. ``RANGE`` and the map
       changed under traffic, a load of another picture while beats of the
       old one arrive, a tag reused after ``WM_RESET``, and the three source
       errors.
     - 
   * - ``window``
     - A finished picture whose groups wrap past 255, read at every *x*.
       ``RANGE`` of 30, 0 and 127, the last node's read from the cycle in
       which it must be in force. Nine steps, up to groups that the picture
       does not have. The reserved command. A window below the watermark, one
       ahead of the stream, and one never loaded. Reads in the cycle after a
       step (groups filled to 10, 10, 10, 10 and 2 rows, so row 1 clamped), in
       the cycle after a second step touching the entering group, and in the
       cycle after a load, the last two empty.
     - 
   * - ``multicast``
     - One link feeding all eight partitions through loads and steps, and
       three links feeding one partition, whose order is free.
     - 
   * - ``refill``
     - The first refill beat in the cycle after a load's and a step's
       transfer. Lines completing during a refill with ``ERRORS`` predicted
       exactly. Duplicates and beats outside the window, which must take no
       bank cycle. A real skip, a gap in one group, and a line past the
       window. A live line taken between a load and the first beat of its
       refill, from four cycles before the load to two after, with
       ``ERRORS`` unchanged. A written beat taken from seven cycles before a
       load or a step to one after, so that it leaves the FIFO in the
       command's cycle, with the new window's count of its group left at 0.
       A load and a step while a line is half streamed, after which every
       row below the watermark reads back unclamped.
     - 

Each run prints ``BENCH PASS`` as its last line only if no check failed, and
a watchdog ends a run that hangs. ``make sim`` (``tests/run_bench.sh``) runs
all eleven in the team's simulator in four states, so an unknown output fails
there as well. Which review finding each run covers is listed in *Design
review*.

Each counterexample of *Protocol models* is a case of a run. The skip after a
load, the written beat beside a command and the refill that must wait for a
line in progress are cases of ``refill``. The minima after a command are the
reads after a step or a load in ``window``. The ready for a written beat is
the burst against reads in every cycle in ``latency``. The map names the
picture before every load that the link drivers hear of.

Release 1.1: the ``errors`` run
-------------------------------

Release 1.1 adds a twelfth run, ``errors``, for the clear of ``ERRORS`` by a
ring write (*Interface*, Clearing ERRORS). Its reference model clears the
partition's predicted count at the write. Each skip in flight at the write, and
each skip taken at the north pins until the clear's bound (16 ``ring_clk``
cycles after the data flit returns on ``ring_out_``), widens the range by one.
Reads may return 0 until 32 ``ring_clk`` cycles after that return. A clear that
a ring reset may have dropped leaves the count open until the next clear or
core reset.

The run uses partition 7, the last node, whose data flits return as soon as
they have left it, with partition 0 beside it on the same picture. Every skip
is a beat five lines past the completed ones, so each one counts. A skip is
decided between the edge at which its beat enters the refill FIFO (three cycles
after its north transfer) and the edge at which it would have been written
(five cycles after). The skips that set up a count which the run compares
exactly are sent only after the last clear's bound has passed, so that a clear
taken late within its bound cannot change them. The last case maps every
partition to the picture and clears each in turn, because every partition
has its own read mask. The run takes about 71,500 cycles, 1.9 s in the
sign-off command's simulator.

Each check was seen to fail on a copy of the release 1.1 RTL with one
deliberate fault. The faults are kept as patches in
``tests/cases/eco1_faults``, and ``make eco1-faults`` runs ``errors`` on each
of them, where it must fail, and on the legal variants in
``tests/cases/eco1_variants``, where it must pass (record *Release 1.1 errors
run on deliberate faults*). Each bad input in the table failed its check
there. Failures beyond the 40 that the bench prints were read once on a copy
of the bench with that limit raised.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Bad input that failed it
   * - Five skips read back as 5, and 305 as 255.
     - Saturation removed (the count wraps).
   * - A clear of the saturated count during a stream of 300 skips, one every
       other cycle. Skips before the write are cleared, skips after the bound
       are counted, and those between may fall either way. The run saw 47, 141
       and 112 of them and read 192. Then three more skips add exactly 3.
     - Clear ignored, clear starting no transfer, reads held at 0 after a
       clear until the next transfer.
   * - 40 reads of ``ERRORS`` right behind that clear, one every two ring
       cycles. None may return the old 255, none may exceed the skips taken
       since the write, and none may be lower than the one before.
     - Clear ignored, read mask removed, one Gray bit one ring cycle late with
       the mask removed (a mixture of two counts).
   * - Across a clear of a count of 90 to 93 with no skips, read in every ring
       cycle (four phases of the read train against the write): six reads
       before the write return the count and 24 after it return 0. Two skips
       then read back as 2.
     - Read mask removed, the mixture above, clear starting no transfer.
   * - A ``RANGE`` write alone leaves the count.
     - Every transfer clears.
   * - A clear with a ``RANGE`` write just before it (so written during that
       write's transfer), a clear just before a ``RANGE`` write, and a clear
       during another clear's transfer: two skips after the bound read back as
       2, and reads at the new ``RANGE`` are clamped exactly.
     - Clear written during a transfer dropped.
   * - A ring reset alone keeps the count, read by a packet waiting for the
       first ``ring_in_ready`` after the reset and again after two skips.
       Partition 0's count is read there as well.
     - Ring reset sets the clear flag, every transfer clears.
   * - A ring reset 1 to 24 ring cycles after a clear's data flit returned:
       from 16 cycles on only the cleared count passes, before that the cleared
       or the kept one.
     - Clear ignored, clear starting no transfer.
   * - Across a core reset from a count of 81 to 90, 40 reads one every two
       ring cycles (four phases of the reset against the reads): each read
       returns the old count or 0, never the old count after a 0, and the last
       ten, more than 32 ring cycles after the end of the reset, return 0. Some
       reads return each value. Three skips then read back as 3.
     - The reset leaving the Gray copy of the count, the mixture above. The
       reset leaving the count (cleared by the ring reset instead) fails the
       three skips.
   * - A load and four skips waiting at the pins at the end of a core reset,
       taken in the first cycle. With a clear in force before the reset they
       read back as 4 (6 after two more skips past the bound). With a clear
       waiting at the reset, or reaching its node during it, they may be
       cleared, and only the two later skips must count.
     - Partition 7's ``srch_req_ready`` or link 0's ``row_ready`` rising one
       cycle after the other ports' (the first-cycle checks). The first load
       or the first beat after the reset taken at the pins and dropped inside
       (the counts).
   * - A clear during BIST: 0 after BIST, then two skips read back as 2.
     - Clear ignored, clear ignored while BIST runs.
   * - Every partition, after three skips, in a train of its own: a read
       before the clear returns the count, and three reads that reach the
       node 1, 3 and 5 ring cycles after the clear's write return 0. The
       clear is written alone, 2 ring cycles after a ``RANGE`` write of the
       same value (while its transfer is under way) and 8 after it (just after
       the transfer has ended).
     - Partition 6's reads held at 0 only while the loaded flag is low, not
       from the clear write until its transfer has ended. The reads return the
       old count in ring cycles 1 to 4 after a clear written alone and 1 to 8
       after one written during a transfer.

A clear applied one core cycle after the loading edge passed the run. At the
ports it cannot be told from a transfer one cycle slower, which the 16-cycle
bound allows, because no port shows the loading edge itself. Inside the window
of a ring reset the RTL takes the clear at every offset that is tried. A
variant that undoes the clear when a ring reset reaches the node within 16
ring cycles of the write dropped it at offsets of 1, 4 and 8 ring cycles and
passed, so the dropped outcome is accepted. A variant that starts the
clear's transfer ten ring cycles after the write, which the 16-cycle bound
allows, dropped it at 1 and 4 ring cycles and passes. It would fail the counts
set up after a clear (before the clear of 90 to 93, the ring reset and the core
reset) if their skips were sent as soon as the write's data flit returned,
because they would then need the loading edge at about that time. This is why
those skips wait for the bound. The mutant that holds the transfer's
``pending`` flag at 1 delays a clear by up to about five ring cycles, inside
the bound, and survives the run for that reason (record *Release 1.1 errors
run on deliberate faults*).

The first-cycle checks compare the cycle in which the waiting load and beat
are taken with the first cycle in which any engine's or any link's ready is
high. The bench presents both from before the end of the reset and counts a
transfer as taken at the first edge with valid and ready high, so no transfer
can be left or delayed at the pins while its own ready is high. The checks
fail only when the waiting port's ready rises after another port's. Every
ready delayed by one cycle passes, as *Interface* allows, and a transfer
dropped inside after the pins took it is seen only by the count.

Metastability is not simulated, so a mixture of two counts appears only on
the bad input that delays one Gray bit.

Sign-off checks of function
---------------------------

The sign-off command runs the same testbench. Its function checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - design, bench
     - The design description is complete, and every run passes in the RTL.
   * - gatesim
     - Every run passes on the synthesized and on the final netlist, from
       three random start states and from all ones.
   * - coverage
     - All runs together reach 90% of the RTL's lines and branches.
   * - mutants
     - The runs catch 26 of 30 mutants drawn over all modules and 14 of 20
       in control logic.

CI runs the design, bench, coverage and mutant checks of release 1.1, on the
patched copy of the sources (``make function-eco1``), on every landing. Those
of release 1.0, whose RTL and bench are locked, run with ``make
function-release``, outside CI. Equivalence of the netlists with the RTL is proved
separately, and the clock-domain crossings are checked structurally by the
sign-off command. At the partition level the command runs all eleven runs (twelve in release 1.1)
through the cluster and judges ``u_part0``.

.. list-table:: Function checks on the RTL, ``signoff run CONFIG --only design,bench,coverage,mutants``
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``rsi_cluster``
     - 751 of 751
     - 317 of 319
     - 27 of 30
     - 17 of 20, and 1 proved equivalent
   * - ``rsi_partition``
     - 481 of 481
     - 165 of 166
     - 27 of 30
     - 20 of 20
   * - ``rsi_cluster_eco1``
     - 764 of 764
     - 322 of 324
     - 28 of 30
     - 17 of 20, and 1 proved equivalent
   * - ``rsi_partition_eco1``
     - 494 of 494
     - 170 of 171
     - 28 of 30, and 2 proved equivalent
     - 20 of 20

The rows of release 1.1 come from the bench in which exact counts wait for a
clear's bound and every partition is cleared. The release 1.1 sign-off run used
the bench before that change, which caught 29 of 30 mutants at the partition
and 27 of 30 at the top (record *Release 1.1: make signoff from a clean
checkout*).

The branches left are the ``test_mode`` selects of the reset synchronizer and
of the bank's capture register, which functional runs hold at 0. The eleven
runs take about 9 s together in the sign-off command's simulator.

Every mutant that survives is listed below with the reason why no port shows
it. The sign-off command keeps each as a survivor because its own proof did
not show within its limits that the mutant changes no output. The reasons
come from reading the RTL, and a row names any run that supports its reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - A bit of the bank's folded test-mode word inverted
     - The folded word reaches the capture register only with ``test_mode``
       = 1, for scan. Capture mode is not simulated.
   * - The configuration's core copy loaded while the acknowledge is high
       instead of low
     - The copy is loaded one cycle later, and again with the same value
       while the request stays high, far inside the 16-cycle bound.
   * - The transfer's ``pending`` flag stuck at 1, or the loaded flag
       inverted in its synchronizer to the ring domain
     - Transfers follow each other without a break and carry unchanged
       values. A core reset is still followed by a load, since a transfer is
       always under way.
   * - The write queue's third entry loaded whenever its second is occupied
     - The third entry is then empty or leaving, and it becomes valid only
       with a written beat, as without the change.
   * - The link input stage's flag of a beat accepted in the last cycle kept
       through reset
     - It is loaded every cycle from the acceptance, which is 0 while
       ``rst_n`` is low, and every reset lasts at least 16 cycles.
   * - The prefetch unit's clamp stages of the local watermark not cleared by
       a reset, a load or the end of BIST
     - They are stale for three cycles after the clear, while every count is
       still 0, so every read in those cycles is empty in any case.
   * - The last of those stages (``common_last_delayed``) alone kept through
       a reset, a load or the end of BIST
     - It keeps its old value for one cycle after a load or the end of BIST,
       and then takes the cleared value of the stage before it (in a reset,
       from the second cycle on). Its only reader takes the minimum of it and
       the four-group count stage, which the same clear sets to empty, so the
       run stays empty in that cycle whatever the old value. A sequential
       proof of the prefetch unit against a copy with this change, from any
       state and two reset cycles, finds every output equal in every later
       cycle (``make -f signoff/checks.mk prove-prefetch-mutant``, outside CI,
       record *Proof of the prefetch unit's surviving mutant*).
   * - The bank's capture register clocked every cycle instead of after a
       read (``capture_enable`` stuck at 1, a control mutant of the top's run
       on c24)
     - The capture register then also loads in cycles after writes and idle
       cycles, but only two registers read it, each at the one edge after a
       read's capture, when both versions hold the same word. A segment read
       enables all eight banks together (``bank_read`` is one bit copied
       eight times), and the aligner's rotation register loads only with
       ``rotate_valid``, one edge after that capture; a read whose clamp is
       empty enables no bank, and its stale word is masked to zero by
       ``shift_keep`` before the output register. The BIST compares a bank's
       mismatch only with ``check[2]``, three edges after the read is chosen,
       which is the edge after the capture. In test mode the register loads
       every cycle in both versions. Traced by reading the RTL of the bank,
       the read port, the aligner and the BIST sequencer. The sign-off
       command's mutants run on the RTL of release 1.0 (``signoff run
       signoff/rsi_cluster.toml -j 4 --only mutants --out DIR``) keeps it in
       ``mutants.csv`` as ``99,control,survived,,"rtl/rsi_sram_bank.sv:72:
       'ram_enable & !ram_write' stuck at 1, in the logic of
       u_part5.g_bank[7].u_bank.capture_enable"``. Its proof that the mutant
       changes no output ended without a result (``proofs/proof99.log`` is
       empty), and its second analysis of the mutant stopped undecided
       (``proofs/spread99.log``). That verdict neither confirms nor refutes
       the reason above, which therefore still rests on the reading. No other
       proof was run.

The top-level draw of release 1.1 (``signoff run signoff/rsi_cluster_eco1.toml
--only mutants``) kept one more survivor, mutant 8, which reduces the read mask
of ``ERRORS`` in ``u_part6`` to the loaded flag. Reads then return the old
count for a few ring cycles after a clear write, which *Interface* forbids
(Clearing ERRORS). It survived because the ``errors`` run cleared only
partition 7 at the time. The run now clears every partition, and the mutant,
kept as the fault ``clear_hide_terms_removed`` on partition 6, fails it (record
*Release 1.1 errors run on deliberate faults*). The top-level draw repeated
with this bench caught it, 28 of 30 in all (``signoff run
signoff/rsi_cluster_eco1.toml -j 3 --only bench,coverage,mutants,gatesim``),
so the table above does not list the mutant.

Own checks
----------

These scripts live in ``signoff/checks`` and are run by its make file. Each has
a bad input in ``tests/cases`` on which it must fail. Their results are kept in
the run records *Four-state reset*, *Scan shift through the placed netlists*,
*Flat timing*, *Targets on the placed levels*, *BIST on the synthesized
netlists* and *Own checks on their bad inputs*.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad input
   * - reset, four-state
     - Simulates the RTL, and the final netlists with the kit's cell models,
       from unknown state with all three clocks running at unrelated phases.
       The readies must be known from the first cycle, the other control
       outputs once the resets have passed their synchronizers, and ``tdo``
       from the first falling edge of ``tck``. ``scan_out`` is scan data with
       no defined value in function; it is judged at the end, after a shift
       of 1,400 cycles with every domain on the core clock, and must then be
       known on every chain.
     - link entries kept through reset
   * - scan shift
     - Shifts a pattern through every chain of the final netlists, the four
       chains of the partition and the 32 of the top, and compares each
       chain's length and inversion with its chain list.
     - a skipped flip-flop and a crossed output
   * - flat timing
     - Times the top with all eight partitions flat, with both levels'
       netlists and parasitics, in every mode at SS and FF. Port budgets
       count from the mean clock arrival of all registers of the flat
       netlist, the partitions' included, where sign-off counts from the
       top's registers alone. A driver whose net has no load is listed and
       not counted as unannotated. Setup is judged apart at flip-flops,
       macros and ports, from latches, and at latches with their borrow.
       Hold must reach a floor (``FLAT_HOLD_MIN_PS``), 0 for releases 1.0
       and 1.1 and +5 ps for releases 1.2 and 1.3 (``make checks-compact``,
       ``make checks-eco2``). In ``shift`` each of the 32 partition scan
       entries is also timed for hold with the crossing exceptions taken
       back, as the tester pulses the three clocks together, and must be fed
       by a ``clk`` register (``flat_scan_entries_SS``, ``_FF``).
     - a 40 ps clock across two partitions, a latch whose output path
       misses, and release 1.1's outputs against the +5 ps floor
       (``check-bad-flat-hold``, which needs release 1.1's sign-off runs);
       for the scan entries, release 1.2's compact top, 9 entries fed from
       ``ring_clk`` or ``tck`` registers and -70.9 ps of hold at SS
   * - scan paths
     - Proves, in every mode at 1 GHz under its constraints, that scan data
       from ``scan_in`` reaches only scan inputs whose enable is held at 0
       (through lockup latches), and that each ``scan_out`` is driven by one
       chain end through buffers alone: the ground of the scan ports'
       multicycle paths (*Timing*). At the top it walks each partition's
       ``scan_in`` too, the ground of the multicycle paths into the
       partitions at speed.
     - a lockup latch that also feeds a register's data input, and a
       partition's entry latch that does (``scan_entry_bad.v``)
   * - targets
     - SLVT share at each level, chain balance (one flip-flop in the
       partition, 2% at the top), partition aspect ratio, channels and
       utilization, and the split of the IR-drop limit.
     - a placed case that misses each target
   * - BIST on netlists
     - Runs the testbench's ``bist`` run on the final netlists: all 64
       macros pass, and the injected stuck bit is reported.
     - an inverted BIST compare

Not covered
-----------

* The SRAM model is the testbench's own, and the macro's timing rests on one
  typical view. Setup and hold at the bank pins at SS and FF are estimates.
* March C- with all-zero and all-one words does not target coupling between
  bits of one word or data retention.
* There is no ATPG. Scan is checked by shift simulation only, so no fault
  coverage is measured, and the gain of the SRAM test-mode wrapper is not
  counted. Capture mode is timed but not simulated.
* Gate-level runs have no delays. Crossings are simulated at one fixed phase
  of the three clocks in each run, and metastability is not modelled.
* Only ``REFILL_DEPTH`` = 8 is simulated, because the testbench does not
  override parameters. The depths of 4 and 16 that the plan allows are not.
* Source errors other than the three in ``STATUS`` (a refill before its
  command was reported, a tag reused without ``WM_RESET``) are not
  reported by the block, and the testbench only keeps to the contract there.
* The 16-cycle bound on a configuration write is judged from the data
  flit's return on ``ring_out_``. For a partition's ``RANGE`` the flit passes
  the later nodes on the way, and for the map it passes all eight partition
  nodes, so a slower transfer there would pass unseen by up to that many
  hops. Only the last node's ``RANGE`` is read at the bound itself.
* Beats in flight at a load, a step or a map change leave ``ERRORS`` a
  range, not a value. The directed cases read ``ERRORS`` exactly instead.
* In release 1.0 no run reaches the saturation of ``ERRORS`` at 255. The
  ``errors`` run of release 1.1 does.
* ``tdo`` is unknown after power-up until the first falling edge of ``tck``,
  and the four-state check accepts that.
* The random core resets of ``core_reset`` run with one seed. The
  request ports are not aimed at with a transfer waiting as ``rst_n``
  falls. The ring input is aimed at by the ``WM_RESET`` cases of
  ``ring_reset`` alone, at fixed spacings and phases.
* Power uses the activity of the ``workload`` run, which approaches the peak
  load but does not hold every core refilling in every cycle.
