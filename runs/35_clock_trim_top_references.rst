Partition clock trim, top ECO references and top grid spacing
=============================================================

This record covers the scripts of commits db835f8, 867fe5e, 46383fb, 2ad07e5 and 073dfbb, the trials
that led to them, and the layout built from a clean checkout at 2ad07e5. The trials ran on
copies of runs/32's databases, in build folders of their own. Those folders and runs/32's
build folder were lost with the machine they were on, so every figure below that is not of
the rebuild was read from them before that, and none of them can be read again.

Partition clock trim
--------------------

Cause. ``base-eco``'s tree was balanced on placement parasitics. Routed, a few nets run round
the PSI and GCC memories on the south edge and round the keep-out (runs/31, runs/34). The
worst is the trunk net ahead of the tagger's output registers east of the south memories,
``clknet_6_43_0_clk_regs``: its driver lies west of the memories and its 11 loads east of
them, and it routes 169 um against a half-perimeter of 56.7 um. The resize tracker's late
gated rows add most of the rest.

``flow/port/eco.tcl`` now trims the tree on the routed database, after the ECO's global
route, on the flow's SDC with its clock driver and derates. The session measures every
register and memory clock pin once and keeps a predicted arrival that each move updates by
its own gain:

* the trunk buffer west of the memory row whose loads all lie east of it is moved to the
  row's north-east corner and fed by a new BUFx12 from the nearest inner tree buffer north of
  the row, with BUFx4 delay buffers behind the new feed to bring its registers back to the
  port registers' mean;
* late gated rows are shortened in rounds: a balance delay buffer beside its one buffer load
  takes over that load, or the row's clock gate is hung on the net ahead of its driver. No
  pin is taken below the earliest pin, and no port register below the port mean less 40 ps;
* each leaf that drives a port register and whose every pin comes more than 25 ps before the
  port mean gets a BUFx4 delay buffer ahead of it;
* the changed nets are routed globally again and the parasitics read again.

The spread windows (150 ps at SS and 76 ps at FF in the session's own units) are the session's
spread less what brings the view to r23's 174.3 and 108.6 ps, less the 18 ps at SS and 10 ps
at FF by which the first trim's view fell short of its prediction.

First trim. A first version with the trunk move and the hung rows alone ran as a variant
``trim1`` of ``base-eco``. Its ECO report read setup +11.7 ps and hold +1.1 ps at FF with no
routing violation. Its Liberty views, against ``base-eco``:

.. list-table::
   :header-rows: 1

   * - Clock pins of the view, earliest to latest
     - ``base-eco``
     - ``trim1``
     - r23
   * - SS
     - 309.3 to 521.7 ps (212.4 ps)
     - 308.2 to 486.8 ps (178.6 ps)
     - 205.6 to 379.9 ps (174.3 ps)
   * - TT
     -
     - 223.4 to 369.9 ps (146.4 ps)
     -
   * - FF
     - 174.0 to 322.3 ps (148.3 ps)
     - 174.1 to 298.3 ps (124.2 ps)
     - 119.0 to 227.6 ps (108.6 ps)

Sign-off of ``trim1`` (``--only clocks,slack,parasitics``) passed ``slack`` (setup +7.75 ps,
hold +1.08 ps) and missed ``clocks``: port-register skew 58.8 ps at SS against 48.4 ps, 8 of
1,350 port registers over, worst now the early status register
``u_mbist_ctrl.bist_fail[3]`` at 417.8 ps against a mean of 476.7 ps. ``parasitics`` failed
on the pad net, which had the name of its own buffer. The committed version names pad nets
apart (``_pad_net``) and adds the early leaves. The late tail that ``trim1`` left is in the
resize tracker's rows 37, 4, 7, 14, 42 and 65; row 65 arrived later than before, from the
loads that the hang added to its driver.

Second trim, on a copy. The committed version's trim section, run alone on a copy of
``base-eco``, delayed ``leaf_309``, ``leaf_310_split1``, ``leaf_82`` and ``leaf_81`` and
predicted 123.4 ps at SS (466.6 to 590.0 ps) and 92.4 ps at FF (202.8 to 295.2 ps) in its own
units, from 205.9 and 125.3 ps. It was not routed or written as views.

Top ECO references
------------------

Hold in ``shift`` at FF. Sign-off reads ``fec_p0_valid[2]`` to ``u_port0/fec_valid[2]`` at
-0.35 ps on ``base-mend``. The input's minimum delay is referenced to the clock pin of a scan
retiming flop. The ECO took each shift phase's reference as the register nearest the mean
arrival over both corners at once, which picked a register 14.6 ps later at FF than the
one sign-off takes at FF alone, so the round read +14.2 ps there. The ECO now ranks the phase
registers at the fast corner only (``fast_mean_reference`` in ``flow/top/eco.tcl``), and a
scratch session with that reference read -0.35 ps on ``base-mend``, as sign-off does.

Flat setup. The project's flat timing reads ``clk_sys`` at a reference 9.9 ps later than the
top's SDC, and the fec paths through a partition's netlist with its parasitics 12.6 to 13.5 ps
worse than through its Liberty view. The ECO's setup repair now reads the host inputs with
12 ps more maximum input delay (``TOP_ECO_FLAT_SETUP_EXTRA``) and the fec inputs with 14 ps
more again (``TOP_ECO_FEC_VIEW_EXTRA``). The scratch session read -6.4 ps from
``host_in_valid`` and -3.9 ps from ``fec_p4_valid[3]`` where flat timing read -4.1 and -0.5 ps.
Both extras are fixed figures read off one layout; the next layout's flat timing shows
whether they still cover the gap. Raising the fec paths' setup may take hold margin on the same
inputs at FF, which sign-off's ``slack`` check reads.

Top grid
--------

The M8 and M9 straps stood 1.6 um wide and 0.9 um apart, where the technology LEF asks 1.0 um
between shapes 1.0 um wide or more (runs/33). ``flow/top/pdn.tcl`` now sets them 1.5 um wide
and 1.0 um apart at the same pitch. A trial solve on a copy of ``base-mend`` with the new straps
read about 0.03% more of VDD and 0.09% more of VSS in ``func``.

One more M7 stub pair on the partitions' centre line was tried on a copy of ``base-mend``. The
IR solve read 1.48% of VDD and 1.99% of VSS in ``func`` with the VSS stub 39 tracks east of the
line, or 1.48% and 1.69% with it 19 tracks east (0.96% and 1.28% in ``shift``). Global routing
of that top overflowed on 487 edges against 324, 486 of them on M3: the VDD stub lies on the
column of the partitions' clock pins at x 97.836 um, where the clock trunks run on M7, so
``clock_trunk_ph0_C2_out`` moved to M3 at x 107.73 um and ``u_tst_ctrl/net13683`` to M3 at x
125.97 um over ``u_port4``, where runs/25 found shorts to the partition's supply pins. The stub
pair is not in the flow; it needs the trunks' columns moved first.

Rebuild from a clean checkout
-----------------------------

``make port-release`` ran from 01:07 at commit 2ad07e5 on an empty build folder, with 7 threads.

``base``. Synthesis to detailed routing ended at 02:35; detailed routing took 45.7 minutes. The
ECO round's first line reads the figures of runs/30 again (setup -51.0 ps at SS, hold -28.6 ps
at FF over 44 endpoints, 26 slew violations), so the flow gave the same ``base``.

