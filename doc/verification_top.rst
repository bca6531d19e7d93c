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
     - a data phase longer than 32 ``clk_fab`` cycles, which is well above the 12 that the specification reports from the bridge's own testbench
   * - registers
     - read data that differ from the model under the operation's mask
   * - AHB-Lite write timing
     - a partition write with the timing flag that has no more wait states than the slowest global write with the flag in the same run
   * - watchdog
     - 20,000 core cycles with neither an accepted U-plane beat nor a demapper beat while the script waits for either, or 200 us of simulated time (``+limit_us`` changes it)

A partition write is acknowledged once its command byte and four data bytes have entered the command queue in the hub, four ``clk_core`` cycles after a global access that started at the same time. At the bench's clocks that is 3.76 ns, and less the core cycle of jitter of the request synchronizer it is still 2.82 ns, more than one ``clk_fab`` cycle, so a partition write always has more wait states than the slowest global write. The timed writes follow eight idle ``clk_fab`` cycles, so that the previous handshake has closed and does not lengthen them.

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
     - ``rst_core_n`` alone after about a third of the traffic, while a partition write waits on the core side. A global and a partition register are written and read during the reset. A U-plane beat (a message of another type, dropped whatever the configuration) and a partition write come in the first cycle after the release, and new traffic follows
     - ERROR during the reset, OKAY or ERROR for the open write, reset values afterwards in the registers written during the reset, the first write's outcome consistent with a read-back, ERROR answers ending within 33 reads, every beat sent before the reset that does come out, every beat after it
     - the specification (Resets), the requirements' test of each reset alone
   * - ``+test=fab_reset``
     - ``rst_fab_n`` alone for six cycles in mid-traffic, asserted two cycles into the data phase of a partition write. The U-plane stream pauses and resumes in the first cycle after the release, and a read of the written register is presented in the same cycle. ``dm_ready`` stays low for the first 500 fabric cycles, so every block buffer and output register fills, and is then high in 30% of the cycles. 40% of the U-plane beats follow a gap
     - the open write performed exactly once, the first read waiting for ``ahb_hreadyout`` and returning it, traffic and core registers untouched, the demapper protocol under stalls
     - the specification (AHB-Lite port, Output merge, Resets), the requirements' test of each reset alone
   * - ``+test=registers``
     - reset values of both pages, read-back of four registers in every partition page, writes to a read-only and an unlisted word, HSIZE 0 and 1 writes and reads to two global and two partition registers, accesses to unmapped pages, counters counted, cleared and counted again
     - every response and value, ERROR and unchanged registers for narrow and unmapped accesses
     - DR-16
   * - ``+test=malformed``
     - valid traffic on cells 0 to 5 with twelve kinds of malformed message or section (among them a bad second section, a message ending after a later section header or a few bytes into one, and an ``ecpriPayload`` longer and shorter than the message), a message of another type, sections for disabled cells 6 and 7, a section cut inside its fourth PRB and a lost section. A second round on the same PRBs follows in two-section messages, and then a lone antenna's section on cell 3 after ``RETIRE_TIMEOUT`` is set to 1,000. ``dm_ready`` is high in 70% of the cycles
     - the drop counters read during the traffic and equal to the model at the end, the incomplete blocks retired by the second round and by the timer and counted in ``INCOMPLETE``, the order breaks of the multi-section messages
     - the specification (Drops and counts), DR-5, DR-17
   * - ``+test=subframes``
     - two cells with DMRS on symbol 0, their own scrambling identities and two CDM groups without data on cell 1, a new channel in each slot, eAxC IDs under ``EAXC_MAP`` 0x0008 with unused bits set, and modulation tables of all four orders committed for slot 7, with ``dm_ready`` high in 70% of the cycles. The DMRS symbol and one data symbol are sent in subframe 3 slot 1 and in subframe 9 slot 1 of the next frame, the latter with full-scale samples on cell 0
     - every beat, so the DMRS references of slots 7 and 19 and the decision-directed symbols after them, ``MOD_ACTIVE``, ``PEAK_ERROR`` and ``CLAMPS`` at the end
     - DR-6, DR-7, DR-8, DR-9, DR-11
   * - ``+test=registers +test_mode``
     - the ``registers`` run with ``test_mode`` high, so the reset ports drive the logic directly
     - as ``registers``
     - the specification (Resets, test mode)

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
     - the mean spacing of cell 0's finished 24-RE blocks in the symbol without updates, where the weight applier alone paces the cell, divided by 24
   * - ``FIGURE update_latency_cycles``
     - ``urc_pkg::ENGINE_WRITE_CYCLE``, printed as it stands, since the latency itself is checked by the rotation engine's unit testbench
   * - ``FIGURE symbol_cycles``
     - cycles from the last beat of the DMRS symbol on any cell to the last beat of the next symbol. The run also prints this span divided by the updates of a carrier symbol (``UPDATES_PER_BLOCK`` for each of 136 blocks and half of it for block 136), which is the update interval including the turn from one symbol to the next
   * - ``FIGURE cycles``
     - core cycles of the whole run

