Partition clock tree kept clear of the keep-out
===============================================

Three variants of ``ohp_port`` (``trial1`` to ``trial3``) rebuilt the clock tree on their own
placement, which is ``base``'s placement from the same scripts, to take the spread that runs/31
traced to clock nets routed round the monitor keep-out and the memories. None reached global
routing without overflow, and none was routed. The flow edits of ``trial3`` are kept in
``runs/34_port_clock_keepout.patch`` (against commit e4fb5d9) and are not part of the flow.

Cause at the tree stage
-----------------------

``base``'s tree-stage database, routed globally in a separate session, spreads by 152.9 ps at SS
(82.8 ps on the placement estimate, 164.7 ps after the flow's global-route stage in
runs/31). Stage by stage the global-route parasitics differ from the estimate by 1 to 3 ps on most nets, but two nets shift whole regions:

* the register tree's first branch, ``clknet_0_clk_regs``, runs from x 91 um east through the
  keep-out at y 45 um. Its stage reads 42.2 ps estimated and 62.7 ps at global route, and the
  east half of the partition (resize tracker, tagger, GCC and PSI logic) arrives 20 to 35 ps
  later than the west half;
* every row root of the resize tracker drives 8 to 16 leaves on three sides of the keep-out.
  Without derate the rows arrive 53 ps later at global route than estimated, against 28 to 32 ps
  for the aligners.

The tree builder's own figure at the end of balancing is also not the sign-off figure. On
``trial1`` the balance ended at 44.9 ps (flow SDC, both corners loaded, no derate) and the
sign-off views read 66.8 ps without derate on the same database. The gated rows account for most
of the difference, so the clock gate's arcs are read differently with ``scan_en`` free and with
it held at 0.

Changes
-------

``flow/port/keepout_clock.tcl`` runs in ``post_cts.tcl`` after the leaves are split. Each
gated row clock gets one side root (BUFx8) for every side of the keep-out that its leaves lie on,
and the row root moves next to its clock gate. A side root opposite the gate is set past the
keep-out's nearer corner. Any tree buffer that has a load that no straight run reaches then
moves to the nearest point past the keep-out from which every load and its own driver are
reached. The new and moved buffers are legalized before ``clock_balance.tcl`` reads the tree.

``port.mk`` adds the new script and ``plan.tcl`` to the tree stage's inputs, and
``pre_cts.tcl`` estimates the tree's inner nets with the M4 and M5 resistance and capacitance
(``set_wire_rc -clock -layers {M4 M5}``) in place of the platform's 51 ohm/um.

``trial1`` also routed the inner clock nets on M5 and M6 alone, so that they could pass over the
memories, and estimated them with those layers. ``trial2`` also treated each row of memories as
an obstacle for the driver moves. ``trial3`` is the state of the patch: keep-out only, 4 um clear
of its halo, clock layers as the platform sets them.

Figures
-------

Skew is the spread of the rising arrival over the 8,300 clock pins of ``clk_sys``, the 18
memory clock pins included, read as ``make partition-skew`` reads it (sign-off Liberty, the
``func`` SDC with 5% OCV). At the tree stage the placement estimate is used. The global-route
figures come from ``global_route -allow_congestion`` on the tree-stage database in a separate
session with the flow's layer adjustments, without the repair of the global-route stage. The
port-register figure is the largest distance from the mean over the 1,373 registers on port
paths (limit 48.4 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``trial1``
     - ``trial2``
     - ``trial3``
   * - skew at SS, tree stage
     - 82.8 ps
     - 70.2 ps
     - 84.2 ps
     - 62.0 ps
   * - skew at FF, tree stage
     - 55.8 ps
     - 64.5 ps
     - 91.4 ps
     - 58.7 ps
   * - mean insertion at SS, tree stage
     - 459.4 ps
     - 454.3 ps
     - 456.4 ps
     - 456.5 ps
   * - port registers at SS, tree stage
     - 25.5 ps
     - 
     - 
     - 29.2 ps
   * - skew at SS, global route
     - 152.9 ps
     - 111.0 ps (M4 to M6)
     - 167.8 ps
     - 119.0 ps
   * - port registers at SS, global route
     - 42.1 ps
     - 
     - 
     - 75.5 ps
   * - flow's global-route stage
     - passed
     - GRT-0116, 1,829 overflow (M6 1,660)
     - GRT-0116, 169 overflow (M5 144)
     - GRT-0116, 140 overflow (M5 116)
   * - setup after the tree stage, flow estimate
     - +5.8 ps
     - +17.9 ps
     - +14.6 ps
     - +11.6 ps
   * - hold buffers from the tree stage
     - 4,568
     - 4,233
     - 4,282
     - 4,242
   * - delay buffers of the balance
     - 682
     - 229
     - 250
     - 266
   * - clock buffers, all
     - 3,189
     - 3,022
     - 3,044
     - 3,060
   * - instances, without taps
     - 43,913
     - 43,411
     - 43,482
     - 43,458

The flow's hold repair ended at +20.0 ps at the tree stage in every variant. ``trial1``'s
global-route figure is its tree routed with the platform's clock layers (M4 to M6), after its
own stage had failed.

What failed
-----------

Inner clock nets on M5 and M6 alone (``trial1``) overflowed M6 by 1,660 tracks, so the layers
were put back. Moving tree drivers round the memories (``trial2``) set the driver of
``clknet_6_42_0_clk_regs`` at the PSI memory's north-west corner with 13 loads up to 50 um east
and 43 um south of it. Its stage read 114.5 ps on the estimate, the balance delayed the rest of
the tree to it, and the spread grew to 84.2 ps at the tree stage and 167.8 ps at global route.

In ``trial3`` the side roots bring the tree stage to 62.0 ps, but global routing still reads
119.0 ps and overflows by 140. The overflow lies at the keep-out's north-west corner (x 90 to
100 um, y 60 to 65 um), between the upper register files and the keep-out, where row roots and
the deskew buses meet:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_00475_ net:net5932 net:net5929 net:net6702 net:net7189 net:clknet_0_u_rsz_track.g_row\[37\].row_clk net:clknet_0_u_rsz_track.g_row\[25\].row_clk
     comment: capacity:5 usage:7 overflow:2
     bbox = (100.3200, 62.1300) - (100.8900, 62.7000) on Layer -

The port registers read 75.5 ps from their mean at global route, against 42.1 ps for ``base``.
The tagger's registers in the strip east of the GCC memory (``dmp_data`` and ``tag_data`` up to
561.6 ps, mean 485.9 ps) hang again on a trunk whose driver lies west of the PSI and GCC
memories, which the keep-out step does not treat. The row roots still run along the keep-out's
edges, where routing takes them longer than the estimate: at global route the row-root stages read 25 to 42 ps over it and their side roots
20 to 29 ps.

Not run
-------

No variant was detail-routed, so no routed skew, sign-off ``clocks`` or ``slack`` figure exists
for them. The global-route skew was read without the stage's repair, and the flow's own
global-route stage of every variant stopped at GRT-0116. The shift mode was not measured.

Next attempt
------------

Three changes follow from these figures. The row roots must stand away from the keep-out's
edges, or each row's registers must be held on one side of it by a fence. The registers east
of the PSI and GCC memories need a trunk of their own from north of the memories, since moving
the present driver made it worse (``trial2``). The balance should read the gated rows with the
``func`` mode's case analysis, as sign-off does. Legalizing before the balance, and the
register tree's first branch driven from south of the keep-out, are worth keeping: with the
side roots the balance needed 266 delay buffers in place of 682.
