Refill FIFO depth and cell count
================================

The plan estimates 23,000 placed cells for the partition and lets
``REFILL_DEPTH`` move between 4 and 16 to bring it there. Each entry holds one
164-bit beat. The partition was synthesized at every depth from a copy of the
package with only ``REFILL_DEPTH`` changed, on the RTL of r08. r08 itself, at
depth 8, came to 15,184 cells after synthesis and 21,824 to 22,579 after the
clock tree and global routing (r08 and r09, taps excluded), so layout adds
about 7,400 cells: port buffers, repair, the clock tree and, most of all,
3,600 hold buffers. The last two columns carry that over to the other depths
by adding the same cells, or by the same factor of 1.49.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, synthesis
     - Flops
     - Cells, layout (added)
     - Cells, layout (factor)
   * - 4
     - 14,248
     - 3,521
     - 21,643
     - 21,187
   * - 5
     - 14,386
     - 3,687
     - 21,781
     - 21,392
   * - 6
     - 14,684
     - 3,853
     - 22,079
     - 21,835
   * - 7
     - 14,732
     - 4,019
     - 22,127
     - 21,907
   * - 8
     - 15,184
     - 4,186
     - 22,579
     - 22,579
   * - 9
     - 15,367
     - 4,352
     - 22,762
     - 22,851
   * - 10
     - 15,742
     - 4,518
     - 23,137
     - 23,409
   * - 11
     - 15,791
     - 4,684
     - 23,186
     - 23,482
   * - 12
     - 16,077
     - 4,850
     - 23,472
     - 23,907
   * - 13
     - 16,270
     - 5,016
     - 23,665
     - 24,194
   * - 14
     - 16,616
     - 5,182
     - 24,011
     - 24,708
   * - 15
     - 16,801
     - 5,348
     - 24,196
     - 24,984
   * - 16
     - 17,271
     - 5,515
     - 24,666
     - 25,682

By r08's layout, depth 9 (22,760 to 22,850) and depth 10 (23,140 to 23,410)
come nearest to 23,000, within 1.8%, and depth 8 is 1.8% under it. r09, on the
same RTL with other placement settings, placed 755 cells fewer, 557 of
them hold buffers; by its count depth 13 would come nearest and depth 8 is 5%
under. The count therefore moves with the clock tree and hold repair still to
come by more than two entries' worth, so the depth is left at 8 in the package
until routed counts are in. Every depth from 6 up keeps a streaming link at
full rate (*Design plan*, section *Refill FIFO depth*), and a depth changes the
top's credit count as well.

Decision
--------

r13, routed and signed off with the designed clock tree, placed 19,480 cells
at depth 8 (taps excluded): the tree removed 2,145 hold buffers. By the same
per-entry step, depth 16 would place about 22,200 and come nearest 23,000 for
one partition. The top, however, placed 40,809 cells at c14 and 56,642 once
routed at c22 (clock tree, hold cells and port buffers), against its estimate
of 16,000. At depth 8 the cluster places 8 x 19,480 + 56,642 = 212,482 cells,
6% over the 200,000 of the requirements, and depth 16 would take it to about
234,000 with 1,300 more flip-flops in each partition that no throughput
needs. The depth therefore stays at 8. The credit loop keeps a streaming link
at full rate from depth 6 up (*Design plan*, section *Refill FIFO depth*).
