Flat timing
===========

``make check-flat-timing`` reads each level's final netlist and parasitics from
the sign-off runs (``build/signoff/NAME/layout/final.v`` and
``parasitics/CORNER.spef``), links ``rsi_cluster`` with the partition's netlist
in all eight instances, reads the top's SPEF and the partition's into each
instance, and times every mode at SS and FF with the top's constraints,
propagated clocks and 10% derate on the SRAM, which has a typical view only.
No level has been routed and signed off yet, so each of the ten checks fails
at its first missing file::

   CHECK flat_func_SS FAIL cannot run: missing /work/main/build/signoff/rsi_cluster/layout/final.v

The script was tried on the case in ``tests/cases/flat_timing``, two
partitions of two flops under a top, with parasitics at both levels. The
layout tool and the plain timer gave the same result, setup -0.138 ns against
a 40 ps clock and every driver annotated. The layout tool links the partitions
as modules only with ``link_design -hier``, which ``read_spef -path`` needs,
and it has no ``sta::set_path_divider``, so the script uses
``set_hierarchy_separator``.

A dry run on the placed netlists of both levels, with a one-net SPEF standing
in for the parasitics of each, linked the hierarchy and read ``func.sdc`` in
7 s with four threads. Its slack means nothing: the netlists have no clock
tree, and 191,373 drivers have no parasitics, which fails the check by
itself.

Untried: real parasitics of a partition read with ``-path``, where the
boundary nets are split between the two files, and the divider of a SPEF whose
flat names hold slashes.

Setup judged apart at the lockup latches
----------------------------------------

On r17 and c25 the check printed ``setup -0.000 ns`` at SS in every 1 GHz
mode. The worst setup path ended at a partition's scan lockup latch, for
example ``u_part5/scan_lockup_1_0`` from ``u_crossbar.g_output[5].beat[36]``
through the partition's ``scan_in``, which borrows 45.7 ps. A latch that
borrows has zero slack by construction, so the figure said nothing about the
flip-flops, and nothing about the paths that carry the borrowed time on.

``flat_timing.tcl`` now gives three setup figures in each mode and corner,
and fails if any of them, the hold figure or the annotation count is
negative or missing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Paths
   * - at flops, macros and ports
     - every path end that is not a latch
   * - from latches
     - every path through a latch output, borrowed time included
   * - at latches
     - every path that ends at a latch, with the largest borrow and the
       limit of that latch
   * - hold
     - every path end, as before

A design with latches but no constrained path into or out of them, or no
borrow report at their ends, fails as well. The log holds the worst path of
each part. Figures are now printed in ps.

``make -f signoff/checks.mk check-flat-timing CHECKS_THREADS=4`` ran with
``TOP_SIGNOFF`` and ``PARTITION_SIGNOFF`` set to the sign-off outputs of the
``make signoff`` clone of ``d04ccbe`` (r17 and c25, the outputs of the fourth
round in *Own checks on the final netlists*), in 3 minutes. All ten items
pass:

.. code-block:: text

   CHECK flat_func_SS PASS setup +31.8 ps at flops, macros and ports, +176.4 ps from latches, +0.0 ps at latches borrowing up to 144.3 of 454.9 ps (58 latches), hold +23.8 ps, 0 drivers without parasitics
   CHECK flat_shift_SS PASS setup +3442.5 ps at flops, macros and ports, +4676.4 ps from latches, +4355.7 ps at latches borrowing up to 0.0 of 4954.9 ps (58 latches), hold +23.8 ps, 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +260.1 ps at flops, macros and ports, +339.3 ps from latches, +113.7 ps at latches borrowing up to 0.0 of 496.9 ps (58 latches), hold +1.1 ps, 0 drivers without parasitics
   CHECK flat_shift_FF PASS setup +3703.7 ps at flops, macros and ports, +4839.3 ps from latches, +4613.7 ps at latches borrowing up to 0.0 of 4996.9 ps (58 latches), hold +1.1 ps, 0 drivers without parasitics

``capture``, ``bist`` and ``tap`` give the lines of ``func`` at both corners.

