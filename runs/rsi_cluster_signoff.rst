Top sign-off
============

The routed top was judged in two parts, since the decks take most of a top's
run: every check but ``drc`` and ``lvs`` on c19 (``signoff run
signoff/rsi_cluster.toml -j 8 --only ...``, 55 minutes), then the decks,
equivalence, placement, routing and slack on c22. The partition's whole run
(r14) passed on the same partition GDS.

Checks but the decks, on c19
----------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 213 s
   PASS  crossings    19 of 19 items passed, 330 s
   FAIL  equiv        5 of 6 items passed, 383 s
           fail macros: 32 of 1904 macro inputs differ from the synthesised
           netlist: u_part7/scan_in[0], u_part7/scan_in[1], ... and 27 more
   FAIL  rtl          5 of 6 items passed, 914 s
           fail macros: 32 of 1904 macro inputs differ from the RTL: (the same pins)
   PASS  bench        16 of 16 items passed, 978 s
   PASS  coverage     3 of 3 items passed, 992 s
   PASS  grid         7 of 7 items passed, 1084 s
   PASS  macros       7 of 7 items passed, 1190 s
   FAIL  gatesim      0 of 22 items passed, 1283 s
           fail synth/test=workload: fails from seed1, ones: %Error:
           rsi_partition.sv:331: Assertion failed in rsi_tb.dut.u_u_part0
   PASS  power        5 of 5 items passed, 1396 s
   PASS  parasitics   3 of 3 items passed, 1467 s
   PASS  electrical   31 of 31 items passed, 1471 s
   PASS  corners      20 of 20 items passed, 1474 s
   FAIL  slack        101 of 105 items passed, 1475 s
           fail setup/func/SS: -0.000807 ns (at least 0), row_picture[27] to
           g_link[6].u_link.entry_mask[0][5]$_DFFE_PP_/D; 2 of 14681 endpoints miss
   PASS  ir           2 of 2 items passed, 2438 s
   PASS  routing      6 of 6 items passed, 2593 s
   PASS  mutants      2 of 2 items passed, 2926 s

Hold passes in every mode at every corner. The setup miss of 0.8 ps is on two
link inputs that the flow's extraction had read at +1.1 ps; c22 repairs with
5 ps of setup margin from the tree on (*c15 to c22*).

``equiv`` and ``rtl`` fail on the partitions' ``scan_in`` pins alone. In the
synthesized netlist and the RTL they are driven by the top's ``scan_in``
ports, and in the layout by the last flop of each chain's top segment, as the
scan plan has it. They act only with ``scan_en`` at 1, while the checks hold
it at 0, but a macro's inputs are compared as they are, and the configuration
can list only the top's own ports as rewired by scan. The scan chain trace of
``make cluster-checks`` covers these pins.

``gatesim`` fails in every test at 1 ns, before any reset has reached the
partitions, on an assertion of the partition's RTL (``bist_select`` against a
bank read). The gate-level runs start the top's registers at random or at
ones, so the core reset's pipeline can start released. The synthesized
netlist fails alike, so the cause lies in the assertion or the testbench, not
in the layout.

Decks, slack and equivalence on c22
-----------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 1133 s
   PASS  slack        105 of 105 items passed, 1621 s

With the setup margin, every mode passes setup and hold at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
     - Hold, slow corner
   * - func, capture, bist, tap
     - +6.3 ps
     - +8.6 ps
     - +29.4 ps
   * - shift
     - +3,495 ps
     - +8.6 ps
     - +29.4 ps

LVS traces the merged GDS, with the eight partition instances, to every pin.
DRC runs on about 530 windows of 10 um at the top, against 36 at the
partition, at 3 to 4 minutes a window. At four jobs beside the timing it had
finished 20 of them after 30 minutes, and was stopped; the whole check needs
some four hours at eight jobs. Those 20 windows, all in the middle of the
strip, hold 77 markers of rules that stock blocks do not break, on ordinary
logic cells and fill, whose cause is not yet found:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - ``GCUT.AUX.1``
     - 34
   * - ``M4.W.5``
     - 22
   * - ``M2.A.1``
     - 5
   * - ``M5.W.5``
     - 4
   * - ``V1.M2.EN.2``
     - 3

``equiv`` on c22, run again alone, fails on the same 32 partition ``scan_in``
pins and on nothing else (5 of 6 items).
