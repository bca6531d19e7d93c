Control and combining
---------------------

The sequencer (``urc_sequencer``) takes blocks from the sample buffer's block-ready queue, has the weight applier (``urc_weight_apply``) combine each of them and then issues the block's updates to the rotation engine. It owns the sample read port, the factor-bank frame and the per-block flags. The weight applier forms the combined REs, slices the even ones and drives the ``re_`` port. ``urc_dmrs_gen`` produces the DMRS reference bits and ``urc_part_regs`` holds the partition registers.

Block flow
~~~~~~~~~~

A block held by the sequencer occupies one of five lanes. Three lanes at most are in the update window, and the others hold blocks that wait for their factor word, are being combined or wait with their combined results. A block is taken from the queue only when a lane is free, no other taken block still waits for its factor word, the DMRS generator is idle, and no lane or outstanding write-back holds the same block index. The last rule keeps the symbols of one block in order, so the combine pass of a block always reads the word written by the last update of its previous symbol. It only stalls a carrier of very few blocks.

A taken block goes through these steps:

#. Its modulation order is read from ``MOD_ACTIVE`` after any commit that the take itself causes, and the DMRS generator is started if the symbol carries DMRS and the block is not retired.
#. Its factor word is read in the applier's slot of the factor-bank frame. The weights go to the applier, and the slot identity (bits 444:432) decides the block's updates as described under Initialization below.
#. The applier combines all REs of the block and slices the even ones. The decision and the error of each even RE are kept in the lane.
#. A block with updates joins the window in the order in which blocks finished combining, as soon as fewer than three blocks are in it and its DMRS bits are ready. A block without updates returns its sample slot at once.
#. In the window the block's updates are issued in rotation with the other blocks. The block leaves the window when its last update is issued, and the next combined block takes its place in the following cycle, whatever its symbol.
#. When the last update has been written back, the sequencer returns the block's sample slot on ``free_valid``.

A block has 24 / ``UPDATE_SC_STEP`` updates, on subcarriers 0, ``UPDATE_SC_STEP``, 2 x ``UPDATE_SC_STEP`` and so on within the block (12 at N = 2, 6 at N = 1). Block 136 has half as many.

Factor-bank frame
~~~~~~~~~~~~~~~~~

A free-running counter divides time into frames of 40 cycles. The sequencer decides on an update at frame positions that are multiples of ``UPDATE_INTERVAL``, reads the sample word in the next cycle and issues the update five cycles after the decision, so the engine's factor read falls six cycles and its write-back ``ENGINE_WRITE_CYCLE`` + 5 cycles after the decision. The applier's factor read takes the first position that neither access uses. The positions below hold for the package values (``ENGINE_READ_CYCLE`` 1, ``ENGINE_WRITE_CYCLE`` 53) and are derived from them at elaboration, where assertions reject a collision and any N other than 1 or 2.

.. list-table::
   :header-rows: 1

   * - N
     - decisions
     - engine reads
     - write-backs
     - applier read
   * - 1
     - 0
     - 7
     - 19
     - 0
   * - 2
     - 0, 20
     - 7, 27
     - 19, 39
     - 0

At each decision the sequencer picks the next block in rotation after the last one that issued, among the window's blocks with no update in flight. A block's update is in flight from its decision until the engine's ``wb_valid`` for the block, so a block is revisited after three intervals at the earliest. A decision that finds no such block leaves its slot empty. ``fs_wr_valid`` and ``fs_wr_addr`` are ``wb_valid`` and ``wb_block`` passed straight through.

The sample read port serves the update fetch in the cycle after a decision and the applier's fetches in every other cycle. The applier fetches one RE of the four antennas at a time, ahead of its multipliers.

References
~~~~~~~~~~

