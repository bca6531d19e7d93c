Top on the routed partition's views (run 080)
=============================================

Run 080 took the top from synthesis to GDS and its hand-off views in ``build/urc_top`` on the hand-off views of the routed partition, with the flow of runs 077 to 079 (``runs/077_top_tree_and_corner.rst``) and the changes below. The partition's insertion delay on its views is 253.3 ps at SS and 163.5 ps at FF. Run with ``make top-views TOP_THREADS=6 TOP_ROUTE_THREADS=8 TOP_ALLOW_CONGESTION=1``.

Placement and tree
------------------

Placement met the core clock with ideal clocks (WNS +25.3 ps, TNS 0, 21,472 cells, 3,790 um2 of cells, 83.5% over the L). The trunk stage padded the partition leaves with 59 buffers until the pins lay within 19 ps (443.9 to 463.1 ps at SS). Balancing padded 166 taps, 87 gates and 2 leaves, and the repair kept 1,656 buffers of the clock trees from sizing and added 2,804 hold buffers::

   clk_core slow: insertion delay 718.8 ps mean over 5733 registers, 668.5 to 741.6 ps
   clk_core fast: insertion delay 460.5 ps mean over 5733 registers, 412.7 to 499.3 ps
   clk_core port registers slow: 772 registers, -9.2 to +17.3 ps from 718.8 ps
   clk_core port registers fast: 772 registers, -10.2 to +8.7 ps from 460.5 ps

The partition pins did not stay together. After the tree they lay from 424.1 ps (``u_part3``) to 511.4 ps (``u_part7``) at SS, against 443.9 to 463.1 ps after the trunk stage. The taps hang on the trunk and branch nets above the partition leaves, and they and their pads were added after the pins had been padded. ``u_part7``'s branch also drives the taps of 2,659 gated sinks. The leaves are not padded again once the taps are in place, so the link registers of ``u_part7`` sit 27 to 88 ps before its registers at SS.

Setup after the tree failed on 70 endpoints before repair and on the scan hops between partitions after it (WNS -53.0 ps, TNS -439.3 ps). The worst is ``u_part1/scan_out[13]`` to ``u_part2/scan_in[13]``::

   470.5  470.5   clock clk_core (fall edge)
          1025.3 v u_part1/clk_core (urc_part)
   212.3  1237.6 v u_part1/scan_out[13] (urc_part)
   107.5  1345.1 v u_part2/scan_in[13] (urc_part)
          1292.0   data required time
           -53.0   slack (VIOLATED)

The hop starts at a lockup latch, which opens on the falling edge, and crosses the hub from W2 to W4. In the functional mode ``scan_en`` holds every scan input off inside the partition, but the partition's timing view does not see that, so the top times the hop against the partition's functional budget. The functional constraints of the top have no entry for these hops.

Global route
------------

Global routing with five extra iterations ended with 347 overflow, 317 of it in one gcell column over W4 (x 180.7 um, y 390 to 570 um). An M7 strap leaves that column 3 tracks, and 4 nets of the feeds to W5 and W6 took it. Over a partition the router has no layer on which to move a net across, so the overflow of 1 repeats along the partition's height. The run went on with overflow allowed (``TOP_ALLOW_CONGESTION=1``). Its first try stopped at the incremental route after repair, which did not take the setting (``GRT-0116``), and the stage now passes it there too::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2911419        341023           11.71%             0 /  1 / 317
   M6             1788794         36585            2.05%             1 /  0 / 30
   Total         15326793       1194161            7.79%             1 /  1 / 347

.. list-table:: Run 080 by stage, functional constraints, slow corner for setup and fast for hold
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
   * - placement
     - placement, ideal clocks
     - +25.3
     - 0
     -
     -
   * - tree and repair
     - placement
     - -53.0
     - -439.3
     - +3.6
     -
   * - global route and repair
     - global route
     - -18.0
     - -23.7
     - -5.4
     - 347

At global route the scan hop into ``u_part2`` still failed by 18.0 ps, and ten register paths in the parser's input stage and the merge by up to 4.0 ps. Hold failed by up to 5.4 ps at FF on the merge's ``high_data`` registers, after 68 more hold buffers.

Detailed routing
----------------

Detailed routing took 71 minutes on 8 threads, with a peak of 24.3 GB, and ended with no violation. Its first pass took 26 minutes and left 10,753 violations, most of them on M2 and M3 in the rows::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       15    253      0    666      0     55      0     85      0    123      0     36
   Short                0   1082     58    406     31    218     10     86      4    115      1     45
   eolKeepOut           0   2523      0    525      0    292      0    106      0      1      0    108

