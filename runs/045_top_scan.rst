Top scan chains and placed timing (runs 045 to 049)
===================================================

.. image:: 049_top_scan.png

Run 049 after detailed placement, coloured as in runs 005 to 011.

Every flop of the top outside the two reset synchronizers becomes a scan flop in the floorplan step, which calls the partition's ``swap_flops``. That is 5,822 flops on the RTL of run 044 and 5,828 from run 047 on. The clock gates' test enable is ``scan_en`` in the RTL already. After global placement ``chains.py`` stitches 16 chains. The core flops are taken in 12 um bands from south to north, west to east and back, and the path is cut into equal chains. A synchronizer's second stage follows its first, so no chain ends on a first stage. The 97 flops on ``clk_fab`` lead the chain that passes nearest them, behind a ``DLLx1`` lockup latch on ``clk_fab``. Chain i enters at ``scan_in[i]`` and leaves the top into ``u_part0``'s ``scan_in[i]``, and the RTL joins the partitions in order. ``check_floorplan_top.py`` traces every chain back from ``u_part0`` through buffers, top flops and lockup latches to its port, and forward through ``u_part0`` to ``u_part7`` to ``scan_out[i]``. It requires every top scan flop on exactly one chain, no plain flop outside the reset synchronizers, every scan and clock gate enable on ``scan_en``, a lockup latch on the clock of the flop before it, and no chain segment ending on a synchronizer's first stage.

The check was seen to fail on three copies of run 047's and run 049's database, each with one fault written into it: ``u_part3`` joined to ``u_part1``'s ``scan_out[5]``, one flop bypassed on its chain, and ``u_request_sync``'s first stage driving ``u_part0``'s ``scan_in[2]``::

   FAIL chain 5 through u_part0 to u_part7 in order (u_part1/scan_out[5] for u_part2/scan_out[5])
   FAIL every top scan flop on exactly one chain (5827 of 5828, 0 twice)
   FAIL chain 2 from scan_in[2] through 229 top flops to u_part0 (chain ends on the synchronizer stage u_bridge/u_core/u_request_sync/stage1$_SDFF_PN0_; starts at scan_in[14])

Timing
------

Run 045 ended every chain on a lockup latch before ``u_part0``. The latch opens on the falling edge, and the partition's ``scan_in`` pins are timed in the functional mode against its port budget, so each chain's last hop failed by up to 509 ps::

   470.50  470.50   clock clk_core (fall edge)
    60.27  530.77 v scan_lockup_top_0/Q (DLLx1_ASAP7_75t_L)
   412.74 1351.69 v u_part0/scan_in[0] (urc_part)
  -509.11   slack (VIOLATED)

The top's clock tree is planned to balance its flops to the partitions' registers, and each partition's ``scan_out`` already leaves from a lockup latch, so from run 046 the last top flop drives ``u_part0`` directly. The hop from the fabric lockup latch to the next core flop's scan input crosses clocks. The functional constraints bound it like the bridge crossings (``set_max_delay -ignore_clock_latency`` of one core period and no hold check), where the latch exists, because the scan input is read only in shift mode.

The parser's verdict paths also failed in run 045, by up to 117 ps. ``SDFHx1`` takes 90 ps from clock to ``QN`` into 7 fF and needs 31 ps of setup, where the plain flops needed 9 to 23 ps. The platform's list of cells kept out of repair holds ``SDF*``, so the repair could not size a scan flop. The top's flow now frees ``SDFH*`` for repair once the swap is done. Run 046 still failed 39 endpoints, 31 in the parser and 8 on the slice handshakes of ``u_part4`` and ``u_part5``. The placer had spread the order check, and the compare of the section's cell with its lead symbol took 75 to 170 ps a stage on single-load wires::

    92.59  586.89 v u_parser/_4922_/Y (XOR2x2_ASAP7_75t_SL)
   169.02  755.91 v u_parser/_4924_/Y (OA211x2_ASAP7_75t_SL)
   130.89  886.79 v u_parser/_4925_/Y (AO32x2_ASAP7_75t_SL)
  -117.18   slack (VIOLATED)

Run 047 changed the parser and the placer:

- The order check registers the lead symbol and the seen flag of the section's cell, and compares the symbols in the check's own cycle. ``same_lead`` takes the same value in the same cycle as before.
- The message's room check (``check_size_left < check_need``) is made from the token register before the check skid, which carries the result as one more bit. Only the room check against ``left`` stays in the verdict's cycle.
- Global placement is timing-driven against the functional constraints. The stop in its rebuffering that the flow's old comment recorded (RSZ-2008) did not occur.

Run 047 failed 3 endpoints on ``u_part5``'s feed by up to 10 ps. Synthesis had shared one gate between the two ends of the configuration handshake (the AND of the hub end's full flag and the turn end's empty flag), so one of its paths crossed the feed twice wherever it was placed. From run 048 such gates, two in each slice link, are left to the placer, which puts them between the ends. Run 049 ends each chain on the core flop nearest its ``u_part0`` pin, which raised the worst chain exit from +32.6 to +439.6 ps, and repairs slew in two passes after the timing repair, which left 11 slew violations instead of 36.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - cell area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 045
     - scan flops and chains, lockup latches before ``u_part0``
     - 21,900
     - 4,014
     - 2.0%
     - -509.1
     - -5,040
     - 57
   * - 046
     - no lockup before ``u_part0``, scan flops sized by repair
     - 20,552
     - 4,009
     - 1.9%
     - -117.2
     - -867
     - 39
   * - 047
     - parser checks before their cycle, timing-driven placement
     - 21,357
     - 3,775
     - 0.2%
     - -10.3
     - -18.7
     - 3
   * - 048
     - gates shared by both slice ends left to the placer
     - 21,343
     - 3,753
     - 0.3%
     - +23.9
     - 0
     - 0
   * - 049
     - chains end next to ``u_part0``, two slew passes
     - 21,381
     - 3,770
     - 0.3%
     - +23.9
     - 0
     - 0

Utilization over the L is 83.5% in runs 047 to 049 (83.3% in run 040). Run 049 ran the flow and RTL as they stand after these changes. Its worst path is the pop path of the beat queue (+23.88 ps), and the fabric hop into the core flop meets its bound with 672 ps to spare in run 047. Every unit testbench and the 12 runs of the sign-off bench passed on the RTL of run 047, with ``update_cycles`` 39.74, ``re_cycles`` 8.00 and ``symbol_cycles`` 32,840, and the parser's symbol run still takes 31,717 cycles. The mutant check caught 30 of 30 mutants over all modules and 16 of 20 in control logic, and its four survivors lie in the partition's units.

The project's scan shift simulation passed on the netlist of run 049 with the routed partition's netlist in each slot. Every chain holds 364 or 365 top flops and 6,996 to 7,004 flops in all::

   chain 15  flops  6996  own  364  latches 9  inverted no   bits 7076  PASS
   SCAN SHIFT PASS

Shift timing was only looked at in a session of its own on run 047, at ideal clocks. There OpenSTA leaves the flops behind clock gates untimed, because their test enable is held at 1. The top's sign-off configuration does not yet list the fabric lockup latch as an allowed latch. The remaining slew violations are on repeaters that legalization moved, the worst on ``scan_en`` over W4 (445 ps against 320), whose 190 um are estimated at the platform's average wire resistance, 2.6 times that of M7. Hold, the clock tree and global routing were not run.
