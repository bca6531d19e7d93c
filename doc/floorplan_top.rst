Top floorplan and clocking
--------------------------

The top is an L-shaped die that holds the eight partitions and, in the slot left between them, the top's own logic. Its north-east quarter is left out for the fronthaul MAC, which abuts the notch. Every partition is the same hardened block of w by h, and the slots are laid out from those two figures and a channel of 12 um. The floorplan script reads w and h from the partition's abstract, so the outline follows the partition's floorplan. The figures below are for the partition's floorplan at one complex multiplier, 235.224 um by 181.44 um (1.30 to 1). The plan's estimate was 195 um by 150 um, and the first floorplan at two multipliers was 246.834 um by 190.35 um.

Outline
~~~~~~~

The west column holds six slots stacked from W1 in the north to W6 in the south. The south-east column holds three slots, E4 to E6, level with W4 to W6. Slots are separated by channels of at most 12 um, so the bounding box is 2w + 12 wide and 6h + 60 tall. The notch takes the east half of the three northern rows and starts 12 um above E4, so the channel above E4 runs on east under the notch.

.. list-table:: Outline for w = 235.224 um and h = 181.44 um
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - die width
     - 2w + 12, with the east column's left edge on a 0.432 um step
     - 482.328 um
   * - die height
     - 6h + 60, with each row on a 0.27 um step
     - 1,148.040 um
   * - notch
     - x from w to the east edge, y from 3h + 36 to the north edge
     - 247.104 um by 568.080 um
   * - die area
     - bounding box less the notch
     - 413,357 um2
   * - partition area
     - 8wh
     - 341,432 um2
   * - area for the top's cells
     - the hub slot and the channels
     - 71,925 um2

The die is a rectilinear polygon in OpenDB, so rows, taps and placement follow the L and no blockage covers the notch. Rows stop two rows short of each horizontal die edge. A rail on the die edge would lose its vias to the straps and stay open. The east column's left edge steps in units of 0.432 um, which keeps both the site and the M5 track grid, so the channel between the columns is 11.88 um. The slot rows step in units of 0.27 um, so the horizontal channels are 11.88 um.

Slots
~~~~~

W3 is the hub. It holds the parser, the output merge, the AHB-Lite bridge, the global registers and the reset synchronizers, and the feed links are placed in the channels beside their partitions' pins. Its west side is the die's west edge, and its east side is the notch's inner edge. The partitions are assigned in scan order, down the west column and back up the east one, so every hop of the scan chains joins two neighbouring slots.

.. list-table:: Slot assignment
   :header-rows: 1

   * - instance
     - slot
     - orientation
     - lower-left corner (um)
   * - ``u_part0``
     - W1
     - R0
     - 0, 966.6
   * - ``u_part1``
     - W2
     - R0
     - 0, 773.28
   * - ``u_part2``
     - W4
     - MX
     - 0, 386.64
   * - ``u_part3``
     - W5
     - MX
     - 0, 193.32
   * - ``u_part4``
     - W6
     - MX
     - 0, 0
   * - ``u_part5``
     - E6
     - MX
     - 247.104, 0
   * - ``u_part6``
     - E5
     - MX
     - 247.104, 193.32
   * - ``u_part7``
     - E4
     - MX
     - 247.104, 386.64

A partition's pins are on its south edge. W1 and W2 are placed R0, so their pins face the hub. The six partitions below the hub are mirrored about the x axis, so their pins are on their north edges. Every horizontal channel therefore carries the pins of at most one west and one south-east partition.

Channels and feeds
~~~~~~~~~~~~~~~~~~

A partition's links are 169 wires. Top wires cross partitions vertically on M7 only, because a partition routes M1 to M6 and its abstract blocks those layers over its whole area. They run horizontally in the hub and in the channels, where their repeaters and register slices are placed. The feeds of E5 and E6 run south on M7 over W4 and W5 and turn east in their own channels. The channel between the columns then carries only the clock, reset, test and scan wires of the south-east column.

