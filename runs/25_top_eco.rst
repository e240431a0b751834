Top ECO rounds t25e and t25f: spare hold cells, setup, slew, the C2 trunk
=========================================================================

t25 left the top with four classes open after its sign-off: setup at SS (-44.7 ps at 111
endpoints), slew at 59 pins, one clock trunk's routing violations and short, and hold cells
over the limit of the cell mix (11.92% of cell area against 8%). The last three had one
cause each, read from the database and the reports.

* Hold cells. The tree stage puts delay cells ahead of every pin short of a 25 ps hold
  margin on placement estimates. Timed on t25's extracted parasitics with the mode SDCs at
  SS, TT and FF, the 7,575 pins behind those cells kept a median of 49 ps of hold at FF in
  func, and 12,215 of the 14,888 HB1 cells could go with 10 ps left in both modes at every
  corner (an analysis session on build/signoff/t25-timing, not committed). Two of them sat
  on the worst setup path, ``host_out_ready`` into ``u_host_tx/host_out_data[29]``, 84 ps of
  its 1.838 ns arrival.
* Slew. The flow has no repair after the tree, and the long test, counter and GCC nets were
  never buffered on extracted wires.
* The trunk. Global routing put the north branch of ``clock_trunk_sys_C2_out`` (from the hub
  in C2 to the trunk buffer in S2, across ``u_port4``) on M3 over the partition, in the gcell
  column of the VSS strap at x 101.5 um, where the partition leaves the top no track. All
  162 overflow of t25 were on that net, left by the flow's five rounds of rip-up. Detailed
  routing then used M7 beside the strap and jogged on M6 over the partition's VSS pins.

.. code-block:: text

   violation type: Vertical congestion   (t25 congestion.rpt, 162 alike)
       srcs: net:clock_trunk_sys_C2_out
       comment: capacity:0 usage:1 overflow:1
       bbox = (101.4600, 465.1200) - (102.0300, 465.6900)
   M3 101.46 415.53 102.03 509.58           (its guide through u_port4, y 417.0 to 509.4)

``make top-eco`` (``flow/top/eco.tcl``) is a scripted stage on a routed variant. It extracts
the database, removes each chain's hold cells from the load end while the pin keeps
``TOP_ECO_RECOVER_MARGIN`` (12 ps) of hold at both corners of the session, counting each
HB1 at 14 ps at fast and 32 ps at slow, repairs slew, setup and hold (margin 8 ps), routes the
changed nets globally and every net again in detail along its guide, and hands the result to
the flow's finishing stages.

Round t25e (from t25) sized only, at a 10 ps setup margin, and touched the trunk's pins so
that the incremental global route would take it again. Round t25f (from t25e) allowed
buffering at a 30 ps margin and drew the trunk's north branch again on M7 in the gcell
column at x 94.62 um, where 6 of the 9 tracks were free at y 460 um in t25e's routing.

.. code-block:: text

   t25e  FLW-1203 hold-cell recovery: 8933 cells removed, 6163 kept in 7575 chains
         FLW-1201 repaired: setup at slow -10.9 ps, hold at fast 8.0 ps
         FLW-1201 after: setup at slow -31.6 ps, hold at fast 3.5 ps    (routed, extracted)
   t25f  FLW-1203 hold-cell recovery: 752 cells removed, 5462 kept in 4821 chains
         FLW-1201 repaired: setup at slow -9.7 ps, hold at fast 8.0 ps

Signed off in groups over r23's views (build/signoff/t25e-timing, t25e-layout, t25e-decks
(LVS only, the DRC was stopped when t25f was ready) and t25f-timing, t25f-layout, t25f-decks,
t25f-function, t25f-shiftpower):

