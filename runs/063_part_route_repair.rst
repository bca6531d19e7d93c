Partition with register names kept, SRAM clock buffers and route repair (runs 062 and 063)
=========================================================================================

.. image:: 063_part_routed.png

Run 062 took the partition from the synthesis that keeps the RTL's register names (commit ``83a720a``) to a routed database, with each SRAM on a clock buffer of its own beside its leaf and the lockup latches listed as registers clocked apart from the mean. Its database was lost with the build folder before its sign-off run, so only the figures below survive from it. Run 063 rebuilt the same flow from a clean build folder on 8 threads (commit ``cca18ba``, then ``5aab3c6`` from the route repair on), and gave the same figures as run 062 through detailed routing, so the run repeats exactly at a fixed thread count.

Synthesis and placement
-----------------------

The new synthesis settings grow the netlist from 71,649 to 72,129 cells, because registers that the old settings merged or tied now stay apart. The rtl check of sign-off passed on this netlist with 548 of 39,967 compare points left to random cycles. On run 060's netlist it had found 1,534 registers whose next states differ and 364 without a partner. Placement ended at WNS -5.8 ps and TNS -11.2 ps at SS on placement parasitics, with 74,444 cells at 46.7% utilization and 3.4% of them SLVT.

Clock tree and global route
---------------------------

After the tree and its repair, setup was -25.1 ps and hold -66.2 ps on placement parasitics. Global routing ended without overflow, and its repair left setup at -21.4 ps (TNS -113 ps) and hold at -10.5 ps on the global route's parasitics, with no electrical violation::

   Total          4604263        837149           18.18%             0 /  0 /  0
   worst slack max -21.40
   tns max -113.09
   worst slack min -10.48

Detailed route
--------------

Detailed routing took 61 minutes on 8 threads and 30.3 GB at its peak, and ended clean::

   [INFO DRT-0199]   Number of violations = 24770.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 492535 um.

Route repair
------------

Run 062 tried three ways to repair the routed database, and none served:

- Extraction in the same session as the repair showed setup at -56 ps and 268 hold misses at SS. After the repair, detailed routing found about a million violations, because the extraction had dropped the router's patches. Extraction now runs in a session of its own, and the repair reads its SPEF.
- ``repair_timing`` with new cells, then an incremental detailed route, stopped on a pin without an access point (``DRT-1231`` on ``u_regs/retire_timeout[7]/SE``), even with the neighbouring nets' wires destroyed and routed again.
- ``repair_timing -sequence vt_swap`` crashed in its setup repair.

The repair stage now moves the slowest gate of every setup path within 5 ps of failing to its SLVT twin, which has the same outline and pins and needs no new routing. In run 063 it first read the constraints before the parasitics. The port budgets then took a reference register from the unrouted clock arrivals, the repair saw -12.5 ps, and it ended at +5.1 ps after 8 swaps. Sign-off, whose reference register comes from the routed arrivals, then found 4 input paths at up to -9.7 ps::

   fail setup/func/SS: -0.009674 ns (at least 0), scan_in[11] to u_weight_apply/slice_tag_in[6]$_DFFE_PP_/SI; 4 of 27523 endpoints miss, by 0.02103 ns in all

These paths run from ``scan_in`` and ``ul_data`` through two ``HB4xp67`` delay cells that hold repair had put there. Read after the parasitics, the same constraints gave -10.05 ps on that path in the flow's own timing. The repair stage now reads them there, sees -30.4 ps before its swaps and +5.1 ps after 15, with hold unchanged at +1.3 ps at FF.

Sign-off
--------

The first whole sign-off run on run 063's database (before the fix to the repair) ended::

   SIGNOFF FAIL urc_part (not signed off): 24 passed; failed: rtl, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``electrical`` failed only on their pending rows, which no longer had anything to cover, and the rows were removed. ``slack`` failed on the 4 input paths above. Of the clock failures of run 060, the lockup latches now pass as listed registers and the SRAM leaves are within the slew limit. What remains is the clock slew at TT on 17 pins behind two clock gates, at up to 97.0 ps against 60 ps::

   fail slew/func/TT: 97.013 ps (at most 60), u_weight_apply/base_addr[7]$_DFF_P_/CLK; 17 of 13297 pins over

Ten of them hang on ``clknet_4_2__leaf_u_weight_apply/start_clock``, the tree below the weight applier's start gate, and seven on a leaf below the sample buffer's store gate (``clknet_3_3_0_u_sample_buffer/store_clk``) at 60.0 to 60.6 ps. The tree builder built these trees from the gates, and its leaves there reach registers far from their driver. Fixing them needs buffers on those leaves and a new route, which the repair stage cannot do without new cells.

With the repair stage fixed (commit ``5aab3c6``), run 063 was repaired, filled, streamed and signed off again from its detailed route. The whole run (``signoff run signoff/urc_part.toml -j 6 --record``, 24 minutes) ended::

   SIGNOFF OPEN urc_part (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +5.1 ps at SS, and hold +1.3 ps at FF. The rtl check passed, with 548 of 39,967 compare points on 20,000 random cycles. The DRC deck ran on 92 of the die's 456 windows and found nothing beyond the 15 rules that stock blocks break. The mutant check caught 96.7% of the full draw and 90% of the control draw, with the same three survivors as before (the partition's verification manual lists them). ``runs/signoff.csv`` holds this run's figures.

Only the TT clock slew above remains. The worst leaf drives 8 registers within 10 um, and its driver's output slew is 9 ps. Its wire, routed on M1 to M4 with 55 vias, extracts to 4.1 kOhm in all, so the slew is lost in the wire and not in the driver. A new route of these three nets is needed, which the repair stage does not make.

.. list-table:: Run 060 against run 063

   :header-rows: 1

   * - figure
     - run 060
     - run 063
   * - synthesized cells
     - 71,649
     - 72,129
   * - placed cells
     - 78,492
     - 79,624
   * - utilization
     - 48.6%
     - 48.7%
   * - setup slack, func, SS
     - +4.7 ps
     - -9.7 ps (4 input paths), +5.1 ps after the fixed repair
   * - hold slack, func, FF
     - +1.0 ps
     - +1.3 ps
   * - clock latency, mean at SS
     - 280.9 ps
     - 268.1 ps
   * - port-register skew at SS
     - 198.1 ps (the lockup latches)
     - 30.7 ps (the latches listed apart)
   * - clock slew at TT over 60 ps
     - 121 pins, up to 121 ps
     - 17 pins, up to 97.0 ps
   * - pins over the slew limit at SS
     - 9, up to 331 ps
     - 0
   * - rtl check
     - 1,534 registers differ
     - pass
   * - static IR drop
     - 0.494%
     - 0.400%
   * - wire length
     - 490,389 um
     - 492,535 um

The project's target check (``make part-targets``) on the final database gave SLVT 5.2% of 79,561 cells, die aspect 1.296, and insertion delay 268.1 ps mean at SS (81.9 to 309.5 ps) and 169.4 ps at FF. It failed one item: the link registers sit -9.5 to +30.7 ps from the mean at SS, against the flow's own margin of 30 ps. Sign-off's port-register skew limit of 47 ps is met.