Over W4 four feeds cross (W5, W6, E5 and E6), which is 676 wires. W4 is 235.224 um wide, which is 3,675 M7 tracks at a 0.064 um pitch. The supply straps block about one track in eight, so the crossings take a fifth of the free M7 tracks. Over W5 two feeds cross, and over W2 one.

The top's side of a link is given 560 ps from the mean clock arrival, the partition's port budget. A launch flop (75 ps clock to output) and 400 um of wire buffered on M5 or M7 (0.6 ps/um with BUFx12f at SS, so 240 ps) take 315 ps, and 331 ps with 5% OCV. The remaining 229 ps cover the uncommon clock and the spread of the placed repeaters. A feed whose far pin lies more than 400 um of Manhattan distance from the hub therefore gets a register slice (the ``SLICE`` parameter of ``urc_feed_link``) in the channel where it turns. The floorplan script measures each feed from the middle of the hub's nearer edge to the partition's farthest ``ul_``, ``re_`` or ``cfg_`` pin and prints the result.

.. list-table:: Feed lengths on the partition's pins
   :header-rows: 1

   * - instance
     - slot
     - longest feed (um)
     - register slice
   * - ``u_part0``
     - W1
     - 299
     - no
   * - ``u_part1``
     - W2
     - 105
     - no
   * - ``u_part2``
     - W4
     - 105
     - no
   * - ``u_part3``
     - W5
     - 299
     - no
   * - ``u_part4``
     - W6
     - 492
     - yes
   * - ``u_part5``
     - E6
     - 739
     - yes
   * - ``u_part6``
     - E5
     - 546
     - yes
   * - ``u_part7``
     - E4
     - 353
     - no

