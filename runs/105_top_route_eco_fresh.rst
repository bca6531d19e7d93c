Top route ECO with a fresh global route of the changed nets (run 105)
=====================================================================

.. image:: 105_top_routed.png

Run 105 takes run 104's top, from its route repair database on, through the route ECO of commit ``a35ebfa``: ``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``, from 11:18 to 12:16 UTC. Every earlier stage's stamp held, so the floorplan, tree, global and detailed route and route repair are run 104's, on run 102's partition views. The route ECO's hold part is on (``TOP_ROUTE_ECO=1``), and the stage is now two: ``6_4_1_route_eco_gr`` (edits and global route, ``flow/top/route_eco.tcl``) and ``6_4_route_eco`` (detailed route in a session of its own, ``flow/top/route_eco_detail.tcl``).

Causes found
------------

A first pass of this run (10:21 to 11:15 UTC), at the scripts of commit ``a35ebfa`` but for the order below, routed clean and with no wire above M7, yet its guide for the span that failed run 104 still ran from the driver's old place: the global router takes a net that still has wires along those wires, and the changed nets lost their wires only after the ECO's global route. The moved driver of ``feed5_repeater_1105_out`` therefore kept its 12 um M6 jogs at both ends to an M7 track 13 um aside, as in run 104. Its sign-off run was stopped after 8 minutes. The wires are now destroyed before the global route, and the guide of that span became one straight M7 column::

   130530 190380 131100 377340 M7

In run 104 the detailed route ran in the session of the global route, whose layers had been M2 to M8, and left one wire on M8. It now runs in a session of its own that loads the top's layers, M2 to M7, as the flow's route stage does, and ``flow/top/wire_layers.tcl`` stops the stage on any wire above ``TOP_MAX_LAYER``. That check was seen to fail on run 104's route ECO database (``wire layers: 1 nets have wires above M7: feed5_repeater_1022_out``) and prints, on this run's::

   wire layers: 29197 routed nets, none above M7

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - route ECO, edits
     - 24 nets over 272 ps take the M7 spacing rule; four far buffers move to a partition's edge and their four driving buffers to the other edge in line with them (new in this run); 16 hold delay buffers on 12 endpoints, 0 taken out for setup; 117 nets routed again
   * - route ECO, detailed route (12 threads)
     - 50.5 minutes, peak 35.6 GB beside revision B's partition sign-off run; 548, 63, 43, 3, 3 and 0 violations

The stage printed, among the rest::

   slew eco: wire647 moved 2.6 um to the partition's edge for feed5_repeater_1105_out (363.5 ps)
   slew eco: feed5_repeater_1105 moved to (131.06, 193.05) um, the partition's near edge in line with wire647
   hold eco: g_feed[7].u_link/g_stage[0].u_ul/out_valid$_SDFFE_PN0P_/SI 2 buffers, hold 14.8 ps, setup 662.5 ps
   hold eco: 16 delay buffers on 12 endpoints, 0 taken out for setup

The legalizer placed ``feed5_repeater_1105`` at y = 190.35 um, 3 um below the partition's edge, and the routed span runs straight up M7 at x = 130.6 um.

Sign-off and project checks
---------------------------

