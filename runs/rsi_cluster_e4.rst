Top e4: a link takes a beat only when its port transfers it
===========================================================

e4 is release 1.4's top: release 1.3's routed top e3 with one change written
by ``scripts/eco3_cluster.tcl`` on its routed database (``make
eco3-cluster``, 7 threads, 5 seconds, then the flow's GDS merge). From
release 1.5 on, ``scripts/eco_port_gates.tcl`` writes the same gates, and
the e4 it builds is byte-equal in DEF and netlist (record *Top e5*). The
partition e1 is unchanged. The RTL change is ``eco/rtl3.patch`` and the
testbench's ``eco/tb3.patch``, which make applies after release 1.3's four
patches (``make eco3-source``); ``make eco3-synth`` synthesizes the patched
top as the reference of the logic checks. The configuration is
``signoff/rsi_cluster_eco3.toml``.

Cause and fix
-------------

Cause. ``rsi_link_input`` takes a beat on ``row_valid`` and its own
registered ``row_ready``, which the core reset reaches only through the reset
synchronizer, two to four cycles after the ``rst_n`` pin, while the port's
``row_ready`` is gated by the pin itself. In those cycles a link took a beat
that the source had not transferred, and one cycle later ``rsi_watermark``
set the picture's entry and owner. Since release 1.3 a core reset keeps the
table, so when the source transferred that ``row_last`` beat after the reset,
line + 1 was not above the entry and ``STATUS[1]`` (line order) was set. The
entry also counted a line whose last beat was never transferred if the source
dropped valid during the reset.

Fix. Each link's valid is gated by the ``rst_n`` pin, as its port's
``row_ready`` is (*Interface*, Conventions and Effect of the resets). In the
netlist the script finds, for each link, the gate that drives the port's
``row_ready`` and its input that comes from the ``rst_n`` pin through buffers
alone, and puts an AND of that net and the valid behind the port's input
buffer, where it takes over every load of the buffer. The gate is an LVT
AND2 sized by fanout (x2 for one load, x4 for two or three, x6 for link 5's
four), next to the input buffer. The eight gates were legalized with every
other cell held (largest move 0.6 um), and the 20 touched nets (each link's
valid and gated valid, and the four ``rst_n`` nets that feed the gates) were
routed again with 0 router violations.

The crossings check then finds ``rst_n`` reaching the link registers
(``entry_valid``, ``write_index``, ``fresh_valid``, ``entry_mask``,
``row_ready`` and the entry clock gates' enables) in ``func``, ``bist`` and
``tap``, 184 crossings, listed as scheme ``other`` with the reason that the
pin gates the valid as it gates the port's ready; the synchronized reset
clears the link two to four cycles later.

The bench
---------

The ``core_reset`` run goes on, after its watermark table cases, to a
``row_last`` beat of picture 5 held on link 2 as ``rst_n`` falls, at 0.1, 0.6
and 0.9 of a cycle after it is presented and with resets of 16 to 38 cycles,
once with valid dropped during the reset; the beat must be transferred
exactly once, in the first ready cycle after the reset, and ``STATUS`` must
read 0. It ends with twelve core resets at random phases while six links
stream, with last beats waiting at the fall (19 with the run's seed) and
beats dropped during the reset and offered again (12, 8 of them last). The
cases were first a run of their own, but the sign-off command takes at most
12 runs, so they joined ``core_reset``. On release 1.3's RTL the run fails::

   BENCH FAIL at 24515.4 ns: ring read of node 8 address 11: 0002, expected 0000

and on the patched copy every run passes (``tests/run_bench.sh`` on the
patched copy, 12 passed). Each new check was seen to fail on a bad copy of
the RTL or of the bench (the port's ready not gated by the pin, the ready one
cycle late after the reset, the table cleared by a core reset alone, the model
counting a held beat, a dropped beat sent twice, and others).

Trials on the way
-----------------

Each trial was judged by ``signoff run signoff/rsi_cluster_eco3.toml --only``
with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
     - Change that followed
   * - the accept gate's ready input moved to the port's ``row_ready``
       net, no cell added
     - synthesis had merged link 5's accept into AND trees with other
       terms, so no single pin carried that link's ready
     - one new gate a link on the valid
   * - AND2x2 behind the input buffer
     - setup -16.1 ps at SS, ``row_valid[5]`` into
       ``g_link[5].u_link.entry_mask[0][0]``: the small gate drove link 5's
       22 fF at a slew of 186 ps
     - the gate ahead of the buffer
   * - AND2x2 ahead of the input buffer
     - setup passed, but ``electrical``: 8 ports meet logic with no buffer
       between
     - back behind the buffer, sized by fanout
   * - AND2x6 behind every buffer
     - setup +13.1 ps: on link 2 the large input loaded the port's HB1xp67
     - x2, x4 or x6 by fanout, in LVT (e4)
   * - e4
     - frozen, equiv, electrical 31 of 31, slack 105 of 105 (setup +27.2 ps)
     - the whole sign-off below

The release run
---------------

``signoff run signoff/rsi_cluster_eco3.toml -j 12 --record`` on e4 (``make
eco3-signoff SIGNOFF_FLAGS=--record`` at ``192bfc3``, 71 minutes) ended in
``SIGNOFF PASS rsi_cluster_eco3: 30 passed; not applicable: antenna,
rebuilt, faults, record`` and wrote the figures' rows (commit ``b3c8560``).

On a clean checkout, with an empty home folder and build and the locked
limits beside it, the steps of ``make signoff`` ran in two parts: at
``192bfc3`` ``make eco3-layout``, ``make eco1-check-floorplan eco1-image
compact-checks eco3-image`` and ``make eco1-partition-signoff
SIGNOFF_FLAGS=--release`` (24 minutes), then at ``b3c8560`` (the same build
inputs with the rows) ``make eco3-signoff SIGNOFF_FLAGS=--release`` and
``make checks-eco3``::

   (at 192bfc3)
   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (at b3c8560)
   PASS  frozen       5 of 5 items passed, 208 s
   PASS  slack        105 of 105 items passed, 547 s
   PASS  clocks       55 of 55 items passed, 4419 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK flat_func_SS PASS setup +28.8 ps at flops, macros and ports, ... hold +8.7 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +248.9 ps at flops, macros and ports, ... hold +6.7 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_scan_entries_SS PASS hold +183.4 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK flat_scan_entries_FF PASS hold +82.5 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 1.34 (share 1.8) = 1.75% (1.25x: 2.19%); VSS ... = 1.27% (1.25x: 1.59%)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1250 flops, 0.23% from the mean of 1247.2 (at most 2%)
   66 passed, 0 failed

The second part took 77 minutes. Its figures equal the record run's: setup
+27.2 ps at SS, hold +8.7 ps at FF, 466.40 mW, cell area 5,985.19 um2, drop
1.34% / 0.86%, 0 DRC on 466 of 2,329 windows, lines and branches 100%,
mutants 96.7% and control 90%.

The top DEF rebuilt there equals the one of the record run byte for byte.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - e3 (release 1.3)
     - e4 (release 1.4)
   * - setup, SS, every mode
     - +46.3 ps
     - +27.2 ps (``row_valid[4]`` into a link 4 clock gate's enable)
   * - hold, FF
     - +8.7 ps
     - +8.7 ps
   * - flat setup, SS; flat hold, FF / SS
     - +46.7 ps; +6.7 / +6.5 ps
     - +28.8 ps; +6.7 / +8.7 ps
   * - partition scan entries in shift, flat, SS / FF
     - +183.4 / +82.5 ps
     - +183.4 / +82.5 ps
   * - cells added, cell area
     - 101 to k27, 5,984.23 um2
     - 8 to e3, 5,985.19 um2
   * - IR drop, VDD / VSS; power
     - 1.34% / 0.86%; 466.40 mW
     - 1.34% / 0.86%; 466.40 mW
   * - lines / branches; mutants, all / control
     - 100% / 100%; 96.7% / 95%
     - 100% / 100%; 96.7% / 90%

The survivors are mutant 3 (``u_part4.g_bank[7].u_bank.folded[0]``
inverted), control mutant 108 (``push_enable & !kept[j]`` stuck at 1 in
``u_part6.u_write_queue``, which can load a held entry while nothing is
pushed) and control mutant 110 (the reset of ``g_link[1].u_link.fresh_valid``
lost, which looks equivalent; no proof was run). The same change as 108 made
in the RTL of every partition fails 9 of the 12 runs (``refill``: a bank write
that holds no word of the window), so the bench misses it only in one
partition; no test was added for 3 or 108, and both stay listed.

Not checked: crosstalk, metastability (not simulated), the SRAM beyond its
typical view, DRC beyond the windows drawn. A fall of ``rst_n`` close to a
``clk`` edge may be taken by the link and by the source differently, since
the pin reaches the port and the link's registers by different paths; no run
aims at that window. The ring node takes a flit on its own ready, which
follows the synchronized ring reset, while ``ring_in_ready`` falls with the
pin, and a partition takes a request on its own ready in the same way; the
resets behind them clear what was taken, but no run aims at a transfer
waiting as those resets fall.
