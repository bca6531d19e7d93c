Top: slew plan stage between global and detailed routing (run 090)
==================================================================

Run 090 rebuilds the top from its global route on run 089's database and run 086's partition views, with a new stage between global and detailed routing (``flow/top/slew_plan.tcl``, stage ``6_1_2_slew_plan``; ``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``). Every stage up to ``6_1_global_route`` read "inputs unchanged" and is run 089's.

.. image:: 090_top_routed.png

Cause
-----

Run 089 left 13 pins over the 320 ps slew limit at SS. Four of them (438 to 515 ps) were nets up the channel between the columns on M2 and M3, which the global route stage's last incremental route had moved after its last repair; that stage's own estimate already showed them. The other nine (327 to 378 ps) were the far ends of spans over a partition, 192 to 240 um, nearly all on M7. The sign-off parasitics of one of them::

   feed4_repeater_570_out   51.7 fF (about 80% coupling), 2,917 ohm, 201 um (190 um of M7)

That is 1.75 times the platform's capacitance for the length. Swapping the driver for one of twice the strength in a timing session on the extracted wires gained 12 ps (wire387/A from 332.4 to 320.3 ps with ``BUFx24`` for ``BUFx12f``), so the wire's own delay dominates and no driver fixes it.

A first fix in the route ECO stage, on run 089's routed database, placed repeaters on the four channel nets and gave the nine crossings a spacing rule on every layer, then routed them again. The detailed router's first pass over the whole die left 1,393 violations (shorts and end-of-line spacing on M2 to M7) and its second pass was no faster, so it was stopped after 45 minutes and the stage was left as it is.

Fix
---

The new stage routes the design globally again, repairs slew on that route with the global route stage's capacitance until the estimate shows none (at most three rounds), and gives a spacing rule on M7 (one free track) to the nets over the partitions whose slew on the estimate at 1.75 times the capacitance is over 288 ps. Two forms of the rule were tried first and stopped:

- set before the global route, the global router gave it up net by net (169 nets in 13 minutes, on every layer and on M7 alone alike);
- set on all 1,072 nets that run more than 150 um over the partitions, the detailed router's first pass reached 50% in 38 minutes with 7,605 violations, against 9 minutes in run 089.

::

   slew plan: round 1, 30 pins over the slew limit on the estimate    58 buffers inserted
   slew plan: round 2, 4 pins ...                                      10 buffers
   slew plan: round 3, 8 pins ...                                      8 buffers
   slew plan: 1072 nets over a partition for more than 150 um, 30 of them within 10% of the slew limit take the spacing rule

The stage took 6 minutes. Detailed routing took 61.5 minutes on 12 threads (peak 20.5 GB) and ended with no violation after its first pass's 14,242. The route repair read setup +33.4 ps and hold +2.2 ps on the extracted wires and moved 6 slew drivers and 14 hold-path cells to another threshold.

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/urc_top.toml -j 11 --record``, 19:11 to 20:48 UTC) ended::

   SIGNOFF FAIL urc_top (not signed off): 26 passed; failed: routing, drc; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``routing`` and ``drc`` fail on one corner spacing that the detailed router did not report and that no row covered::

   Corner Spacing/M3: net5405 and net5406 at 101.403 602.775 um
   rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.40, 602.78) in urc_top

It lies in the hub, away from the 30 nets with the spacing rule; its cause has not been looked into, and the rows ``urc_top:routing`` and ``urc_top:drc`` now list it.

.. list-table:: Top sign-off, run 089 against run 090
   :header-rows: 1

   * - figure
     - run 089
     - run 090
   * - func setup at SS
     - +20.3 ps
     - +33.4 ps
   * - worst hold (FF)
     - +2.1 ps
     - +2.3 ps
   * - pins over the slew limit at SS / TT / FF
     - 13 / 13 / 11
     - 4 / 4 / 3
   * - worst slew at SS
     - 515.4 ps
     - 392.8 ps
   * - router violations
     - 0
     - 0 (one corner spacing found by sign-off)
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF FAIL (routing, drc; electrical open)

The pins still over the limit are crossings that the rule did not reach::

   wire375/A            0.3928 ns   net6548, 244 um of M7 from wire6549 at (57.5, 383.9)
   wire435/A            0.3459 ns   feed4_repeater_402_out, 193 um of M7
   feed4_repeater_42/A  0.3289 ns   206 um of M7
   feed5_repeater_875/A 0.3259 ns   191 um of M7

Their slew on the stage's estimate was only 190 to 284 ps. A session on this run's databases compared the estimate at 1.75 times the capacitance with the extracted slew at every load pin that the estimate put over 150 ps (15,319 pins): extraction read 0.63 times the estimate at the median, but 1.4 to 1.7 times on the six crossings that the route repair found over the limit. No threshold on the estimate separates them (200 ps would select 8,422 pins and still miss two), so the rule has to go on every crossing, which costs a detailed route of about two hours, or the crossings over the partitions must get shorter (the driver at the partition's edge, the load at the near edge of the next channel; wire375's load sits 59 um into its channel).

Not run on this top: the scan shift, four-state run, flat timing, IR split and ``make top-targets`` (run 089's top passed them all).
