Top level
---------

``urc_top`` receives U-plane messages from the fronthaul MAC, sends each section to the partition of its cell, collects the combined REs of the eight partitions onto the demapper link and serves the AHB-Lite configuration port. Partition k (``u_partk``) serves cell k. Every unit of the top except the fabric side of the AHB-Lite bridge runs on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``urc_uplane_parser``
     - AXI4-Stream slave on ``uplane_``, header checks, eAxC mapping, section beats for the eight feeds, counted events
   * - ``urc_feed_link`` (x8)
     - launch and capture flops of one partition's ``ul_``, ``re_`` and ``cfg_`` links, with an optional register slice
   * - ``urc_output_merge``
     - pairing registers for each partition, grant slots in a fixed rotation over the partitions, skid buffer at the ``dm_`` port
   * - ``urc_ahb_bridge``
     - AHB-Lite slave on ``clk_fab``, request and acknowledge crossing, global page access and configuration bus master on ``clk_core``
   * - ``urc_top_regs``
     - global registers and the parser's counters

U-plane messages
~~~~~~~~~~~~~~~~

Every packet on ``uplane_`` is one eCPRI message that starts in byte 0 of a beat and ends with ``uplane_tlast``. The message must carry IQ data for the uplink with a 9-bit block floating point section header. Multi-byte fields are big-endian and bit 7 is the most significant bit of a byte.

.. list-table:: Message header
   :header-rows: 1

   * - bytes
     - field
     - required value
   * - 0
     - ecpriRevision (7:4), reserved (3:1), ecpriConcatenation (0)
     - revision 1, concatenation 0
   * - 1
     - ecpriMessage
     - 0 (IQ data)
   * - 2 to 3
     - ecpriPayload, bytes after byte 3
     - 8 or more
   * - 4 to 5
     - ecpriPcid (eAxC ID)
     -
   * - 6 to 7
     - ecpriSeqid
     - not checked
   * - 8
     - dataDirection (7), payloadVersion (6:4), filterIndex (3:0)
     - 0 (uplink), 1, 0
   * - 9
     - frameId
     -
   * - 10 to 11
     - subframeId (15:12), slotId (11:6), symbolId (5:0)
     - subframeId 0 to 9, slotId 0 or 1, symbolId 0 to 13

Sections follow from byte 12, each a 6-byte header and its PRBs.

.. list-table:: Section header
   :header-rows: 1

   * - bytes
     - field
     - required value
   * - 0 to 1
     - sectionId (15:4), rb (3), symInc (2), startPrbu bits 9:8 (1:0)
     - rb 0, symInc 0
   * - 2
     - startPrbu bits 7:0
     -
   * - 3
     - numPrbu
     - 0 stands for all 273 PRBs
   * - 4
     - udCompHdr
     - 0x91 (9-bit mantissas, block floating point)
   * - 5
     - reserved
     - not checked

A section covers PRBs startPrbu to startPrbu + count - 1, where count is numPrbu, or 273 when numPrbu is 0, and it holds 6 + 28 x count bytes. The eAxC ID selects the cell and antenna through ``EAXC_MAP``. The cell is eAxC ID bits p + 2 to p for the cell position p, and the antenna is bits q + 1 to q for the antenna position q. Bits above bit 15 read as zero, and other bits of the ID are ignored.

Section beats
~~~~~~~~~~~~~

A section that passes every check below goes to its cell's feed as one header beat followed by its PRB bytes in the Section link format of the Interface manual. The header beat carries the antenna, symbolId, the slot in the frame (2 x subframeId + slotId), startPrbu, count and frameId. A section that the message's ``uplane_tlast`` cuts short ends with ``ul_last`` on the beat that holds its last byte. If that beat would complete the PRB that the cut leaves short (the fourth or seventh beat of a PRB pair), the section ends on the beat before instead, so the partition writes only its whole PRBs. The beat before a completing beat is therefore sent only once the queue holds the rest of that PRB or the end of the message. The parser takes U-plane beats into a four-beat queue, and ``uplane_tready`` is a flop that is high while the queue has room. It sends one section at a time, one beat a cycle. The message header and the first section header are read together in one cycle, so a message costs no cycle beyond its beats. The checked beats leave through a two-entry skid buffer with one valid flop for each feed, which drive the eight ``sec_valid`` lines. Its ready is the inverse of its spare flop, so a feed's ready goes only into the skid buffer's own flops and never into the header checks. Dropped beats pass the skid buffer without a valid flag. One symbol of a 273-PRB carrier on eight cells in the required order (1,120 single-section messages of at most 8 PRBs) takes 31,712 beats and 31,717 cycles, which is 84% of the 37,946-cycle symbol.

