The release chain of make signoff: base, two ECO rounds, and the top's whole runs
================================================================================

``make signoff`` builds its own top from a clean checkout: ``base`` from the flow, then two
rounds of the timing ECO, ``base-eco`` and ``base-eco2``, and signs off ``base-eco2``. t25m
(runs/28) was made by hand from t25 through rounds of five ECO commits, so the chain had
not been run with the ECO as it now stands. This record follows the release run's chain and
the time that the top's whole sign-off runs take.

Release clone
-------------

The release run uses a clone of its own (/work/release, build folder
/var/cache/bronzite/release_build), made from commit 21e637f in the last session. Its
``make signoff`` reached SIGNOFF PASS at ``ohp_port`` ``base`` in both modes there (runs/28,
release run) and built the top's ``base`` to GDS before the session's end stopped the first
ECO round. The clone was then moved to later commits with ``git checkout``. Every stage's
stamp is the hash of its inputs' content, and no input of the partition's stages or the
top's base stages has changed since 21e637f, so ``make signoff`` found them unchanged
(``top-final: inputs unchanged``) and ran only what was new.

ECO rounds
----------

The first round was run by hand with the arguments that ``make signoff`` gives it (commit
b05661d, ``make top-eco TOP_VARIANT=base-eco TOP_ECO_FROM=base TOP_CORES=8``, 15:30 to 16:59),
and the second in the same way once the Makefile had been changed to keep every hold cell in
it (commit a7cf619, ``TOP_ECO_RECOVER_MARGIN=off``, 17:20 to 18:31). Both rounds ran beside a
sign-off probe of one thread. The release run's ``make signoff`` then found both stamps
unchanged.

.. code-block:: text

   base-eco
   FLW-1201 before: setup at slow -74.4 ps (total -2391.0 ps), hold at fast -25.3 ps (10 endpoints)
   FLW-1203 hold-cell recovery: 8908 cells removed, 6390 kept in 7636 chains, margin 12 ps
   FLW-1227 u_host_tx/net15144: 68 loads split over 6 buffers of BUFx4_ASAP7_75t_R
   RSZ-0032 Inserted 62 hold buffers.
   FLW-1201 repaired: setup at slow 29.4 ps (total 0.0 ps), hold at fast 8.0 ps
   FLW-1205 130 cells new, resized or moved, 8923 removed
   FLW-1206 7655 nets with new guides
   DRT-0199 Number of violations = 0.
   FLW-1201 after: setup at slow -4.7 ps (total -29.9 ps), hold at fast -2.7 ps (7 endpoints)

   base-eco2
   FLW-1201 before: setup at slow -1.9 ps (total -2.2 ps), hold at fast -15.5 ps (13 endpoints)
   FLW-1203 hold-cell recovery: off, every hold cell kept
   RSZ-0032 Inserted 28 hold buffers.
   FLW-1201 repaired: setup at slow 22.1 ps (total 0.0 ps), hold at fast 8.5 ps
   FLW-1205 54 cells new, resized or moved, 0 removed
   FLW-1206 113 nets with new guides
   DRT-0199 Number of violations = 0.
   FLW-1201 after: setup at slow 19.6 ps (total 0.0 ps), hold at fast 6.7 ps, 1 slew violation

Sign-off timing of ``base-eco`` over the release clone's partition views
(build/signoff/base-eco-timing, ``--only corners,parasitics,slack,electrical``): setup at SS
-1.9 ps, hold at FF -2.5 ps at two scan retiming lockup latches of segment 3, in both modes.
The second round starts from these figures, and its own estimate of hold before repair
(-15.5 ps at 13 endpoints) is more pessimistic than sign-off's.

The top's whole sign-off runs
-----------------------------

