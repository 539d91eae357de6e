Interface
=========

The reference-sharing interconnect serves one cluster of eight encoder cores.
Every core streams the rows that it reconstructs into the cluster top
(``rsi_cluster``) on a north link, and every core searches one reference
picture through its own partition (``rsi_partition``, instances ``u_part0`` to
``u_part7``) on a south interface. The top multicasts each beat of a picture to
every partition whose core uses that picture as its reference. Each partition
keeps a 128 x 128 pixel search window of its reference picture and returns
aligned 56-pixel row segments.

This document defines what is seen at the ports and registers. Widths and
constants are those of ``rtl/rsi_pkg.sv``.

Conventions
-----------

Pixels are 8 bits. In every multi-pixel bus, pixel *i* occupies bits
``[8i+7:8i]``, so the lowest byte is the leftmost pixel. A *column group* is 16
pixels wide, and a *column word* is 8 pixels wide, so column group *G* holds
column words 2G and 2G+1. A *line* is a row number of a picture (0 is the top).

Cycle counts are core clock cycles. A transfer on a valid/ready interface
happens in the cycle in which both are high at the rising edge that ends the
cycle. *Latency N* from a transfer in cycle *c* means that the result is
registered at the edge that ends cycle *c + N - 1*, so that a registered output
presents it in cycle *c + N*. For a refill beat the result is the bank's
capture of the write. Outputs keep valid high and their data unchanged until
the transfer. An input may drop valid before its transfer; only transfers
count.

All buses of the eight links or engines at the top are packed vectors with link
or engine *k* in the *k*-th slice, for example ``row_data[128k+127:128k]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.0 GHz (100 MHz in scan shift).
   * - ``ring_clk``
     - both
     - Configuration ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``tck``
     - top
     - TAP clock, 25 MHz, asynchronous to both other clocks.
   * - ``rst_n``
     - both
     - Core reset, active low. Asynchronous at the top's pin and synchronized
       there. At the partition it is a synchronous reset driven by the top.
   * - ``ring_rst_n``
     - both
     - Ring reset, active low, handled as ``rst_n`` but in the ``ring_clk``
       domain.
   * - ``trst_n``
     - top
     - TAP reset, active low, asynchronous. It resets the TAP controller, the
       instruction register and ``MBIST_CTRL`` directly.

The top passes each synchronized reset through two synchronizer stages and
then a fixed number of pipeline stages, so that the top's core logic and all
eight partitions leave reset in the same cycle. A reset asserted at a pin is
seen by the logic two to four cycles of its clock later, and every ready of its
domain is forced low from the pin's assertion on, without waiting for the
synchronizer.

Each reset must be held low for at least 16 cycles of its own clock
(``trst_n``: any width), with that clock running, so that it reaches every
register through its synchronizer and pipeline stages. A reset that is released
earlier leaves the logic in an unknown state. At power-up, when the
registers of both domains start unknown, ``ring_rst_n`` must have been low for
16 ``ring_clk`` cycles before ``rst_n`` rises, so that the core domain never
loads its configuration copy from an unreset ring domain, and the two must be
low together for at least three ``clk`` cycles, which clears the watermark
table and its owners.

The *end of a core reset* is the first cycle after ``rst_n`` has risen in which
the core-domain copies of the configuration have been loaded again from the
ring domain (see Configuration transfer). The end of a core reset comes at
most five ``ring_clk`` cycles after the later of the releases of ``rst_n`` and
``ring_rst_n`` at the pins. From that cycle on every core-domain
ready may be high, and a transfer in that first cycle is accepted and handled
like any other.

