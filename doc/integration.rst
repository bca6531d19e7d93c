Integration notes
=================

Gordonite-URC is delivered as one hard macro, ``urc_top``, that contains eight hardened partitions. This note gives what the surrounding chip must provide and respect. Ports and registers are specified in the Interface manual, and the function in the specification.

Placement and pins
------------------

The block is an L. Its north-east quarter is left free for the fronthaul MAC, which abuts the notch. The U-plane input pins lie on the notch's west-facing inner edge, so the MAC's AXI4-Stream master must sit against that edge. The demapper link, the AHB-Lite port, both clocks, both resets and the test ports lie on the west edge. Signals use M1 to M7, and M8 and M9 carry the power mesh, which is fed from a regular bump array over the whole L.

Timing budgets
--------------

Budgets count from the mean clock arrival at the port registers, and every port of the block goes straight to or from a flop.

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

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF load.

Clocks and resets
-----------------

``clk_core`` (1.0625 GHz) and ``clk_fab`` (400 MHz) are asynchronous to each other. Each reset may be asserted at any time, without a clock, and is released synchronously inside the block. The core reset may be held while the fabric runs. Every AHB-Lite access that needs the core side then completes with an ERROR response, so a boot processor can poll the block and release the core reset over the same bus without hanging it. While the fabric reset is held, the core side sees no request, and ``ahb_hreadyout`` is low so that no transfer completes while the slave is in reset. This differs from the usual AHB-Lite convention of a high HREADYOUT in reset, so the master must not start a transfer to the block while ``rst_fab_n`` is low. After the core reset ends, accesses that need the core side keep their ERROR response until the released reset has crossed to the fabric side (about 33 ``clk_core`` cycles in the top's bench), so software should poll a global register for an OKAY response.

Required U-plane order
----------------------

A partition writes its sample banks at one word (two REs) a cycle, so it absorbs a PRB every 6 cycles while the link can bring one every 3.5 beats. The fronthaul stream must therefore spread its sections over the cells:

* sections of at most 8 PRBs,
* consecutive sections for different cells whenever more than one cell is enabled,
* the four antennas of a cell within 8 PRBs of each other.

An order outside this rule costs throughput but never deadlocks, and the parser counts the sections that break it. A PRB older than the block that holds its window slot is dropped and counted. An incomplete block is retired, combined with its missing antennas as zero and without updates, when a newer PRB needs its slot or when no PRB has arrived for ``RETIRE_TIMEOUT`` cycles.

Adaptation across slots
-----------------------

A block's factor is initialized at its first update on a DMRS symbol of each slot. Symbols of a slot ahead of its first DMRS symbol are combined with the weights that the block had at the end of the previous slot in which it was processed, and they produce no updates. After a reset, a block is combined with zero weights until its first DMRS symbol. The slot identity kept for this purpose is the frame number and slot; a block that is idle for exactly a multiple of 256 frames (2.56 s) and then receives a data symbol before its DMRS would take its old factor as current.

Modulation table
----------------

The per-block modulation orders are written to ``MOD_NEXT`` and take effect through ``MOD_COMMIT``, written last with the slot number from which the new table applies. The complete table is copied at the first block of that slot, so the table must be written and committed before that slot's first PRB reaches the partition.

Test
----

Both modes share the functional clocks. In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. The block has 16 scan chains. Top chain i passes through the top's own flops and then through chain i of ``u_part0`` to ``u_part7`` in order. Every clock gate's test enable is ``scan_en``, and ``test_mode`` connects the reset ports straight to the logic.

Hand-off views
--------------

The hand-off views of both levels (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC) come from the routed databases. Neither level is routed in this revision, so no view is delivered yet. The partition's abstract LEF and its Liberty views at placement, which the top's flow uses, are estimates.
