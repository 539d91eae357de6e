Timing constraints
==================

The constraints time the cluster top (``rsi_cluster``) and the hardened
partition (``rsi_partition``) at the slow corner (SS, 0.63 V, 100 C) for setup
and at the fast corner (FF) for hold, with extracted parasitics. Times are in
ps and capacitances in fF, the units of the ASAP7 libraries.

Each level has one file per sign-off mode in ``constraints/rsi_partition/``
and ``constraints/rsi_cluster/``. A mode file sets the case analysis and the
core clock period, then reads the level's ``common.sdc``, which holds
everything that the modes share. The layout flow reads ``flow.sdc``. The
timing views are written from ``views.sdc``: at the partition it is the
flow's set, since the top uses those views in every mode, and at the top it
is ``func``, the mode of the hand-off views.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Levels
   * - core
     - ``clk``
     - 1,000 (10,000 in ``shift``)
     - both
   * - ring
     - ``ring_clk``
     - 10,000
     - both
   * - TAP
     - ``tck``
     - 40,000 (10,000 in ``shift``)
     - top

The three clocks are asynchronous to each other. Every clock has 30 ps of
setup and 8 ps of hold uncertainty. ``tck`` is timed in every mode of the top,
since the chip may reach the TAP while ``clk`` runs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - Purpose
   * - ``func``
     - both
     - 1,000
     - 0
     - 0
     - functional operation
   * - ``capture``
     - both
     - 1,000
     - 1
     - 0
     - at-speed scan capture, resets taken from their pins
   * - ``shift``
     - both
     - 10,000
     - 1
     - 1
     - scan shift, ``clk`` and ``ring_clk`` at 100 MHz
   * - ``bist``
     - both
     - 1,000
     - 0
     - 0
     - memory BIST with the bank inputs on the BIST controller
   * - ``tap``
     - top
     - 1,000
     - 0
     - 0
     - TAP access at 25 MHz while ``clk`` runs
   * - flow
     - both
     - 1,000
     - free
     - free
     - placement, clock tree and repair

The bank wrappers select the BIST controller by a register, not by a
constant, so ``func`` already times the BIST paths and ``bist`` needs no case
analysis on an inner pin. ``bist`` and ``tap`` therefore hold the same
constraints as ``func`` and are kept as modes of their own so that each
operating mode is signed off by name.

