Partition rebuilt again, its sign-off started
=============================================

``make signoff`` was started at 19:16 at commit 48048af on an empty build folder. Once
``base`` had written its final stamp, it was stopped and started again at 20:54 at commit
dccf629, which gives the partition's sign-off ECO round 14 threads in place of 7
(``PORT_SIGNOFF_ECO`` in the Makefile, which is not an input of any stage's stamp). Every
``base`` stage was then found unchanged by its stamp.

``base``. Synthesis to the final stage ran from 19:16 to 20:54 on 7 threads. The ECO round's
first line reads the figures of runs/30 and runs/35 again:

.. code-block:: text

   FLW-1101 before: setup at slow -51.0 ps (total -260.0 ps), hold at fast -28.6 ps (total -488.8 ps, 44 endpoints)

``base-eco`` (build/port/logs/asap7/ohp_port/base-eco/5_5_eco.log). The trim printed the
lines of runs/35 again, from ``before trim: clock pins spread 202.6 ps at SS`` to ``after
trim, as predicted: clock pins spread 127.1 ps at SS (464.4 to 591.6), 93.2 ps at FF (203.0
to 296.2)``, with 67 buffers and 55 hold buffers inserted. Detailed routing on 14 threads
counted 21,489 violations after its first pass, 86 after the 12th and 4 at the 40th, as on
7 threads in runs/35, and took 88.0 minutes (DRT-0267) against 96 on 7. The round ended at
22:41:

.. code-block:: text

   FLW-1101 after: setup at slow 11.0 ps (total 0.0 ps), hold at fast -25.9 ps (total -48.0 ps, 4 endpoints)

``base-mend`` (build/port/logs/asap7/ohp_port/base-mend/5_6_mend.log), 22:42 to 23:56 on 14
threads. Detailed routing counted 21,707 violations after its first pass, 2 from the 23rd and
none after the 28th, as in runs/35, in 60.5 minutes:

.. code-block:: text

   FLW-1131 before: setup at slow 4.0 ps, hold at slow -34.6 ps, at fast -25.9 ps (4 endpoints)
   RSZ-0032 Inserted 16 hold buffers.
   FLW-1137 mend: 0 routing violations left
   FLW-1131 after: setup at slow 3.5 ps, hold at slow 12.5 ps, at fast 6.9 ps (0 endpoints)

The views (build/port/views) were written from 23:56 to 00:01, one corner to a run.

Partition sign-off
------------------

The partition's two runs (``signoff run signoff/ohp_port.toml -D variant=base-mend --record``,
build/signoff-logs/port.log and port-shift.log) started at 00:01. At 00:40, when this record
was written, every group that had reported had passed in both modes:

.. code-block:: text

   func:  lock, placement, size, grid, structure, design, lvs, crossings, parasitics,
          electrical, slack (36 of 36), corners, equiv, coverage, power, bench, routing
   shift: lock, placement, grid, size, structure, design, equiv, crossings, lvs, parasitics,
          electrical, slack (36 of 36), corners, macros, bench, routing

``clocks``, which holds the port-register skew, and the other groups had not reported, so
neither run has a verdict. The top's layout over ``base-mend`` had started beside them.

Not run or open
---------------

* The verdict of the partition's sign-off, its port-register skew and its clock-pin spread
  as sign-off reads them.
* The top over ``base-mend``, its ECO rounds, its routing mend, its sign-off in both modes and
  the project's scripts (flat timing, flat skew, ``make partition-skew``). ``TOP_MEND_GUIDES``
  still names a net of the earlier top.
* 14 threads saved 8 minutes of the ECO round's detailed routing, whose late passes run on
  few tiles.
