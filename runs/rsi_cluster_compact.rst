k01 to k27: the top on a shorter outline
========================================

Release 1.2 lays release 1.0's top netlist out again with the north strip cut
from 66.96 um to 52.11 um (193 rows), over release 1.1's partition e1. Each
run below starts from synthesis' netlist with the compact flow
(``flow/compact.mk``, ``flow/rsi_cluster_compact/config.mk``) and differs in
the strip's arrangement (``COMPACT_ARRANGEMENT`` in ``scripts/compact_place.tcl``),
its height and the link branch (``COMPACT_LINK_ADVANCE``). Every run has the
top's hold repair aimed at +5 ps at FF (``HOLD_SLACK_MARGIN = 5``), so all of
them are judged after the tree and that repair. The runs were made in the
working checkout on commits ``06f4063`` to ``cd90bec``, each in a folder
``build/compact_NAME`` of its own, at the thread count given.

Figures of each run at global route (stage ``5_1_grt``):

- *tightest*: the router's own tightest area (``GRT-9011``, a window of about
  2.3 um), in % of what detailed routing can fill;
- *congestion*: the total of the router's final congestion report, in gcell
  edges over the derated capacity (release 1.0's c25: 3);
- *setup*: the worst setup slack of the stage's report at SS;
- *hold cells*: the top's hold cells, and those at the strip's centre, over
  the link pins' span (x 534.1 to 831.9 um) above the partitions
  (``scripts/compact_figures.tcl``);
- *column*: the busiest vertical cut of the strip by the guides of the global
  route, in % of the horizontal tracks of M2, M4 and M6 at the platform's 25%
  margin (``scripts/congestion_map.py``, which also draws the maps below). It
  counts guides, not tracks, so it reads higher than the router; it serves to
  compare runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Strip, um
     - Tightest
     - Congestion
     - Setup, ps
     - Hold cells (centre)
     - Column
   * - c25
     - release 1.0
     - 66.96
     - 100%
     - 3
     - (route +46.9)
     - 5,839 (3,766)
     - 65.5%
   * - k01
     - bands, first try
     - 66.96
     - 101%
     -
     -
     - 7,334
     -
   * - k02
     - bands
     - 66.96
     - 107%
     - 220
     - +5.5
     - 6,293 (3,880)
     - 84.8%
   * - k03
     - bands
     - 52.11
     - 132%
     - 17,170
     - -151.4
     - 11,221 (4,934)
     - 109.7%
   * - k04
     - release 1.0's fences
     - 66.96
     - 97%
     - 2
     - -47.5
     - 6,745 (4,397)
     - 65.9%
   * - k05
     - output columns, registers only
     - 66.96
     - 98%
     - 2
     - -8.5
     - 6,475 (4,006)
     - 73.1%
   * - k06
     - output columns, registers only
     - 52.11
     - 103%
     - 424
     - -44.9
     - 7,910 (4,026)
     - 86.2%
   * - k07
     - output columns with their gates
     - 66.96
     - 99%
     - 26
     - -4.2
     - 6,610 (4,550)
     - 86.4%
   * - k08
     - output columns with their gates
     - 52.11
     - 122%
     - 29,346
     - -78.5
     - 10,572 (3,852)
     - 110.0%
   * - k09
     - as k07, columns 17.28 um wide
     - 66.96
     - 125%
     - stopped (GRT-0116)
     -
     -
     -
   * - k10
     - as k07, columns 25.92 um wide
     - 66.96
     - 201%
     - stopped (GRT-0116)
     -
     -
     -
   * - k11
     - bit columns with their gates
     - 66.96
     - 94%
     - 2
     - -12.4
     - 7,748 (4,891)
     - 70.0%
   * - k12
     - bit columns with their gates
     - 52.11
     - 112%
     - 5,286
     - -34.5
     - 9,676 (5,657)
     - 99.7%
   * - k13
     - bit columns, crossbar 194.4 um wide
     - 66.96
     - 96%
     - 5
     - -47.2
     - 7,417 (4,605)
     - 68.6%
   * - k14
     - release 1.0's fences
     - 52.11
     - 100%
     - 178
     - -60.3
     - 13,534 (9,193)
     - 80.5%
   * - k15
     - bit columns, registers only
     - 52.11
     - 115%
     - 8,548
     - -56.3
     - 6,818 (4,706)
     - 97.8%
   * - k16
     - output columns, registers only
     - 58.86
     - 99%
     - 12
     - -30.9
     - 10,111 (5,729)
     - 78.2%
   * - k17
     - release 1.0's fences
     - 58.86
     - 98%
     - 4
     - +7.7
     - 8,154 (3,611)
     - 71.7%
   * - k18
     - output columns, registers only
     - 56.16
     - 101%
     - 19
     - -25.9
     - 8,238 (4,630)
     - 83.6%
   * - k20
     - full-height repeaters, link branch
     - 52.11
     - 99%
     - 19
     - -89.2
     - 8,562 (4,216)
     - 78.3%
   * - k21
     - as k20, repeaters 12.96 um wide
     - 52.11
     - 99%
     - 20
     - -23.7
     - 10,624 (7,633)
     -
   * - k22
     - full-height repeaters, clock gates under row_valid, no branch
     - 52.11
     - 97%
     - 82
     - +22.4
     - 6,166 (4,529)
     - 79.2%
   * - k23
     - as k22 with the link branch
     - 52.11
     - 97%
     - 89
     - +6.1
     - 6,394 (4,512)
     - 79.1%
   * - k24
     - as k22, 7 threads: release 1.2
     - 52.11
     - 97%
     - 82
     - +22.4
     - 6,166 (4,529)
     - 79.4%
   * - k26
     - as k24, hold repaired to 10 ps on the routes
     - 52.11
     - 97%
     - 82
     - +22.4
     - 6,329 (4,690) routed
     - 79.4%
   * - k27
     - k26 with one delay cell added by ECO on its routes: release 1.2
     - 52.11
     -
     -
     - (route +41.7 at sign-off)
     - 6,330 (4,690) routed
     -
   * - k25
     - as k24
     - 66.96
     - 99%
     - 1
     - +33.2
     - 6,422 (4,366)
     - 64.6%

k01 to k18, k20, k21 and k25 ran at 3 to 8 threads to global route, k19, k22, k23 and k24 to
GDS. k22 (5 threads) and k24 (7 threads) gave the same figures at every
stage.

Bands (k01 to k03)
------------------

The beat's 164 bits were cut into eight slices, and each slice's link
entries, crossbar output registers and repeater registers were fenced into
the same band of the strip, so that each slice's wires cross the die inside
its band. In k01 the lowest band's crossbar stripe began in the channels'
rows, below the first row over the partitions, and was squeezed into half its
height: the tightest area (664.6, 117.4) um lay there, 101%. With the bands
starting over the partitions (k02) the crossing spread over the height as
planned, but the unfenced multiplexer gates spread over the whole link span
between the register stripes, the total demand rose by 9% over c25
(1.96 against 1.79 million track lengths) and the router read 107% at the
crossbar's east end, with 220 edges over. At 52.11 um (k03) 17,170 edges were
over.

.. image:: images/rsi_cluster_k02.png

*k02, horizontal demand of the strip from x 383 to 983 um, 66.96 um high,
blue to red from 0 to 100% of the tracks, white above (the maps are drawn by
``scripts/congestion_map.py`` from the run's route guides).*

Output columns (k05 to k10, k16, k18)
-------------------------------------

Each crossbar output's registers stood in a column of the full strip height
halfway between the die's centre and its repeater, so that the eight outputs
spread under the links. With the registers alone fenced (k05), the AND-OR
trees of the crossbar (``AO332``, ``AO32``, ``OR3``) stayed at the centre,
where their eight link inputs pull them: 189 ``AO332`` cells sat in the 20 um
square around the tightest area at (684.0, 130.0) um. Fencing each output's
own gates with it (k07: the gates within three levels of its beat registers
that feed nothing else, 659 to 670 an output) spread the demand over the
whole link span, but every link bit then runs past all eight columns: every
cut of the span carries about 1,312 beat wires plus the outputs, the busiest
column rose to 86% and the columns themselves became the hot spots (615.6 and
704 um). Wider columns (k09, k10) made it worse, and at 52.11 um k08 had
29,346 edges over.

Every link feeds all eight outputs, so any cut between the links' two halves
is crossed by eight beats of 164 bits, and only a crossbar at the centre keeps
the other cuts below that. Columns at 58.86 um (k16) routed globally with 12
edges over and routed clean at 8 threads (k19: setup +14.3 ps, hold +6.0 ps on
the flow's extraction, 10,155 hold cells).

.. image:: images/rsi_cluster_k05.png

*k05 at 66.96 um.*

Bit columns (k11 to k13, k15)
-----------------------------

The crossbar stayed at the centre, cut into 21 columns of eight beat bits,
each column holding those bits of all eight outputs with their own gates
(the entries' read multiplexers, shared by all outputs of a bit, and the
grants were left out). A link's bit then crosses the crossbar only as far as
its column. k11 had the lowest tightest area at 66.96 um, 94%, but 52.11 um
(k12) left 5,286 edges over, and without the gates (k15) 8,548.

.. image:: images/rsi_cluster_k11.png

*k11 at 66.96 um.*

Release 1.0's fences (k04, k14, k17)
------------------------------------

Release 1.0's own arrangement on the compact flow read 97% at 66.96 um (k04)
and, scaled to 52.11 um (k14), left 178 edges over, all horizontal and nearly
all at x 720 to 740 um from 130 to 165 um: the upper-half fences of the
repeaters of outputs 4 and 2, where 167 registers stand in a column 6.48 um
wide and half the strip high. The clock tree's mean rose from 780 to 863 ps
and the hold cells doubled to 13,534.

.. image:: images/rsi_cluster_k14.png

*k14, release 1.0's fences at 52.11 um.*

Full-height repeaters (k20 to k24)
----------------------------------

The crossbar is left unfenced at the centre, where the crossing is least, and
each repeater takes a column 6.48 um wide over the full strip height instead
of half of it, which halves the repeaters' pin density and spreads their
buses over the height. k20 left 19 edges over at 52.11 um, but missed setup
by 89 ps at SS on ``row_valid[7]`` into the enable of link 7's entry clock
gate: the gate was placed 60 um from the pin, clocks some 200 ps ahead of its
registers behind its own subtree, and takes its enable from the port with
0.45 ns of the period spent outside, so the path had about 240 ps for its
logic and wires. Wider repeater columns (k21) moved the hold cells to the
centre (7,633). k22 stands each link's two entry clock gates in a fence
4.32 um square under its ``row_valid`` pin: setup at global route became
+22.4 ps, with 82 edges over, which detailed routing cleared (0 violations):

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 60.479, total 0.000, hold slack -8.576, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 15.598, total 0.000, hold slack 5.068, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 43.133, total 0.000, hold slack 6.135, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 63.523, total 0.000, hold slack 6.054, pins at or over limits 0.

k24 is k22 at the pinned thread count (7, ``COMPACT_THREADS``) with the
settings as the committed defaults: 45,136 top cells (c25: 45,213), 6,184
hold cells, 4,547 of them at the strip's centre (c25: 5,842 and 3,769 on the
routed DEF). The sign-off command's timing of k24 (``--only
slack,electrical,clocks,frozen``) passed every item but read hold at FF
+2.6 ps on ``srch_req_valid[6]`` into ``u_part6`` and +3.1 ps on
``srch_req_valid[7]``, 3.5 ps under the flow's +6.1 ps, against the goal of
+5 ps; its setup read +52.8 ps at SS. The repair on the extracted routes
therefore aims at 10 ps instead of 6 (``tools/compact_detail_route.tcl``), and
k26, the routed layout under release 1.2's hold ECO (k27, below), is k24 with that change: the same layout up
to global route, then

.. code-block:: text

   [INFO RCX-0911] Round 2 kept: setup slack 46.373, total 0.000, hold slack 10.082, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 50.821, total 0.000, hold slack 10.082, pins at or over limits 0.

with no routing violation, 45,053 top cells, 6,329 hold cells and 4,690 of
them at the strip's centre; the cluster holds 8 x 19,542 + 45,053 =
201,389 placed cells and 64 SRAM macros (``scripts/cell_report.py``).

.. image:: images/rsi_cluster_k24.png

*k24 at 52.11 um (k26 is the same up to global route).*

Drop and the sign-off command's items on k26
--------------------------------------------

The top's drop estimate behind the tree (``scripts/cluster_ir.tcl`` on k26's
``4_cts.odb``, every top register toggling at 0.2 and each partition at
55 mW):

