Bronzite-OHP design review
==========================

Before design work the plan of Bronzite-OHP was reviewed against the requirements and the locked limits by working concrete cases through it, and only faults that a failing case could show were kept. The plan was then fixed. The status column says whether the covering test or run exists and what it gave.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 16 6

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - A stagger step of 1.25 ns at TT is 1.75 to 1.9 ns at SS. A path from the configuration root (phase 0) to the S1 stage (phase 1) then needs 1.7 ns for hold in ``shift``, while ``func`` setup allows 0.9 ns.
     - high
     - In ``shift``, paths between phases that end on a functional D pin get ``set_max_delay`` of one shift period with ``-ignore_clock_latency`` and ``set_false_path -hold``. Scan inputs, latches, clock-gate enables, synchronizers and SRAM pins keep full timing.
     - shift timing at SS and FF at both levels and flat, with no unbounded path, and the shift simulation on the final netlists
     - planned
   * - 2
     - A lead of 63 words lets a deskew read and write meet on one address. Slices with unequal valid patterns (a 956-cycle burst against 4 in 5) reach that lead by cycle 315 with no skew, and the overwritten word leaves with another slot's tag.
     - high
     - The window is a lead of 62 words, skew and valid-pattern difference together. One valid pattern per port is expected. Past the window the deskew alarm holds ``dmp_valid`` low, counts and restarts at the next frame start.
     - bench run ``deskew`` at leads of 62 and 63 words and with unequal valid patterns
     - passes on RTL
   * - 3
     - With a swapped owner table, a commit at MF10 leaves the old table as the shadow. A context writes slot 9 into it, and the swap at MF11 hands slot 5 back to its old owner. A soft reset of ``rsz_track`` cleared the table, leaving every slot on the reset owner.
     - high
     - Each context writes the working copy only in the frame before its own commit, and the commit copies it into the active copy. The soft reset clears the contexts and keeps both copies.
     - bench run ``resize`` with resizes in consecutive multiframes, two commits at one boundary and a soft reset between resizes
     - passes on RTL
   * - 4
     - The kit's models of ``fakeram7_256x32`` and ``fakeram_256x64`` OR each write into the old word and read X while idle. March C- fails on 16 of the 80 SRAMs, and a PSI owner changed from 5 to 2 reads back as 7.
     - high
     - Behavioural models of all three macros, with a plain write and defined idle read data, are listed as the macros' models.
     - bench run ``gcc_bist`` on RTL and on the final netlists, and runs ``gcc_bist`` and ``bip_psi_host`` with changing data
     - passes on RTL; netlists planned
   * - 5
     - ``host_tx`` starts a packet of all 129 queued words of port 3. A soft reset after 40 words empties the queue, the 89 words owed never come, and read responses of all ports wait behind the open packet.
     - high
     - A packet's length is fixed at its start from the records already queued. The queue's read side stays out of the soft reset until the packet ends and is emptied then.
     - bench run ``gcc_bist`` with a soft reset in mid-packet and a register read queued behind it
     - passes on RTL
   * - 6
     - An ungated BIST start sends March patterns to the demapper with real tags, zeros to the host as GCC, and a PSI mismatch on all 80 slots.
     - medium
     - BIST starts only while its port is held in soft reset, and any other start is refused and flagged. The soft reset is held until BIST ends.
     - bench run ``gcc_bist`` with a start in traffic (refused, traffic intact) and in soft reset (passes)
     - passes on RTL
   * - 7
     - A phase-3 chain passes 4 retiming flops in and 3 out, so a 450-flop partition chain is 457 flops from pin to pin. Raising ``RSZ_CONTEXTS`` from 12 to 16 adds about 400 flops to a chain count fixed at first synthesis.
     - medium
     - Partition chains hold at most 443 flops. The chain count is fixed once ``RSZ_CONTEXTS`` is set.
     - the chain script on the final netlists, counting from pin to pin
     - passes on the placed partition; final netlists planned
   * - 8
     - With one delay line per phase, 5% OCV acts on a whole line, and the step from phase 2 to phase 3 reads 2.38 ns at SS against a half period of 2.5 ns.
     - medium
     - The phases come from one cascade, each tapping the one before, so a crossing sees the derate of one step. The Bronzite-OHP integration notes require a ``scan_clk`` duty cycle of 50% within 5%.
     - shift timing at SS and FF on the lockup latches, and the shift simulation on the final netlists
     - planned
   * - 9
     - With the FAS at byte offset 6 and an idle cycle after raw word r, bytes 6 to 15 wait two cycles for word r+1. Latency is then 11 cycles, or 13 with the two repeater stages.
     - medium
     - The FAS compare moves beside the data path (8 stages). Latency counts from the cycle in which a word's last byte arrives.
     - the latency figure of bench run ``workload``, with idle gaps inside and between rows
     - passes on RTL (8 cycles)
   * - 10
     - The eight register files draw 12 mW in a 48 x 84 um stripe, about 3 W/mm2, at the same x in all partitions. Scaled from the kit's measured case, the top's drop is about 2.4% against its share of 1.8% (estimate).
     - medium
     - The split becomes 2.0% for the top and 0.4% for the partition. A bump column of each rail runs over the stripe, and each bump is given to sign-off as points across its pad.
     - static IR at both levels in both modes
     - planned
   * - 11
     - With the first retiming flop on ``clk_sys`` in ``func``, the scan inputs are timed between 5.0 ns and 0.968 ns edges 8 ps apart, about -3.1 ns of slack.
     - medium
     - The retiming flops and latches run on ``scan_clk`` and its phases in both modes. Their paths to ``clk_sys`` registers get a bounded exception with a crossing entry in ``func``.
     - ``func`` timing of the scan ports at both levels
     - planned
   * - 12
     - The size check allows 1.5 times ``cells``, which is twice the estimate, so 78,000 cells would pass for a 26,000-instance partition that its outline cannot hold.
     - medium
     - Not changed. ``cells`` is a ceiling of twice each level's estimate because synthesis settings alone move the count by half. The size is held by ``RSZ_CONTEXTS``, the outline goal and the utilization check.
     - the first-synthesis counts against 26,000 and 15,000, in the run records
     - done, first run record

