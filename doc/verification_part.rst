Partition testbench
-------------------

The partition testbench ``urc_part_tb`` checks ``urc_part`` at its ports against the reference model. The generator ``tests/gen_part_cases.py`` runs the model (``urc_model.partition.Partition``) over the traffic of each run and writes the commands that the testbench drives, and the REs and register values that it expects, into ``tests/cases/part/``. The testbench reads these files with ``$readmemh`` and holds no model of its own. Verilator builds it with the RTL (``--binary --timing``), and it runs from the repository root.

.. code-block:: sh

   PYTHONPATH=model python3 tests/gen_part_cases.py
   verilator --binary --timing -O3 -Wno-fatal --top-module urc_part_tb -Mdir build/bench_part/obj \
     rtl/urc_pkg.sv $(ls rtl/*.sv | grep -v urc_pkg) tb/cells/asap7_cells.sv \
     tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/urc_part_tb.sv
   build/bench_part/obj/Vurc_part_tb +test=workload +seed=1 +period_ns=0.941

``+test`` selects the run (``workload`` if absent), ``+seed`` the random gaps and back-pressure (1 if absent), and ``+period_ns`` the period of ``clk_core`` (0.941 if absent). ``+test_mode`` holds ``test_mode`` at 1 for the whole run, so the reset port drives the logic directly. The generated files must be written again whenever the model or ``ROTATION_MULTIPLIERS`` changes, and they are committed with the generator.

Traffic
~~~~~~~

Every run sends its sections in the required U-plane order. A symbol is sent in groups of 8 PRBs, and each group is one section for each antenna in turn, so the four antennas of a PRB are never more than 8 PRBs apart. The REs are generated at the unit power of the slicer (8192 in each part). A DMRS symbol carries the model's DMRS sequence on its even subcarriers and QPSK on its odd ones, or nothing there with two CDM groups without data. A data symbol carries random points of each block's modulation order. Each antenna sees a three-tap channel, drawn from a seed that the generator fixes for each run, and Gaussian noise (3% of unit amplitude unless noted). Each PRB is then compressed to 9-bit mantissas with the smallest exponent that holds them.

Random gaps on ``ul_valid`` and ``cfg_valid`` and random low cycles of ``re_ready`` are drawn from three xorshift generators seeded by ``+seed``, so a run repeats exactly. Their rates are set by the run.

Files
~~~~~

Both files start with a comment line that names the generator.

``NAME.stim.hex`` holds one command of 96 bits on each line. The testbench executes the commands in order, except that configuration commands are queued to a second process, which sends them while beats continue.

.. list-table::
   :header-rows: 1

   * - bits 95:88
     - command
     - fields
   * - 0x00
     - end
     - none (the testbench waits for the last phase to drain and for 500 more cycles)
   * - 0x01
     - beat
     - 63:0 ``ul_data``, 64 ``ul_last``
   * - 0x02
     - write
     - 37:32 word, 31:0 value
   * - 0x03
     - read
     - 69:64 word, 63:32 mask, 31:0 expected value
   * - 0x04
     - drain
     - 31:0 quiet cycles without a beat, then wait for the configuration queue and every RE of the phase, and 1,000 cycles more, then start the next phase
   * - 0x05
     - reset
     - 31:0 cycles with ``rst_core_n`` low, 32 and 33 set when a beat and a configuration command must be waiting as the reset ends, 63:48 cycles from the last beat to the start of the reset. The commands that follow are presented during the reset.
   * - 0x06
     - sync
     - wait until the configuration queue is empty and every read has returned
   * - 0x07
     - mode
     - 7:0 chance of a gap before a beat (in 256ths), 15:8 longest gap, 23:16 chance of ``re_ready`` low, 31:24 chance of a gap before a configuration byte, 32 measure the figures, 47:40 chance that a low ``re_ready`` stays low

``NAME.expect.hex`` holds one expected RE of 64 bits on each line: the phase in bits 59:48, the symbol in 47:44, the subcarrier in 43:32 and the RE in 31:0 (in-phase part in 15:0). A line with bit 63 set ends the list.

The REs of a run are split into phases. A drain closes a phase once all its REs have arrived, and a reset closes the open phase at once. The 1,000 cycles at the end of a drain let the updates that follow a block's last RE finish, so that the status counters are final when they are read and a register written after the drain cannot reach an update still in the engine. REs of a phase closed by a reset are checked if they arrive before the reset and are not required. Received REs are matched by phase, symbol and subcarrier, so the order of blocks is free. A key that occurs twice in a phase (a retired block and its successor in the same symbol) is matched in the order of the list.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - failure
   * - combined RE
     - an RE whose value differs from the model's, an RE that the phase does not hold (extra or repeated), or an RE that has not arrived when its phase is drained
   * - block form
     - a block that does not start on a multiple of 24 subcarriers, a beat that is not the next two subcarriers of the same symbol, or ``re_last`` on any beat other than subcarriers 22 and 23 of a block (3274 and 3275 for the last block)
   * - ``re_`` protocol
     - ``re_valid`` dropped, or ``re_data``, ``re_symbol``, ``re_sc`` or ``re_last`` changed, while ``re_ready`` is low
   * - register read
     - a read value that differs from the model's under the command's mask
   * - ``cfg_`` protocol
     - a read byte without an open read, read bytes in cycles that are not consecutive, or a byte accepted while a read has not returned all four bytes
   * - reset
     - from the second rising edge of a reset on, any ``ul_`` or ``cfg_`` transfer, ``re_valid`` or ``cfg_rvalid``
   * - watchdog
     - 60,000 cycles without a transfer on any port (quiet waits aside), or 1,100,000 cycles in all
   * - end
     - a block left open on ``re_`` at the end of the run
   * - rates
     - in the ``workload`` run, a figure beyond its limit in the table of figures below, so that a change that only slows the partition also fails

Inputs change only at the falling edge of ``clk_core``, and every check samples at the rising edge. The testbench never overrides a parameter or reaches into the design. A run prints at most 20 errors, a count of the REs and reads that it checked, and ``BENCH PASS`` or ``BENCH FAIL`` last.

Runs
~~~~

Each run is checked against the model throughout. Counters, ``PEAK_ERROR``, ``MOD_COMMIT`` and all of ``MOD_ACTIVE`` are read after each drain. Rows of the design review are cited by number, and every run drives sections for every antenna at several start PRBs (DR-13).

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - run
     - drives
     - checks beyond every RE
     - covers
   * - ``workload``
     - 273 PRBs in slot 4, DMRS symbol 2 and data symbols 3 to 5, blocks in groups of nine at QPSK, 16QAM, 64QAM and 256QAM (committed table), scrambling identity 0x155, few ``ul_`` gaps, ``re_ready`` always high
     - the figures below, status registers
     - throughput requirements, DR-3, DR-4, DR-12, power activity
   * - ``reset``
     - 16 PRBs in slot 0, a reset of 24 cycles after the first group of symbol 3 while REs are in flight, a ``FORGET`` write and a header beat presented during the reset, then slot 1, and a second reset of 6 cycles, with ``re_ready`` low a quarter of the cycles. Last, block 0 of slot 3 alone without ``ul_`` gaps and a third reset 32 cycles after its last beat, in the cycles in which the DMRS generator holds the new slot's key beside the state of the last sequence, then DMRS symbol 2 and data symbol 3 of slot 3 from block 4 on
     - nothing accepted in reset, both accesses taken after it, registers at their reset values apart from the write, the first slot after each reset combined from zero weights, the DMRS sequence of slot 3 generated afresh after the third reset
     - reset in mid-traffic, access in the first cycle after reset, configuration during reset
   * - ``traffic``
     - 24 PRBs, three symbols, ``re_ready`` low in bursts of 16 cycles on average (long enough to fill the output skid register), ``ul_`` gaps of up to 8 cycles, ``MOD_NEXT`` writes and reads of every plain register and an unlisted word after each group of sections
     - register reads during traffic, unlisted word reads zero and ignores writes
     - back-pressure, configuration during traffic
   * - ``window``
     - slot 0 with DMRS on symbols 2, 5 and 8: antennas 0 and 1 missing from PRBs 0 to 7 of symbol 2 (a cell enabled in mid-slot), antenna 1 cut 10 bytes into PRB 13 of symbol 4, antenna 2 missing from PRBs 16 to 23 of symbol 6, each followed by a full symbol, then a PRB older than the block in its slot. Slot 1 with ``RETIRE_TIMEOUT`` at 1,200 and antenna 3 missing from PRBs 8 to 11 at the end of a burst. Then blocks of frames 0, 1, 63, 64 and 255 that age window slots by their distance from the latest take, and last a pause of 2^20 quiet cycles between two blocks of window slot 12 (below)
     - retired blocks combined with zeros and not updated, ``INCOMPLETE`` 10 and ``DROPPED`` 8 and their clearing, timer retirement without a later PRB, a PRB that compares as older written in a window slot aged by distance or by the pause and dropped in the others
     - DR-5, DR-18, aging of window slots
   * - ``range``
     - 16 PRBs, antenna 3 silent on PRBs 0 to 7 and every antenna at full scale on PRBs 8 to 15, four symbols at a forgetting factor of 1.0 (0x20000) and three at 0.5 (0x10000), then two slots of 8 PRBs whose PRBs 4 to 7 carry an exponent 6 above the smallest, so that the expanded samples saturate, at ``FORGET`` values 0x0C000 and 0x3FFFF outside the range that the engine takes
     - ``CLAMPS`` (0 at 1.0 and 280 at 0.5 in the model) and its clearing, sample saturation, forgetting factor limits
     - DR-6
   * - ``boost``
     - 16 PRBs with two CDM groups without data and 64QAM data, noise at 1%
     - decisions on the boosted reference, ``PEAK_ERROR``
     - DR-7
   * - ``modulation``
     - 16 PRBs with blocks 0 to 3 at 64QAM and 4 to 7 at 16QAM in slot 0, a new table written and committed for slot 1 during slot 0, and one ``MOD_NEXT`` word rewritten without a commit before slot 2
     - ``MOD_ACTIVE`` and ``MOD_COMMIT`` after each slot
     - DR-8, DR-21
   * - ``slots``
     - first slot after reset with symbols 0 and 1 ahead of the DMRS and antenna 1 missing from PRBs 8 to 15 of the DMRS symbol, a full slot, a new channel between slots 2 and 3 with symbols 0 and 1 sent in both, then DMRS on symbols 2 and 11 in frames 3 and 4 at slots 1, 7, 12, 0 and 19 with scrambling identity 0x2A5, and last a slot of one block, so that every issue goes to the same block
     - zero weights before the first DMRS, an uninitialized block skipping decision-directed updates, previous slot's weights ahead of the DMRS, DMRS references of every slot, an update that waits for the write-back of the one before
     - DR-9, DR-11, DR-19

Three phases near the end of the ``window`` run age window slots by distance, and a pause after the third ages them by idle time. The first fills window slots 16 to 19 with slot 3 of frame 1, starts blocks 4 to 7 of slot 4 of frame 0 without antenna 3, and then sends frames 63 and 64 to window slots 0 to 3. Every window slot of frame 0 then lies 64 frames behind the latest take and ages, so antenna 3 of slot 4, sent after the 16 PRBs of frame 64, retires the four filling blocks and starts them again. The second sends slot 2 of frame 1, which window slots 16 to 19 drop because they lay only 63 frames behind, and frame 255 to window slots 12 to 15, which take it although it compares as older than their frame 0. With frame 255 the latest, the third sends frame 255 to window slots 0 to 3, which slots 0 and 1 drop (frame 63, 192 frames behind) and slots 2 and 3 take (frame 64, 191 frames behind). The third phase ends with a block of frame 255 in window slot 12, and its drain waits 2^20 quiet cycles, so every slot ages by the idle count while slot 12 holds the last update. The last phase sends a block of frame 139 to slot 12, which compares as older than frame 255 and is written only because the slot has aged. The model ages a slot at the take itself and the RTL within 35 cycles, so a PRB that tests a slot's age follows the take that set the distance by a drain, or by 15 PRBs in the first phase. The run ends with ``INCOMPLETE`` at 10 and ``DROPPED`` at 48. Built by hand with the sample buffer without aging, it fails with seed 4 (97 errors, the first ``RE symbol 2 sc 96 is (-5344, -6335), expected (-2598, -4684)`` at cycle 34,887).

That copy stops at cycle 95,705, before the pause, so the pause was also generated by hand as a run of its own. It fails on the same copy, which drops the 8 PRBs of frame 139, and the watchdog stops it with their 24 REs outstanding. The pause makes the ``window`` run 1,094,918 cycles long with seed 4, and the testbench's limit of 1,100,000 cycles is set just above it. The ingest unit testbench (``tests/unit/ingest/run.py``, one of the unit benches of ``make ci``) checks the aging against the window model in two cases. ``pause`` sends PRBs 24 to 67 of frames 10, 110 and 237 and then, after more than 2^20 idle cycles, of frame 121, which compares as older than 237 and must be written. These PRBs fill every slot, and their first and last blocks share slot 12, so the slot of the last update before the pause is the first to take a PRB after it. ``distance`` has no pause and ages slots through the frame of the latest block taken, so that slots whose frame lies 191 or 64 frames before it take a PRB that compares as older, and slots at 192 or 63 frames drop one. Both cases fail on the sample buffer without aging, where ``pause`` drops all 352 PRBs of frame 121 and ``distance`` drops 32 PRBs instead of 16.

Figures
~~~~~~~

The ``workload`` run prints the figures of the specification as ``FIGURE name value`` lines, measured at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - figure
     - measurement
     - limit
   * - ``update_cycles``
     - The span from the last RE of the second full symbol to the last RE of the final one, divided by the updates of the symbols in between (1,638 a symbol at N = 2). This is the steady-state spacing of finished blocks divided by the updates per block (12, and 6 for the last block of the carrier), since the applier combines a block as it enters the engine's window. The first symbol is left out because it also holds the filling of the window and the change from DMRS to decision-directed references.
     - 40 / ``ROTATION_MULTIPLIERS``
   * - ``rotation_multipliers``
     - ``urc_pkg::ROTATION_MULTIPLIERS``
     -
   * - ``re_cycles``
     - The mean spacing of consecutive beats of one block, halved because a beat holds two REs, over beat pairs with ``re_ready`` high in every cycle between them
     - 8
   * - ``update_latency_cycles``
     - ``urc_pkg::ENGINE_WRITE_CYCLE``. The latency is not visible at the ports, so the engine's unit testbench checks it cycle by cycle.
     - 56
   * - ``symbol_cycles``
     - The longest time from the last RE of one 273-PRB symbol to the last RE of the next
     - 37,946

Sign-off runs
~~~~~~~~~~~~~

The testbench entry of the partition's sign-off design file builds ``tb/urc_part_tb.sv`` with the RTL, takes its data from ``tests/cases/part``, and runs these plusargs sets. The second ``reset`` run holds ``test_mode`` at 1, so that the reset synchronizer's bypass is exercised too. The figures below are for the committed size, N = 1.

.. list-table::
   :header-rows: 1

   * - plusargs
     - cycles
     - REs checked
     - reads checked
     - seconds
   * - ``+test=workload``
     - 133,582
     - 13,104
     - 14
     - 1.04
   * - ``+test=reset +seed=2``
     - 16,065
     - 1,056 of 1,272
     - 47
     - 0.13
   * - ``+test=traffic +seed=3``
     - 14,058
     - 864
     - 86
     - 0.11
   * - ``+test=window +seed=4``
     - 1,094,918
     - 3,408
     - 114
     - 9.33
   * - ``+test=range +seed=5``
     - 24,078
     - 1,728
     - 57
     - 0.23
   * - ``+test=boost +seed=6``
     - 10,198
     - 768
     - 14
     - 0.09
   * - ``+test=modulation +seed=7``
     - 17,566
     - 1,344
     - 44
     - 0.15
   * - ``+test=slots +seed=8``
     - 59,038
     - 4,392
     - 56
     - 0.48
   * - ``+test=reset +seed=9 +test_mode``
     - 16,045
     - 1,056 of 1,272
     - 47
     - 0.13

The REs of the ``reset`` run that are not checked belong to the phases that its three resets cut short.

Results
~~~~~~~

Every run passes on the RTL, built by Verilator 5.046 with ``-O3`` and run on one thread. The seconds above are the simulator's own wall time on a shared machine in the bench check of the function checks below (the pause of the ``window`` run included), 11.7 s for the nine runs against the 40 s that the sign-off allows. Each run also passes with seeds 11 to 13. The workload gives these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value at N = 1
     - limit
   * - ``update_cycles``
     - 40.000
     - 40 (40 / N)
   * - ``rotation_multipliers``
     - 1
     -
   * - ``re_cycles``
     - 8.000
     - 8
   * - ``update_latency_cycles``
     - 51
     - 56
   * - ``symbol_cycles``
     - 32,800
     - 37,946

The longest symbol is the first pair (DMRS symbol 2 to data symbol 3), 40 cycles above the 32,760 of 819 updates at 40 cycles. The two later pairs take 65,520 cycles together. Before the size was set, every run also passed at N = 2, with ``update_cycles`` at 20.000 and the other figures as above. At N = 3 (tried on a copy of the RTL) the sequencer's elaboration assertion stops every run, as the specification excludes that size without 8-cycle rows.

In the sign-off run of run 102, on the RTL of commit ``104cf9a``, the gate-level check passes all nine runs on the synthesized netlist and on the final netlist, each from three random starts and from all ones (18 items).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In the sign-off run of run 102, on the RTL of commit ``104cf9a``, the coverage check counts 97.5% of lines (1,632 of 1,673) and 93.0% of branches (629 of 676), and the mutant check catches 29 of the 30 mutants of its full draw, with one more proved equivalent and one set aside (three that the check's rule set aside were drawn again), and 19 of 20 control mutants, with one more proved equivalent. The survivors are mutants 18 and 92 (below). The rest of this section gives how the bench came to these figures.

The function checks were run as ``signoff run signoff/urc_part.toml -j 3 --only lock,design,bench,mutants,coverage``, once on the testbench and vectors of commit ``08ce571`` and once after the third reset of the ``reset`` run was added, and within ``make ci`` with the same figures. Every run passes every check at N = 1.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines covered
     - 97.5% (1,616 of 1,657)
     - 97.5% (1,616 of 1,657)
   * - branches covered
     - 93.0% (622 of 669)
     - 93.0% (622 of 669)
   * - mutants of the full draw caught
     - 29 of 30, one more proved equivalent, and three set aside by the check's rule and drawn again
     - 29 of 30, the same
   * - control mutants caught
     - 18 of 20, one more proved equivalent
     - 19 of 20, one more proved equivalent

With the aging of window slots and the aging phases of the ``window`` run, the same command gives 97.5% of lines (1,632 of 1,673) and 93.0% of branches (629 of 676), and every line and branch of the sample buffer is reached. It catches 28 of 30 mutants of the full draw, with one more proved equivalent and one set aside, and 19 of 20 control mutants, with one more proved equivalent. With the pause of the ``window`` run, the coverage is unchanged and mutant 22 is caught, so the full draw gives 29 of 30, with one more proved equivalent and one set aside, and the control draw 19 of 20 as before.

Of the 47 branches missed, 44 are in the engine: the saturation flags of intermediate products, and schedule branches that N = 1 does not take. The reciprocal's clamp at 0x1FFFF is not reached by any run, and a status counter saturates at 0xFFFF only after 65,535 events, which no run of the 40 s budget gives. The default arm of the DMRS generator's state machine cannot be reached, because no input leads to its three unused state codes. No code is excluded.

The DMRS generator's start condition, inverted in the logic of ``key_valid`` (mutant 98), was the survivor that a test now catches. The generator then marks its key valid in the first idle cycle after a reset, so the first DMRS block after a reset continues from the state that the generator held before it. That state is wrong only when the reset comes in the three cycles between the take of a new key and the load of the sequence's start state. The third reset of the ``reset`` run is placed there, 32 cycles after the last beat of block 0 of slot 3, and the mutant then gives blocks 4 to 7 of slot 3 the DMRS references of slot 2, so the REs of data symbol 3 differ from the model's. The 32 cycles are the RTL's latency from that beat to the take of the block, found in simulation. Resets 31 to 33 cycles after the beat catch the mutant with seeds 2, 9, 11, 12 and 13, and resets at 30 and 34 do not. A change of that latency leaves the run passing without reaching the case, so the delay must be found again after any change to the decompressor or the sample buffer.

The key write's condition inverted in the clear of slot 12's aged bit (mutant 22) is caught by the pause of the ``window`` run. The mutant leaves the bit set when slot 12 takes a block and holds it clear while slot 12 holds the last update, so it shows only while slot 12 holds the last update without taking a block. Aging by distance cannot reach that case, because it follows a take in another slot, and the PRB that slot 12 decides next is then a take in both designs. In the pause, slot 12 holds the last update and misses the idle aging, so the mutant drops the block of frame 139 and the watchdog stops the run at 1,100,000 cycles with its 24 REs outstanding. The case needs slot 12 to decide the last PRB before the pause and the first after it, and a change of the run that moves either to another slot can leave the mutant alive.

Two mutants survive, and both are equivalent to the design at N = 1:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run can catch it
   * - 18 (full draw)
     - the request of factor bank 1 with the write valid stuck at 1, so the bank reads in every idle cycle
     - Bank 1 holds bits 128 to 255 of the factor word, which only the rotation engine uses, and the engine takes the read word in the first cycle that it is valid after its own read. An idle read changes the bank's output only in cycles in which nothing takes it.
   * - 92 (control)
     - the busy flag ignored in the sequencer's choice of the lane to issue, while the flag still counts in whether any lane is found
     - Decisions are 40 cycles apart and an update is written back 57 cycles after its decision, so at a decision the only busy lane is the one issued at the decision before. That lane is the rotation's own, which the choice takes last. Without the busy flag the choice therefore differs only when no other lane is active, and then no lane is found and the choice is not used.

At N = 2 the ``window`` run caught the busy-flag mutant, and two other sequencer mutants that change no RE but slow the rotation to 20.037 cycles an update were caught by the rate check of the ``workload`` run. These runs at N = 2 were made before the size was set and have not been repeated.

Scan shift and four-state simulations
-------------------------------------

Two simulations of the project's own cover what the sign-off checks leave out. ``make part-scan-shift`` writes the netlist of a placed or routed partition (or takes the sign-off run's ``layout/final.v``), traces each chain from ``scan_in[i]`` through the scan flops' ``SI`` to ``QN`` and the lockup latch to ``scan_out[i]``, and counts the chain's length and whether it inverts. It then shifts a pseudo-random pattern 64 bits longer than the longest chain through all 16 chains at once in Icarus, with ``test_mode`` and ``scan_en`` at 1, and compares every bit that leaves each chain with the bit that entered it. A chain that cannot be traced, a cell type without a model, a clock gate whose test enable is not driven from ``scan_en`` and any wrong bit each fail the run. The cell models in ``tb/cells/asap7_cells.sv`` are generated from the Liberty functions (``make cell-models``).

``make part-four-state`` runs the RTL in Icarus with every input at its idle value and the clock running, holds the reset for 16 cycles, releases it and samples every control output (``ul_ready``, ``re_valid``, ``re_last``, ``cfg_ready``, ``cfg_rvalid``) on each of the next 400 cycles. An X or a Z fails the run.

Both failed on the design before it was changed, and both were also seen to fail on damaged inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - placed partition before the fix of ``scan_en`` to the decompressor and sample buffer
     - 95 clock gates with the test enable tied low, chains 0 to 8 wrong
   * - a copy with chains 3 and 4 swapped at their inputs (``--break swap``)
     - chains 3 and 4 cannot be traced
   * - a copy with one scan input tied (``--break tie-si``)
     - chain 3 stops after 414 flops
   * - a copy with one cell renamed to an unknown type
     - no model for the cell
   * - RTL before ``re_last`` was held low without a beat
     - ``re_last`` unknown on 397 of 400 cycles
   * - RTL with the reset never asserted (``--no-reset``)
     - every control output unknown

On the globally routed partition of run 039 every chain passes: 15 chains of 829 flops that invert and chain 8 with 830 that does not, 895 bits checked on each, and only the two flops of the reset synchronizer on no chain. On the final netlist of run 063, as its sign-off run wrote it, every chain passes again: 15 chains of 830 flops and one of 829, each ending on its lockup latch and none inverting, 894 bits checked on each. The four-state simulation of the frozen RTL passes. The capture cycle is not simulated.

Revision A
----------

Revision A (specification, Revision A: rounding of the combined output) is tested on its own copy of the partition testbench. ``make eco-a-source`` copies ``rtl/`` and ``tb/`` into ``build/eco_a/source`` and applies ``eco/a/rtl.patch`` and ``eco/a/tb.patch``, and it fails on any hunk that does not apply exactly. The testbench patch only points the testbench at ``tests/cases/part_eco_a/``, so the commands, checks and figures are those of the base. The generator writes that folder from the revision's model:

.. code-block:: sh

   PYTHONPATH=model python3 tests/gen_part_cases.py --revision a

It writes the eight base runs through ``Partition(revision="a")`` and the directed run ``rounding``. Ties are rare in the base runs, but about half of their REs differ from the base's (7,277 of the 13,104 in ``workload``), so every run checks the rounding of ordinary traffic. The sign-off design file ``designs/urc_part_eco_a.json`` builds the patched RTL with the patched testbench and runs the nine base plusargs sets and ``+test=rounding +seed=10``.

The ``rounding`` run sends 16 PRBs in slot 0. The DMRS symbol 2 trains every block from random traffic. In data symbols 3 and 4 the samples of blocks 0 to 2 and of blocks 4 to 6 are not drawn from the channel but solved from the weights that the model holds for each block, so that one part of each RE's sum lands exactly on a value of the specification's table of directed values, or one unit of the sum below or above it. Each of the 12 values is placed in that way on I in three REs and on Q in three, 72 REs a symbol, and symbol 4 takes them in the reverse order. The two antennas with the larger weights carry exponent 7 and bring the sum near the value, and the other two, at exponent 0, close the rest exactly. The other part of each RE falls where the solution puts it. The generator stops if a sum misses its value or if the model combines the RE with other weights. Symbol 5 is random traffic again, so the decision-directed updates of symbols 3 and 4 on saturated and rounded parts are checked through the weights that follow. ``ul_`` gaps come before 8% of the beats and ``re_ready`` is low 12% of the cycles.

Results
~~~~~~~

These are the runs of the sign-off bench check in ``signoff run signoff/urc_part_eco_a.toml -j 2 --only lock,design,bench,mutants,coverage --out build/eco_a/signoff_function``. Every run passes.

.. list-table::
   :header-rows: 1

   * - plusargs
     - cycles
     - REs checked
     - reads checked
   * - ``+test=workload``
     - 133,582
     - 13,104
     - 14
   * - ``+test=reset +seed=2``
     - 16,065
     - 1,056 of 1,272
     - 47
   * - ``+test=traffic +seed=3``
     - 14,058
     - 864
     - 86
   * - ``+test=window +seed=4``
     - 34,672
     - 2,832
     - 58
   * - ``+test=range +seed=5``
     - 24,078
     - 1,728
     - 57
   * - ``+test=boost +seed=6``
     - 10,198
     - 768
     - 14
   * - ``+test=modulation +seed=7``
     - 17,566
     - 1,344
     - 44
   * - ``+test=slots +seed=8``
     - 59,038
     - 4,392
     - 56
   * - ``+test=reset +seed=9 +test_mode``
     - 16,045
     - 1,056 of 1,272
     - 47
   * - ``+test=rounding +seed=10``
     - 10,078
     - 768
     - 14

The ``window`` row is that of the run before its aging phases. With them and the pause, the revision's ``window`` run, built by hand with the patched testbench, passes with seed 4 in 1,094,918 cycles, with 3,408 REs and 114 reads checked. The workload's figures are those of the base (``update_cycles`` 40.000, ``re_cycles`` 8.000, ``update_latency_cycles`` 51, ``symbol_cycles`` 32,800). The same run passes ``lock`` and ``design``. The nine runs and ``rounding`` cover 97.7% of the RTL's lines and 93.1% of its branches, and both saturation arms of the rounding are reached. The mutants check catches 29 of 30 mutants over all modules and 19 of 20 in control logic. No mutant of its draw falls in the rounding, and the two survivors are base logic that the base's runs leave alive too:

- the factor store's request with the write valid stuck at 1, which adds idle reads
- the sequencer's busy flag ignored in the choice of the lane to issue

The ``rounding`` run was seen to fail on four copies of the revision's RTL, each built with the patched testbench by hand in Verilator.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rounding`` run
   * - the base's ``urc_weight_apply`` (truncation)
     - 442 errors, the first at symbol 3 subcarrier 2, (0, -116) against (1, -115)
   * - saturation judged before the increment and the 16-bit sum kept, the case of E-2
     - 56 errors, the first at symbol 3 subcarrier 49, (-32768, -18473) against (32767, -18473), at 32,767.5 on I
   * - ties always rounded up (``round_up`` = ``y[13]``)
     - 20 errors, the first at symbol 3 subcarrier 1, (1, -113) against (0, -113), at -0.5 on I
   * - the dropped bits below the half ignored (``round_up`` = ``y[13] && y[14]``)
     - 225 errors, the first at symbol 3 subcarrier 2, (0, -116) against (1, -115)

The runs above are on the RTL. The whole sign-off run of the revision's routed partition (run 103, ``SIGNOFF PASS``) adds the gate-level check (20 items), the equivalence of the final netlist with the revision's synthesized RTL (``equiv``, 6 items) and with its RTL (``rtl``, 7 items), and the frozen table (7 items, 158 cells added and none moved), and all of them pass. Its coverage is 97.7% of lines and 93.2% of branches, and its mutants check catches 29 of 30 mutants and 19 of 20 in control logic.

Revision B
----------

Revision B (specification, Revision B: threshold on decision-directed updates) is tested on its own copy of the partition testbench. ``make eco-b-source`` copies ``rtl/`` and ``tb/`` into ``build/eco_b/source`` and applies ``eco/b/rtl.patch`` and ``eco/b/tb.patch``, which fail on any hunk that does not apply exactly. The testbench patch only points the testbench at ``tests/cases/part_eco_b/``, so the commands, checks and figures are those of the base. The generator writes that folder from the revision's model:

.. code-block:: sh

   PYTHONPATH=model python3 tests/gen_part_cases.py --revision b

It writes the eight base runs through ``Partition(revision="b")`` and three threshold runs. No base run writes ``DD_THRESHOLD``, so their files must equal the base's apart from the first line, and ``make eco-b-base-vectors`` compares them. The sign-off design file ``designs/urc_part_eco_b.json`` builds the patched RTL with the patched testbench and runs the eight base runs with the plusargs of the base and the four runs below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - run
     - drives
     - checks beyond every RE
     - covers
   * - ``threshold``
     - 16 PRBs, even blocks at QPSK and odd blocks at 16QAM, slots 0, 1 and 2 sent back to back with DMRS on symbol 2. ``DD_THRESHOLD`` is written with 24 in the middle of slot 0 and with 0 in the middle of slot 1, and read back after each write. Slot 2 has noise at 0.4%
     - reset value and pending flag read back, slot 0 as the base, decision-directed errors of 23 and 24 written and 25 skipped in slot 1, errors of 0 written and 1 skipped in slot 2, DMRS updates of slot 1 above the threshold written
     - E-3, E-5, thresholds 0 and middle, write in mid-traffic, DMRS never skipped
   * - ``threshold_limits``
     - 32 PRBs, six symbols of slot 0 of frame 0x80 at 15% noise, with 255 written before the traffic. Then slot 7 alone in frames 0xFD, 0xFE, 0xFF and 0x00 (16 PRBs, symbols 2 to 4, noise at 5%), with 14 written after frame 0xFD and 40 in the middle of frame 0xFF
     - decision-directed errors of 254 and 255 written and none skipped, the updates of frames 0xFE and 0x00 split at 14 and 40
     - E-4, threshold 255, one slot number in every frame and across the wrap of the frame number
   * - ``threshold_reset``
     - 16 PRBs at threshold 20, a partition reset of 24 cycles in mid-traffic with a write of 30 and a read presented during it and taken in its first free cycles, slot 1 at 30 with a write of 10 in mid-slot, then a write of 0 left pending when a second reset of 6 cycles comes, with a read presented during it
     - the write after the reset pending and applied from the first block, the reset values 0x0000FFFF after the second reset with the pending write lost, slot 3 as the base
     - E-1, write during each reset and in the first cycle after it, partition reset alone
   * - ``threshold_reset`` with ``+test_mode``
     - the same with ``test_mode`` held at 1, so that the reset port drives the logic directly
     - as above
     - E-1 through the synchronizer's bypass

The generator checks each threshold run before it writes it. It requires the decision-directed errors named above in their slots, skipped or written as stated, and it builds the run again under each wrong rule below and requires that the REs change. A run whose REs would not expose a rule fails the generator.

.. list-table::
   :header-rows: 1

   * - wrong rule
     - runs that must expose it
   * - skip at an error equal to the threshold
     - all three
   * - skip only above the threshold plus one
     - ``threshold``
   * - skip DMRS updates too
     - ``threshold``
   * - use a written value at once
     - all three
   * - never skip
     - all three
   * - apply a written value only at a new slot number, whatever the frame
     - ``threshold_limits``

Copies of the revision's RTL, each with one fault and built by hand with the testbench above, fail as follows on the current vectors. The copy with the clock gate of E-1 was run only on the vectors before ``threshold_limits`` gained its frames 0xFD to 0x00. The copy without the wait at the first block of a slot failed only after ``threshold`` was changed to send its slots without a pause, which is why it does so.

.. list-table::
   :header-rows: 1

   * - fault
     - ``threshold``
     - ``threshold_limits``
     - ``threshold_reset``
   * - ``>=`` in place of ``>``
     - fails (RE)
     - fails (RE)
     - fails (RE)
   * - DMRS updates skipped too
     - fails (RE)
     - fails (RE)
     - fails (RE)
   * - written field used at once
     - fails (RE)
     - fails (RE)
     - fails (RE)
   * - no wait for an empty sequencer
     - fails (RE)
     - fails (RE)
     - passes
   * - threshold applied at the first block after a write, whatever its slot
     - fails (RE)
     - fails (RE)
     - fails (RE)
   * - pending flag kept through a reset
     - passes
     - passes
     - fails (read)
   * - threshold applied at the first block of a new slot number, whatever the frame
     - passes
     - fails (RE)
     - passes
   * - threshold flops behind a clock gate that only a write to the word opens (E-1)
     - fails (read and RE)
     - fails (read and RE)
     - fails (read and RE)

Results
~~~~~~~

Every run passes on the revision's RTL in the bench check of the first sign-off run below, built by Verilator 5.046. The workload gives the base's figures exactly (``update_cycles`` 40.000, ``re_cycles`` 8.000, ``update_latency_cycles`` 51, ``symbol_cycles`` 32,800), and every base run takes exactly the cycles that it takes with the base's RTL and testbench, built the same way and run by hand.

.. code-block:: sh

   make eco-b-source
   signoff run signoff/urc_part_eco_b.toml -j 3 --only bench,mutants
   signoff run signoff/urc_part_eco_b.toml -j 2 --only lock,design,bench,mutants,coverage --out build/eco_b/signoff_function

.. list-table::
   :header-rows: 1

   * - plusargs
     - cycles
     - REs checked
     - reads checked
     - seconds
   * - ``+test=workload``
     - 133,582
     - 13,104
     - 14
     - 1.03
   * - ``+test=reset +seed=2``
     - 16,065
     - 1,056
     - 47
     - 0.11
   * - ``+test=traffic +seed=3``
     - 14,058
     - 864
     - 86
     - 0.13
   * - ``+test=window +seed=4``
     - 1,094,918
     - 3,408
     - 114
     - 7.31
   * - ``+test=range +seed=5``
     - 24,078
     - 1,728
     - 57
     - 0.15
   * - ``+test=boost +seed=6``
     - 10,198
     - 768
     - 14
     - 0.06
   * - ``+test=modulation +seed=7``
     - 17,566
     - 1,344
     - 44
     - 0.15
   * - ``+test=slots +seed=8``
     - 59,038
     - 4,392
     - 56
     - 0.44
   * - ``+test=threshold +seed=10``
     - 30,328
     - 2,688
     - 18
     - 0.26
   * - ``+test=threshold_limits +seed=11``
     - 51,326
     - 4,608
     - 34
     - 0.32
   * - ``+test=threshold_reset +seed=12``
     - 24,171
     - 2,112 of 2,304
     - 33
     - 0.14
   * - ``+test=threshold_reset +seed=9 +test_mode``
     - 24,194
     - 2,112 of 2,304
     - 33
     - 0.20

The REs of ``threshold_reset`` that are not checked belong to the phases that its two resets cut short. The first sign-off run, made after the ``window`` run gained its pause, takes 10.3 s of simulation for the twelve runs, and its mutants check catches 30 of 30 mutants over all modules, with one more proved equivalent and one set aside, and 19 of 20 in control logic. The second sign-off run was made on the vectors before the ``window`` run gained its aging phases, and its checks lock, design, bench, coverage and mutants pass. Its twelve runs cover 97.6% of the revision's RTL lines (1,662 of 1,703) and 93.2% of its branches (645 of 692), and every line and branch that the patch adds is reached. Of the mutants, 29 of 30 over all modules and 19 of 20 in control logic are caught. The two survivors are mutants of the base's logic that the base's runs leave alive too:

- the aged bit of window slot 12 with the key write's condition inverted in its clear, which only the idle aging exposes and the pause of the ``window`` run now catches (mutant 22 of the base, Coverage and mutants above)
- the sequencer's busy flag ignored in the lane chosen for an issue, while the flag still decides whether an issue is made. At N = 1 the rotation always picks the block that issued three decisions ago, 120 cycles back, and an update is in flight for only 57 cycles.

The whole sign-off run of the revision's routed partition (run 106, ``SIGNOFF PASS``) adds the gate-level check (24 items), the equivalence of the final netlist with the revision's synthesized RTL (``equiv``, 6 items) and with its RTL (``rtl``, 7 items), and the frozen table (7 items, 205 cells added and none moved), and all of them pass. Its coverage is 97.6% of lines and 93.2% of branches, and its mutants check catches 30 of 30 mutants and 19 of 20 in control logic. The scan shift of the revision's partitions passes within the top's scan shift simulation on the revision's sign-off netlists (run 107).

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make eco-b-four-state`` synthesizes the revision (``make eco-b-synth``) and runs ``scripts/four_state.py`` on its netlist with the revision's copy of the four-state bench. That bench lets the clock run for four cycles before the reset, so that a clock gate that is shut in reset has settled, and after the reset it also reads ``DD_THRESHOLD`` over ``cfg_``, which must return four known bytes and 0x0000FFFF. It passes on the synthesized netlist (400 cycles). A copy of the revision's RTL with the threshold flops behind a clock gate that only a write to the word opens, the case of E-1, gives three unknown read bytes and fails when the bench is run on it in Icarus by hand. With the reset applied from time 0, as the base's bench does, that copy passed, because the unknown gate gives its flops a clock edge while the reset is low.
