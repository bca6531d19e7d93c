Partition rebuilt on the frozen outline, with the route ECO stage (run 101)
=========================================================================

.. image:: 101_part_routed.png

Run 101 rebuilds the partition of run 100 from its floorplan, on the same RTL (``104cf9a``), with the floorplan that keeps the outline frozen with the RTL and the new route ECO stage (``make part-views THREADS=12``, started at commit ``f1df11e``; the route ECO stage ran with the script of ``ee8de1f``). Synthesis is run 100's (72,327 cells).

Build
-----

The floorplan kept the outline and printed::

   floorplan: 13315 scan flops, cells 10804 um2, macros 8427 um2, core 233.06 x 179.28 um, utilization 46.0%

Global route read setup -3.4 ps (run 100: -17.1 ps). Detailed routing took 56 minutes on 12 threads (peak 32.4 GB) and ended clean::

   24924, 3149, 1861, 36, 9, 9, 0 violations after the iterations

The route repair left setup +5.46 ps and hold -1.34 ps by the flow's own timing, the hold miss on a scan input of the sequencer's result index. The first version of the route ECO stage mended shift-mode hold only, so it was stopped during its route and given the functional mode's hold too (``ee8de1f``). The stage then printed::

   route eco: u_decompress/u_fifo/write_pointer[2]$_SDFFE_PN0P_/D 3 delay buffers, hold 12.7 ps
   route eco: u_sequencer/g_lane[4].g_result[8].index[2]$_DFF_P_/SI 1 delay buffers, hold 13.3 ps
   route eco: slew, u_engine/place9773 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   route eco: clock leaf clknet_leaf_61_clk_core_regs 62.6 ps at SS, clkbuf_leaf_61_clk_core_regs and 0 dummy loads moved to 80.7 171.7 um
   route eco: clock leaf clknet_leaf_150_clk_core_regs 62.7 ps at SS, clkbuf_leaf_150_clk_core_regs and 0 dummy loads moved to 159.2 173.3 um
   route eco: clock leaf clknet_leaf_188_clk_core_regs 67.9 ps at SS, clkbuf_leaf_188_clk_core_regs and 0 dummy loads moved to 194.6 65.9 um
   route eco: clock leaf clknet_leaf_278_clk_core_regs 65.9 ps at SS, clkbuf_leaf_278_clk_core_regs and 0 dummy loads moved to 59.9 19.4 um
   route eco: 8 cells placed or moved, 14 nets to route

The eco route routed those 14 nets and 30 released ones in one attempt, with no router violation, and its check found every other net's wires unchanged::

   eco route check: 81057 nets outside the routed list compared (1749515 shapes), 0 differ; 44 routed nets, 0 of them without a wire

Sign-off
--------

The whole sign-off run (``signoff run signoff/urc_part.toml -j 10 --record``) was started at 01:49 UTC and had not ended at the time of this record's commit. Its first checks read::

   PASS  slack        42 of 42 items passed, 538 s
   FAIL  electrical   7 of 13 items passed, 534 s
           fail slew/func/SS: 12 pins over; worst u_engine/_32497_/A1 0.3246 ns (at most 0.32), u_engine/_32491_/A1 0.3245 ns (at most 0.32)
           fail slew/func/FF: 20 pins over; worst u_engine/_32497_/A1 0.3398 ns (at most 0.32), u_engine/_32491_/A1 0.3397 ns (at most 0.32)

with lock, size, structure, design, bench, crossings, equivalence, coverage, placement, LVS, grid, parasitics and corners passing. Setup and hold now pass in both modes, the die is the frozen outline, and the goals check had not yet run.

The slew miss is one net, ``u_engine/net9773``, which a placement buffer (``place9773``, BUFx10) drives to its loads in the engine. The stage moved that buffer to its SLVT twin, as it did for run 100's hold buffer, but the net stays over the limit at every corner, and more so at FF (339.8 ps) than at SS (324.6 ps), so a threshold swap cannot mend it. The net's loads need to be split by a buffer, which the route ECO stage does not yet do. By 02:07 UTC the run had also passed gate-level runs, mutants, exceptions, constraints and the SDC check, and failed ``clocks``::

   FAIL  clocks       8 of 10 items passed, 1008 s
           fail slew/func/TT: 60.449 ps (at most 60), u_weight_apply/sample_real_0[14]$_DFF_P_/CLK; 4 of 13333 pins over

That leaf is ``clknet_leaf_188_clk_core_regs``, the one that the stage had read at 67.9 ps at SS and whose driver it had moved to the middle of its 30 registers. The registers lie in two groups 34 um apart (the sample bank's write data near x = 204 um, weight-apply and engine registers near x = 172 um), so the middle is near neither, and the wire still sets the slew. The stage should split such a leaf between two drivers, and time the leaves at TT itself, with the typical libraries loaded, rather than infer TT from SS. The run was stopped after the ``sdc`` check (1,008 s); ``ir``, ``routing``, ``drc``, ``goals`` and the remaining checks never reported.