Drops and counts
~~~~~~~~~~~~~~~~

The header checks are made in the order of the table, and the first that fails decides. The last two rows concern where the message ends, and they are counted once for the message in addition to any earlier row. A dropped message or section adds nothing further. A message that ends with or inside a section header counts once in ``MALFORMED``. A section of a disabled cell that the message end cuts counts once in ``DISABLED`` and once in ``MALFORMED``.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - counter
   * - message shorter than 18 bytes
     - message dropped
     - ``MALFORMED``
   * - ecpriMessage not 0
     - message dropped
     - ``OTHER_TYPE``
   * - any other message header field outside its required value
     - message dropped
     - ``MALFORMED``
   * - section header with udCompHdr other than 0x91, rb 1 or symInc 1
     - section and the rest of the message dropped
     - ``MALFORMED``
   * - startPrbu + count above 273
     - section and the rest of the message dropped
     - ``MALFORMED``
   * - section longer than what is left of ecpriPayload
     - section and the rest of the message dropped
     - ``MALFORMED``
   * - message ending with the section header
     - section dropped
     - ``MALFORMED``
   * - cell not enabled in ``CELL_ENABLE``
     - section dropped, later sections of the message still checked
     - ``DISABLED``
   * - message ending inside a section
     - section sent up to the cut
     - ``MALFORMED``
   * - message ending after ecpriPayload has been used up, or before it has
     - sections inside both sent
     - ``MALFORMED``

Sections with more than 8 PRBs are valid and are sent, and each is counted as an order break.

Order breaks
~~~~~~~~~~~~

``ORDER_BREAK`` counts each sent section that breaks the required U-plane order of the integration notes. A section breaks it when its count is above 8, when more than one cell was enabled as it was checked and the previous sent section was for the same cell, or when its startPrbu differs by more than 8 from the cell's lead PRB. The lead PRB of a cell is the highest startPrbu of its sent sections since the first one of the current symbolId. A section with another symbolId starts a new lead. A section is compared with the lead of the cell's earlier sent sections. The previous sent section is the last section sent for any cell, across messages. The lead runs per symbolId, so when a cell's consecutive sections of one symbolId come from different slots, the first of the later slot can count as a break. A break costs throughput only.

Feed links
~~~~~~~~~~

Each partition has its own ``urc_feed_link``. It holds the top's launch flops of ``ul_valid``, ``ul_data``, ``ul_last`` and ``cfg_valid``, ``cfg_data``, and the capture flops of ``ul_ready``, ``cfg_ready``, ``re_`` and ``cfg_rvalid``, ``cfg_rdata``. Each stage of the section link is a two-entry skid buffer. The combined-beat and configuration links carry at most one beat every 16 cycles and one byte every three cycles, so each of their stages is a single register that takes a beat only while it is empty. Every ready is a flop output. Bit k of the ``urc_top`` parameter ``FEED_SLICES`` adds a second stage to each of partition k's links. It is set for every partition whose feed runs more than 400 um from the hub. The default (0x70) slices the feeds of ``u_part4``, ``u_part5`` and ``u_part6``, which measure 515, 773 and 571 um in the top floorplan. The flops of each link's first stage belong in the hub, because the parser, the merge and the bridge reach them in the same cycle, and a slice belongs where the feed turns, so that no stage drives more than 400 um. A slice adds one cycle of latency and changes nothing else. Each link takes the core reset through a flop of its own, placed with the link, because the reset would otherwise cross the die into the skid buffers' ready flops in the same cycle. The links therefore enter and leave reset one ``clk_core`` edge after the rest of the core side.