The whole sign-off run (``signoff run signoff/urc_top.toml -j 8 --record``, 12:17 to 13:45 UTC, beside the revisions' top views, the flat timing and revision A's top run from 13:15 UTC) ends::

   PASS  electrical   13 of 13 items passed, 2904 s
   PASS  slack        33 of 33 items passed, 2908 s
   PASS  routing      6 of 6 items passed, 4253 s
   PASS  drc          3 of 3 items passed, 5288 s
   SIGNOFF PASS urc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +15.4 ps at SS (``g_feed[3].u_link/re_ready`` into a clock gate's enable), hold +4.1 ps at FF (``u_merge/g_pair[1].high_data[48]`` into the scan input of ``u_parser/prbs_left[5]``), the worst slew 315.6 ps at SS against 320 ps (``g_feed[5].u_link/g_stage[1].u_ul/_298_/Y``), IR drop 1.138% on VDD and 1.110% on VSS, 674.97 mW, and no net above M7. The run's 20 figures were written to ``runs/signoff.csv``.

``make ir-split`` on the sign-off reports of runs 102 and 105::

   urc_part share 0.5%, VDD 0.339%, VSS 0.340%
   urc_top share 1.5%, VDD 1.138%, VSS 1.110%
   sum VDD 1.477% within 2.0%
   sum VSS 1.451% within 2.0%
   IR SPLIT PASS

``scripts/check_targets_top.py`` on the final databases (``make top-targets``)::

   ok   cells counted: 28655 in urc_top, 80505 in urc_part
   note urc_top SLVT 316 of 28655 (1.1%), urc_part SLVT 4219 of 80505 (5.2%)
   ok   SLVT share of the chip 5.1% of 672695 cells, at most 32%
   targets: all passed

``make -k -j1 flat-timing`` on the final top and run 102's partition (both netlists flat, one session a mode and corner)::

   FLAT func slow setup WNS 12.5 ps TNS 0.0 ps, hold WNS 16.3 ps TNS 0.0 ps
   FLAT func fast setup WNS 194.4 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

The kernel stopped both shift-mode sessions for lack of memory, beside two sign-off runs (``FLAT TIMING FAIL shift-slow: no result``), and ``make -k -j1 flat-timing-shift-slow flat-timing-shift-fast`` ran them again::

   FLAT shift slow setup WNS 621.4 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
   FLAT shift fast setup WNS 766.8 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps

Every session passes, so flat timing passes whole for the first time since run 099's misses, and the ``flat_timing`` row leaves ``signoff/pending``. Run 104's one miss (-3.6 ps, ``u_merge/g_pair[7].low_place[6]`` into the scan input of ``g_feed[7].u_link/g_stage[0].u_ul/out_valid``) took the route ECO's two delay buffers.

``make top-scan-shift`` on the sign-off runs' netlists (Verilator, 109,238 cells of 177 types; a first try beside two sign-off runs was stopped by the kernel for lack of memory): all 16 chains shift intact, each through 364 or 365 top flops, the eight partitions and 8 lockup latches (``SCAN SHIFT PASS``).

A clean clone of commit ``a35ebfa`` passed CI (``.ci/run`` with an empty ``HOME``: ``ci: every step passed``, 29.4 minutes beside two sign-off runs).

Revisions' tops
---------------

``make eco-a-top-views`` and ``make eco-b-top-views`` (``ECO_THREADS=4 TOP_THREADS=8 TOP_ROUTE_THREADS=12 -o part-final``) wrote each revision's top views on run 105's final top with the partition views of runs 103 and 106, and ``make eco-a-top-same`` and ``make eco-b-top-same`` pass (``1_synth.v 6_final.odb 6_final.def 6_final.v equal the base's``).

Revision A's whole sign-off run (``signoff run signoff/urc_top_eco_a.toml -j 6 --record``, 13:15 to 15:08 UTC) ends::

   OPEN  frozen       0 of 1 items passed, 102 s
   PASS  slack        33 of 33 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 6771 s
   ERROR goals        5 of 6 items passed, 0 s
           error eco_cells_added_and_moved: this run measured no figure cells_added; ...
   SIGNOFF FAIL urc_top_eco_a (not signed off): 28 passed; failed: goals; open: frozen; not applicable: antenna, rebuilt, faults, record

with the base's setup (+15.4 ps) and hold (+4.1 ps) slack and 675.14 mW. ``frozen`` stops on the revision's top as before (the ``tool:`` row ``urc_top_eco_a:frozen``), and the goal on cells added and moved reads figures that only ``frozen`` measures, so it has none; it now has a ``tool:`` row of its own (``urc_top_eco_a:goals:eco_cells_added_and_moved``), whose key holds that one goal. A run of ``goals`` alone with the row in place shows that goal as open. Every other check passes.

Revision B's whole sign-off run (``signoff run signoff/urc_top_eco_b.toml -j 6 --record``, 13:54 to 15:49 UTC) ends the same way::

   OPEN  frozen       0 of 1 items passed, 60 s
   PASS  slack        33 of 33 items passed, 2527 s
   PASS  drc          3 of 3 items passed, 6421 s
   ERROR goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL urc_top_eco_b (not signed off): 28 passed; failed: goals; open: frozen; not applicable: antenna, rebuilt, faults, record

with the base's slack and 675.42 mW. Both runs read ``signoff/pending`` before the goal's row was added; with it, that goal stands open and the other checks pass, so neither revision's top can reach ``SIGNOFF PASS`` while the command refuses ``frozen`` on it.
