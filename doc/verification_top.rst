Top-level verification
----------------------

The top is verified by one self-checking testbench, ``urc_top_tb`` (``tb/urc_top_tb.sv``), that drives ``urc_top`` with its eight partitions at its ports only. It sends U-plane messages on ``uplane_``, configures the block over AHB-Lite on ``clk_fab``, applies back-pressure on ``dm_ready`` and compares every demapper beat with the reference model. The expected beats, register values and responses are written by ``tests/gen_top_cases.py``, which runs the model's ``Top`` class on the same messages and register writes, so the testbench holds no model of its own. The vectors are committed in ``tests/cases/top/`` and are regenerated with ``PYTHONPATH=model python3 tests/gen_top_cases.py``.

The testbench is written from the Interface manual and from the specification (Top level). It does not override parameters, reach inside the design, use DPI or write files, and it runs under Verilator (``--binary --timing``) from the repository root, once for each run, with ``+test=NAME`` and ``+period_ns`` for ``clk_core``. ``clk_fab`` runs at 2.5 ns in every run (``+fab_period_ns`` changes it), starting a third of a core cycle late so that the two clocks never share an edge at time zero. Both resets are asserted low at time zero and released after 20 core cycles.

Case files
~~~~~~~~~~

Each run has three files, read with ``$readmemh``. The first line of each is a comment naming the generator.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.axis.hex``
     - beat count, then one line per U-plane beat: ``tlast`` in bit 144, ``tkeep`` in 143:128, ``tdata`` in 127:0
   * - ``NAME.dm.hex``
     - beat count, then one line per expected demapper beat in model order: cell in 147:145, symbol in 144:141, subcarrier in 140:129, ``dm_last`` in 128, data in 127:0
   * - ``NAME.ahb.hex``
     - the run's script, one operation per line: code in 127:120, HSIZE in 118:116, the timing flag in 113, expected response in 112, address in 107:96, data in 95:64, mask in 63:32, a further value in 31:0

The script runs on ``clk_fab`` and is the only sequencer of a run.

.. list-table::
   :header-rows: 1

   * - code
     - operation
   * - 0x01, 0x02
     - AHB-Lite write or read with the given HSIZE, checking the response and, for an OKAY read, the data under the mask. A write with the timing flag set also records its wait states for the write timing check
   * - 0x03
     - read that may return either of two values (an access that a reset may have cut)
   * - 0x05, 0x06
     - write whose response may be either, then a later read that must show the written value after OKAY and the old value after ERROR
   * - 0x04, 0x11
     - counters to watch, then the watch itself: the counters are read in turn until the traffic given so far is through, and no read may fall below the previous one or pass the model's final value
   * - 0x07, 0x08, 0x09
     - release U-plane beats up to a count, wait until they are accepted, wait until a count of demapper beats has arrived
   * - 0x0A, 0x0B
     - core reset in mid-traffic with a partition write waiting on the core side, and its release
   * - 0x0C
     - fabric reset in mid-traffic with a partition write open, and its release after a given number of cycles
   * - 0x0D, 0x0E, 0x0F, 0x10
     - idle cycles, the workload figures, the chance of ``dm_ready`` high and the chance of a U-plane gap, in percent
   * - 0x12
     - read repeated until it is answered OKAY, at most 33 times, then checked (the first access after a core reset)
   * - 0x13
     - read of a global register, checked against the value in the data field, with ``rst_core_n`` asserted as its data phase ends, then a write of the mask field's value to the address in the low bits of the further value, which must be answered ERROR
   * - 0x00
     - end of the script

Checks
~~~~~~

Expected demapper beats are found by cell, symbol and subcarrier. Beats with the same key (the same block in a later slot) are taken in model order, while the order of blocks across cells and within a cell is free, as the Interface manual states. Each error below prints a ``BENCH FAIL`` line, and a run stops after ten of them. A run passes when it ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - check
     - failure
   * - demapper data
     - a beat with no expected beat left under its key, or whose data or ``dm_last`` differ from the model
   * - block contiguity
     - a beat inside an open block that is not the same cell and symbol at the next subcarrier group (``dm_sc`` + 4)
   * - demapper protocol
     - ``dm_valid`` dropped, or any of ``dm_data``, ``dm_cell``, ``dm_symbol``, ``dm_sc``, ``dm_last`` changed, while ``dm_ready`` is low
   * - completeness
     - after the script, a U-plane beat not accepted or an expected demapper beat not received, checked 500 core cycles after the last one so that extra beats are seen
   * - core reset
     - ``dm_valid`` or ``uplane_tready`` high from the fourth core cycle of a core reset
   * - fabric reset
     - ``ahb_hreadyout`` or ``ahb_hresp`` high from the fourth fabric cycle of a fabric reset
   * - AHB-Lite response
     - a response other than the expected one, an ERROR without its first cycle (``ahb_hresp`` high with ``ahb_hreadyout`` low), or an ERROR withdrawn in its second cycle
   * - AHB-Lite wait states
     - a data phase with more than 32 wait states, well above the bound of 14 ``clk_fab`` cycles that the specification gives
   * - registers
     - read data that differ from the model under the operation's mask
   * - AHB-Lite write timing
     - a partition write with the timing flag that has no more wait states than the slowest global write with the flag in the same run
   * - watchdog
     - 20,000 core cycles with neither an accepted U-plane beat nor a demapper beat while the script waits for either, or 200 us of simulated time (``+limit_us`` changes it)

A partition write is acknowledged once its command byte and four data bytes have entered the command queue in the hub, 10 or 11 ``clk_core`` cycles after a global access that started at the same time. At the bench's clocks that is at least 9.41 ns, and less the core cycle of jitter of the request synchronizer it is still 8.47 ns, more than one ``clk_fab`` cycle, so a partition write always has more wait states than the slowest global write. The timed writes follow eight idle ``clk_fab`` cycles, so that the previous handshake has closed and does not lengthen them.

Every run ends by reading the four global counters and, on every partition, ``INCOMPLETE``, ``DROPPED`` and ``PEAK_ERROR``.

