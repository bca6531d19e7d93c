Interface
=========

Gordonite-URC has two levels. ``urc_top`` is the block that chip integration instantiates. ``urc_part`` is the hardened partition, placed eight times inside it as ``u_part0`` to ``u_part7``, one for each cell. This manual gives what is seen at the ports and registers of both levels. Every port is synchronous to the clock named in its table, and every valid/ready link transfers a beat on a rising edge at which both are high. A sender never withdraws ``valid`` or changes its data while ``ready`` is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``clk_core``
     - both
     - core clock, 1.0625 GHz in functional mode, 100 MHz in scan shift
   * - ``clk_fab``
     - top
     - fabric clock of the AHB-Lite port, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - both
     - active-low core reset, asserted asynchronously, released through a two-stage synchronizer in each partition and in the top
   * - ``rst_fab_n``
     - top
     - active-low fabric reset, asserted asynchronously, released through a two-stage synchronizer on ``clk_fab``

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - shift enable, 1 in scan shift; also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - 1 in test; selects the reset ports directly in place of the synchronized resets
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs; at the partition they come from lockup latches

Sample format
-------------

A resource element (RE) is 32 bits, with the in-phase part in bits 15:0 and the quadrature part in bits 31:16, each a two's complement integer. A word of two REs carries the lower subcarrier in bits 31:0.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ul_valid``
     - in
     - 1
     - section beat valid
   * - ``ul_ready``
     - out
     - 1
     - section beat accepted
   * - ``ul_data``
     - in
     - 64
     - header beat or PRB bytes
   * - ``ul_last``
     - in
     - 1
     - last beat of a section
   * - ``re_valid``
     - out
     - 1
     - combined beat valid
   * - ``re_ready``
     - in
     - 1
     - combined beat accepted
   * - ``re_data``
     - out
     - 64
     - two combined REs
   * - ``re_symbol``
     - out
     - 4
     - symbol of the beat
   * - ``re_sc``
     - out
     - 12
     - subcarrier of the RE in bits 31:0
   * - ``re_last``
     - out
     - 1
     - last beat of a block in this symbol
   * - ``cfg_valid``
     - in
     - 1
     - configuration byte valid
   * - ``cfg_ready``
     - out
     - 1
     - configuration byte accepted
   * - ``cfg_data``
     - in
     - 8
     - configuration byte
   * - ``cfg_rvalid``
     - out
     - 1
     - read byte valid, one cycle per byte, with no back-pressure
   * - ``cfg_rdata``
     - out
     - 8
     - read byte

Section link (``ul_``)
~~~~~~~~~~~~~~~~~~~~~~

Each section is one header beat followed by its PRBs, with ``ul_last`` on the last beat. The first beat after reset and the beat after each ``ul_last`` is a header.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - antenna
   * - 5:2
     - symbol (0 to 13)
   * - 10:6
     - slot in the frame, 2 x subframeId + slotId (0 to 19)
   * - 19:11
     - first PRB (0 to 272)
   * - 28:20
     - PRB count (1 to 273)
   * - 36:29
     - frameId
   * - 63:37
     - zero

The PRBs follow as a byte stream, byte 0 of each beat in bits 7:0. A PRB is 28 bytes exactly as on the fronthaul: the udCompParam byte (exponent in bits 3:0) and then 27 bytes holding I0, Q0, I1, Q1 to Q11 as 9-bit two's complement mantissas, most significant bit first. Two PRBs fill seven beats. A section ends on the byte where its last PRB ends, and the unused bytes of that beat are zero. The partition writes a PRB on the beat that holds its last byte, the fourth or seventh beat of a PRB pair, whatever ``ul_last`` says. A PRB is cut short when its section ends with ``ul_last`` before that beat, and it is discarded, as are bytes past the PRB count.

Combined link (``re_``)
~~~~~~~~~~~~~~~~~~~~~~~

