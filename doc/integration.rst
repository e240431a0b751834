Bronzite-OHP integration notes
==============================

``ohp_top`` is the receive overhead processor for the eight OTUC4 line ports of the switch. It is placed on the chip as one hard block of 195.696 x 822.69 um. Inside it the eight ``ohp_port`` partitions stand in a single column, ``u_port0`` at the south, with the top's logic in the spine segments and the central channel between them. Each port takes four OTUC slices from the FEC block on the west edge and gives slot-tagged payload to the ODU demapper on the east edge. Function, ports and registers are given in the Bronzite-OHP specification and the Bronzite-OHP interface specification.

Measured figures in these notes name their run. Most come from the partition r23 and the top t25m, which were laid out from the RTL before a PSI read at the end of a soft reset was mended and with the earlier bump plan. The bump plan, the partition's clock figures and the top's drop on the new bump array are of the current layout (the partition ``base-eco`` and the top ``base-mend``, its two ECO rounds and the routing mend, runs/31 and runs/32). The other figures of these notes are still those of r23 and t25m. The top t25 was built over the views of r21, whose abstract is the same as r23's, and had its GDS merged with r23's partition. t25m is t25 after five rounds of the top's timing ECO (``make top-eco``), each from the one before and all over r23's views. t25e was made from t25 and t25f from t25e by the ECO of commit 92b7fd1, t25h from t25f by that of commit 48f9cf4, t25j from t25h by that of commit 788e793, and t25m from t25j by that of commit f73fbd3, with:

.. code-block:: text

   make top-eco TOP_VARIANT=t25m TOP_ECO_FROM=t25j TOP_PORT_VIEWS=$PWD/build/port/views_r23 \
     TOP_CORES=8 TOP_ECO_RECOVER_MARGIN=off

The rounds to t25j removed spare hold cells and buffers that drive nothing, repaired slew, setup and hold, and routed every net again. The round of t25m splits the enable net of the host output stage into runs of loads by position and keeps every hold cell. It changed 42 cells and gave 84 nets new routes. No round moved the floorplan, pins, bumps or power grid, and figures of these are given from t25 where no run of t25m measured them again. Figures of earlier runs are given only for comparison, and each names its run.

The ECO rounds also changed the clock tree of the top. Since t25j each of the segments S0, S1 and S2 has one ``BUFx2_ASAP7_75t_R`` ahead of its ``clock_ports_S<k>`` buffer, which drives only the ``clk`` pins of that segment's two partitions. Those pins therefore arrive later than in t25f, and by the ECO's own timing at SS, midway between early and late, they moved from 511.3 to 536.3 ps in S0, from 519.1 to 543.9 ps in S1 and from 511.4 to 536.5 ps in S2, with S3 left at 528.0 ps. The segments' ``clk_sys`` delay cells (``func_S<k>_delay*``) are ``BUFx4_ASAP7_75t_R``, as in t25f, and the later clock leaves that t25h gave the host output stage have been taken out. The copies of clock leaf buffers that t25h placed beside registers far from their leaf stay in t25j. The round of t25m took out, added and moved no clock buffer, so t25m has the clock tree of t25j. The partition's timing views give the tie-driven outputs ``dmp_tag[5]``, ``[6]`` and ``[20]`` their constant as the pin's function, so the top's timing has no unconstrained endpoint at them.

The partition r23 passes the sign-off command in both modes but misses the project's own partition skew budget. The top t25m was signed off over r23's views in groups and is not signed off as a whole. Every check that the groups ran passes. Setup and hold are met in both modes at SS, TT and FF, with 12.2 ps of setup to spare at SS (``fec_p7_valid[0]``) and 6.8 ps of hold at FF, and every ``fec_`` input meets its budget. Slew and capacitance are met. Placement, macros, grid, routing, power, IR drop, the function group, DRC and LVS pass (build/signoff/t25m-timing, t25m-layout, t25m-routing, t25m-shiftpower, t25m-function and t25m-decks). The routing check of the layout group was killed (openroad exit -9), and it passes when run alone (t25m-routing). The timing group reports a failure only because its pending row for the setup miss of t25j no longer had anything under it, and that row has been removed. The DRC found no marker in a judged rule on the 332 of the die's 1,660 windows that it ran on. The sign-off command's audits of clocks, SDC, constraints and exceptions were not run on t25m, and on t25j they had not ended five hours into a whole run (build/signoff/t25j-whole). ``make timing-audit``, which stands in for them, passes on t25m in both modes at SS, TT and FF. Of the project's own checks t25m misses only flat clock skew. The open items stand in the sign-off pending list.

