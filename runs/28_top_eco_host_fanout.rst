Top ECO rounds t25l and t25m: the host output enable split by position, hold recovery off
==========================================================================================

t25j (runs/27) missed setup at SS by 2.0 ps at four ``u_host_tx/host_out_data`` registers,
behind the enable net ``wire15945`` (a BUFx24 with 40 loads over 40 um). In t25k the
sizing repair could not buffer that net (RSZ-0075).

Round t25l (from t25j, commit aaa6c21)
--------------------------------------

``eco_split_fanout`` splits each net on the setup paths from ``host_out_ready`` that has
more than 12 loads into runs of loads in x, one BUFx4 for each run. The round was started
in one session and stopped by the session's end in detailed routing; it was run again from
the start (``make top-eco TOP_VARIANT=t25l TOP_ECO_FROM=t25j``, 8 threads, commit 21e637f,
whose changes since aaa6c21 leave the round's steps as they were), about 2 h 20 min beside
other runs.

.. code-block:: text

   FLW-1201 before: setup at slow -6.7 ps (total -32.1 ps), hold at fast 2.0 ps
   FLW-1203 hold-cell recovery: 104 cells removed, 5322 kept in 4576 chains, margin 12 ps
   FLW-1201 recovered: setup at slow -6.7 ps, hold at fast -31.6 ps, at slow -66.1 ps (11 endpoints)
   FLW-1227 u_host_tx/net15944: 40 loads split over 4 buffers of BUFx4_ASAP7_75t_R
   FLW-1201 clocks: setup at slow 6.4 ps, hold at fast -31.6 ps (11 endpoints)
   RSZ-0032 Inserted 19 hold buffers.
   FLW-1201 repaired: setup at slow 5.4 ps, hold at fast 8.1 ps
   DRT-0199 Number of violations = 0.
   FLW-1201 after: setup at slow -9.6 ps (total -11.7 ps), hold at fast 6.8 ps

Sign-off timing over r23's views (build/signoff/t25l-timing, ``--only
corners,parasitics,slack,electrical``): setup at SS in func -4.8 ps at one endpoint, hold
met (+6.8 ps at FF, +11.5 ps at SS), slew, capacitance and parasitics pass.

.. list-table::
   :header-rows: 1

   * - Path, func at SS
     - t25j
     - t25l
   * - worst ``host_out_ready`` to ``host_out_data``
     - -2.0 ps (4 endpoints)
     - +29.5 ps
   * - ``host_in_data[62]`` to ``u_host_rx/head_data[62]``
     - +11.5 ps
     - -4.8 ps
   * - worst fec input
     - +13.5 ps
     - +11.1 ps (``u_port7/fec_valid[0]``)

The split cured the host output stage. The new miss comes from the hold-cell recovery: it
removed 104 cells and left hold short at 11 endpoints (31.6 ps at fast, 66.1 ps at slow,
the same kind of shortfall as in t25i to t25k), and the hold repair restored
``host_in_data[62]`` with an ``HB4xp67_ASAP7_75t_R`` (``hold16371``, 129 ps at slow),
whose path kept +11.5 ps of setup in t25j. Read in an analysis session on t25l's database
with the round's own parasitics (``eco_after.spef``) and the flow SDC (not committed):

.. code-block:: text

   host_in_data[62] (in)          input external delay 488.0, arrival 1427.2
   hold16371 HB4xp67_ASAP7_75t_R  129.0
   hold16349 BUFx4_ASAP7_75t_SL    41.2
   input4426 BUFx2_ASAP7_75t_L     32.5
   u_host_rx/_0661_ AO21x1, _0662_ AND3x1, _0663_ AO22x2   88.7
   head_data[62] D  arrival 1722.0, required 1713.4, slack -8.6

Why the recovery's estimate misses at those endpoints was not read. The top's hold cells
are 4.88% of its cell area in t25j, under the 8% limit, so the next round keeps them all.

Round t25m (from t25j, recovery off)
------------------------------------

``ECO_RECOVER_MARGIN = off`` skips the recovery and keeps every hold cell
(``flow/top/eco.tcl``, commit f73fbd3); the other steps are t25l's. Run as ``make top-eco
TOP_VARIANT=t25m TOP_ECO_FROM=t25j TOP_PORT_VIEWS=$PWD/build/port/views_r23 TOP_CORES=8
TOP_ECO_RECOVER_MARGIN=off`` from 11:20 to 13:13 beside other runs. The default stays at
12 ps, since the rounds of ``make signoff`` start from a tree stage whose hold cells are
over the limit (t25: 11.92%).

.. code-block:: text

   FLW-1201 before: setup at slow -6.7 ps (total -32.1 ps), hold at fast 2.0 ps
   FLW-1203 hold-cell recovery: off, every hold cell kept
   FLW-1212 segment S0..S3: fec setup 12.0, 22.0, 17.6 and 8.8 ps (S3 within the 4 ps tolerance)
   FLW-1227 u_host_tx/net15944: 40 loads split over 4 buffers of BUFx4_ASAP7_75t_R
   FLW-1201 clocks: setup at slow 0.6 ps, hold at fast 2.0 ps (0 endpoints)
   RSZ-0051 Resized 35 instances (VT); RSZ-0032 Inserted 7 hold buffers.
   FLW-1201 repaired: setup at slow 6.6 ps, hold at fast 8.2 ps
   FLW-1205 42 cells new, resized or moved, 0 removed
   DRT-0199 Number of violations = 0.
   FLW-1201 after: setup at slow 6.9 ps (total 0.0 ps), hold at fast 6.7 ps, at slow 12.0 ps