No whole run of the top had ended. The audit behind ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` runs one OpenROAD session a mode at SS, and it was still running 5.6 hours
after it began in the whole run on t25j (build/signoff/t25j-whole, patience 12, ``-j 4``,
beside other runs): func had ended its first pass over 9,171 ports and had 7,530 of its
second, shift had 8,154 of its first. To learn the time-out, the audit was run alone on t25m
at patience 1 (``--only clocks``, beside the first ECO round, log build/probe_p1.log; its folder
build/signoff/probe-p1 was removed in the clean-up below after the counts were read):

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 9155 s
           error run: openroad had not finished after 60 minutes

The func audit stopped at 6,424 and the shift audit at 5,411 of the 9,171 ports of their
first passes, each after its hour. At patience 12 an audit may run for twelve hours, longer
than a session, so no whole run of the top can end and no verdict or record is written.

``make signoff`` now runs the top at patience 3. The audit stops at three hours and fails by
its time-out, which stands in ``signoff/pending`` as a 'tool:' row, and the whole run ends
with the figures of every other check. The run's other tools have three times their own
time-outs. To end within a session, the parts of ``make signoff`` also run side by side:

* the partition's two runs (``-j 3`` each) beside the top's layout and sign-off,
* the top's shift run (``-j 3``) beside its func run (``-j 4``), started once the func run
  has passed its routing check, so that the two runs' routing tiles (about 8.5 GB each) are
  never loaded together,
* the project's scripts once both func runs have written their parasitics.

Each run writes its figures to runs/signoff.csv (``--record``). A copy of the recipes with
stand-in commands for the sign-off runs and scripts showed each part starting in that order
and each part's failure failing the target.

Release run of base-eco2
------------------------

``make signoff`` in the release clone at commit a236912 began at 18:32 (the parts' logs in
build/signoff-logs of the clone). Every layout stage was found unchanged. The top's func run
(``-j 4``) reported:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1040 s
   FAIL  electrical   11 of 13 items passed, 1041 s
           fail slew/func/SS: 1 pins over; worst u_gcc_collect/g_seg[1].u_stage/_557_/A2 0.3212 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1041 s
   ERROR power        0 of 1 items passed, 1065 s
           error run: macro.report: there is no file build/signoff/ohp_port-func/report.json
   PASS  routing      6 of 6 items passed, 1949 s
   PASS  gatesim      18 of 18 items passed, 2018 s
   ERROR drc          2 of 3 items passed, 2106 s
   ERROR mutants      1 of 2 items passed, 2304 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))

Lock, placement, size, design, structure, grid, equiv, crossings, macros, bench, LVS,
coverage, corners and rtl passed as well. By its timing reports, setup at SS is +19.6 ps in
func and hold at FF +6.7 ps in func and +6.7 ps in shift, as the second round's own timing
gave. The slew pin is the one violation that the round's ``after`` line counted, and no round
repairs slew after routing.

Three faults stopped the run, and none is a figure of the design:

* The top's power and IR read each partition's power from the partition's func report,
  which a run writes at its end. The partition's run had started beside the top's and had
  not ended, so both failed. The top's runs now wait until the partition's have ended
  (commit 4f270b2). In a build from a clean checkout the partition's runs end hours before
  the top's layout does.
* The disk filled. The build folders held about 115 GB, nearly all of earlier runs, and the
  release run's partition shift run failed from 18:37 and its top func run from 19:07.
  These folders were removed, which left 48 GB free: the top's results of variants before
  t25, the sign-off folders of t25f, t25h and t25i, of runs before t25 and of the partition
  before r23, the check folders of t22, t24, t25f, t25h and t25i, and the audit probe above.
  Figures that earlier records give from those folders were read before they went.
* The project's scripts stopped at their first failure. They now run with ``-k``.

The project's scripts had started on ``base-eco2`` by then. The four-state reset check and
the partition's shift simulation passed. The top's shift simulation failed six of the top's
19 chains at every select (``scan_out[165]``, ``[166]``, ``[168]``, ``[170]``, ``[171]``
and ``[174]``, each wrong from its first bit out). The same six failed at select 10 on
``base`` and on ``base-eco``, so the ECO rounds are not the cause. The simulation took each
top chain's stage count from the committed shift phase plan, which is t25's, and ``base``
stitched its chains by location to other lengths than t25 (chain 165 has 398 flops in
``base`` and 399 in t25, though both synthesised netlists are the same). The simulations
of ``make own-checks`` now take a plan that ``scripts/scan_handoff`` writes from the
variant's own chain files, and ``make handoff`` still checks the committed chain order
against the variant that it hands off (commit 022f70f). With a plan written from
``base-eco2``'s chains, the top's shift simulation of ``base-eco2``'s sign-off netlist passed
at selects 10, 0 and 31 with no failing chain (scripts/scan_shift_sim by hand, 19:26 to
19:37). The load, capture and unload simulation, flat timing and skew, BIST and the timing
audit were not run on ``base-eco2``.

Still open in the chain
-----------------------

* The slew pin of ``base-eco2`` (0.3212 ns against 0.32 ns) fails ``electrical`` in both
  modes. Its cause was not read. A third round, ``base-eco3`` from ``base-eco2`` with the
  second round's arguments, was started in the release clone at 19:42 to see whether one
  more repair removes it, and had not ended at this landing. ``make signoff`` still stops
  at ``base-eco2``.
* No whole run of ``base-eco2`` has ended. With the layouts stamped, the release run's parts
  are expected to take about 25 minutes for the partition's two runs, then about three and
  a half hours for the top's func run (its audit stops at three hours), with the shift run
  ending about half an hour after it. A whole run of the top writes about 6 GB, and the disk
  must keep room for two of them, the partition's runs and the scripts' work.
* The committed chain order and phase plan are t25m's. A release of ``base-eco2`` needs
  ``make scan-handoff`` and ``make handoff`` from it.
