Top e5: ring node 8 takes a flit only when the ring port transfers it
=====================================================================

e5 is release 1.5's top: release 1.4's routed top e4 with one change written
on its routed database (``make eco4-cluster``, 7 threads, 5 seconds, then the
flow's GDS merge) by ``scripts/eco_port_gates.tcl``, the script that also
writes e4's gates. The
partition e1 is unchanged. The RTL change is ``eco/rtl4.patch`` and the
testbench's ``eco/tb4.patch``, which make applies after release 1.4's six
patches (``make eco4-source``); ``make eco4-synth`` synthesizes the patched
top as the reference of the logic checks. The configuration is
``signoff/rsi_cluster_eco4.toml``.

Cause and fix
-------------

Cause. Ring node 8 (``rsi_ring_node`` in ``rsi_cluster_config``) takes a
flit on ``ring_in_valid`` and its own ready, which the ring reset reaches only
through the reset synchronizer, two to four ``ring_clk`` cycles after the
``ring_rst_n`` pin, while the port's ``ring_in_ready`` is gated by the pin
itself. In those cycles the node took a data flit that the host had never
transferred and wrote the register it named. When that write was
``WM_RESET`` and a configuration transfer, queued behind an earlier write,
started in the same cycles, the transfer copied the new ``WM_RESET`` into its
holding register and raised its request before the synchronized reset reached
the ring side. The core domain then loaded ``WM_RESET`` and cleared the
watermark entry, which a ring reset must keep (*Interface*, Effect of the
resets and Watermark table).

Fix. The node's valid is gated by the ``ring_rst_n`` pin, as the port's
``ring_in_ready`` is (*Interface*, Conventions). In the netlist the script
finds the gate that drives ``ring_in_ready`` through its buffers and its
input that comes from the ``ring_rst_n`` pin through buffers alone, and puts
an AND of that net and the valid behind the port's input buffer, where it
takes over the buffer's one load. The gate is an LVT AND2x2 (one load, as
for the link gates), next to the input buffer; legalized with every other
cell held it moved 0.3 um. The three touched nets (the buffered
``ring_in_valid``, the gated valid and the ``ring_rst_n`` net of the ready
gate) were routed again with 0 router violations. The ready gate sits
128 um east of the port, so the ``ring_rst_n`` net grows by that length; the
pin's paths are bounded at 20,000 ps.

The crossings check then finds ``ring_rst_n`` reaching node 8's registers
(``target_write``, ``target_read``, ``expect_data``, ``reg_address``,
``reg_write``, ``reg_write_data``, ``skid_valid``, ``skid_data``,
``out_valid``, ``out_data``) in ``func``, ``bist`` and ``tap``, 62 crossings,
listed as scheme ``other`` with the reason that the pin gates the valid as it
gates the port's ready; the synchronized ring reset clears the node two to
four cycles later.

The other ports were read for the same cause. The partitions' request ports
take a request on their own readies while ``srch_req_ready`` falls with the
``rst_n`` pin, but everything such a request can reach (window, counts,
local watermark, error count, read pipeline) is cleared by the core reset, and
a read taken there would present its segment six cycles later, after the
synchronized reset has cleared the pipeline. The links were mended in e4.
``ring_out_ready`` meets a registered ``ring_out_valid``, so a transfer there
is the same at the pins and inside. The TAP is reset by ``trst_n``
directly.

The bench
---------

The ``ring_reset`` run goes on, after its earlier cases, to picture 4 on link
0 with lines 0 to 9 complete (entry 4 = 10) and no map entry naming it, and
ten ring resets that each cut a ``WM_RESET`` write of bit 4 after two writes
of ``MAP7`` = 0. The cases take 0 to 6 idle ``ring_clk`` edges between the
writes, falls of 0.3 to 2 ns after the header's transfer, the data flit held
with ``ring_in_ready`` low for one to four edges, resets of 16 to 24 cycles,
and once the header held instead of the data flit. The bench checks every
edge of each case: the flits transferred where planned, the held flit
offered with ready low, and valid low after it is dropped. After each reset
core 0 loads picture 4, the source refills lines 0 to 9, and reads at
x 0 of rows 5, 0, 9, 10 and 127 must return rows 5, 0, 9, 9 and 9, with
``STATUS`` 0. The host model gained a setting that keeps the flit offered as
the ring reset falls for a number of further edges. On release 1.4's RTL
the run fails::

   BENCH FAIL at 8696.5 ns: engine 0 read x 0 y 5 of cycle 8690 (rows 10 to 10): row 0 clamped 1 empty 1, expected row 5

