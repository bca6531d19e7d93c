Top: ECO stage on the routed database and sign-off (run 088)
============================================================

Run 088 continues run 087 from its route-repaired database (``6_3_route_repair.odb``, on run 086's partition views) with the ECO stage that replaces the hold ECO stage (``flow/top/route_eco.tcl``, stage ``6_4_route_eco``), then writes the final database, GDS and views (``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=10``) and signs the top off (``signoff run signoff/urc_top.toml -j 12``).

.. image:: 088_top_routed.png

Slew after the route repair
---------------------------

On run 087's extracted wires, after the route repair's threshold swaps, 33 pins were still over the 320 ps slew limit at SS. Every one is the only load of a net of 190 to 250 um that runs from one channel to the next over a partition or up the channel between the columns::

   wire1037/A slew 570.46 driver wire10357 BUFx24_ASAP7_75t_SL at (237.4,426.9), load at (181,618)
   g_feed[6].u_link/wire566/A slew 535.91 driver BUFx24_ASAP7_75t_SL at (237.4,408.2), load at (203,615)
   g_feed[6].u_link/wire1067/A slew 471.46 driver feed6_repeater_1794 BUFx12f_ASAP7_75t_SL at (242.8,378.0), load at (239,568)
   wire375/A slew 394.03 driver wire6548 BUFx16f_ASAP7_75t_SL at (57.5,383.9), load at (57,630)

The drivers are repair buffers of the global route stage (``wireNNNN``), placed in the channel between the columns at x = 237.4 um or at the foot of a crossing, and station repeaters whose next load is a repair buffer in the next channel. Six of the loads are link output inverters (``INVx1``) beside a partition's pins. The stations bound the spans between their own repeaters, not the spans that the global route stage's repair creates around them.

First attempt: slew and hold in one ECO stage
---------------------------------------------

The first version of the stage locked every placed cell, ran ``repair_design`` on the extracted wires, legalized the new buffers, added the hold buffers, and routed the changed nets. The resizer inserted 16 buffers in 32 nets and resized one cell; the legalizer moved one buffer 77.9 um into a channel's rows. The buffers were ``HB1xp67`` delay cells, placed beside the drivers, because the new nets had no parasitics (EST-0027) and the delay cells are free for hold repair in every stage::

   net10470: driver wire10471 HB1xp67_ASAP7_75t_SL at (51.9,384.2), load wire387 at (53.8,571.3)

The router stopped twice on DRT-1231, on the scan enable pin of ``u_bridge/u_core/access_wdata[17]`` beside a new cell, whose name appears only in the router's log. The stage now keeps each attempt's log, destroys the wires of the nets named there and routes again, and routes the signal nets of every old cell that abuts a new one from the start. The route of the 242 changed nets then ended with 787 violations that did not fall in 64 iterations (305 end-of-line keep-out, 302 shorts, 91 spacing), 242 of them on ``net10470`` and 162 on the corresponding net of feed 6. The slew repair was taken out of the stage and the database of this attempt was not used.

Hold ECO
--------

With the slew repair taken out, the stage placed 41 delay buffers (``BUFx2``) on 29 endpoints, the same as the hand trial of run 087, and none was taken out for setup::

   hold eco: 41 delay buffers on 29 endpoints, 0 taken out for setup
   route eco: 41 cells added, 146 nets to route

The router again stopped once on DRT-1231 on the same scan enable pin, although its net was among the 146, then routed in a second attempt. Its first iteration ended with 383 violations, and from the fourth on the count stayed at 169 for 64 iterations::

   383 191 176 169 169 169 ... 169
   Short 112, Lef58EolKeepOut 32, Metal Spacing 9, Lef58SpacingEndOfLine 7, Lef58CutSpacingTable 5, Cut Short 4
   M3 83, M2 59, M4 17, V3 6, V2 2, M5 1, V4 1

They lie in x = 160 to 210 um, y = 580 to 660 um, the channel of feed 5's and feed 6's hub stages below the hub, where the buffers went in beside the stages' spare registers (largest move 1.4 um). Each attempt spent about 15 minutes in pin access and global routing before its first iteration. A route that leaves shorts cannot be signed off, so the stage is now off by default (``TOP_ROUTE_ECO=0``, commit ``02bb759``) and passes the route repair's database on, and the final database, GDS and views of this run are those of run 087's route repair. Why the incremental route does not converge there, while the full route of run 087 left one violation, has not been found.

Hold paths and the clock arrivals
---------------------------------

Hold before the stage was -1.3 ps, as the route repair left it, with 29 endpoints under the 4 ps margin. On those paths the capture register's clock arrives 60 to 80 ps after the launch register's at FF, for example::

   slack   launch                               capture                                 launch   capture
   -1.3    u_merge/g_pair[1].high_data[46]      u_merge/g_pair[2].low_data[61] (SI)     373.8    447.4
    0.2    u_merge/g_pair[1].low_data[59]       u_merge/g_pair[7].high_data[20] (SI)    378.0    456.3
    0.7    u_parser/sec_data[54]                g_feed[5] stage 0 spare_data[54] (D)    387.3    462.2
    1.1    port uplane_tdata[110]               u_parser/u_input/data[366] (D)          391.9    458.2

The launch registers hang on gate groups with no pad: ``u_merge/g_pair[1]``'s gates are fed straight from the gate tap of u_part1 (``clock_tap_u_part1_gates``). The capture groups were padded by the balancing stage: ``g_pair[2]``'s low gate has one ``clock_pad_gate`` buffer, ``g_pair[7]``'s high gate two, and feed 5's spare gate two. Each group is balanced to the partition whose tap feeds it, and the taps of neighbouring partitions end 60 to 80 ps apart at FF, so a path between groups of two taps sees that difference. Balancing the groups of the hub to one target, rather than each to its own tap, is the fix at the cause; it needs the tree built again and has not been run. The delay buffers of this stage mend the 29 endpoints in its place.

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/urc_top.toml -j 12 --record``) started at 05:29 UTC on the final database, GDS and views of commit ``02bb759``, with every stage up to the route repair unchanged from run 087 (flow ``50d6079`` and later; the stamps of every stage up to ``6_3_route_repair`` read "inputs unchanged"). By 06:50 UTC, 26 of its checks had ended: ``slack`` and ``electrical`` are OPEN under their rows, ``clocks`` FAILS on a miss that no row covered (clock slew at TT 60.9 ps against 60 ps on 5 of 5,833 clock pins, worst the clock pin of ``u_bridge/hold_write``, in both modes; now the row ``urc_top:clocks``), and lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, placement, mutants, grid, crossings, macros, lvs, power, parasitics, corners, ir, constrained, exceptions, sdc and drc PASS (antenna, frozen and rebuilt do not apply). The static drop is 1.15% on VDD and 0.96% on VSS, against the top's 1.5% share. The run ended at 06:58 UTC with ``SIGNOFF FAIL``, 24 checks passing. ``routing`` is OPEN on the router's one M2 spacing at the notch's edge, under its row. ``levels`` passed its own item, since it read run 086's passing partition run, and failed only because the row ``urc_top:levels`` still stood for a miss that no longer exists; the row is removed, so the next run of this layout is expected to end OPEN, on slack, electrical, clocks and routing.

