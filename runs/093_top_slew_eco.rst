Top: slew part of the route ECO stage (runs 092 and 093)
=======================================================

Runs 092 and 093 start from run 090's route repair database (``6_3_route_repair.odb`` and its extracted wires) and rerun the route ECO stage (``flow/top/route_eco.tcl``, stage ``6_4_route_eco``) and the stages after it (``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``). Every stage up to ``6_3_route_repair`` read "inputs unchanged" and is run 090's. No picture is recorded: the build folder of both runs was lost when the machine was shut down, before the pictures were copied.

Cause
-----

Run 090's sign-off left 4 pins over the 320 ps slew limit at SS (worst ``wire375/A`` at 392.8 ps), each at the far end of a span of 191 to 244 um of M7 over a partition, and one M3 corner spacing between the hub's scan enable nets ``net5405`` and ``net5406`` at (101.403, 602.775) um that the router had not reported (``runs/090_top_slew_plan.rst``).

Run 092 (commit ``7d95762``)
----------------------------

Every signal net whose slew on the extracted wires comes within 15% of the limit (272 ps) loses its wires and takes the slew plan's M7 spacing rule (``crossing_spacing``, a free track beside the wire). 33 nets took it. The detailed router's violations after each pass::

   48, 16, 8, 8, 0

It took 62 minutes on 12 threads. The flow's own timing on the new extracted wires, read in a session of its own (slow and fast corners, ``constraints/urc_top_func.sdc``)::

   wire375/A   365.0 ps   (run 090: 392.8 ps)
   wire435/A   320.2 ps
   setup +33.37 ps   hold +2.22 ps

No sign-off run was made on run 092.

Run 093 (commit ``0db1350``)
----------------------------

The nets over the limit took a second rule that also doubles the M7 width (0.064 um, spacing 0.096 um), and the two scan enable nets of the corner spacing were routed again by name. 35 nets were routed::

   98, 23, 8, 8, 0 violations after the iterations   (56 minutes, 12 threads)

The flow's own timing on the new extracted wires::

   wire375/A   365.03 ps
   wire435/A   320.26 ps
   setup +33.37 ps   hold +2.22 ps

The wide rule gained nothing: OpenRCX takes each layer's resistance per length whatever the wire's width (13.4 ohm/um on M7; 3,279 ohm for the 244 um net of ``wire375``), so a rule of twice the width is not seen by the extraction that sign-off reads. ``signoff/pending`` was brought to run 093: the rows for ``urc_top:routing`` and ``urc_top:drc`` were taken out, since the router reported no violation, and ``urc_top:electrical`` names the 2 pins.

Run 093's whole sign-off run (``signoff run signoff/urc_top.toml -j 11 --record``) was under way when the machine was shut down. The last lines read from its log before the shutdown were passes of the checks from ``lock`` to ``structure``, of ``gatesim`` (16 of 16) and of ``coverage``; no later line was read. The run has no verdict, and ``runs/signoff.csv`` has no row from it.

What follows
------------

The wide rule is replaced by moving the one buffer load of a net over the limit to the edge of the partition that the net crosses (commit ``abb7a00``; top floorplan manual, Routing). A trial of the stage up to its route on run 090's route repair database moved ``wire375`` 62.5 um to ``u_part2``'s north edge and ``wire435``, ``feed5_repeater_875`` and ``feed4_repeater_42`` 6 to 10 um, legalised with at most 4.3 um of displacement, and left 47 nets to route. It has not been routed.
