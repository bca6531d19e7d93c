Top rebuilt on run 095's partition views, with the buffer move (run 097, not finished)
=====================================================================================

Run 097 rebuilds the top from synthesis on an empty build folder and on run 095's partition views (``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12``, started at 02:35 UTC at commit ``abb7a00``'s top scripts), beside revision B's route and the partition's sign-off run. It had not ended when this record was written, so it has no picture, no sign-off run and no final figures.

What it showed so far
---------------------

Every figure that the stages printed up to the route repair is run 090's:

.. list-table::
   :header-rows: 1

   * - stage
     - run 090
     - run 097
   * - detailed route, violations after the first pass
     - 14,242
     - 14,242, then 13 and 0
   * - route repair: slew drivers to SLVT / hold-path cells to a slower threshold
     - 6 / 14
     - 6 / 14
   * - route ECO: nets within 15% of the limit, worst pin
     - 33, ``wire375/A`` 392.8 ps
     - 33, ``wire375/A`` 392.8 ps

So far the rebuild repeats run 090 in each of these figures; no file of run 090 was left to compare bytes with. The route ECO stage then moved the same four buffers as the trial recorded in ``runs/093_top_slew_eco.rst``::

   slew eco: wire435 moved 10.1 um to the partition's edge for feed4_repeater_402_out (345.9 ps)
   slew eco: feed5_repeater_875 moved 6.1 um to the partition's edge for net30 (325.9 ps)
   slew eco: feed4_repeater_42 moved 9.3 um to the partition's edge for net433 (328.9 ps)
   slew eco: wire375 moved 62.5 um to the partition's edge for net6548 (392.8 ps)

and legalised them with at most 4.3 um of displacement. The stage routed 47 nets again, and the detailed router's first pass left 108 violations (run 092: 48, run 093: 98). The rest of that route, the final stages and the sign-off run are open.
