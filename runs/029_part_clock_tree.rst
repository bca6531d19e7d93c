Partition clock tree and hold (runs 029 to 033)
===============================================

These runs take the placed partition of run 015 through the clock tree and timing repair at the slow and fast corners, with the functional constraints and the budgets counted from the built tree. Each run starts from the same ``4_place.odb``.

Run 029 built the stock tree from the clock pin and repaired hold with ``BUFx2``. Repair inserted 13,137 hold buffers (4.8% of area) and left -0.8 ps::

    0     |       0 |     0 | ... | -65.299 | -40964.188 | u_decompress/port_data[2]$_DFF_P_/D
    final |       0 | 13137 | ... |  -0.775 |     -0.775 | scan_lockup_1/D
    [INFO RSZ-0032] Inserted 13137 hold buffers.

Tracing the buffers to their loads gave 9,181 of them on scan inputs. The chains had been stitched by placement before the tree, so neighbouring flops of a chain sat on different leaves, and each shift from a late leaf to an early one needed delay. The tree builder had also put the 150 clock gates and the 8 SRAMs on a tree of its own, with three delay buffers ahead of the register tree to match it, and the SRAMs came out about 95 ps later than their input registers with a clock slew of 220 ps.

Fixes, one run each:

- Run 030 restitches the chains after the tree, leaf by leaf (``flow/part/tree_sinks.py``). A chain now changes leaf 1,646 times in 13,265 flops. Hold buffers fell to 9,447, but the lockup latches, clocked at the end of the tree, left ``scan_out`` 47 ps short of its 300 ps budget.
- Run 031 clocks the lockup latches from the root through one ``BUFx8``, since a latch that opens early in the low phase still closes before its chain's last flop launches again, and lets hold repair use the ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform's dont-use list bars. Setup met and 4,169 delay cells replaced the buffers, but hold at the SRAM inputs stayed at -7.3 ps.
- Run 032 leaves the SRAMs off the tree and joins each to the leaf of its wrapper's registers. Without the macro tree the mean arrival fell to 359 ps, and the link registers, on the last leaves of the tree, came 30 to 64 ps after it. The 0 ps minimum input delay then needed more than 100 ps of delay at 60 inputs, and repair stopped at -32 ps.
- Run 033 builds the tree with ``-balance_levels`` and leaves of up to 30 sinks within 60 um (trials ``a`` and ``b`` on the same database: only ``b``, with both, moved the late leaves in) and moves 55 link registers to the nearest leaf within 10 ps of the mean.

Results
-------

Figures from the reports of each run's repair stage, at SS for setup and at the worse of SS and FF for hold. Cells count taps (5,281).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - instances
     - hold cells
     - setup WNS (ps)
     - hold WNS (ps)
   * - 029
     - stock tree
     - 94,702
     - 13,137 ``BUFx2``
     - 8.2
     - -8.2
   * - 030
     - chains along leaves
     - 91,012
     - 9,447 ``BUFx2``
     - -47.1
     - -6.0
   * - 031
     - latch clock, delay cells
     - 85,744
     - 4,169 ``HB4xp67``
     - 0.0
     - -7.3
   * - 032
     - SRAMs on their leaves
     - not kept
     - not counted
     - 0.0
     - -32.3
   * - 033
     - balanced levels, port registers
     - 83,670
     - 3,912 ``HB*``
     - -1.1
     - -1.6

In run 033 the 251 registers on link ports lie between 9 ps before and 18 ps after the mean arrival of 349.9 ps at SS, and within 17 ps of the 237.1 ps mean at FF. The SRAM inputs and the scan inputs at leaf changes take most of the delay cells.

The figures rest on placement parasitics and the typical-only SRAM views, so they are estimates. The ``shift`` mode was not timed in these runs.