.. list-table:: Effect of the resets
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``rst_n``
     - Link input stages, crossbar state and credits, status bits, every
       partition's refill FIFO, window, counts, local watermark, error count,
       BIST results and read pipeline. Beats and requests in flight are lost
       and produce no response. Segments due within four cycles after
       ``rst_n`` falls at the pin may still appear; later ones do not.
     - Every ring register. They are sent to the core domain again after the
       reset, so a core reset alone keeps the configuration. The watermark
       table and the owners of the tags: every line whose last beat was
       accepted before the reset stays counted.
   * - ``rst_n`` and ``ring_rst_n`` low together, as at power-up
     - All that each of them clears, and the watermark table and its owners,
       when the two pins are low together for at least three ``clk`` cycles.
       With a shorter overlap, whether the table is cleared is free.
     - Nothing beyond what either reset keeps.
   * - ``ring_rst_n``
     - Every ring register (to its default), every ring node's flit registers
       (a packet in flight is lost). ``ring_in_ready`` is low.
     - All core-domain state. The defaults are then sent to the core domain,
       which from then on works with them (every core's map entry disabled, so
       new beats are dropped at the top). A read of ``STATUS`` or ``ERRORS``
       whose data flit is at its node within six ``ring_clk`` cycles after
       ``ring_rst_n`` rises at the pin can return 0.
   * - ``trst_n``
     - TAP controller (to Test-Logic-Reset), instruction register (to IDCODE),
       ``MBIST_CTRL``.
     - A running BIST and its results.
   * - ``rst_n`` during a clear of ``ERRORS``
     - The error count, as without the clear. A clear that has not taken
       effect when the reset is asserted, or whose data flit reaches its node
       during the reset, takes effect once after the reset, at the latest 16
       ``ring_clk`` cycles after the end of the core reset. Skips counted
       between the end of the reset and that edge are cleared.
     - As ``rst_n`` alone.
   * - ``ring_rst_n`` during a clear of ``ERRORS``
     - A clear whose data flit left its node 16 ``ring_clk`` cycles or more
       before ``ring_rst_n`` is asserted at the pin has taken effect. A clear
       whose data flit left later, or is still in the ring, may or may not
       take effect, and which one happens is free.
     - The error count, apart from such a clear.

Top ports
---------

North edge: eight reconstructed-row links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``row_valid``
     - 8
     - in
     - Beat valid, one bit per link.
   * - ``row_ready``
     - 8
     - out
     - Beat accepted when high with ``row_valid``.
   * - ``row_data``
     - 8 x 128
     - in
     - 16 pixels of one line of one column group.
   * - ``row_picture``
     - 8 x 4
     - in
     - Picture tag, 0 to 15.
   * - ``row_line``
     - 8 x 12
     - in
     - Line of the beat. A picture has at most 4,095 lines (0 to 4,094).
   * - ``row_group``
     - 8 x 8
     - in
     - Column group of the beat.
   * - ``row_last``
     - 8
     - in
     - End of row: set on the beat that completes a newly reconstructed line.

South edge: eight engine interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each is the partition's south interface (see Partition ports) passed through a
port buffer, so every ``srch_`` port of the top has eight times the width of the
partition's port. In addition, the top forces ``srch_req_ready`` low while
``rst_n`` is low at the pin.

West edge: ring, TAP and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_ready``
     - 16, 1, 1
     - in, in, out
     - Ring flits from the host, in the ``ring_clk`` domain.
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_ready``
     - 16, 1, 1
     - out, out, in
     - Ring flits back to the host after the last partition.
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 1 each
     - in, in, in, out, in
     - IEEE 1149.1 test access port. ``tdo`` changes on the falling edge of
       ``tck``.
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - in, out
     - Scan chains. In the RTL ``scan_out`` is held at 0; the chains are
       stitched in the layout. ``scan_in`` is read and ``scan_out`` is
       strobed only while shifting (``scan_en`` at 1, 100 MHz). In function
       ``scan_out`` shows the last register of its chain, which has no reset,
       so its value is not defined there.

