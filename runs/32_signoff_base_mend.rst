Sign-off of the mended top
==========================

``make signoff`` was run once at commit e4fb5d9 on the build folder of runs/31, from 22:20. It
had not ended at the landing: the top's ``shift`` run, at ``-j 3``, ran its two port audits one
after the other, and the second started at 03:02 with a 180-minute time-out. At that commit
``flow/top/eco.tcl`` holds its own copy of the C2 trunk's guides again, so the inputs of both ECO stamps equal those of the rounds that made ``base-eco`` and
``base-eco2`` in runs/31. The hashes were checked against build/top/stamps before the run, and
make found every stage of both levels unchanged up to the routing mend. The run therefore
consisted of:

* the partition's sign-off of ``base-eco`` in both modes, 22:21 to 22:56;
* ``make top-mend`` on ``base-eco2`` (variant ``base-mend``, 4 threads), 22:21 to 23:00;
* the top's sign-off of ``base-mend`` in ``func`` from 23:00 to 02:25 and in ``shift`` from
  23:34, with patience 3;
* the project's scripts, from the end of the top's parasitics to 01:21.

Partition
---------

Both modes gave the figures of runs/30 and runs/31 again, and ``runs/signoff.csv`` is unchanged:

.. code-block:: text

   SIGNOFF OPEN ohp_port-func (not signed off): 27 passed; open: clocks
   SIGNOFF OPEN ohp_port-shift (not signed off): 27 passed; open: clocks

Routing mend
------------

The mend replaced the net's 13 guide boxes between the channel rows by the M7 column at
71.82 um, as in runs/31, and detailed routing left 2 violations after the first pass and none
after the fourth:

.. code-block:: text

   FLW-1207 u_cfg_fabric/g_seg\[2\].u_stage/net15125: 13 guide boxes between the rows replaced by a column on M7 at 71.82 um
   FLW-1230 routing mend: 0 violations left

Top
---

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 596 s
   OPEN  slack        35 of 36 items passed, 1288 s
           fail hold/shift/FF: -0.000351 ns (at least 0), fec_p0_valid[2] to u_port0/fec_valid[2]; 2 of 20313 endpoints miss, by 0.000603 ns in all
   OPEN  ir           0 of 2 items passed, 1716 s
           fail drop/VDD: 2.5006 % (at most 2), 17.5 mV at u_port1 (97.848, 158.008)
           fail drop/VSS: 2.1901 % (at most 2), 15.3 mV at u_port6 (97.848, 665.984)
   PASS  routing      6 of 6 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 9180 s
   OPEN  clocks       0 of 1 items passed, 12284 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ohp_top:record:*: remove the row
   SIGNOFF FAIL ohp_top-func (not signed off): 22 passed; failed: record; open: ir, slack, clocks, sdc, constrained, exceptions, levels

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - ``base-mend``
   * - setup, ``func`` and ``shift`` at SS
     - met
     - +6.6 ps
   * - hold, ``func`` at SS, TT and FF
     - met
     - +6.4 ps, +12.2 ps, +7.8 ps
   * - hold, ``shift`` at SS, TT and FF
     - met
     - +34.5 ps, +18.4 ps, -0.35 ps at 2 of 20,313 endpoints (miss)
   * - static IR drop, ``func``, VDD and VSS
     - 2.0%
     - 2.50% and 2.19% (miss)
   * - static IR drop, ``shift``
     - 2.0%
     - pass
   * - routing and LVS, both runs
     - no violation
     - pass
   * - DRC
     - no marker in a judged rule
     - pass on 332 of the die's 1,660 windows
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95.0% (28 of 30, 19 of 20)
   * - bench, coverage, gate simulation, RTL against netlist
     - pass
     - pass (15 of 15 runs, 22 of 22 items)
   * - the audit behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
     - pass
     - stopped at its 180-minute time-out ('tool:' rows)

Every figure of timing, IR, power and the function group equals ``base-eco2``'s in runs/31,
since the mend changed only the wires of one net. The hold miss in ``shift`` is the input path
from ``fec_p0_valid[2]`` into ``u_port0``, whose minimum input delay is referenced to a scan
retiming flop's clock pin. The second ECO round read +7.8 ps there. Whether the round reads
that pin's latency as sign-off does was not checked, and is the likely source of the
difference.

The ``shift`` run reported every check but its audit by 03:02, with the figures below and the
same results, except that its ``ir`` check failed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2617 s
           fail pending/drop/*: nothing fails under the pending row ohp_top:ir:drop/*: remove the row
   PASS  drc          3 of 3 items passed, 10248 s

Every failure of both runs so far lies on a row of the pending list that no longer matched. Sign-off now
records the top's figures in ``runs/signoff.csv``, so nothing failed under the row
``ohp_top:record:*``, and the IR row's key covered the ``shift`` run, whose drop passes at 1.61%
of VDD and 1.41% of VSS. The record row was removed and the IR row narrowed to
``ohp_top-func`` after the run. Neither check was run again.

The top's surviving mutants are the three that the design review lists as showing at no output
(top mutants 7, 16 and 93).

The project's scripts
---------------------

They ran on ``base-mend``'s sign-off netlist and SPEF (build/checks):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state reset, scan shift of both levels at selects 10, 0 and 31, load, capture and unload
     - pass
   * - flat timing, ``func`` at SS
     - setup -4.1 ps, ``host_in_valid`` to ``u_host_rx/ready_q`` (miss)
   * - flat timing, ``func`` at FF, ``shift`` at SS and FF
     - pass
   * - flat skew of ``clk_sys`` at SS and FF
     - 234.8 ps and 170.8 ps (miss), 207.1 ps and 147.7 ps of it inside a partition
   * - flat skew of ``scan_ph0`` to ``scan_ph3`` at SS
     - 231.2, 207.5, 207.5 and 208.7 ps (miss)
   * - flat skew of ``scan_ph0`` to ``scan_ph3`` at FF
     - 193.9, 148.1, 148.1 and 149.4 ps (miss)
   * - partition skew, every sink, ``func`` and ``shift`` at SS
     - 205.9 ps against 60 (miss)
   * - shift phase spacing at SS, TT and FF
     - pass
   * - hold buffer area and SLVT share, partition and top
     - 7.52% and 5.34%; 5.57% and 12.03% (pass)
   * - BIST of the 80 memories on the netlists
     - pass
   * - timing audit of the top, both modes at SS, TT and FF
     - pass

Most of every flat skew lies inside the partition, whose tree runs/34 tried to mend. The phases'
own top leaves add 88.0 ps for ``scan_ph0`` at SS, the longest trunk.

Not run or not ended
--------------------

* The ``shift`` run's audit in ``shift`` never ended: it was stopped with every other run on
  the machine, so the ``shift`` run has no verdict. Its build folder was later lost with the
  machine (runs/35).
* ``record`` and ``ir`` were not run again after the pending list was mended, so no verdict of
  the top with the mended list exists.
* None of the misses was repaired. The grid trials of runs/33 and the tree trials of runs/34
  were not built into the flow.
* Sign-off's DRC ran on 332 of the die's 1,660 windows in each run, as it draws them.
* ``flow/top/eco.tcl`` and ``flow/top/column_guides.tcl`` hold two copies of the guide drawing,
  kept so that the ECO stamps stood. They are to be merged when the ECO rounds next run.