On a symbol that ``DMRS_MAP`` marks, the reference of the RE on carrier subcarrier k (always even) is the NR PUSCH DMRS of 3GPP TS 38.211 section 6.4.1.1 for DMRS configuration type 1, CDM group 0, a single port and transform precoding disabled. Its real part is A (1 - 2c(k)) and its imaginary part is A (1 - 2c(k + 1)), where c is the Gold sequence of section 5.2.1 and A is 5793, or 8192 when ``DMRS_CFG`` bit 16 declares two CDM groups without data (the DMRS power offset of 3 dB). The sequence is initialized with

   c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31

where N_ID is ``DMRS_CFG`` bits 15:0, n_s the slot in the frame from the section header and l the symbol. The design assumes n_SCID = 0 and a sequence indexed from the carrier's PRB 0, that is a carrier that starts at common resource block 0. With these, block b uses c(24b) to c(24b + 23).

``urc_dmrs_gen`` keeps the two registers of the sequence at offset 1600 + 24p for its current block p and advances both by 24 bits a cycle. A request for a later block of the same sequence continues from there. Any other request computes c_init, applies the 1600-step advance of x2 as a fixed GF(2) matrix and steps from block 0, which takes at most 140 cycles. The request is made when the block is taken, and a combine pass lasts at least 96 cycles (192 for a two-PRB block), so the window does not wait for it in ordinary order.

On other symbols the reference is the slicer's decision for the RE at the block's modulation order. ``upd_error`` always carries the slicer's error magnitude of the RE, and ``upd_dd`` is 1 on symbols without DMRS.

Initialization
~~~~~~~~~~~~~~

The sequencer keeps one flag for each of the 137 blocks, cleared by reset and set when an update with ``upd_init`` is issued for the block. A block is initialized in the current slot when its flag is set and the slot identity in its factor word equals its {frame, slot}. The combine pass then decides as follows.

.. list-table::
   :header-rows: 1

   * - block
     - weights used for combining
     - updates
   * - retired
     - as for a complete block
     - none
   * - DMRS symbol, not initialized in this slot
     - the stored weights, or zero if the flag is clear
     - all, the first one with ``upd_init``
   * - DMRS symbol, initialized in this slot
     - the stored weights
     - all
   * - other symbol, initialized in this slot
     - the stored weights
     - all, decision-directed
   * - other symbol, not initialized in this slot
     - the stored weights, or zero if the flag is clear
     - none

Combined output and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The applier forms y = sum over antennas of conj(w_a) x_a exactly (37 bits in each part), shifts it right by 14 bits with truncation toward minus infinity and saturates each part to 16 bits. Two multipliers each take one product a cycle, every product split into two 18 x 8 halves, so an RE takes eight cycles. The shift and saturation are a stage of their own. Each beat on ``re_`` carries an even RE and the following odd one, and the beats of a block leave in subcarrier order with ``re_last`` on the last. Blocks leave in the order in which they were taken.

The slicer works on each part of an even RE separately. A constellation of M levels per part has the levels (2i - M + 1) d for i = 0 to M - 1, which places unit average power at 8192.

.. list-table::
   :header-rows: 1

   * - order
     - constellation
     - M
     - d
   * - 0
     - QPSK
     - 2
     - 5793
   * - 1
     - 16QAM
     - 4
     - 2591
   * - 2
     - 64QAM
     - 8
     - 1264
   * - 3
     - 256QAM
     - 16
     - 628

The decision index is the number of thresholds (2j - M + 2) d, for j = 0 to M - 2, that the part equals or exceeds, so a value on a threshold goes to the upper level. The error magnitude is the sum of the absolute differences between the parts and their decisions, divided by 16 with truncation and saturated at 255.

``PEAK_ERROR`` holds the largest error magnitude of a symbol and that symbol. The running peak is published when the first sliced RE of a block of another symbol arrives, so the register shows the last symbol that the combine passes have left and the symbol in progress is never shown.