Sign-off over r23's views in groups (``-D variant=t25m -D port_variant=r23 -D
port_views=build/port/views_r23 -D port_signoff=port_r23``):

.. list-table::
   :header-rows: 1

   * - Item
     - t25j
     - t25m
   * - setup at SS, func (t25m-timing)
     - -2.0 ps at 4 ``host_out_data`` registers
     - +12.2 ps (``fec_p7_valid[0]``); ``host_in_data[62]`` and the host output stage met
   * - setup at SS, shift
     - met
     - +950.6 ps
   * - hold, func and shift at SS, TT and FF
     - met, +2.0 ps at FF
     - met, +6.8 ps at FF in both modes, +8.9 ps at SS in shift, +10.1 ps at SS in func
   * - slew, capacitance, fanout; parasitics; corners
     - pass
     - pass
   * - power and IR, func (t25m-layout) and shift (t25m-shiftpower)
     - 306.3 / 198.3 mW; 1.946% / 1.632%, shift 1.256% / 1.054%
     - 306.3 / 198.3 mW; 1.946% / 1.632%, shift 1.256% / 1.054%
   * - placement, macros, grid (t25m-layout)
     - pass
     - pass
   * - design, size, structure, equiv, crossings, rtl, gatesim (t25m-function)
     - pass
     - pass
   * - routing (t25m-routing), LVS and DRC (t25m-decks)
     - pass; DRC no marker in 332 windows
     - pass; DRC no marker in 332 windows
   * - cell area (sign-off)
     - 6,935.1 um2
     - 6,936.2 um2

The timing group's only failure was the pending row for the setup miss, which sign-off
asked to remove.

With the recovery off, the round still estimates the wires and reads its SPEF again before
its ``recovered`` report, which then equals ``before``. That is a few minutes of a round of
about two hours; it was left, since any change to ``flow/top/eco.tcl`` also makes the ECO's
stamp differ from t25m's. Keeping every hold cell works round the recovery's estimate; it
does not mend it.

Own checks on t25m (build/checks_t25m)
---------------------------------------

* ``make flat-timing``: every loaded driver read with parasitics; ``func`` setup +2.3 ps
  and hold +10.7 ps at SS, hold +1.9 ps at FF; ``shift`` hold +13.7 ps at SS (t25j: setup
  -0.9 ps in ``func`` at SS); ``shift`` hold +1.9 ps at FF. Its pending row is removed.
* ``make clock-skew``: ``clk_sys`` 121.7 ps at SS (inside a partition 104.6, partitions'
  pins 16.8, top leaves 54.8) and 93.8 ps at FF; phases 104.6, 152.1, 105.3 and 116.7 ps
  at SS, phase 1 123.0 ps at FF. The row stays open, limited by the partition's own
  spread (``partition_skew``).
* ``make timing-audit`` passes in both modes at SS, TT and FF, read from each session's
  log and status file. The target's summary had read its sessions by the pattern
  ``*_[STF][ST].log``, which leaves out FF, so a failing FF session would have passed
  unseen (t25j's FF sessions passed too, by their logs). The summary now walks the six
  sessions by mode and corner and fails on a missing one; on a copy of t25m's sessions it
  passes, and it fails with an FF status of 1 and with an FF session removed, where the old
  pattern passed the first.
* ``make phase-spacing`` (steps 1.131 to 1.285 ns, phase 3 at 3.522
  to 3.715 ns), ``make cell-mix`` (hold cells 4.89%, SLVT 12.86%), ``make scan-shift-sim``
  (selects 10, 0 and 31), ``make scan-capture-sim`` (33,160 and 147,264 captures, no
  mismatch) and ``make bist-gate-sim`` (80 memories) pass. The first BIST run was started
  before the timing group had written its netlist and failed on the missing file; it passed
  when run again.

Sign-off's audit, run whole on t25j
-----------------------------------

A whole run (``signoff run signoff/ohp_top.toml -D variant=t25j ... -j 4 --record --out
build/signoff/t25j-whole``, patience 12, started 08:57) passed every check but ``slack``
(t25j's -2.0 ps, then a pending row) and the four audit checks by 12:12, DRC last. The
audit sessions began at 09:33 in both modes, one thread each.

.. code-block:: text

   ports passed (from audit.tsv, which the session writes in 1 MB blocks)
                 func at SS                    shift at SS
   11:21         6,995 of 9,171 (first pass)   5,594 of 9,171 (first pass)
   12:37         8,738                         6,402
   13:44         9,171, second pass 5,547      7,076
   14:00         second pass 5,830             7,245

The func audit passed about 47 ports a minute to 12:37 and ended its first pass between
12:37 and 13:44; its second pass went faster (5,547 ports by 13:44). The shift audit
slowed to about 11 a minute after 11:21. Five hours after the start neither had ended, so
the four rows stay ``tool:`` with these rates. Both list ``rst_n`` as an input without an input delay; the SDC bounds it by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and the check's
verdict on it is not known until the run ends.

Release run of ``make signoff``
-------------------------------

``make signoff`` was started at 08:59 from a clean clone of commit 21e637f (build/ linked to
a folder of its own, ``nice -n 10``, default thread counts). Its partition, ``base``,
reached SIGNOFF PASS in ``func`` and ``shift`` by 11:21 with the same netlist as r23 (equal
SHA-256 of ``6_final.v``) and the same sign-off figures (setup +20.9 ps, hold +1.9 ps, IR
0.367%). Its top ``base`` went to GDS over those views by 13:00; its first ECO round
``base-eco`` was held (SIGSTOP) from 13:22 to 14:12 while t25m was signed off, and the
rounds and the top's sign-off had not ended at this landing. The rounds run the hold-cell
recovery at its default of 12 ps, which misled the repair in t25l.