Partition ports
---------------

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``rf_valid``
     - 1
     - in
     - Refill beat valid. The top sends a beat only while it holds a credit.
   * - ``rf_data``
     - 128
     - in
     - Pixels of the beat.
   * - ``rf_picture``, ``rf_line``, ``rf_group``
     - 4, 12, 8
     - in
     - Tag, line and column group of the beat.
   * - ``rf_watermark``
     - 12
     - in
     - The top's count of completed lines of the beat's picture, sampled when
       the beat was accepted at its north pin (see Watermark table).
   * - ``rf_credit``
     - 1
     - out
     - One cycle high for each beat that leaves the refill FIFO.
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse that starts the partition's memory BIST.
   * - ``bist_done``
     - 1
     - out
     - Low from ``bist_start`` until the BIST ends, then high until the next
       start or a core reset. Low after reset.
   * - ``bist_fail``
     - 8
     - out
     - One bit per bank: the bank failed its last BIST. Valid while
       ``bist_done`` is high, 0 after reset.
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Scan chains.
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - As at the top.
   * - ``part_id``
     - 3
     - in
     - Partition number, tied at the top. It is the partition's ring node
       number.

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``srch_req_valid``, ``srch_req_ready``
     - 1, 1
     - in, out
     - Request channel handshake.
   * - ``srch_req_cmd``
     - 2
     - in
     - 0 read, 1 load, 2 step, 3 reserved (accepted and ignored).
   * - ``srch_req_x``, ``srch_req_y``
     - 7, 7
     - in
     - Read: first pixel column of the segment in the window (0 to 72) and
       window row (0 to 127).
   * - ``srch_req_picture``, ``srch_req_group``, ``srch_req_line``
     - 4, 8, 12
     - in
     - Load: reference picture, first column group and first line of the
       window.
   * - ``srch_seg_valid``
     - 1
     - out
     - One cycle high for each read, six cycles after the read's transfer.
   * - ``srch_seg_data``
     - 448
     - out
     - 56 pixels: pixel *i* is window pixel (x + i, row).
   * - ``srch_seg_row``
     - 7
     - out
     - The window row actually returned.
   * - ``srch_seg_clamped``
     - 1
     - out
     - The returned row is not the requested one.
   * - ``srch_seg_empty``
     - 1
     - out
     - No row of the segment's column groups is available. Data and row are 0,
       and ``srch_seg_clamped`` is 1.

The response has no backpressure. Outputs other than ``srch_seg_valid`` are
held at 0 in cycles without a segment.

.. list-table:: West and east edges
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_ready``
     - 16, 1, 1
     - in, in, out
     - Ring flits from the previous node (west).
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_ready``
     - 16, 1, 1
     - out, out, in
     - Ring flits to the next node (east).

Links and the source contract
-----------------------------

Each link carries the reconstructed lines of the pictures that its core
reconstructs. A picture is carried by one link only. A line of a picture is sent
as one beat per column group, and the beat of the last column group sent for a
newly completed line has ``row_last`` set. A picture has at most 4,095 lines
(0 to 4,094).

The interconnect stores no pixels outside the windows and never requests data.
Whoever schedules the links (the *source*) keeps to the following contract, and
the testbench's link drivers follow it.

1. Live stream. Every newly reconstructed line is sent, in line order, as soon
   as it completes, to all of its column groups. Its last beat has
   ``row_last``.
2. Load. After a load of a window with first line *L0* and first column group
   *g0* has been transferred on a core's request channel, and the core has
   reported the transfer to the source, the source sends, for each of the
   groups *g0* to *g0+7*, the lines from *L0* upward in line order. Refill beats
   never have ``row_last``.
3. Step. After a step has been transferred, and reported, the source sends the
   entering group *g0+8* (of the old origin) the same way.
4. A group's refill goes on through every line that completes meanwhile, until
   it has sent every line below the line that the live stream sends next for
   that group. A line that is in progress when the command is reported is
   waited for and then refilled, if its beat for the group went by before the
   command. The refill may be interleaved with live beats and with the refill
   of other groups on the same link.