The flow leaves ``scan_en`` and ``test_mode`` free, so that placement and
repair see the shift paths, the capture multiplexers and the reset bypass
together. The two controls are static in every mode and change only between
shift and capture, so the flow bounds them by a maximum delay of 6,000 ps (the
10 ns shift period less the tester's 4 ns) and drops their hold check.

Derates and margins
-------------------

Cells and nets are derated by 5% early and late. The ``fakeram_256x64`` macro
has a typical view only and is derated by 10% each way at every corner, which
turns its 218 ps read into about 240 ps at the slow corner. The partition's
timing views are written for each corner, so the top derates the partition
instances by the common 5%. The macro's own delays inside those views rest on
the typical model, so every slack through a bank is an estimate.

The limits on transition, capacitance and fanout are those of the libraries.
Ports have none of their own, so the output ports are held to the cells'
320 ps transition, which keeps the flow from leaving a long wire to a port
without repeaters.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` of the
corner being timed, which stands for the neighbour's output buffer. The
timing views are written without drivers, because a view would count the
clock port's driver into every arc.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Load
     - Neighbour
   * - top
     - ``srch_*``
     - 3
     - engine input buffer (0.5) and 15 um of wire, since the engines abut
   * - top
     - ``row_ready``
     - 4
     - link source buffer (0.5) and 20 um of wire
   * - top
     - ring, ``tdo``, ``scan_out``
     - 10
     - chip-level buffer (0.5) and 50 um of wire
   * - partition
     - ``rf_credit``, ``bist_*``, ``scan_out``
     - 10
     - the top's first repeater (0.5) within 50 um
   * - partition
     - ``srch_*``
     - 3
     - the top's port buffer (0.5) across the south strip
   * - partition
     - ring
     - 4
     - the next partition's input buffer (0.5) across a channel, 20 um

The wire figures use the platform's average of 0.17 fF per um.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers, so
each port delay is set against the register nearest that mean once the clock
tree is built. The minimum delay of every port is 0.

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Basis
   * - ``row_*``
     - ``clk``
     - 450
     - 450
     - north inputs as specified; ``row_ready`` gets the same share back to
       the link source
   * - ``srch_*``
     - ``clk``
     - 400
     - 400
     - south outputs as specified; the engines abut, so their requests get
       the same 400 ps for their own register and drivers
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000
     - 4,000
     - 40% of 10 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16,000 (4,000 in ``shift``)
     - 16,000 (4,000 in ``shift``)
     - 40% of the ``tck`` period; ``tdo`` is launched on the falling edge,
       so it has 4,000 ps to leave (1,000 ps in ``shift``)
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4,000
     - 4,000
     - 40% of the 10 ns shift period

The partition's budgets follow from the top's floorplan and the slow-corner
figures below. They are estimates until the first placed timing of the top.

.. list-table:: Figures behind the partition's budgets (SS, derated)
   :header-rows: 1

   * - Item
     - Delay
   * - clock to output of a lightly loaded flip-flop
     - 100
   * - port buffer
     - 55
   * - AND gate at the top's ``srch_req_ready``
     - 25
   * - repeated wire (a large buffer every 100 um)
     - 70 per 100 um
   * - setup of the capturing flip-flop
     - 30

.. list-table:: Partition
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Derivation
   * - ``rf_*`` inputs
     - ``clk``
     - 400
     - The repeater register stands about half way from the crossbar at the
       die's centre to the partition, so the farthest pin is about 350 um
       from it: 100 + 245, rounded up.
   * - ``rf_credit``
     - ``clk``
     - 400
     - The credit return register stands half way as well: 245 of wire and
       30 of setup, rounded up.
   * - ``bist_start``
     - ``clk``
     - 600
     - The BIST sequencer sits at the centre, up to 700 um from the farthest
       partition's pin: 100 + 490, rounded up.
   * - ``bist_done``, ``bist_fail``
     - ``clk``
     - 550
     - To the sequencer's result registers at the centre: 490 of wire and
       30 of setup, rounded up.
   * - ``rst_n``
     - ``clk``
     - 250
     - The top's reset pipeline keeps one register per partition within
       about 100 um of its pin: 100 + 70 + 55, rounded up.
   * - ``srch_req_*`` inputs
     - ``clk``
     - 470
     - The top's 400, its port buffer (55) and about 10 um of wire in the
       south strip.
   * - ``srch_seg_*``
     - ``clk``
     - 470
     - As for the requests.
   * - ``srch_req_ready``
     - ``clk``
     - 500
     - As for the segments, with the top's AND gate that forces it low from
       the ``rst_n`` pin.
   * - ``ring_*``, ``part_id``, ``ring_rst_n``
     - ``ring_clk``
     - 4,000
     - 40% of 10 ns, as at the top. ``part_id`` is tied at the top.
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4,000
     - 40% of the shift period, as at the top.

``srch_req_ready`` follows ``rst_n`` through one gate inside the partition, so
that path has 1,000 - 30 - 250 - 500 = 220 ps for the two port buffers and the
gate.

Exceptions
----------

Every exception in the files has its reason in a comment above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels, modes
     - Reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - both, all sign-off modes
     - Fixes each mode's test controls. Neither is constant over all modes.
   * - ``set_max_delay -ignore_clock_latency`` of one core period, and
       ``set_false_path -hold``, between ``clk`` and ``ring_clk``, both ways
     - both, all modes
     - The clocks are asynchronous and meet only in the configuration
       transfer, the status synchronizer and the Gray-coded ``ERRORS`` count.
       One core period keeps the held value ahead of its synchronized request
       and the Gray bits within one count of each other. Hold has no meaning
       between unrelated edges.
   * - the same between ``clk`` and ``tck``, both ways
     - top, all modes
     - The BIST start level and the BIST done bit cross through
       synchronizers, and the fail bits are held from before done rises.
   * - ``set_max_delay -ignore_clock_latency`` of two core periods from
       ``rst_n``, ``set_false_path -hold``
     - top, all modes
     - The pin is asynchronous. It is synchronized inside and also forces
       ``row_ready`` and ``srch_req_ready`` low and gates each link's
       ``row_valid``, which must happen before the synchronized reset acts,
       two cycles after the pin at the soonest.
   * - the same from ``ring_rst_n``, 20,000
     - top, all modes
     - As ``rst_n``, in the ring domain: the pin forces ``ring_in_ready``
       low and gates ring node 8's ``ring_in_valid``.
   * - ``set_max_delay -ignore_clock_latency`` 40,000 from ``trst_n``,
       ``set_false_path -hold``
     - top, all modes
     - The pin clears the TAP asynchronously and is released while ``tms``
       holds Test-Logic-Reset, so one ``tck`` period bounds it.
   * - ``set_multicycle_path`` of 10 (hold 9) from ``scan_in`` and to
       ``scan_out``
     - both, at-speed modes and flow
     - Scan data moves only while shifting at 100 MHz, so at speed the scan
       ports keep the shift's 10 ns. The exceptions are set only once the
       chains are stitched, since before that the ports reach no register.
   * - ``set_multicycle_path`` of 10 (hold 9) to each partition's
       ``scan_in`` (with the partitions flat, to their entry latches)
     - top, at-speed modes
     - A partition's scan flip-flops take ``scan_in`` only with ``scan_en``
       at 1, so at speed the hop from the last register of a top segment
       keeps the shift's 10 ns. The ``clk`` registers of the segments that
       feed ``u_part0`` lie hundreds of micrometres from its pins, too far
       for one core cycle at SS. In ``shift`` the hop is timed as it runs.
   * - ``set_max_delay -ignore_clock_latency`` 6,000 from ``scan_en`` and
       ``test_mode``, ``set_false_path -hold``
     - both, flow only
     - See *Clocks and modes*.

No clock groups and no full false paths are used, so every path between
clocks keeps a bound.

Proof of the scan ports' multicycle paths
-----------------------------------------

The multicycle paths of the scan ports stand on two facts, which the check
``scan-paths`` of ``make checks`` (``signoff/checks/scan_paths.tcl``) proves
on the final netlists of both levels, in every mode at 1 GHz (partition:
``func``, ``capture``, ``bist``; top: those and ``tap``), under that mode's
constraints:

- Every register that ``scan_in`` reaches, through lockup latches, takes it on
  a scan input ``SI`` whose scan enable is 0 under the mode's case analysis. No
  register of the function captures scan data in these modes, so the value and
  timing of ``scan_in`` change nothing there. A latch or register that takes
  scan data on any other pin fails the check.
- Every ``scan_out`` bit has one start point, a chain end, and passes only
  buffers and inverters. The port carries scan data alone, which is strobed
  only while shifting at 100 MHz (*Interface*, top ports), so at speed it
  keeps the shift's ten cycles.

The check failed as it should on ``tests/cases/scan_paths``, where the lockup
latch behind ``scan_in`` also feeds the data input of a register
(``make checks-bad``).

Crossings
---------

Every crossing goes through the two-stage synchronizer wrapper (``rsi_sync``)
or is data held stable under a synchronized handshake.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Through
   * - both
     - ``ring_clk``: configuration request
     - ``clk``
     - ``u_config.u_transfer.u_request_sync``
   * - both
     - ``ring_clk``: held configuration value
     - ``clk``
     - loaded one cycle after the synchronized request
   * - both
     - ``clk``: acknowledge, loaded flag
     - ``ring_clk``
     - ``u_config.u_transfer.u_acknowledge_sync``,
       ``u_config.u_transfer.u_loaded_sync``
   * - partition
     - ``clk``: ``ERRORS`` in Gray code
     - ``ring_clk``
     - ``u_config.u_errors_sync``
   * - top
     - ``clk``: ``STATUS`` bits
     - ``ring_clk``
     - ``u_config.u_status_sync``
   * - top
     - ``tck``: ``MBIST_CTRL.start``
     - ``clk``
     - ``u_mbist.u_start_sync``
   * - top
     - ``clk``: BIST done
     - ``tck``
     - ``u_mbist.u_done_sync``
   * - top
     - ``clk``: BIST fail bits
     - ``tck``
     - held, read through the synchronized done
   * - top
     - ``rst_n``, ``ring_rst_n`` pins
     - ``clk``, ``ring_clk``
     - ``u_core_reset.u_sync``, ``u_ring_reset.u_sync``, and
       ``u_table_reset.u_sync``, which takes ``ring_rst_n`` to ``clk`` for the
       watermark table; in test mode the tester drives them as synchronous
       inputs through the bypass
   * - top
     - ``trst_n`` pin
     - ``tck``
     - asynchronous reset of the TAP controller, instruction and
       ``MBIST_CTRL``

Outside test mode the core reset's test-mode multiplexer keeps a redundant
term that joins the ``rst_n`` pin to the reset pipeline. ``test_mode`` = 0
masks it, so the pin acts only through the synchronizer.

The ``rst_n`` pin also reaches each link's input registers through the gate
on the link's ``row_valid``, and the ``ring_rst_n`` pin reaches ring node 8's
registers through the gate on ``ring_in_valid``, so that a link or the node
takes a transfer only when its port does. An edge that meets the pin's fall
may be taken or not, as by the source or the ring host, and the synchronized
reset clears the link or the node two to four cycles later. The sign-off
configuration lists both as crossings of scheme ``other`` with that reason.

At the top, each top scan segment ends on a ``clk`` register that drives the
``scan_in`` pin of a partition, so the hop is a ``clk`` path in every mode and
no crossing. The scan-path check proves, for the scan ports and for every
partition's ``scan_in``, that scan data reaches only scan inputs whose enable
is 0 at speed, which is the ground of both multicycle paths.

Scan chains
-----------

In ``shift`` the tester pulses ``clk``, ``ring_clk`` and ``tck`` together at
100 MHz, so ``tck`` is timed at the shift rate there. The chains cross between
the clocks through lockup latches, each on the clock of the register ahead of
it, and the crossing exceptions above apply there too. The timing therefore
bounds those hops for setup and leaves their hold to the lockup latch, which
gives half a shift period. A chain begins on a ``clk`` register and each top
segment ends on one, so the scan ports and the hop into a partition's
``scan_in`` are timed with their hold like any other shift path. The flat
check of each partition's scan entry in ``shift`` times that hop with the
crossing exceptions taken back, and fails when a register of another clock
feeds it.
