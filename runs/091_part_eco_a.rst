Late change A: partition routed clean and signed off (run 091)
==============================================================

Run 091 builds revision A of the partition (round half to even on the combined output) from the base's final database of run 086 with the route method of commit ``e70c3fe`` (``make -o part-final eco-a-views ECO_THREADS=4``), and signs it off whole (``signoff run signoff/urc_part_eco_a.toml -j 4 --record``, 18:50 to 19:31 UTC, 41 minutes).

Cause and fix
-------------

Every earlier route of the revision left spacing violations between new wires and the held ones, which the scratch session holds as special wires. Those wires had been written with the shape ``NONE``, which the router extends by half the wire's width past each end, so on M2 and M3 it saw each held wire 9 nm longer at both ends and judged corner pairs as side by side. The held shapes are now written as ``COREWIRE`` with a direction along an even side, and the three shorts that the first attempt then left, under held wires that cover the pins of routed nets, went once those three nets were released and routed again without their wires. The obstructions of the previous attempt were taken out, since the three M2 shorts of its sign-off run came from them. The doc/floorplan_part.rst section Physical ECO records each route.

::

   attempt 1: 292 nets routed, 3 router violations (shorts under held wires)
   attempt 2: 295 nets routed (3 released), 0 router violations, 0 checker markers on routed nets
   wire check: 79,965 nets, 1,735,025 shapes equal to the eco's database; 0 differences against the base's final database outside the 360 routed nets

Sign-off
--------

::

   SIGNOFF PASS urc_part_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Revision A against the base partition (sign-off runs)
   :header-rows: 1

   * - figure
     - base, run 086
     - revision A, run 091
   * - setup at SS / hold at FF
     - +5.3 ps / +4.5 ps
     - +5.5 ps / +4.5 ps
   * - cells added, moved, removed (``frozen``)
     - 
     - 153, 0, 65 (goal: added and moved at most 300)
   * - static IR drop
     - 0.340%
     - 0.340%
   * - routing, drc, lvs
     - pass
     - pass
   * - mutants (design / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The revision's timing views differ from the base's by at most 0.90 ps at SS (clock to ``re_data[33]``) and 0.46 ps at FF over 207 ports (``scripts/eco_compare_views.py``), with no arc or pin capacitance added or lost. A first whole run was stopped by the kernel's memory limit while the top's detailed route and a CI run shared the machine; the command's own process needs more than 12 GB at four threads.

Not run
-------

The top has not been signed off on revision A's views (E-7), and the revision's scan shift, four-state run and flat timing have not been run. Revision B's route passed 12 GB in the router's first iteration again and was stopped, so B has no routed database.