Registers that load only on an enable, such as the lanes' descriptors and results, the update issue registers, the applier's weight and operand registers and the modulation tables, are clocked through ``urc_clock_gate`` with its test enable on ``scan_en``. The tables' gates are also open in reset, so that their synchronous reset takes effect.

``re_valid`` and the data ports come from the output register of a two-entry skid buffer. ``re_ready`` reaches only that buffer's enables, and the applier starts a pair of REs only while it holds a credit for an entry, so it never has to stall inside its pipeline.

Configuration bus and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_valid`` and ``cfg_data`` are registered at the pins, so the slave sees an accepted byte one cycle later. ``cfg_ready`` is therefore high at most every other cycle. If the command byte of a read is accepted in cycle t, the register is sampled in cycle t + 2, its four bytes are valid in cycles t + 4 to t + 7 and ``cfg_ready`` is low until cycle t + 8. A write takes effect two cycles after its fourth data byte is accepted.

The bus carries one command at a time. The four bytes that follow a write command are always taken as its data, whatever their value, and no byte is accepted while a read is being returned, so a command can never arrive in the middle of another. Bytes with the opcodes 00 and 11 are accepted and ignored.

Writes while traffic runs take effect as follows.

.. list-table::
   :header-rows: 1

   * - register
     - first use of a new value
   * - ``FORGET``
     - the next update issued, since the engine samples it with ``upd_valid``
   * - ``DMRS_MAP``, ``DMRS_CFG``
     - the next block taken from the queue, while blocks already taken keep the values they were taken with
   * - ``RETIRE_TIMEOUT``
     - the sample buffer's idle count from the next cycle
   * - ``MOD_NEXT``
     - only through a commit
   * - ``MOD_COMMIT``
     - the first block taken after the write whose slot in the frame equals the written slot

A commit copies all of ``MOD_NEXT`` into ``MOD_ACTIVE`` at that block, and the block already uses the copied table. A ``MOD_NEXT`` write in the same cycle as the copy is not part of it. A ``MOD_COMMIT`` write in the same cycle as a copy leaves a new commit pending. ``MOD_COMMIT`` reads back the slot in bits 4:0 and the pending flag in bit 31, and a slot number above 19 stays pending until the next ``MOD_COMMIT`` write. The fields of ``MOD_NEXT`` and ``MOD_ACTIVE`` above block 136 read zero.

``INCOMPLETE``, ``DROPPED`` and ``CLAMPS`` are cleared by a write of any value. An event in the cycle of the clearing write is counted after the clear, so it reads 1. ``DROPPED`` counts PRBs that the decompressor drops and PRBs that the sample buffer drops, two in one cycle if both occur.

Verification
~~~~~~~~~~~~

The unit benches under ``tests/unit/control`` are run with ``python3 tests/unit/control/run.py``, which generates their vectors from the reference model and exits with a non-zero status on any mismatch.

.. list-table::
   :header-rows: 1

   * - bench
     - content
     - result
   * - dmrs
     - 288 blocks over six identities, four slot and symbol pairs and twelve block orders
     - all match, longest request 140 cycles
   * - slicer
     - 251,001 inputs from a 501-value grid per part, every order
     - all match
   * - regs
     - 186 bus operations: reset values, every field, ignored opcodes, commit, counters and saturation
     - all match
   * - control
     - sequencer, applier, registers and factor store with a stand-in engine: seven symbols with retired blocks and random ``re_ready``, four busy symbols, a four-block carrier over 18 symbols, and one multiplier
     - every beat and update count matches, update interval 20.06 at N = 2 and 40.07 at N = 1 over busy symbols
   * - smoke
     - ``urc_part`` on three 273-PRB symbols in sections of 8 PRBs, then four symbols with boosted DMRS on two of them, a mixed table, lost sections and a retire timeout, then a core reset in the middle of a symbol followed at once by configuration writes
     - every beat, the update counts and the status words match, no port is active from the first edge in reset, update interval 20.07, RE interval 8.00, issue to write-back 51 cycles