These lengths follow the partition's pins, and the script prints them again whenever the partition's floorplan changes. ``FEED_SLICES`` of ``urc_top`` must then have bits 4, 5 and 6 set (8'h70).

The two ends of a sliced link are placed by the floorplan script before global placement and fixed for the placer only. Logic that drives both ends goes to the end of its drivers, so that each of its paths crosses the feed once. In run 082 the inverter of a sliced link's registered reset stood at the turn, beside the larger group of its loads, and the reset of the hub's stage went down the feed and back: 1.02 ns from the reset register to the hub stage's ``in_ready``, and setup -135.6 ps at SS in feed 5. Logic shared by both ends on both its inputs and its outputs is left to the placer. The turn end lies in the channel in front of the partition's pins. For a west partition it stands over the pins. A south-east feed comes down over the west column and turns east in that channel, so its turn end stands at the corner, in the rows against the east column. The skid buffer's transfer logic runs from one end to the other and back within a cycle, so the turn end cannot stand in front of the south-east partition's pins: there the trip for E6 was about 1,200 um and setup at placement -133.2 ps (a trial on the floorplan of run 086). The wires from the corner to the partition's pins have the partition's port budget. The hub end lies in a 12 um band along the hub's edge toward the partition. The south-east feeds take the band nearest the notch, the nearer partition's feed first, so that the farther feed comes down west of the nearer one's turn. The hub ends stop 11.88 um (one channel) short of the hub's corner at the notch. That corner is the only way from the hub into the channel under the notch, which carries the link of E4, and hub ends packed into it overflowed the global route there (run 077).

Repeater stations
~~~~~~~~~~~~~~~~~

A wire between the two ends of a sliced link runs down over one partition at a time and along the channels, and it can have a repeater only where there are rows. The longest span that a repeater may drive is derived at the slow corner by ``flow/top/span.tcl``, which times a ``BUFx12f_ASAP7_75t_L`` driving a wire of each layer into the next one. The wire has the platform's resistance and its capacitance times 1.55, the largest ratio of extracted to estimated capacitance that run 082 measured on feed wires running side by side. Within 288 ps (the 320 ps slew limit less 10%) the spans are as below::

   SLOW_LIBS=... SPAN_DIR=/tmp/span SPAN_CAP_RATIO=1.55 SPAN_SLEW_PS=288 sta -exit flow/top/span.tcl

.. list-table:: Longest span of a BUFx12f at SS, in steps of 25 um
   :header-rows: 1

   * - layer
     - direction
     - span (um)
     - slew at that span (ps)
   * - M2
     - horizontal
     - 125
     - 264.9
   * - M3
     - vertical
     - 150
     - 251.2
   * - M4
     - horizontal
     - 175
     - 237.2
   * - M5
     - vertical
     - 200
     - 263.2
   * - M6
     - horizontal
     - 250
     - 264.3
   * - M7
     - vertical
     - 275
     - 277.5

A crossing from channel to channel over one partition is about 193 um of M7, within its 275 um. Along a channel the wire can take M4, so stations along it are at most 150 um apart. ``flow/top/feeds.py`` places the stations after the two ends of each sliced link, before global placement, and fixes them for the whole flow. Each wire between the ends follows an L: across the channel below the hub to its lane, down the lane over the partitions, then along the channel of the turn end. The three sliced links share the west column's width in thirds, in the order of their hub ends, and each link's wires take lanes spread evenly over its third, in the order of their hub-end cells. A wire gets a ``BUFx12f`` beside its driver (in the channel between the hub and the next partition, or in the turn end's channel), one at its lane in that channel when the lane is more than 20 um away, one in each channel that it crosses, and one at every 150 um along the turn end's channel when the turn end lies more than 20 um along it. Without the lanes each wire came straight down from its hub end, and the hub ends of E5 and E6 are packed into 24 um each: the first global route of run 087 overflowed 3,237 times, every reported gcell lying over W4 between x = 100 and 250 um. A wire driven from the turn end walks the same L backwards. A wire between the turn end and the partition's pins that is longer than 150 um along the channel gets a repeater beside its driver and one at every 150 um. The south-east feeds therefore come down over W4 and W5 on M7 and turn east in their own channels, and the channel between the columns carries only the clock, reset, test and scan wires, as the plan of the channels requires. Before the stations, the turn ends of E5 and E6 stood at the mouth of the channel between the columns, and their wires ran up to 190 um down that channel with no repeater: in run 084, 143 pins at SS were over the slew limit, the worst at 568.8 ps on feed 5.

On the floorplan of the partition of run 086 the stations hold 2,057 repeaters in 24 groups. Each sliced link has 167 wires between its ends (76 driven from the hub end and 91 from the turn end), and 86 of the wires between E5's or E6's corner and its pins are longer than 150 um.

Ports
~~~~~

Ports are placed on M4 tracks and spread evenly over the hub's sides, 2 um clear of each end of the hub slot.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - order, north to south
   * - ``uplane_``
     - the notch's inner edge (x = w), facing the MAC
     - ``tdata``, ``tkeep``, ``tlast``, ``tready``, ``tvalid``
   * - ``ahb_``, ``clk_fab``, ``rst_fab_n``
     - west
     - first
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - second
   * - ``clk_core``, ``rst_core_n``
     - west
     - third
   * - ``dm_``
     - west
     - last

The 147 ``uplane_`` ports stand 1.2 um apart and the 274 west ports 0.624 um apart.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M1 carries only the cells' pins and rails. The global router treats the top routing layer over a block as blocked whenever the block's obstructions reach the layer below it, which would leave no layer over the partitions. Global routing therefore names M8 as its top layer and gives M8 no capacity, and detailed routing keeps to M2 to M7. The global router derates M2 by 25%, as the partition does, for the cells' pin access, and M3 to M7 by 10%, because the top's congestion lies in its channels. It takes the tree builder's wide-spacing rule off the clock nets and runs at most five extra iterations, since more did not converge (run 079). Over a partition a net can change its track only in the channel before it, so an overflow there runs along the partition's whole height. Run 080 ended with 347 overflow, 317 of it in one gcell column over W4 where an M7 strap leaves 3 tracks for 4 nets, and went on to detailed routing with overflow allowed (``TOP_ALLOW_CONGESTION=1``), which ended with no violation after 37 passes. The global-route stage fails on any overflow unless that setting is given.

On the global route's parasitics, setup is repaired with the test pins held, and slew and hold with them free, and the cells that moved are routed again incrementally. The incremental route moves nets out of crowded channels, and in run 081 it left feed 5 with wires of about 190 um and no buffer (315 pins over the slew limit and setup -117.7 ps at SS after detailed routing). The repair and the incremental route therefore run twice, with a setup margin of 20 ps, a hold margin of 12 ps and a slew and capacitance margin of 10%. A hold margin of 20 ps reached so many scan hops that the repair, which routes again after every buffer, had not ended after 35 minutes (run 082). In run 082 both rounds took 22 minutes and left no overflow, but some feed wires still run 190 um down the channel between the columns with no buffer. That path is already in the global route. Against run 082's extraction, the global route's estimate of those wires was within 10% on resistance but 1.28 times too low on capacitance at the median and up to 1.55 times, since they run side by side down the channel; across all nets over 15 fF the extracted capacitance was 0.83 of the estimate at the median. The slew repair on the global route therefore takes every signal layer (M2 to M7) at 1.5 times the platform's capacitance. Runs 083 to 087 raised M5 alone, which on run 082's tree raised the first round's slew repairs from 255 to 421 buffers, but run 087's route still left 33 pins over the limit at SS, each the only load of a net of 190 to 250 um that the global router had put mostly on M3 or M4 (148 um of M3 in the guide of the worst, 570.5 ps once extracted). Timing repair keeps the platform's figures, because the clock tree's wires take the raised figure too: with M5 raised for the whole stage, the hold repair put a 184 ps delay cell on an input path and setup ended the stage at -126.1 ps.

A stage of its own follows the global route stage (``flow/top/slew_plan.tcl``, stage ``6_1_2_slew_plan``), and detailed routing takes its database and guides. It has two parts, both from run 089's extracted wires, where 13 pins were over the slew limit at SS after the route repair.

- The global route stage ends on an incremental route that moves nets after its last repair, and in run 089 that left 5 pins over the limit on its own estimate (up to 442 ps). Four of them came to 438 to 515 ps once extracted, on nets that the router had taken up the channel between the columns on M2 and M3. The stage therefore routes the design globally again with the same layers and derating, and repairs slew on that route with the global route stage's capacitance (1.5 times the platform's), at most three times, each followed by an incremental route.
- The other nine pins were at the far end of spans from one channel to the next over a partition, 192 to 240 um and almost all of it on M7, the one layer that the partitions leave to the top (327 to 378 ps). Their extracted capacitance was 1.75 times the platform's figure, four fifths of it coupling to the wires beside them, above the 1.55 that the stations' span was derived with. A driver of twice the strength (``BUFx24`` for ``BUFx12f``) gained only 12 ps on the extracted wires, since the wire's own delay dominates, and no repeater can stand over a partition. A net that runs more than 150 um over the partitions (by the shorter L between its driver and each load), and whose slew on the global route's estimate at 1.75 times the platform's capacitance is over 288 ps, therefore takes a routing rule that keeps a free track beside it on M7 (spacing 0.096 um for the layer's 0.032 um). The rule is set after global routing. With it set before, on every layer or on M7 alone, the global router gave it up net by net to relieve congestion elsewhere (169 nets in 13 minutes, and still going). Given after global routing to all 1,072 nets over the partitions, it made the detailed router's first pass about four times as slow (50% of it in 38 minutes, against 9 in run 089), so that route was stopped.