Floorplan
---------

The partition is 183.60 x 92.34 um, with its core 0.54 um in from the die on every side. In the top the partitions stand 6.048 um in from the west and east edges, and the rows are, from the south (t25 as placed, which the ECO rounds to t25m did not move):

.. list-table::
   :header-rows: 1

   * - Row
     - y, um
     - Contents
   * - edge strip
     - 0 to 5.952
     - port buffers
   * - ``u_port0``, R0
     - 5.952 to 98.292
     -
   * - S0
     - 98.292 to 110.292
     - segment 0: stages, counters, clock multiplexer and scan retiming of ``u_port0`` and ``u_port1``
   * - ``u_port1``, MX
     - 110.292 to 202.632
     -
   * - C1
     - 202.632 to 208.512
     - repeaters
   * - ``u_port2``, R0
     - 208.512 to 300.852
     -
   * - S1
     - 300.852 to 312.852
     - segment 1, for ``u_port2`` and ``u_port3``
   * - ``u_port3``, MX
     - 312.852 to 405.192
     -
   * - C2
     - 405.192 to 417.024
     - host units, GCC collector, test controller, configuration root
   * - ``u_port4``, R0
     - 417.024 to 509.364
     -
   * - S2
     - 509.364 to 521.364
     - segment 2, for ``u_port4`` and ``u_port5``
   * - ``u_port5``, MX
     - 521.364 to 613.704
     -
   * - C3
     - 613.704 to 619.584
     - repeaters
   * - ``u_port6``, R0
     - 619.584 to 711.924
     -
   * - S3
     - 711.924 to 723.924
     - segment 3, for ``u_port6`` and ``u_port7``
   * - ``u_port7``, MX
     - 723.924 to 816.264
     -
   * - edge strip
     - 816.264 to 822.69
     - port buffers

The partitions route signals on M2 to M6. The top routes on M2 to M7 in its channels and on M7 alone over the partitions. M8 and M9 carry power.

Each partition holds a 20 x 24 um keep-out for the chip's thermal and voltage monitor, at x 100 to 120 um and y 38 to 62 um of its core. It is free of cells and of signal routing on M1 to M6, and power straps cross it. The MX partitions mirror it in y. In the top's frame the keep-outs are at x 106.588 to 126.588 um, and the top blocks M7 over each of them:

.. list-table::
   :header-rows: 1

   * - Partition
     - Keep-out, y in the top, um
   * - ``u_port0``, ``u_port1``
     - 44.492 to 68.492, 140.092 to 164.092
   * - ``u_port2``, ``u_port3``
     - 247.052 to 271.052, 342.652 to 366.652
   * - ``u_port4``, ``u_port5``
     - 455.564 to 479.564, 551.164 to 575.164
   * - ``u_port6``, ``u_port7``
     - 658.124 to 682.124, 753.724 to 777.724

Because the keep-outs stand in one column, the top also blocks M7 for the die's full height over the monitor band, x 102.588 to 130.588 um, which is the column widened by 4 um on each side. Only the M7 supply stubs cross the band. No vertical top net and no partition north pin lies in it. Beside it the top plans an M7 band for each bus that crosses the partitions: test (BIST status and reset) at x 74.588 to 84.588 um and configuration at 84.588 to 102.588 um to the west, GCC at 130.588 to 150.588 um to the east.

Pins
----

