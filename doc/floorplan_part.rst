Partition floorplan and clocking
--------------------------------

The partition is a rectangle 1.3 times as wide as it is tall. Its eight SRAMs stand in four columns in the northern part of the core, each column a factor bank over a sample bank, and the logic fills the bands between and around them. Every port is on the south edge on M5, where the top connects to it. The floorplan is computed by ``flow/part/floorplan.py`` from the synthesized netlist, so the outline follows the design as it grows.

Netlist
~~~~~~~

The netlist is synthesized by Yosys at the slow corner, with the hierarchy kept, so that every cell's name begins with its unit's instance. Carry chains are built as Kogge-Stone prefix trees and multipliers are Booth encoded. Logic is mapped to LVT cells for the 941 ps clock, and placement repair moves critical gates to SLVT. The only flop is ``DFFHQNx1_ASAP7_75t_L``, which has a scan twin, apart from the two ``DFFASRHQNx1_ASAP7_75t_L`` of the reset synchronizer. The SRAMs and the clock gates are black boxes taken from their Liberty views. Registers keep the names and encoding of the RTL, so that the equivalence check can pair them: unpacked arrays are mapped to flops element by element before the memories could be merged, state machines are not recoded, and flops are neither merged with each other nor tied to the constant that an unreset register's undefined start would allow. With these settings the check passed on the synthesized netlist of run 062, where it had found 1,534 registers that differ and 364 without a partner before.

.. list-table:: Size of the partition by ``ROTATION_MULTIPLIERS``
   :header-rows: 1

   * - ``ROTATION_MULTIPLIERS``
     - cells
     - without buffers and ties
     - flops
   * - 1
     - 71,717
     - 66,968
     - 13,265
   * - 2
     - 85,422
     - 79,878
     - 15,252

Both are far above the 28,000 cells that the requirements estimate. The package sets 1, the value that comes nearest, and the figures below are for it. The rotation engine refuses the value 3.

Core size
~~~~~~~~~

The core was sized at 46% utilization on the synthesized netlist of the RTL freeze, and the outline was then frozen. It stands in the limits as the die-area goal (42,680 um2), so ``flow/part/floorplan.py`` keeps it for every later netlist and stops when the netlist no longer suits it: a starting utilization more than half a point from 46%, an aspect more than 0.02 from 1.3, or macro columns that no longer fit. Every flop is counted at the area of the scan flop ``SDFHx1_ASAP7_75t_L`` (0.3645 um2), because all of them are swapped before placement. The height was the square root of the core area over 1.3, rounded up to the row height of 0.27 um, and the width 1.3 times the height, rounded up to the site width of 0.054 um. The die is the core with a margin of 1.08 um on every side.

.. list-table:: Core size of the current netlist
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - standard cells
     - synthesized cells, flops at the scan flop's area
     - 10,743 um2
   * - macros
     - 4 x 16.72 x 84.0 + 4 x 16.72 x 42.0
     - 8,427 um2
   * - core area
     - (10,743 + 8,427) / 0.46
     - 41,674 um2
   * - core
     - height from the area and the aspect, rounded up
     - 233.06 um by 179.28 um
   * - die
     - core and 1.08 um on each side
     - 235.22 um by 181.44 um
   * - starting utilization
     - cells and macros over the core
     - 45.9%

On the netlist of the RTL of commit ``104cf9a`` (10,804 um2 of cells) the same core starts at 46.0%. Sized from that netlist, it had grown by a row and seven sites to a die of 42,811 um2 (run 100).

The plan's estimate of 195 um by 150 um assumed 28,000 cells. The netlist has 71,717 cells (66,968 without buffers and ties, 13,265 of them flops), so the partition has grown to the size above. The figure is replaced at every synthesis, and the top's floorplan reads it from the partition's own view.

Macro columns
~~~~~~~~~~~~~

Every pin of a fakeram lies on its left edge on M4, so a macro is placed R0 or MY and never turned. The columns are placed in back-to-back pairs: F0 and S0 in R0 with their pins to the west, F1 and S1 in MY with their pins to the east, and F2, S2, F3 and S3 likewise. Two pin edges thus face the central band and one faces each outer band. In each column the factor bank (``fakeram_256x128``, 84.0 um) stands over the sample bank (``fakeram_256x64``, 42.0 um), and the factor bank's top edge is flush with the north edge of the core, so no row thinner than a macro's halo is left above it. The banks are matched to their instances by name: bank j of ``u_factor_store`` is Fj and antenna a of ``u_sample_buffer`` is Sa. A macro's pins lie on M4 every 0.048 um, so every macro origin is on a whole number of 2.16 um (eight rows and 45 M4 tracks), which puts the pins on the tracks and the macro on the rows.

