Partition congestion after the clock tree
=========================================

Variant r4 overflowed in global route once the clock tree and 7,005 hold buffers were in
(runs/05). Its last congestion report showed that most of the 60,340 tracks came from a few
gcells on the keep-out's north edge, each holding a gated row clock of the resize tracker far
beyond capacity::

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_rsz_track.g_row\[11\].row_clk
     comment: capacity:4 usage:200 overflow:196
     bbox = (106.0200, 62.1300) - (106.5900, 62.7000) on Layer -

The router warned 71 times that it had dropped a clock net's non-default rule
(``GRT-0273``). The tree builder gives every clock net double spacing, and the eighty row
clocks of the tracker and their clock gates sit in a band just north of the keep-out, where
the gcells on its edge keep only a few tracks.

Three changes went into r5 (commit 2fd7976), and r6 repeated it with the old hold settings:

* the tree is built with ``-apply_ndr none``;
* no rows within 1.14 um (two gcells) of the keep-out, so no cell has its pins in a gcell that
  the keep-out mostly covers;
* the HB delay cells are allowed, so that hold repair needs fewer cells (r5, hold margin 10 ps).

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold buffers
     - Hold area
     - Setup after repair
     - Overflow after 30 iterations
   * - r4 (runs/05)
     - 7,005
     - +5.6%
     - +0.7 ps
     - 60,340 (stopped at 25)
   * - r5, HB cells, margin 10 ps
     - 3,706
     - +4.1%
     - +0.29 ps
     - 115
   * - r6, buffers only, margin 5 ps
     - 7,757
     - +6.2%
     - +0.29 ps
     - 151

What overflow was left lay at the keep-out's two west corners, where the deskew buses and the
tracker's nets turn past it. The r5 database was then routed globally on its own with M4 to
M6 derated by 15% instead of the platform's 25% (M2 and M3 unchanged): 68 tracks after 5
iterations, 28 after 10, 4 after 20, and none at the end.

A third attempt extended the soft blockage between the register-file rows up to the halo and
set the same derating at the floorplan, where the placer reads it too. It placed the tracker
differently and still held 101 tracks after 20 iterations, so it was stopped and reverted
(commit 1d3e749). The derating is now set just before global route.