The top's pins were placed in t25, and the ECO rounds to t25m did not move them.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Edge and layer
     - Place
   * - ``fec_pN_data``, ``fec_pN_valid``
     - west, M4
     - beside partition N
   * - ``dmp_pN_data``, ``dmp_pN_valid``, ``dmp_pN_tag``
     - east, M4
     - beside partition N
   * - ``host_in_``, ``host_out_``, ``clk_sys``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_dly_sel``
     - west, M4 and M6
     - at C2, y 405.7 to 416.5 um
   * - ``scan_in``, ``scan_out``
     - west, M4 and M6
     - beside the spine segment of the chain's phase: bits 0 to 39 and 160 to 166 at S0, 40 to 79 and 167 to 170 at S1, 80 to 119 and 171 to 174 at S2, 120 to 159 and 175 to 178 at S3

The partition's own pins, in its frame (r23):

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Edge and layer
     - Place
   * - ``fec_data``, ``fec_valid``
     - west, M4
     - a quarter of the edge for each slice, slice 0 northmost
   * - ``dmp_data``, ``dmp_valid``, ``dmp_tag``
     - east, M4
     - as on the west edge
   * - ``cfg_``, ``evt_``, ``bist_``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - north, M5
     - x 50.75 to 94.72 um, west of the monitor band
   * - ``gcc_``
     - north, M5
     - x 126.49 to 178.72 um, east of the band
   * - ``scan_in[i]``, ``scan_out[i]``
     - north, M5
     - a pair above the strip of core that chain i covers, outside the band

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Source
   * - ``clk_sys``
     - 0.968 ns
     - 30 ps / 10 ps
     - the chip's clock tree
   * - ``scan_clk``
     - 5.0 ns
     - 100 ps / 10 ps
     - a test pin, asynchronous to ``clk_sys``

``clk_sys`` clocks all functional registers. In ``func``, ``scan_clk`` reaches only the scan retiming stages in the top, and it may be held low. In ``shift`` the test controller passes ``scan_clk`` through a cascade of three delay steps and takes the four phases from it, each one step after the one before. The step is selected by the static pin ``scan_dly_sel``, which the tester sets to the value of the corner at which the part is tested: SS 0, TT 10, FF 20. The timing of every mode holds it at the value of the corner being timed (``sdc/delay_select.tcl``). Where the part's speed is not known, the SS value is used. It shifts correctly on every part, with steps of about 0.5 ns at FF. With its corner's select each step of t25m over r23 lies between 1.131 and 1.285 ns, and phase 3 arrives 3.522 to 3.715 ns after phase 0, clear of the next phase 0 edge (``make phase-spacing``).

The tester must give ``scan_clk`` a duty cycle of 50% within 5%, which is a high time of at least 2.25 ns. Each lockup crossing into a later phase spans one step, and that step must stay below the high time of ``scan_clk``, because the latch after each phase's retiming flop opens on that phase's falling edge and the next phase must capture before then. The longest step at its corner's select, 1.285 ns at TT in t25m, is 1.349 ns with the 5% late derate, which leaves 0.90 ns at the shortest high time.

The clock multiplexers that switch each partition and spine segment between ``clk_sys`` and its shift phase have no glitch protection. ``test_mode`` must therefore change only while both clocks are stopped low, as the scan procedures below do.

The insertion delay of ``clk_sys`` is given below, over every clock sink, SRAM clock pins included. The partition's figures are of ``base-eco``, the partition that ``make signoff`` signs off. Its late arrivals come from ``make partition-skew`` on its sign-off netlist and SPEF (build/checks/partition-skew), which runs at SS only, and its earliest and latest clock pin on a rising ``clk`` from its Liberty views (build/port/views). The top's rows are of t25m over r23 (``make clock-skew``, build/checks_t25m), whose skew checks still left the SRAM clock pins out, and they have not been measured on a top over ``base-eco``. The figures differ with what drives the ``clk`` pin: a ``BUFx2_ASAP7_75t_R`` in the partition's SDC, the segment's ``clock_ports_S<k>`` buffer in the top, and an ideal edge in the Liberty view.