Each beat carries the combined REs of subcarriers ``re_sc`` and ``re_sc`` + 1 of one block in one symbol. A block gives twelve beats in subcarrier order (the last block of a 273-PRB carrier gives six), and ``re_last`` marks its final beat. Beats of different blocks never interleave, but the order of blocks on the link is free, and a receiver identifies REs by symbol and subcarrier.

In revision A each part of a combined RE is rounded half to even instead of truncated (specification, Revision A: rounding of the combined output). The sample format, the beats and their order do not change, here or at ``dm_``. For the same weights and samples a part equals the base's or is one higher, so the base's mean offset of minus half an LSB is gone. Parts at full scale still read 0x7FFF and 0x8000, and a tie just below full scale reads 0x7FFF.

Configuration bus (``cfg_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus carries commands to the partition's 64 registers of 32 bits. A command byte holds the opcode in bits 7:6 and the word address in bits 5:0. A write (opcode 01) is followed by four data bytes, least significant first, and takes effect when the fourth is accepted. A read (opcode 10) returns four bytes on ``cfg_rvalid`` and ``cfg_rdata``, least significant first, in consecutive cycles, starting at least one cycle after the command byte is accepted; ``cfg_ready`` stays low until the last byte has been returned. Other opcodes are accepted and ignored. ``cfg_ready`` is low while the partition is in reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``uplane_tvalid``
     - in
     - 1
     - AXI4-Stream slave, U-plane from the fronthaul MAC
   * - ``uplane_tready``
     - out
     - 1
     -
   * - ``uplane_tdata``
     - in
     - 128
     - byte 0 in bits 7:0
   * - ``uplane_tkeep``
     - in
     - 16
     - byte enables; only the final beat of a packet may have clear bytes, at its upper end
   * - ``uplane_tlast``
     - in
     - 1
     - last beat of an eCPRI message
   * - ``dm_valid``
     - out
     - 1
     - combined beat to the demapper
   * - ``dm_ready``
     - in
     - 1
     -
   * - ``dm_data``
     - out
     - 128
     - four combined REs of subcarriers ``dm_sc`` to ``dm_sc`` + 3
   * - ``dm_cell``
     - out
     - 3
     - cell
   * - ``dm_symbol``
     - out
     - 4
     - symbol
   * - ``dm_sc``
     - out
     - 12
     - subcarrier of the RE in bits 31:0
   * - ``dm_last``
     - out
     - 1
     - last beat of a block in this symbol, low while ``dm_valid`` is low
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     -
   * - ``ahb_hwrite``
     - in
     - 1
     -
   * - ``ahb_hsize``
     - in
     - 3
     - 2 for a word; narrower accesses complete with ERROR
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hready``
     - in
     - 1
     -
   * - ``ahb_hrdata``
     - out
     - 32
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     -
   * - ``ahb_hresp``
     - out
     - 1
     -

The U-plane message format, the global register page and the AHB-Lite behaviour are given in the sections below on the top's units.

Demapper link (``dm_``)
~~~~~~~~~~~~~~~~~~~~~~~

Each beat carries four combined REs of one block of cell ``dm_cell`` in symbol ``dm_symbol``, for subcarriers ``dm_sc`` to ``dm_sc`` + 3 from bits 31:0 upward. It holds two consecutive beats of the cell's combined link, the first in bits 63:0 and the second in bits 127:64. A block gives six beats (three for block 136 of a 273-PRB carrier), and ``dm_last`` marks the last of them.

Beats of different cells can interleave in any pattern, also within a block. The beats of one cell keep the order in which its partition sent them, so each block of a cell is contiguous among that cell's beats, in subcarrier order and ending with ``dm_last``, and the order of blocks is that of the cell's combined link. A receiver sorts beats by ``dm_cell`` and identifies REs by symbol and subcarrier.

Partition registers
-------------------

Word addresses on the configuration bus; the AHB-Lite byte address of word w of partition k is 0x100 + 0x100 x k + 4 x w. Unlisted words read zero and ignore writes. Bits outside the listed fields read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``FORGET``
     - RW
     - 0x1FAE1
     - 17:0 forgetting factor, unsigned with 17 fraction bits (0x1FAE1 is 0.99)
   * - 0x01
     - ``DMRS_MAP``
     - RW
     - 0x0004
     - 13:0 bit s set when symbol s carries DMRS
   * - 0x02
     - ``DMRS_CFG``
     - RW
     - 0
     - 15:0 scrambling identity; 16 set for two CDM groups without data
   * - 0x03
     - ``RETIRE_TIMEOUT``
     - RW
     - 0x10000
     - 19:0 cycles without a PRB after which incomplete blocks are retired; 0 disables the timer
   * - 0x08 to 0x10
     - ``MOD_NEXT``
     - RW
     - 0
     - next modulation table, block 16 x (w - 8) + i in bits 2i+1:2i (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM)
   * - 0x11
     - ``MOD_COMMIT``
     - RW
     - 0
     - 4:0 slot in the frame; 31 pending. A write sets pending, and the first block taken from that slot copies ``MOD_NEXT`` into ``MOD_ACTIVE`` and clears pending
   * - 0x28 to 0x30
     - ``MOD_ACTIVE``
     - RO
     - 0
     - modulation table in use, laid out as ``MOD_NEXT``
   * - 0x20
     - ``INCOMPLETE``
     - RW1C
     - 0
     - 15:0 blocks retired incomplete, saturating; a write clears
   * - 0x21
     - ``DROPPED``
     - RW1C
     - 0
     - 15:0 PRBs dropped, saturating; a write clears
   * - 0x22
     - ``CLAMPS``
     - RW1C
     - 0
     - 15:0 reciprocal clamps and saturations, saturating; a write clears
   * - 0x23
     - ``PEAK_ERROR``
     - RO
     - 0
     - 7:0 peak slicer error magnitude of the last finished symbol, 11:8 that symbol

Revision B adds one register at a word that the base leaves unlisted. In the base the word reads zero and ignores writes, and the top's bridge forwards it in both revisions, so only the partition changes (specification, Revision B: threshold on decision-directed updates).

.. list-table:: Revision B register
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x04
     - ``DD_THRESHOLD``
     - RW
     - 0x0000FFFF
     - 7:0 threshold as written, RW; 15:8 threshold in use, RO; 31 a written value is pending, RO. A decision-directed update whose slicer error is above the threshold in use is not written back. The error is the measure of ``PEAK_ERROR``, the sum of the absolute differences of the two parts from their decisions divided by 16 and saturated at 255, so one unit of the threshold is 16 LSBs of that sum. A written value is used from the first block of the next slot, in the same frame or a later one. After a pause of a multiple of 256 frames it can apply one slot later (specification, Revision B).

The register is reached as every partition register is. A core or partition reset returns all three fields to their reset values, so a write pending at the reset is lost, and a fabric reset leaves them as they are.

.. list-table:: ``DD_THRESHOLD`` around a reset
   :header-rows: 1

   * - reset
     - access during the reset
     - access in the first cycle after it
   * - partition (``rst_core_n`` of the partition alone)
     - ``cfg_ready`` is low, so no byte is accepted and a command that is presented waits
     - the waiting command is accepted once ``cfg_ready`` rises, and a write sets the field and the pending flag. It applies from the first block taken after the reset, whatever its slot
   * - core (``rst_core_n`` of the top)
     - completes with an ERROR response and changes nothing
     - completes with an ERROR response and changes nothing until four ``clk_core`` cycles after the core side has left reset, as for every partition register
   * - fabric (``rst_fab_n``)
     - no new access reaches the partition, and a write already on its way is completed
     - taken once ``ahb_hreadyout`` is high, and the field is unchanged by the reset
