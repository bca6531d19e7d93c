Top back end on stand-in partition views (runs 070 to 076)
==========================================================

The top's clock tree, routing, fill, stream and view stages were first run in a build folder of their own, ``build/top_trial``, while the partition of run 062 was still being routed. The partition's views there were stand-ins made from its clock-tree database (``build/urc_part/5_cts.odb``): the abstract, Liberty of each corner from its own session with placement parasitics, the netlist, parasitics estimated from placement and a GDS streamed from its DEF. The stand-ins were not committed and no figure below is a sign-off figure. The partition's insertion delay on them was 333.3 ps at SS and 236.8 ps at FF, against 281 ps at SS on the routed partition of run 060.

Placement on the stand-in views (run 070) gave the same result as run 049: WNS +22.5 ps and TNS 0 with ideal clocks, 21,424 cells, 3,804 um2 and 83.5% over the L.

Clock tree
----------

The first tree (run 070) reached the partitions' pins within half a buffer and balanced each tap's mean to the partitions' registers at SS, but the repair after it saw the top's registers spread from 787 to 1,193 ps. The balancing estimated clock wires with M5's resistance, and every later stage with the platform's 51 ohm/um. Repair then added 7,700 hold buffers::

   clk_core slow: insertion delay 966.2 ps mean over 5733 registers, 786.8 to 1193.4 ps
   clk_core port registers slow: 772 registers, -82.5 to +227.2 ps from 966.2 ps
   [INFO RSZ-0032] Inserted 7700 hold buffers.

From run 071 every stage after the trunk estimates clock wires on M5. The spread was still 655 to 963 ps, and the worst paths were clock-gating checks at the parser's input gates. A gate's clock arrives earlier than its registers by the gate and its subtree, and ``ICGx1`` took up to 218 ps into the wire to its subtree's root. Run 072 sized every gate to ``ICGx3`` and padded each early gate alone ahead of its clock pin. The taps were still padded by their mean, so the large gates of the parser's input stage ended 100 ps late and their inputs took 420 ps of hold buffers. From run 073 each tap is padded until its latest group of registers is on time, and the gates after it::

   partition leaves padded 0 more, pins at 468.9 ps
   taps padded with 192 buffers
   gates padded with 237 buffers
   slow: partition pins 464.8 ps, partition registers 798.1 ps, 82 groups' registers 792.8 to 820.6 ps
   fast: partition pins 308.4 ps, partition registers 545.2 ps, 82 groups' registers 492.6 to 562.8 ps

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
   * - 070
     - first tree, platform estimate after it
     - -197.8
     - -21,890
     - -169.8
     - 7,700
     - 787 to 1,193
     - -82.5 to +227.2
   * - 071
     - M5 estimate in every stage
     - -185.0
     - -13,484
     - -26.7
     - 4,638
     - 655 to 963
     - -5.9 to +165.0
   * - 072
     - gates sized to ``ICGx3`` and padded alone
     - -358.1
     - -27,044
     - -46.7
     - 4,225
     - 736 to 956
     - -31.1 to +133.1
   * - 073
     - taps padded by their latest group
     - -91.6
     - -3,781
     - -3.3
     - 4,183
     - 736 to 901
     - -43.5 to +44.8

In run 073 the worst setup paths start at ``uplane_tlast`` and cross a 196 ps ``HB4xp67`` that hold repair put on the port for another of its loads. The port registers are within 45 ps of the mean at SS and 75 ps at FF, where the limit is 47 ps. 64 pins broke the slew limit, among them register clock pins at 391 ps behind leaves that drove 30 sinks and 53 fF, so from run 076 the trees below the taps use clusters of 20 sinks within 25 um.

Global route
------------

Global routing of run 070 ran for 45 minutes without ending and was stopped. A short run of three iterations with overflow allowed showed why::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2499460        634020           25.37%             0 /  6 / 215763
   M7             1247301         12398            0.99%             0 /  2 / 18
   Total         11180526       1302002           11.65%            20 / 11 / 245714

No guide used M7 over a partition, and the vertical capacity there was zero. Removing the partition's obstructions, its power pins, the M7 straps or the V6 arrays changed nothing, and removing the partition did. The global router treats the top routing layer over a block as blocked whenever the layer below is blocked there, which is the case for M7 over M6. With M8 named as the top layer and given no capacity, the same database started with an overflow of 4,900 instead of 245,714, all of it below M7.

.. list-table:: Overflow of the first routing pass, no extra iterations
   :header-rows: 1

   * - database
     - layers
     - overflow
   * - run 073, after the tree
     - M2 to M7
     - 245,714 (three iterations)
   * - run 073, after the tree
     - M2 to M8, M8 without capacity
     - 4,900
   * - run 073, after the tree
     - the same, M7 adjusted by 5%
     - 4,574
   * - run 073, after the tree
     - the same, every layer adjusted by 10%
     - 3,645
   * - run 073, placed
     - M2 to M8, M8 without capacity
     - 7,166
   * - run 074, placed, feed ends at 30% density
     - M2 to M8, M8 without capacity
     - 13,495

The remaining overflow lies over the east edge of W4 and at the junction of the W4 and W5 channel with the channel between the columns, where the feeds of E5 and E6 come down and the turn end of E5's slice sits. The router's alternative (``-use_cugr``) took 27 s and ended with 4,137 nets over capacity, its worst point at x 229 um, y 377 um. Spreading the feed ends at 30% density (run 074) made it worse. From run 075 the nearer of the two east feeds takes the hub's corner, so that E6's feed comes down west of E5's turn.

The build folders of runs 070 to 076 were lost in a restart of the machine, and runs 077 to 079 repeated the work from synthesis (``runs/077_top_tree_and_corner.rst``).
