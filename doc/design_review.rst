Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it: ordinary operation, limits and mode changes, and the budgets. A second review of the plan added rows DR-18 to DR-21. Each row gives the failing case, its severity, the fix that the specification now carries (or the reason for none) and the bench run or flow run that covers it. A run named ``part:NAME`` is a run of the partition's testbench and ``top:NAME`` one of the top's; the runs are described in the verification plans.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A section belongs to one antenna, so all its PRBs go to one single-port sample bank, which takes a PRB in 6 cycles while the link brings one in 3.5 beats. Sent antenna by antenna or cell by cell, a symbol takes 52,000 to 59,000 cycles against 37,946.
     - serious
     - The required U-plane order (sections of at most 8 PRBs, consecutive sections for different cells, antennas of a cell within 8 PRBs) and a 16-beat input FIFO in ``urc_decompress``.
     - ``top:workload`` (``symbol_cycles``), ``top:serial``
   * - DR-2
     - A DU sends cell 0's whole symbol before cell 1. Partition 0's window fills and the shared ``uplane_tready`` follows one engine, so eight cells take about 223,000 cycles a symbol.
     - serious
     - The cell rotation of the required order, with the parser counting sections that break it.
     - ``top:serial``
   * - DR-3
     - At N = 3 the rotation returns to a block after 40 cycles, before its write-back, and at N = 1 a symbol needs 65,520 cycles.
     - serious
     - An issue interval, latency bound and update count for each N, a 40-cycle factor-bank frame, and N = 3 only with 8-cycle rows.
     - ``part:workload`` figures, elaboration check of ``urc_pkg``
   * - DR-4
     - With the window full the applier waits for the engine, so a run-average RE interval reads 10.
     - serious
     - ``re_cycles`` is the spacing of consecutive REs of one block with ``re_ready`` high, and ``symbol_cycles`` holds the carrier rate.
     - ``part:workload``, ``top:workload``
   * - DR-5
     - A cell enabled between the antenna sections of PRBs 84 to 104 leaves blocks 42 to 52 short of two antennas, and under a plain drop rule every later PRB for those slots is dropped until a reset.
     - serious
     - A PRB that meets an older incomplete block retires it (combined with missing antennas as zero, no updates, counted). Only PRBs older than the block in their slot are dropped, and only whole PRBs are written.
     - ``part:window``
   * - DR-6
     - A silent antenna lets its scale term decay to one LSB in about 1,200 updates, where an unnormalized seed table is 88% wrong, and full-scale input near a forgetting factor of 1 overflows 18 bits.
     - serious
     - Leading-zero normalization before the seed table, a clamp floor and saturation with a count, and 12-cycle rows.
     - ``part:range``, engine unit bench
   * - DR-7
     - With two CDM groups without data the DMRS is 3 dB above the data, so a combiner trained on the unscaled sequence slices 64QAM levels 5 and 7 as 3 and 5.
     - serious
     - A CDM-groups register and a reference scaled by 1 or the square root of 2.
     - ``part:boost``
   * - DR-8
     - Two UEs in one slot at 64QAM and 16QAM get wrong decision-directed references under one modulation order.
     - serious
     - A modulation order for each block, switched at a slot boundary.
     - ``part:modulation``
   * - DR-9
     - PRBs moved from UE A to UE B between slots train on A's weights before B's DMRS.
     - serious
     - A block's factor is initialized at its first update on a DMRS symbol of the slot, and earlier symbols get no updates.
     - ``part:slots``
   * - DR-10
     - Three partitions' links need more than the vertical tracks of a 12 um channel.
     - serious
     - E5 and E6 feeds on M7 over W4 and W5, partitions below the hub placed MX, a byte-wide configuration bus (169 wires a partition), and only clock, reset, test and scan in the column channel.
     - top floorplan check, top global and detailed route of run 080 (347 overflow at global route, most of it in one gcell column over W4, and no violation after detailed routing)
   * - DR-11
     - The section header has no slot, and the application header's slotId counts within a subframe, so subframe 3 slot 1 would seed the DMRS with 1 instead of 7.
     - minor
     - Slot = 2 x subframeId + slotId, carried in the ``ul_`` header beat.
     - ``part:slots``, ``top:subframes``
   * - DR-12
     - The last pair of blocks in a three-block group revisits each block after 40 cycles, so ``update_cycles`` reads 20.2.
     - minor
     - A sliding window of three blocks that takes the next ready block, from the next symbol too.
     - ``part:workload``
   * - DR-13
     - ``ul_`` had no antenna, start PRB, symbol or slot, so the first PRB of a section could not be placed.
     - minor
     - One header beat per section.
     - every partition run
   * - DR-14
     - The far end of E6 is about 650 um from the hub, not 500.
     - minor
     - At most 400 um of buffered wire per cycle, and a register slice on a longer feed.
     - top placement timing (not yet run flat)
   * - DR-15
     - Hold buffers, taps and the clock tree add a point or two of utilization after the 46% start.
     - minor
     - 46% is taken on the synthesized netlist, and the final figure is reported beside it.
     - floorplan check script (45.9% at the start), sign-off run of run 063 (48.7% routed)
   * - DR-16
     - A halfword write to 0x202 also wrote the undefined lower half of the word.
     - minor
     - Any access narrower than a word completes with an ERROR response and changes nothing.
     - ``top:registers``
   * - DR-17
     - A counter read while it moves from 0x00FF to 0x0100 could return 0x01FF.
     - minor
     - Every register that core logic reads or updates lives on the core side behind one handshake.
     - ``top:registers`` and ``top:malformed`` (counter reads in traffic), crossings check (not yet run)
   * - DR-18
     - In a TDD cell with uplink in slots 4 and 9, antenna 3's last section of slot 4 is lost. Its blocks are retired only when slot 9's PRBs need their window slots, 2 ms late and tagged with the wrong slot's symbol.
     - serious
     - A retire timer in each partition (``RETIRE_TIMEOUT``) retires every incomplete block once no PRB has arrived for the set time.
     - ``part:window``
   * - DR-19
     - Losing antenna 3's DMRS section for PRBs 0 to 7 retires blocks 0 to 3 without updates, so their factors are never initialized in that slot, and after power-up symbols ahead of the first DMRS are combined with undefined SRAM contents.
     - serious
     - Per-block flags: valid since reset (zero weights while clear) and initialized in this slot (kept as the slot identity in the factor word). A block is initialized at its first update on any DMRS symbol of the slot, and decision-directed updates before it are skipped.
     - ``part:slots``
   * - DR-20
     - A read of a global register while the core side is in reset never gets an acknowledge, so HREADYOUT stays low, and a boot processor that releases the core reset over the same bus hangs.
     - serious
     - Every access that needs the core side, global or partition, completes with ERROR while ``clk_core`` logic is in reset, including one open when the reset arrives.
     - ``top:core_reset``
   * - DR-21
     - The modulation table is nine words with no completion mark, so a table half written at a slot boundary takes effect half new and half old.
     - serious
     - A commit register written last with the slot number. The whole table is copied at the first block taken from that slot, and without a commit the table in use stays.
     - ``part:modulation``