The U-plane source presents a beat only on whole cycles, never withdraws ``uplane_tvalid`` before ``uplane_tready`` and, with the chance the script gives, leaves a cycle empty before the next beat. The testbench drives and samples every port on the falling edge of its clock, half a cycle away from the edges at which the design moves.

Runs
~~~~

The signoff configuration runs the testbench once for each line below. Every run uses ``clk_fab`` at 2.5 ns.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - cell 0 alone on PRBs 232 to 272 of a symbol without updates, then a 273-PRB carrier on all eight cells in the required U-plane order over the DMRS symbol and the next, with no gaps and ``dm_ready`` high
     - every beat, zero drop and order-break counts, the figures below
     - requirement 2, DR-1, DR-3, DR-4, DR-12
   * - ``+test=serial``
     - cells 0 and 1 each send their 48 PRBs before the next cell (cell-serial order), so a partition's window fills and holds the common U-plane stream
     - every beat with no deadlock, ``ORDER_BREAK`` read during the traffic and equal to the model at the end (46)
     - DR-1, DR-2, DR-17
   * - ``+test=core_reset``
     - ``rst_core_n`` alone after about a third of the traffic, while a partition write waits on the core side. A global and a partition register are written and read during the reset. A U-plane beat (a message of another type, dropped whatever the configuration) and a partition write come in the first cycle after the release, and new traffic follows. Last, a second core reset begins as a read of ``CELL_ENABLE`` ends, so that the next access, a write to ``FORGET`` of cell 2, is taken while the previous handshake still closes and before the fabric side sees the reset
     - ERROR during the reset, OKAY or ERROR for the open write, reset values afterwards in the registers written during the reset, the first write's outcome consistent with a read-back, ERROR answers ending within 33 reads, every beat sent before the reset that does come out, every beat after it, ERROR for the write taken at the second reset and reset values after it
     - the specification (Resets), the requirements' test of each reset alone
   * - ``+test=fab_reset``
     - ``rst_fab_n`` alone for six cycles in mid-traffic, asserted two cycles into the data phase of a partition write. The U-plane stream pauses and resumes in the first cycle after the release, and a read of the written register is presented in the same cycle. ``dm_ready`` stays low for the first 500 fabric cycles, so every block buffer and output register fills, and is then high in 30% of the cycles. 40% of the U-plane beats follow a gap
     - the open write performed exactly once, the first read waiting for ``ahb_hreadyout`` and returning it, traffic and core registers untouched, the demapper protocol under stalls
     - the specification (AHB-Lite port, Output merge, Resets), the requirements' test of each reset alone
   * - ``+test=registers``
     - reset values of both pages, read-back of four registers in every partition page, writes to a read-only and an unlisted word, HSIZE 0 and 1 writes and reads to two global and two partition registers, accesses to unmapped pages, every ``MOD_NEXT`` word of cell 0 written and read back, ``MOD_COMMIT`` of cell 6 read twice without a write, twelve timed global and partition writes, counters counted, then written at the unlisted word 0x20 above each and cleared at their own
     - every response and value, ERROR and unchanged registers for narrow and unmapped accesses, counters kept by the write above them, the write timing check
     - DR-16
   * - ``+test=malformed``
     - valid traffic on cells 0 to 5 with twelve kinds of malformed message or section (among them a bad second section, a message ending after a later section header or a few bytes into one, and an ``ecpriPayload`` longer and shorter than the message), a message of another type, sections for disabled cells 6 and 7, a section cut inside its fourth PRB and a lost section. A second round on the same PRBs follows in two-section messages, and then a lone antenna's section on cell 3 after ``RETIRE_TIMEOUT`` is set to 1,000. Last, cell 0 alone, with ``RETIRE_TIMEOUT`` 1,000, takes PRBs 0 to 7 in DMRS symbol 2 of frame 20, subframe 1 slot 1, and block 0 in symbol 3, where antenna 3's message ends 24 bytes into PRB 1, inside that PRB's last beat on the section link, and then whole in symbol 4. ``dm_ready`` is high in 70% of the cycles
     - the drop counters read during the traffic and equal to the model at the end, the incomplete blocks retired by the second round and by the timer and counted in ``INCOMPLETE``, among them cell 0's block with the cut PRB, combined with zeros in its place, symbol 4 combined with the weights of the DMRS alone, the order breaks of the multi-section messages
     - the specification (Section beats, Drops and counts), DR-5, DR-17
   * - ``+test=subframes``
     - two cells with DMRS on symbol 0, their own scrambling identities and two CDM groups without data on cell 1, a new channel in each slot, eAxC IDs under ``EAXC_MAP`` 0x0008 with unused bits set, and modulation tables of all four orders committed for slot 7, with ``dm_ready`` high in 70% of the cycles. The DMRS symbol and one data symbol are sent in subframe 3 slot 1 and in subframe 9 slot 1 of the next frame, the latter with full-scale samples on cell 0. Cells 4 and 7 then take PRBs 72 to 79 in subframe 2 slot 1, the DMRS symbol and symbol 3 in frame 0 and symbols 5 and 6 in frame 8, so that only bit 3 of the frame number makes the second slot new and its data symbols come before its DMRS. Cell 4 commits a table of all four orders for that slot, in which block 37 is 256QAM, and cell 7 has scrambling identity 0x02C5. Cells 5 and 6 take PRBs 72 to 75 in the same symbols, with ``dm_ready`` high in 30% of the cycles. Cell 6 also sends one antenna of blocks 25 and 22 in frame 0, and in frame 8 blocks 25, 26 and 22, so that the retire of window slot 4 meets slot 5 while it fills and window slot 1 is retired too. Last, cell 2 alone sends block 0 in its DMRS symbol 2 and in symbols 3, 4 and 5 under a 256QAM table, whose slicer errors stay below saturation
     - every beat, so the DMRS references of slots 7 and 19 and the decision-directed symbols after them, the absence of updates in frame 8, two incomplete blocks on cell 6, every ``MOD_ACTIVE`` word of cells 0, 1 and 4, ``PEAK_ERROR`` and ``CLAMPS`` at the end. Cell 2's ``PEAK_ERROR`` is read after symbol 5 (0x0000043F), and the generator stops unless the error of symbol 4's last RE (0x0F) is below that peak
     - DR-6, DR-7, DR-8, DR-9, DR-11, ``PEAK_ERROR`` (Interface manual)
   * - ``+test=registers +test_mode``
     - the ``registers`` run with ``test_mode`` high, so the reset ports drive the logic directly
     - as ``registers``
     - the specification (Resets, test mode)

