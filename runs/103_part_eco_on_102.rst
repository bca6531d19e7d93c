Late changes derived again on run 102's partition (run 103)
===========================================================

Run 103 derives both revisions of the partition again from run 102's final database, the partition on the mended RTL (``104cf9a``) with revision B's mended patch (``faaeaac``): ``make eco-a-views ECO_THREADS=4 -o part-final`` from 02:55 UTC and ``make eco-b-views ECO_THREADS=4 -o part-final`` from 03:21 UTC, beside the top's rebuild. The scripts are those of commit ``34a0d72``.

Revision A
----------

The eco changed 32 endpoints, added 152 cells, reused 167 base nets and removed 65 base cells::

   eco a: endpoints changed 32, registers added 0, cells added 152, base nets reused 167, cells removed 65
   eco a: endpoints proved equal to the revision 32, of them by an exact copy of the revision's cone 0
   eco a: nets to route 362, of them with old wires 11

The removed cells are run 101's but for two placement buffers of the weight applier, which the rebuild of run 101 named ``place10512`` and ``place10513``; the frozen table's except list now names them (``signoff/urc_part_eco_a.toml``), and it equals the eco log's list of removed cells.

The first eco route attempt left no router violation, but the checker found one corner spacing on M3 between two routed nets, ``u_weight_apply/_00811_`` and ``u_weight_apply/net11065`` (219.44 um, 22.47 um). Such a marker names no held net, so the stage stopped. The splice stage now releases the held signal nets of the cells within 2 um of such a marker for the next attempt (commit ``34a0d72``). The second attempt released 23 nets there and ended clean::

   eco route splice: attempt 2, checker markers routed and other 0, routed alone 0, one net 16, held alone 2
   eco route check: 80631 nets outside the routed list compared (1735829 shapes), 0 differ; 569 routed nets, 0 of them without a wire

The whole sign-off run (``signoff run signoff/urc_part_eco_a.toml -j 6 --record``, 03:38 to 04:10 UTC) ends::

   SIGNOFF PASS urc_part_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +5.5 ps at SS, hold +6.5 ps at FF, and 158 cells added or moved (the goal's figure). ``make eco-four-state-step ECO=a`` on the sign-off run's final netlist: ``FOUR STATE PASS 400 cycles after reset``.

Revision B
----------

The eco changed 26 endpoints with 165 cells and 31 registers and removed 15 base cells; 57 endpoints were proved equal to the revision::

   eco b: endpoints changed 26, registers added 31, cells added 165, base nets reused 99, cells removed 15
   eco b: endpoints proved equal to the revision 57, of them by an exact copy of the revision's cone 0

The removed cells equal the frozen table's except list without change. The eco route needed all four attempts: the checker found a marker between a routed and a held net after the first, and markers between two routed nets after the second and third, and the held nets beside them were released each time (1,050, 1,051, 1,218 and 1,238 nets routed). The fourth ended clean::

   eco route splice: attempt 4, checker markers routed and other 0, routed alone 0, one net 168, held alone 23
   eco route check: 80055 nets outside the routed list compared (1690919 shapes), 0 differ; 1238 routed nets, 0 of them without a wire

The whole sign-off run (``signoff run signoff/urc_part_eco_b.toml -j 6 --record``, 05:30 to 06:08 UTC) ends::

   FAIL  electrical   11 of 13 items passed, 576 s
           fail slew/func/SS: 18 pins over; worst u_regs/eco_b_cell392/A2 0.331 ns (at most 0.32), u_regs/eco_b_cell380/A2 0.3309 ns (at most 0.32)
           fail slew/shift/SS: 18 pins over; worst u_regs/eco_b_cell392/A2 0.331 ns (at most 0.32), u_regs/eco_b_cell380/A2 0.3309 ns (at most 0.32)
   SIGNOFF FAIL urc_part_eco_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

with setup +5.7 ps at SS and hold +6.4 ps at FF. The net is ``u_regs/eco_b_net151``, which a new ``OR4x1`` drives to 19 new gates of the threshold logic over 35 um. The eco's resizer should have buffered it, but the resizer had stopped half-way with an error that the eco did not see::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_factor_store/_27_/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net fs_rd_valid

``fs_rd_valid`` is a base net that reaches new pins, so the resizer may buffer it, but its base loads were held. ``flow/part/eco.py`` now catches the resizer's error, runs the repair again with the base cells on the repaired nets free and gives any of them that it resized its own size back, and stops the eco if the second repair fails too. Revision A's repair met no error: its eco stage, run again with the changed script, wrote a database and lists equal to the first byte for byte (``md5sum``). Revision B's rebuild with the change (``make eco-b-views ECO_THREADS=4 -o part-final`` from 06:10 UTC) printed::

   eco: the repair of the new nets stopped (RSZ-3006); run again with their base cells free
   eco: base cells freed for the repair 541, given their own size back 0

and the second repair added four more buffers (six in all, against two). Its removed cells equal the frozen table's except list. The rebuild was stopped at 07:14 UTC, after its first eco route attempt, when the machine had 7 GB of memory left beside the top's route ECO and sign-off run; it was started again at 08:03 UTC and had not been finished or signed off when this record was written.
