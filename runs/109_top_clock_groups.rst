Clock groups of the delivered top, and the tool rows tried again (run 109)
==========================================================================

Run 109 builds nothing. It reads the clock arrivals of the top's register groups on run 105's final top, which the README had listed as not read, and tries the ``frozen`` check of both revisions' tops again.

Clock groups
------------

``make clock-groups`` (``scripts/clock_groups.tcl``, new in this run) reads the top's final netlist without fill and taps, its SPEF, the partition's Liberty view of the corner and the functional SDC in OpenSTA, one session a corner, with every clock propagated. It groups the top's registers on ``clk_core`` by the first clock gate above them, or by their tap (``clock_tap_u_partN_gates`` or ``_registers``) where no gate is above them, and writes each group's mean clock arrival. The arrivals are those that the SDC's port budgets use (``clock_arrival::latencies``, midway between early and late). The script fails where a register's clock leads to no gate, tap or root, and was seen to fail on a folder without the partition's views (``CLOCK GROUPS FAIL slow: no file build/nowhere/urc_part_slow.lib``). The two sessions took 80 seconds together. The groups are in ``runs/109_clock_groups_ss.txt`` and ``runs/109_clock_groups_ff.txt``::

   CLOCK GROUPS slow: 82 groups, means 379.4 to 695.3 ps (spread 315.9 ps); 76 gate groups, 379.4 to 695.3 ps (spread 315.9 ps)
   CLOCK GROUPS fast: 82 groups, means 274.4 to 474.2 ps (spread 199.9 ps); 76 gate groups, 274.4 to 474.2 ps (spread 199.9 ps)

.. list-table:: Spread of the group means (from the two files)
   :header-rows: 1

   * - groups
     - SS
     - FF
   * - hub gates (``u_parser``, ``u_merge``, ``u_bridge``; 31 groups)
     - 650.6 to 683.5 ps (32.9 ps)
     - 397.2 to 428.9 ps (31.7 ps)
   * - feed link gates, but the clone below (44 groups)
     - 627.5 to 695.3 ps (67.8 ps)
     - 392.4 to 474.2 ps (81.8 ps)
   * - ``clone_1_g_feed[3].u_link/g_stage[0].u_re_gate/u_icg`` (11 registers)
     - 379.4 ps
     - 274.4 ps

The hub's gate groups spread about as much at FF as at SS. Each feed link's groups are balanced to the tap of the partition that the link serves, so the feed groups spread with the taps.

One group stands apart. The tree builder cloned feed 3's hub-stage gate ``u_re_gate`` and the gate tap of ``u_part6`` (``clone_1_g_feed[3].u_link/g_stage[0].u_re_gate/u_icg``, clocked through ``clone_1_clock_tap_u_part6_gates`` from the branch of ``u_part6``), and the clone drives 11 of the stage's combine registers (``g_feed[3].u_link/comb_data[...]`` and ``comb_sc[...]``). The clone's clock comes from the branch without the pad buffers that the taps have, so its registers are about 280 ps early at SS. The clone is made in the stage ``5_2_cts_balance`` (it is in that stage's database and not in ``5_1_cts_trunk``), and the balancing there left it unpadded; why was not traced. This gate is the endpoint of the top's worst setup path in run 105's sign-off (``timing/func/SS/setup.rpt``)::

   Startpoint: g_feed[3].u_link/re_ready$_SDFF_PN0_
   Endpoint: clone_1_g_feed[3].u_link/g_stage[0].u_re_gate/u_icg
   ...
     0.7199 ^ g_feed[3].u_link/re_ready$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_SL)
   ...
     1.2558 ^ clone_1_g_feed[3].u_link/g_stage[0].u_re_gate/u_icg/CLK (ICGx3_ASAP7_75t_L)
     0.0154   slack (MET)

The launch register is clocked at 719.9 ps and the clone at 314.8 ps of the next cycle, so the enable has 536 ps, where a gate clocked level with the launch register would give it a full period. Sign-off passes with it (setup +15.4 ps at SS), and so does flat timing, but the top's setup margin is this path's. Padding the clone's clock, or keeping the tree builder from cloning gates, needs the top's tree built again and every later stage of the top and of both revisions' tops redone and signed off again, which was not done. It stays an open item.

Tool rows tried again
---------------------

With ``signoff`` 1.6d, ``signoff run signoff/urc_top_eco_a.toml --only frozen,goals --out build/signoff/probe_frozen_a -j 2`` and its B twin stop ``frozen`` as in run 107::

   OPEN  frozen       0 of 1 items passed, 48 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The four ``tool:`` rows of ``signoff/pending`` stay.