The clocks of these runs never stop, so a core reset without ``clk_core`` is tested by the bridge's unit testbench (``tests/unit/top/ahb_tb.sv``, run by ``tests/unit/top/run.py ahb``), which drives ``urc_top`` with stand-in partitions. Each of its three runs stops ``clk_core`` with the block idle and then asserts ``rst_core_n``. A read of ``IDENTITY``, a global write and a partition write and read must then end ERROR, none with a data phase over 8 ``clk_fab`` cycles, and reads after the release return the reset values. Eight more runs start from random power-up states with both resets asserted and only ``clk_fab`` running. They make the same accesses once ``rst_fab_n`` is released, and then go through the whole sequence.

The parser's unit testbench (``tests/unit/top/parser_tb.sv``, run by ``tests/unit/top/run.py parser``) compares the section beats and the counted events with the model. Besides random traffic, it sends a section cut after every byte of a PRB pair and after every byte of a last even PRB, each starting at every even byte of a U-plane beat, with and without stalls, and fails unless the model's decompressor takes exactly the whole PRBs before each cut from the expected beats. It also writes ``CELL_ENABLE`` from 0x03 to 0x01 at each of 120 consecutive cycles while a section of cell 1 and then a message of six one-PRB sections of cell 1 pass. The beats sent must be the first sections in full, every sent section after the first must be counted in ``ORDER_BREAK`` and every withheld one in ``DISABLED``, and the sweep must see every count of sent sections from 0 to 7.

Figures
~~~~~~~

The workload run prints the figures of the specification's goals, measured at the demapper port.

.. list-table::
   :header-rows: 1

   * - line
     - measured as
   * - ``FIGURE update_cycles``
     - for each cell, the steady spacing of its finished blocks (``dm_last``) in the DMRS symbol, divided by ``UPDATES_PER_BLOCK`` and averaged over the eight cells. The spacing is the least-squares slope of the blocks' finishing times against their order, with the first and last sixth left out, so the stagger of the three blocks in flight at either end does not bias it
   * - ``FIGURE rotation_multipliers``
     - ``urc_pkg::ROTATION_MULTIPLIERS``
   * - ``FIGURE re_cycles``
     - the mean spacing of consecutive beats inside a cell's block while ``dm_ready`` stays high, divided by four
   * - ``FIGURE update_latency_cycles``
     - ``urc_pkg::ENGINE_WRITE_CYCLE``, printed as it stands, since the latency itself is checked by the rotation engine's unit testbench
   * - ``FIGURE symbol_cycles``
     - cycles from the last beat of the DMRS symbol on any cell to the last beat of the next symbol. The run also prints this span divided by the updates of a carrier symbol (``UPDATES_PER_BLOCK`` for each of 136 blocks and half of it for block 136), which is the update interval including the turn from one symbol to the next
   * - ``FIGURE cycles``
     - core cycles of the whole run

Running
~~~~~~~

For a run outside the signoff command, the testbench is built with the RTL in the order of the design's file list, the kit cell models in ``tb/cells/asap7_cells.sv`` and the SRAM models in ``tb/macros/``, for example ``verilator --binary --timing --assert -O3 --top-module urc_top_tb`` followed by the files, and each run is started from the repository root as ``obj_dir/Vurc_top_tb +test=workload +period_ns=0.941``.

Results
~~~~~~~

The runs below are those of ``signoff run signoff/urc_top.toml --only bench -j 4`` (Verilator 5.046, four runs at a time) at ``ROTATION_MULTIPLIERS`` = 1. The simulator covers 2.5 to 5 us of simulated time a second depending on the machine's load, so the simulated time is the figure to budget with. The ``malformed`` row comes from the function checks (``-j 4``) on the RTL of commit ``104cf9a``, after the run gained the cut PRB of the section link.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated time (us)
     - run time (s)
   * - ``workload``
     - pass
     - 68
     - 15.8
   * - ``serial``
     - pass
     - 8
     - 2.2
   * - ``core_reset``
     - pass
     - 7
     - 1.9
   * - ``fab_reset``
     - pass
     - 8
     - 1.8
   * - ``registers``
     - pass
     - 7
     - 1.7
   * - ``malformed``
     - pass
     - 15
     - 1.8
   * - ``subframes``
     - pass
     - 13
     - 3.2
   * - ``registers`` in test mode
     - pass
     - 7
     - 1.6
   * - all eight
     -
     - 130
     - 30.9

The workload alone takes about half of the simulated time, because its two full symbols of about 32,800 cycles each are the least that gives ``symbol_cycles``. The set fits the 40 s budget of the signoff bench only while the machine is not heavily loaded.

The ``subframes`` run was later extended with cell 2's symbols (Mutants). In ``signoff run signoff/urc_top.toml -j 2 --only lock,design,bench,coverage,mutants`` it took 16 us of simulated time and 3.1 s, and the eight runs took 26.1 s together (the figure ``rtl_simulation_s``).

.. list-table:: Workload figures
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``update_cycles``
     - 39.74
     - at most 40 / N = 40
   * - ``rotation_multipliers``
     - 1
     -
   * - ``re_cycles``
     - 8.00
     - at most 8
   * - ``update_latency_cycles``
     - 51 (the package constant)
     - at most 56
   * - ``symbol_cycles``
     - 32,840
     - at most 37,946
   * - ``cycles``
     - 70,506
     -

The timed writes of the ``registers`` run had at most 5 wait states for a global write and at least 7 for a partition write.

