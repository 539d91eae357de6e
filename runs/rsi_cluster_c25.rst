c25: the partitions' registers balanced with the top's
=====================================================

c25 rebuilds the top from synthesis on partition r17 with one change to the
tree stage (``scripts/cluster_post_cts.tcl``): a balance step between the
tree and the first repair. Everything else is c24's.

Why
---

The own flat timing check (*Verification plan*, flat timing) missed hold by
13 ps at FF in every mode on c24, on the link input ``row_picture[0]``. The
flat run counts the input budgets from the mean clock arrival of all the
cluster's registers, 84% of them inside the partitions, while the top's
sign-off counts from the top's registers alone. On the extracted routes of
c24 the partitions' registers saw ``clk`` 22 ps before the top's at FF (31 ps
at SS): the tree builder balances each partition's clock pin by the
partition's view, which it reads within its 30 ps skew bound. The flat mean
therefore came some 18 ps early, and the link inputs lost that much hold.

What changed
------------

The tree stage reads each partition's mean register insertion at each corner
from the partition's own routed tree (``build/rsi_cluster/partition/clocks_*.txt``,
written by ``scripts/views_clocks.tcl`` one corner per session) and the mean
arrival of the top's registers, and puts one or two buffers ahead of each
partition's clock pin (``u_partN_clk_balance*``), each sized from a list of
``BUF`` masters so that at FF the partition's registers come 6 ps after the
top's. The 6 ps allow for the estimate at this stage, which read the gap on
c24 6 ps smaller than the extraction did (15.6 against 22 ps).

Flow figures
------------

From the clean checkout of commit ``d04ccbe`` that ``make signoff`` built
(12 threads for the top, 8 for the partition); the top flow took 4 minutes.
The balance step's report at the tree stage:

.. code-block:: text

   clock balance: u_part0/clk gap 8.6 ps at FF, added 10.0 ps at FF and 22.1 ps at SS by u_part0_clk_balance15880 BUFx12f_ASAP7_75t_R
   clock balance: u_part0/clk registers at 824.1 ps (SS) and 412.8 ps (FF), the top's at 822.7 and 405.3
   clock balance: u_part2/clk gap 31.5 ps at FF, added 31.1 ps at FF and 69.1 ps at SS by u_part2_clk_balance15883 BUFx4_ASAP7_75t_R, u_part2_clk_balance15884 BUFx4_ASAP7_75t_R
   clock balance: u_part2/clk registers at 850.7 ps (SS) and 410.9 ps (FF), the top's at 822.7 and 405.3

The eight partitions took 10 buffers and 10.0 to 31.1 ps at FF (22.1 to
69.1 ps at SS). Their registers are estimated at 410.9 to 414.3 ps at FF
against the top's 405.3 ps, and at 824.1 to 853.5 ps at SS against 822.7 ps.
The tree stage's hold repair found 2,337 failing endpoints (c24: 3,320) and
put in 5,838 hold buffers (c24: 6,995); which paths the balance freed was not
traced. The repair on the extracted routes:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 37.301, total 0.000, hold slack -5.432, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 37.301, total 0.000, hold slack -0.571, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 46.917, total 0.000, hold slack 0.721, pins at or over limits 0.
   [INFO RCX-0912] Round 3 undone: too little gain.

Detailed routing left no violation. The same figures came from a run of the
same scripts in the working checkout before (12 threads), so the layout
repeats at that thread count.

Cells counted by ``scripts/cell_report.py`` on the routed DEFs:

.. list-table::
   :header-rows: 1

   * - Top
     - c24
     - c25
   * - Hold cells
     - 7,161
     - 5,842
   * - Port buffers
     - 5,268
     - 5,163
   * - Clock tree
     - 681
     - 681
   * - Repair buffers and gates
     - 9,188
     - 10,416
   * - Placed cells (taps and fill apart)
     - 45,435
     - 45,213
   * - Cluster, with 8 x 19,480
     - 201,275
     - 201,053

Sign-off
--------

The whole sign-off run of c25 from the same checkout (*Top sign-off*, Whole
run on c25) passes slack in every mode: setup +41.2 ps at SS and hold
+0.9 ps at FF in the 1 GHz modes (c24: +43.6 and +3.7 ps); the worst hold
path runs from ``row_data[928]`` to a link register. The own flat check on
its final netlists and extractions passes every mode at both corners: setup
0.0 ps at SS, hold +1 ps at FF and +24 ps at SS (c24: hold -13 ps at FF).

The hold margin at FF is 0.9 ps at the top and 1 ps flat. It is met, but the
balance step trades the top's own hold margin (c24: +3.7 ps) for the flat
one; a balance aimed 2 to 3 ps later would split the two more evenly, and was
not tried.
