Top e2 and e3: the watermark table's reset, the scan segments' ends and a hold ECO on k27
=========================================================================================

e2 is release 1.3's top: the routed compact top k27 (release 1.2) with two
changes written by ``scripts/eco2_cluster.tcl`` on its routed database
(``make eco2-cluster``, 7 threads, under a minute, then the flow's GDS merge).
The partition e1 is unchanged. The RTL and testbench changes are the patches
``eco/rtl2.patch`` and ``eco/tb2.patch``, which make applies after release
1.1's two (``make eco2-source``); ``make eco2-synth`` synthesizes the patched
top as the reference of the sign-off command's logic checks. The
configuration is ``signoff/rsi_cluster_eco2.toml``.

The watermark table
-------------------

Cause. ``rsi_watermark`` cleared every entry and owner while the core reset
was low, and only a ``row_last`` sets an entry, so after a core reset alone a
finished picture was served with watermark 0 and every read of it came back
empty, and a picture still streaming counted false skips in ``ERRORS``.

Fix. The table and its owners are cleared only while the core reset and the
ring reset are both in force (power-up), or by ``WM_RESET``. The ring reset
reaches ``clk`` through a reset synchronizer of its own, ``u_table_reset``,
as ``rsi_reset_sync`` with one output (*Interface*, Effect of the resets).

In the netlist the script finds, from the core reset's pipeline register
through buffers and inverters, the 16 gates whose fanout is one picture's 12
entry and 8 owner registers, and nothing else, and feeds them the
both-resets term at their polarity. Everything else on the core reset keeps
it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - ``u_table_reset``: two synchronizer stages and the pipeline stage,
       two inverters that keep the registers' sense, the test-mode select
       and its inverter
     - 3 scan flip-flops, 4 gates
   * - Both resets in force, in each polarity (AND2, NAND2)
     - 2
   * - The ring reset pin's net, from its input buffer to the new
       synchronizer 432 um away
     - 17 buffers

The three registers join chain 3 behind ``u_watermark.owner[10][2]`` (chain 3
then holds 201 top flip-flops, 1,250 in all).

The testbench's ``core_reset`` run now goes on, after both resets as at
power-up, to the cases of the table: a finished picture searched across a
core reset, a picture streaming through one, the kept entry and owner seen
through ``STATUS``, and both resets together clearing them. On release 1.2's
RTL the run fails (``engine 0 read x 0 y 127 ... empty segment`` and
``ERRORS of partition 0: 8, expected 0 to 1``); on the patched RTL all twelve
runs pass (``tests/run_bench.sh`` on the patched copy). The cases were first
a thirteenth run, which the sign-off command refused (``bench/runs: 13 runs
(at most 12)``), so they moved into ``core_reset``.

The scan segments' ends
-----------------------

Cause. The top's stitch ordered each segment ``clk`` first, then ``ring_clk``
and ``tck``, and joined the last register straight to the partition's
``scan_in``. Nine segments (chains 0 to 4, 18, 21, 30 and 31) ended on a
``ring_clk`` register, chain 18 on the two ``tck`` registers of the BIST done
synchronizer, and nothing timed those hops with their hold.

Fix. Each of the nine now ends on the segment's ``clk`` register nearest its
last register, moved from its place, behind a new lockup latch on the last
register's clock (``scan_lockup_top_K_1``). The moved register reaches the
partition through a buffer beside it and the run of buffers that fed the
partition, or a new run where the partition hung on a buffer that other
loads share (chains 18 and 31). Every new wire longer than 25 um is buffered.
Each latch sits on its register's leaf, or where that leaf is a delay cell
(chains 2 and 31) on the nearest buffer leaf of its clock, with a delay cell
ahead of its data.

In ``shift`` ``tck`` is now timed at the shift rate, and the flat check times
each partition's scan entry with the crossing exceptions taken back. On k27
it fails::

   CHECK flat_scan_entries_SS FAIL hold -70.9 ps at 32 partition scan entries, 9 fed from another clock than clk: u_mbist.u_done_sync.stage2$_DFF_P_ (tck), u_ring_reset.pipeline[0][4]$_DFF_P_ (ring_clk), ...
   CHECK flat_scan_entries_FF FAIL hold -10.6 ps at 32 partition scan entries, 9 fed from another clock than clk: ...

The worst hop was chain 18's: ``u_mbist.u_done_sync.stage2`` launched at 0 by
``tck`` arrived at 775.4 ps at ``u_part4/scan_lockup_2_0``, whose ``clk``
closes about 846 ps later at SS. On e2 both sessions pass with every entry
fed from ``clk`` (figures below).

Trials on the way
-----------------

Each trial was judged by ``signoff run signoff/rsi_cluster_eco2.toml --only``
with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
     - Change that followed
   * - first ECO
     - the netlist's cell ``eco_table_clear`` and a net of the same name could
       not be read back
     - the new nets take a ``_net`` suffix
   * - names fixed
     - ``equiv``: 68 registers and 6 partition inputs differ; the cuts had
       moved buffers that also fed functional loads
     - a cut moves only the buffer run that serves the chain alone
   * - cuts fixed
     - setup -181 ps at SS from the moved register through the partition's
       old run into ``u_part0/scan_in[2]`` at 1 GHz; hold -68 ps where a
       latch loaded a delay-cell clock leaf; ``power``: an instance name
       written without its escapes
     - see the next rows
   * - moved register nearest the partition
     - slew up to 1.9 ns on unbuffered new wires of up to 540 um
     - new wires buffered every 25 um
   * - runs upsized, taps, links
     - slack -137 ps at SS on chain 1 with ten buffers: the ``clk`` registers
       of the segments that feed ``u_part0`` lie hundreds of um from its pins
     - at speed each partition's ``scan_in`` gets a shift's ten cycles
       (``constraints/rsi_cluster/scan_entries.sdc``), as the scan ports do;
       the scan-path proof now walks the partitions' entries too and catches
       ``tests/cases/scan_paths/scan_entry_bad.v``; no run upsized
   * - latch on a far leaf
     - clock slew 142 ps at ``scan_lockup_top_0_1/CLK`` against 60 ps
     - each latch sits on its register's leaf, or beside the nearest register
       on a buffer leaf
   * - e2
     - slack 105 of 105 items, electrical 31 of 31, clocks 55 of 55
     - the whole sign-off below

The hold ECO: e3
----------------

On e2 every check of the sign-off command passed (The run of e2, below),
and the own flat check read hold under the +5 ps floor at SS in every mode. Flat timing
across the hierarchy on e2's sign-off parasitics, every mode at both corners
(``signoff/checks/flat_timing.tcl`` with a list of the hold ends under 10 ps
added), gave three ends under the floor, all at SS and all inputs into link
entry registers, each with over 200 ps of setup:

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Hold at SS
     - Setup at SS
   * - ``g_link[7].u_link.g_entry[1].stored[129]``
     - ``row_picture[29]``
     - +2.6 ps
     - +221.0 ps
   * - ``g_link[5].u_link.g_entry[1].stored[132]``
     - ``row_line[60]``
     - +3.4 ps
     - +214.1 ps
   * - ``g_link[7].u_link.g_entry[0].stored[129]``
     - ``row_picture[29]``
     - +4.7 ps
     - +220.0 ps

At FF the least hold was +6.7 ps. The next end at SS read +6.5 ps.

e3 is e2 with release 1.2's scripted hold ECO (``scripts/compact_eco.tcl``)
run on e2's routed database with these three pins and HB1xp67
(``flow/eco2_hold_cells.txt``): 3 cells added beside their registers, 5 nets
routed again, 0 router violations, 6 seconds. ``signoff run
signoff/rsi_cluster_eco2.toml --only frozen,parasitics,slack,electrical,goals``
on e3 passed frozen, parasitics, slack (setup +46.3 ps, hold +8.7 ps, as on
e2) and electrical, and its goals read 101 cells added and 186 nets rerouted
against e2's 98 and 181; the configuration's goals now say so. Flat timing on
that run's parasitics read hold +6.5 ps at SS and +6.7 ps at FF in every
mode, setup +46.7 ps at SS, and the scan entries +183.4 and +82.5 ps, as on
e2.

The run of e2
-------------

``make signoff SIGNOFF_FLAGS=--release PARTITION_SIGNOFF_JOBS=12
CLUSTER_SIGNOFF_JOBS=12`` on a clean checkout of commit ``f1cb611`` (e2, the
figures' file without e2's rows), with an empty home folder and build and the
locked limits beside it, rebuilt r17, c25, e1, k26, k27 and e2 and took 77
minutes::

   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 203 s
   PASS  crossings    18 of 18 items passed, 334 s
   PASS  slack        105 of 105 items passed, 454 s
   PASS  clocks       55 of 55 items passed, 3493 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rsi_cluster_eco2: run once with --record, and commit it
   SIGNOFF FAIL rsi_cluster_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +46.3 ps at SS, hold +8.7 ps at FF, 466.40 mW, cell area
5,984.05 um2, drop 1.34% / 0.86%, 0 DRC on 466 of 2,329 windows. make stopped
there, so ``make checks-eco2`` did not run; the flat sessions of the hold ECO
above read its parasitics.

On e2 the flat hold floor missed at SS in every mode but the scan entries'
session. The worst end is the input ``row_picture[29]`` into
``g_link[7].u_link.g_entry[1].stored[129]``, +2.6 ps, whose budget counts
from ``u_part2/u_read_port.request[17]``. Port budgets count from the
register nearest the mean clock arrival, so any change of the clock arrivals
can make another register the reference and change the clock path that it
shares with each port's register. On an earlier variant of the ECO the mean
at FF moved from k27's 417.86 to 418.27 ps (38,961 against 38,964 sinks), and
on ``srch_seg_data[1543]`` the reference moved from
``u_part0/g_bank[7].u_bank.read_data[14]`` (clock reconvergence credit 17.9
ps, hold +17.4 ps) to a FIFO register of ``u_part5`` (4.7 ps): that variant
read +0.8 ps at FF and +5.6 ps at SS, the shipped one +6.7 ps at FF and +2.6
ps at SS. The ports' own cells and wires are those of k27, whose flat hold
read +6.3 ps at FF and +5.6 ps at SS. e3 mends the three ends under the
floor with a delay cell each (The hold ECO: e3, above).

The release run
---------------

On a clean checkout of commit ``42ed2e0`` (e3 with its figures' rows), with
an empty home folder and build and the locked limits beside it, the steps of
``make signoff`` ran in two parts: at ``f6753c1`` (the same build inputs,
without the rows) ``make eco2-layout``, ``make eco1-check-floorplan
eco1-image compact-checks eco2-image`` and ``make eco1-partition-signoff
SIGNOFF_FLAGS=--release``, then at ``42ed2e0`` ``make eco2-signoff
SIGNOFF_FLAGS=--release`` and ``make checks-eco2``::

   (at f6753c1)
   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (at 42ed2e0)
   PASS  frozen       5 of 5 items passed, 194 s
   PASS  slack        105 of 105 items passed, 573 s
   PASS  clocks       55 of 55 items passed, 3582 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK flat_func_SS PASS setup +46.7 ps at flops, macros and ports, ... hold +6.5 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +260.5 ps at flops, macros and ports, ... hold +6.7 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_scan_entries_SS PASS hold +183.4 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK flat_scan_entries_FF PASS hold +82.5 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 1.34 (share 1.8) = 1.75% (1.25x: 2.19%); VSS ... = 1.27% (1.25x: 1.59%)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1250 flops, 0.23% from the mean of 1247.2 (at most 2%)
   66 passed, 0 failed

The first part took 27 minutes, the second 62.

The figures' rows came from ``signoff run signoff/rsi_cluster_eco2.toml -j 12
--record`` on e3 in the checkout of the run of e2, after ``make
eco2-cluster`` there: ``SIGNOFF PASS rsi_cluster_eco2: 30 passed; not
applicable: antenna, rebuilt, faults, record`` (61 minutes), with the
figures of the release run.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - k27 (release 1.2)
     - e3 (release 1.3)
   * - setup, SS, every mode
     - +41.7 ps
     - +46.3 ps
   * - hold, FF
     - +8.7 ps
     - +8.7 ps
   * - flat hold, FF / SS
     - +6.3 / +5.6 ps
     - +6.7 / +6.5 ps (e2: +6.7 / +2.6 ps)
   * - partition scan entries in shift, flat, SS / FF
     - -70.9 / -10.6 ps, 9 fed from ``ring_clk`` or ``tck``
     - +183.4 / +82.5 ps, all from ``clk``
   * - cells added to k27, cell area
     - 
     - 101, 5,984.23 um2 (k27 5,972 um2)
   * - IR drop, VDD / VSS; power
     - 1.34% / 0.86%; 466.34 mW
     - 1.34% / 0.86%; 466.40 mW
   * - top chains
     - 1,247 to 1,248
     - 1,247 to 1,250
   * - lines / branches; mutants, all / control
     - 100% / 99.4%; 93.3% / 90%
     - 100% / 100%; 96.7% / 95%

The bench holds a test-mode core-reset case for mutant 16 of an earlier
draw (the pin term of ``u_table_reset``'s test-mode select stuck at 0). The
survivors of the release run are mutant 3 (``u_part4.g_bank[7].u_bank.folded[0]``
inverted, one bit of a bank's word rotation) and control mutant 110 (the
reset of ``g_link[1].u_link.fresh_valid`` lost); the second looks
equivalent, since the link accepts nothing while the synchronized reset is
low, but no proof was run, and no test was added for the first. Both stay
listed.

Not checked: crosstalk, metastability (not simulated), the SRAM beyond its
typical view, DRC beyond the 466 windows drawn (of 2,329).