.. code-block:: text

   ir VDD partition pins 0.67% top cells 1.09%
   ir VSS partition pins 0.64% top cells 0.78%

``signoff run signoff/rsi_cluster_compact.toml -j 10 --only
placement,routing,power,slack,exceptions,constrained,ir,goals --record`` on
k26 in the working checkout (the same DEF as the release run's, byte for
byte) passed placement, routing, power, slack (105 items; setup +41.7 ps at
SS, hold +8.7 ps at FF in the functional mode) and ir (VDD 1.34%, VSS 0.86%
at SS on the peak load, against 1.8%), and wrote the rows of
``runs/signoff.csv`` that the release run's ``record`` item compares.

k27: the hold ECO on k26's routes
---------------------------------

Release 1.2 asks for +5 ps of hold at FF in the flat timing across the
hierarchy. On k26 the own flat check read +3.2 ps at FF in every mode
(record *Release 1.2: make signoff from a clean checkout*), on one path: the
input ``srch_req_valid[7]`` through the top's input buffer and one hold cell
(``hold22353``) into ``u_part7``, whose ``u_read_port.request_valid``
register is clocked 55.7 ps after the register at the mean arrival that sets
the input's budget. The top's own timing reads that path through the
partition's fast view, which times the partition's input against the
partition's own insertion, and read +8.7 ps; the next ends of the flat timing
read +6.3 and +6.7 ps. The path's setup had 62 ps to spare at SS, so one
more delay cell on that input costs nothing elsewhere.

