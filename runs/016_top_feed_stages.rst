Top placement at one multiplier, and the feed stages (runs 016 to 022)
=====================================================================

.. image:: 020_top_placement.png

Run 020 after detailed placement, coloured as in runs 005 to 011. The feed links of the south-east column fill the channel between the columns.

Run 016 placed the top on the RTL of an hour after run 011 and on the partition's floorplan at two multipliers, 246.834 um by 190.35 um. The merge and the core reset no longer failed. Of the 187 failing endpoints, 85 lay in the parser (worst -224 ps), 97 in the feed links behind the parser's section decode (worst -516 ps, at the first stage of ``u_part5``'s slice) and 5 in the bridge (-180 ps).

Run 017 followed the partition to one multiplier, 235.224 um by 181.44 um, and the die shrank to 482.328 um by 1,148.04 um. It failed 455 endpoints at -877 ps. Most lay in the parser (293, its input stage at -823 ps), but 58 were inputs of ``u_part5`` in E6. The feed link's stage that drives ``re_ready`` had been placed far up the column, and one wire took 922 ps::

   120.34  120.34 v g_feed[5].u_link/g_stage[0].u_re/in_ready$_SDFF_PN0_/QN (DFFHQNx1_ASAP7_75t_L)
    67.16  234.57 v wire3704/Y (BUFx24_ASAP7_75t_R)
   922.03 1156.60 v u_part5/re_ready (urc_part)
   -530.64   slack (VIOLATED)

The placer puts each skid stage between its two ends by wire length, so nothing holds the stage that faces a partition near its pins. Two runs tried to hold it there with an OpenDB region in the channel in front of the partition's link pins, 10 um beyond the outermost pin at each side. In run 018 the region was inclusive, and the placer ignored it: between 0 and 23 of the 853 to 872 cells of each region ended inside, and the slack did not change by 0.01 ps. In run 019 the region was a fence, and global placement diverged in one region and detailed placement then left a cell outside::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [INFO DPL-0035]  g_feed\[5\].u_link/g_stage\[1\].u_cfg/in_ready$_SDFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

The regions were taken out again, and run 020 is the committed flow on a slightly later RTL. There the same wire took 163 ps and every input of the partitions met its setup, so whether that stage lands near its partition is left to chance. Run 020 failed 504 endpoints at -495 ps, all inside the top: 280 in the parser's input stage, 94 in the merge (-231 ps) and about 120 in the feed links behind the parser's section decode (-388 ps). The stage in front of each partition still needs a placement that holds it there. A fence whose box also covers the rows of the channel's halo, or a placement of those flops by script after global placement, are the next attempts.

.. list-table::
   :header-rows: 1

   * - run
     - partition (um)
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 016
     - 246.834 x 190.35
     - 33,735
     - 6,018
     - -516
     - -24,197
     - 187
   * - 017
     - 235.224 x 181.44
     - 27,229
     - 4,886
     - -877
     - -134,766
     - 455
   * - 018
     - as 017, inclusive regions
     - 27,229
     - 4,886
     - -877
     - -134,766
     - 455
   * - 019
     - as 017, fences
     - stopped in detailed placement
     -
     -
     -
     -
   * - 020
     - 235.224 x 181.44
     - 27,786
     - 5,009
     - -495
     - -68,603
     - 504
   * - 021
     - as 020, soft blockage between the columns
     - stopped in detailed placement
     -
     -
     -
     -
   * - 022
     - 235.224 x 181.44
     - 21,097
     - 3,420
     - -524
     - -46,925
     -

Run 021 tried to keep the placer out of the channel between the columns with a soft placement blockage over it, from the south edge to the top of E4. Global placement diverged again and detailed placement left two feed-link flops that it could not legalize::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.188916, HPWL increase: 80.687%.
   [INFO DPL-0035]  g_feed\[6\].u_link/g_stage\[1\].u_re/spare_data\[43\]$_DFF_P_
   [INFO DPL-0035]  g_feed\[5\].u_link/g_stage\[1\].u_ul/spare_data\[31\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The blockage was taken out again. Both attempts point the same way: the feed stages need fixed places in their channels before the rest is placed, which a script on OpenDB can set after global placement.

Run 022 repeated the committed flow on a later RTL, which synthesizes to fewer cells. Its worst path again starts at the parser's section check and ends in the feed link of ``u_part5`` (-524 ps).

Runs 016 to 018, 020 and 022 passed the floorplan check, and runs 019 and 021 stopped before it. Hold, the clock tree, global routing and IR drop were not run.