In run 090 the stage took 6 minutes. Its repair inserted 58, 10 and 8 buffers in three rounds and left 2 pins over the limit on its estimate, and 30 of the 1,072 crossing nets took the rule. Once extracted, no net up the channel between the columns and none of the 30 ruled nets is over the limit. Six other crossing nets are (322 to 403 ps at SS), and the estimate had put them at only 190 to 284 ps. Over every load pin the estimate read above 150 ps, extraction gave 0.63 times the estimate at the median, but 1.4 to 1.7 times on these six, so the estimate cannot pick out the crossings that will miss (a threshold of 200 ps would select 8,422 pins and still leave two of the six). The nets that extraction puts near the limit therefore take the rule in the route ECO stage below.

Detailed routing is followed by a repair on the routed wires, extracted in a session of their own (``make top-route-repair``). Every change there swaps a cell for its twin of another threshold, which has the same outline and pins, so the wires stay as they are. Gates of failing setup paths move to SLVT; the drivers of pins over the slew limit move to SLVT too, since a wire across a partition can have no repeater over it; and a gate on a hold path under 2 ps of slack, with the test pins free, moves to a slower threshold while the setup slack through it stays above 5 ps. A path with no gate, such as a scan hop from one flop's output straight into the next one's scan input, slows its launch flop instead, whose twin of the slower threshold has a longer clock-to-output delay. On run 087's routed database this took the one hold miss at FF, a scan hop in the merge, from -1.3 ps to +2.3 ps with 12 swaps. On run 082's routed database this took setup from -135.6 to -92.6 ps (12 gates), moved 187 slew drivers, and took hold from -14.6 to -9.5 ps (25 gates), in a little over a minute. A hold repair with delay cells placed 25 cells there, but the incremental detailed route then took 35 minutes for its first pass over the die and left 81 violations, so the threshold swaps come first.

