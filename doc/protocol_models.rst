Protocol models
===============

The refill protocol between the links, the crossbar and the partitions, and the
partition pipeline that reads and writes its state, are model-checked in
Murphi before their RTL is written. Both models are explored exhaustively by
the Rumur model checker at the smallest size at which requests collide.
``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and
runs it on one thread under ``build/proto/``. It fails when a model finds an
error or when the checker is missing. The models are not part of CI.

Crossbar model
--------------

``proto/crossbar.m`` models messages only. Each rule is one event: a beat
accepted on a link, a grant, a dequeue at a partition, a credit on its way back,
a map change or a load. Independent events interleave in every order, and a
message that arrives in a state that does not expect it is an error.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Value
   * - Links, partitions (crossbar outputs)
     - 2, 2
   * - ``REFILL_DEPTH`` (credits per output)
     - 2
   * - Pictures, lines per picture, column groups per line
     - 2, 2, 2
   * - Map changes, loads per run
     - 1, 1, at any point
   * - Start states
     - every map, each enabled partition loaded with its picture

Link *s* carries picture *s* as the source contract requires. Each link streams
its lines live, one beat per column group with ``row_last`` on the last. A load
starts the refill of its picture. The top keeps the watermark table and the map,
and each beat takes its target mask and its watermark when it is accepted. Each
output grants round robin among the links whose held beat still targets it,
and only while it holds a credit. The beat retires when its mask is empty.
Each partition dequeues its FIFO in order and returns one credit per beat,
after any delay. On dequeue it applies the refill filter to its reference
picture: local watermark, per-group counts from the window's first line, and
the skip rule. The links and outputs are symmetric, so the checker keeps one
state of each permutation.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Credits held, FIFO entries and credits on their way back add up to
       ``REFILL_DEPTH``. A beat that arrives at a full FIFO, or a credit that
       arrives at a full counter, is an error.
   * - Order and exactly once
     - Each beat that reaches a partition is the oldest one that its link owes
       that partition, from the mask taken at acceptance. Once the system is
       idle, nothing is owed. A ``row_last`` beat therefore reaches each
       partition after the beats of its line that target it.
   * - Watermark
     - A partition's local watermark never decreases between loads and never
       exceeds the completed lines of its picture.
   * - Skip rule
     - No skip is counted while the map and the source keep the contract.
   * - Window fill
     - Once idle, a partition whose map entry named its picture from the load
       on has every group written up to its watermark, and that watermark is
       the picture's.
   * - Deadlock
     - Every run ends, since the sources, map changes and loads are finite. A
       state other than the idle one with no enabled rule is a deadlock.

Left out: cycle timing, the link input stage's skid buffer (a link holds one
beat), the output and repeater registers (a granted beat enters the FIFO at
once, and only the credit return is delayed), ``WM_RESET`` and tag reuse, two
links with one tag, ``STATUS``, BIST, resets, the configuration transfer (a map
change takes effect at once), windows smaller than the picture (the first line
is 0 and every group is in the window), steps, banks and reads.

Partition model
---------------

``proto/partition.m`` models the partition pipeline cycle by cycle. Each rule
firing is one clock edge, with the refill beat offered on ``rf_`` in that cycle
(sent only while the top holds a credit) and the request offered on the request
channel (transferred only while ``srch_req_ready`` is high).

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Value
   * - ``REFILL_DEPTH``
     - 2
   * - Window
     - 2 column groups of 2 rows
   * - Picture
     - 1 picture of 3 column groups and 3 lines
   * - Loads
     - origin 0 or 1, first line 0 or 1
   * - Reads
     - window group 0, groups 0 and 1, or group 1, at row 0 or 1

