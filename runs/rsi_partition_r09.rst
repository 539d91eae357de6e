r09: congestion in the south band
=================================

From r03 on the partition met setup by 40 ps and more at every stage, and the
only fault left at global routing was a few gcell edges one track over the
router's derated capacity (three quarters of the tracks), every one with free
tracks left. They lay in the south band's centre, on M4 and M6, and along the
lower edge of the bank row on M6. The south band carries the word rotation,
in which each output word selects from all eight banks, so 64-bit words from
both halves of the row cross its centre on their way to the aligner and the
``srch_seg_data`` pins. The bank row blocks M1 to M4, so some of them cross
over the banks' lower edge on M6.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, placed
     - Setup, global route
     - Edges over
   * - r03
     - density 0.62
     - +84 ps
     - +75 ps
     - 3
   * - r04
     - density 0.55
     - +60 ps
     - +77 ps
     - 9
   * - r05
     - one site of padding beside every cell
     - +82 ps
     - +54 ps
     - 12
   * - r06
     - bank row raised, south band 35 um
     - +67 ps
     - +74 ps
     - 7
   * - r07
     - r03 again
     - +82 ps
     - +75 ps
     - 4
   * - r08
     - r03 on the current RTL
     - +94 ps
     - +78 ps
     - 3
   * - r09
     - routability aimed at 0.85 of the tracks
     - +90 ps
     - +43 ps
     - 0

Spreading the cells (r04, r05) moved the crossing wires further, not apart,
and a taller south band (r06) did not help either, so the bank row stays in
the middle. r03 and r07 differ only by the run, which sets the noise at about
one edge. Routability-driven placement aimed at 0.85 of the tracks in place of
the full capacity (r09) spreads the south band's centre a little and leaves no
edge over: the router's final congestion is 0 on every layer, and no area is
over 100% of what detailed routing can fill. It costs 35 ps of setup at global
route against r08. The worst path of both runs is the feed-through from
``rst_n`` to ``srch_req_ready``, which the port budgets of 250 and 500 ps
bound, and in r09 its output buffer stands further from the pin (15 fF and
83 ps from the buffer's input to the pin, against 8 fF and 29 ps).

r09's settings are those of ``flow/rsi_partition/config.mk``. Its static drop,
estimated at a peak load, is 0.62% on VDD and 0.59% on VSS (0.42% and 0.40% in
r08), against 1.4%.