.. list-table:: Bands of the current core
   :header-rows: 1

   * - band
     - derivation
     - width or height
   * - west and east
     - one fifth of the core width left after the four columns, at least 22 um
     - 33.21 um each
   * - central
     - the rest of the width
     - 99.76 um
   * - south
     - core height less the 126 um column
     - 52.92 um

Each pin edge faces at least 20 um of logic, which holds the address, write-data and read-data flops of the bank and the hold buffers that its 50 ps hold requirement will need (about five on each input). The central band holds the rotation engine and the weight applier, which read all four factor banks and all four sample banks. The south band holds the port flops, the decompressor and its FIFO, and the configuration registers. Buses from the outer bands cross the column pairs on M5 and M6, since the macros block M1 to M4 only.

Rows are cut 2 um around every macro. The two macros of a pair stand less than one site (0.054 um) apart, since their width is not a whole number of sites, so no row runs between them.

Pins
~~~~

Every signal pin is on the south edge on M5, on an M5 track, 0.24 um long and inside the die. The pins are spread evenly over the edge between two margins of 20 um, with a gap of four pin places between groups. The groups run from west to east in the order below. The clock, reset and test pins come first because the top brings them down the channel between its two columns, which lies at the west end of a partition in the south-east column. The link groups follow in the order of the data flow.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - group
     - pins
     - count
   * - clock, reset and test
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``
     - 4
   * - scan
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, from chain 0
     - 32
   * - ``ul_``
     - ``ul_valid``, ``ul_ready``, ``ul_last``, ``ul_data[63:0]``
     - 67
   * - ``cfg_``
     - ``cfg_valid``, ``cfg_ready``, ``cfg_rvalid``, ``cfg_data[7:0]``, ``cfg_rdata[7:0]``
     - 19
   * - ``re_``
     - ``re_valid``, ``re_ready``, ``re_last``, ``re_symbol[3:0]``, ``re_sc[11:0]``, ``re_data[63:0]``
     - 83

The x order of the pins is the same in an MX instance, whose pins face north.

Power grid
~~~~~~~~~~

The standard cells have rails on M1 and M2 along every row. Straps run north to south on M5 (0.12 um wide) and east to west on M6 (0.288 um wide), both as a VDD and VSS pair every 5.4 um, and the M6 straps are the partition's supply pins. The top reaches them from its M7 straps. The SRAMs have their supply rails on M4, which are joined to the M5 straps above them. Well taps stand every 25 um along each row, so no cell is more than 12.5 um from a tap.

The regular M5 pitch leaves the rows beside an SRAM pair with a strap on one side only, since the straps over the pair and its 2 um halo reach no rail. The last cells of such a row were up to 3.9 um from their only strap, and run 083's worst static drop (VSS 0.512% at a clock buffer 0.6 um from a row end) stood there. ``flow/part/pdn.tcl`` therefore finds the SRAM pairs by query and adds one more VDD and VSS strap pair on M5 just inside both row ends of each pair, 0.2 to 0.4 um from the end.

Clocking and reset
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at its pin on the south edge and is the only clock. The clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``urc_clock_gate``, and their test enable is ``scan_en``. ``rst_core_n`` is synchronized by ``urc_reset_sync``, whose two flops are the only ones with an asynchronous reset. In test the reset port drives the logic directly.

Scan
~~~~

After synthesis every ``DFFHQNx1_ASAP7_75t_L`` outside the reset synchronizer is replaced by ``SDFHx1_ASAP7_75t_L``, with its scan enable on ``scan_en``. The 16 chains are first stitched after global placement, by location, so that the early checks see whole chains, and stitched again once the clock tree is built (see Clock tree). Each chain's last flop drives a lockup latch (``DLLx1_ASAP7_75t_L``, open while the clock is low), which drives ``scan_out[i]``, so the next chain's first flop captures half a cycle after the latch opens. Every port but the clock has a buffer at its pin, the scan ports and the test pins included, and ``scan_en`` and ``test_mode`` get buffer trees in placement. No chain ends on the first stage of a synchronizer. The scan flop has only an inverted output, so a chain inverts between flops, which the scan shift simulation allows for.

Constraints
~~~~~~~~~~~

The constraints are ``constraints/urc_part_func.sdc`` and ``constraints/urc_part_shift.sdc``, in ps and fF. Both put a ``BUFx4_ASAP7_75t_L`` driver on every input, the clock included, and 5 fF on every output, and both take their port delays from the mean clock arrival at the registers. Every cell and net is derated by 5% early and late, and the fakeram instances, whose views are typical only, by 10%.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``test_mode``, ``scan_en``
     - uncertainty, setup and hold
   * - func
     - 941 ps
     - 0, 0
     - 30 ps, 8 ps
   * - shift
     - 10 ns
     - 1, 1
     - 30 ps, 8 ps

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - func, input and output
     - shift, input and output
   * - ``ul_``, ``re_``, ``cfg_``
     - 560 ps and 560 ps, minimum 0
     - 4.0 ns and 4.0 ns, minimum 0
   * - ``scan_in``, ``scan_out``
     - 560 ps and 300 ps, minimum 0
     - 4.0 ns and 4.0 ns, minimum 0
   * - ``rst_core_n``
     - at most 941 ps to the synchronizer, hold not checked
     - 4.0 ns, minimum 0