``scripts/compact_eco.tcl`` is that ECO as a scripted stage on k26's routed
database (``make compact-final``, ``flow/compact.mk``): for each pair of load
pin and cell in ``COMPACT_HOLD_CELLS`` (``u_part7/srch_req_valid
HB1xp67_ASAP7_75t_R``) it inserts the cell ahead of the pin, legalizes it
with every other cell locked, destroys the wires of the two touched nets and
routes them again incrementally, then places the fillers and writes the DEF
that the flow merges with the partitions' GDS. In the working checkout at
``b4753f0`` it took seconds: one cell added (``eco_hold_027462`` at
(1267.866, 7.290) um, where a ``DECAPx4`` filler stood), 2 nets touched,
0 violations after detailed routing. The DEF differs from k26's in that cell,
its two nets and one filler.

The sign-off command's parasitics and slack on k27 (``--only
parasitics,slack``) and the own flat check on them (``make -f
signoff/checks.mk check-flat-timing FLAT_HOLD_MIN_PS=5``) read:

.. code-block:: text

   CHECK flat_func_FF PASS setup +260.1 ps at flops, macros and ports, ... hold +6.3 ps (floor +5.0 ps)
   CHECK flat_func_SS PASS setup +50.6 ps at flops, macros and ports, ... hold +5.6 ps (floor +5.0 ps)

