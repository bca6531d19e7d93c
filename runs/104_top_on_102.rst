Top rebuilt on the mended RTL and run 102's partition (run 104)
===============================================================

.. image:: 104_top_routed.png

Run 104 builds the top of the mended RTL (``104cf9a``; synthesized at 21:37 UTC the day before, where Yosys counts 17,295 cells for ``urc_top`` in ``report/synth_stat.txt``) on run 102's partition views, with the top scripts of commit ``87b5e98``, whose hold repair takes the partitions' arcs 8% early for the flat-timing miss of run 099: ``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12`` from 02:53 UTC. The floorplan, grid and feeds of a first start at 02:28 UTC on run 101's views were kept, since the partition's LEF did not change; the later stages read run 102's Liberty. The kernel stopped the route ECO stage at 05:38 UTC for lack of memory, beside revision B's sign-off run and eco route, and the same command, started again at 05:40 UTC, ran the stage and the final stages to 06:29 UTC.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree repair
     - setup -10.2 ps (one endpoint), hold +0.4 ps
   * - global route
     - 2,467 overflow (1,272 on M3 over W4, as in runs 080 to 084, and 1,195 on M6); after its repair setup +20.7 ps and hold +11.8 ps (779 hold buffers)
   * - detailed route (12 threads)
     - 49.6 minutes, peak 18.8 GB; 10,055, 1,330, 907, 36, 14 violations after the first passes, then 0 after the 25th
   * - route repair
     - 12 slew drivers and 1 gate to SLVT, 12 hold-path cells to a slower threshold; setup +21.6 ps, hold -3.6 ps with the partitions' arcs 8% early
   * - route ECO
     - 24 nets over 272 ps take the M7 spacing rule, four buffers moved to the partition's edge, one net (``g_feed[3].u_link/g_stage[0].u_ul/net5077``, 321.4 ps) left to the rule alone; 38 nets routed again in 4 passes (360, 23, 6, 0 violations)

The route ECO stage printed, among the rest::

   slew eco: wire647 moved 2.6 um to the partition's edge for feed5_repeater_1105_out (363.5 ps)
   slew eco: feed6_repeater_1634 moved 9.0 um to the partition's edge for net166 (321.2 ps)
   slew eco: g_feed\[3\].u_link/wire5660 moved 3.9 um to the partition's edge for g_feed\[3\].u_link/net5660 (331.1 ps)
   slew eco: g_feed\[3\].u_link/wire5671 moved 6.6 um to the partition's edge for g_feed\[3\].u_link/net5671 (322.0 ps)
   slew eco: 24 nets over 272.0 ps (85% of the 320.0 ps limit; worst wire647/A 363.5 ps)

Sign-off and project checks
---------------------------

``make -k -j1 flat-timing`` on the final top and run 102's partition (both netlists flat, one session a mode and corner)::

   FLAT func slow setup WNS 12.5 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps
   FLAT func fast setup WNS 194.5 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -3.6 ps
   FLAT shift slow setup WNS 620.8 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   FLAT shift fast setup WNS 766.5 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps

The one failing endpoint is inside the top: ``u_merge/g_pair[7].low_place[6]`` (launch clock 395.4 ps) into the scan input of ``g_feed[7].u_link/g_stage[0].u_ul/out_valid`` (capture clock 446.2 ps), a direct wire with no gate that the route repair could slow. The flow's own report after the route ECO (``report/6_4_hold_after.txt``) reads the same -3.6 ps on the same path; the route ECO's hold part was off (``TOP_ROUTE_ECO=0``, the default at this run's commit). No path out of a partition misses hold in flat timing any more (run 099: -5.5 ps at ``u_part4``'s outputs), after the flow's hold repair derated the partitions' arcs 8% early.