Note that the output merge hands a block to the demapper only once it is whole, so the spacing of REs inside a block cannot be seen at the top's ports. The top's ``re_cycles`` therefore includes the weight applier's changeover between blocks, which the partition testbench leaves out by measuring at ``re_``.

Running
~~~~~~~

For a run outside the signoff command, the testbench is built with the RTL in the order of the design's file list, the kit cell models in ``tb/cells/asap7_cells.sv`` and the SRAM models in ``tb/macros/``, for example ``verilator --binary --timing --assert -O3 --top-module urc_top_tb`` followed by the files, and each run is started from the repository root as ``obj_dir/Vurc_top_tb +test=workload +period_ns=0.941``.

Results
~~~~~~~

The runs below were built with Verilator 5.046 (``-O3``, one simulation thread) on the committed RTL at ``ROTATION_MULTIPLIERS`` = 1 and run one after another on a machine busy with other jobs. The simulator covers 2.5 to 5 us of simulated time a second depending on the machine's load, so the simulated time is the figure to budget with. The run times below were taken at a load average of about 10, and the set has taken between 32 s and 52 s at other times.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated time (us)
     - run time (s)
   * - ``workload``
     - pass
     - 67
     - 19.5
   * - ``serial``
     - pass
     - 8
     - 2.5
   * - ``core_reset``
     - pass
     - 7
     - 2.1
   * - ``fab_reset``
     - pass
     - 7
     - 2.1
   * - ``registers``
     - pass
     - 5
     - 1.2
   * - ``malformed``
     - pass
     - 12
     - 3.3
   * - ``subframes``
     - pass
     - 6
     - 2.0
   * - ``registers`` in test mode
     - pass
     - 5
     - 1.4
   * - all eight
     -
     - 117
     - 33.9

The eight runs fit the 40 s budget of the signoff bench only while the machine is not heavily loaded. The workload alone takes 57% of the simulated time, because its two full symbols of about 32,800 cycles each are the least that gives ``symbol_cycles``.

.. list-table:: Workload figures
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``update_cycles``
     - 39.76 (40.05 over the symbol turn)
     - at most 40 / N = 40
   * - ``rotation_multipliers``
     - 1
     -
   * - ``re_cycles``
     - 8.33
     - at most 8
   * - ``update_latency_cycles``
     - 51 (the package constant)
     - at most 56
   * - ``symbol_cycles``
     - 32,803
     - at most 37,946

The ``re_cycles`` figure misses its goal at this level. Cell 0 without updates finishes one block of 24 REs every 200 cycles, so the figure includes whatever time the weight applier spends between blocks. The goal counts only the spacing inside a block, which the partition testbench measures at ``re_`` and which the top's ports cannot show.

The longest AHB-Lite data phase seen in any run was 11 ``clk_fab`` cycles. After a core reset, the first read answered OKAY came about 33 core cycles after the release, following one ERROR response.

Statement coverage of the RTL over the eight runs, taken with Verilator's line coverage, is 96.3%. The statements not reached are mostly in constant functions (the Gold sequence jump, the seed table, the frame-slot search), the saturation of engine values and combined REs, and the fabric side's ERROR for a core reset that arrives while an access still waits for the previous handshake. Gate-level runs, mutants and the signoff coverage check were not run here.
