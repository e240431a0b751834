Bronzite-OHP interface specification
====================================

This is what is seen at the ports of ``ohp_top`` and ``ohp_port`` and in their registers. Every signal is sampled on the rising edge of its clock, every register is 32 bits wide, and reserved bits read 0 and ignore writes. Units and pipeline are described in the Bronzite-OHP specification.

Top ports
---------

N is the port number, 0 to 7. C is the partition's chain count (``PORT_SCAN_CHAINS``) and T the top's (``TOP_SCAN_CHAINS``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_sys``
     - in
     - 1
     - system clock, 0.968 ns
   * - ``scan_clk``
     - in
     - 1
     - scan clock, 5.0 ns, asynchronous to ``clk_sys``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``fec_pN_data``
     - in
     - 512
     - four slices, slice s in bits 128s+127:128s
   * - ``fec_pN_valid``
     - in
     - 4
     - bit s qualifies slice s
   * - ``dmp_pN_data``
     - out
     - 512
     - aligned payload words, slice s in bits 128s+127:128s
   * - ``dmp_pN_valid``
     - out
     - 4
     - bit s qualifies slice s; the four bits are always equal
   * - ``dmp_pN_tag``
     - out
     - 56
     - slice s in bits 14s+13:14s: slot number in bits 6:0, owner in bits 13:7
   * - ``host_in_data``, ``host_in_valid``, ``host_in_last``
     - in
     - 64, 1, 1
     - command words from the host
   * - ``host_in_ready``
     - out
     - 1
     - a word is taken when valid and ready are both high
   * - ``host_out_data``, ``host_out_valid``, ``host_out_last``
     - out
     - 64, 1, 1
     - read responses and GCC packets to the host
   * - ``host_out_ready``
     - in
     - 1
     - a word is taken when valid and ready are both high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - both low in ``func``, both high in ``shift``
   * - ``scan_dly_sel``
     - in
     - 5
     - tap of the shift phase delay steps; static during test, held at the value of the corner at which the part is tested (Bronzite-OHP specification, Clocks, resets and modes)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8C+T
     - scan chains; bits 8C-1:0 are partition chains (port N at bits CN+C-1:CN), the rest the top's

A valid word on ``fec_pN_data`` is taken in every cycle in which its valid bit is high. The FEC block is expected to send the four slices of a port with one common valid pattern, 956 valid cycles in about 1,200. The slices may be skewed, and a slice may lead the last slice by at most 62 words.

The ``dmp_`` outputs have no back-pressure. Each payload word is presented for one cycle with its valid bits high.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the top
   * - ``fec_data``, ``fec_valid``
     - in
     - 512, 4
     - as ``fec_pN_`` of the top
   * - ``dmp_data``, ``dmp_valid``, ``dmp_tag``
     - out
     - 512, 4, 56
     - as ``dmp_pN_`` of the top
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 11, 32
     - one register access per cycle, registered at the pins before the address decode
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data from a register, two cycles after the request, or 4 to 5 cycles for the PSI table (3 in soft reset, see Where requests meet); held between reads
   * - ``evt_pulse``
     - out
     - 16
     - one-cycle event pulses to the counters
   * - ``gcc_level``
     - out
     - 9
     - records queued and not yet popped
   * - ``gcc_pop``, ``gcc_hold``
     - in
     - 1, 1
     - pop one record; a packet from this port is open, until its last record has been returned
   * - ``gcc_valid``, ``gcc_data``
     - out
     - 1, 64
     - popped records, in order, 2 or 3 cycles after their pops
   * - ``bist_start``
     - in
     - 1
     - one-cycle BIST request
   * - ``bist_busy``, ``bist_done``, ``bist_refused``, ``bist_fail``
     - out
     - 1, 1, 1, 10
     - BIST running; end pulse; refusal pulse; failing memories (files 0 to 7, PSI, GCC) of the last run
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, C, C
     - scan

Host commands
-------------

Each word on ``host_in_`` is one command. ``host_in_last`` marks the last word of a packet and has no other effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode: 1 write, 2 read; any other value is dropped and sets ``TOP_STATUS.BAD_OPCODE``
   * - 59:56
     - target: 0 to 7 a port, 8 the top; any other target is dropped and sets ``TOP_STATUS.BAD_OPCODE``
   * - 55:44
     - register address
   * - 43:32
     - request tag, returned in the read response
   * - 31:0
     - write data

Addresses 0x000 to 0x7FF of a port reach its partition, and 0x800 to 0x80F its counters in the top. Port addresses 0x810 to 0xFFF read 0, and writes to 0x800 to 0xFFF are ignored.

Words taken from ``host_in_`` enter a buffer of two words, and commands are decoded from its head in the order they were taken. ``host_in_ready`` is driven from a register and is low while the buffer is full. A command that does not wait behind a read is decoded, and its request leaves for the configuration fabric, in the cycle after it is taken.

At most one read is outstanding. A read stays at the head of the buffer from the cycle after it is taken until its response has been queued for ``host_tx``, and every command taken after it waits behind it. One more word can therefore be taken after a read before its response is queued. ``host_in_ready`` is low from the cycle after that word is taken, and high again in the cycle after the response is queued, which is one cycle before the response can first appear on ``host_out_data``. The waiting command is decoded in that same cycle. Writes and reads to one port take effect in the order they are taken.

Host output packets
-------------------

A read response is one word with ``host_out_last`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 2
   * - 59:56
     - target
   * - 55:44
     - register address
   * - 43:32
     - request tag
   * - 31:0
     - read data

A GCC packet is a header word followed by L records, with ``host_out_last`` high on the last record. L is 1 to 64, fixed when the packet starts as the smaller of 64 and the records queued in that port.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 63:60
     - 3
   * - 59:56
     - port
   * - 55:44
     - L
   * - 43:0
     - 0

.. list-table::
   :header-rows: 1

   * - Bits of a GCC record
     - Field
   * - 63:48
     - GCC0, row 0 bytes 10 and 11 (byte 10 in bits 63:56)
   * - 47:32
     - GCC1, row 3 bytes 0 and 1
   * - 31:16
     - GCC2, row 3 bytes 2 and 3
   * - 15:8
     - MFAS of the frame
   * - 7:2
     - 0
   * - 1:0
     - slice

The header is sent as soon as the length is fixed, so the stream may stay busy for up to 10 cycles before the first record. Packets are never interleaved. When ``host_tx`` is free and both kinds wait, the read response goes first. GCC packets are taken from the ports round robin, starting after the port served last. The next port is chosen from the cycle after ``host_tx`` takes the last record of the packet before, which can be before that record leaves ``host_out``.

``host_out_data``, ``host_out_valid`` and ``host_out_last`` leave from registers, and a word is on them in the cycle after ``host_tx`` takes it from a read response or the GCC collector. A skid register of one word sits behind the output register. ``host_tx`` takes a word only while the skid register is empty, so ``host_out_ready`` acts on these two registers alone. While ``host_out_ready`` is low, one more word can be taken into the skid register. It is presented in the cycle after the word ahead of it is taken, so the skid register adds no pause once ``host_out_ready`` is high again. A packet can still pause for one cycle between two records where a record write of its port meets a pop. ``host_tx`` counts as free between packets while its skid register is empty.

Port registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``PORT_ID``
     - RO
     - 0x4F48_5001
     - identification
   * - 0x001
     - ``CTRL``
     - RW
     - 0x0000_0006
     - 0 ``SOFT_RST``, 1 ``GCC_EN``, 2 ``PSI_CHECK_EN``
   * - 0x002
     - ``STATUS``
     - RO
     - 
     - 3:0 in frame per slice, 7:4 multiframe lock per slice, 8 deskew running, 9 OMFI lock as the tagger uses it, 10 PSI mismatch, 11 soft reset in effect, 12 BIST busy, 31:16 resize contexts in use
   * - 0x003
     - ``ALARM``
     - RW1C
     - 0
     - sticky: 3:0 loss of frame per slice, 7:4 loss of multiframe per slice, 8 deskew alarm, 9 PSI mismatch, 10 GCC record dropped, 11 resize context overflow, 15:12 SM BIP-8 error per slice, 19:16 PM BIP-8 error per slice
   * - 0x004
     - ``EXP_PT``
     - RW
     - 0x0000_0022
     - 7:0 expected payload type
   * - 0x100 + k
     - ``OWNER[k]``, k 0 to 79
     - RW
     - 0x7F
     - 6:0 owner of slot k: a write loads the working and the active copy, a read returns the active copy
   * - 0x180 + k
     - ``WORKING[k]``, k 0 to 79
     - RO
     - 0x7F
     - 6:0 working copy of slot k
   * - 0x200 + m
     - ``PSI[m]``, m 0 to 255
     - RO
     - 
     - PSI byte m as captured, slice s in bits 8s+7:8s

``STATUS.31:16`` has one bit per context, bit 16 for context 0. A read of an address that is not listed returns 0.

``STATUS`` bit 9 changes after the last word of each frame, for the frame that follows, and falls when the deskew stops.

``CTRL`` changes two cycles after the request that writes it. The soft reset, and ``STATUS`` bit 11 with it, follows one cycle later, and the datapath reset one cycle after that. A ``STATUS`` read requested in the cycle after the write therefore still shows the old bit 11, and one requested two cycles after it shows the new. A read of ``PSI[m]`` is answered with 0 while the soft reset or the datapath reset is in effect, which covers every read requested from the cycle after the write that sets ``SOFT_RST`` to the cycle after the write that clears it. A read requested two cycles after the clearing write is answered from the table.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x4F48_5401
     - identification
   * - 0x001
     - ``BIST_START``
     - WO
     - 
     - 7:0 a 1 requests BIST on that port
   * - 0x002
     - ``TOP_STATUS``
     - RW1C
     - 0
     - 0 ``BAD_OPCODE``, sticky
   * - 0x010 + n
     - ``BIST_STATUS[n]``, n 0 to 7
     - RO, bits 2:1 RW1C
     - 0
     - 0 busy, 1 done, 2 refused, 13:4 failing memories of the last run

Counters
--------

Each port has 16 counters of 32 bits at 0x800 + e, one for each bit e of ``evt_pulse``. They wrap, and a read returns the count and clears it.

.. list-table::
   :header-rows: 1

   * - Event bit
     - Event
   * - 0 to 3
     - SM BIP-8 block error, slice 0 to 3
   * - 4 to 7
     - PM BIP-8 block error, slice 0 to 3
   * - 8 to 11
     - loss of frame, slice 0 to 3
   * - 12
     - deskew alarm
   * - 13
     - PSI mismatch, once per multiframe
   * - 14
     - GCC record dropped
   * - 15
     - resize commit

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - counter increment and counter read
     - the read returns the count before the increment, and the counter becomes 1
   * - alarm event and a write of 1 to that ``ALARM`` bit
     - the bit stays set
   * - bad command and a write of 1 to ``TOP_STATUS.BAD_OPCODE``
     - the bit stays set
   * - BIST done or refusal and a write of 1 to that ``BIST_STATUS`` bit
     - the bit stays set
   * - resize commit and an ``OWNER[k]`` write
     - slot k takes the written value in both copies; every other slot takes the working copy
   * - a context's working-copy write and an ``OWNER[k]`` write to the same slot
     - the host's value is written to both copies
   * - PSI capture, PSI check and a host read of ``PSI[m]``
     - the SRAM serves capture, then check, then the host read, whose response is delayed
   * - a host read of ``PSI[m]`` and the port's soft reset
     - a read requested in the cycles given under Port registers, or still waiting when the soft reset takes effect, is answered with 0, three cycles after its request at the soonest
   * - an ``OWNER[k]`` write and a read of ``OWNER[k]`` or ``WORKING[k]`` in the next cycle
     - the read returns the written value
   * - GCC record write and a pop
     - the write takes the SRAM first, and the popped record follows one cycle later; the next write waits for the delayed read
   * - read response and GCC packet ready in one cycle
     - the read response goes first; a read response that arrives during a packet waits for its end
   * - a read, and a command taken behind it before the read's response is queued
     - the command waits in the input buffer and is decoded in the cycle after the response is queued, so a write to the address being read does not change the response
   * - soft reset during a GCC packet of that port
     - the packet ends with the records queued when it started; the rest of the queue is emptied once the packet's last record has left the port, at the latest one cycle after the packet ends, and after the soft reset the port queues records again from then on
   * - BIST start while the port is not in soft reset, or while its GCC queue has not yet been emptied, or while BIST runs
     - refused, ``BIST_STATUS.REFUSED`` set, traffic unchanged
   * - writes to ``CTRL.SOFT_RST`` while BIST runs
     - the soft reset stays in effect until BIST ends
   * - host command while ``rst_n`` or its release through the top is in effect
     - not taken: ``host_in_ready`` is low; a port's soft reset does not stop register access
   * - ``rst_n`` while commands wait in the input buffer or words wait in ``host_tx``
     - the waiting commands and words are dropped
