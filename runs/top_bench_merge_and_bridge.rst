Top bench: demapper RE interval and the configuration read in the mutant check
=============================================================================

Two results of the top's sign-off function checks changed the top's RTL.

RE interval at the demapper port
--------------------------------

With the first output merge, which kept every block whole on ``dm_`` through a full-block buffer per partition, the top's workload printed::

    figures: bench_update_cycles=39.76 bench_rotation_multipliers=1 bench_re_cycles=8.33 ...

The figure was the spacing of whole blocks, because the block buffers hid the spacing of REs inside a block, and the buffers made the merge 21,842 cells. The merge was brought back to the plan: each partition's beats are paired, one pair a cycle is granted, and a skid buffer drives ``dm_``. Cells may then interleave on ``dm_``, so the bench's checker keeps an open block per cell, and the RE interval is taken from the spacing of a block's beats with ``dm_ready`` high. A round-robin that skips idle partitions read 8.02, since the last pair of a block waited 0.35 cycles longer on average than the first. Grant slots in a fixed rotation give every pair of a partition the same delay.

.. list-table::
   :header-rows: 1

   * - merge
     - cells (Yosys, merge alone)
     - flops
     - ``re_cycles``
   * - full-block buffers
     - 21,842
     - 6,907
     - 8.33
   * - pairs, round-robin
     - 4,026
     - 1,495
     - 8.02
   * - pairs, fixed rotation
     - about 4,000
     - 1,495
     - 8.00

Configuration reads in the mutant check
---------------------------------------

The mutant check first runs every bench run on the design as Yosys reads it. Run ``core_reset`` failed there, and so did four other runs that read a partition register::

    error run: with no mutant on, run test=core_reset of urc_top_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 2037.814 ns (core cycle 2163): step 17 read 0x600: 0x000000e1, expected 0x0001fae1 under mask 0xffffffff

The partition returned the bytes E1, FA, 01 and 00, but the bridge kept only the first. Yosys writes the indexed byte write ``rdata[8*byte_index +: 8]`` as a shifted mask with a part-select whose start is minus eight times the index, which Verilator 5.046 places at bit 0 (its only SELRANGE warning in that build), while Icarus places it correctly. The source RTL passes from random start states, so neither a reset nor a start state was at fault. The bridge now shifts each returned byte in from the top, which gives the same word with no indexed write. With that change every run passes on the design as Yosys reads it, and the mutant check then ran to its verdict (25 of 30 caught in the draw over all modules, under the bar of 26, with the control draw passing). Better tests for the five survivors follow.
