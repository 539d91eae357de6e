TAP instructions and registers
==============================

The cluster top has an IEEE 1149.1 test access port on its west edge. It
identifies the block, and it starts the memory BIST of all 64 SRAM macros and
reads back one pass/fail bit for each. The TAP has no boundary-scan register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tck``
     - in
     - Test clock, 25 MHz at most, asynchronous to ``clk`` and ``ring_clk``.
   * - ``tms``
     - in
     - Test mode select, sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - Test data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Test data out, changes on the falling edge of ``tck``. It is driven
       at all times and is 0 outside Shift-IR and Shift-DR.
   * - ``trst_n``
     - in
     - Test reset, active low, asynchronous.

The controller has the sixteen states of IEEE 1149.1. Instructions and data
are shifted least significant bit first. A new instruction, and a new value of
``MBIST_CTRL``, is taken at the rising edge of ``tck`` that leaves Update-IR or
Update-DR, half a cycle later than the standard's falling edge. No register
reacts to that difference, because every data register is captured and shifted
on rising edges in states that follow.

Instruction register
--------------------

The instruction register is 4 bits wide. Capture-IR loads 0101, so the first
two bits shifted out are 1 and 0, as the standard requires.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0001
     - IDCODE
     - device identification
     - 32
   * - 1000
     - MBIST_CTRL
     - BIST start
     - 1
   * - 1001
     - MBIST_STATUS
     - BIST done and results
     - 65
   * - 1111
     - BYPASS
     - bypass
     - 1
   * - any other
     - BYPASS
     - bypass
     - 1

Data registers
--------------

IDCODE
~~~~~~

The value is 0x15253001.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[31:28]``
     - version
     - 0x1
   * - ``[27:12]``
     - part number
     - 0x5253
   * - ``[11:1]``
     - manufacturer identity
     - 0x000, assigned at chip integration
   * - ``[0]``
     - fixed
     - 1

The version counts the block's releases. The part number is the same value as
the ring register ``ID``, so a host can match the two paths. The manufacturer
field holds 0 because the JEDEC code is the chip's, not the block's, and it must
be set before the chip's identification is used on a board.

BYPASS
~~~~~~

One bit. Capture-DR loads 0.

MBIST_CTRL
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Description
   * - ``[0]``
     - ``start``
     - 0
     - Capture-DR loads the current value. Update-DR writes the shifted value.
       A rising edge of ``start``, seen in the core domain through a
       two-stage synchronizer, starts the BIST of all eight partitions
       together.

Only the rising edge acts, so a second run needs ``start`` written to 0 and
then to 1. Writing 0 does not stop a run, and a rising edge during a run has
no further effect: ``done`` rises when the running test ends. The core-domain
copy of ``start`` comes out of a core reset as 1, so a ``start`` left at 1
does not restart the test after a core reset. It must be written to 0 and then
to 1.

MBIST_STATUS
~~~~~~~~~~~~

65 bits, read only, loaded in Capture-DR. Bits shifted in from ``tdi`` reach
``tdo`` after 65 shifts and change no state.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - ``[0]``
     - ``done``
     - Every partition has finished since the last start. Stays 1 until the
       next start or a core reset.
   * - ``[8k+b+1]``
     - ``fail``
     - Bank *b* (0 to 7) of partition *k* (``u_part0`` to ``u_part7``) failed
       its last BIST. Reads 0 while ``done`` is 0.

So bits ``[8:1]`` belong to ``u_part0``, bank 0 at bit 1, and bits
``[64:57]`` to ``u_part7``.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Event
     - TAP controller
     - Instruction
     - ``MBIST_CTRL``
     - BIST and its results
   * - ``trst_n`` low
     - Test-Logic-Reset, at once
     - IDCODE
     - 0
     - kept; a running BIST goes on
   * - five ``tck`` edges with ``tms`` high
     - Test-Logic-Reset
     - IDCODE
     - kept
     - kept
   * - core reset (``rst_n``)
     - kept
     - kept
     - kept
     - cleared, ``done`` = 0

``trst_n`` acts without ``tck``, so the TAP is in Test-Logic-Reset whenever
``trst_n`` is low, even with the test clock stopped. The controller, the
instruction register and ``MBIST_CTRL`` use flip-flops with an asynchronous
reset. The shift registers and ``tdo`` have no reset, so ``tdo`` is unknown
after power-up until the first falling edge of ``tck``.

The TAP's registers are not in the scan chains. The two ``tck`` registers of
the BIST done synchronizer belong to the BIST sequencer and are scanned, and
the tester pulses ``tck`` with the shift clock in ``shift`` (*Integration
notes*, section *Scan chain lists*).

.. list-table:: Registers outside the scan chains
   :header-rows: 1

   * - Register
     - Bits
     - Reset
   * - controller state
     - 4
     - ``trst_n``
   * - instruction
     - 4
     - ``trst_n``, Test-Logic-Reset
   * - ``MBIST_CTRL``
     - 1
     - ``trst_n``
   * - instruction shift register
     - 4
     - none
   * - IDCODE, BYPASS, ``MBIST_CTRL`` and ``MBIST_STATUS`` shift registers
     - 32, 1, 1, 65
     - none
   * - ``tdo`` register
     - 1
     - none

BIST through the TAP
--------------------

``clk`` must run at its functional rate, and the core reset must have ended.
Traffic may go on, since each partition holds its request channel and its
refill FIFO while its BIST runs. The bank contents are lost, so every core must
load its window again afterwards.

