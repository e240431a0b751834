Top ECO rounds t25h and t25i: dead buffers, partition clock pins, host leaves, clock leaves
==========================================================================================

t25f (runs/25) left the top with setup at SS -19.1 ps at 29 endpoints, slew over 0.32 ns
at 5 pins, and, among the project's own checks, flat hold in ``shift`` at SS -11.7 ps, the
timing audit's 24 unconstrained endpoints and 25 clock pins over 60 ps of slew at TT. Each
was read back to its cause in analysis sessions on build/signoff/t25f-timing (not
committed):

* Slew. The five pins are loads of ``u_tst_ctrl/scan_ph[1]`` (0.347 ns at
  ``g_step[2].u_dly_step/_4_/A``). Two of them, ``g_step[1].u_dly_step/_1_`` and
  ``g_step[2].u_dly_step/_4_``, are BUFx2 cells whose outputs reach no pin: synthesis writes
  one for each ``(* keep *)`` net of a delay step that is only another name of a net, and
  the placer, with no load to draw them, left them at x 163 and 178 um, 150 um from the
  step at x 13 um. Their wire was 36.8 fF of the net's 38.9 fF.
* ``fec_p*_valid`` at partitions 0, 1, 4 and 5. The top's part of the path is the input
  buffer (18 ps). clk_sys reached the partitions' clock pins at 538.0 to 558.6 ps (late, SS):
  segment S0 541.0, S1 547.4 to 550.4, S2 538.0 to 540.9, S3 556.9 to 558.6. The failing
  ports are those of the two earliest segments. The partitions' outputs kept 157 ps of
  setup and their fec inputs 37 ps of hold at FF, so their clocks can come later.
* ``host_out_ready`` into ``u_host_tx/host_out_data``. The enable went through a BUFx24 with
  40 loads (290 ps from the pin to D). The output registers stood 25 to 31 ps ahead of
  clk_sys's mean by the timing audit's measure.
* Flat hold at ``scan_in``. Flat timing reads the input delay from phase 0's mean over every
  register, the partitions' included (795.9 ps at SS), the top's own timing from the mean
  over its own registers (867.4 ps); the worst pin kept 0.6 ps at the top and -11.7 ps flat.
* Unconstrained endpoints. ``dmp_tag[5]``, ``[6]`` and ``[20]`` of each partition are driven
  by tie cells (slot numbers never reach those bits), and the partition's timing view gave
  them no arc.
* Clock slew at TT. The retiming flops' leaf buffers stood far from their flops, for
  example ``clkbuf_4_13__f_clock_retime_ph0_S3_out`` at x 111.6 um driving 11 flops at x 29
  to 37 um. A clock pin at 64 ps at TT read 68 ps at SS: the slew is the wire's.

Changes (commits 48f9cf4 and e16aa36):

* ``flow/port/views.tcl`` gives an output driven by a tie cell its constant as the pin's
  ``function`` in each corner's model. A session on t25f with that model read the pin as
  constant 0 and ``check_setup`` found no unconstrained endpoint.
* ``flow/top/eco_clock.tcl``, sourced by the top's ECO: buffers and inverters whose output
  reaches no pin are removed (the tree's dummy loads stay); each segment whose fec inputs
  keep less than 10 ps of setup gets slower delay cells (HB2, HB3, BUFx2 and the rest, steps
  read on one cell) in place of some of its ``func_S<k>_delay*`` cells; host_out_ready's
  registers short of 5 ps of setup get one later leaf; clock pins over 55 ps at SS farther
  than 25 um from their leaf buffer move to a copy of it at their centre.
* The ECO reads ``scan_in``'s hold with 25 ps less input delay, and the shift mode's minimum
  input delays beside func's.

Round t25h (from t25f, commit 48f9cf4)
--------------------------------------

.. code-block:: text

   FLW-1211 15 buffers without a load removed (g_step[1..3].u_dly_step/_0_ to _4_)
   FLW-1215 segment S0: 1 delay cells to HB2xp67, 510.5 to 522.3 ps   (midway early/late)
   FLW-1215 segment S1: 1 delay cells to HB2xp67, 517.8 to 529.9 ps
   FLW-1215 segment S2: 1 delay cells to HB2xp67, 508.7 to 523.1 ps
   FLW-1217 host_out_ready: 12 late clock buffers, worst setup from the port 22.7 ps
   FLW-1222 17 clock nets with a pin over 55 ps at SS: 16 copies, 5 drivers moved
   FLW-1201 after: setup at slow -13.8 ps, hold at fast -6.6 ps; 0 slew violations
   DRT-0199 Number of violations = 0.

Sign-off over r23's views (build/signoff/t25h-timing, t25h-layout, t25h-function,
t25h-decks): slew met at every pin and corner; setup at SS -4.6 ps at 11 endpoints, all
``fec_p*_valid`` (p0, p1, p4, p5 and p7); host_out_ready met (+6.5 ps); hold missed at the
host output stage: -2.6 ps from host_out_ready in func at SS, -8.6 ps at 10 endpoints in
shift at SS, and -6.6 ps at 6 endpoints from ``skid_data`` at FF. Layout (routing 0
violations, IR 1.946% / 1.632%), function group and LVS passed. The timing audit
(build/checks_t25h) found no unconstrained endpoint and a clock slew of 49.4 ps at TT, but
port registers 81.4 ps after clk_sys's mean at SS, ``host_out_data[18]``.

