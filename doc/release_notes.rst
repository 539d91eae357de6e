Release notes
=============

Alicante-RSI is released as two signed-off layouts, the partition
``rsi_partition`` and the top ``rsi_cluster`` that holds eight copies of it.
Each release is named by a commit. ``make signoff`` builds and judges the
newest release, 1.5, from a clean checkout, and ``make signoff-1.4``, ``make
signoff-1.3``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make
signoff-release`` the earlier ones.

Release 1.5
-----------

Release 1.5 keeps release 1.4's partition e1 and changes its routed top e4 by
one scripted ECO (e5, record *Top e5*). Ring node 8's ``ring_in_valid`` is
gated by the ``ring_rst_n`` pin, as the port's ``ring_in_ready`` is, so the
node takes a flit only when the ring port transfers it. In release 1.4 the
node could take a flit in the two to four ``ring_clk`` cycles between the
pin's fall and the synchronized ring reset; a ``WM_RESET`` data flit taken
there could reach the core domain through a configuration transfer that
started in those cycles and clear a watermark entry that the ring reset must
keep. The change is ``eco/rtl4.patch``, with the testbench's
``eco/tb4.patch``, whose ``ring_reset`` run now cuts ``WM_RESET`` writes with
ring resets and fails on release 1.4's RTL. One AND gate is added behind the
port's input buffer and 3 nets routed again; the top's timing is unchanged
(setup +27.2 ps at SS, hold +8.7 ps at FF).

On a clean checkout of ``3e0ef93`` (the layouts and the partition's run built
at ``1948d86``, whose build inputs are the same) the steps of ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS
rsi_partition_eco1`` (30 checks) and ``SIGNOFF PASS rsi_cluster_eco4`` (31
checks): setup +27.2 ps at SS, hold +8.7 ps at FF, drop 1.34%, 466.40 mW, 0
DRC on the drawn windows, lines and branches 100%, mutants 96.7% and control
90%. Its own checks passed 66 of 66, with flat setup +28.8 ps at SS and flat
hold +8.7 ps at SS and +6.7 ps at FF. The README gives the table.

.. image:: images/rsi_cluster_eco4.png
   :width: 560
   :alt: routed top e5

Release 1.4
-----------

Release 1.4 keeps release 1.3's partition e1 and changes its routed top e3 by
one scripted ECO (e4, record *Top e4*). Each link's ``row_valid`` is gated by
the ``rst_n`` pin, as the port's ``row_ready`` is, so a link takes a beat only
when its port transfers it. In release 1.3 a link could take a beat in the
two to four cycles between the pin's fall and the synchronized reset, which
the kept watermark table then counted, and a ``row_last`` beat transferred
after the reset set ``STATUS[1]``. The change is ``eco/rtl3.patch``, with the
testbench's ``eco/tb3.patch``, whose ``core_reset`` run now holds last beats
on the links through core resets and fails on release 1.3's RTL. Eight AND
gates are added behind the ports' input buffers and 20 nets routed again;
the top's setup slack falls from +46.3 to +27.2 ps at SS on the valid's path.

On a clean checkout of ``b3c8560`` (the layouts and the partition's run built
at ``192bfc3``, whose build inputs are the same) the steps of ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS
rsi_partition_eco1`` (30 checks) and ``SIGNOFF PASS rsi_cluster_eco3`` (31
checks): setup +27.2 ps at SS, hold +8.7 ps at FF, drop 1.34%, 466.40 mW, 0
DRC on the drawn windows, lines and branches 100%, mutants 96.7% and control
90%. Its own checks passed 66 of 66, with flat setup +28.8 ps at SS and flat
hold +8.7 ps at SS and +6.7 ps at FF. ``make signoff-1.4`` builds and
judges it again; its ECO script and patches stay in the build, since release
1.5 starts from its routed top.

.. image:: images/rsi_cluster_eco3.png
   :width: 560
   :alt: routed top e4