.. list-table::
   :header-rows: 1

   * - Item
     - t25
     - t25e
     - t25f
   * - setup at SS
     - -44.7 ps, 111 endpoints, 1.838 ns
     - -30.0 ps, 89 endpoints, 0.798 ns
     - -19.1 ps, 29 endpoints, 0.155 ns
   * - hold, both modes, SS / TT / FF
     - -3.8 ps in shift at SS
     - -0.6 ps in shift at FF (1 endpoint)
     - met, worst +0.6 ps
   * - slew over 0.32 ns at SS
     - 59 pins, 0.400 ns
     - 5 pins, 0.349 ns
     - 5 pins, 0.347 ns
   * - routing violations at sign-off
     - 6, one net
     - 4, the same net
     - 0
   * - LVS shorts
     - 1
     - 1
     - 0
   * - DRC markers
     - 1
     - not run to its end
     - 0 in 332 windows
   * - hold cells, share of cell area
     - 15,096 cells, 11.92%
     - 6,214, 5.37%
     - 5,512, 4.84%
   * - cell area
     - 7,464 um2
     - 6,954.5 um2
     - 6,918.3 um2
   * - power, func / shift
     - 306.3 / 198.6 mW
     - 306.3 mW / not run
     - 306.3 / 198.2 mW
   * - IR drop, func / shift
     - 1.946% / 1.257%
     - 1.946% / not run
     - 1.946% / 1.256%

The setup misses left in t25f are ``host_out_ready`` into the output register (16 endpoints,
-19.1 ps) and ``fec_p*_valid`` into partitions 0, 1, 4 and 5 (13, -8.0 ps). The counter
banks' request paths of t25e (48 endpoints at -12.4 ps) were met by the buffering. The slew
misses lie inside the delay steps and at the input of the phase 1 trunk buffer in C2, which
is driven from a delay step's select.

Routing every net again moves setup at SS by about 20 ps between the repair and the
routed database (t25e: -10.9 to -31.6 ps in the stage's own timing). The 30 ps margin of
t25f did not help, since buffering and sizing could not raise the worst paths past -9.7 ps:
``host_out_ready`` into the 65 output registers passes an input buffer, NOR2, OAI21, two
buffers for the enable's fanout and the AOI21 of each bit, and the registers in C2 are
clocked about 130 ps ahead of ``clk_sys``'s mean arrival, from which the port's input budget
counts. C2 has no partition, so its register tree is not delayed to the partitions'
insertion as the segments' are. Delaying C2's registers, or registering ``host_out_ready``
ahead of the enable in the RTL, are the remaining fixes; neither was tried.

The project's own checks on t25f over r23 (build/checks_t25f): flat timing meets func
(setup +1.2 ps, hold +0.2 ps at SS) and misses shift hold at SS by 11.7 ps from a
``scan_in`` pin (t25: -18.5 ps); flat ``clk_sys`` skew is 129.0 ps at SS; scan shift at the
selects 10, 0 and 31, load, capture and unload (147,264 captures at the top), BIST and the
cell mix (hold cells 4.84%) pass. ``make timing-audit`` fails on t25f and on t25 alike: 24
unconstrained endpoints at the partitions' constant tag bits, and clock slew at TT of 110.0
ps (t25 108.9 ps) at retiming flops of ``g_seg[3]``.

Sign-off's audit of clocks and constraints was run on t25 in the background
(build/signoff/t25-audit, ``-j 2``, from 15:11). Its timing sessions took 34 minutes; the port
audit in func at SS passed 6,832 ports by 16:58 and 7,111 by 17:09, finished its first pass
of 9,171 before 18:15, and its second pass stood at 4,777 by 18:20, about 21 a minute. The
shift mode's audit had not begun when this record was written.

Not run on t25f: bench, coverage and mutants (the RTL is t25's, build/signoff/t25-function),
a whole ``signoff run --record``, and the partition's own skew (r23 unchanged). The DRC of
t25e was stopped unfinished once t25f was routed.

The procedures that both levels' ECOs share (extraction, the record of cells and nets, the
legalization with untouched cells locked, the count of changed nets and the removal of every
wire) were moved into flow/common/eco.tcl afterwards. Both stages were run again on it up to
detailed routing: ``make port-eco`` from r23 (r23e, 47 cells changed, 99 nets with new
guides) and ``make top-eco`` from t25f (t25g, 106 hold cells removed, setup at slow -9.7 ps
after repair, 614 nets with new guides, the trunk's guides drawn again); t25g was stopped in
detailed routing, and neither variant was signed off.
