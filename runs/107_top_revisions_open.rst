Revisions' tops on run 105: every check passes but the frozen table (run 107)
=============================================================================

Run 107 runs the whole sign-off of both revisions' tops again with ``signoff`` 1.6d, now that the goal on cells added and moved has its ``tool:`` rows, and runs each revision's own checks, which had not been run on the mended RTL. Nothing was built: ``make eco-a-top-views`` and ``make eco-b-top-views`` (``ECO_THREADS=4 TOP_THREADS=8 TOP_ROUTE_THREADS=12``) found every stamp unchanged, and ``make eco-a-top-same`` and ``make eco-b-top-same`` found each revision top's netlist, database and DEF equal to run 105's. The layout is run 105's top (``runs/105_top_routed.png``) with revision A's partition of run 103 or revision B's of run 106 in every instance, so no new picture is drawn.

Sign-off
--------

The ``frozen`` check was tried first on its own (``--only frozen,goals``), and 1.6d still stops it::

   error run: frozen.start is the final layout itself

Revision B's whole run (``signoff run signoff/urc_top_eco_b.toml -j 8 --record``, 16:11 to 17:50 UTC, beside the partition's rebuild of run 108) ends::

   PASS  slack        33 of 33 items passed, 1559 s
   PASS  routing      6 of 6 items passed, 3625 s
   PASS  drc          3 of 3 items passed, 5889 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN urc_top_eco_b (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Revision A's whole run (``signoff run signoff/urc_top_eco_a.toml -j 8 --record``, 17:51 to 19:11 UTC, beside a CI run in a clean clone) ends::

   OPEN  frozen       0 of 1 items passed, 74 s
   PASS  drc          3 of 3 items passed, 4762 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN urc_top_eco_a (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Both give run 105's figures at the top: setup +15.4 ps at SS, hold +4.1 ps at FF, IR drop 1.14% on VDD at the top alone, and 675.4 mW for revision B. The 20 figures that each run wrote to ``runs/signoff.csv`` equal those of the runs on run 105.

Project checks
--------------

``make -j4 ECO=a signoff-eco-checks`` and ``make -j4 ECO=b signoff-eco-checks`` run the scan shift of the whole chip, the partition's four-state simulation, flat timing of both levels, the IR split and the SLVT share on each revision's sign-off netlists, reports and final databases. Each revision's checks were run after its sign-off run of this run, and revision A's gave the same figures on its earlier run of run 105.

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat timing, functional mode at SS (setup, hold)
     - +11.4 ps, +16.1 ps
     - +12.7 ps, +15.1 ps
   * - flat timing, functional mode at FF (hold)
     - +2.6 ps
     - +3.6 ps
   * - flat timing, shift mode at SS and FF (hold)
     - +14.8 ps, +8.1 ps
     - +16.2 ps, +8.1 ps
   * - scan shift, 16 chains
     - pass
     - pass
   * - IR split (VDD, VSS)
     - 1.477%, 1.451%
     - 1.478%, 1.451%
   * - SLVT share of the chip
     - 5.1% of 673,439 cells
     - 5.1% of 674,215 cells
   * - partition four-state, 400 cycles
     - pass
     - pass

The first pass of revision A's checks stopped in its SLVT step::

   tee: build/eco_a/urc_top/report/targets.txt: No such file or directory

No stage of a revision makes that folder, so ``make signoff`` would have failed there for both revisions. The step now makes it (commit ``ee33995``) and passes. In revision B's checks the kernel stopped the flat timing session of the functional mode at FF for lack of memory, beside a sign-off run and two probes of run 108, and ``make flat-timing-func-fast`` with the revision's files ran it again.

Views
-----

``scripts/eco_compare_views.py`` compared each revision's slow, fast and typical partition views with run 102's (207 ports, 809 tables and 207 pin capacitances a view). No port or arc is added or lost.

.. list-table::
   :header-rows: 1

   * - revision
     - largest change in a table
     - largest change in a pin capacitance
   * - A
     - 2.2 ps at SS, 1.3 ps at FF, clock to ``re_data[63]``
     - none
   * - B
     - 7.0 ps at SS, 7.4 ps at FF, clock to ``cfg_rdata[4]``, ``cfg_rdata[0]`` and ``cfg_rvalid``
     - 0.014 fF

Revision B's register read multiplexer gains the threshold word, so the ``cfg_`` read outputs leave the partition later. Its top sign-off run and flat timing take that into account.

The base's route ECO
--------------------

The splice script of the partition's eco route changed after run 102 (commit ``34a0d72``), so the stage's stamp was out of date. ``make part-route-eco THREADS=12`` ran the eco route again (16:28 to 16:35 UTC) and wrote run 102's ``6_2_route.odb``, ``6_2_route_wires.json`` and net list byte for byte. ``make part-views THREADS=12``, ``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12`` and both revisions' views then found every stage's inputs unchanged.