.. list-table:: Setup at SS and FF in the 1 GHz modes, r17 and c25
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SS, one worst slack
     - -0.000 ns, a latch end
     -
   * - SS, at flops, macros and ports
     -
     - +31.8 ps
   * - SS, from latches
     -
     - +176.4 ps
   * - SS, at latches
     -
     - 0.0 ps, borrowing up to 144.3 ps of 454.9 ps
   * - FF, one worst slack
     - +0.114 ns, a latch end
     -
   * - FF, at flops, macros and ports
     -
     - +260.1 ps
   * - FF, from latches
     -
     - +339.3 ps
   * - FF, at latches
     -
     - +113.7 ps, no borrow
   * - Hold, SS and FF
     - +0.024 ns, +0.001 ns
     - +23.8 ps, +1.1 ps

The 58 latches are the lockup latches, six in each partition and ten in the
top. The worst path at SS to a flip-flop is a link input,
``row_picture[8]`` to ``g_link[2].u_link.g_entry[0].stored[128]``, whose
input budget counts from the mean clock arrival of all registers. The
largest borrow is at ``u_part2/scan_lockup_0_0``, 144.3 ps on the top's chain
from ``u_watermark.entry[5][4]`` into the partition's ``scan_in``. The worst
path from a latch leaves ``u_part3/scan_lockup_2_0`` at its opening edge for
the next scan input, with 176.4 ps to spare. A separate session on the same
inputs (``func`` at SS) timed the edge-triggered data pins, the outputs and
the SRAM inputs by name and found +31.8 ps on the same path, +107.5 ps at
``row_ready[6]`` and +130.1 ps at a bank's ``wd_in``, in agreement with the
figure at flops, macros and ports.

Both bad inputs fail (``make checks-bad``, *Own checks on their bad
inputs*). The 40 ps clock has no latch. The new case in
``tests/cases/flat_timing_latch`` puts a latch in each of two partitions whose
input path borrows 10.7 ps and whose output path then misses the next flop
by 119.3 ps:

.. code-block:: text

   CHECK bad_flat_func_SS PASS caught a 40 ps clock across two partitions (tests/cases/flat_timing): setup -137.8 ps at flops, macros and ports, no latch, hold -16.2 ps, 0 drivers without parasitics
   CHECK bad_flat_func_SS PASS caught a latch whose output path misses after it borrows (tests/cases/flat_timing_latch): setup -119.3 ps at flops, macros and ports, -119.3 ps from latches, +0.0 ps at latches borrowing up to 10.7 of 141.9 ps (2 latches), hold +33.8 ps, 0 drivers without parasitics

A path from a latch also ends at a flip-flop, a port or another latch, so a
miss there is always seen in one of the other figures as well, as in the
latch case. The figure shows where the borrowed time goes, and it cannot fail
alone. The borrow is read from the report text of each latch end, and a latch
end whose report holds no borrow lines fails the check rather than passing it.

Not run yet: the check on its default inputs in ``build/signoff``, which waits
for the top's rebuilt layout and its sign-off run.

Hold floor for release 1.2
--------------------------

Release 1.2 must keep at least +5 ps of hold at FF across the hierarchy, a
margin for crosstalk, which is not analysed. The make variable
``FLAT_HOLD_MIN_PS`` sets the least hold slack in ps that each session
accepts, and release 1.2 must be checked with ``FLAT_HOLD_MIN_PS=5``. The
default is 0, which keeps the verdicts and lines of releases 1.0 and 1.1. A
floor above 0 is printed after the hold figure, for example ``hold +1.9 ps
(floor +5.0 ps)``, and a worst hold slack below it fails the session. The
slack is compared before rounding, so +4.96 ps is shown as +5.0 ps and still
fails a 5 ps floor.

The floor applies in every mode at both corners. Only FF needs it, but SS
holds +23.8 ps on release 1.1, so one value serves both. A value that is not
a plain number of ps, 0 or more, fails each session as unable to run. Four
such values were tried on ``b32ce2a`` with ``FLAT_MODES=func
FLAT_CORNERS=FF``, and a direct run of the script without the variable gave
the line of the empty value:

.. code-block:: text

   CHECK flat_func_FF FAIL cannot run: the hold floor FLAT_HOLD_MIN_PS is 'abc', not a number of ps, 0 or more
   CHECK flat_func_FF FAIL cannot run: the hold floor FLAT_HOLD_MIN_PS is '', not a number of ps, 0 or more
   CHECK flat_func_FF FAIL cannot run: the hold floor FLAT_HOLD_MIN_PS is '-1', not a number of ps, 0 or more
   CHECK flat_func_FF FAIL cannot run: the hold floor FLAT_HOLD_MIN_PS is '5 ps', not a number of ps, 0 or more