The whole sign-off run (``signoff run signoff/urc_top.toml -j 8 --record``, 06:30 to 07:50 UTC, beside the route ECO's new start from 07:04 UTC) ends::

   SIGNOFF FAIL urc_top (not signed off): 25 passed; failed: crossings, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with DRC, LVS, IR drop, clocks, power and the function checks passing. It reads the same hold miss::

   FAIL  slack        31 of 33 items passed, 1997 s
           fail hold/func/FF: -0.003629 ns (at least 0), u_merge/g_pair[7].low_place[6]$_DFF_P_/QN to g_feed[7].u_link/g_stage[0].u_ul/out_valid$_SDFFE_PN0P_/SI; 1 of 12455 endpoints miss, by 0.003629 ns in all
           fail hold/shift/FF: -0.003629 ns (at least 0), ... 1 of 12464 endpoints miss, by 0.003629 ns in all

``electrical`` fails on one pin, the far end of a feed 5 span across ``u_part3`` that the route ECO had moved 2.6 um to the partition's edge::

   FAIL  electrical   7 of 13 items passed, 1996 s
           fail slew/func/SS: 1 pins over; worst wire647/A 0.336 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire647/A 0.3253 ns (at most 0.32)

Its driver, ``feed5_repeater_1105`` (``BUFx12f``, SLVT), stands at y = 185.5 um and its load, ``wire647`` (``BUFx16f``), at y = 377.2 um, with 220.4 um of wire over a vertical distance of 191.7 um; the route ECO's spacing rule took it from 363.5 ps (the flow's figure) to 336 ps. Run 099's spans of the same kind passed once their far buffer stood at the partition's edge. A span this long needs a lighter load, a straighter route or a repeater in the channel, which the route ECO does not yet provide.

It also fails ``routing`` on one net that the route ECO rerouted on M8, above the top's layers::

   FAIL  routing      5 of 6 items passed, 3565 s
           fail top_layer: 1 nets above M7: feed5_repeater_1022_out on M8 at 138.256 386.516 um

The ECO sets the signal layers to M2 to M7 after its global route, which allows congestion and names M8 without capacity, yet the detailed router left this wire on M8. Holding it with ``-top_routing_layer`` (commit ``e0ab754``) stopped the router at once (DRT-0509: the option is deprecated in favour of ``set_routing_layers``, which the stage already calls), so that change was taken back; the cause has not been found.

Revision A's top sign-off run (started at 06:42 UTC on the base's final top with revision A's partition views) failed ``crossings`` on the bridge's new gate::

   FAIL  crossings    6 of 7 items passed, 801 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.stage2 (clk_core) to u_bridge.u_alive_sync.stage1 (clk_fab).

which the base's run, whose configuration was read before the change, fails as well. The core's synchronized reset gates ``alive`` into the fabric side's synchronizer (the mend of the AHB-Lite hang while ``clk_core`` is stopped), so each top's configuration now lists that crossing as a reset that reaches only the synchronizer's first stage. ``signoff run signoff/urc_top.toml --only crossings`` on run 104's top then passes (8 of 8 items). Revision A's top run was stopped after that failure, since it shares the base top's hold miss too. A run of ``frozen`` alone on revision A's top (``--only frozen``) stops as before with 'frozen.start is the final layout itself' (the ``tool:`` row stands).

The run's 20 figures were written to ``runs/signoff.csv`` (setup +21.6 ps at SS, hold -3.6 ps at FF, 674.97 mW, die 553,730 um2).

``make ir-split`` on the sign-off reports of runs 102 and 104::

   urc_part share 0.5%, VDD 0.339%, VSS 0.340%
   urc_top share 1.5%, VDD 1.138%, VSS 1.110%
   IR SPLIT PASS

``scripts/check_targets_top.py`` on the final databases (``make top-targets``)::

   ok   cells counted: 28639 in urc_top, 80505 in urc_part
   note urc_top SLVT 316 of 28639 (1.1%), urc_part SLVT 4219 of 80505 (5.2%)
   ok   SLVT share of the chip 5.1% of 672679 cells, at most 32%
   targets: all passed

``make top-scan-shift`` on the sign-off run's netlists (Verilator, 109,222 cells of 177 types): all 16 chains shift intact, each through 364 or 365 top flops, the eight partitions and 8 lockup latches (``SCAN SHIFT PASS``).

Next run
--------

The route ECO stage with its hold part on was started again on run 104's route repair database at 07:04 UTC (16 delay buffers on 12 endpoints, 0 taken out for setup), stopped at 07:34 UTC for the layer limit, which then failed as above, and started once more at 07:57 UTC at the script of this record's commit (``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``). Its route, the top's views and its sign-off run had not been made when this record was written.