Release 1.3
-----------

Release 1.3 keeps release 1.2's partition e1 and its compact top k27, and
changes the top by scripted ECOs on its routed database (e2, then e3; record
*Top e2 and e3*):

* A core reset alone keeps the watermark table and the owners of the tags,
  so a finished picture is searched after the reset as before it and a
  picture that streams through it counts no false skip. The table is cleared
  only while both resets are in force, as at power-up, or by ``WM_RESET``
  (*Interface*, Effect of the resets and Watermark table). The change is
  ``eco/rtl2.patch`` with the testbench's ``eco/tb2.patch``.
* Every top scan segment ends on a ``clk`` register, with the ``ring_clk``
  and ``tck`` registers behind lockup latches on their own clocks, so the
  hop into each partition's ``scan_in`` is a ``clk`` path. In ``shift``
  ``tck`` is timed at the shift rate, and at speed the hop into a partition
  gets the ten cycles of a shift, as the scan ports do (*Timing
  constraints*, Scan chains).
* e3 adds one delay cell ahead of each of three link entry registers whose
  flat hold at SS read +2.6 to +4.7 ps on e2, under the +5 ps floor.

The partition's layout, the top's outline, pins, placement and routes of
release 1.2 stay; 101 cells are added and 186 nets routed again.

On a clean checkout of ``42ed2e0`` the steps of ``make signoff`` with
``SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS rsi_partition_eco1`` (30
checks) and ``SIGNOFF PASS rsi_cluster_eco2`` (31 checks): setup +46.3 ps
at SS, hold +8.7 ps at FF, drop 1.34%, 466.40 mW, 0 DRC on the drawn windows,
lines and branches 100%, mutants 96.7% and control 95%. Its own checks passed
66 of 66, the flat hold +6.5 ps at SS and +6.7 ps at FF among them. The
partitions' scan entries, timed in ``shift`` as the tester pulses the clocks,
read +183.4 ps at SS and +82.5 ps at FF, each fed from ``clk``; on release
1.2 the same check reads -70.9 ps with nine entries fed from ``ring_clk`` or
``tck``. The README gives the table.

.. image:: images/rsi_cluster_eco2.png
   :width: 560
   :alt: routed top e3

Release 1.2
-----------

Release 1.2 keeps release 1.1's partition e1 and the top's synthesized
netlist, ports, pin order, budgets and clocks, and lays the top out again on
a north strip of 52.11 um instead of 66.96 um: 1,366.092 x 166.050 um, 226,840
um2 against 247,126 um2 (*Top floorplan*, Compact top; *Integration notes*,
Release 1.2). The arrangements that were tried, their congestion, the routed
layout k26 and its hold ECO k27 are in the record *k01 to k27*.

``make signoff`` now builds release 1.2, and ``make signoff-1.1`` release 1.1.
A first ``make signoff SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12
CLUSTER_SIGNOFF_JOBS=12`` on a clean checkout of ``820f508`` (75 minutes)
ended in ``SIGNOFF PASS`` at both levels, and it was the first whole sign-off
of the ``errors`` run as changed after release 1.1 (partition mutants 93.3%
and control 100%, top 93.3% and 90%, gate-level runs passing at both
levels). Its own checks passed 59 of 64: flat timing held +3.2 ps at FF
against the +5 ps floor on the input ``srch_req_valid[7]`` into ``u_part7``,
so release 1.2 was not declared on that commit.

A scripted ECO on the routed top (``scripts/compact_eco.tcl``, stage
``compact-final``) then put one delay cell on that input: flat hold at FF
+6.3 ps, the top's own figures unchanged. Release 1.2 is declared on commit
``3f253d4``: the same command on a clean checkout of it ended in ``SIGNOFF
PASS rsi_partition_eco1`` (30 checks) and ``SIGNOFF PASS
rsi_cluster_compact`` (31 checks), and ``make checks-compact`` passed 64 of
64 (85 minutes, record *Release 1.2: make signoff from a clean checkout*). The
README gives that run's table.

