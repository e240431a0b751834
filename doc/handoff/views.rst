Bronzite-OHP hand-off views
===========================

The hand-off gives chip integration the layout, abstract, timing models, netlist, parasitics and constraints of both levels, ``ohp_port`` and ``ohp_top``, with the chain order and the shift phase plan. ``make handoff`` writes them into ``build/handoff/ohp_port`` and ``build/handoff/ohp_top`` and lists every file in ``build/handoff/manifest.txt`` with its SHA-256 and the file or command that it came from. The views are generated and are not committed.

The final runs of this pass are the partition r23 (flow of commit 16e067c) and the top t25m. The top t25 (flow of commit 11c754e) was built over r21's views, whose abstract is the same as r23's, and its GDS was merged again with r23's partition. t25m is t25 after five rounds of the top's timing ECO (``make top-eco``, ``flow/top/eco.tcl`` and ``flow/top/eco_clock.tcl``), all over r23's views. t25e was made from t25 and t25f from t25e by the ECO of commit 92b7fd1, t25h from t25f by that of commit 48f9cf4, t25j from t25h by that of commit 788e793, and t25m from t25j by that of commit f73fbd3. The last round splits the enable net of the host output stage by position and keeps every hold cell, and it was made with:

.. code-block:: text

   make top-eco TOP_VARIANT=t25m TOP_ECO_FROM=t25j TOP_PORT_VIEWS=$PWD/build/port/views_r23 \
     TOP_CORES=8 TOP_ECO_RECOVER_MARGIN=off

Its final stage merged r23's partition GDS itself. The hand-off of r23 and t25m is written by:

.. code-block:: text

   make handoff PORT_VARIANT=r23 TOP_VARIANT=t25m PORT_VIEWS=$PWD/build/port/views_r23 \
     TOP_PORT_VIEWS=$PWD/build/port/views_r23 HANDOFF_TOP_SIGNOFF=$PWD/build/signoff/t25m-timing \
     HANDOFF_CORES=2

It passed and wrote 27 files into build/handoff (log build/handoff_t25m.log), and its manifest names the sources above. The partition r23 passes the sign-off command in both modes (build/signoff/port_r23-func2 and port_r23-shift). The top t25m was signed off in groups and not as a whole, and its open items stand in the sign-off pending list and in the README.

The top's abstract and models took 5 minutes 39 seconds for t25m, by the times of the files in build/handoff/top_views/t25m and its logs. The abstract took 6 seconds and each corner's model between 1 minute 44 seconds and 1 minute 56 seconds, and the whole target ended 5 minutes 44 seconds after it started, while other runs shared the machine. The target ran on 2 threads (``HANDOFF_CORES``). For t25j the abstract and models took 8 minutes 22 seconds on 2 threads, for t25f 6 minutes 38 seconds and for t24 about 7 minutes. They are kept in ``build/handoff/top_views/<variant>`` and written again only when the content of a database, a SPEF, a partition model or the script differs from their stamp. Every other file is copied again on each run.

Sources
-------

Every view comes from the databases that ``make signoff`` signs off, chosen by the same variables and defaults. The one exception is the top's variant. ``make signoff`` signs off ``base-eco2``, the second round of the top's ECO, while ``TOP_VARIANT`` defaults to ``base``, so a hand-off after ``make signoff`` must be given ``TOP_VARIANT=base-eco2``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - r23 / t25m
   * - ``PORT_VARIANT``
     - ``base``
     - ``r23``
   * - ``TOP_VARIANT``
     - ``base``
     - ``t25m``
   * - ``PORT_VIEWS``, the partition's views that the top is timed with
     - ``build/port/views``
     - ``build/port/views_r23``
   * - ``TOP_PORT_VIEWS``, the partition's views that the top flow's configuration reads
     - ``build/port/views``
     - ``build/port/views_r23``
   * - ``HANDOFF_TOP_SIGNOFF``, the top's sign-off run in ``func``
     - ``build/signoff/ohp_top-func``
     - ``build/signoff/t25m-timing``

The target checks its inputs before it writes anything. It stops with the missing file's name when a result, a view, a sign-off layout or one corner's parasitics is absent. It also stops when the partition's views were made from another database than the variant's, when the sign-off run read another layout than the top's final one, when a netlist holds no scan flop, when the committed chain order is not the variant's own, and when an SDC sources a file in a form that it cannot follow. ``make handoff-bad`` shows two of these stops, a missing FF SPEF of the top and a views folder of another variant. Each must fail without a manifest.

Views
-----

Each level's folder holds the files below, named after the level (``ohp_port.gds``, ``ohp_top.gds``). The corner is part of the name of each timing model and SPEF (``ohp_top_slow.lib``, ``_typical``, ``_fast`` for SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - View
     - ``ohp_port``, made by
     - ``ohp_top``, made by
   * - GDS
     - the partition flow (``6_final.gds``)
     - the top flow, with the partition's GDS merged (``6_final.gds``)
   * - LEF abstract
     - ``make port-views``
     - ``flow/top/views.tcl`` on ``6_final.odb``
   * - Liberty, SS, TT and FF
     - ``make port-views``
     - ``flow/top/views.tcl`` on the sign-off run's layout and parasitics, with the partition's model of the same corner
   * - netlist with the scan chains stitched
     - the partition flow (``6_final.v``)
     - the top flow (``6_final.v``), with ``ohp_port`` as a cell
   * - SPEF, SS, TT and FF
     - ``make port-views``
     - the sign-off run's extraction (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``), one file under three names
   * - SDC, ``func`` and ``shift``
     - ``sdc/ohp_port_func.sdc``, ``sdc/ohp_port_shift.sdc``
     - ``sdc/ohp_top_func.sdc``, ``sdc/ohp_top_shift.sdc``, with ``delay_select.tcl`` and ``clock_mux_legs.tcl`` that they source
   * - chain order
     - ``make scan-handoff``
     - ``make scan-handoff``, with the shift phase plan