.. list-table::
   :header-rows: 1

   * - From, to
     - SS
     - TT
     - FF
   * - top pin ``clk_sys``, partitions' ``clk`` pins (t25m)
     - 565.8 to 582.5 ps
     - not measured in this pass
     - 292.5 to 311.5 ps
   * - top pin ``clk_sys``, every register of both levels (t25m)
     - 869.8 to 991.5 ps
     - not measured in this pass
     - 454.7 to 548.5 ps
   * - partition pin ``clk``, its registers, in the top (t25m)
     - 304.0 to 409.2 ps
     - not measured in this pass
     - 162.2 to 237.4 ps
   * - partition pin ``clk``, its registers and SRAMs, late (``make partition-skew``, ``base-eco``)
     - 446.1 to 651.9 ps, mean 509.5 ps
     - not measured
     - not measured
   * - partition pin ``clk``, its clock pins (Liberty view of ``base-eco``)
     - 309.3 to 521.7 ps
     - 223.7 to 396.7 ps
     - 174.0 to 322.3 ps
   * - partition pin ``clk``, its clock pins (Liberty view of ``base-mend`` at commit 073dfbb, clock tree trimmed, not yet signed off, runs/35)
     - 309.4 to 463.7 ps
     - 225.4 to 344.0 ps
     - 176.8 to 280.1 ps

At SS the latest partition pins are those of S1 (``u_port2``, 582.5 ps) and the earliest those of S3 (``u_port7``, 565.8 ps). In ``shift`` the top pin ``scan_clk`` reaches the registers of phase 0 at 874.6 to 979.2 ps at SS and of phase 3 at 4,567.6 to 4,684.3 ps, in the same run.

The spread of the arrivals at every clock sink of one clock is the flat skew, which the specification limits to 100 ps. A partition alone already spreads by 205.9 ps at SS from its own pin (``base-eco``), so no top over it meets the limit. The latest sinks are the resize tracker's gated rows, where the wire from each row's root buffer to its split leaf buffers adds up to 141 ps after routing. In t25m, measured without the SRAM clock pins, the flat skew was 121.7 ps at SS and 93.8 ps at FF.

Slice inputs and payload outputs
--------------------------------

The FEC block must send the four slices of a port with one common valid pattern, about 956 valid cycles in 1,200. Different ports may have different patterns. A valid word is taken in each cycle in which its valid bit is high, and the FEC block gets no back-pressure.

The slices of a port may be skewed. One slice may lead the last slice by at most 62 words, counting the skew and any difference between the slices' valid patterns together. A larger lead raises the deskew alarm, holds ``dmp_pN_valid`` low for that port and restarts the deskew at the next frame start. The alarm is held in the port's ``ALARM`` register and counted in the top.

The ``dmp_`` outputs have no ready, so the demapper must take each word in the cycle in which it is presented. A port delivers payload only once all four slices are in frame and multiframe locked, the deskew runs and the OMFI is locked. Nothing is delivered for the first few frames after a reset or a deskew restart.

Port timing
-----------

A budget is the part of the clock period used inside the block, so the outside delay is the period less the budget. Every port is timed against the mean clock arrival at the registers that it meets, so the insertion delay is not part of any budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside
     - Outside delay, max
     - Outside delay, min
   * - ``fec_``
     - ``clk_sys``
     - 440 ps
     - 528 ps
     - 20 ps
   * - ``dmp_``
     - ``clk_sys``
     - 390 ps
     - 578 ps
     - 0
   * - ``host_``
     - ``clk_sys``
     - 480 ps
     - 488 ps
     - 20 ps in, 0 out
   * - ``scan_`` in both modes, and every port in ``shift``
     - ``scan_clk``
     - 2.0 ns
     - 3.0 ns
     - 20 ps in, 0 out

Hold at the ports is met with the minimum outside delays above, and the chip's paths must not be shorter. Timing assumes that each input is driven by a ``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. A weaker driver or a larger load is taken out of the budget.

The FEC and demapper budgets are split between the levels. The top keeps its port buffer and strip wire and the OCV of the clock paths that its pin and the partition's register do not share.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Top, wire
     - Top, OCV
     - Partition
     - Partition's SDC today
   * - FEC pin to the input register
     - 440 ps
     - 40 ps
     - 66 ps
     - 334 ps
     - 400 ps
   * - output register to demapper pin
     - 390 ps
     - 50 ps
     - 66 ps
     - 274 ps
     - 340 ps