The misses that the swaps leave are mended by a route ECO on the routed database, on the same extracted wires, in two stages: ``6_4_1_route_eco_gr`` (``flow/top/route_eco.tcl``) makes the edits and a global route, and ``6_4_route_eco`` (``flow/top/route_eco_detail.tcl``) makes the detailed route. Its edits are these.

- Slew. Every signal net whose slew comes within 15% of the limit (272 ps of 320 ps at SS) takes the slew plan's M7 spacing rule. A net over the limit whose one load is a buffer on the far side of a partition has that buffer moved to the partition's edge nearest it, on the side away from the driver, so that the span ends where the partition does, and the buffer that drives the span moves to the partition's other edge in line with it. The detailed placer legalises the moved buffers within 10 um. A wider wire would gain nothing, since extraction takes each layer's resistance per length whatever the wire's width (run 093).
- Hold (``TOP_ROUTE_ECO=1``, the default; ``TOP_ROUTE_ECO=0`` turns it off). Every cell already placed is locked. Each endpoint whose hold slack is under 4 ps gets up to three ``BUFx2`` ahead of its pin, beside it, and a buffer that takes the endpoint's setup slack under 10 ps is taken out again.
- The two scan enable nets of the hub, ``net5405`` and ``net5406``, are routed again, because the router once left them corner to corner on M3 (M3.S.6) without reporting it (run 090).

The nets whose pins changed, the nets of the moved buffers and the signal nets of the old cells that abut a new or moved cell lose their wires. A global route of the whole design, with the global route stage's layers and derating, then gives their guides, and the spacing rule is set after it, as in the slew plan. The nets lose their wires before that global route, because the global router follows a net's remaining wires. The detailed route runs in a session of its own that loads the top's layers, M2 to M7, as the flow's route stage does, and the stage fails on any wire above M7 (``flow/top/wire_layers.tcl``). A new cell can take the access points of its neighbour's pins, and the router then stops on DRT-1231 and names the pin only in its log, so the stage keeps each attempt's log, destroys the wires of the nets named there and routes again, up to four times.

On run 104's database (run 105) the stage gave 24 nets the rule, moved four far buffers and their four drivers, and placed 16 delay buffers on 12 endpoints with none taken out, and 117 nets were routed again. The detailed route took 50.5 minutes on 12 threads, from 548 violations after its first pass to none, with no wire above M7. The sign-off run of run 105 passes, with the worst slew 315.6 ps against 320 ps at SS and hold +4.1 ps at FF.