5. Before a load is reported to the source, the map entry of the core must
   name the load's picture in the core domain (see Configuration transfer), and
   it must keep naming it while the core searches the picture.
6. Duplicates are allowed. A refill that starts before its command's transfer
   is outside the contract (its beats are dropped as outside the window and the
   group is not filled).
7. A picture tag is reused only after no core searches the old picture, and
   only after the host has cleared the tag's watermark entry through
   ``WM_RESET``.

Two links that carry one tag, and a completed line that is not above the last
one of its picture, are errors of the source. They set sticky bits in
``STATUS``; the beats are still forwarded.

Watermark table
---------------

The top keeps, for each of the 16 pictures, the number of completed lines
*W* (0 means none). A beat accepted with ``row_last`` set sets its picture's
entry to line + 1. Each beat is sent on with a watermark: line + 1 for a beat
with ``row_last``, else the entry's value when the beat is accepted. While bit
*p* of ``WM_RESET`` is set, entry *p* is held at 0 and the link that owns tag
*p* is forgotten. While a ``WM_RESET`` bit is 1, whether beats of its picture
on two links set ``STATUS[0]`` is free. A core reset alone keeps every entry
and owner, so a picture
that has finished is searched after the reset as before it; only both resets
together clear them (see Effect of the resets).

Multicast and credits
---------------------

A beat accepted on link *s* gets a target mask: bit *k* is set when map entry
*k* is enabled and names the beat's picture. The mask is taken from the map as
it stands when the beat is accepted. A beat with an empty mask is accepted and
dropped. Outside reset, ``row_ready`` of a link is low only while its held beat
waits for a target that runs BIST or still takes the beats held during it, or
that sends another link's beat.

The crossbar sends a beat to each of its targets, in any order and in any
cycles, and the link takes its next beat only after every target has taken the
current one. Each output arbitrates round robin among the links whose current
beat still targets it, and sends only while it holds a credit. Each output holds
``REFILL_DEPTH`` credits after reset and gets one back for each ``rf_credit``
pulse. So:

* beats of one link reach each partition in the order in which they were
  accepted;
* the order between beats of different links is free;
* a link is never blocked for longer than the slowest of its targets takes.

With no contention, a beat accepted in cycle *c* is written into the partition's
refill FIFO at the rising edge that ends cycle *c + 3*.

Partition
---------

Window
~~~~~~

A partition holds at most one window: a reference picture *P*, a first column
group *g0* and a first line *L0*. The window covers the column groups *g0* to
*g0 + 7* (modulo 256) and the lines *L0* to *L0 + 127*. Window column *x* is
picture column 16 g0 + x, and window row *y* is line *L0 + y*. Before the first
load after a core reset no window is loaded.

For each of its eight column groups the partition keeps a *count*: the number
of contiguous lines written from *L0*. It also keeps a *local watermark* *W*.

Requests
~~~~~~~~

Requests are carried out in the order of their transfers.

* Load sets *P*, *g0* and *L0*, clears every count and *W*, and marks the window
  loaded.
* Step adds one to *g0* (modulo 256). The count of the group that enters is
  cleared. It has no effect on an unloaded window.
* Read (x, y) returns one segment. An *x* above 72 is served as 72.

Refill filter
~~~~~~~~~~~~~

Each beat leaves the refill FIFO in order, one per cycle at most, and returns a
credit as it leaves. A beat of picture *P* first sets *W* to its watermark. It
is then written if, and only if, a window is loaded, its picture is *P*, its
group *G* is in the window, and its line is *L0* + count(G) with count(G) below
128. A written beat raises count(G) by one. Every other beat is dropped with no
bank cycle.

A dropped beat of picture *P* whose group is in the window and whose line is
above *L0* + count(G) is a *skip*. It is counted in ``ERRORS`` only if
*L0* + count(G) is not below the beat's own watermark, that is when every line
that was complete when the beat was accepted had already been written to the
group. The beat's own watermark is used, not *W*, because a load clears *W*
while live beats of later lines may already be queued. A skip during an unfinished refill
is legal and is not counted. The rule applies to lines past the window as
well, so a line that the live stream leaves out is counted even when the group
is full. A load does not clear ``ERRORS``.

