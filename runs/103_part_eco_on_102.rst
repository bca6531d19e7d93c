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