Second review of the plan
-------------------------

The fixed plan was reviewed again in the same way. Each case below was then tested on the design as it stands or settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 16 6

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
     - Status
   * - a
     - A frame holds 952 payload words, 47 rounds of 20 slots and 12 more, so a word's slot depends on the frame's place in a 20-frame cycle, which the MFAS cannot give.
     - high
     - Fixed in the specification. The slot sequence runs over the 20-frame OPUC multiframe recovered from the OMFI, and nothing is delivered until the OMFI is locked.
     - bench run ``bip_psi_host``, with the ports started at every multiframe position
     - passes on RTL
   * - b
     - A soft reset in mid-resize leaves a partly written working copy, and a later commit applies it.
     - high
     - Fixed. A cancelled commit restores the working copy from the active copy.
     - bench run ``resize``
     - passes on RTL
   * - c
     - A stagger step of 1.75 to 1.9 ns at SS puts phase 3 at 5.25 to 5.7 ns, 0.25 to 0.7 ns after the next phase 0 edge. At a step of about 1.67 ns the two coincide.
     - medium
     - Open. The cure, trimmable taps on each step and a check of the spacing of all four phases modulo 5 ns at each corner, is not built yet.
     - none yet
     - open
   * - d
     - A BIST start in soft reset can overwrite a GCC packet that is still being sent.
     - medium
     - Fixed. A BIST start is refused until the port's GCC packet has ended and its queue is empty.
     - bench run ``gcc_bist``
     - passes on RTL
   * - e
     - Full scan has no capture cycle that works. In ``shift`` the phase 1 registers take the value launched on phase 0 in the same pulse, and a running ``clk_sys`` captures an unknown number of times.
     - high
     - Fixed in the Bronzite-OHP integration notes, section Scan test. Capture is done in ``func`` with both clocks stopped and a single ``clk_sys`` pulse.
     - a load, capture and unload simulation, with the shift simulation on the final netlists
     - passes on the placed partition netlist; final netlists planned
   * - f
     - Only the partition's sign-off limits give the SRAM power (``macro_mw``), so the top's IR check may have no source for the 105.6 mW of the 80 SRAMs.
     - medium
     - Pending. The sign-off command counts a hardened block at the top with the power of its own run, which includes the partition's ``macro_mw`` for its SRAMs, unless the top's configuration or the block's Liberty gives other figures. The top's power report is to be read at the first top sign-off run.
     - the first top sign-off run
     - planned

Review of the revision after the first full pass
------------------------------------------------