The passes after it left 2,021, 1,147, 148 and 67, and the last of 37 passes none. The 347 overflow of the global route did not survive. The routed top has 693,353 um of signal wire and 304,143 vias.

The final stage's first try left 3,312 supply pins of the clock buffers open, because the tree's buffers were still marked to be kept from repair and ``global_connect`` skips such cells (``ODB-0383``). The final stage now clears the mark before it joins the supplies, and its second try left none open.

Sign-off
--------

The checks that need no layout ran on the RTL (``--only lock,design,bench,coverage,mutants,size``, 3 cores) and passed: 12 bench runs with an update every 39.74 cycles, an RE every 8 and an update latency of 51 cycles, 98.3% of lines and 95.1% of branches covered, every mutant and 80% of the control mutants caught, and 17,276 synthesized cells. An early run on the global-route database (``--early``) passed ``sdc``, ``constrained`` and the tap rule and failed ``exceptions``, because the fabric lockup latch's bound and its hold removal match no path in any mode (lines 83 and 84 of the functional constraints). Case analysis on ``scan_en`` already removes the path through the latch in the functional mode, and the shift mode does not read these lines.

A run of the layout and timing checks on the final database (``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, 6 cores) was stopped at the time limit of the session, 14 minutes in, with no verdict. It had passed ``placement`` (4 of 4 items) and found ``antenna`` not applicable (the kit has no antenna rules). Its tool reports at that point, which are not sign-off figures, showed hold at FF in the functional mode at -57.2 ps (``g_feed[3].u_link/g_stage[0].u_ul/out_data[51]`` to ``g_feed[2].u_link/g_stage[0].u_ul/out_data[51]``) and 272 pins over the slew limit, the worst 730 ps on ``g_feed[5].u_link/place8232/A``. The top has no repair after routing. DRC, LVS, power, IR drop, the logic checks on the final netlist, ``levels``, ``goals`` and ``record`` did not run.

A second run on the same database ran every check but ``drc`` and the function checks above (``-j 6``). ``placement``, ``size``, ``lvs`` and ``grid`` passed, and every check that reads the final netlist stopped, because Yosys refused it::

   ERROR rtl          0 of 1 items passed, 38 s
           error run: yosys exited with 1: .../layout/final.v:28524: ERROR: Cannot add cell `\clock_branch_u_part5' because a signal with the same name was already created at .../layout/final.v:22221.7-22221.27!

The trunk script named each buffer and the net it drives alike. OpenSTA took the same names in the SPEF for the buffers' pins, so ``make flat-timing`` found 30 clock drivers only partly annotated and stopped in every session. The trunk's nets now carry a suffix (commit ``61092d0``), which needs the top rebuilt from its clock tree. The same run's ``gatesim`` also failed on the synthesized netlist, where the partitions run from RTL: from random starts 1 and 2, seven of the eight bench runs stopped at time 0 on the engine's assertion that no two updates share a unit (``urc_rotation_engine.sv`` line 140) in ``u_part4``, before any reset. Every run passed from random start 3 and from all ones. That assertion must wait for a reset, which is an RTL change with this run as its reason.

The timing checks of that run read the 30 trunk nets as only partly extracted, so their figures are not final. Setup in the functional mode missed by up to 174.7 ps at SS on 41 endpoints, the worst from ``g_feed[5]``'s ``cfg_full`` into the enable of its stage-1 clock gate. Hold missed by up to 57.2 ps at FF on 142 endpoints, along the chain from feed 3 to feed 2. In the shift mode, hold missed by up to 516 ps on 73 endpoints where the bridge's held address and data enter ``clk_core``, which the shift constraints leave unbounded, and removal missed by 28.5 ps at the fabric reset synchronizer. 315 pins broke the slew limit at SS, the worst at 745 ps.

.. image:: 080_top_global_route.png

The top after global routing (run 080), drawn by ``flow/top/picture.py``. Partitions are dark grey and the notch is black. The top's cells are coloured by unit: parser blue, output merge orange, bridge green, feed links red, registers purple, and the rest brown. The sliced feeds' hub ends lie along the hub's south edge, short of its corner at the notch, and their turn ends in the channels in front of W5 and W6 and at the mouth of the channel between the columns.
