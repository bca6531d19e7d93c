One make signoff over both levels, and a rebuild from a fresh clone (run 085)
============================================================================

.. image:: 083_part_routed.png

.. image:: 084_top_routed.png

The layouts are those of runs 083 (partition) and 084 (top): every stage of this run found its inputs unchanged, so the pictures of those runs stand for it.

What ran
--------

``make signoff`` at commit ``5cf101a``, which runs the partition's sign-off run and simulations beside the top's build, and the top's scan shift, flat timing and drop split beside each other once the top's sign-off run is written::

   make signoff THREADS=8 TOP_THREADS=6 TOP_ROUTE_THREADS=12 SIGNOFF_PART_THREADS=6 SIGNOFF_THREADS=12 \
     SIMS_THREADS=2 FLAT_THREADS=2

It took 1 hour 39 minutes on a build tree whose stage stamps matched the committed files: each of the partition's stages (synthesis to the hand-off views) and each of the top's (synthesis to the hand-off views) printed ``inputs unchanged``, so the databases and GDS are those that runs 083 and 084 built with the same thread counts. Both sign-off runs took ``--record``, and ``runs/signoff.csv`` came out unchanged: their figures equal the ones recorded from runs 083 and 084.

Results
-------

Partition, the whole sign-off run (``-j 6``, 24 minutes)::

   SIGNOFF OPEN urc_part (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the static VSS drop of 0.512% against the partition's 0.5% (``urc_part:ir``). Its worst points were read from the run's drop map this time: the west ends of the rows that start at the halo 2 um east of an SRAM pair, where clock buffers stand and, the grid having no M5 strap over the SRAMs, the rails have straps on their east side only (VSS 3.58 mV at x = 69.8 um beside the western pair's sample bank; VDD 2.93 mV at x = 203.0 um beside the eastern pair). No fix was tried. ``make part-scan-shift`` passes its 16 chains of 830 flops and a lockup latch, and ``make part-four-state`` passes (400 cycles after reset).

Top, the whole sign-off run, every check including ``drc``, ``mutants`` and ``coverage`` in one run (``-j 12``, 60 minutes)::

   SIGNOFF OPEN urc_top (not signed off): 25 passed; open: routing, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The open figures are run 084's: hold -4.3 ps at SS and -2.6 ps at FF on 2 and 5 of 12,448 endpoints (``urc_top:slack``), 143 pins over the slew limit at SS on feed wires (``urc_top:electrical``), 3 router violations on M6 (``urc_top:routing``) and the partition's open run (``urc_top:levels``). The routing check's lines::

   rules/Short/M6                    1: g_feed[5].u_link/net14745 and inst:u_part3 at 234.059 273.232 um
   rules/Metal_Spacing/M6            1: g_feed[5].u_link/net14567 and inst:u_part2 at 234.154 535.696 um
   rules/Lef58SpacingEndOfLine/M6    1: g_feed[5].u_link/net14567 and inst:u_part2 at 234.154 535.696 um

Their cause was read from the routed DEF: the router ran an M7 wire of net14745 down x = 234.000 um over u_part3 and dropped to M6 at (234.000, 273.232); the M6 pad of that via spans 233.973 to 234.027 um, inside the partition abstract's obstruction, which ends at 234.144 um, 1.08 um short of the outline. The partition has no M6 shape there, and ``drc`` passes on the merged GDS; an obstruction that reaches the outline in the partition's LEF would keep the router out of the strip. No fix was tried in this run.

``make top-four-state`` passes, ``make top-scan-shift`` passes its 16 chains, and ``make ir-split`` passes (VDD 0.419% + 1.057% = 1.475%, VSS 0.512% + 1.114% = 1.625%, within 2%). Flat timing, now with both sign-off reports beside it::

   FLAT func slow setup WNS -151.1 ps TNS -1765.8 ps, hold WNS -4.3 ps TNS -8.1 ps
   urc_top sign-off setup WNS 15.8 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -8.1 ps
   FLAT func fast setup WNS 99.8 ps TNS 0.0 ps, hold WNS -2.6 ps TNS -6.5 ps
   FLAT shift slow setup WNS 610.5 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
   FLAT shift fast setup WNS 754.4 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

The functional hold misses are the top's own sign-off misses, figure for figure; the setup miss is the scan hops between partitions, which the top's exception on the partitions' scan inputs does not reach in the flat netlist (``flat_timing``). The target ended ``signoff: failed: flat-timing``: both sign-off runs exit cleanly when every miss is under a pending row, and flat timing fails on its own negative slack.

Rebuild from a fresh clone
--------------------------

To show that the stamps stand for a rebuild, the partition was rebuilt from a fresh clone of commit ``5cf101a`` with an empty build folder (``make part-views THREADS=8``). The synthesized netlist and the floorplan, placement and clock-tree databases are byte for byte those of run 083, and so are the global route's guides; the global-route database differs in its bytes, but the DEF written from it is identical.

The first two detailed routes of that rebuild ran beside the sign-off run and the flat timing sessions and were stopped by the kernel's out-of-memory killer at 24 GB (the rebuild ran at the lowest priority for it on purpose); the third, beside only the top's rebuild up to its global route, took 64 minutes (peak 30.6 GB) and ended with no violation, as run 083's did. Compared with run 083's files:

.. list-table:: Partition rebuilt from a fresh clone against run 083
   :header-rows: 1

   * - file
     - comparison
     - result
   * - ``1_synth.v``, ``2_floorplan.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_1_route.guide``
     - bytes
     - equal
   * - ``6_1_global_route.odb``
     - bytes; DEF written from each
     - bytes differ; DEFs equal
   * - ``6_final.def``, ``6_final.v``
     - bytes
     - equal
   * - ``views/urc_part.lef``, ``urc_part_slow.lib``, ``urc_part_fast.lib``, ``urc_part_typical.lib``, ``urc_part.v``
     - bytes
     - equal
   * - ``views/urc_part.spef``
     - bytes after the header's ``*DATE`` line
     - equal
   * - ``6_final.gds``
     - KLayout's ``strmcmp`` (which returns 1 on the top's GDS against it)
     - equal (status 0)

Since the databases' bytes differ from global routing on, the later stage stamps of a fresh clone differ from those of run 083, while every file that a later stage or the top reads is equal in content.

The top was rebuilt from a second fresh clone of ``5cf101a`` (``make top-global-route``, then ``make top-views``, ``TOP_THREADS=6 TOP_ROUTE_THREADS=12``), started on copies of run 083's partition views before the partition's rebuild ended; by the table above, those views equal the rebuilt ones in content. Synthesis, the floorplan, placement and the tree's first two steps (``5_1_cts_trunk.odb``, ``5_2_cts_balance.odb``) are byte for byte run 084's. After the tree's timing repair the DEFs written from the two ``5_cts.odb`` differ in one line: the scan flop ``u_bridge/address[4]`` is placed at the same spot but flipped (``S`` against ``FS``), so the top's build does not repeat bit for bit from its tree repair on, and the routes that follow differ. The rebuilt top's picture came out byte for byte equal to run 084's.

.. list-table:: Top rebuilt from a fresh clone against run 084
   :header-rows: 1

   * - figure
     - run 084
     - fresh clone
   * - route repair: gates to SLVT / slew drivers to SLVT / hold gates slowed
     - 4 / 153 / 25
     - 4 / 155 / 43
   * - the flow's own timing after the route repair: setup / hold
     - +15.8 ps / -5.5 ps
     - +17.2 ps / -8.5 ps
   * - router violations (detailed route's report)
     - 3
     - 1 (the short of g_feed[5].u_link/net14745 at u_part3's edge)
   * - sign-off setup, func at SS
     - +15.8 ps
     - +17.2 ps
   * - sign-off hold, func: SS / FF
     - -4.3 ps (2 endpoints) / -2.6 ps (5)
     - -4.8 ps (2) / -8.1 ps (13)
   * - sign-off hold, shift: SS / FF
     - -4.3 ps / -4.0 ps
     - -7.5 ps (4) / -8.4 ps (14)
   * - pins over the slew limit at SS
     - 143
     - 143

The fresh clone's figures come from ``signoff run signoff/urc_top.toml --only slack,electrical,routing -j 10`` on its own build, which is no sign-off (the other checks were not run on it, for time). The hold misses move by a few picoseconds with the routes, and they stay on the same paths: the parser into the merge's scan inputs, feed 1 into the merge, and ``scan_in[7]`` into feed 2.