The partition's layouts of this pass were built to the 400 and 340 ps of the split before the revision, so the top's sign-off carries any miss at its own pins. On t25m over r23's views every ``fec_`` input meets its budget at SS, with 12.2 ps to spare at the worst (``fec_p7_valid[0]``) and 13.9 to 26.4 ps at the worst input of each other port. The outputs meet theirs with 123.2 ps to spare (``dmp_p2_tag[16]``). Both figures are from sign-off timing (build/signoff/t25m-timing). The inputs gained their margin in t25j from the later partition clock pins of S0 to S2, and the outputs lost some of theirs to it (138.8 ps in t25f). t25j had 13.5 ps at the worst input and 121.4 ps at the outputs. Earlier runs missed some inputs. t25 missed 21 by up to 11.8 ps, t25f 13 by up to 8.0 ps (``fec_p5_valid[1]``) and t25h 11 valid bits by up to 4.6 ps. t25 over r21's views met every ``fec_`` input with 17.7 ps to spare (build/signoff/t25r21-timing). The margin is narrower over r23's views because r23's model has a setup time at these pins about 35 ps longer at SS than r21's (``fec_valid[1]``, -76.5 against -111.4 ps rising). t25j and t25m were not timed over r21's views. The north ports face registers of the spine segment. Their inputs keep 250 ps for the top and 718 ps for the partition, and their outputs 480 ps inside the partition and 488 ps outside. The host stream is the top's alone, and the scan ports keep 2.0 ns at both levels because the top retimes every chain in its segment.

Power
-----

The SRAMs are counted at fixed figures, which replace the placeholder internal power of the kit's models.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count per partition
     - Power each
     - Power per partition
   * - ``fakeregfile_64x64``
     - deskew
     - 8
     - 1.5 mW
     - 12.0 mW
   * - ``fakeram7_256x32``
     - PSI capture
     - 1
     - 0.6 mW
     - 0.6 mW
   * - ``fakeram_256x64``
     - GCC queue
     - 1
     - 0.6 mW
     - 0.6 mW
   * - all ten
     -
     - 10
     -
     - 13.2 mW

The 80 SRAMs of the block draw 105.6 mW. The ``func`` power is taken with all ports at full load and random payload, and the ``shift`` power with random scan data and the clock gates held open. Both are at TT.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``ohp_port``, r23
     - ``ohp_top`` with its eight partitions, t25m over r23
   * - ``func``
     - 36.3 mW
     - 306.3 mW
   * - ``shift``
     - 23.4 mW
     - 198.3 mW

The static IR limit is 3% per rail at 1.25 times each mode's power. Drop is linear in current, so at the measured power the limit is 2.4%. Because the drops of the two levels add, the top keeps 2.0% and each partition 0.4%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``func``, VDD / VSS
     - ``shift``, VDD / VSS
   * - ``ohp_top`` (base-mend over base-eco, 50 um array)
     - 2.0%
     - 2.50% / 2.19%
     - 1.61% / 1.41%
   * - ``ohp_top`` (t25m over r23, earlier bump plan)
     - 2.0%
     - 1.946% / 1.632%
     - 1.256% / 1.054%
   * - ``ohp_port`` (r23)
     - 0.4%
     - 0.367% / 0.273%
     - 0.116% / 0.115%

On the 50 um array the top misses its share in ``func`` and meets it in ``shift``. The array has 34 bumps a rail where the earlier plan had 64 VDD bumps over the same M9 mesh, and sign-off joins each partition's current at the partition's centre line, so more than half of the drop lies in the partition's M6 straps between that line and the two nearest M7 stubs of the rail (runs/33). With the partition's 0.338% the drops add up to 2.84% of VDD in ``func``, against 2.4%. On the earlier plan both levels met their shares in both modes, and the worst drops added up to 2.31% of VDD and 1.91% of VSS. The top's figures of base-mend come from the sign-off runs of ``make signoff`` (build/signoff/ohp_top-func and ohp_top-shift, runs/32), and those of t25m and r23 from their sign-off (build/signoff/port_r23-func2 and port_r23-shift, t25m-layout and t25m-shiftpower), in which each partition draws the power of its own run.

