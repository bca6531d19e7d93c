Ingest
------

``urc_decompress`` receives the sections of its cell on ``ul_``, expands every whole PRB into six sample words and passes them to ``urc_sample_buffer``. The sample buffer writes the words into the four sample banks, keeps the ring of 21 block slots, and offers each two-PRB block to the sequencer once the block is complete or has been retired.

Ports
~~~~~

Both units run on ``clk_core`` with the partition's synchronized ``rst_n`` and take ``scan_en`` as the test enable of their clock gates. The streams between them and to the sequencer are those of the partition data path above.

.. list-table:: ``urc_decompress``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ul_valid``, ``ul_ready``, ``ul_data``, ``ul_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - section link, registered at the pins
   * - ``prb_valid``, ``prb_ready``
     - out, in
     - 1, 1
     - sample buffer write stream
   * - ``prb_antenna``, ``prb_symbol``, ``prb_slot``, ``prb_frame``, ``prb_index``, ``prb_word``, ``prb_data``
     - out
     - 2, 4, 5, 8, 9, 3, 64
     - one word of a whole PRB
   * - ``dropped_pulse``
     - out
     - 1
     - a PRB numbered above 272 was dropped

.. list-table:: ``urc_sample_buffer``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``prb_*``
     - in, ``prb_ready`` out
     - as above
     - sample buffer write stream
   * - ``blk_valid``, ``blk_ready``
     - out, in
     - 1, 1
     - block-ready queue
   * - ``blk_slot``, ``blk_index``, ``blk_symbol``, ``blk_frame_slot``, ``blk_frame``, ``blk_retired``
     - out
     - 5, 8, 4, 5, 8, 1
     - the offered block
   * - ``free_valid``, ``free_slot``
     - in
     - 1, 5
     - returns a slot
   * - ``smp_rd_valid``, ``smp_rd_addr``
     - in
     - 1, 8
     - sample read request
   * - ``smp_rd_data``
     - out
     - 256
     - read data, antenna a in bits 64a + 63:64a
   * - ``retire_timeout``
     - in
     - 20
     - idle cycles before a sweep, 0 disables
   * - ``dropped_pulse``, ``retired_pulse``
     - out
     - 1, 1
     - one per dropped PRB and per retired block

Decompressor
~~~~~~~~~~~~

Every ``ul_`` input goes straight to a register at the partition pin, and ``ul_ready`` is itself a register. A beat enters the 16-beat input FIFO in the cycle after its transfer. Because ``ul_ready`` is decided one cycle ahead of the transfer that it allows, it is set only when the FIFO count, plus the beat held in the port register, plus the transfer that the present ``ul_ready`` may take, plus the one that the new value allows, is at most 16. The FIFO therefore never overflows, at the cost of showing a freed entry to the sender one cycle late.

The reader takes at most one beat a cycle from the FIFO. The first beat of a section is the header of the Interface manual. Its PRBs follow in pairs that fill seven beats. The even PRB of a pair takes beats 0 to 2 and bytes 0 to 3 of beat 3, and the odd PRB starts at byte 4 of beat 3 and takes beats 4 to 6. The bytes of a PRB are gathered until its last beat arrives, and the whole PRB then moves to a hold register, from which its six words are issued in order. The next PRB is gathered while the hold register issues, so the output carries one word a cycle whenever the FIFO holds data.

.. list-table:: PRBs of a section
   :header-rows: 1

   * - PRB
     - outcome
   * - whole, within the header's count, number 0 to 272
     - sent as six words
   * - whole, within the count, number above 272
     - dropped, one ``dropped_pulse``
   * - whole, past the count
     - discarded, not counted
   * - cut short by ``ul_last``
     - discarded, not counted

The PRB number is the header's first PRB plus the position of the PRB in the section, taken to 10 bits so that it cannot wrap into the carrier. Each mantissa (9-bit two's complement, most significant bit first from byte 1) is shifted left by the exponent in bits 3:0 of byte 0 and saturated to the range -32768 to 32767. Word w holds RE 2w in bits 31:0 and RE 2w + 1 in bits 63:32, in the sample format of the Interface manual. The expansion takes two register stages, and both stall together while the output word waits for ``prb_ready``.

Slots and addresses
~~~~~~~~~~~~~~~~~~~

