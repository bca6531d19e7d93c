Top tree and the hub's corner on stand-in partition views (runs 077 to 079)
==========================================================================

Runs 077 to 079 took the top from synthesis to global routing in ``build/top_trial`` while the partition was rebuilt. The partition's views were stand-ins made from its clock-tree database before repair (``5_2_tree_sinks.odb``): the abstract, Liberty of each corner from its own session, the netlist and parasitics estimated from placement, and a GDS streamed from its DEF. They were not committed, and no figure below is a sign-off figure. The partition's insertion delay on them was 282.3 ps at SS and 182.5 ps at FF.

Tree
----

Run 077 placed with WNS +21.4 ps and TNS 0 (ideal clocks, 21,454 cells) and built the tree of run 076. Balancing brought the 82 groups' means within 30 ps of the partitions' registers at SS, but the registers themselves spread from 659 to 837 ps, and repair then added 4,324 hold buffers::

   clk_core slow: insertion delay 753.9 ps mean over 5733 registers, 658.7 to 837.3 ps
   clk_core fast: insertion delay 499.5 ps mean over 5733 registers, 429.3 to 581.3 ps
   [INFO RSZ-0032] Inserted 4324 hold buffers.

The spread lay inside the trees below the taps. The tree builder treated the partitions around the hub as obstructions and moved the tree buffers of the hub's taps to the die's west edge (x 0.1 um) and to the hub's lowest row (y 579.7 um). One leaf then drove 20 registers over a net 134 um tall, and the registers of ``clock_tap_u_part7_gates`` spread over 245.8 ps. Trees built again from the same trunk without the obstruction handling spread that tap's registers over 49.9 ps, and every other tap's over at most 91 ps. Of the hold buffers, 1,549 sat on the scan inputs of the parser and the output merge, where neighbours in a chain hang on different taps.

From run 078 the trees are built without the obstruction handling, and after the gates every leaf buffer whose registers are still early is padded ahead of its input. Run 078 padded 189 taps, 69 gates and 17 leaves. After repair the registers lay from 693 to 776 ps at SS, the port registers within 17 ps of the mean at both corners, and repair added 3,021 hold buffers.

.. list-table:: After the tree and its repair, placement parasitics, stand-in views
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers
     - registers at SS (ps)
     - port registers at SS (ps)
   * - 077
     - tree of run 076
     - -145.4
     - -7,266.6
     - -5.8
     - 4,324
     - 659 to 837
     - -39.6 to +40.2
   * - 078
     - no obstruction handling, leaves padded, hub ends clear of the corner
     - -86.0
     - -96.2
     - +3.3
     - 3,021
     - 693 to 776
     - -2.1 to +16.7

Four endpoints failed in run 078. The worst is the enable of a clock gate in the hub end of ``u_part3``'s link, clocked 158 ps before the register that launches it and reached through a 161 ps hold buffer. Repair also moved the partition pins apart, from within half a buffer after balancing to 75 ps, because it gave two buffers of the trunk the SLVT threshold. From run 080 the stage keeps every buffer of both clock trees from repair (the gates stay free, because repair must be able to buffer their enables).

Global route
------------

A global route of run 077's database with five extra iterations and overflow allowed ended with 391 overflow, most of it at the hub's corner at the notch (x 230 to 240 um, y 565 to 585 um). The hub ends of the E5 and E6 feeds were packed up to that corner, which is the only way from the hub into the channel under the notch, where E4's link runs. From run 078 the hub ends stop one channel (11.88 um) short of the corner. Placement of run 078 then missed by 12.7 ps on the slice handshake of ``u_part5``, whose hub end moved 12 um west.

On run 078's database the router's extra iterations did not converge. With the tree builder's wide-spacing rule on the clock nets, the router dropped that rule one net at a time, each after a whole set of 30 iterations, and one run was stopped after 25 minutes. Without the rule, 30 iterations took 22 minutes and ended with more overflow than 5 (run 079)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1391057         50533            3.63%             5 /  0 / 4424
   Total         13717443       1293211            9.43%            13 /  6 / 4888

The overflow was on M6 in the channel between W4 and W5 near the junction with the column channel (x 220 to 240 um, y 320 to 440 um), where E5's turn end, W5's pins and the E6 feed meet. The layers carried the partition's derating of 25%. With 10% above M2, five iterations left 351, of which 316 were a single gcell column over W4 (x 180.7 um), where an M7 strap leaves 3 tracks for 4 nets. Over a partition the router can move a net only in the channel before it, so it keeps that column along the partition's whole height.

.. list-table:: Global route of runs 077 to 079, overflow allowed
   :header-rows: 1

   * - run
     - database
     - settings
     - extra iterations
     - overflow
   * - 077
     - after the tree
     - as run 076, rule on clock nets
     - 5
     - 391
   * - 077
     - after the tree
     - M7 derated by 10%
     - 5
     - 671
   * - 079
     - run 078 after the tree
     - clock rule off
     - 3
     - 2,658
   * - 079
     - run 078 after the tree
     - clock rule off
     - 5
     - 2,312
   * - 079
     - run 078 after the tree
     - clock rule off
     - 30
     - 4,888
   * - 079
     - run 078 after the tree
     - clock rule off, M3 to M7 derated by 10%
     - 5
     - 351

From run 080 the global route takes the clock rule off and derates M3 to M7 by 10%. Nothing past global routing ran on the stand-in views.
