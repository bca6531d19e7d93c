Partition routed and signed off in full (run 060)
=================================================

.. image:: 060_part_routed.png

Run 060 is the partition of commit ``a484bdf``'s RTL, placed as run 037, with the tree of run 038 and the global route of run 039, routed in detail, filled and streamed to GDS by the committed flow. Cells are coloured as in the README. The first full sign-off run followed on its database and GDS.

Detailed routing on 11 threads took 68 minutes and 31.5 GB, and ended with no violation after six optimization iterations::

    [INFO DRT-0199]   Number of violations = 24283.
    [INFO DRT-0199]   Number of violations = 2806.
    [INFO DRT-0199]   Number of violations = 1961.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 490389 um.
    Total number of vias = 829822.

The sign-off run (``signoff run signoff/urc_part.toml``, whole, 23 minutes on 8 threads) ended::

    SIGNOFF FAIL urc_part (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Placement, macros, grid, routing, DRC, LVS, power, IR drop, equivalence with the synthesized netlist, the testbench on both netlists, coverage, mutants, structure, corners, parasitics, constraints and exceptions passed. The failures, each with its cause:

- ``crossings``: the reset synchronizer had no ``[[crossing]]`` entry. It now has one, as a reset scheme in ``func``.
- ``slack``: removal at the reset synchronizer in ``shift``, -70 ps at SS, because the tester's reset has a minimum delay of 0 there. With ``test_mode`` at 1 the synchronizer's output is not selected, so the shift constraints now leave out that removal check with a written reason. Setup and hold of ``func`` met at every corner.
- ``clocks``: the 16 lockup latches, clocked from the root, arrive 198 ps before the mean, and sign-off counts them as the port registers of ``scan_out`` (limit 47 ps). The leaves that also clock an SRAM have a clock slew of up to 121 ps at TT (limit 60) on 121 pins.
- ``electrical``: 9 pins exceed the 320 ps slew limit at SS by at most 11 ps, among them the output of a delay cell at an SRAM input.
- ``rtl``: 1,534 of 13,026 registers' next states differ from the RTL, with 364 registers of the RTL and 379 of the netlist unpaired, the two-dimensional ``u_engine.beta`` among them. Equivalence between the final and the synthesized netlists is proved and the testbench passes on both, so the pairing is suspected. This is not shown yet.
- ``record``: no ``runs/signoff.csv`` existed before this run.

A second whole run on the same database and GDS, with the crossing entry and the shift exception added (commit ``91352ed``) and ``--record``, passed ``crossings`` and ``slack`` (42 of 42 items, every mode and corner) and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL urc_part (not signed off): 25 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - 4.7 / 108.1 / 160.0 ps
   * - hold slack, func, SS / TT / FF
     - 11.1 / 5.7 / 1.0 ps
   * - hold slack, shift, SS
     - -70.3 ps (removal at the reset synchronizer)
   * - clock latency (mean, SS)
     - 280.9 ps
   * - port skew
     - 198.1 ps (the lockup latches)
   * - placed cells
     - 78,492
   * - utilization
     - 48.6%
   * - wire length
     - 490,389 um
   * - power (workload)
     - 82.6 mW, of which 55.9 mW in the SRAMs
   * - static IR drop
     - 0.494% (limit 0.5%)

The project's target check (``make part-targets``) passed on the final database with its extracted parasitics: SLVT 3.1% of 78,431 cells, die aspect 1.296, insertion delay 281.0 ps mean at SS (82.8 to 339.5 ps, the latches first) and 175.5 ps at FF, link registers within 21.4 ps of the mean. The power and IR-drop figures rest on the SRAMs' stated power and the typical-only views, so they are estimates.

A trial on run 038's tree (``build/cts_try/c``, not part of the flow) tested the fix of the ``clocks`` failures before the next run: each SRAM gets its own ``BUFx4`` from the parent of its wrapper's leaf, and the lockup latches stay on the tree and move with the port registers. Its result closes this record.

The trial did not serve. No leaf behind the root within 40 um of the south edge lies near the mean, so the latches stayed late and ``scan_out[10]`` missed its budget by 74 ps after repair, and the link registers came 10 to 86 ps after the mean at SS. The latches need a buffer of their own, fed from a level of the tree whose arrival is the mean less the buffer's delay.
