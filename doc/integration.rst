Integration notes
=================

Gordonite-URC is delivered as one hard block, ``urc_top``, which holds eight copies of the hardened partition ``urc_part``. Both levels of the RTL of commit ``104cf9a`` are routed. Its partition was built in run 101 and finished by the route ECO stage in run 102, whose sign-off run gives ``SIGNOFF PASS`` with 28 checks passing. Its top was built on run 102's partition views in run 104 and finished by the top's route ECO in run 105, whose sign-off run gives ``SIGNOFF PASS`` with 29 checks passing. Ports and registers are specified in the Interface manual and the function in the specification.

Placement and pins
------------------

The block is an L-shaped die of 482.328 um by 1,148.040 um (413,357 um2). Its north-east quarter, 247.104 um by 568.080 um, is left out for the fronthaul MAC, which abuts the notch. The U-plane input pins lie on the notch's west-facing inner edge, so the MAC's AXI4-Stream master must sit against that edge. The other ports lie on the west edge, from north to south in this order: the AHB-Lite port with ``clk_fab`` and ``rst_fab_n``, the test ports, ``clk_core`` and ``rst_core_n``, and the demapper link. Every pin is on M4. Signals route on M2 to M7 inside the block, and M8 and M9 carry its power mesh.

The supply comes from a bump array over the whole L. Each rail has a 16 um bump on every other M9 strap of its own, every 43.2 um along the strap, and the feed points are listed in the top's sign-off configuration. The chip's bump map must provide them. The static IR-drop limit of 2% per rail is shared out as 0.5% inside a partition and 1.5% from the bumps to the partitions' pins and the top's own cells. The power on the top's workload is 674.97 mW with the eight partitions (run 105). It is an estimate, since the SRAM views are typical only.

Hand-off views
--------------

The views are written from the final database of each level. ``make part-views`` writes the partition's into ``build/urc_part/views/``, and ``make top-views`` writes the top's into ``build/urc_top/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``urc_part``
     - ``urc_top``
   * - GDS
     - ``urc_part.gds``
     - ``urc_top.gds``, with the partition's layout in every instance
   * - LEF
     - ``urc_part.lef``, the abstract with its M6 supply pins cut into pieces of about 5.18 um
     - ``urc_top.lef``, the abstract
   * - Liberty
     - ``urc_part_slow.lib``, ``urc_part_fast.lib``, ``urc_part_typical.lib``
     - ``urc_top_slow.lib``, ``urc_top_fast.lib``, ``urc_top_typical.lib``
   * - netlist
     - ``urc_part.v``
     - ``urc_top.v``, with ``urc_part`` as a cell
   * - SPEF
     - ``urc_part.spef``
     - ``urc_top.spef``, the top's nets up to the partitions' pins
   * - SDC
     - ``urc_part_func.sdc``, ``urc_part_shift.sdc``
     - ``urc_top_func.sdc``, ``urc_top_shift.sdc``

.. list-table:: Corners of the Liberty views
   :header-rows: 1

   * - view
     - cell libraries
     - supply
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - fast
     - FF
     - 0.77 V
     - 0 C
   * - typical
     - TT
     - 0.70 V
     - 25 C

Each Liberty view is a timing model of the routed level with its extracted parasitics. It is written in a session of its own with only its corner's libraries loaded, from the functional constraints without their input drivers (``urc_part_view.sdc``, ``urc_top_view.sdc``). The top's models include the partitions through the partition's model of the same corner. The platform has one set of extraction rules, so each SPEF serves every corner. Each arc of a view has one table, which holds the latest delay, so a hold check made on a view is optimistic. Hold at the block's boundary should be judged flat, or with a margin of 20 ps on the views.

