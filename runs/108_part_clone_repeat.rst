Partition rebuilt in a fresh clone, stopped at detailed route (run 108)
=====================================================================

Run 108 builds the partition once more from a fresh clone of commit ``ee33995`` with an empty build folder (``make part-views THREADS=12``, from 16:36 UTC), to see whether run 102's layout repeats from the committed files. Its stage files were compared with ``cmp`` against run 102's as each stage ended.

.. list-table::
   :header-rows: 1

   * - stage
     - output against run 102
   * - ``1_synth`` to ``5_2_tree_sinks``
     - equal, byte for byte (netlist, floorplan, grid, global placement, scan, placement, tree, tree sinks)
   * - ``5_3_cts_repair``
     - ``5_cts.odb`` differs: the same 85,756 cells and 80,990 nets with the same connections, and three cells in other orientations
   * - ``6_1_global_route``
     - differs, as it follows from ``5_cts.odb``

The three cells are ``u_sample_buffer/g_bank[1].u_bank/wdata_q[42]`` and ``wdata_q[45]`` (scan flops, R0 against MY) and ``u_weight_apply/_12507_`` (``NOR2x1``). The detailed route started from 24,799 violations against run 102's 24,924, and the run was stopped at 17:50 UTC, at 31 GB, to give its memory to revision A's top sign-off run (run 107). No later stage of this run was kept.

Cause
-----

The stage ends with ``detailed_placement`` and ``optimize_mirroring``. It was run three times more at 12 threads, twice in scratch folders beside each other and once inside the clone's folder with a relative path, with the database also written just before ``optimize_mirroring``. The three databases written before it are equal byte for byte, so every step up to the mirroring repeats. After it the three cells came out as follows (R0 or MY).

.. list-table::
   :header-rows: 1

   * - session
     - ``wdata_q[42]``, ``wdata_q[45]``
     - ``_12507_``
   * - run 102
     - R0, MY
     - R0
   * - this run's clone
     - MY, R0
     - MY
   * - the two scratch sessions
     - R0, MY
     - MY
   * - the session in the clone's folder
     - MY, R0
     - R0
   * - ``optimize_mirroring`` alone on the written database, five sessions in two folders at 1 and 12 threads
     - MY, R0
     - MY

The two flops turn together, and the gate on its own. ``optimize_mirroring`` therefore chooses the mirror of these cells by the state of the session, not only by the database, while every other step of the stage repeats. Alone in a session on the written database it repeated in every session tried, so a likely fix is to mirror in a session of its own. That was not tried on a whole build. The top's tree repair ends with the same two commands, and run 085's flipped scan flop came from that stage, so the same cause is likely there; it has not been shown at the top.

A fix changes every later stage of both levels, and with it the signed-off layouts of runs 102, 103, 105 and 106. It was not made. The signed-off layouts stand as built, and a build from a fresh clone gives a partition that differs from run 102 in the orientation of a few cells and in everything routed after them.
