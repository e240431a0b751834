Top t25 and t26: counter requests, plain host enables, select drivers, hold margin
=================================================================================

t24's sign-off left four timing classes at the top, each read from its paths:

* setup at SS, -109.5 ps at 3,520 endpoints: 3,518 counter registers, launched by each
  segment's ``cfg_addr``, whose wires run to both partitions of the pair. The launching leaf
  was trimmed about 100 ps later than the counters' gated leaves, and the decode and adder
  took 934 ps;
* setup at SS from ``host_out_ready`` and ``host_in_valid`` into the host units' clock gate
  enables, -54.2 and -47.7 ps. The ports' budget counts from ``clk_sys``'s mean arrival
  (966.8 ps at SS), while the gates were clocked at 696 ps, ahead of their registers;
* slew at 181 pins at SS, 0.574 ns at the delay steps' multiplexers, whose select nets drove
  31 pins each and are held constant, so repair never sized them;
* hold at FF, -27.0 ps from the GCC collector in C2 to segment 1's stage, whose leaves arrive
  110 ps apart once routed. The flow had read +9.4 ps there with a margin of 5 ps.

.. code-block:: text

   u_host_tx/u_out_gate/u_icg/ENA  data arrival 1622.7, required 1568.5 (clock at the gate 695.9)
   clkbuf_leaf_12_clock_regs_S3_out_regs ... cfg_addr[0]/CLK 0.9824 (three trim buffers ahead)
   u_cnt7/g_count[4].value[21]/CLK 1.8094 - 0.968 = 0.8414

Fixes, each in its own commit:

* the counter banks register their read request beside the counters, in the cycle in which
  the segment's stage registers its partition requests (8168221, behaviour unchanged);
* the host output register and receive head load through plain enables (69fd60d);
* each select bit of a delay step is buffered once at the step's input and then driven to each
  half by its own BUFx4 and INVx3, with at most 8 multiplexer pins a driver (8d8afbc);
* the top flow's hold margin is 25 ps, and the flow holds the delay select at SS's value 0
  (11c754e).

t25 (8 threads) was built over r21's views, whose abstract equals r23's, and its GDS was
merged again with r23's partition (build/t25_gds_r23.log). It was signed off in groups over
r23's views: build/signoff/t25-timing, t25-function, t25-layout and t25-decks.

.. list-table::
   :header-rows: 1

   * - Item
     - t24 (over r21)
     - t25 (over r23)
   * - global route overflow
     - 972 (M3)
     - 162 (M3)
   * - detailed route violations, sign-off routing
     - 8, 12 on three nets
     - 4, 6 on ``clock_trunk_sys_C2_out``
   * - lvs shorts
     - 2
     - 1 (VSS to ``clock_trunk_sys_C2_out``)
   * - setup at SS
     - -109.5 ps, 3,520 endpoints, 163.4 ns
     - -44.7 ps, 111 endpoints, 1.838 ns
   * - hold in func, TT and FF
     - -14.7 and -27.0 ps
     - met
   * - hold in shift, SS, TT and FF
     - -12.8, -10.0, -9.8 ps
     - -3.8 ps at SS (2 endpoints), met at TT and FF
   * - slew over 0.32 ns, SS / TT / FF
     - 181 / 100 / 34 pins, 0.574 ns
     - 59 / 32 / 47 pins, 0.400 ns
   * - mutants caught, all / control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20

The counter banks and the host gate enables are gone from the misses. What remains at SS:
``host_out_ready`` into the output register's enable multiplexer (39 endpoints, -44.7 ps),
the GCC collector's stage ``rec_valid`` into its entries (29, -36.7 ps), the counters'
request register into the counters (21), and ``fec_p*_valid`` at five partitions' pins (17,
-11.8 ps), which met over r21's views. The flow read +13.3 ps at the tree stage and has no
setup or slew repair after it, so a route that grows these paths by 40 to 60 ps is not
caught. The slew misses have moved to long nets in the test controller, the counters and the
GCC stages (``u_tst_ctrl/top_chain_so_select[18]/A2``, 0.400 ns).

All routing violations and the short lie on one net, the ``clk_sys`` trunk out of C2, on M7
at x 101.5 um and on M6 at ``u_port4``'s south edge. The trunk runs on the column of the
partitions' clock pins, 1 um west of the monitor band, where the grid's VSS straps also run.

t26 adds slew repair with a 25% margin and setup repair with a 40 ps margin after the tree,
ahead of hold (commit b07d991). At the tree stage it found 57 slew violations and left setup
at +8.8 ps at slow, with "Unable to repair all setup violations" (RSZ-0062). Signed off over
r23's views (build/signoff/t26-timing) it came out worse than t25 in every timing class but
slew:

.. code-block:: text

   fail setup/func/SS: -0.060914 ns, host_out_ready to u_host_tx/host_out_data[18]$_DFFE_PP_/D;
     151 of 20321 endpoints miss, by 3.987 ns in all
   fail hold/func/FF: -0.0345 ns, u_cfg_fabric/reg_addr[4]$_DFF_P_/QN to
     u_cfg_fabric/g_seg[1].u_stage/cfg_addr[4]$_DFFE_PP_/D; 68 of 20022 endpoints miss
   fail slew/func/SS: 44 pins over; worst u_gcc_collect/g_seg[2].u_stage/place13590/A 0.363 ns

Repair on placement parasitics does not see the routed growth of these paths, and the
resizing moved the C2 and S1 cells enough to open new hold misses. t25 stays the top of this
pass, and the change was reverted (commit cc73e9a). The host output path (input delay 488 ps from ``clk_sys``'s mean arrival, then the
enable of 65 flops in C2) needs its register nearer the west pins or a larger input budget;
neither was tried.

t25's hold margin of 25 ps cleared hold in func, but its bulk pass added 15,096 delay cells,
11.92% of the top's cell area against the limit of 8% (``scripts/cell_mix.tcl``, t24: 4.33%).

The project's own checks on t25 over r23 (build/checks_t25):

.. list-table::
   :header-rows: 1

   * - Check
     - t25 over r23
     - t24 over r21
   * - flat timing, func
     - setup -36.7 ps at SS, hold met
     - setup -107.4 ps, hold -27.0 ps at FF
   * - flat timing, shift
     - setup met, hold -18.5 ps at SS, -0.5 ps at FF
     - setup -3,026.9 ps (the bound's fault), hold -19.4 ps
   * - flat skew, ``clk_sys`` at SS / FF
     - 126.1 / 106.6 ps
     - 119.4 / 113.4 ps
   * - phase spacing
     - pass, steps 1.181 to 1.302 ns
     - pass, 1.110 to 1.308 ns
   * - scan shift, BIST, four-state reset
     - pass
     - pass
   * - load, capture and unload
     - pass, 147,264 captures at the top, 33,160 in the partition
     - pass (on t24 over r21)

Audit rate with signoff 1.6d
----------------------------

The audit-based checks (``clocks``, ``sdc``, ``constrained``, ``exceptions``) were tried again
with signoff 1.6d on t24 over r21 (build/signoff/t24-audit16, ``-j 2``, started at 09:47).
The six timing sessions took 65 minutes. The port audit in func at SS then passed 5,096 ports
by 11:17, 6,629 by 12:20 and 6,907 by 12:34, about 23.5 a minute over its last 77 minutes,
much as with the version before. It was stopped at 12:34 to free its core for t25's sign-off;
the shift mode's audit had not begun. The four checks were not run on t25.