.. list-table:: Top, before and after the stations (sign-off timing reports, extracted)
   :header-rows: 1

   * - figure
     - run 084 (sign-off)
     - run 088 (sign-off)
   * - func setup at SS
     - +15.8 ps
     - +43.2 ps
   * - func hold at SS / FF
     - -4.3 ps / -2.6 ps
     - +6.3 ps / -1.3 ps
   * - shift hold at FF
     - -4.0 ps
     - -1.3 ps
   * - pins over the slew limit at SS / TT / FF
     - 143 / 134 / 132
     - 33 / 27 / 25
   * - worst slew at SS
     - 568.8 ps
     - 570.5 ps
   * - router violations
     - 3 (M6, partitions' edges)
     - 1 (M2, notch edge)

The one hold miss at FF is the path of the table above, in both modes::

   0.3738 ^ u_merge/g_pair[1].high_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4586 v u_merge/g_pair[2].low_data[61]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   -0.0013   slack (VIOLATED)

The worst slew pins are those listed at the top of this record, unchanged by the route repair's threshold swaps. ``make top-targets`` on the final database passed: the chip's SLVT share is 4.7% of 664,549 cells (top 548 of 27,997, partition 3,816 of 79,569 in each instance), against 32%.

Project checks on this top
--------------------------

The project's own checks were run afterwards on the final database of this run and its sign-off run's netlists and reports (``make top-four-state``, ``make top-scan-shift SIMS_THREADS=4``, ``make ir-split`` and ``make -k -j2 flat-timing FLAT_THREADS=2``, on the build tree of commit ``ea6bd83``). The four-state run passes (400 cycles after reset), the scan shift passes its 16 chains (7,004 flops and 8 lockup latches each, 364 of them the top's), and the drop split passes::

   sum VDD 1.490% within 2.0%
   sum VSS 1.298% within 2.0%

Flat timing now times the scan hops between partitions as the two levels do, since the top's exception on the partitions' scan inputs is applied through their hierarchical pins. Setup passes in every mode and corner. The functional session at FF fails on the top's own hold miss, figure for figure::

   FLAT func slow setup WNS 13.1 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   FLAT func fast setup WNS 202.8 ps TNS 0.0 ps, hold WNS -1.3 ps TNS -1.3 ps
   FLAT shift slow setup WNS 601.9 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
   FLAT shift fast setup WNS 748.5 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps

In the shift mode at FF the flat session reads a hold slack of +3.5 ps, where the top's sign-off run reads -1.3 ps on the merge's scan hop in that mode. The cause of this difference has not been looked into.