The 560 ps link budget leaves the partition about 350 ps for an input buffer and wire to its port flop, and for an output flop's clock-to-output and wire to its pin. In func the scan output has 300 ps because its lockup latch opens on the falling edge, half a cycle after the flops launch. The reset port clears only the two flops of ``urc_reset_sync``, asynchronously, so in func it is bounded by a maximum delay without clock latency and its hold is not checked, because the synchronizer retimes its release. In shift ``test_mode`` is 1 and the reset port drives the flops' synchronous resets directly, so it is timed as a tester input.

Placement results
~~~~~~~~~~~~~~~~~

The partition is placed with timing-driven global placement, electrical and setup repair at the slow corner, and detailed placement. Setup is repaired to 20 ps beyond the uncertainty, as a margin for the clock tree's skew and the routed wires. Timing is at SS with ideal clocks, the uncertainty and the derates above, so it rests on the typical-only SRAM views and is an estimate. Hold, the clock tree, routing and the fast corner come in later stages.

.. list-table:: Placed partition
   :header-rows: 1

   * - figure
     - value
     - goal
   * - worst setup slack
     - 17.7 ps
     - -47 ps or better (5% of the period)
   * - total negative slack
     - 0
     -
   * - placed cells
     - 72,889
     -
   * - utilization
     - 46.2%
     -
   * - SLVT share
     - 1.8%
     - at most 32%

The paths nearest to failing are the first stage of each engine multiplier (a 19 by 10 bit product in one cycle, 22 levels) and the weight applier's 18 by 8 bit products (21 levels). With the margin, 66 engine endpoints and 12 of the weight applier lie within 30 ps of failing, so these stages will set the slack once the clock tree and the wires are real.


Clock tree
~~~~~~~~~~

