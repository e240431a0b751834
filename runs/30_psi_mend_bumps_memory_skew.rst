PSI read mend, shared bump array and memory clock pins in the skew: new layout of both levels
=============================================================================================

Three changes went into one new layout of both levels: the RTL mend of a PSI read lost at the
end of a soft reset, a bump plan with both rails on one 50 um array, and the SRAM clock pins
counted in the clock skew, both in the partition's tree balancing and in the two skew checks.
The partition is ``base`` with one ECO round (``base-eco``), and the top ``base`` over the views
of ``base-eco``. Every stage was built from a clean build folder on this machine, with the
flow of the commits named below.

PSI read at the end of a soft reset
-----------------------------------

``port_regs`` dropped ``soft_rst`` one cycle after ``CTRL``, and ``ohp_port`` registers the
datapath reset from it (``dp_rst_n``), so the overhead checker stayed in reset one cycle longer.
A PSI request that reached ``oh_check`` in that cycle was cleared by the checker's reset while
``psi_done`` no longer saw ``soft_rst``. ``psi_wait`` stayed set and the host stream waited
behind the read until ``rst_n``. The same cycle opened when BIST ended after ``SOFT_RST`` had
been written 0. ``port_regs`` now takes ``dp_rst_n`` and answers a waiting read with 0 while
either reset is in effect (commit 8b79bd6). No other request that ``port_regs`` hands to a
datapath unit is waited on: the owner table writes go to tables on ``rst_n``, and BIST start
and the GCC queue see ``soft_rst`` itself.

The testbench's runs ``psi_soft_reset`` and ``psi_bist_end`` (commit 5c34a9c) drive both inputs.
On the RTL before the mend (767358d), built as sign-off builds the bench:

.. code-block:: text

   ERROR at cycle 536: port 2 PSI read in the cycle after the release of SOFT_RST: read of 2:2aa not answered within 250 cycles, host_in_ready 0
   ERROR at cycle 2929: port 0 PSI read 3 of 6 across the end of BIST: read of 0:202 not answered within 250 cycles, host_in_ready 0

On the mended RTL both pass, and the top's bench, design and coverage checks pass with them
(build/signoff/rtl-top-bench: 15 of 15 bench items, lines 99.55%, branches 99.39%). The two
runs are in the top's bench list only. The partition's bench list was left as it was, because
``designs/ohp_port.json`` is an input of the partition's synthesis stamp and the partition was
being laid out.

Bump array
----------

The old plan gave each rail its own 50 um grid with VSS offset by 25 um in x and y, so
neighbouring bumps of the two rails were 35.4 um apart. ``flow/top/bumps.tcl`` now places one
array of 4 columns and 17 rows on a 50 um pitch, the rails alternating along each row and
column, with a column over the register-file stripe (commit 01757b7). ``make top-bumps`` on the
top's floorplan gave 34 bumps of each rail, 408 VDD and 544 VSS points (against 64 and 51 bumps
before).

Memory clock pins in the partition's tree
-----------------------------------------

``clock_balance.tcl`` now counts each memory clock pin as it counts a register's, and a chain
in front of a memory starts at its clock pin (commits fd06889, 2a8bd84). ``base``'s tree stage:

.. code-block:: text

   FLW-0952 clock balance round 0: 8300 clock pins from 341.6 to 466.4 ps, 0 delay buffers of 40.0 ps
   FLW-0952 clock balance round 4: 8300 clock pins from 418.0 to 464.1 ps, 682 delay buffers of 42.2 ps
   FLW-0955 92 clock buffers moved 2.5 um clear of a memory's pin edge

The memories' clock pins now arrive with the registers, later than before, so hold repair put
delay cells on the memories' inputs. One of them (179 ps) sits on the BIST write path into a
register file, where it is shared with the functional write data. ``base``'s sign-off timing
(the first run into build/signoff/ohp_port-func, stopped after its timing checks, whose folder
the run on ``base-eco`` then emptied and wrote again):

.. code-block:: text

   fail setup/func/SS: -0.051046 ns, u_mbist_ctrl.bus_pattern$_DFF_P_/QN to u_dsk_buffer.g_slice[0].u_rf_lo.u_mem/wdata_in[48]; 10 of 17562 endpoints miss
   fail output_setup/func/SS: -0.024071 ns, u_pl_tag.dmp_valid[0]$_SDFF_PN0_/QN to dmp_valid[0]; 4 of 725 endpoints miss
   fail hold/func/FF: -0.028608 ns, u_rsz_track.g_row[28].row[15]$_DFF_P_/QN to u_rsz_track.g_row[4].row[15]$_DFF_P_/SI; 44 of 17542 endpoints miss
   fail slew/func/SS: 9 pins over; worst _33173_/A 0.3213 ns (at most 0.32)

Partition ECO
-------------

``make signoff`` now runs one round of the partition's ECO on ``base`` (``base-eco``, setup
repaired by sizing at a 10 ps margin). Its first attempt stopped with RSZ-3006: slew repair
tried to buffer ahead of a held port buffer (``output1793`` on ``net1781``). The ECO now keeps
the nets into held cells as routed while it repairs (commit e3fa1dd).

