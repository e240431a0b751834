Partition detailed route and repair
===================================

Base r13 was built from the floorplan of commit 51e0c2e, in which the pin channels keep the
via stacks farther than 2 um from the memories' pins (runs/12), with 7 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 53.5% utilization on the 182.52 x 91.26 um core (die 183.60 x 92.34 um), 20 chains of
       409 or 410 flops, floorplan check passed
   * - Clock tree
     - setup +0.83 ps at SS after repair; 3,367 hold buffers (+3.8% area)
   * - Global route
     - no overflow (M2 47%, M3 44%, M4 31%, M5 21%, M6 29%); setup +0.20 ps after the
       repair at global route, 284 more hold buffers
   * - Detailed route, 64 iterations
     - stopped by hand after 52 minutes: two M3 shorts stayed from the 45th iteration on,
       and the 51st iteration ran on one thread for over 20 minutes
   * - Detailed route, 40 iterations
     - 2 M3 shorts left at the same corner (``g_row[12]`` and ``g_row[30]`` row clocks)
   * - Finish
     - setup -35.8 ps, TNS -310 ps at SS in the flow's report; worst IR drop 0.54% in the
       flow's own analysis; GDS written

The two shorts were at the keep-out's north-west corner, between row clock nets of the
resize tracker and two signal nets:

.. code-block:: text

   violation type: Short
     srcs: net:net7613 net:clknet_0_u_rsz_track.g_row\[14\].row_clk
     bbox = (99.8640, 62.5870) - (99.8820, 62.6540) on Layer M3
   violation type: Short
     srcs: net:clknet_0_u_rsz_track.g_row\[13\].row_clk net:net11233
     bbox = (100.3680, 62.5090) - (100.3860, 62.7710) on Layer M3

The router now stops at 40 iterations (flow/port/port.mk). A stage after it
(flow/port/route_repair.tcl) was first written to remove the wires of every net that the
router's last report names and route them again from their guides, with the rest fixed. On
r13 that stopped with ``DRT-1231`` (``Pin g_align[1].u_fa_align.al_data[86]$_DFF_P_/SE does
not have access point``) on a net it had not touched, after the router had gone back over the
whole block with 27 to 53 violations. The stage now only lists those nets, and the two shorts
stand in signoff/pending. It also removes grid pads left floating: the grid check of the r13
database found one M3 pad of VSS at (44.0, 29.2) um, left by the strap cut beyond the register
file's north end, whose vias pin_channels.tcl removes but whose pad it keeps. Without that the
flow's final report stops with ``PSM-0069``.

The 40-iteration detailed route of r13 was run from the r13 global route database with the
ORFS targets of the route stage and ``DETAILED_ROUTE_END_ITERATION=40``, rather than by
``make port-route``, which would have repeated the global route. Its stamp was then written
as the stage would have written it.