The section of the plan that revises it after the first full pass was reviewed in the same way, by a reviewer given only the requirements and the revised plan. Items R1 to R4 were found first and fixed in the plan before the revision's RTL changed. Items R5 to R10 were found by a second reading of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 16 6

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A delay select held in a register loaded over the configuration path has a load enable decoded from scan flops. Random shift data fires it about three times in 2,000 patterns of 450 shifts, and a select made for FF gives 2.68 ns steps on a slow part, past the high time of ``scan_clk`` within which each lockup crossing must complete.
     - high
     - The select comes from static test pins, ``scan_dly_sel``, which nothing clocked can change.
     - shift simulation with random fill at the typical select and both extremes, checking every chain's output
     - passes on the final netlists of t24 and r21, 179 chains at selects 10, 0 and 31
   * - R2
     - The keep-out band was given in the partition's frame. The partitions sit 6.048 um in from the top's west edge, so a bus bit at 125 um in the top's frame keeps out of 96 to 124 um and is still blocked over every partition.
     - medium
     - The top derives the band by query from the placed M7 blockages with 4 um on each side, and each rule names its frame. The partition keeps its north pins out of its own band.
     - the top's floorplan check, failing once on a cell or pin in the band, and global routing with no overflow
     - the partition check fails on r17 (71 pins in the band) and passes on r20 and r21; t24's global route left 972 overflow, all on M3, and its detailed route 8 violations
   * - R3
     - Without case analysis on the select in ``func``, the timer takes the longest step, 2.81 ns at SS with the late derate, and every lockup crossing misses hold by about 0.31 ns.
     - medium
     - Every mode's SDC holds the select at the value of the corner being timed.
     - ``func`` and ``shift`` sign-off at SS, TT and FF with no hold miss on a lockup crossing
     - no hold miss on a lockup crossing in t24's sign-off at SS, TT and FF in both modes (its hold misses are the gcc collector's stage in func and one scan input in shift)
   * - R4
     - Three steps of 1.25 ns with the late derate against phase 0 early give 3.94 ns, past the 3.9 ns cap, and unmatched phase trunks skew the steps to 1.10, 1.25 and 1.40 ns.
     - low
     - The window is judged on mean arrivals without derate, taps are at most 80 ps apart at SS, and the phase trunks are matched like the ``clk_sys`` trunk.
     - the project's phase spacing check at SS, TT and FF, failing once on an unmatched trunk
     - fails on t22 at every corner; passes on t24 at SS, TT and FF (steps 1.110 to 1.308 ns)
   * - R5
     - A die does not know its corner. With codes centred at 1.25 ns, a die 1.2 times slower than TT gets 0.99 ns steps from the SS code and 1.50 ns from the TT code, both outside the window. The FF code on an SS die gives 2.68 ns steps, past the 2.25 ns high time of ``scan_clk`` at a 45% duty cycle, within which each lockup crossing must complete, and the chains lose a bit at every crossing.
     - high
     - The SS select shifts correctly on every die, with steps of about 0.58 ns at FF to 1.25 ns at SS, so it is the tester's default. A longer select is used only where the die's speed is known, and the window is met at the three corners with each corner's select. A delay monitor that would let the tester choose the select on each die is not built.
     - shift simulation at the SS select with FF delays; the shift phase plan
     - open; with FF delays at the SS select all 178 chains shift correctly (synthesized top t24)
   * - R6
     - A skid stage on the output side cannot keep ``host_out_ready`` from the output stage's load enable without breaking the handshake: seen a cycle late, a word is taken twice or lost.
     - high
     - ``host_out_ready`` drives only the load enables of the two-entry output stage, in the cycle it arrives. The input side has the skid buffer, and ``host_in_ready`` comes from a register.
     - bench run with ``host_out_ready`` and ``host_in_valid`` random every cycle and a scoreboard that counts each word exactly once
     - passes on RTL (run host_stream)
   * - R7
     - In ``shift``, ports of P2 to P7 timed against ``scan_clk`` at the pins with a 2.0 ns budget fail, since their registers run on phases up to 3.9 ns later.
     - medium
     - No change. The shift SDC already times each partition's ``fec_`` and ``dmp_`` ports against the mean arrival of its own phase, and the host and scan ports against phase 0.
     - top sign-off in ``shift`` at SS and FF
     - met in the SDC
   * - R8
     - If port budgets count from ``clk_sys`` at the top's pin, the matched trunk's insertion of 350 ps or more lands in every budget, and at FF it becomes hold padding on 4,128 FEC bits.
     - medium
     - No change. Every mode's SDC sets port delays against the mean clock arrival at the port registers, so insertion is not counted in the budget. The spread of those registers about the mean is bounded by the sign-off port skew check.
     - sign-off port budgets and port skew at both levels
     - met in the SDC
   * - R9
     - The trunk lengths of 104 and 307 um imply a partition about 92 um high, while the plan's outline still gave 168 x 84 um and a die of 182 x 760 um.
     - low
     - The specification gives the outline fixed at the RTL freeze, 183.60 x 92.34 um for the partition and 195.696 x 822.69 um for the top, and both are limits of their own.
     - the ``die_area_um2`` goal at both levels
     - fixed in the specification
   * - R10
     - The 53% utilization is read before the clock tree, repair and hold buffers, so the routed figure is higher.
     - low
     - The specification defines utilization as the floorplan's figure (53.5% in r15) and the README reports the routed figure beside it. The outline is fixed, so the routed figure is not a limit.
     - the floorplan check in CI on the placed partition
     - reported

