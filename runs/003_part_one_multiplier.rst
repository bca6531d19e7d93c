Partition at one complex multiplier (runs 014 and 015)
======================================================

.. image:: 003_part_one_multiplier.png

``urc_pkg`` now sets ``ROTATION_MULTIPLIERS`` to 1, the value whose partition comes nearest the planned size. Run 014 is the first placement at that value, from the same scripts as run 013. The netlist lost 13,700 cells and 1,987 flops, the core shrank from 244.67 um by 188.19 um to 233.06 um by 179.28 um, and the south band from 61.83 um to 52.92 um. Repair met every endpoint before detailed placement, which left 1.3 ps::

    0*    | ... |  -81.150 |  -4122.1 |  -4722.0 |  153 | u_engine/...
    final | ... |    0.071 |      0.0 |      0.0 |    0 | u_engine/...
    worst slack max -1.30
    tns max -4.64

.. list-table::
   :header-rows: 1

   * - figure
     - run 013, two multipliers
     - run 014, one multiplier
   * - synthesized cells
     - 85,422
     - 71,717
   * - placed cells
     - 87,783
     - 72,876
   * - core
     - 244.67 um by 188.19 um
     - 233.06 um by 179.28 um
   * - utilization
     - 46.5%
     - 46.2%
   * - WNS at SS, ideal clock
     - -3.7 ps
     - -1.3 ps
   * - TNS
     - -23.8 ps
     - -4.6 ps
   * - SLVT share
     - 1.3%
     - 0.9%

Run 015 repairs setup to 20 ps beyond the uncertainty, which the clock tree's skew and the routed wires will take. It cost 13 cells, 4 um2 and 0.9 points of SLVT, and left 17.7 ps after detailed placement::

    final | ... |   20.041 |      0.0 |      0.0 |    0 | u_engine/...
    worst slack max 17.73
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - run 014, no margin
     - run 015, 20 ps margin
   * - placed cells
     - 72,876
     - 72,889
   * - WNS at SS, ideal clock
     - -1.3 ps
     - 17.7 ps
   * - TNS
     - -4.6 ps
     - 0
   * - SLVT share
     - 0.9%
     - 1.8%

The worst paths are unchanged in kind: the first stage of an engine multiplier (22 levels) and a weight applier product (21 levels). About 300 engine endpoints lie within 30 ps of failing. The figures rest on the typical-only SRAM views and ideal clocks. Hold, the clock tree, routing and the fast corner were not run.
