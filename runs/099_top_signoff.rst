Top rebuilt on run 095's partition, signed off (run 099)
========================================================

Run 099 finishes the top of run 097 on run 095's partition views, from its route repair database, with the route ECO of commit ``abb7a00`` (buffer moves in place of the wide rule): ``make top-views TOP_THREADS=8 TOP_ROUTE_THREADS=12`` from 06:13 UTC, where every stage up to ``6_3_route_repair`` was up to date. The scripts of the top are those of commit ``f30c469``; no top script changed in this session.

.. image:: 099_top_routed.png

Route ECO
---------

The stage found 33 nets within 15% of the 320 ps slew limit on the extracted wires (worst ``wire375/A`` at 392.8 ps, as in runs 090 and 097), gave them the M7 spacing rule, and moved the far buffer of each of the four spans over the limit to the edge of the partition it crosses::

   slew eco: wire435 moved 10.1 um to the partition's edge for feed4_repeater_402_out (345.9 ps)
   slew eco: feed5_repeater_875 moved 6.1 um to the partition's edge for net30 (325.9 ps)
   slew eco: feed4_repeater_42 moved 9.3 um to the partition's edge for net433 (328.9 ps)
   slew eco: wire375 moved 62.5 um to the partition's edge for net6548 (392.8 ps)
   route eco: 0 cells added, 47 nets to route

The detailed route of the 47 nets, with the two hub scan-enable nets of run 090's corner spacing among them, took 44 minutes at 12 threads: 108 violations after the first pass, then 23, 8, 8 and 0. On the flow's own extraction of the final top, no pin is over the slew or capacitance limit at SS and hold is +2.22 ps (``report/6_4_hold_after.txt``).

Sign-off
--------

A first whole run was stopped by the kernel's memory limit 28 minutes in, when both revisions' partition sign-off runs and a revision top's views shared the machine. The second (``signoff run signoff/urc_top.toml -j 10 --record``, 08:47 to 09:55 UTC, beside revision B's route and sign-off run) ends::

   SIGNOFF PASS urc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 090
     - run 099
   * - setup at SS / hold at FF
     - +33.4 / +2.3 ps
     - +33.4 / +2.3 ps
   * - pins over the slew limit (SS)
     - 4 (worst 392.8 ps)
     - 0 (``electrical`` passes, 13 items)
   * - ``routing`` and ``drc``
     - fail on one M3 corner spacing in the hub
     - pass (drc on 1,127 of 5,635 windows, as the command draws them)
   * - clock slew at TT / port-register skew
     - 
     - 55.6 ps / 42.6 ps
   * - static drop, VDD (top alone)
     - 1.15%
     - 1.158%
   * - placed cells
     - 
     - 28,939

The run's 20 figures were written to ``runs/signoff.csv``.

Project checks on this top
--------------------------

- ``make ir-split``: VDD 0.339% + 1.158% = 1.497%, VSS 0.340% + 1.048% = 1.388%, each within 2.0% and each level within its share: ``IR SPLIT PASS``.
- ``make top-targets`` (``scripts/check_targets_top.py``): 28,932 cells in the top and 79,569 in each partition, SLVT 1.5% in the top and 4.8% in the partition, 4.7% of the chip's 665,484 cells against 32%: ``targets: all passed``.
- ``make top-scan-shift`` on the sign-off run's netlists (Verilator, 108,579 cells of 178 types): all 16 chains shift intact, each through 364 or 365 top flops, the eight partitions and 8 lockup latches (7,070 bits in chain 15): ``SCAN SHIFT PASS``.
- ``make flat-timing`` (both netlists flat with their SPEF, one session a mode and corner): func and shift pass at SS (func setup +13.1 ps, hold +6.9 ps). At FF hold fails in both modes::

     FLAT func fast setup WNS 202.6 ps TNS 0.0 ps, hold WNS -5.5 ps TNS -8.0 ps
     FLAT shift fast setup WNS 764.7 ps TNS 0.0 ps, hold WNS -1.3 ps TNS -2.5 ps

  The three failing endpoints of the func mode are all in the first stage of feed link 4, from ``u_part4``'s output registers: ``re_data[60]`` into ``g_feed[4].u_link/g_stage[0].re_hold[60]`` (-5.5 ps; launch clock 390.3 ps, capture 468.7 ps, 21.5 ps of reconvergence credit) and ``cfg_rdata[0]`` and ``cfg_rdata[5]`` into ``read_data`` (-1.3 and -1.2 ps). The top's sign-off run, which reads the partition's fast view, has hold +2.3 ps at FF, and the same timing session on the top's sign-off database and FF parasitics reads the ``re_hold[60]`` path at +10.8 ps. The difference is inside the partition: the fast view puts ``u_part4/re_data[60]`` 241.7 ps after ``u_part4/clk_core``, while flat the same register reaches that pin 225.2 ps after it (161.1 ps of the partition's clock tree, 64.1 ps of clock to output and buffers). The view, written by ``write_timing_model``, holds one table for each arc, and it takes the latest clock-to-output; the top's hold analysis, and the route ECO's hold part that reads it, are therefore about 16 ps optimistic on this output. Run 089's top passed flat timing with +2.1 ps. A hold fix driven by the flat paths has not been made.
- ``make top-four-state`` on the RTL: see the README's targets table.
