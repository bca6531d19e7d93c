Late changes rebuilt on run 095's partition, revision B routed (run 096)
=======================================================================

Run 096 rebuilds both revisions of the partition from run 095's final database, with the route repair that leaves the gates of port paths as they are (``REPAIR_PORT_PATHS=0``, commit ``0dbf404``): ``make -o part-final eco-a-views ECO_THREADS=4`` and ``make -o part-final eco-b-views ECO_THREADS=4``, side by side with the top's rebuild. Revision B was first routed in run 094, whose build folder was lost when the machine was shut down during its sign-off run. No picture was drawn for either revision.

Cause
-----

In run 094 the route repair of revision B had moved the hold buffer on ``ul_data[52]`` (``hold13543``) to SLVT, and the comparison of its views with the base's (``scripts/eco_compare_views.py``) read a change of 53.9 ps in that input's setup and hold constraints at SS, against at most 2.8 ps at any other port. A revision must keep the port timing that the top was signed off on, so the repair of a revision now skips every path that starts or ends at a port.

Revision A
----------

The eco and route repeat run 091: 292 nets in the first attempt with 3 router violations, 295 in the second with none, and the wire check passes (79,965 nets, 1,735,025 shapes, 0 differ). The route repair moved the same 35 gates to SLVT and left no port path alone::

   route repair: gates moved to SLVT 35
   route repair: port paths left as they are 0 (in all passes)

Its views differ from run 095's base views by at most 0.902 ps at SS and 0.458 ps at FF, as in run 091. The repair rule changed nothing in this revision, so run 091's ``SIGNOFF PASS`` stands for it, and its sign-off was not run again.

Revision B
----------

The eco (58 endpoints changed, 23 registers and 161 cells added, 45 cells removed) was routed in four attempts (2 hours 9 minutes)::

   eco route: attempt 1, 36 router violations
   eco route splice: attempt 2, held nets met by routed ones: net6722
   eco route splice: attempt 3, held nets met by routed ones: u_regs/_1319_
   eco route splice: attempt 4, no marker on a routed net
   eco route check: 79925 nets outside the routed list compared (1728960 shapes), 0 differ; 389 routed nets, 0 of them without a wire

The route repair could not close timing::

   route repair: gates moved to SLVT 52
   route repair: port paths left as they are 5 (in all passes)
   worst slack max -151.43
   tns max -2829.63
   worst slack min 5.49

The worst path runs from ``u_regs/skip_threshold[3]`` through the threshold compare and the gated write valid into ``u_factor_store/g_bank[0].u_bank/addr_q[3]``, and 36 pins are over the 320 ps slew limit, the worst 454.0 ps on that register's D pin. The gated write valid selects between the read and write addresses of every factor bank, so the eco rebuilt that select from the revision's netlist (47 new cells for ``addr_q``) and removed the base's placement buffers on it (``place9705`` to ``place9720``). The new small gates drive wires across the die (``eco_b_cell286``, an ``AO21x1``, drives 34.1 fF at 396.4 ps of slew), which no threshold swap can mend. The eco needs a plan that gates the base's shared write valid once and keeps the base's address select and buffers, or buffering and sizing of its new cells; neither has been tried.

.. list-table:: Revision B's views against the base's
   :header-rows: 1

   * - figure
     - run 094
     - run 096
   * - gates moved to SLVT by the route repair
     - 53
     - 52
   * - largest change at SS
     - 53.93 ps (``ul_data[52]``)
     - 2.796 ps (``ul_data[52]`` hold constraint)
   * - largest change at FF
     - 16.5 ps
     - 3.134 ps (clock tree path)
   * - largest pin capacitance change
     - not recorded
     - 0.102 fF

Sign-off of revision B
----------------------

The whole sign-off run (``signoff run signoff/urc_part_eco_b.toml -j 4 --record``, 04:45 to 05:37 UTC, beside the top's detailed route) ends::

   SIGNOFF FAIL urc_part_eco_b (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Equivalence, ``frozen`` (7 items), the bench (15 items), gate-level simulation (24 items), coverage, mutants (survivors 18 and 92, as in the base), ``ir`` and ``goals`` pass, with 187 cells added and moved against the goal of 300 and hold +5.5 ps at FF. The failures have three causes:

- Setup -151.4 ps at SS (32 of 27,569 endpoints) and slew on 36 pins at SS (worst 454.0 ps), on the address select of the factor banks described above.
- 14 base nets that lost their wires in the eco stage were never routed again (``routing`` and ``lvs`` opens, partial parasitics on the same 14)::

     fail opens: 14 of 80312 signal nets open: scan_en (scan_en_buffer171/A on M1 at 21.087 1.485 um does not reach port scan_en), u_regs/_2526_ ..., u_regs/net9944 ..., u_regs/net9923 ...

  In the base's final database each of them has a wire, in the eco's database none, and none is in the eco's list of nets to route. The eco's incremental global route takes the wires off base nets that it routes again around the new cells, so ``flow/part/eco.py`` now adds every base net that had a wire before the eco and has none after it to that list. Run again with that change (``make -o part-final eco-b-place ECO_THREADS=4``), the eco stage printed ``base nets whose wires the incremental global route took off 14`` and listed 413 nets; the route and sign-off on that list were not run.
- The new flop ``u_regs/last_take_slot[3]`` stands on a held M2 wire of ``net13152`` (a short and three end-of-line keep-outs on M2, and the ``lvs`` short), and ``u_sequencer/switch_ready`` is a corner spacing from the held clock leaf ``clknet_leaf_276_clk_core_regs`` (M2.S.6, the one ``drc`` failure). The splice's checker had reported 18 markers on held nets alone, which the route does not release. The clock slew at TT (91.4 ps against 60 ps on 41 pins, ``u_sample_buffer/u_queue/count[3]`` the worst) has not been traced to its net yet.

``runs/signoff.csv`` holds the run's 20 figures for ``urc_part_eco_b``.
