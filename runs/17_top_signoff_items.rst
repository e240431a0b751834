Top sign-off on t16: items mended without a layout, the port audit, and the routing's causes
===========================================================================================

The top's layout is still t16 (flow of commit cb761ca) over the partition's r15. This pass
finished its sign-off in both modes where the command could end, mended the items that need
no new layout, and traced what the next layout must change.

Items mended without a new layout
---------------------------------

* ``structure``: the 264 lockup latches of the shift phase plan and ``host_in_last``, which
  only marks packet ends, are listed under ``[[allow]]`` with their reasons.
* ``crossings``: the reset into the top's synchronizer is listed as a reset crossing in
  ``func``. The scan paths between the clk_sys chains and the shift-phase retiming flops, and
  the three constant tag bits of each partition, are listed as ``other`` and ``static`` with
  their reasons. The scheme ``other`` is taken on its reason and not verified.
* ``macros``: write_abstract_lef starts its bloated obstructions 43 nm above the die's lower
  edge. The top's database had taken its master from the early abstract, whose obstructions
  cover the whole die, and sign-off counted 12 differences, one for each obstructed layer.
  ``flow/port/views.tcl`` now widens an obstruction that lies within 0.1 um of the die to the
  die. The abstract was written again from r15's ``6_final.odb``; only those 12 lines changed.
* ``gatesim``: in all 16 runs the partition's assertion on the tag commit fired at the first
  clock. The top's reset stage registers start at their random power-up value, and the
  partition runs on its own state for the cycles before the reset reaches it. The three
  assertion blocks of the partition (``pl_tag``, ``rsz_track``, ``gcc_extract``) now start
  once a reset has been seen, in code that synthesis leaves out (``-D SYNTHESIS``,
  ``--ignore-assertions``). The partition synthesized again from the changed RTL gave a
  netlist equal to r15's but for 388 source-line attributes, so r15's layout stands for it.