The longest AHB-Lite data phase was 13 ``clk_fab`` cycles (12 wait states, in a read of ``u_part4`` during the ``core_reset`` run), one below the specification's bound, because the testbench leaves an idle cycle between transfers. After the core reset, the first poll was answered OKAY at once, 28 core cycles after the release. Statement coverage and gate-level runs were not repeated for this set.

Mutants
~~~~~~~

In the top's sign-off run of run 105, on the RTL of commit ``104cf9a``, the mutant check catches 30 of the 30 mutants of its full draw and 18 of 20 control mutants, one more proved equivalent in each, and the two control survivors are 100 and 104 (below). The coverage check there counts 98.39% of lines (2,201 of 2,237) and 95.33% of branches (878 of 921), and the gate-level check passes all 16 items. The rest of this section gives how the bench came to catch them.

On the earlier testbench the signoff mutant check of the top caught 25 of the 30 mutants of its full draw, short of its bar of 85%, and passed its control draw. The five survivors of the full draw and one control survivor now fail a run of the bench. Each was rerun alone on a bench built from the mutant check's netlist with the current testbench, on which the same runs pass with no mutant on.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - first failure
   * - 1
     - ``u_part4.u_decompress.hold_frame[3]`` stuck at 1
     - ``subframes``
     - data of cell 4 in symbol 6, after symbol 5 updated the weights of a slot taken as initialized
   * - 10
     - ``access_word[5]`` stuck at 0 in the clear of ``OTHER_TYPE``
     - ``registers``
     - ``OTHER_TYPE`` read 0 after the write above it, 2 expected
   * - 11
     - clock of ``u_part0.u_regs.g_word[3].u_next_gate`` stuck at 0
     - ``registers``, ``subframes``
     - ``MOD_NEXT`` word 3 of cell 0 read back wrong, ``MOD_ACTIVE`` word 3 wrong
   * - 16
     - partition write acknowledged after its first data byte
     - ``registers``
     - write timing, partition writes at 5 wait states against 5 for a global write
   * - 18
     - ``u_part4.u_regs.mod_active[74]`` stuck at 0
     - ``subframes``
     - data of block 37 of cell 4 in symbol 5, whose weights were updated with decisions of another order
   * - 99 (control)
     - ``write_strobe`` stuck at 1 in the commit of ``u_part6``
     - ``registers``
     - ``MOD_COMMIT`` of cell 6 read 0x8000001F, 0 expected