.. image:: images/rsi_cluster_compact.png
   :width: 560
   :alt: routed compact top k27

Release 1.1
-----------

Release 1.1 lets a ring write of any value clear a partition's ``ERRORS``
count. The other registers, the ports, the ring and both six-cycle latencies
are those of release 1.0. The write sets a clear flag in the ring domain, the
next configuration transfer carries it beside ``RANGE``, and the core clears
its count at the edge that loads that transfer. Reads of ``ERRORS`` show 0
while a clear or a core reset settles, never a mixture of two counts, which
release 1.0 can show during a core reset (*Interface*, Clearing ERRORS and
Release 1.0; *Design review*, E1 to E4).

Sources and layouts
~~~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` stay at release 1.0, so that ``make`` builds it exactly.
The change is ``eco/rtl.patch`` (the partition's configuration block, and four
outputs of ``rsi_config_transfer`` that the top's instance leaves open) and
``eco/tb.patch`` (the reference model and a twelfth run, ``errors``), which
``make eco1-source`` applies to a copy in ``build/eco1/src``. The layouts are
an ECO on the routed databases of release 1.0 (``flow/eco1.mk``).

The partition e1 is r17 with 62 cells added (10 scan flops and 52 gates)
wired to release 1.0's nets. No cell of r17 is removed, moved or resized, and
the sign-off command counts 128 nets routed again. The new ring flops join
chain 3, and the chain cuts move, so the four chains hold 1,049 flops each.
The abstract written from e1 equals r17's byte for byte (record *Partition e1:
the ERRORS clear as an ECO on r17*).

The top e1 keeps c25's database and DEF, merges the GDS anew around e1's and
is timed with e1's views. No boundary path missed, so the top got no ECO stage
(record *Top e1: release 1.1's top*). ``make eco1-layout eco1-check-floorplan``
on a clean checkout of ``30847dc`` built the final DEFs of r17, c25 and both
e1 levels, e1's chain list and its abstract, all equal byte for byte to those
that were signed off, in 10 minutes 17 seconds.

``make views-eco1`` writes release 1.1's hand-off views into
``build/views_eco1`` in 2 minutes on the built layouts. Its chain lists hold 4
chains of 1,049 flops in the partition and 32 chains of 1,247 to 1,248 at the
top, and the partition has 99 ``ring_clk`` registers against release 1.0's 89.

Sign-off
~~~~~~~~

Release 1.1 is declared on commit ``44e310e``. ``make signoff
SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12 CLUSTER_SIGNOFF_JOBS=12`` on a
clean checkout of it, with an empty home folder, an empty ``build/`` and the
locked limits beside it, built r17 and c25, applied the ECO at both levels, ran
the sign-off command with the release bars and then ``make checks-eco1``. It
took 2 hours 45 minutes, and its layouts equal byte for byte those of the
working checkout's runs (record *Release 1.1: make signoff from a clean
checkout*).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition e1, ``signoff/rsi_partition_eco1.toml``
     - ``SIGNOFF PASS rsi_partition_eco1``, 30 passed, 22 minutes
   * - Top e1, ``signoff/rsi_cluster_eco1.toml``
     - ``SIGNOFF PASS rsi_cluster_eco1``, 31 passed, 2 hours 13 minutes
   * - ``make checks-eco1``
     - 64 passed, 0 failed

The working checkout's runs on the same layouts (``make
eco1-partition-signoff`` and ``make eco1-cluster-signoff`` with
``SIGNOFF_FLAGS=--record``, scripts of ``277526a``) passed 29 and 30 checks,
with ``record`` not applicable in a run that writes it. They wrote the rows of
``runs/signoff.csv`` that the release run's ``record`` check compared, and gave
the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition (e1)
     - Top (e1)
   * - Setup slack, SS with 5% OCV, every mode
     - >= 0
     - +64.4 ps
     - +41.2 ps
   * - Hold slack, FF, every mode
     - >= 0
     - +9.5 ps
     - +0.9 ps
   * - Flat timing across the hierarchy, SS and FF
     - >= 0
     -
     - setup +31.5 ps at SS at flip-flops, macros and ports, +112.1 ps from
       latches, 0.0 ps at lockup latches that borrow (at most 144.2 ps); hold
       +1.9 ps at FF and +23.8 ps at SS (own check)
   * - Static IR drop at the peak load, SS
     - 0.6% / 1.8%, 2.4% together (3% at 1.25 times the load)
     - 0.41%
     - 0.90% VDD, 0.88% VSS; 1.30% together, 1.63% at 1.25 times (own check)
   * - Power at the peak load, SS
     -
     - 54.87 mW
     - 464.77 mW with the partitions
   * - DRC
     - 0
     - 0 on the windows that the run draws
     - 0 on the windows that the run draws
   * - Cells added, removed, moved; nets routed again
     - at most 62, 0, 0; at most 140 (partition); none added or removed (top)
     - 62, 0, 0; 128
     - 0, 0 (the DEF is c25's byte for byte)
   * - Scan chains
     - within one flop (partition), 2% (top)
     - 4 chains of 1,049 (own check)
     - 32 chains of 1,247 to 1,248, 0.08% (own check)
   * - BIST on the final netlist, four-state reset
     - passes
     - passes (gate-level runs of the sign-off)
     - passes on the final netlists of both levels (own check)
   * - Coverage, lines and branches
     - 90%
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 90%, 85%

"Own check" marks ``make checks-eco1`` within the release run. Flat hold at FF
reads +1.9 ps against release 1.0's +1.1 ps, and the setup from latches
+112.1 ps against +176.4 ps, because the moved chain cuts give the entry
latches of chains 1 to 3 other first flops. Both changes lie in scan
connections, not in functional paths.

CI runs the function and early checks of release 1.1 on every landing (``make
function-eco1``, ``make early-eco1``), and release 1.0's function runs moved to
``make function-release``. ``make ci`` in this form passed on clean checkouts
of ``b70efe1`` and ``fc3188c`` (7 passed, 0 failed, 23 and 19 minutes on a busy
machine) and of ``9212384`` with an empty home folder (7 passed, 0 failed, 15
minutes).

After the release
~~~~~~~~~~~~~~~~~

Commits after ``44e310e`` add ``make eco1-faults`` (outside sign-off and CI),
change the ``errors`` run and change documents and records. The ``errors`` run
was changed twice, in the bench only, with the design untouched. Its skips
that set up an exact count now wait for a clear's bound, since the bench had
rejected a legal design whose clear is loaded ten ring cycles late. It now
also clears every partition, which catches a mutant of the read mask that the
top's draw had kept. ``make eco1-faults`` runs it on 17 kept faults, which all
fail it, and 3 legal variants, which pass (record *Release 1.1 errors run on
deliberate faults*).

With the changed bench the partition's function checks pass with 28 of 30
mutants caught (29 before, the one lost being a legal delay of the clear) and
20 of 20 control mutants. The top's draw catches 28 of 30 (27 before) and 17
of 20 control mutants, and the gate-level runs pass at both levels. These are
``--only`` runs of the sign-off command in the working checkout. The whole
sign-off was not repeated on this bench.

Open at release
~~~~~~~~~~~~~~~

The top's hold margin at FF is +0.9 ps, as in release 1.0. The DRC deck runs on
sampled windows, the SRAM's timing view is typical only, and crosstalk is not
analysed. The bench cannot tell a clear applied one core cycle after its
loading edge from a transfer one cycle slower, since no port shows that edge,
and metastability is not simulated (*Verification plan*, Release 1.1: the
errors run).

Release 1.0
-----------

Release 1.0 is commit ``bc07f3e``. It holds the partition r17 and the top c25,
the layouts that the flow builds at commit ``d04ccbe`` from the RTL of commit
``c39a305``. The commits between ``d04ccbe`` and ``bc07f3e`` change documents,
records, the layout picture, the pending list and the top flow's default
thread count. ``make signoff-release`` runs its sign-off as it was run.

Sign-off
~~~~~~~~

``make signoff`` of commit ``d04ccbe`` (now ``make signoff-release``) ran as
one command on a clean clone of that commit with an empty home folder and an
empty ``build/``, with ``SIGNOFF_FLAGS=--record CLUSTER_THREADS=12
CLUSTER_SIGNOFF_JOBS=12 PARTITION_SIGNOFF_JOBS=12``. It built both levels to
GDS and took 3 hours 11 minutes (record *Top sign-off*, make signoff on c25,
from a clean checkout):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition r17, ``signoff/rsi_partition.toml``
     - ``SIGNOFF PASS rsi_partition``, 27 passed
   * - Top c25, ``signoff/rsi_cluster.toml``
     - ``SIGNOFF PASS rsi_cluster``, 28 passed
   * - ``make checks``
     - 64 passed, 0 failed

``lock`` was not applicable in either run, since the clone had no locked limits
beside it, and ``record`` is not applicable in a run that writes the record.
The run wrote ``runs/signoff.csv``. Both levels were also judged with the
release bars:

- ``signoff run signoff/rsi_partition.toml --release`` on r17 ended in
  ``SIGNOFF PASS`` with 29 checks, ``record`` among them, in 68 minutes
  (record *Top sign-off*, Whole run on c24).
- ``signoff run signoff/rsi_cluster.toml -j 8 --release`` on c25 ended in
  ``SIGNOFF PASS rsi_cluster`` with 30 checks, ``lock``, ``levels`` and
  ``record`` among them, with nothing open and every figure as in the whole
  run, in 2 hours 41 minutes. It ran in the working checkout at ``c3bb580``,
  whose release 1.0 scripts, constraints, configuration, RTL and bench equal
  those of ``bc07f3e`` (record *Top c25: the release run*).

The top's layout depends on the thread count of its flow. c25 is the layout at
12 threads, and the same scripts gave the same c25 twice at 12 threads. Since
then 12 is the top flow's default thread count (``CLUSTER_THREADS``), so that a
plain build gives c25. The partition's stays at 8, at which r17 was built.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition (r17)
     - Top (c25)
   * - Setup slack, SS with 5% OCV, every mode
     - >= 0
     - +64.4 ps
     - +41.2 ps
   * - Hold slack, FF, every mode
     - >= 0
     - +9.5 ps
     - +0.9 ps
   * - Flat timing across the hierarchy, SS and FF
     - >= 0
     -
     - setup +31.8 ps at SS at flip-flops, macros and ports, +176.4 ps from
       latches, 0.0 ps at scan lockup latches that borrow (at most 144.3 ps);
       hold +1.1 ps at FF and +23.8 ps at SS (own check)
   * - Static IR drop at the peak load, SS
     - 0.6% / 1.8%, 2.4% together (3% at 1.25 times the load)
     - 0.41%
     - 0.90% VDD, 0.88% VSS; 1.30% together, 1.63% at 1.25 times (own
       check)
   * - Power at the peak load, SS
     -
     - 54.9 mW; 52.4 mW over the whole workload run
     - 464.7 mW with the partitions; 437.9 mW over the whole workload run
       on c24 (*Design plan*, Power window)
   * - DRC, no rule beyond a stock block's
     - 0
     - 0 on the 36 of 176 windows that the run draws; the ``M4.S.2`` rule
       alone over the whole GDS, 0
     - 0 judged on the 521 of 2,603 windows that the run draws
   * - Utilization, outline
     - 54%, die area at most 16,843 / 247,127 um2
     - 53.8%, 159.948 x 105.300 um = 16,842.5 um2
     - 1,366.092 x 180.900 um = 247,126 um2, channels 9.4 um
   * - Routing layers
     - M6 / M7, power M8 and M9 at the top
     - M6
     - M7, mesh on M8 and M9
   * - Placed cells
     - about 200,000 in all
     - 19,480 each
     - 45,213, of them 5,842 hold cells, 5,163 port buffers and 10,416
       repair cells; 201,053 in all (``scripts/cell_report.py``)
   * - SLVT share of cells
     - <= 28%
     - 0.3% (own check)
     - 0% (own check)
   * - Scan chains within 2% of the mean
     - 2%
     - 4 chains of 1,046 to 1,047 (own check)
     - 32 chains of 1,244 to 1,246, 0.12% (own check)
   * - BIST on the final netlist
     - passes, 64 macros
     - passes (gate-level runs of the sign-off)
     - passes on the final netlists of both levels, injected failure caught
       (own check)
   * - North pin to SRAM write, read request to segment
     - <= 6 cycles each
     - 6 and 6 (testbench, latency run)
     -
   * - Read cycles lost per window step
     - <= 128
     - 56 (testbench, workload run)
     -
   * - Coverage, lines and branches
     - 90%
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 85%, 70%
     - 90%, 100%
     - 90%, 85%

Figures without a note come from the sign-off command's whole runs in that
``make signoff``, and "own check" marks its ``make checks`` step. The flat
timing row comes from the flat check of commit ``7577d6b``, run again on that
``make signoff``'s outputs. The check had printed one setup figure, whose worst
end was a lockup latch that borrows, so that it read 0.0 ps and said nothing
(record *Flat timing*, Setup judged apart at the lockup latches).

The hold margins at FF are thin at the top, +0.9 ps in its sign-off and +1 ps
flat, on the link inputs. The balance buffers ahead of the partitions' clock
pins traded 2.8 ps of the top's own hold margin (c24: +3.7 ps) for the 14 ps
that flat timing lacked (record *c25: the partitions' registers balanced with
the top's*). No violation was left after routing at either level, so release
1.0 needed no timing ECO. The last repair is the route stage's own, on the
extracted routes.

``make views`` builds release 1.0's hand-off views in ``build/views``: GDS,
LEF, Liberty and SPEF at SS and FF, netlists, constraints, clock insertion
delays and scan chain lists (*Integration notes*, Views). It took about 3
minutes with 4 threads on r17 and c24, and 10 minutes in all from a clean
checkout, where it lays out both levels first.

``make ci`` passed on clean checkouts of ``3492b6a``, ``3167de7``, ``f3f72cb``
and ``12b4e9d`` with an empty home folder (7 passed, 0 failed, 28, 24, 28 and
24 minutes).

Open at release
~~~~~~~~~~~~~~~

No item is open in release 1.0, and ``signoff/pending`` is empty. The DRC deck
runs on sampled windows, and figures that rest on the SRAM's typical-only
timing view (bank paths, bank power) are estimates. A read of ``ERRORS``
during a core reset can return a mixture of two counts, which release 1.1
removes (*Interface*, Release 1.0).

RTL freeze
----------

The RTL is frozen at commit ``c39a305``, the last change to ``rtl/``, against
which every whole sign-off run judged the layouts. A change to the RTL needs a
reason from a report, a review or a failing test, written in its commit
message. Release 1.1 leaves ``rtl/`` as it is and carries its change as a
patch.

At the freeze the outlines became goals on ``die_area_um2``:

- partition: 159.948 x 105.300 um = 16,842.5 um2. The core holds the cells
  and the eight SRAM macros at 54% utilization on an outline of about 1.5:1,
  with its edges snapped to the routing tracks and the cell rows.
- top: 1,366.092 x 180.900 um = 247,126 um2. The eight partitions stand in one
  row with seven channels of 9.396 um, the port strip along the south edge and
  the strip for the link inputs, crossbar and repeaters along the north edge.