``make -f signoff/checks.mk check-bad-flat-hold`` is the floor's bad input.
It times release 1.1's sign-off outputs (``build/signoff/rsi_partition_eco1``
and ``build/signoff/rsi_cluster_eco1``) in ``func`` at FF under a 5 ps floor.
It is caught only by a failing line whose setup and hold figures are all
positive and whose drivers are all annotated, so that nothing but the floor
can have failed it. The target needs release 1.1's outputs in
``build/signoff``, which a clean build of release 1.2 does not make, so it is
not part of ``make checks-bad``.

The runs below were made on ``b32ce2a`` with ``CHECKS_THREADS=4`` and
``CHECKS_BUILD=build/checks_flat_hold``, and with
``PARTITION_SIGNOFF=build/signoff/rsi_partition_eco1`` and
``TOP_SIGNOFF=build/signoff/rsi_cluster_eco1`` for ``check-flat-timing``:

.. list-table::
   :header-rows: 1

   * - Command
     - Floor
     - Result
   * - ``check-bad-flat-hold``
     - 5 ps
     - ``flat_func_FF`` fails with hold +1.9 ps, the case is caught, 19 s
   * - ``check-flat-timing``
     - 0
     - all ten items pass, hold +1.9 ps at FF and +23.8 ps at SS, in 3
       minutes, and the lines equal those of ``make checks-eco1``
   * - ``check-flat-timing FLAT_CORNERS=SS FLAT_HOLD_MIN_PS=5``
     - 5 ps
     - all five items pass, hold +23.8 ps (floor +5.0 ps)
   * - ``check-bad-flat-timing``, ``check-bad-flat-timing-latch``
     - 0
     - both caught, lines unchanged

.. code-block:: text

   CHECK flat_func_FF FAIL setup +260.6 ps at flops, macros and ports, +315.9 ps from latches, +114.1 ps at latches borrowing up to 0.0 of 496.9 ps (58 latches), hold +1.9 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK bad_flat_func_FF PASS caught release 1.1's sign-off outputs under a 5 ps hold floor: setup +260.6 ps at flops, macros and ports, +315.9 ps from latches, +114.1 ps at latches borrowing up to 0.0 of 496.9 ps (58 latches), hold +1.9 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +260.6 ps at flops, macros and ports, +315.9 ps from latches, +114.1 ps at latches borrowing up to 0.0 of 496.9 ps (58 latches), hold +1.9 ps, 0 drivers without parasitics

The first line is the session's own (``bad-flat-hold/timing.log``), the
second the bad case's verdict and the third the floor-0 run on the same
inputs. Not run: the floor at FF in the
modes other than ``func`` (at floor 0 they hold the same +1.9 ps), and the
check on release 1.0's outputs, whose lines at floor 0 have the format shown
here for release 1.1.

Release 1.2 against its floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the compact top k26 (``make checks-compact`` in the release run on
``820f508``) the check failed in every mode at FF, hold +3.2 ps against the
+5.0 ps floor, on the input ``srch_req_valid[7]`` into ``u_part7`` (record
*Release 1.2: make signoff from a clean checkout*). The hold ECO on k26's
routes (k27, record *k01 to k27*) puts one delay cell on that input. ``make
checks-compact`` on the working checkout's sign-off outputs of k27 (commit
``b4753f0``'s scripts, whole ``--record`` run of the top and of the
partition e1) then passed 64 of 64:

.. code-block:: text

   CHECK flat_func_SS PASS setup +50.6 ps at flops, macros and ports, +102.0 ps from latches, +0.0 ps at latches borrowing up to 189.0 of 476.5 ps (57 latches), hold +5.6 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +260.1 ps at flops, macros and ports, +316.8 ps from latches, +84.4 ps at latches borrowing up to 0.0 of 489.1 ps (57 latches), hold +6.3 ps (floor +5.0 ps), 0 drivers without parasitics

The other four modes read the same hold. The worst end at FF is now the
link input ``row_valid[6]`` (+6.3 ps); the ECO's path holds +14.4 ps.