PRB p belongs to block b = floor(p / 2) as its half h = p mod 2. Block b lives in window slot s = b mod 21 in its turn t = floor(b / 21), so the 137 blocks of a carrier use the ring 6 or 7 times. Word w of the PRB of antenna a is held in bank a at address 12s + 6h + w. Each slot keeps the state, key, present and aged bits below, and the key and present bits of a free slot are those of the block that used it last.

.. list-table:: Slot bookkeeping
   :header-rows: 1

   * - field
     - bits
     - content
   * - state
     - 2
     - unused (after reset), filling, ready (offered or about to be offered), free (returned by the sequencer)
   * - key
     - 20
     - frame (19:12), slot in the frame (11:7), symbol (6:3), turn (2:0)
   * - present
     - 8
     - bit 2a + h set once the PRB of antenna a and half h is written
   * - aged
     - 1
     - set when the slot ages, cleared when it takes a new block

A PRB with key K is the same block as the one in its slot when K equals the slot's key Q. It is newer when (K - Q) mod 2^20 lies between 1 and 2^19 - 1, and older otherwise. The comparison is exact for frames within 127 of each other, across the wrap of the frame number from 255 to 0, and the turn orders the blocks of one slot because they differ by multiples of 21. In an aged slot every PRB counts as a newer block, whatever its key. A block is complete when all eight present bits are set, or for block 136, which holds only PRB 272, when bits 0, 2, 4 and 6 are set.

A slot remembers its block only until it ages. Without aging, the key of a block taken 128 frames (1.28 s) or more before would make the PRBs of the cell's present traffic compare as older, and they would be dropped until the frame number came round. Every slot ages when the idle count of the retire timer wraps, after 0.99 ms without traffic, a pause far longer than any gap within an uplink burst. A slot also ages when the frame of the latest block taken by any slot lies 64 to 191 frames after the slot's own frame, modulo 256. This covers a slot that traffic without pauses leaves unused. The buffer checks one slot a cycle and every slot within 32 cycles, while the frame number advances once in about 10.6 million cycles, so a slot ages long before its key can wrap against the traffic.

Write, wait, retire and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample buffer decides on word 0 of each PRB and applies the decision to all six words. PRBs are decided strictly in arrival order, and a PRB that waits holds back every PRB behind it (``prb_ready`` is low once the input skid buffer is full).

.. list-table:: Decision on a PRB
   :header-rows: 1

   * - slot state
     - same block
     - newer block
     - older block
   * - unused
     - written, the slot takes the block and becomes filling
     - as same block
     - as same block
   * - filling
     - written when its present bit is clear, otherwise dropped as a duplicate
     - the slot's block is retired, then the PRB waits for the free and is written
     - dropped
   * - ready
     - dropped
     - waits for the free, then written
     - dropped
   * - free
     - dropped
     - written, the slot takes the block
     - dropped
   * - any state, aged
     - as newer block
     - as newer block
     - as newer block

A written PRB that completes its block makes the slot ready at once, and the block enters the block-ready queue when the sixth word has been written. A retire makes the slot ready and queues the block with ``blk_retired`` set and one ``retired_pulse``. It takes effect only after every word ahead of the PRB has been written, so a block completed by an earlier PRB is queued first. Every dropped PRB gives one ``dropped_pulse``.

Because a free slot keeps the key and the aged bit of its last block, the decision never depends on when the sequencer frees a slot. A free only ends a wait. The same PRB stream and the same timeouts give the same writes, drops, retires and queue order whatever the free timing.

Retire timer
~~~~~~~~~~~~

A cycle is idle when ``prb_valid`` is low and no PRB word is held inside the sample buffer. The buffer counts consecutive idle cycles, and when the count equals ``retire_timeout`` (not zero) it sweeps slots 0 to 20 in order, one a cycle. Every filling slot that the sweep visits is retired and queued, with one ``retired_pulse`` each, so an incomplete block at the end of an uplink burst is combined within that burst's deadline. No PRB word enters the decision pipeline during the 21 cycles of the sweep. The count wraps after 2^20 idle cycles, and every slot then ages (Slots and addresses), whatever ``retire_timeout`` holds. The count may then sweep again, which finds no filling slot and changes nothing. A value of 0 disables the timer.

