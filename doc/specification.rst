Bronzite-OHP specification
==========================

Bronzite-OHP is the receive overhead processor for the eight OTUC4 line ports of an OTN switch. It sits between the FEC block and the ODU demapper. Each port is handled by one hardened partition, ``ohp_port``, placed eight times (``u_port0`` to ``u_port7``) in the shared top, ``ohp_top``. The top decodes configuration packets from the host stream, returns GCC bytes and read data on it, and holds the event counters and the test controller. The design is implemented in the ASAP7 kit with OpenROAD-flow-scripts and the project's own Tcl hooks. ``clk_sys`` runs at 1.033 GHz (0.968 ns).

Ports, registers and packet formats are specified in the Bronzite-OHP interface specification. This document covers the function of each unit, the pipeline, memories, clocks, resets, floorplan and power.

Frame format
------------

A port carries four OTUC slices. Each slice arrives on its own 128-bit lane with its own valid bit, and slice *s* occupies bits 128s+127:128s of the data buses. Byte 0 of a word is bits 127:120 and is the first byte in transmission order.

A frame of one slice is 4 rows of 3,824 bytes, which is 956 words of 16 bytes. Row *r* (0 to 3) starts at frame word 239r. The first word of each row holds columns 1 to 16, the overhead, so a frame has 4 overhead words and 952 payload words. Column *c* of a row is byte (c-1) mod 16 of word (c-1)/16 of that row.

The overhead bytes that the design reads are listed below, by row and byte of the row's overhead word. All other overhead bytes are ignored.

.. list-table::
   :header-rows: 1

   * - Row
     - Bytes
     - Content
   * - 0
     - 0 to 5
     - FAS: F6 F6 F6 28 28 28
   * - 0
     - 6
     - MFAS, counting 0 to 255 over the 256-frame multiframe
   * - 0
     - 8
     - SM BIP-8
   * - 0
     - 10, 11
     - GCC0
   * - 0
     - 14
     - resize overhead A: CTRL in bits 7:6, TSGS in bit 5
   * - 1
     - 14
     - resize overhead B: TPID in bits 6:0
   * - 2
     - 10
     - PM BIP-8
   * - 3
     - 0, 1
     - GCC1
   * - 3
     - 2, 3
     - GCC2
   * - 3
     - 14
     - PSI byte number MFAS
   * - 3
     - 15
     - OMFI, counting 0 to 239

Tributary slots
---------------

A port has 80 tributary slots of 5G, numbered 0 to 79, and slice *s* carries slots 20s to 20s+19. Payload words are assigned to the 20 slots of their slice in turn over the 20-frame OPUC multiframe, whose position is OMFI mod 20. Payload word *n* (0 to 951, overhead words not counted) of a frame with multiframe position *p* belongs to slot 20s + ((12p + n) mod 20) of slice *s*, because 952 words are 47 rounds of 20 slots plus 12. A port can only tag its payload once it knows *p*, so the tagger delivers nothing until the OMFI is locked.

Each slot has an owner, the tributary port number (0 to 79) of the ODU client that it carries. The owner value 127 marks an unallocated slot.

Partition pipeline
------------------

Each word passes these stages, one clock each, from the FEC pins at the west edge to the demapper pins at the east edge:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``fa_align``
     - input register
   * - 2, 3
     - ``fa_align``
     - byte rotation into frame order
   * - 4
     - ``dsk_buffer``
     - register-file write
   * - 5
     - ``dsk_buffer``
     - register-file read
   * - 6
     - ``dsk_buffer``
     - read register
   * - 7
     - ``pl_tag``
     - overhead drop and tag
   * - 8
     - ``pl_tag``
     - output register

A payload word therefore appears at ``dmp_data`` 8 cycles after the cycle in which its last byte is on ``fec_data``, plus the cycles that its slice waits in the deskew buffer for the last slice. A word that straddles an idle gap cannot leave before its second half arrives, so latency counts from its last byte. The limit is 11 cycles plus the skew being absorbed, and the spare cycles are kept for repeater stages.

Units of the partition
----------------------

