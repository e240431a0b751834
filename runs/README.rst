Runs
====

Each row is a run that decided something. Slack is at SS with 5% OCV and the clocks'
uncertainty; overflow is global routing's. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - ``ohp_port`` base, first synthesis, 12 contexts
     - 33f799c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,207 um2, 37,038 cells
     - 01
   * - ``ohp_port`` base, 8 contexts
     - f10d840
     - placement
     - -158.8 ps
     - -81.1 ns
     - 
     - 
     - 
     - 7,751 um2 synthesized
     - 01, 02
   * - ``ohp_port`` r1, resets registered
     - f10d840
     - placement
     - -148.7 ps
     - -2.53 ns
     - 
     - 
     - 
     - 
     - 02
   * - ``ohp_port`` r1, hold margin 15 ps
     - f10d840
     - clock tree, failed (RSZ-0060)
     - 
     - 
     - -12.4 ps after 8,410 buffers
     - 
     - 
     - 
     - 03
   * - ``ohp_port`` r1, hold margin 5 ps
     - f10d840
     - global route, stopped
     - +0.2 ps
     - 0
     - met, 5,943 buffers
     - 30,164
     - 
     - 9,165 um2 before hold repair
     - 03, 05
   * - ``ohp_port`` base, north budget 250 ps
     - afb36d8
     - placement
     - +21.5 ps
     - 0
     - 
     - 
     - 
     - 53.3% utilization
     - 02
   * - ``ohp_port`` r2, tracker region
     - f41c696
     - detailed placement, failed (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - 05
   * - ``ohp_port`` r3, soft blockage
     - 27b023a
     - global route, failed (GRT-0229)
     - +1.5 ps after the tree
     - 0
     - met, 6,811 buffers
     - 505 at placement
     - 
     - 
     - 05
   * - ``ohp_port`` r4, stripe clear of the keep-out
     - e8aa8cc
     - global route, stopped after 30 iterations
     - +0.7 ps after the tree
     - 0
     - met, 7,005 buffers
     - 0 at placement, 60,340 after the tree
     - 
     - 
     - 05
   * - ``ohp_top`` mutants
     - 028f90b
     - sources
     - 
     - 
     - 
     - 
     - 
     - 
     - 04
   * - ``ohp_top`` mutants, bench of 28f8d02
     - 28f8d02
     - sources
     - 
     - 
     - 
     - 
     - 
     - 
     - 04
   * - ``ohp_port`` r5, no clock NDR, keep-out halo, HB cells, hold margin 10 ps
     - 2fd7976
     - global route, failed (GRT-0116); then routed globally with M4 to M6 derated 15%
     - +0.29 ps after the tree, -122 ps with global-route parasitics
     - 
     - met, 3,706 buffers (+4.1%)
     - 115; 0 with the derating
     - 
     - 
     - 06, 07
   * - ``ohp_port`` r6, as r5 with buffers only, margin 5 ps
     - 2fd7976
     - global route, failed (GRT-0116)
     - +0.29 ps after the tree
     - 
     - met, 7,757 buffers (+6.2%)
     - 151
     - 
     - 
     - 06
   * - ``ohp_port`` base, middle blockage to the halo
     - 2fd7976
     - global route, stopped
     - 
     - 
     - 
     - 101 after 20 iterations
     - 
     - 
     - 06
   * - ``ohp_port`` base, memories on the gates' tree leaves
     - d0bd23d
     - clock tree, stopped
     - -23 ps
     - 
     - -169.6 ps at a register file's ``ren_in``
     - 
     - 
     - 
     - 07
   * - ``ohp_port`` base, memories on the nearest leaf
     - d0bd23d
     - detailed route, failed (DRT-0255)
     - +0.10 ps after the tree, +0.20 ps after global-route repair
     - 
     - met, 3,389 buffers (+3.8%); -19.4 ps against the 10 ps margin after global route
     - 0
     - 
     - 
     - 07, 08
   * - ``ohp_port`` base, memory pins on M3 tracks
     - 93c8914
     - detailed route, failed (DRT-0255 at the GCC memory)
     - +0.68 ps after the tree, +0.20 ps after global-route repair
     - 
     - met, 3,996 buffers (+4.4%)
     - 0
     - 
     - 
     - 08
   * - ``ohp_top`` trials on the partition's trial views
     - 93c8914
     - clock tree, repair stopped
     - -7,462 ps, 18,617 endpoints
     - 
     - 18,392 endpoints
     - 
     - 
     - 
     - 09
   * - ``ohp_port`` chk, memories shifted west
     - a9a6232
     - global route, failed (GRT-0116)
     - 
     - 
     - met, 3,668 buffers
     - 76
     - 
     - 
     - 10
   * - ``ohp_port`` base r10, tree from BUFx4 to BUFx12
     - d79fba1 (config only)
     - global route, failed (GRT-0116)
     - +0.21 ps after the tree
     - 
     - met, 2,317 buffers (+4.0%)
     - 34
     - 
     - 
     - 10
   * - ``ohp_port`` base r11, files 3 um west, tracker zone blockage
     - d79fba1
     - detailed route, failed (DRT-0255 at the GCC memory)
     - +0.12 ps after the tree, +0.17 ps after global-route repair
     - 
     - met, 3,468 + 263 buffers
     - 0
     - 
     - 
     - 10, 11
   * - ``ohp_port`` base r12, pins on M4 tracks
     - cf4cfa2
     - final report, failed (PSM-0069, floating channel rails)
     - -44.8 ps routed (OpenROAD, own extraction); -49 ps after global-route repair
     - -471 ps routed
     - +8.6 ps at SS, -3.2 ps at FF routed; 3,452 + 523 buffers
     - 0
     - 0
     - 
     - 12
   * - ``ohp_port`` base r13, channels keep far stacks
     - 51e0c2e
     - GDS; 2 shorts left
     - -35.8 ps routed (flow's final report)
     - -310 ps
     - met after the tree and global route; 3,367 + 284 buffers
     - 0
     - 2 shorts
     - 
     - 13
   * - ``ohp_top`` base on trial views, hold repair capped
     - after 51e0c2e
     - clock tree
     - -641.3 ps
     - -30.05 ns
     - -59.3 ps at FF, 5,336 endpoints, 1,201 buffers
     - 
     - 
     - 
     - 14
   * - ``ohp_port`` base r15, clock leaves split, host read branch delayed
     - d628fdc
     - GDS; 3 violations left at the keep-out's north-west corner
     - -33.9 ps routed (flow's final report); -37.6 ps at sign-off
     - -146 ps (flow); -172 ps (sign-off)
     - -12.6 ps at FF at sign-off, 16 endpoints; 3,473 + 380 buffers
     - 0
     - 3
     - 6,498 um2
     - 15
   * - ``ohp_top`` trial t16 over views of r15's tree database
     - ffa5121
     - global route, stopped on its overflow
     - -651.9 ps after the tree
     - -33.39 ns
     - -20.1 ps at FF, 1,326 endpoints; 5,813 delay cells, 1 buffer
     - 114,922 after 30 rounds
     - 
     - 
     - 16
   * - ``ohp_top`` base t16 over r15's routed views, M7 freed over the partitions
     - cb761ca
     - GDS; 11,112 detailed-route violations after 4 iterations
     - -718.2 ps after the tree; -483.1 ps at sign-off
     - -37.21 ns after the tree; -168.9 ns at sign-off
     - +1.3 ps at FF after the tree; -68.9 ps at SS and -22.0 ps at FF at sign-off; 5,741 delay cells
     - 6,257 after 5 rounds
     - 11,112
     - 7,006 um2 (top cells only)
     - 16
   * - ``ohp_top`` t16 signed off again with the configuration mended (no new layout)
     - d0c7538
     - sign-off in both modes; clocks, sdc, constrained and exceptions not ended
     - -483.1 ps
     - -168.9 ns
     - -68.9 ps at SS, -22.0 ps at FF
     - 
     - 11,112
     - 
     - 17
   * - ``ohp_port`` r16, side pins on M4 alone, memory clock leaves split, slew margin 20%
     - 844ea9e
     - GDS, no detailed-route violation
     - -61.9 ps (flow's final report)
     - -1.29 ns (flow)
     - 15 endpoints at the flow's finish; 3,558 + 373 buffers
     - 0
     - 0
     - 9,550 um2 with macros (flow)
     - 17
   * - ``ohp_top`` t17 over r16's views, the top's flow unchanged
     - 844ea9e
     - GDS written; 7,040 detailed-route violations after 4 iterations
     - 
     - 
     - 
     - 4,929 after 5 rounds
     - 7,040
     - 
     - 17
   * - ``ohp_port`` r16 at sign-off, both modes
     - 844ea9e (sign-off from the working tree of dd94357)
     - SIGNOFF FAIL: slack, electrical, ir (func); clocks OPEN
     - -51.4 ps
     - -1.22 ns
     - -7.9 ps at FF
     - 0
     - 0 (drc passes)
     - 
     - 18
   * - ``ohp_port`` r16e, timing ECO with clock edits (from r16)
     - a603bbc
     - GDS, no detailed-route violation; abandoned
     - -90.4 ps (the round's extraction)
     - -0.64 ns
     - -67.7 ps at FF, 205 endpoints
     - 
     - 0
     - 
     - 18
   * - ``ohp_port`` r17, dummy loads split, BUFx8 leaves, BUFx12 at memory leaves
     - 77acdf3
     - GDS; SIGNOFF FAIL both modes: slack, electrical, ir (func); clocks OPEN
     - -52.7 ps
     - -0.32 ns
     - -9.1 ps at FF
     - 0
     - 0 (drc passes)
     - 9,623 um2 with macros (flow)
     - 18
   * - ``ohp_port`` r17e and r17f, timing ECO (from r17)
     - 63305a1
     - GDS, no detailed-route violation; abandoned
     - -76.8 and -62.5 ps (the rounds' extraction)
     - -0.73 and -0.58 ns
     - -61.3 ps (215 endpoints), -62.5 ps (105)
     - 
     - 0
     - 
     - 18
   * - ``ohp_port`` r18, clock buffers out of pin-channel rows, margins raised
     - 7e513cd
     - GDS; SIGNOFF FAIL; worse than r17, flow taken back
     - -46.3 ps
     - -1.07 ns
     - -33.9 ps at FF
     - 0
     - 0 (drc passes)
     - 
     - 18
   * - ``ohp_top`` t18 over r16's views, no port buffers, setup repair after the tree
     - working tree of e221333 (fences, M5 offset, no port buffers, setup repair)
     - stopped after the tree
     - -607.5 ps (flow, both corners)
     - -209 ns (flow)
     - 
     - 
     - 
     - 
     - 18
   * - ``ohp_top`` t19 over r16's views, fences by neighbours, M5 off the west edge
     - 0e14d44
     - GDS; sign-off in func: lvs 1 short, equiv 12 registers, routing 3,843
     - -440.2 ps
     - -165.9 ns
     - -132.0 ps at SS, -5.8 ps at FF
     - 6,996 after 5 rounds
     - 3,024 after 13 iterations
     - 
     - 18
   * - ``ohp_port`` r17g, timing ECO along the flow's guides (from r17)
     - d03a350
     - routed database, no detailed-route violation; its finishing stages stopped on an edit of the running script; abandoned
     - -91.5 ps (the round's extraction)
     - -1.15 ns
     - -3.9 ps at FF, 3 endpoints
     - 
     - 0
     - 
     - 19
   * - ``ohp_port`` r17h, ECO: slew and hold only, read branch delayed, north channel-end buffers moved (from r17)
     - 81394f0
     - GDS; sign-off: routing 22,489 violations, lvs 4 shapes missing from the GDS, VSS drop 0.418%; not used
     - -20.6 ps
     - -0.04 ns
     - met at FF
     - 
     - 0 (detailed route); 22,489 at sign-off
     - 
     - 19
   * - ``ohp_top`` t20 over r17's views, gcc stages moved west, fences by loads
     - d03a350
     - stopped in the tree stage for t21
     - 
     - 
     - 
     - 
     - 
     - 
     - 19
   * - ``ohp_top`` t21 over r17's views, as t20 with the scan select and the crossing delays
     - f94867b
     - stopped at global routing
     - -652.9 ps (flow, after the tree)
     - -102.2 ns (flow)
     - -5.7 ps at FF (flow)
     - 71,068 (52,454 on M6)
     - 
     - 
     - 19
   * - ``ohp_port`` r19, gcc pins over the west half of the north edge
     - 4e17e45
     - GDS; SIGNOFF FAIL both modes: clocks (port skew 68.2 ps, clock slew), electrical; slack and ir (func) open; pin plan taken back after t23
     - -27.7 ps
     - -0.14 ns
     - -5.8 ps at FF
     - 0
     - 0 (drc passes)
     - 6,585 um2 of cells
     - 19
   * - ``ohp_top`` t22 over r17's views, fences by loads, scan select, crossing delays
     - 9414dc8
     - GDS; sign-off in groups: lvs 1 short, routing 2,987, ir 2.016% in func
     - -175.9 ps
     - -108 ns
     - -50.0 ps at SS, -88.8 ps at FF
     - 5,438 after 5 rounds
     - 2,286 after 13 iterations
     - 7,067 um2 of cells
     - 19
   * - ``ohp_top`` t23 over r19's views
     - 30d5a53
     - placement; global routing of the placed database in a scratch session only
     - 
     - 
     - 
     - 7,123 (scratch, no tree; t22 881)
     - 
     - 
     - 19
   * - ``ohp_port`` r17k, ECO as r17h, database written before the closing extraction (from r17)
     - 5667bc8
     - GDS; sign-off routing and lvs pass (other checks not run)
     - -20.6 ps (own extraction)
     - 
     - +5.8 ps at FF
     - 
     - 0 (detailed route); 0 at sign-off
     - 
     - 20 (ECO routing)
   * - ``ohp_top`` tf1, band rule with the segment stages fenced into bus bands (t22's netlist, r17's views)
     - uncommitted flow of 47bf31c's pass
     - placement; global routing of the placed database
     - 
     - 
     - 
     - 367,582 (t22 3,334 on the same test)
     - 
     - 
     - 20 (top floorplan)
   * - ``ohp_top`` tf2, band rule alone (t22's netlist, r17's views)
     - 47bf31c
     - placement; global routing of the placed database
     - 
     - 
     - 
     - 69,703
     - 
     - 
     - 20 (top floorplan)
   * - ``ohp_port`` r20, north pins out of the band, rows cut at the channels' north end, hold margin 20 ps, configuration requests registered
     - 6b56ecc
     - GDS; sign-off timing and layout groups only
     - -33.5 ps (request_addr to cfg_rdata, 118 endpoints)
     - -1.85 ns
     - -37.2 ps at FF (resize tracker scan paths)
     - 0
     - 0
     - 6,830 um2 of cells, 53.6% placed
     - 20 (partition skew), README
   * - ``ohp_top`` t24e, new RTL over r20's pins (early abstract, r17's timing), channels blocked over the band
     - 676e07b
     - placement; global routing of the placed database
     - 
     - 
     - 
     - 26,742 (at x 80 to 100 and 130 to 150 um, the band's edges)
     - 
     - 
     - 20 (top floorplan)
   * - ``ohp_top`` t24f, t24e's global placement with the band's channels open
     - 0c0a802
     - detailed placement of t24e's global placement; global routing in a scratch session
     - 
     - 
     - 
     - 810 (M3 only)
     - 
     - 
     - 20 (top floorplan)
   * - ``ohp_port`` sk4, r20's placement with the kept tree settings and the balancing step
     - bc4f06b
     - tree stage
     - -0.9 ps (tree stage)
     - 
     - +14.3 ps at FF (tree stage)
     - 
     - 
     - 4,999 hold buffers (r20 3,318)
     - 20 (partition skew)
   * - ``ohp_top`` tc2 and tc3, matched trunks and leaf trim on t22's placement
     - 70d1b26
     - tree stage
     - -81.1 ps (tc3)
     - 
     - +6.6 and +8.3 ps at FF (tree stage)
     - 
     - 
     - 
     - 20 (top clock)
   * - ``ohp_port`` r21, one-hot slot select, owner writes from the request stage, balanced tree, memory leaf clearance
     - 17885c5
     - GDS; sign-off in groups, then whole with --record
     - +27.0 ps
     - 0
     - +5.9 ps at FF
     - 0
     - 0
     - 6,594 um2 of cells, 53.5% placed
     - 21
   * - ``ohp_top`` t24 over r20's views (r21's GDS merged), matched trunks, monitor band, new RTL
     - 16baed0
     - GDS; sign-off in groups over r21's views
     - -109.5 ps
     - -163.4 ns
     - -27.0 ps at FF
     - 972 (M3)
     - 8 (detailed route); 12 at sign-off
     - 7,086 um2 of cells
     - 22
   * - ``ohp_port`` r22, clock buffers off the pin edges, channel ends cut, port buffers held
     - d618226
     - GDS; sign-off in func
     - +23.7 ps
     - 0
     - +3.4 ps at FF
     - 0
     - 0
     - 6,589 um2 of cells
     - 23
   * - ``ohp_port`` r23, r22 with the port buffers' supply pins and an early flop's own delay chain
     - 16e067c
     - GDS; sign-off whole in both modes with --record
     - +20.9 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 0
     - 6,589 um2 of cells
     - 23
   * - ``ohp_top`` t25 over r21's views (r23's GDS merged), counter requests in the banks, plain host enables, select drivers, hold margin 25 ps
     - 11c754e
     - GDS; sign-off in groups over r23's views
     - -44.7 ps
     - -1.838 ns
     - met in func; -3.8 ps in shift at SS
     - 162 (M3)
     - 4 (detailed route); 6 at sign-off
     - 7,464 um2 of cells
     - 24
   * - ``ohp_top`` t26, t25 with slew and setup repair after the tree
     - b07d991
     - GDS; timing sign-off over r23's views
     - -60.9 ps
     - -3.987 ns
     - -34.5 ps at FF
     - 162 (M3)
     - 4 (detailed route)
     - 
     - 24
   * - ``ohp_top`` t25e, ECO round on t25: spare hold cells out, slew repair, sizing at a 10 ps margin
     - 92b7fd1, before its last settings
     - GDS; sign-off of timing, layout and LVS over r23's views
     - -30.0 ps
     - -0.798 ns
     - -0.6 ps in shift at FF
     - 
     - 4 at sign-off, one net
     - 6,954.5 um2 of cells
     - 25
   * - ``ohp_top`` t25f, ECO round on t25e: buffering at a 30 ps margin, the C2 trunk's guides on M7
     - 92b7fd1
     - GDS; sign-off in groups over r23's views
     - -19.1 ps
     - -0.155 ns
     - met
     - 
     - 0
     - 6,918.3 um2 of cells
     - 25
   * - ``ohp_top`` t25h, ECO round on t25f: dead buffers out, segments' delay cells, host leaves at two levels, clock leaf copies, partition views with constant outputs
     - 48f9cf4
     - GDS; sign-off in groups over r23's views
     - -4.6 ps
     - -0.032 ns
     - -8.6 ps in shift at SS (host output stage)
     - 
     - 0
     - 6,945.5 um2 of cells
     - 26
   * - ``ohp_top`` t25i, ECO round on t25h: earlier late leaves out, one level within 35 ps of the mean, segments raised for the fec inputs, hold recovery through logic, shift hold at the ports
     - e16aa36
     - GDS; sign-off of timing, layout and function over r23's views (DRC stopped)
     - -11.8 ps
     - -0.090 ns
     - -10.0 ps at FF (host output stage)
     - 
     - 0
     - 6,939.1 um2 of cells
     - 26
   * - ``ohp_top`` t25j, ECO round on t25h: segment delay cells back, buffers ahead of the partitions' clock drivers, earlier host leaves out, hold recovery past resized hold buffers
     - 788e793
     - GDS; sign-off in groups over r23's views
     - -2.0 ps
     - -0.004 ns
     - met
     - 
     - 0
     - 6,935.1 um2 of cells
     - 27
   * - ``ohp_top`` t25k, ECO round on t25j with the same commit
     - 788e793
     - GDS; not signed off (the round's own timing after routing)
     - -9.3 ps
     - -0.010 ns
     - met
     - 
     - 0
     - 
     - 27
   * - ``ohp_top`` t25l, ECO round on t25j: host output enable split by position
     - aaa6c21 (run at 21e637f)
     - GDS; sign-off timing over r23's views
     - -4.8 ps
     - -0.005 ns
     - met
     - 
     - 0
     - 
     - 28
   * - ``ohp_top`` t25m, ECO round on t25j: host output enable split by position, hold recovery off
     - f73fbd3
     - GDS; sign-off in groups over r23's views
     - +12.2 ps
     - 0
     - met, +6.8 ps at FF
     - 
     - 0
     - 6,936.2 um2 of cells
     - 28
   * - ``ohp_top`` base-eco, release clone: first ECO round of ``make signoff`` on ``base``
     - b05661d
     - GDS; sign-off timing over the release's partition views
     - -1.9 ps
     - 
     - -2.5 ps at FF (two lockup latches)
     - 
     - 0
     - 
     - 29
   * - ``ohp_top`` base-eco2, release clone: second round, every hold cell kept
     - a7cf619
     - GDS; the release run's func run, stopped by a full disk
     - +19.6 ps
     - 0
     - met, +6.7 ps at FF
     - 
     - 0
     - 
     - 29
   * - ``ohp_port`` base, PSI mend, SRAM clock pins balanced in the tree
     - 2a8bd84
     - GDS; sign-off timing, stopped after it
     - -51.0 ps
     - -0.19 ns
     - -28.6 ps at FF (44 endpoints)
     - 0
     - 0
     - 
     - 30
   * - ``ohp_port`` base-eco, one ECO round on base (setup by sizing)
     - e3fa1dd
     - GDS; whole sign-off in both modes, port skew 68.9 ps misses
     - +6.2 ps
     - 0
     - +6.0 ps at FF
     - 
     - 0
     - 6,757.9 um2 of cells
     - 30
   * - ``ohp_top`` base over base-eco, bumps on one 50 um array
     - e3fa1dd
     - GDS, flow only, no ECO round or sign-off
     - -67.3 ps (flow, tree stage)
     - -0.45 ns
     - +23.7 ps at fast (flow)
     - 324
     - 4 shorts
     - 
     - 30
   * - ``ohp_top`` base-eco, ECO round on base (12 threads)
     - 0d8b638
     - GDS, round's own extraction
     - +0.8 ps
     - 0
     - -9.1 ps at fast (57 endpoints)
     - 
     - 6 (one net)
     - 
     - 31
   * - ``ohp_top`` base-eco2, second ECO round, every hold cell kept
     - 0d8b638
     - GDS; signed off only as base-mend, after the routing mend
     - +6.6 ps at SS
     - 0
     - -0.35 ps at FF in shift (2 endpoints)
     - 
     - 14 (one net)
     - 
     - 31
   * - ``ohp_top`` base-mend, the net over u_port4 routed again on M7
     - 91edcfa
     - GDS; sign-off's lvs and routing alone
     - 
     - 
     - 
     - 
     - 0 (flow)
     - 
     - 31
   * - ``ohp_top`` base-mend, sign-off in make signoff
     - e4fb5d9
     - sign-off; func ended, shift stopped in its audit without a verdict
     - +6.6 ps
     - 0
     - -0.35 ps at FF in shift (2 endpoints)
     - 
     - pass
     - 6,999.8 um2 outside the partitions
     - 32
   * - ``ohp_top`` base-eco2, IR grid trials on a copy of sign-off's layout
     - e4fb5d9
     - static IR only
     - 
     - 
     - 
     - 
     - 
     - 
     - 33
   * - ``ohp_port`` trial1, row side roots, inner clock nets on M5 and M6
     - e4fb5d9 with edits
     - global route, GRT-0116
     - +17.9 ps after the tree stage
     - 
     - +20.0 ps after the tree stage
     - 1,829
     - 
     - 
     - 34
   * - ``ohp_port`` trial2, tree drivers also moved round the memories
     - e4fb5d9 with edits
     - global route, GRT-0116
     - +14.6 ps after the tree stage
     - 
     - +20.0 ps after the tree stage
     - 169
     - 
     - 
     - 34
   * - ``ohp_port`` trial3, row side roots, platform clock layers
     - e4fb5d9 with edits
     - global route, GRT-0116
     - +11.6 ps after the tree stage
     - 
     - +20.0 ps after the tree stage
     - 140
     - 
     - 
     - 34
   * - ``ohp_port`` trim1, trunk moved and gated rows hung, on a copy of base-eco
     - db835f8 before its last edit
     - ECO round, views, sign-off's clocks, slack and parasitics
     - +7.75 ps
     - 
     - +1.08 ps
     - 
     - 0
     - 
     - 35
   * - ``ohp_port`` base, rebuilt from a clean checkout
     - 2ad07e5
     - GDS
     - -51.0 ps
     - -260.0 ps
     - -28.6 ps at FF (44 endpoints)
     - 0
     - 0
     - 
     - 35
   * - ``ohp_port`` base-eco, ECO round with the clock trim
     - 2ad07e5
     - GDS and views
     - +4.0 ps
     - 0
     - -34.6 ps at SS, -25.9 ps at FF (4 endpoints)
     - 
     - 4
     - 
     - 35
   * - ``ohp_port`` base-mend, hold repaired on the routed parasitics
     - 073dfbb
     - GDS and views; sign-off stopped unended when its machine was replaced
     - +3.5 ps
     - 0
     - +6.9 ps at FF, +12.5 ps at SS
     - 
     - 0
     - 
     - 35
   * - ``ohp_top`` and ``ohp_port`` bench, align case with two runs of missing FAS
     - c4a74d8
     - sources
     - 
     - 
     - 
     - 
     - 
     - 
     - 36
   * - ``ohp_port`` base, base-eco and base-mend built again, ECO round on 14 threads
     - dccf629
     - GDS and views; sign-off unended at the landing, every reported group passed
     - +3.5 ps
     - 0
     - +6.9 ps at FF, +12.5 ps at SS
     - 
     - 0
     - 
     - 37