.. code-block:: text

   FLW-1101 before: setup at slow -51.0 ps (total -260.0 ps), hold at fast -28.6 ps (total -488.8 ps, 44 endpoints)
   FLW-1102 before: 26 slew and 0 capacitance violations
   FLW-1109 608 nets into held cells kept as routed
   RSZ-0038 Inserted 67 buffers in 82 nets.
   RSZ-0051 Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   RSZ-0032 Inserted 95 hold buffers.
   FLW-1101 after: setup at slow 6.2 ps (total 0.0 ps), hold at fast 6.0 ps (total 0.0 ps, 0 endpoints)
   FLW-1102 after: 0 slew and 0 capacitance violations

Detailed routing took 28 of its 40 passes to reach no violation (2 stayed from the 17th pass
to the 27th). The repair of slew on the BIST pattern's fanout net took the setup miss of 51 ps
away before the sizing began.

Partition sign-off
------------------

``make signoff-port`` at commit e3fa1dd (``signoff run --record`` on ``base-eco``, ``-j 3`` in each
mode, side by side, build/signoff/ohp_port-func and ohp_port-shift, 08:29 to 09:20) passed 27
checks in each mode and failed ``clocks``:

.. code-block:: text

   fail port_skew/func/SS/clk_sys: 0.068866 ns (at most 0.0484), u_pl_tag.dmp_data[310]$_DFF_P_/CLK at 0.5463, mean 0.4775; 55 of 1350 port registers over
   SIGNOFF FAIL ohp_port-func (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - ``base-eco``
   * - setup at SS, hold at FF
     - +20.9 ps, +1.9 ps
     - +6.2 ps, +6.0 ps
   * - port-register skew at SS (limit 48.4 ps)
     - met
     - 68.9 ps
   * - partition skew at SS, ``make partition-skew``
     - 103.8 ps, SRAMs left out
     - 205.9 ps, every sink
   * - IR drop, func / shift
     - 0.367% / 0.116%
     - 0.338% / 0.116%
   * - power, func / shift
     - 36.3 / 23.4 mW
     - 37.5 / 24.1 mW
   * - cell area, wire length
     - 6,589.4 um2, 354,352 um
     - 6,757.9 um2, 394,760 um

Both skew misses come from the routed tree, not from the balancing. The tagger's port register
``dmp_data[310]`` hangs on ``clkbuf_leaf_466_clk_regs``, whose input net
``clknet_6_43_0_clk_regs`` (39.5 fF, 11 loads) makes that stage 138.7 ps at SS; the resize
tracker's row ``g_row[37]`` reads 141.2 ps in the stage from its root buffer to its split leaf
buffer. The tree stage had put every clock pin within 46.1 ps on placement parasitics. base's
own flow extraction gives 202.6 ps of partition skew, so the ECO round did not cause it. Why
these nets are so much longer than in r23 was not read.


Top over base-eco
-----------------

``make top-final`` at commit e3fa1dd over the views of ``base-eco`` ran from 08:29 to 10:37 (the
partition's LEF abstract is byte for byte that of ``base``, so the top's synthesis, made
earlier on ``base``'s views, stood). The flow's own figures:

.. code-block:: text

   FLW-1027 bulk hold pass 0: 13451 delay cells at 7511 pins, 163 limited by setup
   FLW-1025 setup at slow: worst -67.3 ps, total -452.2 ps; hold at fast: worst 23.7 ps, total 0.0 ps, 0 endpoints
   Total          4274035        795143           18.60%             0 /  2 / 324
   DRT-0199   Number of violations = 18007.     (first pass of detailed routing)
   DRT-0199   Number of violations = 4.         (11th and last pass, 10:33; 4 shorts)

The global routing overflow lies on M3 and M5, 162 each, as t25's did on the C2 trunk, whose
guides the ECO draws again. ``make top-bumps`` on this floorplan wrote the bump file of the new
array. Detailed routing stopped at its pass limit with 4 shorts, which the ECO rounds route
again; the flow then wrote the GDS. The rounds were not run.


Not run, and left
-----------------

* The top's two ECO rounds, its sign-off in both modes, its static IR on the new bump array
  and the project's scripts that read the top's netlists (flat timing and skew, phase
  spacing, scan shift and capture, BIST, cell mix) were not run: the top's flow ended at
  10:37, too late for them before the landing. The IR of t25m was reached with 64 VDD bumps where the
  array has 34, so a miss of the top's 2.0% share is likely and not yet measured.
* The audit rows ('tool:') were not tried again on a top.
* The mutants at the top ran only in the rehearsal of ``.ci/run`` on a clean clone of d1e3b7d:
  93.3% caught, 95.0% in control logic.
* The partition's bench list (``designs/ohp_port.json``) does not hold the two new runs.
* The top's synthesis stamp does not hash the partition's LEF abstract, which its database
  holds. Under ``make signoff`` the abstract is written before the top's synthesis, and here
  it was unchanged, so no result depends on it. Left as it is.
* Why the routed tree's stages (138.7 and 141.2 ps) are far above their placement estimates,
  and why the partition's wire length grew by 11%, was not read.