The supply uses M1 and M2 rails under the top's rows, M7 straps between the signal tracks, and a mesh on M8 and M9. The partitions bring their supply up to M6, and the M7 straps reach those pins through V6 arrays. No top strap is placed on M3 to M6, so the partitions keep those layers whole.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018
     - 0.54
   * - M7
     - straps, VDD and VSS 0.512 um apart
     - 0.544
     - 10.368
   * - M8
     - mesh, horizontal
     - 1.6
     - 21.6
   * - M9
     - mesh, vertical
     - 1.6
     - 21.6

The V6 arrays, both to the partitions' pins and in the stacks from the M2 rails to the M7 straps, use a cut pitch of 0.34 um by 0.08 um, and the V8 arrays a cut pitch of 0.114 um. The default arrays place cuts closer than the rule deck allows (run 081 broke the V6 spacing rule 73,188 times in the stacks, which then had the default array). The static IR-drop limit of 2% per rail is shared out as 0.5% inside a partition and 1.5% from the bumps to the partitions' pins and the top's own cells.

The grid is fed from a bump array over the whole L. Each rail has a 16 um bump on every other M9 strap of its own, every 43.2 um along the strap, and the two rails' rows are offset by half that pitch. The sign-off configuration of the top lists the feed points, three on the strap under each bump, 6 um apart, and leaves out a point where the strap under a bump at the die's edge has already ended. ``flow/top/bumps.py`` writes that list from a database with the grid, and it is written again whenever the grid changes::

   openroad -python -exit -no_init flow/top/bumps.py build/urc_top/2_floorplan.odb bumps.toml

Clocking
~~~~~~~~

``clk_core`` and ``clk_fab`` enter the hub from the west edge. The core clock's tree starts at a root buffer beside the port and runs as a trunk north and south along the west column, with a ``BUFx12f`` in each channel that holds a west partition's pins. Where the same channel holds a south-east partition's pins, a branch runs east along it. Every partition pin gets a leaf buffer of its own beside it, so that each branch can be padded alone. The tree builder is not used for the trunk, because it takes the eight partition pins as one sink. ``clk_fab`` reaches only the hub. Its registers are too few for the tree builder's clusters, so the builder's last buffers drive them straight. The registers of such a leaf that lie more than 30 um from its buffer get a ``BUFx4`` of their own among them, because in run 088 a leaf drove 15 registers over 54 um and the five bridge registers at its far end had a clock slew of 60.9 ps at TT, against 60 ps. They are then later than the leaf's other registers by that buffer, well within the fabric clock's port skew.

The top's own flops and clock gates hang on taps, one for the registers and one for the gates nearest each partition leaf, each fed from the trunk or branch above that leaf. The tree builder makes the trees below the taps and below every clock gate, with clusters of at most 20 sinks and 25 um. Its obstruction handling is turned off, because it treated the partitions around the hub as obstructions and moved tree buffers to the die's west edge and the hub's lowest row, which spread the registers of one tap over 245 ps (run 077). Buffers that land on a partition are moved to the nearest rows by the legalizer. The partition's 30 sinks over 60 um left the top's sparser flops on leaves with over 50 fF and 390 ps of slew. Synthesis leaves ``ICGx1`` on every gate, which took 130 to 220 ps into the wire to its subtree, so every gate is sized to ``ICGx3`` before the trees are built.

The top's registers are balanced to the partitions' registers, whose clock arrives at the partition pin plus the partition's own insertion delay. That delay is the mean clock arrival over the partition's registers, measured at each corner on the partition's hand-off netlist and parasitics with its own constraints. The registers fall into groups, one for each clock gate and one for the registers on each tap's own tree. First the partition leaves are padded until the partition pins arrive together, then each tap until its latest group is on time, then each gate whose registers are still early, ahead of its clock pin. Last, each leaf buffer whose registers are still early is padded ahead of its input, if it drives no other clock buffer. A pad is a ``BUFx4``, and a tap, gate or leaf is padded only while it is early by more than half a buffer. Padding a gate also moves its own clock towards its registers', which its enable's setup check needs. The taps are attached to the trunk and branch nets after the partition leaves have been padded, and the leaves are not padded again, so the partition pins drift apart (424.1 to 511.4 ps at SS in run 080, against 443.9 to 463.1 ps before the taps). From the repair after the tree on, every buffer of both clock trees is kept from sizing, because repair gave trunk buffers the SLVT threshold and moved the partition pins 75 ps apart (run 078). The clock gates stay free, so that repair can buffer their enables. Clock wires are estimated with M5's resistance in every stage, because the platform's 51 ohm/um does not match the tree's M4 to M7 wires.

