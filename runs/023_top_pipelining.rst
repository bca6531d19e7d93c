Top pipelining for placed timing (runs 023 to 028)
==================================================

.. image:: 023_top_pipelining.png

Run 027 after detailed placement, coloured as in runs 005 to 011.

Run 022 failed 266 endpoints at -524 ps with ideal clocks at the slow corner. The causes were logic depth and fan-out in the top's own RTL, in five groups.

- The parser's section verdict (a 17-bit room check, the drop state and the route) fed ``sec_valid`` without a flop, and in each feed link it went on into the skid buffer's take, ready flop and clock gate enable. This was the worst path, 16 levels in the parser and 490 ps of wire and skid logic behind them.
- The beat queue's read select drove 256 mux inputs through four ``BUFx2`` (about 400 ps) into the byte window, and the window went on into the section's PRB count (``prbs_left`` at -420 ps, the section register at -313 ps).
- The core reset crossed the die to the feed links through ten buffers (``in_ready`` of ``u_part4``'s slice at -412 ps).
- The feeds' ready came back across the die into the parser's ``check_take`` and from there into ``left``, ``route`` and the event flops (-327 ps). The feeds' ``cfg_ready`` did the same into the bridge's command queue (-259 ps).
- The beat queue's pop decision closed the loop from the queue's flops through the parser back into the queue (``in_ready`` at -315 ps).

The worst path of run 022 ran from the check stage into the first stage of ``u_part3``'s feed::

   95.62   95.62 ^ u_parser/u_check/out_data[129]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
   63.80  884.39 v u_parser/_2991_/Y (AND4x1_ASAP7_75t_L)
   99.73 1375.27 ^ g_feed[3].u_link/g_stage[0].u_ul/in_ready$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)
  -523.67   slack (VIOLATED)

Fixes
-----

Each group was pipelined in the RTL. The flow and constraints are those of run 022.

- The verdict goes into a two-entry skid buffer in the parser with one valid flop for each feed, and the feeds' ready goes only into that buffer's flops. The two room checks start at flops and the message bit selects one of them.
- The section register holds the raw header bytes. The PRB count, the range check, the byte count and the header check are decoded after it, and ``prbs_left`` is loaded from it one cycle after the header.
- Each feed link registers the core reset in a flop of its own. The combined-beat and configuration stages are single registers that take a beat only while empty, which removes their spare registers.
- The bridge registers the feeds' ``cfg_ready`` and launches ``cfg_valid`` from a flop, with two idle cycles after each byte.
- The beat queue registers the head and next beats' valid bytes for every pop count ahead of the pop and keeps a separate inverted copy of the next select. The order check reads a cell's lead with the section, a cycle before it is needed.

Every unit testbench and the 12 runs of the sign-off bench passed on the RTL of runs 023, 024, 026, 027 and 028, and the unit testbenches also on that of run 025. The sign-off bench figures did not move from those of run 022 (``update_cycles`` 39.74, ``re_cycles`` 8.00, ``symbol_cycles`` 32,840). The parser's symbol run takes 31,717 cycles instead of 31,716, and the longest partition write in the AHB unit testbench grew from 10 to 13 ``clk_fab`` cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 022
     - before
     - 21,097
     - -524
     - -46,925
     - 266
   * - 023
     - output register, link reset flops, inverted next select
     - stopped in detailed placement
     -
     -
     -
   * - 024
     - output skid buffer, late PRB count, registered ``cfg_ready``
     - stopped in detailed placement
     -
     -
     -
   * - 025
     - raw section bytes, registered valid bytes
     - 29,006
     - -903
     - -141,242
     - at least 400
   * - 026
     - single-register combined-beat and configuration stages
     - stopped in detailed placement
     -
     -
     -
   * - 027
     - early order lead, queue without keep outputs
     - 18,967
     - -187
     - -5,419
     - 53
   * - 028
     - queue flags for every pop count, one-hot window bytes
     - stopped in detailed placement
     -
     -
     -

In run 027 49 of the 53 failing endpoints are in the beat queue, behind the pop decision. The rest are in the bridge's command queue at -38 ps, behind the registered ready select. The parser's verdict, the feed links, the reset and the merge meet timing. The committed RTL is that of run 027::

  126.36  126.36 ^ u_parser/position[0]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_L)
   79.21  613.19 ^ u_parser/_3017_/Y (NOR2x1_ASAP7_75t_L)
   41.96 1088.42 v u_parser/u_input/_4090_/Y (OR2x2_ASAP7_75t_L)
  -186.81   slack (VIOLATED)

Placement
---------

Global placement behaved in two ways. In runs 023, 024 and 027 it diverged and reverted to a snapshot at an overflow of 0.21 to 0.24, as in runs 019 to 022. In runs 025, 026 and 028 it ran to its overflow target, but the wire length doubled in the last 20 iterations (from about 0.6 to between 1.4 and 1.8 x 10^6 um), and repair then inserted 5,700 to 7,900 buffers instead of about 1,300. Detailed placement failed in runs 023, 024, 026 and 028 on one or two cells of the feed links of ``u_part5`` to ``u_part7``::

   [WARNING GPL-0999] Revert to iter:  306 overflow: 0.232 HPWL: 708386124
   [INFO DPL-0035]  g_feed\[5\].u_link/g_stage\[1\].u_re/out_data\[46\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Run 025 placed, but its worst paths were wires. ``u_part6``'s ``re_ready`` took 1,194 ps from a feed stage placed far from the partition. The order check's ``lead_start`` failed at -688 ps in the same run, which led to the early read of the lead. Whether a run legalizes, and how far the stages facing a partition land from it, still depends on the netlist more than on the RTL's depth, so the figures of neighbouring runs differ by more than the fixes between them. The fixed placement of the feed stages proposed in the record of runs 016 to 022 remains open.

Run 028 took the pop path of run 027 further. The beat queue registered its valid flags for every pop count ahead of the pop, and the parser selected the window's valid bytes and position tests with the one-hot position. The testbenches passed, but the run stopped in detailed placement on a buffer of ``u_part6``'s feed, so the change is not in the RTL and the pop path stays the worst of the top.

Runs 025 and 027 passed the floorplan check, and the other runs stopped before it. Hold, the clock tree, global routing and IR drop were not run.