Banks
~~~~~

Column word *a* of the picture (a = 2G + j) is held in bank *a* mod 8 at
address {y, (a / 8) mod 2}, where *y* is its window row. A beat therefore writes
an even and an odd bank in one cycle.

Clamp
~~~~~

A read (x, y) touches the column groups (x / 16) to ((x + 55) / 16) of the
window, four or five of them. Its *limit* is the smallest of:

* ``RANGE`` + 1;
* the counts of the groups that it touches;
* *W* - *L0*, taken as 0 when *W* is below *L0* and as 128 above that.

If *y* is below the limit the row returned is *y*. Otherwise the row returned is
limit - 1 and ``srch_seg_clamped`` is set. A limit of 0 returns
``srch_seg_empty`` with zero data and row 0. An unloaded window always returns
empty.

Timing of requests
~~~~~~~~~~~~~~~~~~

A read transferred in cycle *c* presents its segment in cycle *c + 6*, whatever
else happens, BIST and resets aside.

A read is clamped against the window, counts and watermark that hold after every
earlier request and after every beat that left the refill FIFO at least four
cycles before its transfer, one cycle more for each step transferred from the
cycle in which the beat left. Whether a later beat is seen is free, but a row is
returned unclamped only if its pixels are in the banks: a read never returns a
row that is not written.

A beat that enters the refill FIFO at the edge ending cycle *c* and is written
is captured by its two banks at the edge ending cycle *c + 2* when no read
holds them. So with no contention a beat on the north pins in cycle *c* is
captured by its banks at the edge ending cycle *c + 5*: a north-pin-to-SRAM
latency of six cycles.

Refill writes and reads share the banks. A read keeps the bank cycle that its
timing needs. ``srch_req_ready`` is low for one cycle for each written beat, in
the cycle after the beat leaves the refill FIFO (cycle *c* + 5 for a beat on
the north pins in cycle *c*, without contention), and is otherwise high, unless the partition is in reset, its configuration is not
yet loaded, or BIST runs. So a refill of *n* written beats costs exactly *n*
read cycles. Dropped beats cost none. A written beat is captured by its banks
at the latest three cycles after it leaves the FIFO.

BIST against traffic
~~~~~~~~~~~~~~~~~~~~

``bist_start`` takes effect at once: ``srch_req_ready`` goes low and no beat
leaves the refill FIFO, so the top's credits for the partition run out and its
beats wait at the top. Reads transferred before the start complete normally,
and so does a write already past the FIFO. When BIST ends, every count and *W*
are cleared (the window stays loaded), so reads are clamped until the window is
refilled. When BIST ends, the FIFO releases its beats one per cycle from the
cycle in which ``srch_req_ready`` rises.

Memory BIST
-----------

Each partition runs March C- on its eight banks in parallel, with all-zero and
all-one words:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
A bank fails when any read differs from the expected word. The partition's run
takes about 2,600 cycles.

The top starts all eight partitions together on a rising edge of
``MBIST_CTRL.start`` as seen in the core domain, and reports through
``MBIST_STATUS``.

Configuration ring
------------------

The ring runs from ``ring_in_`` at the top's west edge through the top's node
(node 8) and the partitions' nodes 0 to 7 in order, and back to ``ring_out_``.
Every link of the ring is a valid/ready interface of 16-bit flits. A packet is
two flits:

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Meaning
   * - header
     - ``[15]`` = 1, ``[14]`` write (1) or read (0), ``[13:12]`` = 0,
       ``[11:8]`` node, ``[7:0]`` register address
     - Which register of which node.
   * - data
     - ``[15:0]``
     - Write data, or any value for a read.

