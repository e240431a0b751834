Top on the routed partition: hold in bulk, and a global route that does not fit
================================================================================

The first top run over routed partition views (t15, on r13's views) stopped in hold repair
on the machine that was replaced: the flow's repair had found 2,689 endpoints short at FF and,
limited to buffers, was still 78 ps short on the phase 0 retiming flop behind ``scan_in`` after
some 930 of them. The balancing aligns the phase 0 retiming roots with the latest branch of
the phase, so those flops are clocked up to about 110 ps after the phase's mean arrival, from
which the pin budgets count.

Changes in the top's tree hook (flow/top/post_cts.tcl):

* hold in bulk before the flow's repair: every register data pin and partition input short
  of hold at FF gets the kit's delay cells right ahead of it, HB4xp67 for the coarse part and
  HB1xp67 for the rest, as many as its hold slack asks for and its setup slack at SS allows
  with 30 ps kept; one timing update serves a pass, and one cell's delay is measured again
  after each pass (HB4 44.0 ps of hold and 106.0 ps of setup, HB1 about 13 and 27);
* the flow's repair may use the delay cells too;
* the balancing counts each partition pin at both the shortest and the longest clock path of
  the partition's Liberty view, instead of their middle.

Global routing did not fit at first. Its guides showed why: of the guide boxes that cross a
partition (longer than 40 um), 692 lay on M3 and 318 on M5, both blocked over the partitions,
and 88 on M7, the one layer the top has there (trial database after 30 rounds). The router
treats a layer between a block's obstructions and the top of the routing range as a shelf and
blocks it over the block, so with M7 as the top layer it had no track over any partition: its
resources read 392,204 with M2 to M7 and 1,415,185 once M8 joined the range. Run on the t16
tree database in sessions of their own, global routing with M2 to M8 left 996 overflow after
5 rounds, with M2 to M9 none; with M8 in the range at no capacity (adjustment 1.0), 11,428
after 2 rounds and 2,725 after 30. The specification keeps the top's signals on M7 and below,
so the route stage now adds M8 with no capacity for global routing only and takes it out
again before detailed routing (flow/top/global_route.tcl, post_global_route.tcl). Every call
of the stage goes on with the overflow that is left, and the first pass stops after 5 rounds
and four detailed-routing iterations, so that it reaches a GDS and sign-off in its time.
Antenna repair is left out at the top: the kit has no antenna rules and no diode cell, and in
t16 the step, with nothing to repair, left the stage without its routes (EST-0005).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - t16 trial (variant ``trial``), over views written from r15's tree database
       (``4_cts.odb``, parasitics from placement)
     - balancing: flat estimate of the ``clk_sys`` spread 173.0 ps at SS and 137.2 ps at FF.
       Bulk hold: 5,531 and then 282 delay cells; 4,187 short pins were limited by setup, most
       of them partition ``fec_data`` inputs with about 50 ps of setup left. The flow's repair
       then added one buffer. After the tree: setup -651.9 ps (TNS -33.39 ns) at SS, hold
       -20.1 ps (TNS -12.82 ns, 1,326 endpoints) at FF. Global route: 30 rounds in 42 minutes
       ended with 114,922 overflow (M2 10,263, M3 77,113, M4 2,840, M5 22,627, M6 856, M7
       1,223), with M7 used at 9.7%
   * - t16 (variant ``base``), over r15's routed views
     - balancing: flat estimate of the ``clk_sys`` spread 210.1 ps at SS and 175.2 ps at FF,
       of the shift phases 183.4 to 183.7 ps at SS. Bulk hold: 5,425, 315 and 1 delay cells,
       68 pins limited by setup in the first pass; the flow's repair met one endpoint. After
       the tree: setup -718.2 ps (TNS -37.21 ns) at SS, hold +1.3 ps at FF, no endpoint below
       zero (117 within the 5 ps margin). Global route with 5 rounds: 151,393 overflow (M3
       119,471, M5 28,650), M7 used at 4.7%; the stage then stopped in the flow's incremental
       route after power recovery (GRT-0116), which the stage's own hook now also lets go on
   * - t16 route (variant ``base``, from the same tree database), M7 freed over the partitions
     - global route: 6,257 overflow after 5 rounds (M7 2,182, M5 1,665, M6 1,390, M4 502),
       M7 used at 12.7%. The antenna step then left the stage without its routes (EST-0005),
       and the route was run again without it. Detailed route, 6 threads: 84,345, 37,029,
       32,427 and 11,112 violations after its four iterations, in 50 minutes, no wire on M8;
       of the last, 6,810 shorts, most between signal nets in the channels and over the east
       half of the partitions, and 1,800 end-of-line and spacing faults of the ``fec_p0``
       ports against VSS at the west die edge. GDS written (``6_final.gds``)

The routed top, drawn by ``make top-picture`` (doc/images/ohp_top.png), shows the M7 crossings
of the partitions bunched over their east halves, where the counters', configuration and GCC
stages' cells sit in the channels.

Sign-off of t16 and the project's own checks on its final netlists are summarised in the
README, with the commit they were run from; every miss stands in signoff/pending.
