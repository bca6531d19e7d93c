Revision B's partition rebuilt with the eco's resizer mend (run 106)
====================================================================

.. image:: 106_part_eco_b_routed.png

Run 106 derives revision B's partition again from run 102's final database, with the eco of commit ``403ab51``, which catches the resizer's error RSZ-3006 and repairs the new nets again with their base cells free (run 103's record). ``make eco-b-views ECO_THREADS=4 -o part-final`` ran from 10:18 to 11:09 UTC on the machine's clock; its eco stage had already been written by the start at 08:03 UTC, which the machine's stop ended during the eco route, and the stamps kept it.

The eco printed::

   eco b: endpoints changed 26, registers added 31, cells added 165, base nets reused 99, cells removed 15
   eco b: endpoints proved equal to the revision 57, of them by an exact copy of the revision's cone 0
   eco: the repair of the new nets stopped (RSZ-3006); run again with their base cells free
   eco: base cells freed for the repair 541, given their own size back 0
   eco b: nets to route 415, of them with old wires 21

The 15 removed cells equal the frozen table's except list (``signoff/urc_part_eco_b.toml``), read back with ``tomllib`` against the eco log's ``removed`` lines. The eco route ended clean at its first attempt (19.5 minutes, peak 15.7 GB)::

   eco route splice: attempt 1, no marker on a routed net
   eco route check: 80223 nets outside the routed list compared (1696984 shapes), 0 differ; 1074 routed nets, 0 of them without a wire

The whole sign-off run (``signoff run signoff/urc_part_eco_b.toml -j 6 --record``, 11:09 to 11:45 UTC) ends::

   PASS  electrical   13 of 13 items passed, 695 s
   PASS  slack        42 of 42 items passed, 699 s
   SIGNOFF PASS urc_part_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +6.5 ps at SS, hold +6.4 ps at FF, and 205 cells added or moved (the goal's figure). ``make eco-four-state-step ECO=b`` on the sign-off run's final netlist: ``FOUR STATE PASS 400 cycles after reset``. The revision's views have not been compared with the base's, and its top has not been built on them in this run.
