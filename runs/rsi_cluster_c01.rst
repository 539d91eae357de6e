c01: first placement of the top
===============================

The first synthesis of the top gave 23,410 cells, 6,451 of them registers, and
the flow placed it on the stand-in partition with the die of 1,420.608 x
186.840 um that the stand-in's outline gives.

Timing at placement showed nine paths 3.1 ns short, all of the form:

.. code-block:: text

   Startpoint: scan_in[30] (input port clocked by clk)
   Endpoint: u_ring_reset.pipeline[0][5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by ring_clk)
   4000.0 4007.9 ^ input external delay
          4085.4   data arrival time
   1000.0 1000.0   max_delay
          -3116.0   slack (VIOLATED)

The segments then put the ring-clock flops first, straight behind
``scan_in``. The constraints time ``scan_in`` on the core clock with 4 ns of
input delay and bound the crossing from the core clock to the ring clock by
1 ns, and that bound wins over the ten-cycle scan multicycle. In the
functional and capture modes ``scan_en`` is 0 and the paths do not exist, but
the flow's constraints leave ``scan_en`` free. Each segment now starts with its
core-clock flops and puts the other domains behind a lockup latch.

The same run showed that the flow kept the constraints as written before the
stitch, when no scan port reached a register and the scan exceptions matched
nothing. Repair then chased the 32 ``scan_in`` paths, 3 ns short each, and
gave up on them (``RSZ-0062``). The stitch now reads the constraints again and
writes them back for the later stages (c08, in *c07 to c09: setup repair at
placement*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Ring flops first
     - Core flops first
   * - worst setup slack
     - -3,116 ps
     - +58.9 ps
   * - total negative slack
     - -27,617 ps
     - 0

Global routing of this placement, with the unbuilt core clock routed as one
net of some 6,500 pins, left 18 gcell edges one track over the derated
capacity. From c02 on the route check leaves that net out.

The sign-off command's early run on this placed DEF passed its lock,
placement, exceptions, constrained and sdc checks (``SIGNOFF PARTIAL``, 5
passed), in 12 minutes with four threads.
