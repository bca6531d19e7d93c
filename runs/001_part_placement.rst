Partition placement at full size (runs 001 to 003)
==================================================

.. image:: 001_part_placement.png

Run 013 after detailed placement, on the corrected floorplan of record 002. Macros are dark grey, and the cells are coloured by unit: rotation engine orange, weight applier olive, sequencer pink, sample buffer brown, decompressor blue, registers red, factor store green. Pins are the red marks on the south edge.

The first placement of the whole partition (run 001, ``ROTATION_MULTIPLIERS`` = 2) closed at -204 ps after repair, with 1,796 endpoints failing. Repair had resized 2,865 gates, 2,253 of them to a faster threshold flavour, and then stopped::

    [INFO RSZ-0051] Resized 2865 instances: 612 up, 0 up match, 0 down, 2253 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -204.34
    tns max -171843.23

The netlist was the cause. abc had been given LVT, RVT and SLVT together and had mapped most gates to RVT, which is about a third slower than LVT at SS (an XNOR2x2 takes 24.4 ps in LVT and 32.2 ps in RVT at its smallest load and slew). The failing paths were the engine's multiplier halves and its update of ``beta`` (36 levels), and the weight applier's 18 by 8 bit products (30 levels). Timed on the synthesized netlist with the functional constraints and no wires, the worst path read -212 ps.

Two changes were judged on the synthesized netlist first. Kogge-Stone carry trees in place of the default carry chains took the worst path to -190 ps, for about the same cell count. Mapping to LVT alone then took it to -72 ps, with the TNS from -65 ns to -7.7 ns. Run 002, with the carry trees alone, was stopped during global placement in favour of run 003, which has both. Repair in run 003 met every endpoint before detailed placement, which left 2.7 ps::

    0*    | ... | -101.066 |  -6652.6 |  -20511.7 |  572 | u_engine/g_boundary\[1\].u_multiplier/high_product\[27\]$_DFF_P_/D
    final | ... |    0.121 |      0.0 |       0.0 |    0 | u_engine/g_boundary\[0\].u_multiplier/low_product\[25\]$_DFF_P_/D
    worst slack max -2.73
    tns max -16.34

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 003
   * - carry trees, mapping
     - ripple, LVT RVT SLVT
     - Kogge-Stone, LVT
   * - placed cells
     - 93,621
     - 88,408
   * - cell area
     - 13,458 um2
     - 13,064 um2
   * - utilization
     - 47.5%
     - 46.5%
   * - WNS at SS, ideal clock
     - -204.3 ps
     - -2.7 ps
   * - TNS
     - -171.8 ns
     - -16.3 ps
   * - SLVT share
     - 7.9%
     - 1.8%

Both runs time the slow corner alone, with ideal clocks, 5% OCV, 10% on the typical-only SRAM views (so their figures are estimates) and the setup uncertainty. Hold, the clock tree, routing and the fast corner were not run. The RTL moved between the runs (15,257 and 15,253 scan flops), so the difference is not due to the flow alone.