and on the patched copy every run passes (``tests/run_bench.sh`` on the
patched copy, 12 passed). Run one at a time on release 1.4's RTL, the three
cases with 3 idle edges fail and the other seven pass, as the cause predicts.
The new edge checks were seen to fail on bad copies: the host holding the
flit one edge too long fails ("edge 2: valid 1, ready 0 after the held flit
was dropped"), and ``ring_in_ready`` not gated by the pin fails ("ring_in_ready
high during the ring reset").

The release run
---------------

``signoff run signoff/rsi_cluster_eco4.toml -j 10 --record`` on e5 (``make
eco4-signoff SIGNOFF_FLAGS=--record`` at ``1948d86``, 82 minutes)
ended in ``SIGNOFF PASS rsi_cluster_eco4: 30 passed; not applicable:
antenna, rebuilt, faults, record`` and wrote the figures' rows (commit
``3e0ef93``).

On a clean checkout, with an empty home folder and build and the locked
limits beside it, the steps of ``make signoff`` ran in two parts: at
``1948d86`` ``make eco4-layout``, ``make eco1-check-floorplan eco1-image
compact-checks eco4-image`` and ``make eco1-partition-signoff
SIGNOFF_FLAGS=--release`` (44 minutes, beside the record run), then at
``3e0ef93`` (the same build inputs with the rows) ``make eco4-signoff
SIGNOFF_FLAGS=--release`` and ``make checks-eco4``::

   (at 1948d86)
   SIGNOFF PASS rsi_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (at 3e0ef93)
   PASS  frozen       5 of 5 items passed, 244 s
   PASS  slack        105 of 105 items passed, 717 s
   PASS  clocks       55 of 55 items passed, 4383 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rsi_cluster_eco4: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK flat_func_SS PASS setup +28.8 ps at flops, macros and ports, ... hold +8.7 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_func_FF PASS setup +248.9 ps at flops, macros and ports, ... hold +6.7 ps (floor +5.0 ps), 0 drivers without parasitics
   CHECK flat_scan_entries_SS PASS hold +183.4 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK flat_scan_entries_FF PASS hold +82.5 ps at 32 partition scan entries, 0 fed from another clock than clk
   CHECK ir_drop_shared PASS VDD 0.41 (share 0.6) + 1.34 (share 1.8) = 1.75% (1.25x: 2.19%); VSS ... = 1.27% (1.25x: 1.59%)
   CHECK scan_balance_rsi_cluster PASS 32 chains of 1247 to 1250 flops, 0.23% from the mean of 1247.2 (at most 2%)
   66 passed, 0 failed

The second part took 76 minutes. Its figures equal the record run's: setup
+27.2 ps at SS, hold +8.7 ps at FF, 466.40 mW, cell area 5,985.28 um2, drop
1.34% / 0.86%, 0 DRC on 466 of 2,329 windows, lines and branches 100%,
mutants 96.7% and control 90%.

The top DEF rebuilt there equals the one of the record run byte for byte,
and both equal the first build of e5 in the working checkout.

Those runs wrote e4 and e5 with two scripts, ``scripts/eco3_cluster.tcl``
and ``scripts/eco4_cluster.tcl``, which shared their netlist walks and their
legalize and route steps line for line. They were then joined into
``scripts/eco_port_gates.tcl``, which takes the gates to add from
``ECO_GATES``. Rebuilt with it from e3, e4's and e5's DEF and netlist are
byte-equal to the release run's, and their GDS differ only in the date
records (``BGNLIB`` and ``BGNSTR``).

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - e4 (release 1.4)
     - e5 (release 1.5)
   * - setup, SS, every mode
     - +27.2 ps
     - +27.2 ps (``row_valid[4]`` into a link 4 clock gate's enable, as in e4)
   * - hold, FF
     - +8.7 ps
     - +8.7 ps
   * - flat setup, SS; flat hold, FF / SS
     - +28.8 ps; +6.7 / +8.7 ps
     - +28.8 ps; +6.7 / +8.7 ps
   * - partition scan entries in ``shift``, flat, SS / FF
     - +183.4 / +82.5 ps
     - +183.4 / +82.5 ps
   * - cells added, cell area
     - 8 to e3, 5,985.19 um2
     - 1 to e4, 5,985.28 um2
   * - IR drop, VDD / VSS; power
     - 1.34% / 0.86%; 466.40 mW
     - 1.34% / 0.86%; 466.40 mW
   * - lines / branches; mutants, all / control
     - 100% / 100%; 96.7% / 90%
     - 100% / 100%; 96.7% / 90%

The survivors are those of e4: mutant 3 (``u_part4.g_bank[7].u_bank.folded[0]``
inverted), control mutant 108 (``push_enable & !kept[j]`` stuck at 1 in
``u_part6.u_write_queue``) and control mutant 110 (the reset of
``g_link[1].u_link.fresh_valid`` lost, which looks equivalent; no proof was
run). No test was added for them.

Not checked: crosstalk, metastability (not simulated), the SRAM beyond its
typical view, DRC beyond the windows drawn. A fall of ``ring_rst_n`` close to
a ``ring_clk`` edge may be taken by the node and by the host differently,
since the pin reaches the port and the node's registers by different paths,
as for ``rst_n`` and the links; no run aims at that window. The ring input
is aimed at only by the ten cases above, at fixed spacings and phases, and
the request ports not at all.
