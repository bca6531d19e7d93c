Top: rebuilt from its clock tree with the fabric leaf split, every-layer slew repair and launch-register hold swaps (run 089)
===========================================================================================================================

Run 089 rebuilds the top from its clock tree on run 086's partition views, at commit ``9c6f2cc`` (``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``); every stage up to placement read "inputs unchanged" and is run 087's. It carries three fixes for the misses of run 088:

* The fabric clock's registers that lie more than 30 um from their leaf buffer get a ``BUFx4`` of their own (``flow/top/cts_balance.tcl``). One leaf qualified: ``clknet_3_4_0_clk_fab``, whose five bridge registers got a buffer at (35.7, 603.9) um.
* The slew repair on the global route takes every signal layer at 1.5 times the platform's capacitance, not M5 alone (``flow/top/global_route.tcl``).
* The route repair's hold swaps may slow a path's launch register when the path has no gate, such as a scan hop, and mend paths up to 2 ps of slack (``flow/top/route_repair.tcl``). On run 087's routed database this alone took hold from -1.3 ps to +2.3 ps with 12 swaps.

.. image:: 089_top_routed.png

Build
-----

The tree's balancing came out as in run 087 (82 groups' registers within 720.6 to 742.4 ps at SS, 446.9 to 506.3 ps at FF). The global route stage took 51 minutes, against 32 in run 087, because each of the slew repair's buffers updates the global route incrementally::

   round 1: Found 902 slew violations. Inserted 1031 buffers in 740 nets.  (run 087: 300, 258 buffers)
   round 2: Found 129 slew violations. Inserted 113 buffers in 125 nets.   (run 087: 63, 29 buffers)

It ended with setup +18.5 ps and hold +11.8 ps on its own estimate and 5 pins over the slew limit, left by the incremental route that follows the second round (run 087 ended with 6). Detailed routing took 46 minutes on 12 threads (peak 16.0 GB, 910,820 um of wire) and ended with no violation. On the extracted wires the route repair read setup +20.3 ps and hold -6.7 ps, moved 17 slew drivers to SLVT and 21 hold-path gates or launch registers to a slower threshold, and left hold at +1.2 ps with the test pins free (+2.1 ps in the functional mode).

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/urc_top.toml -j 11 --record``, 09:59 to 11:13 UTC) ended::

   SIGNOFF OPEN urc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, run 088 against run 089
   :header-rows: 1

   * - figure
     - run 088
     - run 089
   * - func setup at SS
     - +43.2 ps
     - +20.3 ps
   * - worst hold (FF)
     - -1.3 ps
     - +2.1 ps
   * - pins over the slew limit at SS / TT / FF
     - 33 / 27 / 25
     - 13 / 13 / 11
   * - worst slew at SS
     - 570.5 ps
     - 515.4 ps
   * - clock slew at TT
     - 60.9 ps (limit 60 ps)
     - within the limit (clocks passes, 16 of 16)
   * - router violations
     - 1
     - 0
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN (electrical)

The slew pins that remain are on the feeds of u_part3 and u_part6 and on repair buffers, for example::

   g_feed[3].u_link/wire5861/A   0.5154 ns (at most 0.32)
   g_feed[3].u_link/wire5852/A   0.4885 ns (at most 0.32)

Their nets are the ones that the global route stage already left over the limit on its own estimate after its last incremental route, so a closing slew repair on the final global route, before detailed routing, is the next fix. It has not been written or run.

Repeatability
-------------

Two runs of the tree repair stage on run 089's balanced tree, at 4 threads in two folders and at 6 threads, wrote databases byte for byte equal to the build's own at 8 threads. The flipped scan flop of run 085 therefore does not come from this stage's thread count or folder, and its cause is still not found. A build at another thread count does differ: ``make top-targets`` at the default ``TOP_THREADS=4`` started to rebuild the top from its floorplan, because each stage's stamp holds its command with the thread count, and its tree came out different from run 089's. It was stopped, and the stages from the floorplan to the tree were restored from run 087's files and rebuilt at 8 threads, which gave a tree database equal to run 089's. Later targets on this build must be given the same thread settings.

Project checks on this top
--------------------------

The project's own checks ran afterwards on this top and its sign-off run's netlists and reports (``make -j4 signoff-top-checks TOP_THREADS=8 TOP_ROUTE_THREADS=12``, 21 minutes, every stage stamp "inputs unchanged", and ``make top-four-state``). All pass::

   SCAN SHIFT PASS                      16 chains, 364 or 365 top flops each
   FLAT func slow   setup WNS 13.1 ps, hold WNS 5.2 ps
   FLAT func fast   setup WNS 202.8 ps, hold WNS 2.1 ps
   FLAT shift slow  setup WNS 593.1 ps, hold WNS 4.4 ps
   FLAT shift fast  setup WNS 748.5 ps, hold WNS 5.9 ps
   sum VDD 1.495% within 2.0%, sum VSS 1.277% within 2.0%   (IR SPLIT PASS)
   SLVT share of the chip 4.7% of 665,408 cells, at most 32%  (top 453 of 28,856, partition 3,816 of 79,569)
   FOUR STATE PASS 400 cycles after reset

The flat functional hold at FF (+2.1 ps) equals the top's sign-off figure, and the shift mode's hold at FF reads +5.9 ps flat against +2.1 ps at the top's sign-off (run 088 showed the same kind of gap, +3.5 against -1.3 ps); its cause has not been looked into.
