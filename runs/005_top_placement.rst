Top placement (runs 005 to 012)
===============================

.. image:: 011_top_placement.png

Run 011 after detailed placement. Partitions are grey and the notch is black. The top's cells are coloured by unit: parser blue, output merge orange, AHB-Lite bridge green, feed links red, global registers purple. Ports are the red marks on the hub's west side and on the notch's inner edge.

Every run went through ``make top-place`` and passed every item of the floorplan check. Slack is at SS with placement parasitics and ideal clocks.

Partition views
~~~~~~~~~~~~~~~

Run 005 placed the top around a port-only stand-in of the partition at the planned 195 um by 150 um. Run 006 used the abstract of the partition's first floorplan, 246.834 um by 190.35 um, and the die grew from 401.928 um by 960 um to 505.602 um by 1,201.5 um. In both, the worst path was the bridge's selection of a partition's read byte across the eight feed links, and it grew by 130 ps with the die::

   Startpoint: u_bridge/u_core/page[0]$_DFFE_PP_
   Endpoint: u_bridge/u_core/rdata[29]$_DFF_P_
   worst slack max -577.68

Run 006 also showed ``scan_en`` unbuffered to every clock gate of the feed links, because repair leaves a net under case analysis alone::

   g_feed[5].u_link/g_stage[0].u_re/u_spare_gate/u_icg/SE  320.00 8791.04 -8471.04 (VIOLATED)

The placement stage now reads ``urc_top_flow.sdc`` after the functional constraints, which frees the test inputs, and reports timing in a second session with the functional constraints alone. Run 007 was the first with both.

Run 008 was the first with the partition's timing view. The timing-driven placer stopped in its own rebuffering::

   [WARNING RSZ-2007] buffering pin wire2066/Y: wire step options empty at round 0, falling back to last valid options
   [CRITICAL RSZ-2008] buffering pin wire2066/Y: wire step options empty

The placer now works on wire length alone, and repair follows it. Run 009 then timed the raw core reset into the partitions for the first time and missed the 941 ps bound to E6 by 225 ps. Every partition synchronizes that reset again, so the bound became two core periods, which runs 010 and 011 met (281 ps to spare in run 011). Run 011 synthesized the top with the partition's rules (LVT mapping and Kogge-Stone carry trees).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - partition view
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
   * - 005
     - port-only, 195 x 150
     - 33,478
     - 5,411
     - -447
     - -22,432
   * - 006
     - abstract, 246.834 x 190.35
     - 30,268
     - 5,344
     - -578
     - -40,469
   * - 007
     - abstract, test pins free
     - 30,981
     - 5,482
     - -495 (flow constraints)
     - -62,587 (flow constraints)
   * - 008
     - abstract and Liberty
     - stopped in global placement
     -
     -
     -
   * - 009
     - abstract and Liberty
     - 33,506
     - 5,970
     - -737
     - -39,074
   * - 010
     - abstract and Liberty, reset at 1,882 ps
     - 33,400
     - 5,965
     - -575
     - -39,689
   * - 011
     - as 010, synthesis on the partition's rules
     - 33,262
     - 5,919
     - -774
     - -63,202
   * - 012
     - as 011, later RTL and partition
     - 33,735
     - 6,018
     - -516
     - -24,197

In run 011 the links to and from the partitions meet timing, and 371 endpoints inside the top fail. The worst is the hub's synchronized core reset, which reaches the feed link beside E6 after 1,669 ps through 21 buffers. The feed links also fail on the parser's section decode (17 levels before the wire in run 010), the output merge on its block buffers (-292 ps) and the parser on its event logic (-213 ps). All of them lie in the RTL: the far feed links need their reset retimed by a register stage or two on the way, and the parser's and merge's deepest paths need a pipeline stage. The top holds 8.7% of its row area in cells, so placement does not limit it.

Run 012 took the RTL of an hour later, whose merge and core reset no longer fail, and the partition's later floorplan, which is again 246.834 um by 190.35 um. Of its 187 failing endpoints, 85 lie in the parser (worst -224 ps), 97 in the feed links behind the parser's section decode (worst -516 ps, at the first stage of ``u_part5``'s slice) and 5 in the bridge (-180 ps).

The register slices of ``u_part4``, ``u_part5`` and ``u_part6`` came into the RTL before run 011. Hold, the clock tree, global routing and IR drop were not run. The partition's views come from its placed database before its clock tree, so its clock pin carries 5.1 pF and its ``scan_en`` pin 18.7 pF, and the top's slew report is dominated by the latter.

Early sign-off
~~~~~~~~~~~~~~

``signoff run --early`` was run on the synthesized netlist and on the database of run 011, with a configuration that lists ``urc_part`` as a macro (its abstract and the slow, fast and typical views) and both modes. On the placed database, and after ``scan_out`` got an output delay under its false path, it gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing (26,302 timed endpoints, 17 exceptions). Before that change it failed two items::

   fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/urc_top_func.sdc:49
   fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

The committed ``signoff/urc_top.toml`` does not list ``urc_part`` as a macro yet, so ``make ci-top-early`` stops when the netlist is read::

   [ERROR ORD-2013] instance u_part0 LEF master urc_part not found.