Mutants that no output shows
----------------------------

Sign-off draws mutants of the RTL at each level, and each survivor is answered with a testbench check that catches it. The mutants below survive because they change nothing at a port or in a register. Each was followed in the RTL to every reader of the changed signal. The design is not changed to remove them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 16 6

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - M1
     - Top mutant 7 (``rtl/gcc_stage.sv``, line 36): the stage of spine segment 0 loses the reset of ``gcc_pop``, so a pop issued just before ``rst_n`` falls reaches partitions 0 and 1 in the first cycle of the segment reset.
     - none
     - No test is possible. The stage's source, the hand-on register of segment 1, is reset in the same cycle and the collector one cycle earlier, so the stray pop lasts one cycle. The partition registers ``rst_n`` at its pin, and its GCC queue is already in reset when the pop arrives. The pop then changes only the SRAM's read data, which reaches ``gcc_data`` only in the cycle after a read that the queue issues itself. ``rst_n`` lasts at least 16 cycles.
     - bench run ``resets`` (``rst_n`` for 16 cycles in mid-traffic)
     - survives in mut-top1
   * - M2
     - Top mutant 16 (``rtl/lib/mem_sp256x64.sv``, line 21): the GCC queue SRAM of port 0 is enabled in every cycle outside BIST, so it reads the queue's read address whenever the queue neither writes nor reads.
     - none
     - No test is possible. The write enable is unchanged, so no word changes. The read data is taken only into ``gcc_data`` in the cycle after a read that the queue issues, and by the BIST compare while BIST holds the multiplexer. In both cases the SRAM output holds that read's word. Sign-off's rule for unused reads of kit RAMs did not decide it at the top.
     - bench runs ``deskew`` (pops meet record writes) and ``gcc_bist``
     - survives in mut-top1
   * - M3
     - Top control mutant 93 (``rtl/fa_align.sv``, line 246): bit 2 of ``mfas_miss + 3'd1`` is inverted, so the miss count runs 0, 5, 2, 7, 4 instead of 0 to 4.
     - none
     - No test is possible. The count is read only in its compare with 4, which it reaches after the fourth bad MFAS in both cases, and a matching MFAS clears it in both. The multiframe is therefore lost at the fifth bad MFAS, as specified. The count is in no register.
     - bench run ``align`` (four bad MFAS keep the multiframe, five lose it)
     - survives in mut-top1
   * - M4
     - Partition mutant 30 (``rtl/oh_check.sv``, line 273): ``check_read`` is stuck at 1 in the PSI SRAM's enable, so the SRAM reads the host read address in every cycle without a capture, check read or host read.
     - none
     - No test is possible. Writes are unchanged, since the write enable is the capture. The read data is used only in the cycle after a check read (the compare) and in the cycle after a host read (into ``cfg_rdata``). In both cases the SRAM output holds that read's word.
     - bench run ``bip_psi_host`` (PSI reads meet capture and check)
     - survives in mut-port1

Top mutants 18 and 22 (a scan return flop and a lockup latch inverted) are caught by the shift run's check of every chain at its pins, and partition mutants 20 and 29 (the resize tracker's focus count and read slot) by two resize cases (runs mut-top1 and mut-port1).
