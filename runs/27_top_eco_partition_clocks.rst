Top ECO round t25j: partition clock pins behind their own buffers, host leaves out
=================================================================================

t25h (runs/26) missed setup at SS by 4.6 ps at 11 ``fec_p*_valid`` pins and hold by up to
8.6 ps at the host output stage. Both misses were read back to one cause each in analysis
sessions on build/signoff/t25h-timing and t25i-timing (not committed).

* The fec inputs. Every port budget counts from the register nearest ``clk_sys``'s mean
  (``at_mean_arrival``). In t25h and t25i that register was a counter flop of segment S0,
  ``u_cnt0/g_count[12].value[2]``, clocked through ``func_S0_delay0`` like S0's partitions.
  The round had made that cell slower to raise S0's partition clock pins, so the fec
  budget moved with them: S0's pins rose by 11.8 ps and its fec setup by 3.9 ps, and every
  other port budget, the host stream's included, came 11.8 ps later. The partitions' outputs
  kept 157 ps of setup and their fec inputs 40 to 65 ps of hold at FF, and the partitions'
  outputs into the top's counters kept only 9.8 to 28.9 ps of hold at FF, which a later
  partition clock widens.
* The host output stage. The later leaves of t25h clocked 43 output registers up to 81.4 ps
  after the mean, and the hold repair that followed put delay on the enable branch that
  their setup path shares. t25i took those leaves out, but then put nine back, and its own
  hold repair added a 109 ps HB4 (``hold16338``) and a buffer ahead of
  ``host_out_data[18]``.

.. code-block:: text

   t25h, func at SS (sign-off parasitics)
   fec_p0_valid[0]: 528.00 input delay, input752 BUFx3 17.71, u_port0/clk 491.94 early,
                    library setup 51.29, slack -4.10
   u_host_tx/host_out_data[18]: setup +9.7 ps on eco_late_clock_12 (two levels);
   host_out_data[62] on its own leaf: +55.0 ps

Changes (commit 788e793):

* The segments' delay cells go back to the trunk's master (``BUFx4_ASAP7_75t_R``), and a
  segment whose fec inputs keep less than ``TOP_ECO_SEGMENT_MARGIN`` (now 12 ps) gets one or
  two buffers ahead of ``clock_ports_S<k>``, which drives only its two partitions' ``clk``
  pins. The step of each candidate master is read on all short segments at once, on
  estimated wires for the new nets.
* Host output leaves of earlier rounds are taken out, and none are added. Setup from
  ``host_out_ready`` is left to the sizing repair.
* Hold recovery counts every buffer at ``BUFx2``'s delay and the slower HB cells at HB4's,
  so a chain no longer stops at a resized hold buffer. The commit's message gives t25i's
  HB4 as a case of such a chain, which is wrong: that cell was new in t25i, and hold16338
  of t25j is another cell of the same name. In t25j the recovery removed 218 cells, the
  same count as t25i's, so the new figures changed nothing in this round.

Round t25j (from t25h)
----------------------

.. code-block:: text

   FLW-1201 before: setup at slow -8.5 ps, hold at fast -6.6 ps
   FLW-1223 12 late clock buffers of earlier rounds taken out
   FLW-1203 hold-cell recovery: 218 cells removed, 5380 kept in 4648 chains
   FLW-1213 3 segment delay cells back to BUFx4_ASAP7_75t_R
   FLW-1212 segment S0: partition clock pins at 511.3 ps at SS, fec setup -3.0 ps
   FLW-1215 segment S0: 1 x BUFx2_ASAP7_75t_R ahead of clock_ports_S0 for 15.0 ps
            (steps: BUFx2 +23.0, BUFx4 +30.8, HB1xp67 +31.9)
   FLW-1216 segment S0: partition clock pins at 536.3 ps at SS, fec setup 20.0 ps
            (S1 3.2 to 26.2 ps, S2 -3.0 to 20.0 ps; S3 12.3 ps, left as it was)
   FLW-1201 repaired: setup at slow 10.1 ps, hold at fast 8.1 ps
   FLW-1205 66 cells new, resized or moved, 231 removed
   DRT-0199 Number of violations = 0.
   FLW-1201 after: setup at slow -0.4 ps, hold at fast 2.0 ps

The register nearest the mean is now ``u_cfg_fabric/reg_addr[6]`` in C2, which no
segment's delay cells clock.

Sign-off over r23's views in groups (build/signoff/t25j-timing, t25j-layout,
t25j-function, t25j-decks, t25j-shiftpower):

