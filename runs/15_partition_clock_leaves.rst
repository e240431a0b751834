Partition clock leaves and the host read branch
===============================================

Run r13 (runs/13) left three timing misses in the partition's sign-off (commit a52dbdd):

* a clock slew of 318.8 ps at TT (limit 60 ps) and hold misses of up to 41 ps into the
  resize tracker's rows. The tree builder gives the gated net of a row (24 registers) two
  leaves of 12, but the rows' registers are placed by bit, not by row, so one leaf spanned up
  to 78 um of half-perimeter. Routed, such a leaf had 40 fF and 106 ps of wire delay;
* setup -47.2 ps at SS from ``cfg_addr`` to the host read register ``cfg_rdata``, whose
  gated branch arrived 50 ps before the mean arrival of ``clk_sys``, from which the port
  budgets count; the port registers' skew read 50.4 ps against 48.4;
* output setup -11 ps on two tagger outputs (``dmp_data``).

Changes, in the partition's clock-tree hook (flow/port/post_cts.tcl and
flow/port/split_leaves.tcl):

* every leaf net of the tree (a ``clkbuf_*`` buffer whose loads are all register or clock-gate
  clock pins) with more than 10 sinks or a half-perimeter over 20 um is split by k-means on the
  sinks' locations into clusters of at most 8 sinks and 20 um, each driven by a copy of the
  leaf buffer from the same input net, so the tree's depth stays the same;
* buffers are put ahead of the host read clock gate until its branch arrives at least 10 ps
  after the mean arrival at SS, estimated from placement.

Run on the r13 tree database (``4_cts.odb``), the split took 110 leaves (107 tracker rows, the
read-data gate's leaf and two leaves of the main tree) and added 439 buffers; the widest leaf
went from 78.1 to 20.0 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - r15, base, from the tree stage
     - host read branch 33.2 ps before the mean with no buffer, 6.5 ps with one, 16.2 ps after
       it with two; 3,473 hold buffers after the tree, setup met (+0.04 ps) at the tree;
       global route with no overflow (M2 46.9%, M3 44.3%, M4 30.8%, M5 21.3%, M6 28.5%),
       setup +0.2 ps after its repair and 380 hold buffers; detailed route at its 32nd
       iteration with 5 violations when the machine was replaced, so it has no final figures
   * - r15 rebuilt from synthesis on the new machine
     - see the run table; the same inputs and thread count (7)

The clock arrivals of the partition's registers at the tree of r15, from placement estimates
and without the memories, spread from 380.4 to 529.0 ps at SS (mean 424) and from 199.5 to
284.9 ps at FF. The routed r13 views gave a shortest and longest clock tree path of 296.2 and
572.4 ps at slow, 162.7 and 304.8 ps at fast.