The model holds the refill FIFO, the ``rf_credit`` register and the top's
credit counter, the write register, the window (picture, origin, first line),
the per-group counts, the local watermark, the registered clamp minima for
each run of groups a read can touch, the request register, the clamped address
register and the banks. The model's ready is low in the cycle in which a
written beat leaves the FIFO, one cycle ahead of the RTL's registered ready. A
beat leaving the FIFO is filtered against the window
of that cycle. An accepted read takes the banks two cycles after its transfer;
a write meets it by waiting one cycle. The banks record, for each group slot
and window row, which line of which group they hold in the current stay of
that group.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every row that a read returns, clamped or not, holds the line of each
       group that the read reports. An empty response is not checked.
   * - Writes
     - A row is written at most once per stay. Each count equals the rows
       written from the first line, or one more while the last of them waits in
       the write register.
   * - Cost
     - ``srch_req_ready`` is low only in a cycle in which a written beat leaves
       the FIFO. No write waits more than one cycle, and no FIFO head waits more
       than one cycle.
   * - Ownership
     - The top's credits, the ``rf_credit`` pulse and the FIFO entries add up to
       ``REFILL_DEPTH``. A beat arriving at a full FIFO, or a credit arriving at
       a full counter, is an error.
   * - Deadlock
     - The bounded waits above, and the checker's deadlock check.

Left out: more than one picture (the tag filter is checked in the crossbar
model), the skip rule and ``ERRORS`` (checked in the crossbar model, where the
source is modelled), ``RANGE`` (fixed at 127), the wrap of the origin modulo
256, the read stages after the bank cycle (capture, rotation, shift), watermarks
other than line + 1, BIST, resets and the configuration. The model does not
check the visibility bound of *Interface*, Timing of requests. A window
of three rows (four lines) was also explored and found no error, but it took
705 s for 611,195 states, so the committed model has two rows.

Results
-------

.. list-table:: ``make model``, one thread
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Crossbar
     - 8,950,516
     - 36,449,568
     - 207 s
     - no error
   * - Partition
     - 139,050
     - 8,057,720
     - 72 s
     - no error

Findings
--------

Each finding below is a counterexample that the models found, or that they
found for the alternative, with the rule that the models then assume. The
interface does not settle these rules, and each counterexample is a testbench
case.

.. list-table::
   :header-rows: 1

   * - Case
     - Counterexample
     - Rule adopted
   * - Skip after a load
     - The map names picture *P* and a live beat of line 1 reaches the FIFO.
       The core loads *P*, then the beat leaves the FIFO. Its group's count is
       0 and *W* was cleared to 0 by the load, so the skip was counted although
       the source kept the contract.
     - After a load, or the end of BIST, *W* is unknown until a beat of *P*
       sets it. A skip is counted only while *W* is known. The clamp takes an
       unknown *W* as 0.
   * - Refill stops short
     - Line 0 of group 0 is sent before the load, and no line is complete at
       the load, so the refill has nothing to send and ends. The live stream
       then sends line 0 of group 1 with ``row_last`` and line 1. Line 1 of
       group 0 is a skip and line 0 of group 0 is never sent again, so group 0
       stays empty below a watermark of 2.
     - A group's refill ends only when it has sent every line below the line
       that the live stream sends next for that group, waiting for a line in
       progress to complete.
   * - Map after the load
     - A core loads *P* before its map entry names *P*. The lines sent meanwhile
       are dropped at the top, and the refill does not resend them.
     - The map entry must name *P* in the core domain before the load is
       reported to the source, and keep naming it while the core searches *P*.
   * - Minima after a command
     - A step is followed in the next cycle by a read of the first window
       group. With minima following every count change one cycle late, the
       read was clamped by the departed group's count and returned a row of the
       new group that was not written.
     - A load or step sets the minima of the new window at the same edge as its
       counts. Count increases may reach the minima one cycle late.
   * - Beat and command in one cycle
     - A written beat leaves the FIFO in the cycle in which a load runs. If the
       beat's count increment is applied after the load's clear, the new window
       counts a row that it never gets.
     - The beat is filtered against the window of that cycle and its count and
       *W* updates apply first. The command's clears win. Its write still
       lands at its old address, where the new stay's count protects it, and
       the new stay's own write of that row follows through the same write
       register.
   * - Ready for a written beat
     - Holding ready low while a written beat waits at the FIFO head costs two
       read cycles for the second beat of a burst. Letting that beat leave only
       into an empty write register makes the head wait two cycles.
     - With one write register, ``srch_req_ready`` must be low for one cycle
       for each beat that will be written, and such a beat leaves when the
       write register is empty or writes in that cycle. The model lowers the
       ready in the cycle in which the beat leaves the FIFO. The RTL registers
       the ready from that exit decision, so it is low in the cycle after;
       each written beat still costs one read cycle.