and the same in the other four modes. The ``srch_req_valid[7]`` path now
holds +14.4 ps at FF (from +3.2) and keeps +62.5 ps of setup at SS; the
worst end at FF is the link input ``row_valid[6]`` at +6.3 ps. The whole run
``make compact-signoff SIGNOFF_FLAGS=--record COMPACT_SIGNOFF_JOBS=12`` on
k27 then ended ``SIGNOFF PASS rsi_cluster_compact: 30 passed`` (record not
applicable in a run that writes it) in 60 minutes, with the figures of k26:
setup +41.7 ps at SS, hold +8.7 ps at FF, drop 1.34% VDD and 0.86% VSS,
466.34 mW, port skew 17.3 ps, 0 DRC on 466 of 2,329 windows, 45,054 cells,
cell area 5,972.17 um2 (``runs/signoff.csv``).

The link branch (k20, k23)
--------------------------

The link entries sit behind their clock gates and a gated subtree of three
buffers, about 60 ps after the top's mean arrival at FF, while the ``row_``
inputs are timed from that mean, so their hold is bought with delay cells at
the strip's centre. ``scripts/compact_post_cts.tcl`` can take each entry's
clock gate one level up the tree (``COMPACT_LINK_ADVANCE``), which brought the
gates 6 to 13 ps earlier at FF and 9 to 29 ps at SS. On k23 it cost 32 ps of
setup against k22 (+31.4 against +63.5 ps after routing) and saved no hold
cell at the centre (4,531 against 4,547): the entries are 38% of the top's
registers, so the mean that the port budgets count from moves with them and
the inputs gain only 62% of the advance, about 8 ps, against some 60 ps of
padding each; removing the padding would take the gates some 60 ps earlier at
FF, which their enable from ``row_valid`` does not allow (k20). Release 1.2
therefore takes its hold margin from the repair, and the branch stays off.

The 78% criterion
-----------------

The plan asked the new arrangement to read at most about 78% at its hottest
gcell at 66.96 um before the strip was cut. No arrangement did: the best
read 94% (k11), and release 1.2's reads 99% at 66.96 um (k25) and 97% at
52.11 um (k24). The router's tightest area is a window of 2.3 um, and at these figures
it is set by the pin access of the crossbar's gates and the hold cells at the
centre, not by the crossing, which is what the strip's height sets. k24 was
routed at 52.11 um nonetheless, with no violation, so the strip was cut on
the evidence of the routed layout rather than of the criterion.

Not run
-------

Detailed routing of the arrangements other than k19, k22 to k24 and k26; k24 on
any outline other than 52.11 um but k25's global route.
