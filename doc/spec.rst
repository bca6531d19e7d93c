Gordonite-URC specification
===========================

Gordonite-URC is the uplink U-plane RLS combiner of an O-RAN distributed-unit accelerator. It serves eight 100 MHz cells of four receive antennas each, at 30 kHz subcarrier spacing (273 PRBs, 14 symbols a slot, 20 slots a frame). For every resource element it combines the four antennas' samples with a weight vector that an inverse QR-RLS update adapts, first on the DMRS and then on the slicer's decisions, and it returns one combined RE to the demapper.

The top level ``urc_top`` parses O-RAN U-plane sections from the fronthaul MAC, steers each cell to its own partition, merges the combined REs of all cells onto one demapper link and holds the AHB-Lite configuration port. The partition ``urc_part`` is hardened once and placed eight times (``u_part0`` to ``u_part7``). Ports, registers and link formats are given in the Interface manual; this document gives the function behind them, the fixed-point arithmetic, the schedule, and the floorplan and clocking.

The RTL of commit ``104cf9a`` is frozen. Any RTL change needs a reason from a report, a review row or a failing test, and the bench's coverage check runs with every landing.

.. contents::
   :local:
   :depth: 1

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 0.941 ns (1.0625 GHz)
     - every partition, the parser, the feed links, the output merge and the core side of the AHB-Lite bridge
   * - ``clk_fab``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave and the fabric side of the bridge

The two clocks are asynchronous. Each has its own active-low reset port. A reset is asserted asynchronously and released through a two-stage synchronizer (``urc_reset_sync``) in its own domain, and every partition synchronizes ``rst_core_n`` again at its own boundary. All other flops have a synchronous reset or none, because the kit's scan flop has no asynchronous reset. In test (``test_mode`` = 1) the reset ports drive the logic directly. There are two modes: ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1, both clocks at 100 MHz).

Partition data path
-------------------

A partition receives sections on ``ul_``, expands the PRBs into four sample banks, combines each two-PRB block with its weights and returns the combined REs on ``re_``. The units and their interfaces are below. Every interface is synchronous to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``urc_decompress``
     - ``ul_`` port flops, 16-beat input FIFO, header decode, BFP expansion, one sample word a cycle to the sample buffer
   * - ``urc_sample_buffer``
     - four ``urc_sram_256x64`` banks, one per antenna; the ring of 21 block slots with its wait, retire and drop rules; the block-ready queue
   * - ``urc_sequencer``
     - takes ready blocks, runs the combine pass and then the updates of up to three blocks in rotation, owns the factor-bank frame, generates the DMRS reference, keeps the per-block valid flags
   * - ``urc_rotation_engine``
     - one rank-one inverse QR-RLS update per issue, fixed latency, with ``urc_reciprocal``
   * - ``urc_factor_store``
     - four ``urc_sram_256x128`` banks holding one 512-bit factor word per block
   * - ``urc_weight_apply``
     - combines the REs of a block with its weights, slices the even REs, and drives the ``re_`` port flops; contains ``urc_slicer``
   * - ``urc_part_regs``
     - configuration bus slave and the partition registers

Sample buffer write stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

``urc_decompress`` sends each whole PRB as six words, in order, on a valid/ready stream: ``prb_valid``, ``prb_ready``, ``prb_antenna[1:0]``, ``prb_symbol[3:0]``, ``prb_slot[4:0]`` (slot in the frame), ``prb_frame[7:0]``, ``prb_index[8:0]`` (PRB number), ``prb_word[2:0]`` (0 to 5) and ``prb_data[63:0]`` (REs 2w and 2w + 1 of the PRB). The sample buffer takes its wait, retire or drop decision on word 0 and applies it to all six.

Block-ready queue
~~~~~~~~~~~~~~~~~

``urc_sample_buffer`` offers each block that is complete, or that it retires, on ``blk_valid``/``blk_ready`` with ``blk_slot[4:0]`` (window slot), ``blk_index[7:0]``, ``blk_symbol[3:0]``, ``blk_frame_slot[4:0]``, ``blk_frame[7:0]`` and ``blk_retired``. Blocks are offered in the order in which they became ready. The sequencer returns a slot with a one-cycle ``free_valid`` and ``free_slot[4:0]`` once the block has been combined and its last update written back. The sample buffer also gives one-cycle ``dropped_pulse`` and ``retired_pulse`` outputs for the status counters and takes ``retire_timeout[19:0]`` from the registers.

Sample read port
~~~~~~~~~~~~~~~~