The bumps are 16 um pads in one array on a 50 um pitch, shared by both rails, landing on the top's M9 mesh (``signoff/ohp_top.bumps.toml``, written by ``make top-bumps`` from the top's floorplan). The rails alternate along each row and each column, so every bump centre is at least 50 um from every other. The array has 4 columns, at x 28.048, 78.048, 128.048 and 178.048 um, and 17 rows, from y 11.345 to 811.345 um, centred on the die's height:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Sites
   * - VDD
     - 34
     - column and row numbers of even sum, from (28.048, 11.345) um
   * - VSS
     - 34
     - column and row numbers of odd sum, from (78.048, 11.345) um

The eight register files of a partition draw 12 mW in a stripe 48 um wide, at x 44.4 to 92.5 um of the partition (r23, placed as in r21), about 3 W/mm2. The MX partitions are mirrored in y only, so the stripe lies at the same x in every partition, x 50.4 to 98.5 um in the top, and the array's second column runs over it. Sign-off takes each bump as four points along every M9 strap of its rail under the pad.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves as it is
   * - ``rst_n``, top pin, asynchronous, active low
     - 16 ``clk_sys`` cycles, with ``clk_sys`` running
     - all ``clk_sys`` registers of the top and the partitions, including the registers, owner tables, alarms and counters
     - SRAM contents, and the scan retiming flops and lockup latches, which have no reset
   * - ``CTRL.SOFT_RST`` of a port
     - 4 ``clk_sys`` cycles
     - that partition's aligners, deskew, overhead checker, resize contexts, GCC extractor and tagger
     - the port's registers and both owner tables, its counters, the other ports and the host stream

Start-up runs as follows:

#. Hold ``test_mode`` and ``scan_en`` low, run ``clk_sys`` and hold ``rst_n`` low for at least 16 ``clk_sys`` cycles.
#. Release ``rst_n``. The top releases it on ``clk_sys`` and passes it to the partitions through one register stage per spine segment.
#. Wait for ``host_in_ready`` to rise. It stays low, and ``host_out_valid`` with it, while any part of the top or of a partition is still in reset.
#. Load each port's owner table and expected payload type, and then set its ``CTRL`` as required. A write to an owner entry loads both copies of the table.

``rst_n`` alone stops all ports and the host stream, and a host packet in progress is lost. While ``test_mode`` is high the synchronized reset is held inactive, so ``rst_n`` has no effect during scan test.

A soft reset alone stops one port. While it is set the partition ignores its FEC inputs and holds ``dmp_pN_valid`` low. Register access to the port goes on, since its registers are not reset, and the host must leave at least 4 ``clk_sys`` cycles between the write that sets ``SOFT_RST`` and the write that clears it. A resize commit that has not reached its boundary is cancelled, and the working owner table is restored from the active one. If a GCC packet from the port is open on ``host_out``, it ends with the records that were queued when it started, and the rest of the queue has been emptied by then, or at the latest in the cycle after. After the soft reset is cleared the port searches for frame again.

Memory BIST
-----------

BIST runs March C- on all ten SRAMs of a port at once. It is started from the host, one port or several at a time:

#. Set ``CTRL.SOFT_RST`` of the port.
#. Wait until any GCC packet from that port on ``host_out`` has ended. The port's queue has been emptied by then.
#. Write a 1 to the port's bit of ``BIST_START``.
#. Read the port's ``BIST_STATUS`` until its done bit is set. The failing-memories field then names each SRAM that failed.
#. Clear ``CTRL.SOFT_RST``.

A start made without the soft reset, or before the open packet's last record has left the port, is refused, sets the refused bit in ``BIST_STATUS`` and leaves the port as it was. A start made once that record has left can be accepted before the packet ends on ``host_out``, since the rest of the queue has been emptied then, and the records already taken arrive intact. The top can also open a packet of the port for 8 cycles and drop it unsent, where it still sees records that the soft reset has just emptied, and a start in that time is refused. This can happen just after the soft reset takes effect and just after a packet of the port has returned its last record. A start made after step 2 is accepted when its ``BIST_START`` word is taken on ``host_in`` at least 17 ``clk_sys`` cycles after the ``CTRL`` word of step 1 and at least 8 cycles after the last word of the port's packet on ``host_out``. The soft reset stays in effect until BIST ends, whatever is written to ``SOFT_RST`` meanwhile.

