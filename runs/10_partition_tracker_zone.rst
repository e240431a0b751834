Partition congestion north of the keep-out
==========================================

Variant chk (commit a9a6232, memories shifted west onto M3 tracks) was taken through the
clock tree and global route with 7 threads. Global route stopped as the base run at dada30b
had, with the overflow at the keep-out's north-west corner:

.. code-block:: text

   M3              434729        203297           46.76%             0 /  1 /  5
   M4              389141        132613           34.08%             2 /  1 /  6
   M5              379334         82229           21.68%             1 /  5 / 61
   Total          1819190        648771           35.66%             4 /  7 / 76
   [ERROR GRT-0116] Global routing finished with congestion.

The nets named in the congestion report were mostly the resize tracker's: its row clock
nets (``clknet_0_u_rsz_track.g_row[..].row_clk``) and row stores. The cells in a 28 x 18 um
zone north of the keep-out were counted after placement and after the clock tree
on the dada30b databases, by a scratch OpenROAD script that sums cell area by kind (not
kept in the repository):

.. list-table::
   :header-rows: 1

   * - Zone x 96 to 124, y 62 to 80 um
     - After placement
     - After the clock tree
   * - Flops
     - 212.5 um2
     - 213.2 um2
   * - Clock tree buffers
     - 
     - 77.2 um2 (185)
   * - Hold buffers
     - 
     - 41.4 um2 (406)
   * - Whole zone
     - 276 um2, 55%
     - 405 um2, 80%

The tree builder, left to choose, took BUFx24 for the root, the sink clusters and its
characterization (``CTS-0050``, ``CTS-0051``): 1,086 of them, 475 um2 in all. Each of the
242 clock gates (160 with 7 registers, 80 with 24) got a root buffer and two leaf buffers
of that size, and the tracker's 80 row gates sit in this zone.

Two changes followed, each judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Zone after the tree
     - Overflow
   * - chk, a9a6232
     - none (stock buffer choice)
     - 3,668
     - 
     - 76
   * - base r10
     - tree built from BUFx4 to BUFx12 (``-buf_list``, ``-root_buf BUFx12``,
       ``-sink_clustering_buffer BUFx4`` in CTS_ARGS)
     - 2,317 (+4.0% area)
     - 375 um2, 74%
     - 34, at the same corner

After r10 the overflow stayed at the corner, 12 tracks on M4, 12 on M5 and 7 on M3, some of
it in gcells of no capacity on the keep-out's edge and on the last register file's south
edge. Between that file (east edge x = 95.5 um) and the keep-out (x = 100.5 um) the buses
that turn north round the keep-out have a 5 um gap, and the zone beyond it was still 74%
full after the tree. The next run has both:

* the register-file stripe moved 3 um west, to 39 to 92 um, which leaves 8 um to the
  keep-out (flow/port/plan.tcl);
* a partial placement blockage over x 92 to 124, y 62 to 91.26 um during global placement,
  leaving the placer 70% of that zone, taken off before legalization
  (flow/port/floorplan.tcl and post_global_place.tcl). A trial global placement of the r10
  database (without timing-driven mode) brought the zone from 52% to 37% with it, and to 22%
  at 40%.

.. list-table::
   :header-rows: 1

   * - Run
     - Zone after placement
     - Zone after the tree
     - Hold buffers
     - Setup after the tree
     - Overflow
   * - base r10
     - 
     - 74%
     - 2,317
     - +0.21 ps
     - 34
   * - base r11, d79fba1
     - 38%
     - 55%
     - 3,468 (+3.9% area), and 263 after global route
     - +0.12 ps, and +0.17 ps after the repair at global route
     - 0, after 8 extra iterations

Global route usage of r11 was 47% on M2, 45% on M3 and 21 to 29% on M4 to M6. Its detailed
route stopped on the GCC memory's pins (runs/11).

After r10's tree the setup repair ended at +0.21 ps at SS, and hold was met with the 10 ps
margin. The tree step's own final report reads -435 ps of setup: it is written before
flow/port/post_cts.tcl reads the port budgets again, as in every earlier run.