The sequencer owns one read port of the sample buffer, shared by its own update fetches and the weight applier's: ``smp_rd_valid`` and ``smp_rd_addr[7:0]`` (12 x slot + word, word 0 to 11) give ``smp_rd_data[255:0]`` exactly three cycles later, antenna a in bits 64a + 63:64a. Words of a PRB that is absent from a retired block read zero. A read always wins the bank port, and a write waits for the next cycle.

Update issue
~~~~~~~~~~~~

The sequencer issues an update to ``urc_rotation_engine`` with a one-cycle ``upd_valid`` and ``upd_block[7:0]``, ``upd_x[127:0]`` (antenna a's RE in bits 32a + 31:32a), ``upd_ref[31:0]`` (the reference RE), ``upd_init`` (initialize the factor first), ``upd_dd`` (the reference is a slicer decision), ``upd_slot_id[12:0]`` ({frame, slot}, kept in the word at initialization) and ``upd_error[7:0]`` (the slicer error of that RE). The engine reads the factor word ``ENGINE_READ_CYCLE`` cycles after ``upd_valid`` and offers the new word ``ENGINE_WRITE_CYCLE`` cycles after it on ``wb_valid``, ``wb_block``, ``wb_data[511:0]``, ``wb_dd`` and ``wb_error[7:0]``. The sequencer turns ``wb_valid`` into the factor store's write enable. Both constants stand in ``urc_pkg``.

Factor store
~~~~~~~~~~~~

``urc_factor_store`` has one read request (``fs_rd_valid``, ``fs_rd_addr[7:0]``, data on ``fs_rd_data[511:0]`` three cycles later) and one write request (``fs_wr_valid``, ``fs_wr_addr[7:0]``, ``fs_wr_data[511:0]``) per cycle, at most one of the two. Bank j holds bits 128j + 127:128j of the word. The sequencer places every access in a fixed slot of a 40-cycle frame, so no two meet.

Factor word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - values
     - bits
     - content
   * - 0 to 3
     - 71:0
     - real scale terms, one per antenna
   * - 4 to 15
     - 287:72
     - six complex off-diagonal terms, real part first
   * - 16 to 23
     - 431:288
     - four complex weights w0 to w3, real part first, two's complement with 14 fraction bits
   * - state
     - 511:432
     - block state kept by the engine; bits 444:432 hold the slot identity of the last initialization

Combined output
~~~~~~~~~~~~~~~

The combined RE of subcarrier k is y = sum over antennas of conj(w_a) x_a, formed exactly and then shifted right by 14 bits (truncation toward minus infinity) and saturated to 16 bits in each part.

Revision A: rounding of the combined output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A rounds each part of the combined RE half to even instead of truncating it, and leaves the rest of the partition and the top as in the base. It is kept as a patch on the base RTL and testbench in ``eco/a/``, which ``make eco-a-source`` applies to a copy in ``build/eco_a/source``. The reference model gives it with ``Partition(revision="a")``.

Each part of y is a 37-bit sum. Its truncated value q = y >> 14 is the base's result before saturation, and the dropped bits r = y[13:0] are the fraction r / 16384 of an LSB. The rounded value is q + 1 when r is above 0x2000, or when r equals 0x2000 and q is odd (y[14] set), and q otherwise. The rule acts on the two's complement bits, so it holds unchanged for a negative sum, where q is the integer at or below the sum. For example -2.5 gives q = -3 and r = 0x2000 and rounds to -2. The increment is added to q at 24 bits, one bit wider than q, and the result is then saturated to -32768 to 32767. A tie just below full scale (32,767.5) therefore rounds up to 32,768 and saturates to 0x7FFF, and never wraps to 0x8000. At the negative end -32,768.5 rounds to the even -32,768, which is in range, and -32,768.75 rounds to -32,769 and saturates to -32,768.

For the same sum a part of revision A equals the base's or exceeds it by one, and the saturated values are the same. The slicer and ``PEAK_ERROR`` take the rounded parts, so a decision, a decision-directed reference or a slicer error can differ from the base's where a part lies within one LSB of a threshold, and the weights of later symbols can differ with it. The rounding is done in the stage of the shift and saturation, so latency, port timing and registers do not change.

.. list-table:: Directed values of revision A (y in LSBs of the output, one unit of the sum is 1/16384)
   :header-rows: 1

   * - y
     - sum
     - base
     - one unit below
     - at y
     - one unit above
   * - 0.5
     - 8,192
     - 0
     - 0
     - 0
     - 1
   * - -0.5
     - -8,192
     - -1
     - -1
     - 0
     - 0
   * - 2.5
     - 40,960
     - 2
     - 2
     - 2
     - 3
   * - 3.5
     - 57,344
     - 3
     - 3
     - 4
     - 4
   * - -2.5
     - -40,960
     - -3
     - -3
     - -2
     - -2
   * - -3.5
     - -57,344
     - -4
     - -4
     - -4
     - -3
   * - 32,766.5
     - 536,846,336
     - 32,766
     - 32,766
     - 32,766
     - 32,767
   * - 32,767.25
     - 536,858,624
     - 32,767
     - 32,767
     - 32,767
     - 32,767
   * - 32,767.5
     - 536,862,720
     - 32,767
     - 32,767
     - 32,767
     - 32,767
   * - -32,767.5
     - -536,862,720
     - -32,768
     - -32,768
     - -32,768
     - -32,767
   * - -32,768.5
     - -536,879,104
     - -32,768
     - -32,768
     - -32,768
     - -32,768
   * - -32,768.75
     - -536,883,200
     - -32,768
     - -32,768
     - -32,768
     - -32,768

The flow's synthesis of the patched RTL (``make eco-a-synth``, into ``build/eco_a/urc_part``) gives 72,309 cells in the hierarchy total of ``report/synth_stat.txt``, against 72,087 for the base synthesized the same way (``make part-synth PART_DIR=build/eco_a/base_part``), both with the eight macros. The ``urc_weight_apply`` module itself grows from 7,862 to 8,045 cells, 183 more, and no flop is added. The other 39 are in ``urc_sequencer``, whose RTL is unchanged but which ABC maps differently in the second run. The 183 cells are above the plan's 100 to 150 because ABC maps the whole applier again. The cells that the change adds to the routed partition are counted on that database.

Revision B: threshold on decision-directed updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B does not write back a decision-directed update whose slicer error exceeds a threshold that software sets in ``DD_THRESHOLD`` (Interface manual, Partition registers). The rest of the partition and the top are as in the base. The revision is kept as a patch on the base RTL and testbench in ``eco/b/``, which ``make eco-b-source`` applies to a copy in ``build/eco_b/source``. The reference model gives it with ``Partition(revision="b")``.

The compared error is the slicer's error magnitude of the update's RE, the measure that ``PEAK_ERROR`` reports: the sum of the absolute differences between the parts and their decisions, divided by 16 with truncation and saturated at 255. The engine already carries each update's ``upd_dd`` and ``upd_error`` to its write-back as ``wb_dd`` and ``wb_error``, so no flag is added. In the cycle of ``wb_valid`` the sequencer raises ``fs_wr_skip`` when ``wb_dd`` is set and ``wb_error`` is above the threshold in use, and ``fs_wr_valid`` stays ``wb_valid``. The factor store then makes no request: the skip clears the D inputs of the existing chip-enable and write-enable registers of each bank, so their paths to the macros do not change. The address select keeps ``fs_wr_valid``, since no read is placed in a write-back's slot, and a skipped write-back leaves the address register with the write address, which no access uses. In the first build of the revision (run 096) the skip also gated the address select, whose 32 registers across the four banks the eco then had to rebuild, with setup at -151.4 ps. An update on a DMRS symbol is never skipped. An error of 255 never exceeds a threshold of 255, so revision B behaves as the base until the field is written.

A skipped update is issued and computed as any other and ends its flight at ``wb_valid``, so the issue rate, the window and the return of sample slots are as in the base. Only its word is not written, and the block's next update reads the word that the last written update left. Its reciprocal clamps still count in ``CLAMPS``.

A write to ``DD_THRESHOLD`` lands in the written field and leaves it pending. The threshold in use is loaded from the written field at the first block taken after the write whose frameId or slot in the frame differs from that of the block taken before it, and the pending flag is then cleared. A cell that uses one slot number in every frame thus applies a value written between two of its slots from the first block of the later one. Because frameId has 8 bits, a block whose frameId and slot in the frame equal those of the last take, after a pause of a multiple of 256 frames, does not apply the value. After a reset no block counts as taken before, so a write made ahead of traffic applies from the first block. A second write before the change replaces the pending value. Blocks of two slots can share the window, so the take of that first block also waits until the sequencer holds no block and no update is in flight. Every write-back of the earlier blocks is therefore judged against the old value, and the model predicts every skip. The wait happens once for each applied write. With ``re_ready`` high it is at most the updates of the five blocks that the sequencer can hold, 30 at N = 1, which take 1,200 cycles, and the 57 cycles from the last decision to its write-back. The sample window keeps filling meanwhile.

A write that takes effect in the cycle in which the sequencer decides to take the first block of a slot applies from the slot after it. A write in the cycle of the change leaves its own value pending. A reset, of the core or of the partition alone, returns the written field and the threshold in use to 0xFF and clears the pending flag, so a write pending at the reset is lost.

The new flops sit on the ungated clock, as the plain registers of ``urc_part_regs`` do. All but the frameId of the last take have synchronous resets, because the reset value 31 of the slot of the last take, which no block carries, alone marks that no block was taken. The flow's synthesis of the patched RTL (``make eco-b-synth``, into ``build/eco_b/urc_part``) gives these figures against the base synthesized the same way (``make part-synth``, into ``build/urc_part``), from ``report/synth_stat.txt`` and the flop cells of ``1_synth.v``.

.. list-table:: Size of revision B
   :header-rows: 1

   * - module
     - cells, base
     - cells, revision B
     - flops added
   * - ``urc_part_regs``
     - 3,259
     - 3,386
     - 30: written field 8, threshold in use 8, pending 1, slot in the frame 5 and frameId 8 of the last take
   * - ``urc_sequencer``
     - 4,626
     - 4,679
     - 1: the take decision that may apply the threshold
   * - ``urc_factor_store``
     - 19
     - 21
     - 0
   * - ``urc_part``, hierarchy total with the eight macros
     - 72,327
     - 72,456
     - 31

The change adds 182 cells and 31 flops in the three modules. The hierarchy total grows by 129 only, because ABC maps the unchanged engine, sample buffer and slicer slightly differently in the second run. It also maps the whole of ``urc_part_regs`` again, so that module grows by more than its new logic, the 30 flops with their load logic and the 13-bit compare. The plan's 100 to 200 cells assumed a flag carried through the engine, which the existing ``wb_dd`` and ``wb_error`` make unnecessary. The cells that the change adds to the routed partition are counted on that database.

Update schedule
---------------

A two-PRB block is the unit of adaptation. A 273-PRB carrier has 137 blocks, and the last holds one PRB. For each block and symbol the weight applier first combines the block's REs with the weights as they stood at the end of the previous symbol. The engine then runs one rank-one update for each even-subcarrier RE (every fourth at N = 1). The sequencer keeps a sliding window of three blocks and issues their updates in rotation. An update is issued only when its block has no update in flight, and there is no bypass from write-back to read, so a block is revisited after three issue intervals and the update latency must not exceed that.

.. list-table::
   :header-rows: 1

   * - N (``ROTATION_MULTIPLIERS``)
     - issue interval
     - latency bound
     - updates per block and symbol
   * - 1
     - 40
     - 56
     - 6
   * - 2
     - 20
     - 56
     - 12
   * - 3
     - 13, 13, 14
     - 40
     - 12

At N = 2 one update takes at most 56 cycles from its registered input to the write-back: one cycle for the input register and factor read address, two for the SRAM read and its output register, one to carry the word to the engine, four rows of 12 cycles, and two for the write-back register and the SRAM write, which leaves two cycles of margin within the three-interval revisit.

The workload of one symbol (35.7 us, 37,946 cycles at 1.0625 GHz) is 1,638 updates and 3,276 REs. At 20 cycles an update the engine needs 32,760 cycles (86% of the symbol), and at 8 cycles an RE the applier needs 26,208 (69%). Once the window is full, output follows the update rate, 24 REs in 240 cycles.

Partition size
~~~~~~~~~~~~~~

``ROTATION_MULTIPLIERS`` sets the size of the partition, because the rotation engine holds half of its cells. The requirements estimate a partition at about 28,000 cells and the top at about 14,000, which makes 238,000 cells for the chip with its eight partitions. The first synthesis of the partition gave 71,798 cells at N = 1 and 85,455 at N = 2, and N = 3 fails elaboration (Rotation engine, Schedule). The package therefore sets 1, the value nearest the estimate, and the planned partition is corrected to about 72,000 synthesized cells. The top's plan is corrected in the same way to about 17,300. The function is neither cut nor padded to meet the estimate.

.. list-table:: Size of each level in cells
   :header-rows: 1

   * - level
     - estimate
     - corrected plan
     - measured
   * - ``urc_part``
     - 28,000
     - about 72,000 synthesized at N = 1
     - 72,319 synthesized and 80,505 in the final layout (runs 101 and 102)
   * - ``urc_top`` without its partitions
     - 14,000
     - about 17,300 synthesized
     - 17,287 synthesized (run 104)
   * - chip, the top and eight partitions
     - 238,000
     - about 593,000 synthesized
     - 595,839 synthesized

The chip's measured figure is 17,287 + 8 x 72,319 synthesized cells, 2.5 times the estimate. The final layout adds about a tenth to a partition with its clock tree and hold buffers. The sign-off limits keep the estimate's ceiling as their cell setting (56,000 for the partition and 28,000 for the top, twice the estimate), and the sign-off size check allows 1.5 times that setting, so 84,000 and 42,000 synthesized cells. Both levels lie within it.

The partition's netlist divides by unit as below. Flops are counted before scan insertion (``DFFHQNx1``, and the two ``DFFASRHQNx1`` of the reset synchronizer), and the 150 clock gates count as cells of their units.

.. list-table:: Partition netlist by unit at N = 1
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``urc_rotation_engine``
     - 37,265
     - 4,450
   * - ``urc_weight_apply``
     - 9,885
     - 1,793
   * - ``urc_sample_buffer``
     - 7,245
     - 1,936
   * - ``urc_sequencer``
     - 6,543
     - 1,522
   * - ``urc_decompress``
     - 4,786
     - 1,772
   * - ``urc_factor_store``
     - 3,303
     - 1,068
   * - ``urc_part_regs``
     - 3,269
     - 774
   * - ``urc_reset_sync``
     - 6
     - 2
   * - ``urc_part`` itself (buffers and a tie cell)
     - 17
     - 0
   * - total
     - 72,319
     - 13,317

These figures come from the flow's synthesis of the frozen RTL, whose statistic keeps the hierarchy and counts every module with the slow-corner Liberty files. ``scripts/unit_sizes.py`` adds up the modules below each unit instance. They were read from the statistic of the synthesis that runs 101 and 102 were built on::

   make part-synth
   python3 scripts/unit_sizes.py build/urc_part/report/synth_stat.txt

The units add up to 72,319 cells, the figure of the partition's sign-off run in run 102. The statistic's own total of 72,327 also counts the eight SRAM macros, which the script lists apart. The same steps for the top (``make top-synth`` and the script with ``--top urc_top``) give 17,287 cells and 5,835 flops for the synthesis of run 104, with the eight partitions listed apart.

The engine's flops include two banks of updates in flight, and each bank carries a whole 512-bit factor word besides its intermediate terms. Its nine real multipliers, and the prefix adders and LVT mapping that the 941 ps period needs, make up most of its other cells. The unit sizes given in the sections on ingest and on the rotation engine come from syntheses of each unit alone with other settings, so they differ from these. The partition's outline is derived from its synthesized netlist in the partition floorplan (Core size).

Ingest and the required U-plane order
-------------------------------------

The parser forwards one section at a time at 64 bits a cycle, so the 8,736 PRBs and 1,120 header beats of a symbol on eight cells take 31,696 cycles (84% of a symbol). A partition writes its sample banks at one word a cycle, so it absorbs a PRB every 6 cycles while the link brings one every 3.5 beats. A section of 8 PRBs is 29 beats and peaks at 13 beats in the 16-beat input FIFO, which has drained before the stream returns to that cell when consecutive sections go to different cells. The order that the design requires is therefore sections of at most 8 PRBs, consecutive sections for different cells whenever more than one cell is enabled, and the four antennas of a cell within 8 PRBs of each other. Any other order loses throughput but never deadlocks, and the parser counts the sections that break it.

Reset of one domain
-------------------

A core reset (``rst_core_n``) clears every partition's window, queues, counters and per-block flags, and the top's parser, links and output merge. The SRAM contents are not cleared, and the per-block valid flags make sure that none of them is used before it is written again. No port accepts a transfer while the logic behind it is in reset: ``uplane_tready``, ``ul_ready``, ``cfg_ready`` and ``dm_valid`` are low. While the core side is in reset, every AHB-Lite access that needs it completes with an ERROR response and changes nothing, including one open when the reset arrives.

A fabric reset (``rst_fab_n``) clears only the AHB-Lite slave's state. The core side sees no request while it lasts, and a request that was open when it arrived is finished on the core side and its acknowledge discarded. Traffic on the U-plane and demapper links goes on.

.. include:: spec/ingest.rst

.. include:: spec/control.rst

.. include:: spec/engine.rst

.. include:: spec/top.rst

.. include:: floorplan_part.rst

.. include:: floorplan_top.rst
