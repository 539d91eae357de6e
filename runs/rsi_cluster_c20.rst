c20 and c21: repair on the extracted routes of c19's tree
=========================================================

The parted sign-off run on c19 (*Top sign-off*) missed setup by 0.8 ps at the
slow corner on two link inputs, whose paths carry two hold cells each:

.. code-block:: text

   FAIL  slack        101 of 105 items passed, 1475 s
           fail setup/func/SS: -0.000807 ns (at least 0), row_picture[27] to
           g_link[6].u_link.entry_mask[0][5]$_DFFE_PP_/D; 2 of 14681 endpoints miss,
           by 0.000907 ns in all

c20 and c21 tried to win that back in the route hook alone. Both started from
c19's tree (``make`` found nothing to do for floorplan, placement and the
tree) and redid global and detailed routing. Their global routes equal
c19's, with the same database hash (``280ca5a59d6f``), 13 gcell edges over
after the first route and -5.9 ps of setup after repair.

c20 gave the hook's repair a setup margin of 5 ps. The repair counted its
misses against that target (TNS -1,057.5 ps over 124 endpoints, against
-456.0 ps of real misses), resized 110 cells, and kept its first round:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -10.759, total -455.985, hold slack 5.494, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 0.104, total 0.000, hold slack 10.421, pins at or over limits 0.
   [INFO RCX-0912] Round 2 undone: too little gain.

c21 added the round that asks the worst paths for 2% of the period more once
setup is met. Its repair aimed at the same target as c19's (TNS -505.4 ps
over 99 endpoints), so it did not keep c20's margin. Its first round ended at
+0.101 ps and its second was undone for too little gain. Its log has no line
of the extra round, while c22's shows it (``The clock is met. The worst paths
are asked for 2 % of the period more.``), so whether that round ran in c21
cannot be told from the log.

Neither gained on c19. In c20 the repair stopped where further steps gained
less than they cost (``RSZ-9933``), and in c21 its second round was undone.
In c19, c20 and c21 alike the hook's worst endpoint stayed
``srch_seg_data[2419]`` at +0.1 ps, while sign-off's worst path on c19 was
another one, into the link inputs. c22 therefore sets the margin of 5 ps for
every repair from the tree on (*c15 to c22*), and its hook read +4.2 ps after
the first round, against +0.1 ps for c19, c20 and c21. The sign-off run on
c22 then passed setup at +6.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells on the extracted routes
     - Setup, hold before the hook
     - Setup, hold after the hook
     - Cells, area
   * - c19
     -
     - 4,224
     - -10.8 ps, +5.5 ps
     - +0.1 ps, +10.4 ps
     - 56,130, 7,054 um2
   * - c20
     - hook margin 5 ps
     - 4,238
     - -10.8 ps, +5.5 ps
     - +0.1 ps, +10.4 ps
     - 56,144, 7,055 um2
   * - c21
     - extra round of 2% of the period
     - 4,137
     - -10.8 ps, +5.5 ps
     - +0.1 ps, +10.4 ps
     - 56,043, 7,046 um2
   * - c22
     - margin 5 ps from the tree on
     - 4,330
     - -11.6 ps, -1.7 ps
     - +4.2 ps, +9.0 ps
     - 56,642, 7,105 um2

The slacks in this table are the hook's own read on the flow's extraction
(the ``RCX`` lines of each run's log in ``build/rsi_cluster/runs``), with
both corners loaded. Cells and area come from the final report's cell
count, without fill, taps and the partitions. Detailed routing ended with no
violation in every run. c20 took 3 minutes to route and 1 minute to finish,
and c21 4 minutes for both.

Not recovered
-------------

The routed rows of c19, c20 and c22 in ``runs.csv`` (+1.1, +1.1 and +5.0 ps)
come from a separate read in the functional mode that left no file. The
flow's reports folder now holds c22 alone, so c20's and c21's final reports
are gone, and c20's finishing log prints no slack. c20's row (+1.1 ps,
+10.5 ps) therefore cannot be traced to any line of its log, which reads
+0.104 ps and +10.421 ps. c21's row carries the hook's read, which is the
only one left for it.
