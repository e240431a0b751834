Top ECO rounds, routing mend and the partition's clock spread
=============================================================

``make signoff`` was run once at commit 0d8b638 on the build folder of runs/30, whose partition
stages (``base``, ``base-eco``) and top flow (``base``) were unchanged and were not run again.
It ran the partition's sign-off in both modes, the top's two ECO rounds on 12 threads
(``base-eco``, ``base-eco2``), the top's sign-off of ``base-eco2`` in both modes and the
project's scripts.

Partition sign-off
------------------

``signoff run --record`` on ``base-eco`` (build/signoff/ohp_port-func and ohp_port-shift,
15:36 to 16:21) gave the figures of runs/30 again, so ``runs/signoff.csv`` is unchanged by it.
With the pending row for the port skew the verdict is now OPEN in both modes:

.. code-block:: text

   OPEN  clocks       7 of 10 items passed, 1778 s
   SIGNOFF OPEN ohp_port-func (not signed off): 27 passed; open: clocks
   SIGNOFF OPEN ohp_port-shift (not signed off): 27 passed; open: clocks

Why the partition's tree spreads after routing
----------------------------------------------

The databases of ``base`` and ``base-eco`` were read in OpenROAD, stage by stage, against the
sign-off SPEF at SS (scripts outside the tree, not committed). Two kinds of clock net are slow.
The resize tracker's 80 row roots each drive 8 to 16 split leaves whose registers lie on both
sides of the keep-out, which is blocked on M1 to M6. A few trunk nets have their driver on the
far side of the PSI and GCC SRAMs, which block M1 to M4, from every load. The router takes these
nets round the blockages, so their routed length is 2 to 3 times their half-perimeter, and
their capacitance is 1.6 to 3.4 times the placement estimate, which draws its tree straight
through. The slew at the far loads then reaches 176 to 270 ps, and the next stage is about
30 ps slower as well. The clock nets are routed on M4 and M5 as the platform asks, with no
non-default rule, and the leaf buffers stand next to their registers.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Loads
     - Half-perimeter
     - Routed length
     - Capacitance, estimate and routed
     - Stage delay at the tree stage, global route, routed
   * - row root of ``g_row[37]``
     - 10
     - 97.8 um
     - 200 um
     - 21.7 fF, 38.8 fF
     - 84.3, 135.3, 144.6 ps
   * - row root of ``g_row[4]``
     - 10
     - 83.9 um
     - 196 um
     - 21.4 fF, 40.5 fF
     - 69.8, 129.2, 137.0 ps
   * - ``clknet_6_43_0_clk_regs`` (to the tagger's ``dmp_data[310]``)
     - 11
     - 56.7 um
     - 169 um
     - 9.6 fF, 32.4 fF
     - 67.2, 119.5, 114.3 ps
   * - ``clknet_6_51_0_clk_regs``, for comparison
     - 8
     - 13.5 um
     - 21 um
     - 2.9 fF, 3.6 fF
     - 36.7, 38.7, 38.0 ps

The spread over all 8,300 clock pins at SS grows at each stage, and most of it is already there
at global route:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Spread
     - Mean
   * - ``base`` after the tree stage, placement estimate
     - 82.8 ps
     - 459.4 ps
   * - ``base`` after global route, global-route estimate
     - 164.7 ps
     - 497.9 ps
   * - ``base-eco`` routed, sign-off SPEF
     - 205.9 ps
     - 509.5 ps
   * - ``base-eco`` with the 80 row roots put back to their placement estimate
     - 137.0 ps
     - 505.5 ps
   * - ``base-eco`` with every clock net put back to its placement estimate
     - 82.8 ps
     - 497.1 ps

Mending the slow nets alone therefore cannot reach the 60 ps budget. The tree stage already
ends at 82.8 ps, against the 46.1 ps that its balancing read before the memory leaves were
moved, timing was repaired and the cells were legalized. Which of those three steps adds the
difference was not found.

Two trials on ``base``'s placement, through the tree stage and global route only, did not
mend it. Balancing in rounds on global-route parasitics diverged (latest pin 551.3 ps to
796.4 ps, 3,962 delay buffers) and then stopped at EST-0104 in timing repair. Balancing once on
the placement estimate plus each pin's global-route offset reached 42.0 ps with 2,072 delay
buffers, against 682, and global route then failed with 81 overflow, so its spread at global
route was not measured. The fix that these figures point to is a tree with no clock net across
the keep-out or the SRAMs: each row's registers kept on one side of the keep-out or given a
root on each side, and trunk buffers placed on the side of their loads. It was not tried.

Top ECO rounds
--------------

The two rounds ran from 15:37 to 19:04 on 12 threads, beside the partition's sign-off until
16:21. Each figure is the round's own, on its own extraction, with slow and fast loaded together:

.. list-table::
   :header-rows: 1

   * - Step
     - ``base-eco`` (from ``base``)
     - ``base-eco2`` (from ``base-eco``)
   * - on entry: setup at slow, hold at fast, slew pins
     - -67.3 ps, +23.7 ps, flow's figures after the tree stage
     - +1.6 ps, -12.5 ps (10 endpoints), 3
   * - hold cells removed, kept
     - 8,927, 6,281
     - none removed
   * - repaired, on the estimate
     - +19.7 ps, +8.0 ps, 0
     - +7.6 ps, +8.0 ps, 1
   * - cells new, resized or moved; nets with new guides
     - 217 (8,942 removed); 7,722
     - 96; 194
   * - routed: setup, hold, slew pins
     - +0.8 ps, -9.1 ps (57 endpoints), 3
     - +4.7 ps, +7.8 ps, 0
   * - detailed routing after 20 passes
     - 6 violations
     - 14 violations

Every violation in both rounds, and the 4 shorts of ``base``, lie on one net,
``u_cfg_fabric/g_seg[2].u_stage/net15125``. It joins a placement buffer in the channel under
``u_port4`` to its load in the channel above, 100 um north. Global routing gave it an M3 column
over the partition, where the partition leaves the top no track, like the C2 clock trunk of
t25 (runs/25). Detailed routing then took M7 at x 71.2 um and stepped between M7 tracks by short
M6 jogs at five places, each across a supply pin of ``u_port4``:

.. code-block:: text

   violation type: Short   srcs: net:VDD net:u_cfg_fabric/g_seg\[2\].u_stage/net15125   bbox = (71.2210, 422.8480) - (71.3390, 422.8800) on Layer M6
   violation type: Lef58CutSpacingTable   srcs: net:u_cfg_fabric/g_seg\[2\].u_stage/net15125   bbox = (71.2640, 422.8480) - (71.2960, 422.8800) on Layer V6

``make top-mend`` (``flow/top/route_mend.tcl``) now routes such a net again on the routed
database. Its guides between the two channel rows are replaced by one M7 column at x 71.82 um,
whose seven free tracks lie between the M7 supply straps at 70.4 to 71.0 um and 79.1 to 79.7 um,
and every other net keeps its wires. The guide drawing is the C2 trunk's, moved out of
``flow/top/eco.tcl`` into ``flow/top/column_guides.tcl``, which both scripts now source. That
move changes the stamps of both ECO rounds, so the next ``make signoff`` runs them again. The
rounds were not run after the move. On ``base-eco2`` the mend (variant ``base-mend``, 19:05 to
19:47, 4 threads) left 2 violations after the first pass and none after the fourth.
``make signoff`` now runs it after the second round and signs off ``base-mend``.

The mend, like the C2 trunk's guides, treats one net at a time. The cause lies in global
routing, which counts tracks on M3 and M5 over the partitions that the partitions do not leave
to the top: ``base`` ended global routing with 324 overflow, 162 on each of M3 and M5 (runs/30).
Taking those layers' capacity over the partitions out of global routing would move every such
net to M7 at once, but it changes the top's route stage and so every stage after it. It was not
tried.

Top sign-off
------------

``make signoff`` had started before the mend was written, so its top runs sign off
``base-eco2`` (build/signoff/ohp_top-func from 19:04, ohp_top-shift once func had passed its
routing check). At the landing they had not ended. The lines written by then:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 882 s
           fail shorts: 1 shorts: VDD to VSS to u_cfg_fabric/g_seg[2].u_stage/net15125
   FAIL  slack        35 of 36 items passed, 1821 s
           fail hold/shift/FF: -0.000351 ns (at least 0), fec_p0_valid[2] to u_port0/fec_valid[2]; 2 of 20313 endpoints miss, by 0.000603 ns in all
   FAIL  ir           0 of 2 items passed, 1845 s
           fail drop/VDD: 2.5006 % (at most 2), 17.5 mV at u_port1 (97.848, 158.008)
           fail drop/VSS: 2.1901 % (at most 2), 15.3 mV at u_port6 (97.848, 665.984)
   FAIL  routing      4 of 7 items passed, 2449 s

The routing and LVS failures are the net above. Setup is met at +6.6 ps at SS in ``func``
(timing/func/SS/setup.rpt), and hold at +6.4 ps at SS and +7.8 ps at FF. In ``shift``, hold
misses at FF by 0.35 ps from ``fec_p0_valid[2]``, which the second round read at +7.8 ps at
fast with shift's minimum input delays beside func's. The difference was not traced.

The static drop misses the top's 2.0% share on the new bump array. t25m read 1.946% of VDD over
64 VDD bumps on two offset grids, and the array now has 34 a rail over the same M9 mesh, so the
miss was expected in runs/30. The grid was not strengthened.

``base-mend``'s own layout was judged by sign-off's ``lvs`` and ``routing`` checks alone
(``signoff run --only lvs,routing -D variant=base-mend``, build/signoff/base-mend-routing):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 455 s
   PASS  routing      6 of 6 items passed, 501 s
   figures: wire_length_um=4.5039e+05

The gate simulation of ``base-eco2`` passed (22 of 22 items). Of the project's scripts, the
four-state reset check, the shift simulation of the partition and of the top at delay selects
10, 0 and 31 (20 chains, 8,290 flops, none failing) and the load, capture and unload simulation
(4 patterns, 33,160 bits compared, no mismatch) passed on ``base-eco2`` (build/checks).
Flat timing of both netlists with every copy's SPEF misses setup in ``func`` at SS, where
sign-off over the partition's Liberty views reads +6.6 ps:

.. code-block:: text

   FAIL flat setup slack -4.1 ps in func at SS, paths in /work/main/build/checks/flat-timing/setup_func_SS.rpt
   FIGURE flat_hold_slack_func_SS_ps 9.2

Its worst paths run from ``host_in_valid`` to ``u_host_rx/ready_q`` (-4.1 ps) and from
``fec_p4_valid[3]`` into ``u_port4`` (-0.5 ps). ``func`` at FF and ``shift`` at SS and FF pass,
with hold at +6.4 ps, +22.8 ps and +4.4 ps, so flat timing reads ``shift`` hold at FF 4.8 ps
better than sign-off over the views. The difference between the two analyses was not traced.

The flat skew over every clock sink misses the 100 ps for ``clk_sys``, and most of it lies
inside the partitions:

.. code-block:: text

   FAIL clock skew of clk_sys at SS is 234.8 ps, limit 100
   FIGURE clock_skew_inside_partition_clk_sys_SS_ps 207.1
   FIGURE clock_skew_partition_pins_clk_sys_SS_ps 27.7
   FIGURE clock_skew_top_leaves_clk_sys_SS_ps 59.6
   FAIL clock skew of clk_sys at FF is 170.8 ps, limit 100

Not run or not ended
--------------------

* The top's sign-off of ``base-mend`` as a whole run. Its LVS and routing checks ran alone
  (above), and every other figure of the top is ``base-eco2``'s.
* The rest of the top's runs on ``base-eco2`` (the audit at patience 3, DRC, mutants,
  the shift run) and the project's scripts under ``make signoff`` had not ended at the
  landing. Their figures are not given here.
* The hold miss in ``shift``, the IR miss and both skew misses were not repaired.