``base-eco``, the ECO round with the trim (build/port/logs/asap7/ohp_port/base-eco/5_5_eco.log):

.. code-block:: text

   FLW-1110 before trim: clock pins spread 202.6 ps at SS (450.8 to 653.4), 124.4 ps at FF (199.6 to 324.0)
   FLW-1112 clkbuf_6_43_0_clk_regs moved east of the memories, fed from clkbuf_3_7_0_clk_regs with 1 delay buffers: 47 port registers at 482.3 to 483.3 ps at SS, port mean 491.7 ps
   FLW-1114 trim round 0: 120 pins late of 8300 (limits 600.8 ps at SS, 275.6 ps at FF), 18 delay buffers take over their load, 6 clock gates hung one stage up
   FLW-1114 trim round 1: 33 pins late of 8300 (limits 600.8 ps at SS, 275.6 ps at FF), 3 delay buffers take over their load, 2 clock gates hung one stage up
   FLW-1114 trim round 2: 17 pins late of 8300 (limits 600.8 ps at SS, 275.6 ps at FF), 0 delay buffers take over their load, 0 clock gates hung one stage up
   FLW-1118 clkbuf_leaf_309_clk_regs delayed by 47.2 ps at SS and 20.0 ps at FF (8 pins, 2 port registers)
   FLW-1118 clkbuf_leaf_310_clk_regs_split1 delayed by 46.8 ps at SS and 19.9 ps at FF (6 pins, 6 port registers)
   FLW-1110 after trim, as predicted: clock pins spread 127.1 ps at SS (464.4 to 591.6), 93.2 ps at FF (203.0 to 296.2)
   RSZ-0038 Inserted 67 buffers in 82 nets.
   RSZ-0032 Inserted 55 hold buffers.
   FLW-1103 208 cells new, resized, moved or removed
   FLW-1101 after: setup at slow 11.0 ps (total 0.0 ps), hold at fast -25.9 ps (total -48.0 ps, 4 endpoints)

The rows 37 and 4 of the resize tracker stayed late: their clock gates had been hung once, and
a second hang would have taken the row's early side below the earliest pin. Detailed routing
ran its 40 passes from 02:57 to 04:33 and left 4 violations, all on M3 at the keep-out's east
corners, between trimmed clock nets or signal nets and the rails (21,489 after the first pass,
86 at the 12th, 4 from the 34th on):

.. code-block:: text

   Metal Spacing  VDD, clknet_1_0__leaf_u_rsz_track.g_row\[26\].row_clk_split3  (122.037, 38.593) on M3
   Metal Spacing  VSS, clknet_3_3__leaf_clk                                      (121.845, 62.623) on M3
   Short          _04612_, VDD                                                   (121.947, 62.893) on M3
   Short          _03981_, u_rsz_track.g_row\[67\].row_clk                       (120.924, 62.491) on M3