The tree is built from the clock pin by the tree builder with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` cells, a ``BUFx12f`` root, leaves of at most 30 sinks within 60 um, and levels balanced across the clock gates. Its wires are estimated at M5's resistance, where it is routed (M4 to M6). Four changes to its sinks follow, each made by ``flow/part/tree_sinks.py`` or the repair stage, because the stock tree needed more than 13,000 hold buffers (``runs/029_part_clock_tree.rst``).

- The SRAMs are left off the tree while it is built, because the builder would give them a tree of their own, about 95 ps later than their input registers. Each SRAM is then clocked beside the leaf that clocks most of its wrapper's registers, by a buffer of the leaf driver's type fed from the same net. The SRAM's clock pin (25 fF) is as heavy as some 40 flops, and hung on the leaf itself it slowed that leaf's edge to 121 ps at the typical corner (run 060), twice the limit.
- The chains are stitched again along the leaves. All scan flops are ordered leaf by leaf, with the leaves by the x of their centre, and cut into 16 chains of equal length. Each chain runs north through its western leaves and back south through its eastern ones. Flops that share a leaf see no skew between them, so a shift needs a hold cell only where a chain changes leaf.
- The 16 lockup latches are clocked from the root through one ``BUFx8``. An early latch still closes before its chain's last flop launches again, and ``scan_out`` then leaves well inside its 300 ps budget. In a trial with the latches on the tree, ``scan_out`` missed that budget by up to 74 ps (run 060 record). The sign-off configuration lists them as registers clocked apart from the mean (``[[timing.offset]]``), so they are not held to the port-register skew limit.
- A register on a link port whose arrival is more than 20 ps from the mean arrival moves to the nearest leaf, within 40 um, whose own mean lies within 10 ps of it, because the port budgets count from the mean and these registers must sit within 30 ps of it.

Setup is then repaired at SS with a 10 ps margin and hold at SS and FF with a 15 ps margin. Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform's list of unused cells bars, because one of them replaces three or four buffers. Most of the delay cells sit at the SRAM inputs, whose 50 ps hold requirement holds at every corner, at the link inputs, whose minimum delay of 0 counts from the mean arrival, and at the leaf changes of the chains. ``scripts/check_targets.tcl`` reports the insertion delay and the registers at the ports against the mean (``make part-targets``).

Routing and views
~~~~~~~~~~~~~~~~~

Signal nets are routed on M2 to M6 and the clock on M4 to M6. Global routing repairs electrical limits, setup at SS and hold at SS and FF once more on its own parasitics, then routes again what moved. Detailed routing follows. The routed wires are then extracted in a session of their own, and a repair stage times them at SS and FF. On every setup path within 5 ps of failing, it moves the gate with the largest delay to its SLVT twin, until no such path is left or no gate on it can move (``flow/part/route_repair.tcl``). The twin has the same outline and pins, so the routing stays as it is. Repair that adds cells was not used there, because the detailed route after it stopped on pins that the existing wires left without an access point, and repair limited to threshold swaps crashed. Fill follows in every threshold flavour, and the database, DEF, netlist and GDS are written before any extraction. The GDS takes the cells' layouts from the platform, and the fakerams stay as their outlines, since the platform has no layout for them.

The hand-off views come from the final database (``make part-views``). The SPEF is extracted with the platform's one set of rules. Each Liberty view is written in a session of its own with only its corner's libraries loaded, from the functional constraints without their input drivers, because a view written with several corners loaded takes the slow corner's clock-to-output, and one written with a driver counts it into every arc. The LEF is the abstract of the final database, and every VDD and VSS rectangle on M6 in it is then cut into abutting pieces of equal length near 5.184 um, half the pitch of the top's M7 straps (``flow/part/abstract_lef.py``). The metal stays the same. The cut is made because the top's static IR analysis draws a macro's current at the centre of each of its supply pin shapes, and one shape per strap puts the whole partition's load in a single column at its middle. On the LEF of run 063's views, each strap becomes 45 pieces of 5.179 or 5.180 um. The script stops when either net has no M6 rectangle, as it did on that LEF with its M6 shapes moved to M7.

The abstract writer obstructs each used layer over the area that the layout occupies, which ends 1.08 um short of the outline on three sides. The top's router put M6 via pads into that margin, inside the partition (run 084, three violations). The same script therefore widens the obstruction on M1 to M6 to the whole outline, and writes one on any of those layers that the abstract left out. The obstruction covers the pins too, as the abstract's own did, and the top's router reaches them from outside the edge. The script then compares the LEF with the final database: the outline must equal the LEF's size and every signal pin must have the same layer and rectangle in both. It stopped on an abstract with one pin 0.01 um longer than in the layout.

A route ECO stage on the repaired database mends what the repair cannot (``make part-route-eco``, ``flow/part/route_eco.tcl``). It first reads the shift-mode constraints alone, because the functional ones make the reset port's paths false and the repair never sees them, and puts delay buffers (``BUFx2_ASAP7_75t_R``) ahead of every endpoint within 4 ps of hold, in shift mode and then in the functional mode, where the endpoint's setup leaves 40 ps. A session with only the typical libraries loaded lists every clock leaf's worst register clock slew at TT, since the clock slew limit is 60 ps at TT and the flow's other sessions load SS and FF. In the functional mode the stage then moves each driver over the data slew limit to its SLVT twin. A net still within 20 ps of the limit after that, and each clock leaf over 55 ps at TT or 60 ps at SS, has its loads split in two groups by place: the group farther from the driver gets a copy of the driver on the same input (a new ``BUFx4f_ASAP7_75t_SL`` on the net where the driver is not a buffer), each driver at the middle of its group. The new and moved cells are legalized with every other cell held, and their nets are routed by the revisions' eco route (Physical ECO), with every other net held as it is and checked unchanged afterwards. Fill and the views follow from the stage's database. Runs 101 and 102 give what the stage did on each base: run 101 showed that a threshold swap cannot mend a net whose wire and 86 loads set the slew, and that moving a leaf's driver to the middle of registers in two groups 34 um apart left 60.449 ps at TT.

Run 060 routed with no violation, met setup and hold in ``func`` at every corner, and drops 0.494% of the supply statically. Its sign-off results and what they left open are in ``runs/060_part_signoff.rst``.

Physical ECO
~~~~~~~~~~~~

Revisions A and B are made on the base's final database by ``flow/part/eco.py``, with the revision's synthesized netlist linked into a database of its own (``flow/part/eco_link.tcl``). Floorplan, macros, pins, power grid and clock buffers are left as they are, and no base cell is moved. ``make eco-a-views`` and ``make eco-b-views`` rebuild each revision from the base in four steps: the eco itself (``eco-X-place``), the route of the changed nets with extraction and the base's threshold-swap repair (``eco-X-route``), fill and the GDS (``eco-X-final``), and the hand-off views under the base's file names in ``build/eco_X/urc_part/views`` (``eco-X-views``). The stages after the route are the base's own scripts, run with ``PART_DIR`` set to the revision's folder. The threshold-swap repair of a revision leaves the gates of every path that starts or ends at a port as they are (``REPAIR_PORT_PATHS=0``), because the top was signed off on the base's port timing: in the first route of revision B it had moved the hold buffer on ``ul_data[52]`` to SLVT, which took that input's setup constraint in the slow view from +21.9 to -32.1 ps and its hold constraint up by 53.5 ps, against at most 2.8 ps at any other port. Revision A's run 091 was built before this rule; its views differ from the base's by at most 0.9 ps at any port.

The changed logic is found by comparing the two netlists at their registers, macros, clock gates and output ports, which keep their names in synthesis. Every register, macro and port output is driven with the same 4,096 patterns in both netlists, seeded by its name, and every net takes the value of its driving cell's Liberty function. The patterns come in blocks whose ones fall at a rate of 1/2, 3/4, 1/4, 7/8, 1/8, 31/32 and 1/32, because uniform patterns almost never carry a rounding increment through the upper bits of a sum. An endpoint whose input differs on any pattern is changed, and a register that the base lacks is new.

Each changed endpoint then takes the cheapest of these plans that a proof accepts:

- the revision's whole cone back to registers and ports, in which each net that has a base net of the same or the inverse function takes that net (through an inverter for the inverse);
- the base's own cone, with one input pin inside the part of it that feeds only this endpoint connected to a revision net, directly or through one ``AND2``, ``OR2``, ``OA21`` or ``AO21`` gate with the pin's old net.

Plans are found on the patterns, which cannot show a difference that none of them excites. Each plan is therefore proved on its whole cone by a SAT run in Yosys (``sat -prove``) before it is kept, and a refuted plan is taken out again, with its cells, nets and connections. A base net is likewise taken for a revision net only after the two are proved equal. An endpoint with no proved plan takes an exact copy of the revision's cone. The base cells that drive nothing afterwards are removed. The miters are kept in ``log/eco_proof`` of the revision's folder.

New registers are placed first. Each is an ``SDFHx1``, starts where the pins that it joins are, and then joins the leaf of the nearest base sink among the ungated leaves that clock no port register and whose base clock slew at SS is at most 48 ps, 80% of the specification's 60 ps limit at TT, with at most four new sinks on a leaf. The base slews come from the base's extracted parasitics (``flow/part/leaf_slews.tcl``, ``build/urc_part/report/7_leaf_slews.txt``, 854 clock nets that drive registers; the highest is 63.3 ps). It moves beside that sink and follows it in its scan chain, with the sink's scan-enable net. In the first build of revision B (run 096) each register stayed where its logic had placed it, up to 29 um from its leaf, and a leaf that took six such stubs reached 91.4 ps of clock slew at TT against the limit of 60 ps. With the registers beside their sinks but without the slew rule (run 098's first build), ``clknet_leaf_268_clk_core_regs``, at 60.4 ps at SS in the base the second highest leaf, took three and still reached 73.4 ps at TT on 11 pins. The new gates are then placed where the pins that they join are, by a few rounds of averaging over their nets (clock, scan enable and nets of more than 30 pins do not pull), on sites freed of fill. A gate whose output drives base pins alone joins the base's logic there and stands at the mean of those pins, since averaged with the other new cells revision B's gates into the chip-enable registers of the four factor banks came to rest between the banks, 20 to 50 um from each register. The detailed placer legalizes the new cells with every base cell held firm. An input taken from a base net that has proved copies behind buffers is moved to the copy whose driver is nearest. A port register is a flop that takes an input port or drives an output port through buffers and inverters alone (166 in the base).

A base net that the eco gives more than eight new loads gets a ``BUFx4f_ASAP7_75t_L`` that takes those loads over, because its driver was sized for the base's loads alone. The buffer starts at the mean of its loads and is legalized on a free site with every other cell held firm. On revision A this is the inverted output of ``done_3`` in the weight applier, an ``SDFHx1`` to which the new rounding logic added 21 loads. Without the buffer, 25 pins on that net were over the specification's slew limit (320 ps) at SS after the route repair, the worst at 446.3 ps. Revision B gets three such buffers, on ``take_valid`` (12 new loads), ``u_regs/net11062`` (9) and ``u_regs/net9949`` (12).

The new cells are then sized and buffered for their placed wires by the resizer (``repair_design`` with 20% margins on slew and capacitance, on placement parasitics), with every base cell and every other base net set dont_touch, so that no base cell changes. Besides the nets that new cells drive, the base nets of 30 pins or fewer that now reach new pins may take buffers too, since their drivers were sized for the base's loads alone. Run 096 left that to the route repair's threshold swaps, and a new ``AO21x1`` drove 34.1 fF across the die at 396.4 ps of slew; in run 098's first build, with only the new nets open to the resizer, the base ``NAND2x1`` on ``fs_rd_valid`` reached four new gates at the factor banks 80 to 90 um away with 504.5 ps of slew at SS.

The changed nets lose their old wires in the eco, and only they are routed again (``eco-X-route``). A detailed route on the revision's database itself, with the guides of every other net cleared, still visits every worker of the die and loads every wire into it. On revision A its first pass reached 27 GB at 30% and was stopped. The route is therefore made in a scratch session, and only its result is carried back.

The revision's database is written as DEF (``flow/part/eco_route.tcl``), and the scratch session reads that DEF with the technology, cell and SRAM LEFs and the slow Liberty files (``flow/part/eco_route.py``). A scratch session from the database was not tried, because this method is known to crash there. Every net that is not routed again is made special, and each rectangle of its wire, the router's patches included, becomes a special wire of the same layer and extent, so the router takes it as a fixed obstruction. The router reads a special wire of shape ``NONE`` as a path that runs on past both ends by half its width, so each rectangle is written with the shape ``COREWIRE``, which the router does not extend, and with its direction along a side of even length, which the router takes as the width. The routed nets get guides from a global route with the base's layers (M2 to M6, clock M4 to M6) and derating (0.25), and are routed in at most ten iterations. Liberty is read because the global router takes a clock net as a leaf, and routes it on the signal layers as the base's leaves were routed, only when Liberty marks a register clock pin on it.

Before the first attempt, every held net with a wire on M1, V1 or M2 over a new cell, or within 0.1 um of one, is released too, and so is a clock leaf (a clock net whose loads are all register clock pins) in that place; clock nets above the leaves stay held and are listed in the log. In run 096 the new flop ``u_regs/last_take_slot[3]`` stood on a held M2 wire of ``net13152``, whose marker named that net alone and so was left, and a new flop stood a corner spacing from the held leaf ``clknet_leaf_276_clk_core_regs``.

The routed nets' wiring is then encoded by name into the revision's own database (``flow/part/eco_route_splice.py``), so that placement, every other net, the power grid and the clock tree in ``6_2_route.odb`` are exactly those of the eco's database.

The router cannot move a held wire, so a short with one outlasts its iterations, and a pin that only a held wire could reach stops it (DRT-1231). A held net that the router names is therefore released, which means that it loses its wires and is routed with the changed nets in a fresh scratch session. A second global route in the same session left the released nets' guides off their pins (DRT-0218). A released net that kept its wires as a plain net was not enough, because the router left its three shorts in place over ten iterations. The splice stage then runs the router's checker over the extent of the routed nets on the spliced database, where every wire is a plain one (``flow/part/eco_route_drc.tcl``), and a held net that it finds in a marker with a routed net is released in the same way. A marker between two routed nets names no held net, so the held signal nets of every cell within 2 um of it are released instead, which gives the next attempt a different problem there: revision A's first attempt on run 102's base left one corner spacing between two of its own routed nets on M3, and the second attempt, with 23 such nets released, left none. Clock nets that the router or the checker names are never released, so the tree keeps its wires, and there are at most four attempts. The stage fails when the router's last report or the checker leaves a marker between a routed net and any other net, as it did on the route whose released nets kept their wires (3 router violations and 3 checker markers). Markers on a single net are counted and left, because the checker also reports them on base nets that sign-off passes, where a via ends inside the wire below it.

The checker runs in a session of its own after the splice has given its database back. Its memory follows the number of gcells in its box, so it uses a grid of 2.28 um instead of the global route's 0.57 um. On an earlier route of revision A the finer grid took 12 GB and the coarser one 4.9 GB, and both found the same 41 markers between routed and held nets.

``flow/part/eco_route_check.py`` then compares the spliced database with the eco's. Every net outside the routed list must keep exactly its wire shapes (segments, vias and patches), every special net its special wires, and every routed net with two or more pins must have a wire, or the stage fails. It failed, as it must, on a copy of revision A's routed database in which one held net had lost a patch on M3. An earlier form of the check, which read shapes through the wire path iterator alone, passed that copy, because the iterator leaves the patches out.

.. list-table:: The eco on the base's final database (``make eco-a-place``, ``make eco-b-place``)
   :header-rows: 1

   * - revision
     - endpoints changed
     - registers added
     - cells added
     - base cells removed
     - base cells moved
     - plans kept
   * - A
     - 32
     - 0
     - 153 (152 and the load buffer)
     - 65
     - 0
     - 20 whole cones, 11 pins taken over, 1 through a gate
   * - B (run 096)
     - 58
     - 23
     - 187 (161, the 23 registers and 3 load buffers)
     - 45
     - 0
     - 56 whole cones, 4 pins taken over, 21 through a gate
   * - B (run 098)
     - 26
     - 23
     - 169 (135, the 23 registers, 3 load buffers and 8 buffers of the resizer)
     - 13
     - 0
     - 24 whole cones, 4 pins taken over, 21 through a gate

Every endpoint of both revisions was proved equal to the revision's netlist in the eco itself. On the placed and unrouted databases, without fill and before the load buffers, the sign-off ``equiv`` check passed for both revisions, ``frozen`` passed for B with the exceptions that its configuration lists (45 removed cells, 23 new clock sinks), and the scan shift passed on B with chains 5 and 6 six flops longer and chain 7 eleven longer. A's ``frozen`` run on that database preceded the full exception list and failed on the removed cells only.

Route of revision A
^^^^^^^^^^^^^^^^^^^

The earlier routes of revision A wrote the held wires with the shape ``NONE``, and every one of them left spacing violations between new and held wires. At 183.81 um, 11.24 um, for example, the held ``u_weight_apply/net11348`` ends on M2 at x = 183.811 um and the routed ``net11347`` at 183.808 um, 18 nm above it. The router saw the held wire run on to 183.807 um, took the two ends as side by side at the 18 nm spacing, which is met, and missed the 20 nm corner spacing that the real pair needs. The end-of-line markers came from the same extension, and the checker finds none with the held wires written exactly. The obstructions that a later route put over the checker's markers made matters worse. They covered the pin accesses of routed nets, and the three shorts on M2 that sign-off found (``net11333`` and ``u_weight_apply/net12355``, and ``u_sequencer/_2575_`` with ``u_weight_apply/_00735_`` and ``_00739_``) stand in the router's own report of that route as shorts with the held wires and the obstructions at the same places. That route's checker report listed them too, but the stage passed after its fourth attempt. The obstructions have been taken out, and the stage now fails on such markers.

With the held wires written exactly, the first attempt left only three shorts on M2, where the pins of routed nets lie under the wires of ``net11260``, ``net13082`` and ``u_sequencer/_2575_``. The router named these three, and the second attempt released them and left no violation (``make -o part-final eco-a-route ECO_THREADS=4``, 19.9 minutes, largest session 7.6 GB). The wire check compared 79,965 nets (1,735,025 shapes) with the eco's database and found no difference.

.. list-table:: Routes of revision A's changed nets
   :header-rows: 1

   * - route
     - held wires
     - attempts
     - held nets released
     - router violations
     - checker markers, routed and other nets
     - sign-off ``routing``
   * - release by name
     - ``NONE``
     - 4
     - 38
     - 0
     - 41 (2 with clock leaves)
     - 41 corner spacing
   * - obstructions
     - ``NONE``
     - 4
     - 0 (99 obstructions)
     - 79
     - 29
     - 3 shorts, 11 corner spacing, 10 end-of-line keep-out, 4 metal spacing, 1 end-of-line spacing
   * - exact, attempt 1
     - ``COREWIRE``
     - 1
     - 0
     - 3
     - 3 (the router's shorts)
     - not run
   * - exact
     - ``COREWIRE``
     - 2
     - 3
     - 0
     - 0
     - pass, no violation

The checker also listed 15 markers on single nets, 6 on the routed ``u_weight_apply/_00812_`` and 9 on the held ``u_sequencer/_0600_`` and ``net13071``, each at a via that ends inside the M3 wire below it.

The route repair read a setup slack of -172.3 ps on the spliced wires, moved 35 gates to SLVT and left +5.4 ps of setup and +4.5 ps of hold, and its report of slew, capacitance and fanout violators is empty. Fill, the GDS and the views followed (``make -o part-final eco-a-views ECO_THREADS=4``, 5 minutes). Outside the eco's own 357 nets and the 3 released ones, every wire and the power grid are the base's. The wire check, run against the base's final database with those 360 nets as the routed list (``openroad -python flow/part/eco_route_check.py build/urc_part/6_final.odb build/eco_a/urc_part/6_2_route.odb NETS``, where ``NETS`` lists them), compared 79,965 nets and found no difference.

The revision's slow and fast timing views were compared with the base's at every port (``scripts/eco_compare_views.py``, 207 ports, 809 tables and 207 pin capacitances in each view). No port or arc is added or lost, and no pin capacitance changes. The largest change is 0.902 ps at SS and 0.458 ps at FF, both in the clock-to-output delay of ``re_data`` bits (``re_data[33]`` and ``re_data[35]``). The script fails when a port or arc is missing from one view, when a line or a view cannot be read to its end, and when ``--limit`` is given and exceeded, and each of these was seen on a cut or edited copy of the revision's slow view.

Sign-off of revision A
^^^^^^^^^^^^^^^^^^^^^^

The whole sign-off run (``signoff run signoff/urc_part_eco_a.toml -j 4``) could not be held under 12 GB. The command's own process passed 12 GB about five minutes in, twice, and was stopped, the second time with ``routing`` left out. The checks were therefore run in parts with four cores each, all on the same final database and GDS. The parts are ``routing`` alone (9.6 minutes, largest process 11.4 GB), the layout and timing checks (25.2 minutes, 8.2 GB), the function checks (12.7 minutes, 3.5 GB), and ``frozen``, ``placement``, ``size``, ``bench`` and ``goals`` together (2.9 minutes, 5.0 GB), because ``goals`` needs their figures. Every check that the parts ran passed except ``record``. The others (``lock``, ``design``, ``equiv``, ``coverage``, ``structure`` and ``crossings``) passed in the two whole runs before these were stopped, and are not in any finished report. No single run has judged the revision as a whole, and ``record`` fails because ``runs/signoff.csv`` has no row for the revision until a run with ``--record``. Sign-off counts 353 rerouted nets.

.. list-table:: Sign-off checks of revision A before and after the exact held wires
   :header-rows: 1

   * - check
     - route with obstructions (whole run)
     - this route (parts)
   * - ``routing``
     - fail, 3 shorts and 26 spacing and end-of-line violations
     - pass, no violation, 0 of 80,258 signal nets open
   * - ``drc``
     - fail, 2 on M2.S.6 and 2 on M3.S.6 (corner to corner)
     - pass, 258 rules on 92 of the die's 456 windows
   * - ``lvs``
     - fail, 2 shorts
     - pass, 0 shorts, 0 of 80,260 nets open
   * - ``slack``
     - pass
     - pass, setup +5.5 ps at SS, hold +4.5 ps at FF
   * - ``electrical``
     - pass
     - pass, worst slew 308.4 ps at SS and 317.8 ps at FF, both on ``u_engine/_22322_/A2``
   * - ``ir``
     - pass
     - pass, 0.339% on VDD and 0.340% on VSS
   * - ``equiv``, ``frozen``
     - pass, 6 and 7 items
     - pass, 6 and 7 items
   * - ``mutants``
     - pass
     - pass, 29 of 30 and 19 of 20 control
   * - ``goals``
     - pass, 153 cells added and moved
     - pass, 153 cells added and moved
   * - ``record``
     - error, no row
     - error, no row

Every other check passed in both (``bench``, ``gatesim``, ``rtl``, ``coverage``, ``design``, ``lock``, ``size``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``power``, ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``), and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge. The top has not been signed off on the revision's views.

Route of revision B
^^^^^^^^^^^^^^^^^^^

Revision B's eco changes 58 endpoints, adds 23 registers and 161 cells with three load buffers, and removes 45 cells. Its route ran without a memory limit (``make -o part-final eco-b-views ECO_THREADS=4``, run 096, 2 hours 9 minutes) and took four attempts::

   attempt 1: 354 nets routed, 36 router violations
   attempt 2: 387 nets (33 held nets that the router named released); the splice finds the held net6722 met by a routed one
   attempt 3: 388 nets (net6722 released too); the splice finds the held u_regs/_1319_
   attempt 4: 389 nets, no marker on a routed net
   wire check: 79,925 held nets, 1,728,960 shapes equal to the eco's database

The route repair then moved 52 gates to SLVT and left 5 port paths as they were, but it cannot close timing: setup ends at -151.4 ps at SS (TNS -2,829.6 ps) and 36 pins are over the slew limit, the worst at 454.0 ps. Every failing path ends at an address register of the factor banks (``addr_q``) through new cells. Because the gated write valid selects between the read and write addresses, the eco rebuilt the address select of all four banks from the revision's netlist (47 new cells for ``addr_q`` alone, by whole-cone plans) and removed the base's placement buffers on those nets (``place9705`` to ``place9720``). The new cells are the synthesized netlist's small gates (an ``AO21x1`` drives 34 fF across the die at 396 ps of slew), and the threshold swaps cannot mend a wire that its gate is too weak to drive. A plan that gates the base's shared write valid once, ahead of the base's own address select and buffers, or buffering and sizing of the new cells with their nets routed again, is needed. Neither has been tried.

The sign-off run of run 096 also found 14 base nets without wires (``routing`` and ``lvs`` opens): the eco's incremental global route had taken their wires off, and they were not in the eco's list of nets to route. ``flow/part/eco.py`` now adds every base net that had a wire before the eco and has none after it, which lists exactly those 14 on revision B. A new flop placed over a held M2 wire (``u_regs/last_take_slot[3]`` and ``net13152``) and one corner spacing between a new flop and a held clock leaf remain, since the splice does not release held nets whose markers touch only held wires and new cells. The revision's views differ from the base's by at most 2.8 ps at SS (the hold and setup constraints of ``ul_data[52]``) and 3.1 ps at FF (the clock tree path), with pin capacitance changed by at most 0.10 fF. The route of run 094, before the repair left port paths alone, had moved the hold buffer on ``ul_data[52]`` to SLVT and changed that input's constraints by 53.9 ps.

Run 098 rebuilt revision B on the changed patch, whose skip reaches only the banks' chip-enable and write-enable registers, and on the eco's placement, resizer, leaf and release rules described above. The eco changed 26 endpoints, the route took two attempts (833 nets, 503 of them released held nets and clock leaves), and every other net kept its shapes. Its whole sign-off run gives ``SIGNOFF PASS`` with 29 checks passing: setup +5.1 ps at SS, hold +4.4 ps at FF, no pin over the slew limit, clock slew 54.2 ps at TT, and 169 cells added and none moved (``runs/098_part_eco_rework.rst``). Its views differ from the base's by up to 11.9 ps at a port, against 0.61 ps for revision A, because the release also rerouted port nets.