A BIST run destroys the contents of the deskew files, the PSI SRAM and the GCC queue. After the soft reset is cleared, the next PSI check waits for a complete multiframe capture.

Scan test
---------

The design is full scan, with the flops of the reset synchronizer left off the chains. In ``shift`` phase k (0 to 3) clocks partitions ``u_port(2k)`` and ``u_port(2k+1)`` and the top registers of spine segment k, and the central top logic shifts on phase 0. The stagger spreads the package's shift current over four edges, two ports on each. A phase-k chain passes through retiming flops on phases 0 to k on its way in and on phases k-1 down to 0 on its way out, with a lockup latch at each hand-over to a later phase. A chain holds at most 450 flops from pin to pin. The number of chains, their pins, phases and lengths are given in the chain order files and the shift phase plan.

Scan test starts after a completed reset sequence, and ``rst_n`` is held high throughout. The reset synchronizer is not on a chain, and in ``func`` its output would otherwise reset the design in the capture cycle.

``test_mode``, ``scan_en`` and ``scan_dly_sel`` are constant in the timing of each mode, so the time they take to settle through their fan-out is not checked. The tester must leave at least one ``scan_clk`` period after each change of any of them before the next clock edge.

Shift
~~~~~

#. With ``clk_sys`` and ``scan_clk`` stopped low, set ``scan_dly_sel`` and raise ``test_mode`` and ``scan_en``.
#. Run ``scan_clk`` to load and unload the chains. ``clk_sys`` stays low.

Capture
~~~~~~~

Capture must be done in ``func``:

#. Stop ``scan_clk`` low after the last shift edge. ``clk_sys`` is already low.
#. Wait until phase 3 is low, at least one ``scan_clk`` period after ``scan_clk`` falls. Phase 3 lags ``scan_clk`` by up to 4.68 ns at SS (the latest phase 3 register of t25m, Clocks).
#. Lower ``test_mode`` and ``scan_en``.
#. Pulse ``clk_sys`` once.
#. Return to shift by the steps above.

A capture in ``shift`` would fail because the functional paths from phase 0 registers to phase 1 registers, such as the configuration root to the S1 stage, are built for 0.968 ns. The phase 1 register would then take the value that phase 0 launched in the same pulse. In ``func`` all registers capture on the same ``clk_sys`` edge. ``clk_sys`` is asynchronous to ``scan_clk``, and a running ``clk_sys`` would give an unknown number of captures.

Hand-off files
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, with a manifest of every file, its SHA-256 and its source. The views, their sources and what they rest on are described in the Bronzite-OHP hand-off views. The hand-off of this pass was built on r23 and t25m.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - GDS
     - layout of ``ohp_port`` and of ``ohp_top`` with the partitions merged
   * - LEF
     - abstracts of ``ohp_port`` and ``ohp_top`` with pins and supply pins
   * - Liberty
     - timing models of ``ohp_port`` and ``ohp_top`` at SS, TT and FF
   * - netlist
     - gate-level Verilog of ``ohp_port`` and ``ohp_top`` with the chains stitched
   * - SPEF
     - extracted parasitics of each level at SS, TT and FF
   * - SDC
     - constraints of each level for ``func`` and ``shift``
   * - the chain order files (``doc/handoff/ohp_port_scan_chains.txt``, ``doc/handoff/ohp_top_scan_chains.txt``)
     - each chain's ``scan_in`` and ``scan_out`` bits and its flops in shift order, as the stitching step wrote them
   * - the shift phase plan (``doc/handoff/shift_phase_plan.rst``)
     - the phase of each partition and spine segment, each chain's phase, its retiming flops and lockup latches, and its length from pin to pin

The chain order files and the shift phase plan were written by ``make scan-handoff`` from the chain files of r23 and t25m. The ECO rounds since t25 move no flop in a chain, so the order is t25's as stitched, and ``make handoff`` found the committed chain order to be t25m's own.