.. list-table::
   :header-rows: 1

   * - Item
     - t25h
     - t25j
   * - setup at SS, func
     - -4.6 ps at 11 ``fec_p*_valid`` pins, 0.032 ns
     - -2.0 ps at 4 ``u_host_tx/host_out_data`` registers from ``host_out_ready``, 0.004 ns
   * - worst fec input setup at SS
     - -4.6 ps
     - +13.5 ps (``u_port7``, whose segment the round left alone), +16.7 to +28.1 ps at the others
   * - hold, func and shift at SS, TT and FF
     - -2.6 to -8.6 ps at the host output stage
     - met; +2.0 ps at FF in both modes, +9.1 ps at SS in shift
   * - slew, capacitance, fanout
     - met
     - met
   * - routing, LVS, DRC (332 windows)
     - pass, pass, 0 markers
     - pass, pass, 0 markers
   * - IR drop, func; power func and shift
     - 1.946% / 1.632%; 306.3 mW
     - 1.946% / 1.632%, shift 1.256% / 1.054%; 306.3 mW, shift 198.3 mW
   * - function group (design, size, structure, equiv, crossings, rtl, gatesim)
     - pass
     - pass
   * - cell area; hold cells; SLVT
     - 6,945.5 um2; 5.02%; 12.72%
     - 6,935.1 um2; 4.88% (5,426 cells); 12.79%

The four setup misses share the enable net that the repair rebuilt: ``wire15945``, a
BUFx24 with 40 loads over the 40 um of the output stage (56 fF), ahead of each register's
AOI21, whose line carries 86.9 ps of wire. The repair at a 30 ps margin stopped at +10.1 ps
on estimated wires (RSZ-0062), and routing took 12 ps more.

Own checks on t25j (build/checks_t25j)
---------------------------------------

* ``make flat-timing``: hold met in both modes at SS and FF (func +10.3 and +1.9 ps, shift
  +10.5 and +1.9 ps; t25h -21.5 ps in shift at SS); setup -0.9 ps in func at SS at
  ``host_out_data[34]``, the path that sign-off finds 2.0 ps short.
* ``make clock-skew``: ``clk_sys`` 122.2 ps at SS (inside a partition 104.6, partitions'
  pins 17.3, top leaves 55.1; t25h 156.8) and 93.0 ps at FF; phases 105.3, 150.3, 105.3
  and 116.8 ps at SS.
* ``make timing-audit``: passes in both modes at SS, TT and FF. The host output registers
  stand inside the port-register window again, and the clock slew at TT is 49.5 ps.
* ``make phase-spacing``, ``make scan-shift-sim`` (selects 10, 0 and 31), ``make
  bist-gate-sim`` and ``make cell-mix`` (hold cells 4.88%, SLVT 12.79%) pass.
* ``make scan-capture-sim``: the partition alone (4 patterns, 33,160 captures) and the
  top from its pins (2 patterns, 147,264 captures) with no mismatch.

Round t25k (from t25j, same commit)
-----------------------------------

A second round on t25j read the host output stage short by 6.7 ps on its own extraction.
The sizing repair could not buffer the enable net at all and stopped at +1.0 ps, and the
routed round came out worse than t25j:

.. code-block:: text

   FLW-1201 before: setup at slow -6.7 ps, hold at fast 2.0 ps
   FLW-1203 hold-cell recovery: 104 cells removed, 5322 kept in 4576 chains
   RSZ-0075 makeBufferedNet failed for driver u_host_tx/_0805_/Y     (15 times, and place14933)
   RSZ-0062 Unable to repair all setup violations.
   FLW-1201 repaired: setup at slow 1.0 ps, hold at fast 8.1 ps
   FLW-1201 after: setup at slow -9.3 ps, hold at fast 7.6 ps

t25k was not signed off. The next round splits the enable net by position instead
(commit aaa6c21, ``eco_split_fanout``): one BUFx4 for each run of at most 12 loads in x.
Tried in an analysis session on t25j with its sign-off parasitics and the flow SDC, the
worst path from ``host_out_ready`` went from +7.5 to +20.7 ps, with the BUFx24's own net
still read on its old wire. That round, t25l from t25j, was started at the end of this pass
and has no result here. It runs the scripts of aaa6c21. Later commits change a comment of ``flow/top/eco.tcl`` and give the ECO's new instance names one procedure (``eco_free_name``), which also keeps a later round's leaf copies off the names of an earlier round's. Neither changes what t25l does, but ``make top-eco`` would run t25l again if asked.

Sign-off's audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) was started again,
on t25h, at the start of the session (build/signoff/t25h-audit, -j 2). Its timing sessions
ended by 03:28, when the port audit in func at SS began. It had passed 6,890 of the first
pass's 9,171 ports by 05:16 and 8,040 by 06:12, about 20 a minute by then, and the second
pass and the shift mode had not begun. Its census so far lists ``rst_n`` as a port without
an input delay, which the SDC bounds by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` as an asynchronous input. How the check judges that row was not
seen, since the audit did not end.

What stays open: setup at the host output stage, which t25l is to show; the flat skew, where a partition alone spreads by 104.6 ps (the partition skew
row); the sign-off audit rows, whose port audit still runs for hours.
