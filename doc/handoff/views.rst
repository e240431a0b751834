Bronzite-OHP hand-off views
===========================

The hand-off gives chip integration the layout, abstract, timing models, netlist, parasitics and constraints of both levels, ``ohp_port`` and ``ohp_top``, with the chain order and the shift phase plan. ``make handoff`` writes them into ``build/handoff/ohp_port`` and ``build/handoff/ohp_top`` and lists every file in ``build/handoff/manifest.txt`` with its SHA-256 and the file or command that it came from. The views are generated and are not committed.

The final runs of this pass are the partition r23 (flow of commit 16e067c) and the top t25 (flow of commit 11c754e). The top t25 was built over r21's views, whose abstract is the same as r23's, and its GDS was merged again with r23's partition. Their hand-off is written by:

.. code-block:: text

   make handoff PORT_VARIANT=r23 TOP_VARIANT=t25 PORT_VIEWS=$PWD/build/port/views_r23 \
     HANDOFF_TOP_SIGNOFF=$PWD/build/signoff/t25-timing

This command was not run in this pass. The partition's views of r23 were written by ``make port-views`` into build/port/views_r23, but no abstract or timing model of the top t25 exists yet, and build/handoff still holds the views of r21 and t24. The partition r23 passes the sign-off command in both modes (build/signoff/port_r23-func2 and port_r23-shift). The top t25 does not, and its open items stand in the sign-off pending list and in the README.

The top's abstract and models took about 7 minutes on 2 threads (``HANDOFF_CORES``) for t24. They are kept in ``build/handoff/top_views/<variant>`` and written again only when the content of a database, a SPEF, a partition model or the script differs from their stamp. Every other file is copied again on each run.

Sources
-------

Every view comes from the databases that ``make signoff`` signs off, chosen by the same variables and defaults:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - r23 / t25
   * - ``PORT_VARIANT``
     - ``base``
     - ``r23``
   * - ``TOP_VARIANT``
     - ``base``
     - ``t25``
   * - ``PORT_VIEWS``, the partition's views that the top is timed with
     - ``build/port/views``
     - ``build/port/views_r23``
   * - ``HANDOFF_TOP_SIGNOFF``, the top's sign-off run in ``func``
     - ``build/signoff/ohp_top-func``
     - ``build/signoff/t25-timing``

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
     - the sign-off run's extraction (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``)
   * - SDC, ``func`` and ``shift``
     - ``sdc/ohp_port_func.sdc``, ``sdc/ohp_port_shift.sdc``
     - ``sdc/ohp_top_func.sdc``, ``sdc/ohp_top_shift.sdc``, with ``delay_select.tcl`` and ``clock_mux_legs.tcl`` that they source
   * - chain order
     - ``make scan-handoff``
     - ``make scan-handoff``, with the shift phase plan

The netlists leave out taps, fill and decap cells. The r23 netlist holds 8,290 scan flops and the t25 netlist 7,312. These were counted in each level's ``6_final.v`` with the cell pattern that ``make handoff`` uses (``SDF*``), since the target was not run on them. It counted 8,290 in r21 and 7,272 in t24.

Timing models
-------------

Both levels' models are written by OpenSTA's ``write_timing_model`` on the routed database with extracted parasitics, one corner per session, so that the fast model keeps its own clock-to-output. No driving cell, derate or source latency is set, since the reader applies its own to the model's arcs as to any cell's. The test controls are left free, so the models hold the arcs of both modes.

The partition's model has one clock, ``clk``, at 968 ps. The top's model has ``clk_sys`` at 968 ps and ``scan_clk`` at 5.0 ns, each on its own pin. Each clock multiplexer passes both, so every port has arcs to both clocks, and chip timing must treat them as asynchronous, as the block's SDCs do. ``scan_dly_sel`` is held at the value of the model's corner (SS 0, TT 10, FF 20), which the tester must also use.

The top's models give ``min_clock_tree_path`` and ``max_clock_tree_path`` as OpenSTA writes them for a design that contains models. It picks the earliest and latest sink with the partitions' internal insertion counted and then writes only the top's own part of the delay to that sink. At TT and FF the minimum is therefore larger than the maximum (TT 525.6 and 348.9 ps, FF 399.8 and 278.5 ps on a rising ``clk_sys``, in the models of t24, since t25 has none yet). These two figures must not be used for clock balancing. The insertion of each level is given in the Bronzite-OHP integration notes (Clocks).

What the views rest on
----------------------

The SRAM macros have a typical timing view only. Every figure that rests on an SRAM path, in the partition's sign-off and in any model arc that passes an SRAM, is therefore an estimate at SS and FF. The partition's SDCs derate the macros by 10% rather than 5% for this reason.

ASAP7 has one extraction rule set, so the SPEF of each corner is the same extraction and only its date line differs. The partition's SPEF comes from ``flow/port/views.tcl``, which extracts with the kit's rules alone. The top's SPEF is the sign-off run's extraction, which also sets the resistance of each via layer. The top's SPEF writes ``|`` as the hierarchy divider.

Every SDC sources the sign-off command's helper ``/opt/signoff/sdc.tcl``, which sets each port's delay against the mean clock arrival at its registers. It is installed with the command and not copied, and the manifest gives its SHA-256. The top's SDCs read the corner being timed from the environment variable ``SIGNOFF_CORNER`` (``SS``, ``TT`` or ``FF``). The SDCs time each level's own netlist and parasitics, not its abstract or model.

The partition's abstract has its obstructions widened to the die. The top's abstract obstructs every layer over the whole die, so it does not show the monitor keep-outs, whose places are given in the integration notes. Its supply pins are ``VDD`` and ``VSS`` on M1, M2 and M5 to M9.