The partition's timing view is written from its routed database in one session per corner (slow, fast and typical) and from its own constraints without their input drivers. A view written with several corners loaded takes the slow clock-to-output at every corner, and a driver on the clock port would be counted into every arc. A top balanced to a view from an earlier stage of the partition misses hold on the final views, so the top's back end reads only the routed partition's hand-off views, copied under a stamp.

The two clocks are asynchronous. The only paths between them are in the AHB-Lite bridge, and each class has a bounded delay with its hold check removed. The bound is the destination clock's period, counted from the launch without clock latency. The core reset port is the exception. It runs raw to every partition, which synchronizes it again, so its release is given two core periods to cross the L (over 1,000 um from the west edge to the far corner of E6).

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - scheme
   * - ``clk_fab`` to the request synchronizer's first flop
     - 941 ps
     - two-flop synchronizer
   * - ``clk_core`` to the acknowledge and alive synchronizers' first flops
     - 2500 ps
     - two-flop synchronizer
   * - the held request word to ``clk_core``
     - 941 ps
     - held from the request until the acknowledge
   * - the core read word to ``clk_fab``
     - 2500 ps
     - held from the acknowledge until the fabric side has taken it
   * - ``rst_core_n`` release
     - 1882 ps
     - reset synchronizer in the hub and in every partition
   * - ``rst_fab_n`` release
     - 2500 ps
     - reset synchronizer in the hub

In the functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held low, and the paths to ``scan_out`` are cut, since the chains carry data only in shift. The shift mode runs both clocks at 10 ns from one tester edge and times every port 4.0 ns from it. It holds both resets released, since the tester never resets during a shift. The two shift clocks are timed as one, and the fabric tree is about 0.5 ns shorter than the core's, so the bridge's crossings have their hold checks removed in the shift mode as well. Their data pins sample nothing there, because ``scan_en`` selects every flop's scan input. The chains' own hop between the clocks passes the fabric lockup latch and stays timed. The placement stage reads the functional constraints and then frees the three test inputs again, because repair leaves a net under case analysis unbuffered, and ``scan_en`` and ``test_mode`` reach every clock gate and reset selector of the top.

The fabric lockup latch hands one chain from ``clk_fab`` to a core flop's scan input. That input is read only while ``scan_en`` is high, so the functional constraints bound the hop at one core period with its hold check removed, as for the bridge's crossings, and name it by the latch cells, which exist only after layout. The shift mode times it. The chain hops into the partitions' ``scan_in`` pins are false for setup in the functional mode and keep their hold check. A partition reads ``scan_in`` only while ``scan_en`` is high, which the partition's own equivalence check with ``scan_en`` held low proves. In run 081 the hop had a bound in the flow's constraints alone, which sign-off does not read, and sign-off's functional mode timed it at the flop's scan input (hold -551.3 ps at SS).

Scan chains
~~~~~~~~~~~

Every top flop outside the two reset synchronizers is a scan flop. After global placement the 16 chains are stitched by location. The core flops are taken in 12 um bands, south to north and west to east and back, and that path is cut into chains of equal length, with a synchronizer's second stage kept after its first. Chain i enters at ``scan_in[i]``, ends on the core flop nearest ``u_part0``'s ``scan_in[i]`` pin and then passes through chain i of ``u_part0`` to ``u_part7`` in order. The flops on ``clk_fab`` lead the chain that passes nearest them, behind a ``DLLx1`` lockup latch (``scan_lockup_fabric_*``) clocked by ``clk_fab``. No latch is placed before ``u_part0``, because the top's flops are clocked level with the partition's registers, and a latch there would open half a cycle late and miss the partition's ``scan_in`` budget.