The netlists leave out taps, fill and decap cells. ``make handoff`` counted 8,290 scan flops in the r23 netlist and 7,312 in the t25m netlist (cell pattern ``SDF*``), the same count as in the netlists of t25j, t25f and t25. It counted 8,290 in r21 and 7,272 in t24.

Timing models
-------------

Both levels' models are written by OpenSTA's ``write_timing_model`` on the routed database with extracted parasitics, one corner per session, so that the fast model keeps its own clock-to-output. No driving cell, derate or source latency is set, since the reader applies its own to the model's arcs as to any cell's. The test controls are left free, so the models hold the arcs of both modes.

Outputs of the partition that a tie cell drives (``dmp_tag[5]``, ``[6]`` and ``[20]``) carry their constant as the pin's ``function`` in each model, written by ``flow/port/views.tcl`` since commit 48f9cf4, so that the reader takes them as constant rather than as unconstrained endpoints. The partition's views of r23 were written again with that change, and the partition's models in the hand-off of t25m carry the attribute. The partition's model has one clock, ``clk``, at 968 ps. The top's model has ``clk_sys`` at 968 ps and ``scan_clk`` at 5.0 ns, each on its own pin. Each clock multiplexer passes both, so every port has arcs to both clocks, and chip timing must treat them as asynchronous, as the block's SDCs do. ``scan_dly_sel`` is held at the value of the model's corner (SS 0, TT 10, FF 20), which the tester must also use.

The top's models give ``min_clock_tree_path`` and ``max_clock_tree_path`` as OpenSTA writes them for a design that contains models. It picks the earliest and latest sink with the partitions' internal insertion counted and then writes only the top's own part of the delay to that sink. The two figures therefore need not be ordered or track across corners. On a rising ``clk_sys`` the models of t25m give SS 435.5 and 841.8 ps, TT 315.2 and 334.2 ps and FF 241.0 and 264.1 ps, and those of t24 had the minimum above the maximum at TT (525.6 and 348.9 ps) and FF (399.8 and 278.5 ps). These two figures must not be used for clock balancing. The insertion of each level is given in the Bronzite-OHP integration notes (Clocks).

What the views rest on
----------------------

In this hand-off every view of ``ohp_port`` rests on r23. Its GDS and netlist are r23's own, and its abstract, models and SPEF come from ``make port-views`` on r23 (build/port/views_r23). Every view of ``ohp_top`` rests on t25m. Its GDS is t25m's own, with r23's partition merged, and its abstract is written from t25m's ``6_final.odb``. Its models and SPEF come from the layout and extraction of t25m's sign-off run in ``func`` (build/signoff/t25m-timing), with r23's partition model of the same corner. That run meets setup and hold in both modes at SS, TT and FF, with 12.2 ps of setup to spare at SS and 6.8 ps of hold at FF, and it meets slew. The LVS and DRC of t25m (build/signoff/t25m-decks) found no short, no open and no marker in a judged rule. The LVS traced the metal and vias to the cells' pins, since the kit has no LVS deck, and the DRC ran on 332 of the die's 1,660 windows. The chain order files and the shift phase plan were written by ``make scan-handoff`` from r23's and t25m's chain files. The ECO rounds since t25 move no flop in a chain, so the chains are t25's, and ``make handoff`` found the committed chain order to be t25m's own.

The SRAM macros have a typical timing view only. Every figure that rests on an SRAM path, in the partition's sign-off and in any model arc that passes an SRAM, is therefore an estimate at SS and FF. The partition's SDCs derate the macros by 10% rather than 5% for this reason.

ASAP7 has one extraction rule set, so the SPEF of each corner is the same extraction. The partition's three files differ only in their date line. The top's three are one file, because sign-off extracts once and writes the same extraction for each corner, and the manifest gives ``ohp_top_slow.spef``, ``ohp_top_typical.spef`` and ``ohp_top_fast.spef`` the same SHA-256. The partition's SPEF comes from ``flow/port/views.tcl``, which extracts with the kit's rules alone. The top's SPEF is the sign-off run's extraction, which also sets the resistance of each via layer. The top's SPEF writes ``|`` as the hierarchy divider.

Every SDC sources the sign-off command's helper ``/opt/signoff/sdc.tcl``, which sets each port's delay against the mean clock arrival at its registers. It is installed with the command and not copied, and the manifest gives its SHA-256. The top's SDCs read the corner being timed from the environment variable ``SIGNOFF_CORNER`` (``SS``, ``TT`` or ``FF``). The SDCs time each level's own netlist and parasitics, not its abstract or model.

The partition's abstract has its obstructions widened to the die. The top's abstract obstructs every layer over the whole die, so it does not show the monitor keep-outs, whose places are given in the integration notes. Its supply pins are ``VDD`` and ``VSS`` on M1, M2 and M5 to M9.
