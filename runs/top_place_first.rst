Top placement with a port-only and an abstract partition
========================================================

The top was placed twice through ``make top-place``, on the same RTL. The first run used the port-only stand-in of the partition at the planned 195 um by 150 um. The second used the abstract of the partition's first floorplan with its grid (``3_pdn.odb``), which is 246.834 um by 190.35 um. The partition has no timing view yet, so paths into and out of it are not timed, and the clocks are ideal.

Both runs met every item of the floorplan check. Slack is set by one path of the AHB-Lite bridge, not by the floorplan.

::

   Startpoint: u_bridge/u_core/page[0]$_DFFE_PP_
   Endpoint: u_bridge/u_core/rdata[29]$_DFF_P_
   worst slack max -577.68
   tns max -40469.43

``urc_top_bridge_core`` selects a partition's read byte from ``resp_data`` by its page in the same cycle. The eight response registers sit in the feed links beside their partitions, so the selection spans the die. The path grew by 130 ps when the die grew by a quarter, which shows that it is wire and not logic. The fix belongs to the RTL: register the selected partition's response in the hub before the byte is used, or select it one cycle after the page is known.

.. list-table::
   :header-rows: 1

   * - figure
     - port-only partition
     - partition abstract
   * - partition (um)
     - 195 x 150
     - 246.834 x 190.35
   * - die bounding box (um)
     - 401.928 x 960
     - 505.602 x 1201.5
   * - top cells, taps and endcaps aside
     - 33,478
     - 30,268
   * - taps and endcaps
     - 7,822
     - 10,471
   * - cell area (um2)
     - 5,411
     - 5,344
   * - row area of the hub and channels (um2)
     - 46,493
     - 68,221
   * - cell area over row area
     - 11.6%
     - 7.8%
   * - WNS at SS, placement parasitics (ps)
     - -447
     - -578
   * - TNS (ps)
     - -22,432
     - -40,469
   * - floorplan check failures
     - 0
     - 0

Feeds measured by the floorplan script on the abstract's pins are 312, 110, 110, 312, 515, 773, 571 and 369 um for ``u_part0`` to ``u_part7``, so ``u_part4``, ``u_part5`` and ``u_part6`` need a register slice. Hold, the clock tree, global routing and IR drop were not run.