Output merge
~~~~~~~~~~~~

Each partition's combined beats enter a pairing stage of two registers. The first beat of a pair is held in the low register together with its symbol and subcarrier, and the second goes to the high register with its ``re_last`` flag. The pair is then offered to the arbiter as one demapper beat. The first beat gives ``dm_data`` bits 63:0 and ``dm_sc``, and the second gives bits 127:64 and ``dm_last``. The stage's ready toward the feed link is a flop, and it is low while a pair is on offer, because the low register is part of the pair. A pair never spans two blocks, since a block has twelve beats and block 136 has six.

The arbiter has one grant slot a cycle, and the slots rotate over the partitions in a fixed order (0 to 7, from a free-running counter). A partition whose slot comes while it offers a complete pair is granted; otherwise the slot stays unused. A fixed rotation, unlike a round-robin that skips idle partitions, gives each partition's pairs the same delay, so the beats of a block leave on the demapper link 32 cycles apart exactly as the partition sends them, and the RE interval seen at ``dm_`` is that of the partition. The grant is registered, so the 145-bit selection of the granted pair starts from flops. The selected pair enters a two-entry skid buffer at the ``dm_`` port on the next edge, which also frees the partition's pairing stage. Every ``dm_`` output comes from a flop and ``dm_ready`` goes only into flops. While the skid buffer is full, the granted pair waits in the selection stage and no new grant is made.

Beats of different cells leave in grant order and can interleave anywhere, within blocks too. The pairs of one cell leave in the order in which its partition sent them, so the beats of a block are consecutive among that cell's beats and ``dm_last`` marks the last beat of each block. A block of twelve beats gives six demapper beats and block 136 gives three.

A partition sends a combined beat at most once every 16 cycles, so the eight partitions together offer at most one pair every four cycles, a quarter of the link's rate. While ``dm_ready`` is high, a pair waits at most for one turn of the slots. It is granted at most eight cycles after the edge that takes its second beat and is taken by the demapper at most ten cycles after that edge. The stage's ready is low for at most nine cycles after the second beat, which is less than the 16 cycles between partition beats, so a partition never waits on the merge while the demapper is ready. While ``dm_ready`` is low the skid buffer, the selection stage and then each pairing stage fill, and the feed links and partitions hold their beats.

.. list-table:: Merge registers
   :header-rows: 1

   * - stage
     - contents
     - flops
   * - pairing stage (x8)
     - two beats, symbol, subcarrier, last flag and three control flops
     - 148 each, 1,184 in all
   * - grant
     - one-hot grant, its valid flag and the partition granted last
     - 12
   * - skid buffer at the ``dm_`` port
     - two 148-bit entries and three control flops
     - 299

Global registers
~~~~~~~~~~~~~~~~

The global page lies at byte address 0x000. Word w is at byte address 4 x w. Unlisted words read zero and ignore writes. Bits outside the listed fields read zero and ignore writes. Every register is on the core side and returns to its reset value with the core reset.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``IDENTITY``
     - RO
     - 0x55524301
     - block identification
   * - 0x01
     - ``CELL_ENABLE``
     - RW
     - 0
     - 7:0 bit k set when cell k is enabled
   * - 0x02
     - ``EAXC_MAP``
     - RW
     - 0x0400
     - 3:0 antenna position q, 11:8 cell position p
   * - 0x08
     - ``MALFORMED``
     - RW1C
     - 0
     - 15:0 malformed messages and sections, saturating
   * - 0x09
     - ``OTHER_TYPE``
     - RW1C
     - 0
     - 15:0 messages of another type, saturating
   * - 0x0A
     - ``DISABLED``
     - RW1C
     - 0
     - 15:0 sections for cells not enabled, saturating
   * - 0x0B
     - ``ORDER_BREAK``
     - RW1C
     - 0
     - 15:0 sent sections that break the required order, saturating

A write of any value to a counter clears it. An event in the same cycle as the clearing write is counted, so the counter then reads 1. A change of ``CELL_ENABLE`` or ``EAXC_MAP`` applies from the next section that the parser checks.