Block-ready queue and frees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 21 entries, one for each slot at most, because a slot is queued only on its way to ready and stays ready until it is freed. At most one block is queued in a cycle. Blocks leave on ``blk_*`` in the order in which they were queued, with ``blk_index`` = 21t + s and the symbol, slot in the frame and frame from the slot's key. The sequencer returns a slot with ``free_valid`` and ``free_slot`` after it has read the block for the last time. A free of a slot that is not ready is ignored. A free and a decision on the same slot in one cycle are both taken, and the decision sees the free two cycles later.

Sample read port
~~~~~~~~~~~~~~~~

A read takes the port of all four banks in its cycle, and a write that was due waits for the next cycle without loss. The read data follow exactly three cycles after ``smp_rd_valid``. The present bits of the addressed slot and half are sampled two cycles after the request, and the word of an antenna whose bit is clear reads zero. A retired block therefore reads zero for its absent PRBs, whatever an earlier block left in the bank, and block 136 reads zero in its words 6 to 11.

Reset
~~~~~

A core reset empties the FIFO, the gather and hold registers, the decision pipeline and the queue, clears the timer and makes every slot unused. The bank contents are kept but are never read as present before they are written again. ``ul_ready``, ``prb_ready`` and ``blk_valid`` are registers that clear at the first clock edge in reset and stay low through the first cycle after reset ends, so no transfer is accepted by logic in reset. A beat transferred at that first edge, while the reset is already asserted asynchronously, is lost with the rest of the state.

Reference model
~~~~~~~~~~~~~~~

The model package gives ``link.section_beats`` and its inverse ``link.split_sections``, ``decompress.Decompressor`` (whole PRBs from beats, with ``expand_prb`` for the REs) and ``window.Window``. ``Window.prb`` returns ``written``, ``dropped``, ``retired_then_written`` or ``waited_then_written``, ``Window.idle_timeout`` stands for a timer sweep, ``Window.idle_aging`` for the wrap of the idle count, and ``Window.ready`` lists the offered blocks with their samples (zero where absent) and retired flag. The partition model frees each block as soon as it has processed it, long before the RTL's sequencer does. The model instead treats a slot that would make a PRB wait as freed at that moment. By the rule above this changes only the label that ``Window.prb`` returns, never a block, a sample or a count. The model ages a distant slot at every take, by the frame of the block taken, and the RTL when its check reaches the slot, by the frame of the latest block taken at that time. The two agree on every PRB decided 35 cycles or more after the last take that changed the latest frame, as long as such takes are at least 32 cycles apart. The PRBs above 272 that the decompressor drops are counted by the window model, so the model's drop count is the sum of both units' pulses.

Performance and size
~~~~~~~~~~~~~~~~~~~~

The banks take one word a cycle, so a PRB needs 6 cycles when no read takes the port. The unit testbench measured exactly 6.00 cycles per PRB over 160 PRBs that fill 20 slots and are read only afterwards. A full 273-PRB symbol in the required U-plane order ran at 7.50 cycles per PRB with every block read back once during ingest, which is the 6 write cycles plus the 12 read cycles of each block spread over its 8 PRBs. With random input gaps, a consumer that stalls and holds its slots, and extra reads on a quarter of the cycles, the same symbols took 9.12 cycles per PRB.

.. list-table:: Size from a synthesis of the unit alone (ASAP7 LVT, slow corner, ideal clock, no placement)
   :header-rows: 1

   * - unit
     - flops
     - clock gates
     - cells
     - worst path (ps)
   * - ``urc_decompress``
     - 1,772
     - 26
     - 4,272
     - 575
   * - ``urc_sample_buffer`` with its four SRAM wrappers
     - 1,688
     - 69
     - 6,149
     - 593

Every wide register bank is loaded through its own clock gate (``urc_clock_gate``, test enable ``scan_en``), so that no flop of a bank needs a hold multiplexer. This covers each FIFO entry, the gather chunks, the hold, select and output registers, the skid and pipeline stages, the key and present bits of each slot and the block offer. The FIFO accounts for 1,040 of the decompressor's flops, and the four SRAM wrappers for 556 of the sample buffer's. Input ports were given 80 ps of delay for the driving flop. The worst path of the sample buffer runs from ``prb_index`` through the slot and turn of the block to the skid, and that of the decompressor from ``prb_ready`` through the output stall to the output word.