Every node passes every flit on in order. A node that is addressed by a write
loads its register from the data flit. A node addressed by a read replaces the
data flit with the register's value. An unknown address reads 0 and ignores
writes. Bits outside the listed fields read 0 and ignore writes. A packet addressed to no node comes back unchanged. The flit after a
header is always taken as its data flit.

.. list-table:: Top registers (node 8)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00 to 0x07
     - ``MAP0`` to ``MAP7``
     - ``[4]`` enable, ``[3:0]`` picture
     - 0
     - Reference picture of core *k*. Read and write.
   * - 0x10
     - ``WM_RESET``
     - ``[15:0]``
     - 0
     - While bit *p* is 1, watermark entry *p* and its owning link are held
       cleared. Read and write.
   * - 0x11
     - ``STATUS``
     - ``[0]`` two links, ``[1]`` line order, ``[2]`` cleared while mapped
     - 0
     - Sticky source errors, cleared by a core reset. Read only.
   * - 0x12
     - ``ID``
     - ``[15:0]``
     - 0x5253
     - Read only.

``STATUS[0]``: a beat of a picture arrived on a link other than the one that
first carried it since its entry was last cleared. ``STATUS[1]``: a beat with
``row_last`` whose line + 1 is not above its picture's entry. ``STATUS[2]``: a
``WM_RESET`` bit and an enabled map entry naming that picture were both set, in
either order.

.. list-table:: Partition registers (node = ``part_id``)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``RANGE``
     - ``[6:0]``
     - 127
     - The last window row that a read may return. Read and write.
   * - 0x01
     - ``ERRORS``
     - ``[7:0]``
     - 0
     - Skips counted as errors, saturating at 255. Read, and a write of any
       value clears it (see Clearing ERRORS). Also cleared by a core reset.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring registers live in the ``ring_clk`` domain. Each node sends all of its
writable registers to their core-domain copies in one synchronized handshake.
A transfer starts after every write, after the ring domain leaves reset, and
whenever the core domain reports that its copies are not loaded (after a core
reset). Writes during a transfer start another one when it ends. The copies
change at once, so the map and ``RANGE`` seen by the core domain jump from one
complete setting to the next. A write is in the core-domain copy at most 16
``ring_clk`` cycles after its data flit has left the node, so a host that
waits that long after the flit returns on ``ring_out_`` knows the setting is in
force. Beats accepted before the new map reaches the
core domain keep their old target mask.

Clearing ERRORS
~~~~~~~~~~~~~~~

A write of any value to a partition's ``ERRORS`` clears its count. The write
starts a transfer of the node as a ``RANGE`` write does, and the clear is
carried by that transfer beside ``RANGE``. The count is cleared at the edge at
which the core domain loads the transfer (the *loading edge*), which is also
the edge at which ``RANGE`` takes the value that the transfer carries. The
clear is therefore in force at most 16 ``ring_clk`` cycles after the write's
data flit has left the node, unless a core reset intervenes (see Clocks and
resets).

A skip counted before the loading edge is cleared. A skip at that edge or later
is counted from 0, so a count that had saturated at 255 counts again from 0.