AHB-Lite port
~~~~~~~~~~~~~

The slave decodes ``ahb_haddr`` bits 11:8 as the page. Page 0 is the global page and page k + 1 is the 64-word register page of partition k. Pages 9 to 15 are not mapped. Bits 1:0 of the address are ignored.

Every access goes through the bridge's request and acknowledge handshake, so it has at least one wait state. In the data phase ``ahb_hreadyout`` stays low until the core side has acknowledged, and a new request is raised only once the previous handshake has closed. At the specified clocks, with transfers back to back, no reset and a partition that raises ``cfg_ready`` in alternate cycles outside a read, a data phase lasts at most 8 ``clk_fab`` cycles for a global access, 13 for a partition write and 14 for a partition read, and the longest seen in simulation were 8, 12 and 14. On the core side a partition write sends the command byte and four data bytes over the configuration bus, and is acknowledged when the last byte has entered the command queue in the hub. The feeds' ``cfg_ready`` is registered in the hub and ``cfg_valid`` leaves it from a flop, because both cross the die. The queue sends a byte only after two cycles without one, so the registered ready is still true when the byte reaches its feed, since a feed's ready falls only after it takes a byte. The configuration bus therefore carries at most one byte every three cycles. A partition read sends the command byte and is acknowledged when the fourth byte has returned. Only the addressed partition returns bytes, so the eight read returns are merged without the page and registered in the hub before use. Writes and reads are performed exactly once and in the order of the AHB-Lite transfers.

An access completes with the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high) and changes nothing in these cases:

* ``ahb_hsize`` is not 2 (a byte or halfword access, to any page),
* the page is not mapped,
* the core side is in reset when the address phase is taken,
* the core side enters reset before it has acknowledged the access.

Requests that meet are resolved as below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter write and counted event in one cycle
     - the counter reads 1
   * - global configuration write while sections pass the parser
     - sections checked after the write use the new value
   * - partition write followed by a read of the same word
     - the read returns the written value, because both pass the same feed in order
   * - core reset arriving with an access open
     - ERROR, unless the acknowledge had already reached the fabric side, in which case OKAY and the register then returns to its reset value
   * - fabric reset arriving with an access open
     - the core side completes the access and its acknowledge is discarded, and the next access waits until the handshake is idle
   * - address phase in the cycle after a reset ends
     - the block takes an address phase from the third ``clk_fab`` edge after ``rst_fab_n`` rises, when ``ahb_hreadyout`` is high

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Parser, feed links, output merge, global registers and the bridge's core side return to reset, and so do the partitions through their own synchronizers. ``uplane_tready`` and ``dm_valid`` are low from the first ``clk_core`` edge after ``rst_core_n`` falls until the first cycle after release, and every partition link valid and ready from the second edge until the second cycle after release. The U-plane source must restart at a message boundary. The fabric side keeps running and answers every global or partition access with ERROR, also while ``clk_core`` is stopped, until four ``clk_core`` cycles after the core side has left reset. A request that is already raised when the core side leaves reset is neither performed nor acknowledged, and the fabric side withdraws it.
   * - ``rst_fab_n``
     - The AHB-Lite slave returns to idle with ``ahb_hreadyout`` and ``ahb_hresp`` low, and no new request reaches the core side. A request already raised stays raised until the core side acknowledges it. Core registers, counters and traffic are not affected.

Both resets are asserted asynchronously and released on the second clock edge of their own domain. In test (``test_mode`` = 1) the reset ports drive the logic directly, apart from the feed links' reset flops, which are scan flops.

Test
~~~~

Top chain i is ``scan_in[i]`` to ``u_part0.scan_in[i]``, ``u_partk.scan_out[i]`` to ``u_partk+1.scan_in[i]`` and ``u_part7.scan_out[i]`` to ``scan_out[i]``. The top's own flops are stitched in front of ``u_part0`` after placement. The top's clock gates sit on wide register banks (skid buffers, pairing registers and the parser's stages), and their test enable is ``scan_en``.