.. list-table::
   :header-rows: 1

   * - Check on t16
     - Before (df4d2d9)
     - After (this commit's configuration)
   * - structure
     - 264 latches and one input not listed
     - pass (build/signoff/ohp_top_cfg)
   * - crossings
     - 364 unlisted
     - pass, 3 entries taken on their reason
   * - macros
     - 12 differences in the partition's LEF
     - pass
   * - gatesim
     - 0 of 16 runs
     - 16 of 16 (build/signoff/top_gatesim)

The top's timing audit
----------------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` rest on one audit session for each
mode. At the top it did not end: in its first 18 minutes in ``func`` it passed 4,552 of the
4,576 outputs and 290 of about 4,400 inputs. In sta on t16's netlist and SS parasitics, one
path search from an input port took 2.7 to 3.0 s whether or not its delay had a reference
pin, and one to an output port at most 6 ms, so the inputs alone take 3.4 hours in each
mode. Both runs of ``--only timing,project`` (func and shift variants) were
stopped after their slack, electrical, corners and parasitics checks had reported. These four
checks stand as 'tool:' rows in the pending list.

In their place the project's own ``make timing-audit`` (``scripts/timing_audit.tcl``) runs
six sessions, one for each mode and corner, on sign-off's layout and parasitics with the
partition's timing views. It judges:

* ``check_setup`` with unconstrained endpoints, multiple clocks, missing clocks, loops and
  generated clocks;
* the clock slew at every register's clock pin at TT, against 60 ps;
* the clock latency of each register on a port path, where the register's clock is the one
  the port is timed against, against the clock's mean over all registers, within 5% of the
  period or 30 ps;
* a comment on every exception and a ``-from``, ``-to`` or ``-through`` on every path
  exception of the mode's SDC.

It does not compare the SDC's periods, uncertainties, derates and budgets with the
specification's limits, and does not check that every exception matches a path. On the
partition (r15, func) it read the same worst clock slew as sign-off's ``clocks``, 166.7 ps at
``u_dsk_buffer.sof_addr[22]``, and passed at SS, as sign-off's four checks did. It failed on
three bad inputs there: an exception whose comment was removed, the fec inputs with no input
delay, and a port-register bound of 5 ps.

From ``make timing-audit`` on t16 (``build/checks/timing-audit/func_SS.log``)::

    FAIL check_setup in func at SS: Warning: There are 7151 register/latch pins with multiple clocks.; Warning: There are 24 unconstrained endpoints.
    FAIL port registers in func at SS: 56.6 ps off their clock's mean, host_in_ready at u_tst_ctrl/u_sync_rst/held$_DFF_PN0_ on clk_sys; ports host_in_ready, host_in_valid, host_out_last, host_out_ready, host_out_valid, host_in_data, host_out_data

On t16 (func):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - check_setup
     - 7,151 register and latch clock pins with more than one clock; 24 unconstrained endpoints
     - the same
     - the same
   * - clock slew at TT
     -
     - 96.0 ps at a partition chain's inbound retiming flop, 38 of 8,121 pins over 60 ps
     -
   * - port registers, worst
     - 56.6 ps at the reset synchronizer's ``held`` behind ``host_in_ready``; every host port over 48.4 ps
     - within
     - within

The 7,151 pins are the clock pins of the eight partitions and of the top's own registers
behind the clock multiplexers of the spine segments and the central channel (configuration
stages, counters, GCC stages, host units). The timer does not block the unselected input of
the AO22 that ``clk_mux2`` is built from, so in ``func`` the shift phases reach every register
behind a multiplexer as well as clk_sys, and clk_sys does in ``shift``. A
``set_disable_timing`` on that input in each mode's SDC would remove them. The 24 endpoints
are the partitions' constant tag bits, which have no arc in the timing view.

Memory power
------------

The plan counts each register file at 1.5 mW and each other memory at 0.6 mW, and the
limits add those figures to each instance. Sign-off had read the kit's Liberty of the
memories as well, whose placeholder internal power of 1.345 pJ on each clock edge of each
clock pin came on top: the partition's power with the func workload was 87.4 mW, 65.0 mW of
it in the memories, where the plan's figures give 13.2 mW. The top had counted each partition
at 34.22 mW, the figure of the partition's shift-workload run, in both of its variants; with
each at its func figure of 87.42 mW the top's drop in func was 4.75% on VDD and 4.38% on VSS
against 2% (build/signoff/ohp_top_power). Both configurations now name run-time copies of the
memories' Liberty without internal power and leakage (``make macro-views``), and the top takes
each partition's power from the partition's run of the same workload.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Power before
     - Drop before
     - Power after (commit e007260)
     - Drop after
   * - partition, func workload
     - 87.4 mW (memories 65.0)
     - 0.559% (limit 0.4)
     - 36.0 mW (memories 13.6)
     - 0.348%
   * - partition, shift workload
     - 34.2 mW
     - 0.209%
     - 23.2 mW
     - 0.116%
   * - top, func workload
     - 715.5 mW (partitions at 87.42; t16's first sign-off had taken 34.22)
     - 4.75% (limit 2); 1.86% in t16's first sign-off
     - 304.3 mW (partitions at 36.02)
     - 1.958%
   * - top, shift workload
     - partitions at 34.22
     - 1.86%
     - 197.2 mW (partitions at 23.22)
     - 1.263%

The top's func drop passes with 0.04 points to spare, at the bump column over the register
files. It is judged at the measured power, which the limit already derates by 1.25.

Where the top's routing fails
-----------------------------

Of t16's 11,112 detailed-route violations, 6,216 lie over the four mirrored partitions (P1,
P3, P5, P7), most of them on M6 and M4 within 2 um of the partitions' side edges, and 1,542 in
the west edge strip, where the ``fec`` ports meet VSS. The mirrored copies are placed on the
M4 tracks, and their M6 side pins lie 8 nm off the top's M6 tracks. The two layers' track
offsets differ by 8 nm modulo their common 16 nm, so no origin suits both. Each mirrored copy
has 544 side pins on M6, and detailed routing warned of them (DRT-0418) up to its limit of
1,000 messages. The partition's side pins are now all on M4
(``flow/port/plan.tcl``), in the flow for its next run.

Of the 1,823 nets that cross a partition (t16 tree database), 1,775 lie east of x = 100 um,
because the partitions' north pins for configuration, GCC and BIST sit over their east half and
the spine cells follow them: 606 nets of the GCC collector, 483 of the test controller and
418 of the configuration fabric. P3 and P4 each carry about 400. M7 over the east half has
about 1,400 tracks less the supply stubs, and global routing left 2,182 overflow on M7
(runs/16).

The partition's next run, r16 (flow of commit 844ea9e, variant ``r16``), put every side pin on
M4, split the 97 leaves that were too wide, now with the memories' clock pins among their
loads (379 buffers), and repaired to 20% under the slew limit. Global routing left no
overflow and detailed routing no violation. The flow's final report gives setup -61.9 ps at
SS on the host read path (``cfg_addr[0]`` to ``cfg_rdata[5]``), 15 hold endpoints short, and
9,550 um2 with the macros (57%). It has not been signed off, and its views
(``build/port/views_r16``) feed the top's next run.

The top's next run, t17 (variant ``t17``, the top's flow unchanged, over r16's views in
``build/port/views_r16``), confirms the pin fix and shows what is left:

.. list-table::
   :header-rows: 1

   * - Route
     - t16 over r15
     - t17 over r16
   * - global-route overflow after 5 rounds
     - 6,257 (M7 2,182)
     - 4,929 (M7 2,604, M6 890, M5 882)
   * - partition pins off the routing grid (DRT-0418)
     - about 2,176
     - 0
   * - detailed-route violations after 4 iterations
     - 11,112
     - 7,040
   * - of them at a partition's side edge
     - most of 6,216 over the mirrored copies
     - 21
   * - in the west edge strip (``fec`` ports against VSS)
     - 1,542
     - 2,332
   * - over the middle partitions P3 and P4
     - 2,762
     - 2,923

From t17's global route (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              570814         75379           13.21%             0 /  1 / 882
    M6              372699        101203           27.15%             4 /  1 / 890
    M7             1415185        177294           12.53%             1 /  2 / 2604
    Total          4422760       1043025           23.58%            13 /  5 / 4929

What remains is the crossing traffic over the middle partitions and the west edge, where the
``fec`` ports meet the supply rails that run to the die's edge (the top's core is as wide as
its die). t17 has not been signed off.

More iterations of detailed routing on t16's routed database, with nothing changed, stopped
after 6 minutes with DRT-1231 (no access point) on a counter's scan-enable pin, so that
experiment gave no count.

Not run or not judged
---------------------

The top's ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` (above). The top's project
checks ``levels``, ``goals`` and ``record`` need the bench's figures and the partition's
report, and were run with the bench at the end of the pass (README).