Frame aligner (``fa_align``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One aligner serves each slice. It keeps the last two valid raw words as a window and compares the FAS at all 16 byte offsets in every valid cycle: offsets 1 to 15 start in the previous word, and offset 0 is compared in bytes 0 to 5 of the current word, so that a frame aligned to the word is found without delay. The compare runs beside the data path on the input register, and the offset it finds steers the rotation of later words. Where several offsets match, the earliest in transmission order wins.

The aligner starts out of frame. The first FAS found gives a candidate offset. If the FAS is found again at that offset exactly 956 aligned words later, the aligner goes in frame, and the word 0 of that checking frame is the first word delivered. Otherwise the search starts again, and a FAS found in the same word becomes the new candidate. In frame, the FAS is checked once per frame at its expected place, and five frames in a row without it put the aligner out of frame, which pulses ``evt_oof``. A FAS found in the word of the fifth miss becomes the new candidate. All six FAS bytes must match.

The aligned word that starts with the FAS is word 0 of the frame. Aligned words are delivered only in frame. Each one is sent when the raw word holding its last byte arrives, and the word after the FAS is word 1 of the frame.

The multiframe locks when two frames in a row carry consecutive MFAS values (255 is followed by 0), at the earliest on the second frame in frame. While locked, the expected MFAS is reported with every word of the frame. Five frames in a row with an unexpected MFAS, or loss of frame, drop the lock. A lock lost through bad MFAS while in frame pulses ``evt_lom``. In-frame and lock states change on the edge of a frame's word 0, so a slice becomes ready on a frame start.

Deskew buffer (``dsk_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice writes its aligned words into its two 64x64 register files (bits 63:0 in file 2s, bits 127:64 in file 2s+1) while it is in frame and multiframe locked. Each slice keeps the address and MFAS of the latest frame start it has written.

Deskew starts in the cycle in which the last of the four slices writes the start of a frame with the MFAS that the other three have already started. At that moment every other slice must have written at most 62 words since its own start of that frame, counting that cycle. The four read pointers are set to the four frame-start addresses and the buffer runs. If a slice is further ahead, the deskew alarm is raised when that slice writes its 63rd word while all four slices are ready, at most once for each MFAS value, and the search goes on at the next frame start. At most one alarm is raised in a cycle, and where several slices write their 63rd word in one cycle, the MFAS of the lowest of them is the one that counts. Every restart clears the stored frame starts, so no word is delivered twice.

While running, the buffer reads one word from every slice in each cycle in which every slice has at least one word that was written in an earlier cycle and not yet read. A word written in one cycle can be read in the next cycle at the earliest. A slice may lead the last slice by at most 62 words, counting both skew and any difference in the slices' valid patterns. When a slice would still hold 63 unread words after the cycle's read, a read and a write would meet on one address, so the buffer raises the deskew alarm (``evt_deskew``), holds its output invalid, and restarts at the next frame start. No word is delivered after the alarm until the restart. A slice that leaves frame or multiframe lock also restarts the deskew, without the alarm. ``ds_restart`` pulses when a running deskew stops, and words read before the stop are still delivered.

The output is one stream for the port: valid, the four slices' words, the frame word number (0 to 955) and the MFAS. It is registered once after the register-file read.

Overhead checker (``oh_check``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker reads the deskewed stream.

BIP-8 is computed for each slice as the XOR of every byte in columns 15 to 3,824 of all four rows. That is bytes 14 and 15 of each overhead word and all payload words. The value computed over frame *i* is compared with the SM BIP-8 and the PM BIP-8 of frame *i+2*. Any difference is a block error and pulses ``evt_sm_bip`` or ``evt_pm_bip`` for that slice. The comparison is made only when frames *i* to *i+2* were all received in one deskew run: the SM compare at word 0 of frame *i+2*, the PM compare at its word 478.

The PSI byte of each slice is written at frame word 717 into the 256x32 SRAM at address MFAS, slice *s* in bits 8s+7:8s. At the start of the frame with MFAS 22, if the capture of MFAS 0 to 21 in this multiframe was complete (the frame with MFAS 0 was captured and the deskew ran without a break since) and the check is enabled, the checker reads address 0 and addresses 2 to 21. The payload type (address 0) of every slice must equal the expected payload type. The MSI byte at address *a*, slice *s*, bits 6:0, must equal the active owner of slot 20s + a - 2. The PSI mismatch status is then set or cleared, and a mismatch pulses ``evt_psi`` once for that multiframe. The status holds while no check is made, and the soft reset clears it.

The SRAM has one port. The PSI capture takes it first, then the check, then a host read, which waits for a free cycle. The check reads every other cycle, so a host read waits at most one cycle. During a soft reset a host read of the PSI table returns 0.

The checker also tracks the OMFI of slice 0, read at word 717. The OMFI locks when two frames in a row carry consecutive values (239 is followed by 0), and loses lock at the first unexpected value or when the deskew restarts. A value above 239 is never accepted. From word 0 of each frame the checker gives the tagger and the resize tracker the lock and the multiframe position *p* of that frame, the expected OMFI mod 20.

Resize tracker (``rsz_track``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resize overhead of a slice in a frame describes the slot 20s + p, where *p* is the frame's multiframe position. It holds CTRL (0 IDLE, 1 ADD, 2 REMOVE, 3 NORM), TSGS and TPID. The tracker takes a frame's records at word 239 if the deskew has run since word 0 and the OMFI was locked at word 0, in slice order 0 to 3.

Eight contexts (``RSZ_CONTEXTS``) follow the resizes, one client (TPID) each. A context is free, collecting or armed. Each one holds its TPID and three masks over the 80 slots: slots to add, slots to remove and slots acknowledged.

* ADD or REMOVE with TPID *t* on slot *k*: the collecting context of *t* takes the slot, or else the lowest free context becomes collecting for *t*. Slot *k* is set in the add or the remove mask and cleared in the other, and its acknowledge bit takes TSGS. With no free context the record is dropped and the overflow alarm is set.
* NORM with TPID *t* on slot *k*: if the collecting context of *t* has slot *k* in one of its masks, and every slot of its masks is acknowledged, the context is armed.
* IDLE, and NORM that does not arm a context, change nothing.

The owner table is held twice. The working copy is written by the contexts, each only in the frame before its own commit. The active copy tags the payload. In the frame with MFAS 255, every context that was armed at that frame's word 0 writes its slots into the working copy, one slot per clock cycle from slot 0 to 79. An added slot gets the context's TPID and a removed slot gets 127. Where two armed contexts hold one slot, the lower context wins.

The commit is decided at least two cycles before the boundary, which is the first payload word of the following frame with MFAS 0, since the boundary is known from the MFAS and word counters. At the boundary a registered one-bit commit, one copy beside each slice's tag stage, copies the working copy into the active copy in the cycle after word 0 of that frame is on the deskewed stream. It is a copy, not a swap, so no earlier commit is undone. The first payload word of the frame with MFAS 0 is tagged with the new owners in every slice, and the last payload word of the frame with MFAS 255 with the old. The committed contexts are free from the next cycle, and ``evt_commit`` pulses.

A commit is cancelled by a soft reset, a deskew restart or the deskew stopping, from the start of the writing frame up to and including word 0 of the frame with MFAS 0. The working copy is restored from the active copy in the next cycle, before any context can write again, so a later commit carries only its own slots. A host write in that cycle wins in both copies. After a deskew restart the armed contexts stay armed and write again in the next frame with MFAS 255. The soft reset frees the contexts and leaves both copies otherwise as they are. The host loads both copies at configuration.

GCC extractor (``gcc_extract``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's records are queued only if the deskew runs and ``GCC_EN`` is set in every cycle from its word 0 to its word 717. The extractor then queues one 64-bit record per slice, in slice order, into the 256x64 SRAM, with the MFAS reported with word 717. The record format is given in the interface specification. A record is dropped, and ``evt_gcc_drop`` pulses, when the queue holds 256 records in its write cycle, even if a pop comes in that cycle.

The top pulls records through the ``gcc_`` port. Records are returned in order, one for each pop, 2 cycles after the pop, or 3 cycles when a record write takes the SRAM in the pop's cycle. A record write waits while a delayed pop is pending, so no record is later than 3 cycles.

If the port's soft reset arrives while the top holds a GCC packet open on this port (``gcc_hold``, held until the packet's last record has reached the GCC collector, not until the packet ends on ``host_out``), the queue's read side stays out of reset until ``gcc_hold`` falls, and the queue is emptied then, even if the soft reset has been released by then. The write side stops at once and stays stopped while the flush is pending. Pops issued before ``gcc_hold`` falls are still delivered. The read side counts as emptied one cycle after the soft reset is seen with ``gcc_hold`` low and no pop in flight.

Tagger (``pl_tag``)
~~~~~~~~~~~~~~~~~~~

The tagger holds the active owner table, each slice's 20 entries beside that slice's tag stage. It drops the overhead words, and attaches to each payload word the slot number in tag bits 6:0 and the slot's active owner in bits 13:7. It delivers a frame only if the deskew runs and the OMFI is locked at the frame's word 0, and stops when the deskew stops. A word already in the tagger when the deskew stops is still delivered. ``dmp_valid`` is low from the cycle after the soft reset asserts. The four slices' valid bits are always equal.

Registers (``port_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The port's registers, including the owner table access, the per-port soft reset and the sticky alarms, are listed in the interface specification. The soft reset clears the partition's datapath, not its registers and not the owner tables.

A register access is registered at the north pins and decoded one cycle later, so a write takes effect two cycles after the request and read data leaves from the read data register two cycles after it (4 to 5 for the PSI table). The top's read handshake waits for ``cfg_rvalid``, so the extra cycle costs only read latency.

Memory BIST (``mbist_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A BIST start is accepted only while the port is held in soft reset, its GCC queue read side has been emptied and no BIST runs. A start at any other time, including the cycle in which the soft reset falls and every cycle in which BIST runs, is refused and flagged. While BIST runs the soft reset is held. ``bist_busy`` is high from the cycle after an accepted start for 2,562 cycles, and ``bist_done`` pulses in the next cycle with ``bist_fail`` final. BIST runs March C- on all ten SRAMs at once, through the memory wrappers, with solid backgrounds of zeros and ones:

* up or down: write 0
* up: read 0, write 1
* up: read 1, write 0
* down: read 0, write 1
* down: read 1, write 0
* up or down: read 0

A BIST run destroys the contents of the deskew files, the PSI SRAM and the GCC queue, which hold nothing of value while the port is in soft reset. The PSI capture of the interrupted multiframe is lost, and the next PSI check waits for a complete one.

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Host receive
     - ``host_rx``
     - decodes command words from ``host_in_`` into register writes and reads
   * - Host transmit
     - ``host_tx``
     - returns read responses and GCC packets on ``host_out_``, one whole packet at a time
   * - Configuration fabric
     - ``cfg_fabric``
     - carries requests to the eight partitions and the counter banks, one register stage per spine segment; a counter bank registers its read request itself, in the same cycle as the segment's stage, so that its address decode starts beside the counters
   * - Counters
     - ``cnt_bank``
     - 32-bit event counters of one port, fed by the partition's ``evt_pulse``
   * - GCC collector
     - ``gcc_collect``
     - pulls GCC records from the partitions in turn for ``host_tx``
   * - Test controller
     - ``tst_ctrl``
     - reset synchronizer and distribution, shift phases, clock multiplexers, scan enable and test mode fan-out, scan retiming, BIST start and status

The host stream carries one command in each word. It is registered at the pins in both directions, so that neither ready signal reaches a pointer, an arbiter or a multiplexer in the cycle in which it arrives. ``host_rx`` takes words into a two-word skid buffer and decodes commands from the buffer's head, and ``host_in_ready`` comes from a register that is low while the buffer is full. ``host_tx`` drives ``host_out_`` from an output register with a one-word skid register behind it. It takes a word from its sources only while the skid register is empty, and ``host_out_ready`` acts only on the output register's load enable and the two valid bits.

At most one read is outstanding. A read waits at the head of the input buffer until its response is queued, and the commands taken after it wait behind it. A GCC packet's length is fixed when it starts, from the records already queued in that partition, up to 64 records. Between packets a waiting read response goes first, and GCC ports are served round robin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Words x bits
     - Per partition
     - In all
   * - Deskew, slice s bits 63:0 and 127:64
     - ``fakeregfile_64x64``, two-port
     - 64 x 64
     - 8
     - 64
   * - PSI capture
     - ``fakeram7_256x32``
     - 256 x 32
     - 1
     - 8
   * - GCC queue
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 8

Every macro sits behind a wrapper (``mem_rf64x64``, ``mem_sp256x32``, ``mem_sp256x64``) that holds the BIST multiplexer. The kit's model of the register file has the wrong ports, and its models of the single-port SRAMs OR each write into the old word and return unknown data while idle. The project therefore has its own behavioural models of all three macros, with a plain write, and read data that holds while idle. A single-port write cycle returns the old word. The kit gives typical timing only, so every figure that rests on SRAM timing is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty setup / hold
   * - ``clk_sys``
     - port ``clk_sys``
     - 0.968 ns
     - 30 ps / 10 ps
   * - ``scan_clk``
     - port ``scan_clk``, asynchronous to ``clk_sys``
     - 5.0 ns
     - 100 ps / 10 ps
   * - ``scan_ph0`` to ``scan_ph3``
     - made from ``scan_clk`` in ``tst_ctrl``
     - 5.0 ns
     - 100 ps / 10 ps

There are two modes. In ``func`` (``test_mode`` and ``scan_en`` low) every functional register runs on ``clk_sys``. In ``shift`` (both high) the four phases are ``scan_clk`` delayed by 0, 1, 2 and 3 steps of about 1.25 ns at every corner. The phases come from one cascade of three delay steps, each phase tapping the one before, so that two neighbouring phases share all but one step and OCV acts on a single step. Phase *k* clocks partitions ``u_port(2k)`` and ``u_port(2k+1)`` and the top registers of spine segment *k*. The central top logic shifts on phase 0. Each partition has one clock port, ``clk``, fed by a multiplexer in the top that selects ``clk_sys`` or its phase.

A delay step is two equal halves. Each half is an inverter, five HB3xp67 and a line of 31 HB1xp67 with a tap after every cell, and a tree of AO22x2 multiplexers five levels deep picks one of its 32 taps. Each select bit is buffered once at the step's input and then driven to each half by its own BUFx4 and INVx3, with at most 8 multiplexer pins on any driver. Every half of the three steps takes the tap given by the top input ``scan_dly_sel`` (5 bits, tap 0 after the HB3xp67), since the steps have the same cells and loads and a corner moves them alike. The inverter ahead of each half makes an edge of ``scan_clk`` cross one half rising and the other falling, so both edges see the same delay and the phases keep the duty cycle of ``scan_clk``. Neighbouring taps are at most 80 ps apart in step delay at SS.

``scan_dly_sel`` is static. The tester sets it to the value of the corner at which the part is tested before ``scan_clk`` starts and holds it until ``scan_clk`` stops. The timing of every mode holds it by case analysis at the value of the corner being timed, in ``func`` too, since the retiming flops and lockup latches run on the phases in both modes. The flow times SS and FF in one session and holds the SS value. The value of each corner puts every step of the routed top inside the window below:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_dly_sel``
     - Step
     - Phase 3 after phase 0
     - Step at select 0 and 31
     - Widest tap spacing
   * - SS
     - 0
     - 1.110 to 1.288 ns
     - 3.645 ns
     - 1.049 and 3.056 ns
     - 72.5 ps
   * - TT
     - 10
     - 1.172 to 1.308 ns
     - 3.765 ns
     - 0.691 and 2.023 ns
     - 48.5 ps
   * - FF
     - 20
     - 1.160 to 1.264 ns
     - 3.679 ns
     - 0.495 and 1.452 ns
     - 36.0 ps

The steps and phase 3's arrival are the mean clock arrivals at each phase's registers of the routed top t24 over r21, with sign-off's parasitics and no derate (``make phase-spacing``). The steps at select 0 and 31 and the tap spacing are from OpenSTA on the synthesized top (flow variant ``dly1``) with the ``shift`` constraints, each step driving one BUFx12 and the next step as the clock trunk has it, without wires or derate. ``flow/top/delay_taps.tcl`` prints the step of every select value at a corner and checks that the timer passes exactly one tap. The rising and falling steps differ by at most 0.9 ps. On the routed top the first step is 130 to 180 ps shorter than the other two at every corner, since phase 0's trunk to its registers is longer than the later phases'.

With the select of its corner, each step, measured as the mean clock arrival at one phase's registers after the previous phase's without derate, must lie between 1.10 and 1.40 ns, and phase 3 must arrive at most 3.90 ns after phase 0, clear of the next phase 0 edge. The phases reach their registers on matched trunks, which add the same delay to every phase, and any unmatched part adds to the step. On t24 the routed steps at the synthesized values (SS 3, TT 13, FF 24) were 1.32 to 1.50 ns at SS, 1.31 to 1.45 ns at TT and 1.29 to 1.40 ns at FF, with phase 3 up to 4.28 ns after phase 0, so each corner's value was lowered by 3 or 4 taps. The SS value is now the lowest tap, so a slower part has no shorter step to choose.

No scan chain crosses a phase inside a partition or a segment. A chain that shifts on phase *k* reaches its pins through one retiming flop per phase from 0 to *k*, with a lockup latch after each flop that hands data to a later phase. Its output returns through flops on phases *k-1* down to 0. The retiming flops and latches run on ``scan_clk`` and its phases in both modes. A partition chain holds at most 443 flops, so that a chain holds at most 450 from pin to pin. Clock gates open when ``scan_en`` is high.

Every register outside the reset synchronizer has a synchronous reset, because the kit has no scan flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - ``rst_n`` (top port, asynchronous, active low)
     - every ``clk_sys`` register of the top and the partitions
     - 16 ``clk_sys`` cycles
   * - soft reset (``CTRL.SOFT_RST`` of a port)
     - that partition's datapath: aligners, deskew, overhead checker, resize contexts, GCC extractor and tagger
     - 4 ``clk_sys`` cycles

``sync_rst`` releases ``rst_n`` on ``clk_sys``, and the synchronized reset reaches each partition through one register per spine segment. In ``test_mode`` the synchronized reset is held inactive, and the synchronizer flops are left out of the chains. The scan retiming flops have no reset. The RTL library also holds a two-flop synchronizer, ``sync_2ff``, whose ``q`` is ``d`` as sampled two rising edges of its clock earlier, and no unit of this design uses it.

While a partition is in reset or soft reset, it ignores its FEC inputs and keeps ``dmp_valid`` low. While any part of the top or any partition is still in reset, ``host_in_ready`` and ``host_out_valid`` are low. The register values of a port survive its soft reset.

Floorplan
---------

The partition is a 2:1 rectangle of 183.60 x 92.34 um (core 182.52 x 91.26 um). Its utilization of 53% is the floorplan's figure: placed standard cells, scan flops and clock gates included, plus macros, over the core less the keep-out, after global placement and before the clock tree. The routed figure is higher, since the tree, repair and hold buffers come later, and it is reported beside the floorplan's. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region (x from the west edge)
     - Contents
   * - 0 to 48 um
     - four aligners in horizontal bands, slice 0 northmost, beside their FEC pins
   * - 48 to 96 um
     - deskew register files in two rows of four against the north edge (slices 0 and 1) and the south edge (slices 2 and 3), pins facing west, deskew control between the rows
   * - 100 to 120 um, y 38 to 62 um
     - the 20 x 24 um monitor keep-out: placement and routing blockage on M1 to M6, power straps allowed
   * - 96 to 182 um
     - overhead checker, resize tracker and tagger between the slice pipelines that pass north and south of the keep-out, output registers at the east edge, PSI and GCC SRAMs against the south edge set back from the east edge, GCC extractor and registers below the north-edge ports

Partition pins use M4 on the west and east edges and M5 on the north edge. No north pin lies within 4.6 um of the keep-out's x span (95.4 to 124.6 um from the core's west edge), since the top's vertical nets cannot cross the keep-out's M7 blockage. The configuration, event and BIST pins lie west of that band and the GCC pins east of it, each group above the spine stage that serves it. The scan pins share the width outside the band, and the clock, reset and test controls sit near the centre.

The top is a single column of the eight partitions, so that each partition's west and east edges meet the die's. From the south: P0 (R0), S0, P1 (MX), C1, P2 (R0), S1, P3 (MX), C2, P4 (R0), S2, P5 (MX), C3, P6 (R0), S3, P7 (MX). Spine segments S0 to S3 and the central channel C2 are 12 um high and hold top cells. C1 and C3 are 6 um high and hold repeaters. A 6 um strip on each die edge holds the port buffers. C2 holds the host units, the GCC collector, the test controller and the configuration root. Each spine segment holds its pair's counters, configuration stage, clock multiplexer and scan retiming. Over the partitions the top routes only on M7, with an M7 routing blockage over each partition's keep-out. The eight keep-outs lie at the same x, so the top also blocks M7 over their column for the die's full height, widened by 4 um on each side (the monitor band, x 102.6 to 130.6 um of the top's frame, found from the placed blockages), and no vertical top net passes there. Top cells in the channels may lie in the band, since the channels route across it on M2 to M6.

Power
-----

The partition has rails on M1 and M2 and straps on M5 and M6 across the whole core, over the macros and the keep-out. Its supply pins are the M6 straps. The top adds M7 stubs over the partitions' M6 straps, a mesh on M8 and M9, and the partition's M1 to M6 pattern in its own areas. Power comes from one array of bumps on a 50 um pitch, shared by both rails, which alternate along each row and each column, so every bump centre is at least 50 um from every other.

The IR limit of 3% per rail applies at 1.25 times each mode's power. Static drop is linear in current, so at the measured power the limit is 2.4%, of which the top keeps 2.0% and each partition 0.4%. The eight register files of a partition draw 12 mW in a 48 um wide stripe, about 3 W/mm2, at the same x in every partition, so a column of the bump array runs over the centre of that stripe. The SRAMs count 1.5 mW for each 64x64 file and 0.6 mW for each other macro.