The kit gives typical timing only for the SRAMs, so timing figures that rest on an SRAM path are estimates.

Measured figures
----------------

The figures below come from r23 and t25m, the final runs of this pass. Runs are named by their folder in build/signoff or by the target that made them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
     - Run
   * - worst setup slack of ``ohp_port``, SS
     - +20.9 ps
     - +1,358.3 ps
     - r23, sign-off (port_r23-func2, port_r23-shift)
   * - worst hold slack of ``ohp_port``, FF
     - +1.9 ps
     - +1.9 ps
     - same
   * - worst setup slack of ``ohp_top``, SS
     - +12.2 ps, from ``fec_p7_valid[0]``
     - +1,326.7 ps
     - t25m over r23, sign-off timing (t25m-timing)
   * - worst hold slack of ``ohp_top``
     - +6.8 ps at FF
     - +6.8 ps at FF
     - same
   * - flat setup slack of both levels, SS
     - +2.3 ps, from ``fec_p7_valid[0]``
     - +950.6 ps, recovery from ``rst_n`` at the reset synchronizer
     - t25m over r23, ``make flat-timing``
   * - flat hold slack of both levels, SS / FF
     - +10.7 ps / +1.9 ps
     - +13.7 ps / +1.9 ps
     - same
   * - clock skew inside a partition, from its ``clk`` pin, SS
     - 103.8 ps (budget 60 ps)
     - 103.8 ps
     - r23, ``make partition-skew``
   * - power of ``ohp_top``, all levels, TT
     - 306.3 mW
     - 198.3 mW
     - t25m over r23, sign-off power (t25m-layout, t25m-shiftpower)
   * - worst static IR drop in the top, VDD / VSS
     - 1.946% / 1.632%
     - 1.256% / 1.054%
     - same
   * - worst static IR drop in a partition, VDD / VSS
     - 0.367% / 0.273%
     - 0.116% / 0.115%
     - r23, sign-off (port_r23-func2, port_r23-shift)
   * - clock insertion from the top's pin to the registers, SS and FF
     - 869.8 to 991.5 ps, 454.7 to 548.5 ps
     - phase 0: 874.6 to 979.2 ps, 460.9 to 551.6 ps
     - t25m over r23, ``make clock-skew``
   * - flat clock skew, SS / FF, against the specification's 100 ps
     - 121.7 / 93.8 ps
     - worst phase 152.1 / 123.0 ps (phase 1)
     - same
   * - mean arrival of each shift phase after ``scan_clk``, without derate, SS and FF
     -
     - SS: 875.8, 2,006.6, 3,179.8, 4,397.6 ps; FF: 478.2, 1,665.0, 2,879.0, 4,141.1 ps
     - t25m over r23, ``make phase-spacing``

Flat timing and sign-off both meet setup in ``func`` at SS, and in both the worst path starts at ``fec_p7_valid[0]``. It reads +12.2 ps in sign-off, which times the partition by its model, and +2.3 ps flat, which times it by its netlist. The host output stage missed in t25j, where one ``BUFx24_ASAP7_75t_R`` (``u_host_tx/wire15945``) drove its enable to 40 loads. In t25m four ``BUFx4_ASAP7_75t_R`` share those loads by position, and the stage meets by 27.9 ps in sign-off (``u_host_tx/host_out_data[54]``). None of its paths is among the ten worst flat paths of ``clk_sys``, which are all ``fec_`` inputs at +2.3 to +9.6 ps.

Against t25j, t25m is better in setup at SS in ``func`` (+12.2 against -2.0 ps in sign-off, +2.3 against -0.9 ps flat), in hold at FF in sign-off (+6.8 against +2.0 ps) and in flat hold in ``shift`` at SS (+13.7 against +10.5 ps). Its worst ``fec_`` input has 1.3 ps less to spare (12.2 against 13.5 ps). Its flat skew of ``clk_sys`` is within 1 ps of t25j's, that of phase 1 in ``shift`` is 1.8 ps larger at SS, and its power and IR drop equal t25j's to the figures given.