Four control mutants then still passed every run: 93 (the symbol compare of the peak slicer error in ``u_part2``), 100 (the DMRS generator's ``done`` in ``u_part7``), 104 (the skid symbol of the weight applier in ``u_part5``) and 108 (a window slot constant of the retire in ``u_part6``). The numbers are those of the check's draw in the runs below.

The function checks were run again as ``signoff run signoff/urc_top.toml -j 3 --only lock,design,bench,mutants,coverage``, once on the testbench and vectors of commit ``08ce571`` and once after the runs below were added, and within ``make ci`` on the final vectors. The figures after are those of ``make ci``, and the second run differs from them only in mutant 108, which it ran before the ``subframes`` run below was extended.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants of the full draw caught
     - 30 of 30, one more proved equivalent
     - 30 of 30, one more proved equivalent
   * - control mutants caught
     - 16 of 20 after the correction below (93, 100, 104 and 108 survive)
     - 17 of 20, one more proved equivalent (93, 100 and 104 survive)
   * - lines covered
     - 98.33% (2,184 of 2,221)
     - 98.47% (2,187 of 2,221)
   * - branches covered
     - 95.16% (866 of 910)
     - 95.27% (867 of 910)

The check of the first run printed 17 of 20 control mutants, but its catches of 107 and 108 were runs of the old testbench on a ``core_reset`` script already rewritten with the new operation 0x13, which it stopped on as unknown. Rerun alone on the old testbench and the old vectors, both pass every run. Mutant 107 was proved equivalent in the second run and replaced, and the figure above takes its replacement as caught, as it was there.

Mutant 108 compares the retire with window slot 0 where it means slot 1, so slot 1 becomes ready when slot 0 is retired and is not made ready by its own retire. The ``subframes`` run now also leaves block 22 of cell 6 (window slot 1) short of three antennas in frame 0 and retires it in frame 8. With the mutant the retired block is never combined, and the bench reports beats of cell 6 that the model does not have.

Mutant 93 holds true the whole condition that starts a new symbol in the peak logic of ``u_part2``'s weight applier, so ``peak_running`` takes every slicer error instead of the larger one, and ``peak_error`` is loaded at every result. ``peak_valid`` has its own compare and still rises in the cycle after a symbol's first result, so the registers take ``peak_error`` on the same edge as without the mutant, but it then holds the finished symbol's last error instead of its largest. Before ``subframes`` was extended, every read of cell 2's ``PEAK_ERROR`` in the base's runs came before cell 2 had finished a symbol (0 in ``serial``, ``core_reset``, ``registers`` and ``subframes``) or after DMRS symbol 2, whose blocks are combined with zero weights, so that every error saturates at 0xFF and the last equals the largest (0x000002FF in ``workload``, ``fab_reset`` and ``malformed``). The ``subframes`` run now ends with cell 2's block 0 under a 256QAM table, and symbol 5 publishes the peak of symbol 4, 0x3F at its first RE, while its last RE has an error of 0x0F. With the mutant both reads of cell 2's ``PEAK_ERROR`` that follow give 0x0000040F against 0x0000043F. The generator stops unless the peak lies above the error of the last RE of every block of that symbol, so the read tells the two apart in any order of the blocks. The same failure was seen on a copy of the RTL in which only ``u_part2`` carries the change.

The function checks were then run as ``signoff run signoff/urc_top.toml -j 2 --only lock,design,bench,coverage,mutants``, with the address space of every process limited to 3.5 GB (``prlimit --as``). Every check passes, with 98.47% of lines (2,184 of 2,218) and 95.36% of branches (864 of 906) covered. Mutant 93 fails ``subframes``, and the check catches 29 of the 30 mutants of its full draw and 17 of 20 control mutants. Its proofs of equivalence stopped for lack of memory (``std::bad_alloc`` in Yosys, where the check needs about 9 GB at its peak), so mutants 0 and 107, which earlier runs proved equivalent and replaced, count as survivors in these figures, and the control survivors are 100, 104 and 107. Without that limit, the same checks in a clean clone of commit ``0db1350`` (``make ci``, ``--only lock,design,bench,mutants,coverage`` with ``-j 5``, 18 minutes) proved mutants 0 and 107 equivalent again, caught the other 30 mutants of the full draw (22 and 25 by stopping a run) and mutant 93 on ``subframes``, and left 100 and 104 as the only control survivors (17 of 20 caught, one equivalent).

The other two survivors change no output of the top in any case that a run can reach:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run of the top can catch it
   * - 100
     - in ``u_part7``, the DMRS generator's ``done`` raised in every cycle of its advance instead of the last only
     - The early pulses mark the lane's DMRS bits ready and load them with the previous block's bits, and the last pulse loads the right ones. The bits are only read once the block has been combined and joins the window, and a block takes at least 12 beats of 16 cycles to combine while the generator needs at most 141 cycles. In the nine partition runs the bits were final at least 141 cycles before their block's last RE was combined.
   * - 104
     - in ``u_part5``, the weight applier's skid register never loads its symbol
     - The output merge joins two beats of a cell into one ``dm_`` beat and takes the symbol and subcarrier of the first only. Every beat that enters the skid of ``u_part5`` becomes the second beat of its pair, whatever the traffic and ``dm_ready`` do, because feed 5 has a register slice (below). The same fault makes the partition's own ``traffic`` run fail on the block form of its first skid beat (tried on a copy of the RTL).

Mutant 104 disables only the load of ``skid_symbol``. The skid's data, subcarrier and last flag still load, so the fault can only show in the symbol of a beat that leaves the weight applier through its skid. In a cell whose feed link has two stages (cells 4, 5 and 6, ``FEED_SLICES``) every such beat is the second of its pair at the merge. The applier holds at most two beats that have started and not yet left its port, so a beat b starts only after beat b-2 has left. Beat b reaches the skid at least 22 cycles after it starts, while beat b-1 is ready at most 6 cycles after that start. The skid takes b only while the output register holds b-1 and ``re_ready`` is low, so b-1 has then waited at the port for at least 16 cycles. A stage of the feed link passes its beat on only when the next stage is empty, so over those cycles the first stage holds b-2, the second holds b-3, and the merge refuses b-3 for at least 15 cycles. The merge's pairing stage refuses a beat for two cycles running only while it offers a complete pair, whose second beat is b-4. Counting on from there, b-3 and b-1 are first beats, and b-2 and b are second beats. A core reset empties the applier, the link and the merge together, because the partition and the top release it through equal synchronizers from the same pin, and b is then never sent. With a one-stage link the same count makes b a first beat, so the fault is visible in cells 0 to 3 and 7. The argument needs ``scan_en`` low, as in the functional mode. With ``scan_en`` high every clock gate is open and the merge's first-beat register loads in every cycle, but the specification gives no output for traffic in that state.

This was checked on copies of the RTL and the testbench outside the repository, and no run was added. A copy of the bench that follows each beat from the applier's port to the merge ran the seven test scripts with ``dm_ready`` as the script sets it, and with ``dm_ready`` alternating between low spells of 1 to 20, 40 or 200 cycles and high spells of 1 to 20, 4 or 40 cycles, two seeds each (56 runs). The skids of cells 4, 5 and 6 took 11,082 beats, and the 11,066 of them that reached the merge were all second beats (3,787 of cell 5). The skids of the other five cells passed 20,107 beats to the merge, all as first beats. The same 56 runs were made with the mutant in one partition only, starting from all ones as in the mutant check:

.. list-table::
   :header-rows: 1

   * - mutant in
     - runs passing
     - first failure
   * - ``u_part5``
     - 56 of 56
     -
   * - ``u_part0``
     - 30 of 56
     - in each of the 26 failing runs a beat of cell 0 with symbol 15, the register's start value. ``fab_reset`` fails with the script's own ``dm_ready``

A property check in SymbiYosys (``abc pdr``) of the weight applier, a two-stage feed link and the output merge with its skid buffer, with every input free, a core reset allowed in any cycle and the skid's symbol free, proves that this symbol never reaches ``dm_symbol`` while ``dm_valid`` is high. In that check each clock gate was replaced by the enable of its registers. With a one-stage link the same check finds a failing trace of 129 cycles. Mutant 104 therefore remains a survivor of the mutant check, which still meets its bar with 17 of 20 control mutants.

Coverage
~~~~~~~~

Of the branches missed after the new runs, 42 of 43 are in the partitions and are the partition's own gaps, which its verification manual lists. Before the new runs the top itself missed two branches:

.. list-table::
   :header-rows: 1

   * - branch
     - result
   * - ``urc_ahb_bridge``, ``FAB_WAIT``, core not alive
     - covered by the second core reset of the ``core_reset`` run. The read before it ends with ``ahb_hreadyout`` at a falling edge of ``clk_fab``, ``rst_core_n`` falls there, and the write presented at the next falling edge is taken on the edge at which the synchronized alive flag falls, so the data phase waits in ``FAB_WAIT`` and sees the core side gone. It was seen with ``clk_fab`` at 2.3, 2.4, 2.5, 2.6, 3.0 and 5.0 ns. Without the reset the write is answered OKAY, and the bench fails on it (tried on a copy of the testbench).
   * - ``urc_top_bridge_core``, ``CORE_COMMAND``, byte not ready
     - not reachable at the specified clocks. After a partition write is acknowledged the command skid buffer holds at most two bytes, which leave within 12 core cycles even when each waits 6 cycles for its feed. The next command byte comes only after the acknowledge has crossed to ``clk_fab`` and back, the request has crossed to ``clk_core`` again and the access has been decoded, more than 20 core cycles at a ``clk_fab`` of 2.5 ns. In the ``registers`` run with ``clk_fab`` at 0.9, 1.0, 1.5, 2.5 and 10 ns the wait was never taken. The branch is not excluded, because exclusions belong in the sign-off configuration.

Revisions
~~~~~~~~~

Late changes A and B change only the partition, so the top of each revision is tested with this testbench on the revision's RTL. ``make eco-a-source`` and ``make eco-b-source`` apply the revision's testbench patch, which besides the partition's testbench points this one at ``tests/cases/top_eco_a/`` or ``tests/cases/top_eco_b/``. The generator writes those folders through ``Top(revision="a")`` or ``Top(revision="b")``, whose partitions are the revision's model, and ``make ci-cases`` runs it for both revisions:

.. code-block:: sh

   PYTHONPATH=model python3 tests/gen_top_cases.py --revision a
   PYTHONPATH=model python3 tests/gen_top_cases.py --revision b

Revision A has the seven runs of the base. Their scripts and U-plane beats are the base's, and the demapper beats of ``workload``, ``fab_reset``, ``malformed`` and ``subframes`` differ where a part rounds up. ``serial`` and ``core_reset`` send only the DMRS symbol of each slot, whose blocks are combined with zero weights, so their beats equal the base's and do not test the rounding.

Revision B has the seven runs of the base and ``threshold``. The base runs never write ``DD_THRESHOLD``, so their files equal the base's apart from the first line. ``designs/urc_top_eco_b.json`` runs the eight plusargs sets of the base and ``+test=threshold``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - ``threshold`` drives
     - checks beyond every beat
     - covers
   * - ``FORGET`` of every partition written with its reset value. Cells 2 and 5 on PRBs 0 to 7 with DMRS on symbol 2, in slots 0 and 1 and subframe 1 slot 0 of frame 0, and in slot 0 of frame 1. Cell 2's ``DD_THRESHOLD`` written with 211 ahead of the traffic and with 100 once two beats of symbol 3 of slot 0 have come out. In subframe 1 ``rst_core_n`` is asserted in mid-traffic with a write of 0x11 to the field open, a write of 0x22 and a read are made during the reset, and a write of 0x33 comes in the first ``clk_fab`` cycle after the release. Once the core side answers, 150 is written and frame 1 is sent. Cell 5 keeps the reset value
     - ``DD_THRESHOLD`` of every page at 0x0000FFFF after the ``FORGET`` writes and at the end (0x00009696 on cell 2). Cell 2 read back after each write: 0x8000FFD3, then 0x8000D364 until slot 1 takes the new value, 0x00006464 after slot 1. ERROR during the reset, and the read after the release 0x8000FF33 if the write of 0x33 was answered OKAY and 0x0000FFFF if ERROR
     - E-8, E-3 through AHB-Lite, ``DD_THRESHOLD`` around a core reset (Interface manual)

The generator checks the run before it writes it. In each of the three slots that cell 2 completes it needs decision-directed updates both skipped and written, an update of slot 0 with an error of exactly 211 must be written, and cell 5 must skip none. It then builds the run again under each of four wrong rules (never skip, skip at an error equal to the threshold, skip DMRS updates too, use a written value at once) and stops unless the demapper beats differ under each. The rule that skips only above the threshold plus one is not exposed at the top.

The generator was seen to stop on each check: with 212 in place of 211 it stops on the missing update of slot 0 with that error, and with the specified rule added to the wrong rules it stops because the beats stay the same.

Each revision's top is checked by its whole sign-off run on the revision's RTL, netlists and routed database (run 107, ``signoff`` 1.6d, Verilator 5.046):

.. code-block:: sh

   make eco-a-source eco-b-source
   signoff run signoff/urc_top_eco_a.toml -j 8 --record
   signoff run signoff/urc_top_eco_b.toml -j 8 --record

.. list-table::
   :header-rows: 1

   * - figure (run 107)
     - revision A
     - revision B
   * - bench runs passing
     - 8 of 8
     - 9 of 9
   * - gate-level items passing (synthesized and final netlists)
     - 16 of 16
     - 18 of 18
   * - lines covered
     - 98.39% (2,205 of 2,241)
     - 98.41% (2,231 of 2,267)
   * - branches covered
     - 95.33% (878 of 921)
     - 95.41% (894 of 937)
   * - mutants of the full draw caught
     - 30 of 30, one more proved equivalent
     - 30 of 30, one more proved equivalent
   * - control mutants caught
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent

The workload gives the base's figures in both revisions (``update_cycles`` 39.74, ``re_cycles`` 8.00, ``update_latency_cycles`` 51, ``symbol_cycles`` 32,840). ``threshold`` takes 15 us of simulated time. No line or branch that revision B adds is among the uncovered ones, and no mutant of revision A's draw falls in the rounding. The control survivors are 100 and 104, as in the base (Mutants). Control mutant 93 is caught by ``subframes`` in revision A and by ``threshold`` in revision B, on the last read of cell 2's ``PEAK_ERROR``; in ``threshold`` that read follows symbol 4 of frame 1, which publishes the peak of symbol 3, and the error of symbol 3's last RE is below its peak. Mutant 7 of revision B inverts the decode of ``DD_THRESHOLD`` in ``u_part6``, so that every other word's write lands in the threshold; ``threshold`` writes ``FORGET`` on every page and reads every page's ``DD_THRESHOLD`` to catch it, and it fails on the read of cell 6. The mutants check of the top needs about 9 GB at its peak, in the proof that a mutant is equivalent.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make top-four-state`` runs the top's RTL in Icarus with every input at its idle value and both clocks running, holds both resets for 16 cycles, releases them and samples every control output on each of the next 400 cycles. An X or a Z fails the run. It failed on ``dm_last``, which came straight from the data register of the output skid buffer, and that register has no reset. ``dm_last`` is now qualified by ``dm_valid`` in ``urc_output_merge``, and the run passes. The bench and mutant checks were run again on that RTL and pass.

Flat timing
~~~~~~~~~~~

The top's sign-off times each partition by its Liberty view. It does not see the paths inside a partition under the top's clock tree, and it times the links to the partitions through the view's arcs. ``make flat-timing`` times the whole design flat in OpenSTA (``scripts/flat_timing.tcl``), in one session for each mode (``func``, ``shift``) and corner (slow, fast), as sign-off does. A session reads the corner's cell Liberty and the SRAM views, then the partition's netlist and the top's final netlist, and links ``urc_top``. Fill and tap cells have no Liberty cell and no signal pin, so make first copies both netlists into ``build/flat_timing/`` without them. The partition's netlist alone holds about 700,000 of them, and left in they would become black boxes in eight copies. It reads the top's SPEF and then the partition's SPEF once under each of ``u_part0`` to ``u_part7`` (``read_spef -path``). OpenSTA joins a net that crosses a partition's edge at the partition's pin, so the net carries the wire of both levels. The top's SDC of the mode is read with ``clock_tree_built`` set, every clock is propagated, and recovery, removal and clock-gating checks are on. The SDC sets the 5% derates. The script adds what the partitions' own constraints set inside a partition, because the top's SDC names nothing there:

- the 10% derate of the SRAMs, whose views are typical only;
- in the ``shift`` mode, no removal check from ``rst_core_n`` to the two stages of each partition's reset synchronizer. With ``test_mode`` at 1 the reset port drives every synchronous reset directly and the synchronizer's output is not selected, as the partition's shift constraints state.

The inputs are make variables.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_TOP_NETLIST``
     - ``build/urc_top/6_final.v``
   * - ``FLAT_TOP_SPEF``
     - ``build/urc_top/views/urc_top.spef``
   * - ``FLAT_PART_NETLIST``
     - ``build/urc_part/views/urc_part.v``
   * - ``FLAT_PART_SPEF``
     - ``build/urc_part/views/urc_part.spef``
   * - ``TOP_REPORT``, ``PART_REPORT``
     - ``build/signoff/urc_top/report.json``, ``build/signoff/urc_part/report.json``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``, ``FLAT_THREADS``
     - ``func shift``, ``slow fast``, 2

``{corner}`` in a path is replaced by the sign-off name of the session's corner (``SS`` or ``FF``), so that a sign-off run's own parasitics (``parasitics/{corner}.spef``) can be named. Each session is a target of its own (``flat-timing-func-slow`` and so on), and ``make -k -j2 flat-timing`` runs all four, two at a time. A session writes its log to ``build/flat_timing/MODE-CORNER.log`` and its reports into ``build/flat_timing/MODE-CORNER/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``summary.txt``
     - WNS and TNS of setup and hold over every path group, and the WNS and TNS of both levels' sign-off runs in the same mode and corner, read from their reports
   * - ``regions.rpt``
     - for each partition and for the top, the worst setup and hold slack at its own endpoints, and of the paths that cross its edge
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - the five worst paths of each path group
   * - ``setup_links.rpt``, ``hold_links.rpt``
     - the five worst paths of each path group through the ``ul_``, ``re_``, ``cfg_``, ``scan_in`` and ``scan_out`` pins of the partitions
   * - ``link.rpt``, ``annotation.rpt``
     - the black boxes left by the link, and the drivers without parasitics

``regions.rpt`` is built from the worst path to every endpoint. That path counts for the region of its endpoint and, when it starts in another region, as a crossing path of both.

A session fails on negative setup or hold slack. It also fails, whatever the slack, when an input file is missing, when a cell has neither a module nor a Liberty cell, when the instances of ``urc_part`` are not exactly ``u_part0`` to ``u_part7``, when a driver with loads has no parasitics or only part of them, and when a path report holds no path. Clock-tree dummy loads and unused inputs drive nothing, so they are counted but do not fail the run.

Note that the top's SDC places its port budgets against the mean clock arrival over all registers of the session, and in a flat session that mean includes the partitions' registers. The top's port budgets are judged by its own sign-off, and the flat slack of paths from and to the top's ports is only a comparison. The top's SPEF is read only once, because a second read after the SDC drops the wire that was joined at the partitions' pins.

``make flat-timing`` ran on the routed top of run 081 with the partition of run 063. Every driver with loads was fully annotated in all four sessions, and the sessions completed. Three of them fail on negative slack and the shift session at the fast corner passes. The table sets the flat figures beside the sign-off runs of the two levels.

.. list-table:: Flat timing of run 081 against the levels' sign-off runs (WNS in ps)
   :header-rows: 1

   * - mode and corner
     - flat setup
     - flat hold
     - ``urc_top`` setup
     - ``urc_top`` hold
     - ``urc_part`` setup
     - ``urc_part`` hold
   * - ``func`` SS
     - -179.5
     - -551.3
     - -117.7
     - -551.3
     - +5.1
     - +8.9
   * - ``func`` FF
     - +67.3
     - -343.9
     - +87.3
     - -343.9
     - +167.1
     - +1.3
   * - ``shift`` SS
     - +604.6
     - -3.9
     - +601.9
     - -12.5
     - +1,075.9
     - +8.9
   * - ``shift`` FF
     - +753.6
     - +5.3
     - +744.8
     - -13.2
     - +1,049.7
     - +1.3

Inside the partitions the flat figures equal the partition's own (setup +5.1 ps at SS, hold +1.3 ps at FF, from ``regions.rpt``). The flat setup misses in ``func`` at SS lie on the scan hops between partitions, which the partition's view budgets at 560 ps: the lockup latch of ``u_part4``'s chain 13 reaches the first flop of ``u_part5``'s chain 13 (``u_weight_apply/re_data[1]`` scan input) 179.5 ps late, and ``u_part2`` to ``u_part3`` 129.8 ps late. The functional mode holds ``scan_en`` low, so these hops carry no data there, but no constraint of the top says so yet. The worst hold in ``func`` is the fabric lockup hop of the top's own sign-off (``scan_lockup_fabric_14`` into ``u_bridge/u_core/access_wdata[11]``), and the worst hold in ``shift`` at SS is the path from ``dm_ready`` to the output skid buffer, a port path whose flat figure is only a comparison.

Run 082 was timed flat the same way. The fabric lockup hop is now bounded in the functional constraints, and the top's functional setup exception on the partitions' ``scan_in`` pins covers the scan hops at the top, where those pins belong to leaf instances. In the flat netlist they are hierarchical pins, which OpenSTA does not accept as endpoints (warning 1551), so the flat sessions still time the hops (``u_part4`` into ``u_part5`` -143.7 ps, ``u_part2`` into ``u_part3`` -108.7 ps at SS).

.. list-table:: Flat timing of run 082 against the top's sign-off run (WNS in ps)
   :header-rows: 1

   * - mode and corner
     - flat setup
     - flat hold
     - ``urc_top`` setup
     - ``urc_top`` hold
   * - ``func`` SS
     - -143.7
     - -8.2
     - -135.6
     - -3.9
   * - ``func`` FF
     - +87.3
     - -14.6
     - passes
     - -14.6
   * - ``shift`` SS
     - +607.9
     - -13.5
     - passes
     - -3.9
   * - ``shift`` FF
     - +755.0
     - +2.9
     - passes
     - -14.6

The partition's own sign-off slack of run 063, from which the table's partition columns are taken:

.. list-table:: Sign-off slack of ``urc_part``, run 063 (TNS 0 throughout)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func``
     - SS
     - +5.1
     - +8.9
   * - ``func``
     - FF
     - +167.1
     - +1.3
   * - ``shift``
     - SS
     - +1,075.9
     - +8.9
   * - ``shift``
     - FF
     - +1,049.7
     - +1.3

The script was seen to fail on each of these inputs, in the ``func`` mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a partition SPEF path that does not exist
     - ``FLAT_PART_SPEF names no file``
   * - the top netlist with the instance ``u_part3`` removed
     - the ``urc_part`` instances are listed without ``u_part3``
   * - the top netlist given as the partition netlist
     - ``cell types without a module or Liberty cell: 1, the first: module urc_part not found``
   * - the top's SPEF given as the partition's
     - 630,800 loaded drivers without parasitics and 9,084 partly without

Each was run as ``make flat-timing-func-slow`` with the bad input in its make variable and ``FLAT_DIR`` in a folder of its own. The other inputs were the partition's hand-off views of run 063 and, for the top, the clock-tree database of a trial on stand-in partition views (``build/top_trial``), whose netlist and placement-estimated SPEF were written for the purpose. A session on those same inputs with no fault stops at the annotation check, with 30 clock drivers partly without parasitics. The estimated SPEF names internal nodes after their nets, some of these nets share their name with a buffer, and OpenSTA reads such a node as a pin of that buffer. The negative-slack failure was seen on a copy of the script in which the annotation check only prints its counts, on the same inputs (setup WNS -293.2 ps).

IR-drop split
~~~~~~~~~~~~~

The static IR-drop limit of 2% per rail is shared between the levels, because the drop inside a partition adds to the drop from the bumps to the partition's pins. Each level's sign-off holds it to its own share, which its limits file gives as ``ir_drop_pct`` (0.5% for ``urc_part`` and 1.5% for ``urc_top``). ``make ir-split`` (``scripts/check_ir_split.py``) reads the ``ir`` check of both sign-off reports and takes each level's worst drop on each rail (``drop/VDD`` and ``drop/VSS``). It requires the two shares to add up to at most 2%, and the two levels' drops on each rail to add up to at most 2%. The top's worst drop may lie at one of its own cells rather than at a partition's pin, so the sum is an upper bound of the drop at any partition cell.

The check fails when either report is missing or is not JSON, when it is the report of another design, when it has no ``ir`` check or that check did not finish, when a rail's drop is missing or its text cannot be read, and when a limits file has no ``ir_drop_pct``.

The check was seen to fail on each of the inputs below, built in ``build/flat_timing_ir_split/`` from the partition's sign-off report of run 063 (``P``). The top's report did not exist yet, so a report of the top was made from ``P`` where one was needed (``T``, made by ``jq '.top = "urc_top" | .checks.ir.items[0].text |= sub("^[0-9.]+ %"; "1.65 %") | .checks.ir.items[1].text |= sub("^[0-9.]+ %"; "1.1 %")'``).

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no report of the top
     - ``FAIL urc_top: ...: no sign-off report``
   * - ``P`` given as the top's report
     - ``FAIL urc_top: ...: a report of urc_part, not of urc_top``
   * - ``P`` without its ``ir`` check (``jq 'del(.checks.ir)'``)
     - ``FAIL urc_part: ...: the ir check is not in the report``
   * - ``P`` with the ``ir`` check's status ``error`` (``jq '.checks.ir.status = "error"'``)
     - ``FAIL urc_part: ...: the ir check did not finish (status error)``
   * - ``P`` and ``T``, whose VDD drop of 1.65% brings the sum over the limit
     - ``sum VDD 2.040% over 2.0%``
   * - ``P``, ``T`` made with 1.2% on VDD, and the top's limits file with ``ir_drop_pct = 1.6``
     - ``FAIL the shares add up to 2.1%, over 2.0%``

Every case ended with ``IR SPLIT FAIL`` and exit status 1. ``P`` and ``T`` made with 1.2% on VDD passed with the locked limits.

In the partition's sign-off of run 063 the worst static drop was 0.390% on VDD and 0.400% on VSS. In the top's sign-off of run 081 VDD dropped 4.55%, over the top's share of 1.5%, and the VSS analysis stopped because one VSS feed point of ``flow/top/bumps.py`` lies on no VSS strap. ``make ir-split`` therefore fails on that item (``drop/VSS not understood``), and no sum is formed. In run 082 both rails were analysed and the top dropped 4.56% on VDD and 4.22% on VSS, so ``make ir-split`` fails on both sums (4.946% and 4.619%). The analysis draws each partition's load at the centre of each of its M6 supply pin rectangles, which are single stripes in the partition's LEF, so the whole load of a partition sits in one column at its middle. With the pins cut into pieces of 5.18 um on a copy of run 081's database, the same check read 0.94% and 0.88% (``runs/082_top_rebuild.rst``).