Every scan below starts and ends in Run-Test/Idle. ``tms`` and ``tdi`` change
on the falling edge of ``tck`` and are sampled on the rising edge, and bits are
shifted least significant first, with ``tms`` = 1 on the last one.

.. list-table::
   :header-rows: 1

   * - Step
     - ``tms``
     - ``tdi``
     - ``tck`` cycles
     - Result
   * - Reset
     - 1, 1, 1, 1, 1, 0
     - any
     - 6
     - Test-Logic-Reset, then Run-Test/Idle; ``trst_n`` low and then high may
       take the place of the five ones
   * - IR scan of MBIST_CTRL
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - 0, 0, 0, 1 while shifting
     - 10
     - ``tdo`` gives 1, 0, 1, 0 while shifting
   * - DR scan of ``start`` = 0
     - 1, 0, 0, then 1, then 1, 0
     - 0 while shifting
     - 6
     - needed only if ``start`` may be 1 from an earlier run
   * - DR scan of ``start`` = 1
     - as above
     - 1 while shifting
     - 6
     - the rising edge of ``tck`` that leaves Update-DR starts the BIST
   * - wait
     - 0
     - any
     - 100 or more
     - in Run-Test/Idle
   * - IR scan of MBIST_STATUS
     - as for MBIST_CTRL
     - 1, 0, 0, 1 while shifting
     - 10
     -
   * - DR scan of 65 bits
     - 1, 0, 0, then 64 zeros and a one, then 1, 0
     - 0
     - 70
     - the first bit out is ``done``, the next 64 are the fail bits
   * - IR scan of MBIST_CTRL and DR scan of ``start`` = 0
     - as above
     - as above
     - 16
     - ``start`` back at 0, so that the next run can start

If ``done`` is 0, the 65-bit scan is repeated, since every Capture-DR loads
the status again. The BIST passed when ``done`` is 1 and all 64 fail bits are
0. Otherwise each fail bit that is 1 names a failing macro.

The run takes the following times at 1.0 GHz on an idle block, counted from
the rising edge of ``tck`` that leaves Update-DR with ``start`` = 1. A ``clk``
edge is numbered from the first rising edge of ``clk`` after that ``tck`` edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Time after that edge
   * - every partition takes its banks (``srch_req_ready`` low)
     - at the 4th ``clk`` edge: ``srch_req_ready`` falls at the 4th ``clk``
       edge, so a request can still transfer at that edge
   * - every partition ends its March C- and releases the banks
     - at the 2,569th ``clk`` edge, 2,565 cycles with the banks taken
   * - ``done`` set in the core domain
     - at the 2,571st ``clk`` edge
   * - ``done`` through the TAP's synchronizer
     - 2,640 ns, 66 ``tck`` cycles at 25 MHz
   * - a Capture-DR of MBIST_STATUS reads ``done`` = 1
     - from the next rising edge of ``tck`` in Capture-DR

A partition that still has bank reads or writes in flight when the start
arrives lets them finish before its March C- begins, so the run is longer by
the cycles that takes (two in the testbench's run below). With the wait of
100 ``tck`` cycles (4 us), the status scan captures 113 ``tck`` cycles after
the start edge, 47 cycles after ``done`` has reached the TAP. A slower ``clk``
stretches the run in proportion, and the status must then be polled.

A core reset during the run stops it and clears ``done``, so a status read
after it shows ``done`` = 0 until BIST is started again. A reset of the TAP
during the run, by ``trst_n`` or by ``tms``, does not stop it. The results are
read once MBIST_STATUS has been scanned in again.

The sequence above was run on the final netlists of the top c24 and the
partition r17, as their flows wrote them, with the cells' functions and no
timing. A small bench drove the reset, the scans of ``start`` = 1 and the
status scan listed above, and a monitor recorded ``srch_req_ready``,
``start`` and the two ``done`` registers. The times in the table come from
that run. The IR scan gave 1, 0, 1, 0 on ``tdo``, and the status scan read
``done`` = 1 with no fail bit. The bench and the monitor are not kept in the
repository.

The check ``bist`` of ``make checks``, run on the same two netlists in place
of those of the whole sign-off runs, passes (``BENCH PASS``, 47,242 cycles).
Its testbench applies the sequence above, except that it scans each value of
``start`` twice and checks the second capture, and it polls the status every
1,000 ``clk`` cycles. Its first run starts in mid-traffic, and with the same
monitor the banks were released at the 2,571st edge and ``done`` was set at
the 2,573rd, two cycles later than on the idle block, while ``done`` still
reached the TAP 2,640 ns after the start. The first status scan captured
1.84 us after the start and read ``done`` = 0, and the second captured at
6.04 us and read ``done`` = 1 with no fail bit. With one stuck bit injected
into one macro of each partition, the status matched 0x8010024009002005,
which is ``done`` and the eight expected fail bits. After ``trst_n`` was
pulsed in mid-run, the run ended normally and IDCODE read 0x15253001. The
testbench on the RTL of ``c39a305``, with the same monitor, gave the same
edges.

Not implemented
---------------

The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not
implemented, and their codes, like every code not listed above, select BYPASS.
HIGHZ, CLAMP and the other optional instructions are not implemented either.
Because the mandatory boundary-scan instructions are missing, the TAP is a
block-level test port and does not by itself make the chip compliant with
IEEE 1149.1. The chip's own TAP or its test network has to reach it.
