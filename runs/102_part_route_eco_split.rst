Partition signed off on the mended RTL, with net and leaf splits in the route ECO stage (run 102)
===============================================================================================

.. image:: 102_part_routed.png

Run 102 takes run 101's routed partition (RTL of ``104cf9a``, frozen outline) through the route ECO stage again, with the stage of this run's commit: ``make part-views THREADS=12`` from 02:29 UTC, where every stage up to ``6_3_route_repair`` was up to date (run 101's), so only the route ECO stage, fill, the GDS and the views ran (23 minutes).

Route ECO
---------

Two changes follow run 101's sign-off misses (``runs/101_part_frozen_outline.rst``):

- A session with only the typical libraries loaded lists every clock leaf's worst register clock slew at TT (908 leaves), and a leaf over 55 ps at TT or 60 ps at SS is split, not moved.
- After the SLVT swap, a net still within 20 ps of the data slew limit has its loads split.

A split puts the loads into two groups by place and gives the group farther from the driver a copy of the driver (each of these drivers is a buffer) on the same input, each driver at the middle of its group. The stage printed::

   route eco: slew, u_engine/place9773 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   route eco: u_engine/net9773 at 339.8 ps after the swaps
   route eco: u_engine/net9773 split, 58 of 86 loads to a copy of u_engine/place9773 at 87.1 131.2 um
   route eco: u_regs/net9859 at 307.6 ps after the swaps
   route eco: u_regs/net9859 split, 49 of 65 loads to a copy of u_regs/place9859 at 107.7 11.0 um
   route eco: clock leaf clknet_leaf_61_clk_core_regs 62.6 ps at SS, 51.2 ps at TT, 30 registers
   route eco: clknet_leaf_61_clk_core_regs split, 13 of 30 loads to a copy of clkbuf_leaf_61_clk_core_regs at 88.7 172.8 um
   route eco: clock leaf clknet_leaf_150_clk_core_regs 62.7 ps at SS, 53.0 ps at TT, 30 registers
   route eco: clknet_leaf_150_clk_core_regs split, 6 of 30 loads to a copy of clkbuf_leaf_150_clk_core_regs at 145.6 163.4 um
   route eco: clock leaf clknet_leaf_188_clk_core_regs 67.9 ps at SS, 57.1 ps at TT, 30 registers
   route eco: clknet_leaf_188_clk_core_regs split, 9 of 30 loads to a copy of clkbuf_leaf_188_clk_core_regs at 173.3 48.5 um
   route eco: clock leaf clknet_leaf_278_clk_core_regs 65.9 ps at SS, 51.9 ps at TT, 30 registers
   route eco: clknet_leaf_278_clk_core_regs split, 13 of 30 loads to a copy of clkbuf_leaf_278_clk_core_regs at 62.4 2.3 um
   route eco: 16 cells placed or moved, 24 nets to route

The hold buffers are run 101's (three in shift mode, one in the functional mode). The flow's timing of leaf 188 at TT on the routed extraction, 57.1 ps before the stage, is 3.3 ps under sign-off's 60.449 ps after run 101's move, so the TT threshold keeps 5 ps of margin. The eco route routed the 24 nets and 82 released ones in one attempt, with no router violation::

   eco route check: 81001 nets outside the routed list compared (1743550 shapes), 0 differ; 106 routed nets, 0 of them without a wire

The views' Liberty changed from run 101's by at most 0.04 ps in the arcs (the clock trunk above the split leaves was routed again); the LEF and the view constraints are byte for byte run 101's.

Sign-off
--------

``signoff run signoff/urc_part.toml -j 8 --record`` (02:53 to 03:17 UTC, beside the top's build) ends::

   PASS  electrical   13 of 13 items passed, 521 s
   PASS  slack        42 of 42 items passed, 522 s
   PASS  clocks       10 of 10 items passed, 914 s
   SIGNOFF PASS urc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 101
     - run 102
   * - setup at SS / hold at FF (both modes)
     - pass (42 of 42)
     - +5.6 / +6.4 ps
   * - data slew (worst pin)
     - 324.6 ps SS, 339.8 ps FF
     - ``electrical`` passes
   * - clock slew at TT
     - 60.449 ps
     - ``clocks`` passes
   * - die / core area
     - ``size`` passes
     - 42,679 / 41,784 um2
   * - cell area / wire length
     -
     - 11,887 um2 / 495,625 um
   * - power (workload)
     -
     - 83.1 mW

The run's 19 figures were written to ``runs/signoff.csv``. The mutant check passes with survivors 18 (whole set) and 92 (control set), as in run 101; the equivalence note (544 of 40,075 compare points on 20,000 random cycles) are as the command prints them; the DRC deck ran on 92 of the die's 456 windows, as the command draws them.

Project checks
--------------

``make part-targets`` on the final database::

   ok   cells counted: 80505
   ok   SLVT share 5.2% of 80505 cells, at most 32%
   ok   die 235.22 x 181.44 um, aspect 1.296, 1.3 within 1%
   ok   slow port registers -4.5 to 24.3 ps from the mean, within 30 ps
   ok   fast port registers -0.7 to 23.3 ps from the mean, within 30 ps
   targets: all passed

``make part-scan-shift`` on the sign-off run's final netlist: all 16 chains shift intact, each through 832 or 833 flops and one lockup latch, and the two reset synchronizer stages are on no chain, as scan leaves them (``SCAN SHIFT PASS``). ``make part-four-state`` on the RTL: ``FOUR STATE PASS 400 cycles after reset``.
