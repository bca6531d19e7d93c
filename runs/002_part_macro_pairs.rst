Overlapping macro pairs (run 012)
=================================

The floorplan check, run on the floorplan of run 012, failed on the west pair of columns::

    FAIL macros overlap nothing (F0/F1 S0/S1)

A fakeram is 16.72 um wide, which is 309.6 sites of 0.054 um. The floorplan rounded each column's x down to the site grid, so F1 and S1 (MY) started 34 nm inside F0 and S0 (R0). The east pair happened to round apart. Runs 001 to 003 carry the same overlap, so their layouts were not legal, although their timing stands.

The second macro of each pair is now rounded away from the first, which leaves a gap of 20 nm on both pairs. The gap is below one site, so no row or cell fits between the macros. Run 012 was stopped during global placement and run 013 started from the corrected floorplan.

.. list-table::
   :header-rows: 1

   * - pair
     - before
     - after
   * - F0 and F1, S0 and S1
     - 34 nm overlap
     - 20 nm gap
   * - F2 and F3, S2 and S3
     - 20 nm gap
     - 20 nm gap

The check now also holds every macro inside the core. Nothing else about the floorplan changed.

Run 013, on the corrected floorplan and with buffers on the test and scan ports, placed with a worst slack of -3.7 ps and a TNS of -23.8 ps at SS (87,783 cells, 46.5% utilization, 1.3% SLVT), against -2.7 ps and -16.3 ps in run 003 on slightly older RTL. The floorplan check passed on it with no failure.

