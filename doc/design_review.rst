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
     - the top's sign-off run of run 105 (setup +15.4 ps at SS) and flat timing of both levels on it (setup +12.5 ps at SS)
   * - DR-15
     - Hold buffers, taps and the clock tree add a point or two of utilization after the 46% start.
     - minor
     - 46% is taken on the synthesized netlist, and the final figure is reported beside it.
     - floorplan check script (46.0% at the start, run 101), final layout of run 102 (48.6% of the core in cells and SRAMs)
   * - DR-16
     - A halfword write to 0x202 also wrote the undefined lower half of the word.
     - minor
     - Any access narrower than a word completes with an ERROR response and changes nothing.
     - ``top:registers``
   * - DR-17
     - A counter read while it moves from 0x00FF to 0x0100 could return 0x01FF.
     - minor
     - Every register that core logic reads or updates lives on the core side behind one handshake.
     - ``top:registers`` and ``top:malformed`` (counter reads in traffic), crossings check of the top's sign-off run of run 105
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

Late changes
------------

The plan of the two late changes (revision A, rounding of the combined output, and revision B, a threshold on decision-directed updates) was reviewed in the same way, with the requirements and the plan alone. Runs named ``part:NAME`` here are runs of the revision's own partition testbench, which the partition verification plan describes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The threshold flops join a leaf of ``urc_part_regs`` behind a clock gate that write strobes enable. That gate is shut in reset, so the field never takes its reset value and a reset cannot clear a pending write, yet scan shift still passes.
     - serious
     - New flops sit on an ungated clock, or behind a gate that is open in reset and on a configuration write, and reset and load as data-path logic. In revision B all 23 are on the ungated clock with synchronous resets.
     - ``part:threshold_reset`` with and without ``test_mode``, and the revision's four-state run on its synthesized netlist (``make eco-b-four-state``), which reads ``DD_THRESHOLD`` after reset. Both were seen to fail with the field behind such a gate.
   * - E-2
     - Round half to even takes a value in [32,767.5, 32,768) from the odd 0x7FFF up to 32,768, and with saturation judged before the rounding the output wraps to 0x8000.
     - serious
     - The increment is added with one extra bit and the sum saturated after it, and the model states the rule. The plan's 40 gates are corrected to about 100 to 150 cells.
     - the ``rounding`` run of revision A's bench (``tests/cases/part_eco_a/``), which failed on a copy of the RTL that saturates before the increment
   * - E-3
     - A threshold written in mid-traffic would reach an update that depends on the cycle of the write, so the model cannot predict the skips.
     - minor
     - The write lands in a pending field that is applied at the first block of the next slot, as the modulation table is. Blocks of two slots share the window, so the take of that block also waits until no block is held and no update is in flight.
     - ``part:threshold``, with a write in the middle of each of two slots sent back to back, seen to fail with the written value used at once and without the wait
   * - E-4
     - The reset value leaves revision B as the base only if the compared error can never exceed it.
     - minor
     - The compared error is saturated to 8 bits, and the field resets to 0xFF, which no error exceeds.
     - the eight base runs on revision B, whose vectors equal the base's (``make eco-b-base-vectors``), and ``part:threshold_limits`` with errors of 254 and 255 at a threshold of 255
   * - E-5
     - The skip decision has to reach the write-back up to 56 cycles after the RE was combined, and the plan neither defined the compared error nor counted the flops that carry it.
     - minor
     - The compared error is the measure that ``PEAK_ERROR`` reports. The engine already carries the flag and the error of each update to its write-back (``wb_dd``, ``wb_error``), so the comparison is made there. Revision B adds 23 flops.
     - ``part:threshold`` (updates under, at and over a middle threshold and over a threshold of 0), ``make eco-b-synth`` for the figures
   * - E-6
     - A gate on the macro's write-enable pin adds hold paths into the SRAM.
     - minor
     - The skip (``fs_wr_skip``) clears the D inputs of the existing chip-enable and write-enable registers of the SRAM wrappers and nothing else; the address select keeps the write-back's valid. Run 096 gated the shared write valid, which also selects the address, and its rebuilt address select missed setup by 151.4 ps.
     - revision B's partition sign-off run of run 106: hold +6.4 ps at FF on every endpoint, the macros' pins among them, and ``SIGNOFF PASS``
   * - E-7
     - New sinks on a clock leaf that also clocks port registers move the partition's boundary timing under the top's frozen tree.
     - minor
     - New flops stay off such leaves, each revision's timing views are compared with the base's at every port, and the top is signed off again on each revision's views.
     - the views' comparison at every port (A at most 2.2 ps, B at most 7.4 ps, run 107); both revisions' top sign-off runs on their own views read setup +15.4 ps and hold +4.1 ps, as the base's, and flat timing of each passes (run 107)
   * - E-8
     - The bridge might not decode the new partition word.
     - minor
     - None needed. The bridge forwards every word of a partition page and the base partition reads an unlisted word as zero, so B needs no logic at the top.
     - ``part:threshold`` and ``part:threshold_reset`` over ``cfg_``, and ``top:threshold`` on revision B's top bench, which writes and reads the field of every partition through AHB-Lite and checks the skips of cell 2 against the model (sign-off checks bench, coverage and mutants of ``signoff/urc_top_eco_b.toml``)
   * - E-9
     - The top's revision run could read the base partition's netlist and GDS and still pass.
     - minor
     - The top's revision run checks by digest that its partition netlist and GDS are the revision's own.
     - both revisions' top sign-off runs of run 107, each reading its revision's views from its own folder
