Partition rebuilt and routed (runs 034 to 039 and 060)
=======================================================

Three faults found at the first global and detailed routes of run 033's tree sent the partition back to its floorplan.

- Every pin stood half outside the die, because ``place_pin`` takes the pin's centre and the floorplan gave it y = 0 (``GRT-0036`` on 205 pins). The pins now start at the die edge.
- Every SRAM pin was off the M4 tracks (``DRT-0418 Term ... u_macro/wd_in[58] has no pins on routing grid``), because the macros stood on the row grid only. Their origins now lie on a 2.16 um grid, eight rows and 45 M4 tracks.
- ``scan_en`` reached its 13,320 loads as one net (``GRT-0002 Maximum degree: 13321``), because both modes hold it constant, so repair never saw it. Placement now builds the trees of ``scan_en`` and ``test_mode`` with the case analysis lifted (231 buffers).

Run 034 placed the unchanged RTL with these fixes, and its tree (run 035) and global route (run 036) met timing within 8 ps with no overflow. The detailed route of run 036 ran one iteration on five threads (34 minutes, 27 GB) and was stopped, to free the machine for the next run::

    [INFO DRT-0199]   Number of violations = 23685.
    eolKeepOut           0   7278      0    785      0    301      0     15      0      0
    Recheck             20   4696      0   2801      0    537      0     41      0      2
    Short                0   2428     97    495     16    184      0     10      0      2

The scan shift simulation then found 95 of the 150 clock gates with their test enable tied low, and the four-state simulation an unknown ``re_last`` after reset, so the RTL changed (``urc_part``, ``urc_decompress``, ``urc_sample_buffer`` and ``urc_weight_apply``) and run 037 placed the new netlist (71,649 synthesized cells). The first tree of that netlist showed a fault of the port-register step: it had moved ungated link registers onto a leaf behind a queue entry's clock gate, which changes the function. The step now takes only leaves behind the register's own clock gate, and run 038 is the tree made so. It moved 15 registers and left hold 30 ps short at the ``ul_data`` inputs at FF, where the delay that hold needs would break setup at SS. Run 039's repair on global-route parasitics met hold there.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - instances (taps)
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - 034
     - placement, old RTL
     - 73,268 cells
     - 15.0
     - 0
     -
     -
   * - 035
     - tree, old RTL
     -
     - 3.0
     - 0
     - 0.4
     -
   * - 036
     - global route, old RTL
     -
     - -7.8
     - -25
     - 0.3
     - 0
   * - 037
     - placement
     - 72,924 cells
     - 16.5
     - 0
     -
     -
   * - 038
     - tree
     - 83,674 (5,297)
     - 0.0
     - 0
     - -30.3
     -
   * - 039
     - global route
     - 83,797 (5,297)
     - -12.4
     - -38
     - 7.7
     - 0

Run 039 routes 617 mm of wire globally, with M2 at 34% of its capacity and no layer over. Runs 035 and 036 rest on the faulty port-register step and serve only as a measure of routing. The figures before detailed routing rest on estimated parasitics and the typical-only SRAM views.
