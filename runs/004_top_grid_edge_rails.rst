Top power grid, rails on the die edge (run 004)
===============================================

The first grid of the L floorplan failed its own connectivity check. The core polygon was the die polygon, so the lowest row of the channel between the columns and the highest row of the channel under the notch had a rail on the die edge. pdngen dropped the vias from those rails to the M7 straps and left them open.

::

   [WARNING PDN-0195] Removing 43 via(s) between M2 and M7 at (198.7200 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (199.584um, 485.991um) - (199.692um, 486.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1799_5641/VSS at location (199.638um, 486.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The floorplan now keeps the rows two rows (0.54 um) inside every horizontal die edge, and the partitions still touch the edges. Both nets then passed.

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - core outline
     - VDD
     - VSS
     - tap and endcap cells reported open
   * - equal to the die
     - connected
     - PSM-0069
     - 12 or more (only the last lines of the log were kept)
   * - rows 0.54 um inside the horizontal edges
     - connected
     - connected
     - 0

Both runs used a port-only stand-in for the partition and a stand-in top netlist. The grid's static IR drop was not analysed.
