Partition rebuilt on the mended RTL (run 100)
============================================

.. image:: 100_part_routed.png

Run 100 rebuilds the partition from synthesis on the RTL of commit ``aa346be`` (the sample buffer's aged slots; the partition RTL of ``104cf9a`` is the same), on an empty build folder after a machine restart (``make part-views THREADS=8``, 21:01 to 23:00 UTC), and signs it off whole (``signoff run signoff/urc_part.toml -j 4 --record``, 41 minutes, beside the revisions' ecos and the top's placement).

Build
-----

Synthesis gave 72,327 cells against 72,079 for the RTL of ``1abac77``. The floorplan sized the core from that netlist at 46%, as it always had, and printed::

   floorplan: 13315 scan flops, cells 10804 um2, macros 8427 um2, core 233.44 x 179.55 um, utilization 45.9%

Detailed routing took 74 minutes on 8 threads (peak 31.2 GB), beside a CI run, and ended clean::

   25668, 3126, 1870, 41, 5, 5, 0 violations after the iterations

The route repair moved gates to SLVT and ended at setup +5.09 ps and hold +1.74 ps by the flow's own timing, with one net over the slew limit::

   hold14277/Y                           320.00  341.50  -21.50 (VIOLATED)

Sign-off
--------

::

   FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_sample_buffer/g_bank[1].u_bank/wdata_q[41]$_DFF_P_/D 0.3423 ns (at most 0.32)
   FAIL  slack        fail hold/shift/FF: -0.007588 ns (at least 0), rst_core_n to u_decompress/u_fifo/write_pointer[2]$_SDFFE_PN0P_/D; 1 of 27594 endpoints miss
   FAIL  clocks       fail slew/func/TT: 62.946 ps (at most 60), u_sample_buffer/store_data[38]$_DFF_P_/CLK; 13 of 13333 pins over
   FAIL  goals        fail die_area_um2: 42811 (at most 42680)
   SIGNOFF FAIL urc_part (not signed off): 24 passed; failed: slack, clocks, electrical, goals

Setup was +4.9 ps at SS. Bench, gate-level runs, coverage, mutants, equivalence, crossings, routing, DRC, LVS and IR drop passed. ``--record`` wrote the run's 19 figures to ``runs/signoff.csv``.

Causes and fixes
----------------

- The die-area goal is the outline frozen with the RTL (235.224 x 181.44 um), and the floorplan had grown with the netlist by one row and seven sites. ``flow/part/floorplan.py`` now keeps the frozen outline and stops when a netlist no longer suits it. The new netlist starts at 46.03%.
- The slew miss is a hold buffer (HB4xp67, RVT) that the route's hold repair put ahead of two sample bank registers across the SRAM column. As SLVT it drives them at 238.8 ps.
- The store stage's clock leaf had its driver beside the gate's dummy load, 45 um from its twelve registers. The leaf read 67.6 ps at SS and 62.9 ps at TT, and a BUFx24 at SLVT in its place still read 59.9 ps at TT, since the wire sets the slew. The driver and the dummy load move to the middle of the registers.
- The shift-mode hold miss is a path that the functional constraints make false, so the flow's repair, which reads those, never saw it. The flow reads shift mode alone for this check, where it put the path below 4 ps, and one BUFx2 ahead of the pin takes it to +5.2 ps.

The last three are made by a new stage on the routed database, ``part-route-eco`` (``flow/part/route_eco.tcl``), whose placed or moved cells are routed by the revisions' eco route with every other net held. Both fixes need the partition rebuilt from its floorplan (run 101). Run 100's database is given up, with revision A's eco built on it (152 cells added, routed, not signed off). Revision B's eco stopped on it::

   RuntimeError: eco: u_sequencer/issue_order\[1\]$_DFFE_PP_ has 0 scan successors

because the nearest sink that it picked for a new flop was the last of its chain. Such a flop is no longer a candidate.