The host output stage was the cause of both new misses. The step had taken two levels for
21 registers (22.7 ps of setup in the ECO's own timing, which read the moved leaves on the
placement estimate), and they stood 59 to 81 ps after the mean, past the audit's 48.4 ps.
The hold repair that followed put a 161 ps HB4 on the enable's branch
(``u_host_tx/hold16310``), on the setup path as well. Without the late leaves the same
branch reached ``host_out_data[62]`` with 55.0 ps of setup, since the repair of t25h had
also taken the enable off the BUFx24.

Round t25i (from t25h, commit e16aa36)
--------------------------------------

Each round first takes out the late leaves of earlier rounds, ahead of hold recovery, which
now also judges a chain that ends inside logic by the paths through its pin; a late leaf is
taken out again where it puts its registers more than 35 ps after the mean, and only one
level is taken. The segments are raised by the fec inputs' own setup, with mixes of two
masters.

.. code-block:: text

   FLW-1223 12 late clock buffers of earlier rounds taken out
   FLW-1225 180 load pins inside logic timed through
   FLW-1203 hold-cell recovery: 218 cells removed, 5380 kept in 4648 chains
   FLW-1215 segment S0: 1 to HB3xp67 for 18.5 ps: 523.3 to 539.7 ps, fec setup 7.0 ps
   FLW-1215 segment S1: 1 to HB2xp67 for 12.8 ps: 531.3 to 543.7 ps, fec setup 7.7 ps
   FLW-1215 segment S2: 1 to BUFx3 and 1 to HB3xp67 for 16.9 ps: 525.9 to 544.2 ps, fec setup -10.4 ps
   FLW-1215 segment S3: 1 to HB3xp67 for 34.2 ps: 528.0 to 558.2 ps, fec setup 4.0 ps
   FLW-1217 host_out_ready: 9 late clock buffers kept of 9, worst setup from the port -10.4 ps
   FLW-1201 repaired: setup at slow -14.8 ps, hold at fast -6.9 ps
   FLW-1201 after: setup at slow -20.2 ps, hold at fast -10.0 ps (4 endpoints); 0 slew violations
   DRT-0199 Number of violations = 0.

Sign-off over r23's views (build/signoff/t25i-timing, t25i-layout, t25i-function): slew
met, layout and function groups passed; setup at SS -11.8 ps at 19 endpoints, 6 from
host_out_ready and 13 at ``fec_p*_valid`` of partitions 0, 1, 2, 3 and 5; hold -10.0 ps at FF
(4 endpoints), -5.6 ps at TT and -4.0 ps in shift at SS, all into the host output stage.
The DRC of t25i was stopped to give its cores to t25h's own checks. t25i is worse than
t25h in setup and was not taken further, so the figures of the README are t25h's.

What the two rounds show, for the next one:

* Raising a segment's clock pins does less for its fec inputs than the arrival moves. S0
  went up by 11.8 ps in t25h and its worst fec input by 3.9 ps; in t25i by another 16.4 ps and the input
  not at all (-4.6 to -5.4 ps at sign-off). The slow HB cells' output slew reaches the
  partition's clock pin through the multiplexer and ``clock_ports_S<k>``, and the
  partition's view asks for more setup with a slower clock edge. A plain buffer added in
  the trunk, which keeps the edge, is the next thing to try; every BUF master read faster
  than the trunk's BUFx4 in its place (-8 to -22 ps).
* The host output stage's setup and hold paths share the enable branch from
  host_out_ready, so a later clock that buys setup costs the same hold, and the hold
  repair then puts delay on the shared branch. Without late leaves t25h's repair reached
  ``host_out_data[62]`` with 55.0 ps of setup, so the branch's own delay, not its clock, is
  where the margin lies; registering the ready ahead of the enable, as planned, is the
  structural fix.
* The ECO's own timing read the moved leaves on the placement estimate and stale parasitics
  of the changed nets (STA-1651): t25h's round saw +22.7 ps from host_out_ready where
  sign-off then read +6.5 ps, and t25i's repair saw -14.8 ps where sign-off read -11.8 ps.
* Each ``at_mean_arrival`` in the ECO's session updates all timing: the five that t25i reads
  took its first report from about 15 to 42 minutes after the start.
  A later commit reads the four phase references before any delay is set, and the
  scan inputs' reference from them, and moves loads between nets through one procedure;
  no ECO round has run on it yet.

Own checks on t25h (build/checks_t25h, scripts of commit 42399a0)
------------------------------------------------------------------

* ``make flat-timing``: setup met (func +4.5 ps at SS); hold -15.8 ps at SS and -6.6 ps at
  FF in func, -21.5 ps at SS and -6.6 ps at FF in shift, all at the host output stage;
  ``scan_in`` no longer among the misses.
* ``make clock-skew``: ``clk_sys`` 156.8 ps at SS (inside a partition 104.6, partitions' pins
  10.2, top leaves 105.8) and 99.6 ps at FF; phases 171.7, 173.5, 112.6 and 116.1 ps at SS.
  The partitions' pins came closer (t25f 20.3 ps) and the late host leaves widened the top's
  spread (t25f 73.3 ps).
* ``make timing-audit``: no unconstrained endpoint, clock slew at TT 49.4 ps at most; port
  registers miss (``host_out_data[18]`` 81.4 ps after the mean at SS).
* ``make cell-mix``: hold cells 5.02% of the top's cell area, SLVT 12.72%.

The sign-off audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) was started on t25f
at the start of the session (build/signoff/t25f-audit, -j 2, patience 12). Its timing
sessions took 3 minutes; its port audit in func at SS passed 4,620 ports by 20:59, 5,596 by
21:30 and 8,244 by 22:55, ended its first pass of 9,171 before 23:44, and its second pass
had 5,079 by 23:44 and 7,099 by 01:13. The shift mode's audit had not begun after five
hours.