The SDC files take their port budgets from the mean clock arrival at the port registers. They source the procedure ``at_mean_arrival`` from the installation of the ``signoff`` command (``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file. A flat analysis of the block reads ``urc_top.v``, ``urc_part.v``, the top's SPEF and the partition's SPEF for each of the eight instances, as ``make flat-timing`` does. Fill and tap cells have no Liberty cell and are removed from the netlists before they are linked.

The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram_256x128``. Their timing views are typical only and serve every corner with a 10% derate, so every figure on a path through them is an estimate. The platform has no layout for them, so their cells are empty in both GDS files, and a chip that uses real memories must replace these cells.

Building
--------

The views are built from a checkout with the tools that the README lists. The partition comes first, because ``make top-views`` reads the partition's views and does not build them. Without them the top's flow places the top on an abstract of the partition's floorplan, and its clock tree stage stops for want of the partition's netlist and parasitics. The thread counts below are those of runs 101 and 104::

   make part-views THREADS=12
   make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12

Each level takes about two hours, and its detailed route peaks near 32 GB. Every stage is redone only when the content of its inputs changes. ``make signoff`` builds both levels and then runs the sign-off of each and the project's own checks (scan shift, four-state simulation, flat timing and the IR-drop split). A build from a fresh checkout does not repeat the delivered layouts bit for bit (Open items).

Timing budgets
--------------

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``uplane_``
     - ``clk_core``
     - 380 ps in, 380 ps out
   * - ``dm_``
     - ``clk_core``
     - 470 ps in, 470 ps out
   * - ``ahb_``
     - ``clk_fab``
     - 1.0 ns in, 1.25 ns out
   * - test ports
     - both, in scan shift at 100 MHz
     - 4.0 ns in, 4.0 ns out

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF load. Both modes apply an uncertainty of 30 ps for setup and 8 ps for hold, and a 5% derate on every cell and net.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
   * - ``clk_core``
     - 941 ps (1.0625 GHz)
     - 10 ns
   * - ``clk_fab``
     - 2.5 ns (400 MHz)
     - 10 ns

The two clocks are asynchronous to each other, and the AHB-Lite bridge holds the only paths between them. Each reset may be asserted at any time, without a clock, and is released through synchronizers inside the block. The path from ``rst_core_n`` to the synchronizers of the hub and of every partition is bounded at 1,882 ps, and that from ``rst_fab_n`` at 2,500 ps. The effect of each reset alone is given in the specification (Reset of one domain, and Top level, Resets).

The core reset may be held while the fabric runs. Every AHB-Lite access then completes with an ERROR response, so a boot processor can poll the block and release the core reset over the same bus without hanging it. Accesses keep that response for a short time after the core reset ends, so software should poll ``IDENTITY`` until it answers OKAY. While ``rst_fab_n`` is low, ``ahb_hreadyout`` is low, so no transfer completes while the slave is in reset. This differs from the usual AHB-Lite convention of a high HREADYOUT in reset, and the master must not start a transfer to the block while ``rst_fab_n`` is low, nor before the third ``clk_fab`` edge after ``rst_fab_n`` rises. An address phase taken by the bus earlier is lost, and its data phase ends OKAY. After a core reset the U-plane source must restart at a message boundary.

Rules of use
------------

Every valid/ready link transfers a beat on a rising edge at which both are high, and a sender never withdraws ``valid`` or changes its data while ``ready`` is low.

Every packet on ``uplane_`` is one eCPRI message of uplink IQ data with 9-bit block floating point, which starts in byte 0 of a beat and ends with ``uplane_tlast``. Only its final beat may have clear ``uplane_tkeep`` bytes, at its upper end. The required header values are given in the specification (Top level, U-plane messages), and the parser drops and counts a message or section that breaks them (Top level, Drops and counts).

A partition writes its sample banks at one word (two REs) a cycle, so it absorbs a PRB every 6 cycles while the link can bring one every 3.5 beats. The fronthaul stream must therefore spread its sections over the cells in this order:

* sections of at most 8 PRBs,
* consecutive sections for different cells whenever more than one cell is enabled,
* the four antennas of a cell within 8 PRBs of each other.

An order outside this rule costs throughput but never deadlocks, and ``ORDER_BREAK`` counts the sections that break it. The derivation is in the specification (Ingest and the required U-plane order). A PRB older than the block that holds its window slot is dropped and counted. An incomplete block is retired, combined with its missing antennas as zero and without updates, when a newer PRB needs its slot or when no PRB has arrived for ``RETIRE_TIMEOUT`` cycles.

No cell is enabled after a core reset, so the parser drops every section until software sets ``CELL_ENABLE``. The eAxC mapping, and each partition's forgetting factor, DMRS symbol map, scrambling identity and modulation table, are set where their reset values do not fit (Interface manual, Partition registers, and specification, Top level, Global registers). The DMRS reference assumes n_SCID = 0 and a carrier that starts at common resource block 0 (specification, Control and combining, References).

A block's factor is initialized at its first update on a DMRS symbol of each slot. Symbols of a slot ahead of its first DMRS symbol are combined with the weights that the block had at the end of the previous slot in which it was processed, and they produce no updates. After a reset a block is combined with zero weights until its first DMRS symbol. The slot identity kept for this purpose is the frame number and the slot, so a block that is idle for exactly a multiple of 256 frames (2.56 s) and then receives a data symbol before its DMRS takes its old factor as current.

The modulation orders of the blocks are written to ``MOD_NEXT`` and take effect through ``MOD_COMMIT``, written last with the slot number from which the new table applies. The table is copied at the first block of that slot, so it must be written and committed before that slot's first PRB reaches the partition.

The demapper link interleaves the beats of different cells in any pattern, also within a block, and the order of blocks is free. A receiver sorts beats by ``dm_cell`` and identifies REs by symbol and subcarrier (Interface manual, Demapper link).

Every AHB-Lite access must be a word (``ahb_hsize`` = 2). A narrower access, or one to the unmapped pages 9 to 15, completes with an ERROR response and changes nothing. Every access has at least one wait state, because it passes the handshake between the clocks (specification, Top level, AHB-Lite port).

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1, both resets are held released, and both clocks run at 100 MHz. Every clock gate's test enable is ``scan_en``, and ``test_mode`` connects the reset ports straight to the logic. The block has 16 scan chains. Top chain i passes through 364 or 365 of the top's own flops and then through chain i of ``u_part0`` to ``u_part7`` in order, each partition chain holding 832 or 833 flops and a lockup latch. The flops on ``clk_fab`` lead one chain behind a lockup latch on that clock. ``make top-scan-shift`` shifts through all 16 chains of the sign-off runs' netlists and passes (run 105).

Open items
----------

Both levels of the RTL of commit ``104cf9a`` are signed off: the partition in run 102 (``SIGNOFF PASS``, 28 checks, setup +5.6 ps at SS and hold +6.4 ps at FF) and the top in run 105 (``SIGNOFF PASS``, 29 checks, setup +15.4 ps at SS and hold +4.1 ps at FF, the worst slew 315.6 ps against 320 ps, routing and DRC clean). On run 105's top the scan shift, the IR split (1.477% on VDD and 1.451% on VSS against 2%), the SLVT check (5.1% of the chip) and flat timing of both levels in both modes (hold +2.6 ps at FF at worst) pass. Neither level's build repeats bit for bit from its clock tree's timing repair on, where the placer's mirroring turns a few cells another way in a fresh build (runs 085 and 108). The top's worst setup path ends on the enable of a clock gate that the tree builder cloned onto another partition's branch without balancing it, so its 11 registers are clocked about 280 ps early at SS (run 109). Two partition mutants and two top control mutants survive, and each is explained in the verification manuals as unreachable at its level. The chip holds 595,839 synthesized cells, about 2.5 times the requirements' estimate of 238,000 (specification, Partition size).

Revisions
---------

Revisions A and B are delivered as ECOs on the routed base that this note describes, and each is described in its own section.

Revision A
~~~~~~~~~~

Revision A changes the rounding of the partition's combined output and nothing else (specification, Revision A: rounding of the combined output). The top's layout, netlist, ports and registers are the base's, and all eight instances take the revision's partition.

``make eco-a-views`` writes the revision's partition views into ``build/eco_a/urc_part/views/``, and ``make eco-a-top-views`` writes the top's into ``build/eco_a/urc_top/views/``. The views have the base's file names. The top's database, DEF and netlist are copied from the base's final top, and its GDS, SPEF and Liberty views are written again, so that its GDS holds the revision's partition in every instance and its Liberty views take the revision's partition views. The target passes through the base's own targets, whose stages are redone only when their inputs or commands change, so it must be given the thread counts that built the base's top (runs 104 and 105)::

   make eco-a-top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12

The revision's own top stages run on ``ECO_TOP_THREADS`` threads (2 by default).

Each part of a combined RE is rounded half to even instead of truncated. For the same weights and samples a part equals the base's or is one higher, so the base's mean offset of minus half an LSB is gone, and an LLR scaling in the demapper that corrects for that offset must drop the correction. Parts still saturate to 0x7FFF and 0x8000. A tie just below full scale (32,767.5) reads 0x7FFF and never wraps to 0x8000, and at the negative end -32,768.5 rounds to -32,768 and -32,768.75 saturates to -32,768. The slicer takes the rounded parts, so where a part lies within one LSB of a slicer threshold a decision, and with it the weights of later symbols, can differ from the base's. The format, order and timing of the ``dm_`` beats, the registers and the rules of use are those of the base.

Revision A's partition, derived on run 102's base, is signed off (run 103: ``SIGNOFF PASS``, 29 checks, setup +5.5 ps at SS, hold +6.5 ps at FF), and its four-state simulation on its final netlist passes. The revision's top is the base's final top byte for byte (``make eco-a-top-same``). Its sign-off run (run 107) ends ``SIGNOFF OPEN``: every check passes but two that the ``signoff`` command cannot judge on a top whose database is the base's own file, ``frozen`` and the goal on cells added and moved, which stand open (README, Open items). The revision's scan shift, flat timing of both levels (hold +2.6 ps at FF at worst), IR split and SLVT share pass.

Revision B
~~~~~~~~~~

Revision B adds a threshold on decision-directed updates to each partition (specification, Revision B: threshold on decision-directed updates). The top's logic does not change, because its bridge already forwards every word of a partition page. ``make eco-b-views`` and ``make eco-b-top-views`` write the views into ``build/eco_b/urc_part/views/`` and ``build/eco_b/urc_top/views/``, with the thread counts given for revision A.

.. list-table:: Revision B register on AHB-Lite
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x110 + 0x100 x k
     - ``DD_THRESHOLD`` of partition k (cell k, 0 to 7)
     - RW
     - 0x0000FFFF
     - 7:0 threshold as written; 15:8 threshold in use, RO; 31 a written value is pending, RO

Software writes the threshold into bits 7:0 with a word access, as for every partition register. The value is used from the first block of the next slot, in the same frame or a later one, and bit 31 reads 1 until then, so bits 15:8 show the threshold in use once bit 31 is clear. After a pause of a multiple of 256 frames it can apply one slot later (specification, Revision B). A write made before traffic starts applies from the first block. One unit of the threshold is 16 LSBs of the slicer error, the sum of the absolute differences of the two parts from their decisions, which is the measure that ``PEAK_ERROR`` reports. A decision-directed update whose error is above the threshold in use is not written back, and an update on a DMRS symbol is never skipped. The reset value 0xFF skips nothing, so the revision behaves as the base until the register is written.

A core reset, or a reset of the partition alone, returns the register to 0x0000FFFF and loses a pending write, so software must write the threshold again after a core reset with the cell's other partition registers. A fabric reset leaves it as it is. Each write that takes effect holds the partition's updates once, at the slot boundary, for at most 1,257 cycles with ``re_ready`` high, while the sample window keeps filling. The U-plane order and the other rules of use do not change.

Revision B's partition, derived on run 102's base, is signed off (run 106: ``SIGNOFF PASS``, 29 checks, setup +6.5 ps at SS, hold +6.4 ps at FF), and its four-state simulation on its final netlist passes. Its top views are built by ``make eco-b-top-views``, and the revision's top is the base's final top byte for byte (``make eco-b-top-same``). Its sign-off run (run 107) ends ``SIGNOFF OPEN``, with every check passed but ``frozen`` and the goal on cells added and moved, which stand open as for revision A (README, Open items). The revision's scan shift, flat timing of both levels (hold +3.6 ps at FF at worst), IR split and SLVT share pass. Its partition's clock-to-output delay of ``cfg_rdata`` and ``cfg_rvalid`` is up to 7.4 ps longer than the base's, because of the threshold's read multiplexer.
