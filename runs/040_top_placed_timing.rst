Top placed timing: timing repair and placed feed ends (runs 040 to 044)
=======================================================================

.. image:: 042_top_feed_ends.png

Run 042 after detailed placement, coloured as in runs 005 to 011. The two ends of each register slice sit in the rows given to them, the hub ends along the hub's south edge and the turn ends in the channels below.

Run 040 repeated run 027 on the same RTL and flow in a fresh build folder and gave the same figures, WNS -186.81 ps and TNS -5,418.57 ps with ideal clocks at the slow corner, 53 failing endpoints and 18,967 cells. Two faults of the flow lay behind the open items of runs 023 to 028.

The placement script had no timing repair. It ended with ``repair_design``, so every cell kept the size that synthesis mapped, and the pop path of the beat queue ran through ``INVx1`` and ``NOR2x1`` cells that drove ten loads at 79 to 98 ps a stage::

   126.36  126.36 ^ u_parser/position[0]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_L)
    79.21  613.19 ^ u_parser/_3017_/Y (NOR2x1_ASAP7_75t_L)
    98.05  711.24 v u_parser/u_input/_3373_/Y (INVx1_ASAP7_75t_L)
    92.79  804.03 ^ u_parser/u_input/_3985_/Y (NAND2x1_ASAP7_75t_L)
  -186.81   slack (VIOLATED)

A trial ``repair_timing`` on run 040's database took it to +0.03 ps with 35 resized cells and 3 buffers, and to +44.9 ps with a 40 ps margin. The repair must run against the functional constraints alone. With the flow's own file read too, ``test_mode`` has a core-clocked input delay and reaches the fabric flops through the reset selector with a 2 ps window, and the repair spent itself on that false failure (-670 ps on ``u_bridge/hold_wdata``).

The top's rows lie only in the hub and the channels, because the taps cut them at the partitions. In the runs that stopped, the cells that legalization could not place were feed-stage flops and feed repeaters of ``u_part5`` to ``u_part7`` (``g_feed[7].u_link/wire4062``, ``g_feed[6].u_link/wire4388``), whether or not global placement had diverged before. The placer had left the slices between their two ends, over the partitions and in the channel between the columns. That channel has rows 7.8 um wide, and in run 040 it held 1,929 cells (312 um2), most of them from the feeds of ``u_part5`` and ``u_part6`` and from the merge.

Fixes
-----

- ``place.tcl`` repairs setup to 20 ps beyond the uncertainty after the electrical repair, as the partition does, with the test pins held. The electrical repair runs again after each legalization, and legalization may move a cell 30 um sideways and 100 um up or down, which reaches a channel from anywhere over a partition.
- A new floorplan step, ``feeds.py``, places the cells of each register slice before global placement. Each slice link is split into the end at the hub and the end at the turn. The turn end goes into the channel rows in front of the partition's pins in the west column, and at the mouth of the channel between the columns for E5 and E6, whose feeds come down over the west column. The hub end goes along the hub's south edge. Cells are packed in the order of their partition pins at half the rows' density and fixed for global placement only.
- In run 041 the logic of a slice went with the end that reached it first through the link's nets, which put the next-state logic of the turn's ``re_full`` at the hub. That path crossed the feed twice and was the worst of run 041 (+7.84 ps). From run 042 on, logic goes with the registers that it drives, and registers with the end that their inputs come from.
- Run 043 added placement blockages over the channel between the columns for repair and legalization, so that the repeaters of the E5 and E6 feeds go to the horizontal channels. It stopped in the final check, because the channel's own end caps and taps lie under the blockages::

   [WARNING DPL-0004] Placed in rows check failed (4028).
   [ERROR DPL-0033] detailed placement checks failed.

  Run 044 removes the blockages before the check. The channel then holds only the 23 cells of the turn ends that use its rows at the junctions.
- ``report.tcl`` prints the cell count, cell area, SLVT share, utilization over the L and the number of failing endpoints.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cells in the column channel
   * - 040
     - flow and RTL of run 027
     - 18,967
     - 3,022
     - -186.8
     - -5,419
     - 53
     - 1,929
   * - 041
     - timing repair, feed ends by first reach
     - 20,673
     - 3,523
     - +7.8
     - 0
     - 0
     - 908
   * - 042
     - feed logic with the registers it drives
     - 21,469
     - 3,486
     - +19.6
     - 0
     - 0
     - 1,364
   * - 043
     - blockages over the column channel
     - stopped in the placement check
     -
     -
     -
     -
     -
   * - 044
     - blockages removed before the check
     - 21,469
     - 3,486
     - +6.7
     - 0
     - 0
     - 23

Global placement ran to its overflow target in runs 041 to 044, and legalization placed every cell. The repair added between 1,700 and 2,500 cells, most of them repeaters on the slices' 400 um feeds, and the SLVT share stayed under 0.5%. In run 044 the worst path runs from ``u_part5``'s link reset flop at the hub to the hub end's skid (+6.71 ps). The candidate patch to the pop flags of the beat queue was not needed and is not applied. The pop path met with +28 ps after timing repair in run 042, and with +24 ps in run 049.

Which of the fixed slice ends, the wider legalization window and the converging placer cured the stops in legalization was not separated. The runs are at ideal clocks and estimated wires. Hold, the clock tree and global routing were not run, and 23 slew violations remained in run 044.
