Partition rebuilt on an empty build folder (run 095)
===================================================

.. image:: 086_part_routed.png

The machine was shut down with runs 093 and 094 under way, and the build folder was lost with it. Run 095 rebuilds the partition from synthesis to its hand-off views on an empty build folder, started at commit ``0db1350`` (its route repair stage ran with the script of ``0dbf404``, whose new rule is off for the base) (``make part-views THREADS=8``, 00:25 to 02:31 UTC, 2 hours 6 minutes), and signs it off whole (``signoff run signoff/urc_part.toml -j 4 --record``, 41 minutes, beside the top's rebuild and revision B's route). Since run 086, only the revision's threshold-swap rule (``REPAIR_PORT_PATHS``, unset for the base) and files of the top and the revisions have changed, so every stage should repeat run 086.

Build
-----

Detailed routing took 83 minutes on 8 threads (peak 31.6 GB), beside a CI run for its first 20 minutes, and its violations after each iteration are run 086's::

   25374, 3059, 2024, 59, 2, 2, 0

The route repair moved 9 gates to SLVT and ended at::

   worst slack max 5.48
   worst slack min 4.53

The LEF stage printed the same check as in run 086::

   205 signal pins equal the layout's; obstruction on M1 M2 M3 M4 M5 M6 covers the outline

Sign-off
--------

::

   SIGNOFF PASS urc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures line (setup +5.293 ps at SS, hold +4.53 ps at FF, 72,079 synthesized cells, 11,790 um2 of cell area, 494,260 um of wire, 82.864 mW) is run 086's, and ``--record`` left ``runs/signoff.csv`` unchanged. The mutant check leaves the two survivors of run 086 (18 of the full draw and 92 of the control draw). No file of run 086 was left to compare bytes with, so the repeat is shown by the figures and the router's iterations only.

The project's checks on this partition pass: ``make part-scan-shift`` (16 chains of 830 flops and a lockup latch on the sign-off run's netlist), ``make part-four-state`` (400 cycles after reset) and ``make part-targets``::

   ok   cells counted: 79569
   ok   SLVT share 4.8% of 79569 cells, at most 32%
   ok   die 235.22 x 181.44 um, aspect 1.296, 1.3 within 1%
   ok   slow port registers -0.5 to 21.1 ps from the mean, within 30 ps
   ok   fast port registers 0.9 to 21.1 ps from the mean, within 30 ps

The layout picture of run 086 stands for this run; no new picture was drawn.