A session of its own on ``base-eco``'s final database (flow SDC, extracted parasitics) read hold
at -34.6 ps at SS and -25.9 ps at FF. The worst path runs from ``u_rsz_track.g_row[2].row[12]``
to ``u_rsz_track.g_row[36].row[12]``: row 2's clock gate, hung on ``clkbuf_3_3__f_clk``, and the
balance delay buffer that took over its leaf put the launch at 208.8 ps at FF against a capture
at 272.1 ps. The other three misses are also between rows that the trim moved (2 to 11, 4 to
64, 6 to 64). The round's hold repair had timed the trimmed nets on placement estimates.

The same session read every clock pin. Against the trim's prediction the routed spread is
141.7 ps at SS (446.3 to 588.1 ps) and 85.6 ps at FF (200.4 to 286.0 ps): row 4's 1_0 branch
came 64 to 77 ps earlier at FF than predicted, once its renewed nets were routed, and the
tagger's registers behind the moved trunk 27.7 ps later. Row 37 has both the earliest pins at
FF (its branch on ``split4``) and the latest (its ``1_0`` branch). The Liberty views of
``base-eco`` (``make port-views``, build/port/views) give:

.. list-table::
   :header-rows: 1

   * - Clock pins of the view, earliest to latest
     - ``base-eco`` of runs/32
     - ``base-eco`` at 2ad07e5
     - limit (r23)
   * - SS
     - 309.3 to 521.7 ps (212.4 ps)
     - 311.8 to 460.3 ps (148.5 ps)
     - 174.3 ps
   * - TT
     - 223.7 to 396.7 ps (173.0 ps)
     - 228.3 to 345.2 ps (116.9 ps)
     -
   * - FF
     - 174.0 to 322.3 ps (148.3 ps)
     - 179.0 to 281.3 ps (102.3 ps)
     - 108.6 ps

Mend. ``flow/port/eco_mend.tcl`` (``make port-mend``, commit 073dfbb) repairs hold on the
routed database's extraction and routes again. A first version kept every wire but those of
the 37 nets of the repair's 16 hold buffers and of the violations; the router's first pass
counted 799,414 violations at 50%, as r17g's had (runs/18), and it was stopped. Its own
reading before the repair was setup +4.0 ps at SS, hold -34.6 ps at SS and -25.9 ps at FF,
and the repair found 16 endpoints. The committed version removes every wire, as the ECO
round does, takes the drivers of the 5 nets of the violations off and puts them back so that
the incremental global route may give them new guides, and routes on 14 threads. Whether their
guides changed was not read: the count of nets with new guides (48) is that of the first
try, which did not take them off. It started
at 04:56 and wrote its routed database at 05:55
(build/port/logs/asap7/ohp_port/base-mend/5_6_mend.log):

.. code-block:: text

   FLW-1131 before: setup at slow 4.0 ps, hold at slow -34.6 ps, at fast -25.9 ps (4 endpoints)
   RSZ-0032 Inserted 16 hold buffers.
   DRT-0199 Number of violations = 0.
   FLW-1137 mend: 0 routing violations left
   FLW-1131 after: setup at slow 3.5 ps, hold at slow 12.5 ps, at fast 6.9 ps (0 endpoints)

Detailed routing had 21,707 violations after its first pass, 2 from the 23rd pass and none
after the 28th. The views of ``base-mend`` (``make port-views`` under ``make signoff``) give
its clock pins at 309.4 to 463.7 ps at SS (154.3 ps), 225.4 to 344.0 ps at TT (118.6 ps) and
176.8 to 280.1 ps at FF (103.4 ps), within r23's 174.3 and 108.6 ps.

``make signoff`` started at 06:03 on this build folder; every partition stage up to the mend
was found unchanged by its stamp, and the views were written again from ``base-mend``.

Not run or open
---------------

* The partition's sign-off of ``base-mend`` and the top over it: ``make signoff`` had not
  ended at this landing. The machine and its build folder were replaced before it ended, and
  nothing it wrote was kept.
* No top has been built over the rebuilt partition, so the top's ECO references, its setup
  extras and its new grid have not run in a round or been signed off. The top's routing mend
  names one net of the earlier top (``TOP_MEND_GUIDES``); on a new top the net may not exist
  or need no mend, and ``make signoff`` stops there if it does not exist.
* The port-register skew, ``make partition-skew`` and the project's flat checks have not run
  on the rebuilt partition.
* ``flow/port/eco_mend.tcl`` repeats the ECO round's preamble and held-net lines and the
  routing report's parsing of ``flow/port/route_repair.tcl``. Moving them to a shared file
  changes the inputs of the ECO round's stamp, so it waits for the next change of that round.
* ``flow/port/eco_mend.tcl`` says it runs through ``flow/port/port.mk``, where its target is in
  ``flow/port/mend.mk``; its third line is over-long and one line of its report parsing is
  indented too far. The script is an input of the mend's stamp, so these wait for the mend's
  next change rather than send ``base-mend`` and the top over it round again.