A clear is carried by exactly one transfer. A transfer with no clear write
waiting for it (a ``RANGE`` write's, or the reload after a reset) leaves the
count alone. A clear written during a transfer waits for it to end and is
carried by the next one, within the same 16 cycles. A clear and a ``RANGE``
write thus take effect in the order of their writes, and at the same loading
edge when one transfer carries both.

The count crosses to the ring domain in Gray code, and a clear or a core reset
changes several of its bits at once. Reads of ``ERRORS`` are held at 0 while
such a jump crosses, so that a read returns the count since the last clear or
core reset, or 0, and never a value made of two counts:

.. list-table:: Value of a read of ``ERRORS``
   :header-rows: 1

   * - Data flit at the node
     - Value read
   * - From a clear write until the count since the clear is shown, at the
       latest 32 ``ring_clk`` cycles after the write's data flit has left the
       node
     - 0
   * - From ``rst_n`` asserted at the pin until the first read that returns 0
     - The count before the reset, or 0
   * - From that read until the count since the core reset is shown, at the
       latest 32 ``ring_clk`` cycles after the end of the core reset
     - 0
   * - At other times
     - The count, which can lag by a few ``ring_clk`` cycles
   * - Within six ``ring_clk`` cycles after ``ring_rst_n`` rises at the pin
     - The count, or 0

Reads of ``STATUS`` and ``ERRORS`` show a change in the core domain at most
four ``ring_clk`` cycles later.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
0101. The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
not implemented and their codes select BYPASS, as every unlisted code does.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits: 0x15253001 (version 1, part 0x5253; the manufacturer field is
       0 until it is assigned at chip integration).
   * - 1000
     - MBIST_CTRL
     - 1 bit: ``start``. Captures its value, updates on Update-DR.
   * - 1001
     - MBIST_STATUS
     - 65 bits, captured, shifted out bit 0 first: ``[0]`` done,
       ``[8k+b+1]`` fail of bank *b* of partition *k*. While done is 0 the
       fail bits read 0.
   * - 1111
     - BYPASS
     - 1 bit, captures 0.

``MBIST_STATUS.done`` is 1 when every partition has finished since the last
start, and stays 1 until the next start or a core reset. A rising edge of
``start`` while BIST runs has no effect, and a ``start`` left at 1 through a
core reset does not start BIST again: it must be written 0 and then 1.

``tdo`` is driven at all times. It is 0 outside Shift-IR and Shift-DR, and
unknown after power-up until the first falling edge of ``tck``. Update-IR and
Update-DR take effect at the rising edge of ``tck`` that leaves the state.
Test-Logic-Reset reached through ``tms`` keeps ``MBIST_CTRL``; only ``trst_n``
clears it.

Orders that are free or fixed
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Refill write and read on one bank
     - The read keeps its cycle; the write waits. Whether a read sees the new
       line before Timing of requests requires it is free, but it never sees an
       unwritten line unclamped.
   * - Step or load against reads in flight
     - Reads transferred before the command complete with the old window and
       banks; reads after it see the new window.
   * - Load or step against beats in flight
     - Beats are filtered against the window that holds when they leave the
       FIFO. Beats that left before are written to the old window. A command
       transferred in cycle *t* applies to beats that leave the FIFO from cycle
       *t* + 2 on.
   * - BIST against traffic
     - See BIST against traffic. The banks' contents after BIST are undefined.
   * - Configuration change against traffic
     - Each beat gets the mask of the map as it stood at its acceptance. Reads
       use the ``RANGE`` that holds at their clamp decision.
   * - Picture tag reused
     - Outside the contract unless ``WM_RESET`` cleared the entry first. With no
       core mapped, beats of the tag are accepted and dropped.
   * - Beats of one picture on two links
     - Forwarded; ``STATUS[0]`` set; their order at the partitions is free.
   * - Several links to one partition
     - Round robin per output; order between links is free.

Earlier releases
----------------

This document describes release 1.3. Releases 1.1 and 1.2 differ only in the
watermark table: a core reset alone clears every entry and owner there, so
after it a finished picture is served with watermark 0 and every read of it
returns an empty segment, and the live beats of a picture still streaming
carry watermark 0 until its next ``row_last``. Release 1.0 differs in that as
well, and in ``ERRORS``, which is read only there, so that only a core reset
clears it.

Release 1.0 has a known limitation. A read of ``ERRORS`` during a core reset
can return a mixture of two counts, because the reset changes several bits of
the Gray-coded count at one edge and a ``ring_clk`` edge inside their capture
window can resolve them apart. A count of 5 (Gray 0111) can thus be read as 6
(Gray 0101) on its way to 0. A host should not use a read of ``ERRORS`` of
release 1.0 that overlaps a core reset.
