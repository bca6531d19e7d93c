Late changes on run 095's partition with the reworked eco (run 098)
===================================================================

Run 098 rebuilds both revisions of the partition from run 095's final database after run 096's failures of revision B were traced to their causes: ``make -o part-final eco-b-views ECO_THREADS=4`` and ``make -o part-final eco-a-views ECO_THREADS=4``, beside the top's route ECO and sign-off run (run 099). The changes are in commits ``511974c`` and ``6f4223e``.

Changes
-------

- Revision B's patch (``eco/b/rtl.patch``): the skip now reaches only the D inputs of the factor banks' chip-enable and write-enable registers (``fs_wr_skip``), and the address select keeps the write-back's own valid, as E-6 of the late-change review asks. Run 096's patch gated the shared write valid, which also selects the address of all four banks, so the eco rebuilt 32 address registers' select logic from small new gates (setup -151.4 ps). The revision's bench (15 items) passed on the changed patch before the layout was built (``signoff run --only bench``).
- ``flow/part/eco.py``: a new gate whose output drives base pins alone stands at the mean of those pins; new registers first take a leaf, then move beside its sink; the new cells, and the base nets of 30 pins or fewer that reach new pins, are sized and buffered by ``repair_design`` with every base cell and every other base net dont_touch; a leaf takes new sinks only if its base clock slew at SS is at most 48 ps (``flow/part/leaf_slews.tcl``), and at most four.
- ``flow/part/eco_route.py``: held signal wires and clock leaves on M1, V1 or M2 over a new cell (or within 0.1 um) are released before the first attempt.

Revision A
----------

The eco stage gives the same database as before these changes, byte for byte (checked with ``cmp`` on a scratch run and by the stamps, which left every later stage unchanged): 32 endpoints, 152 cells and the load buffer, 65 base cells removed, two new gates sized up by the resizer (``AO32x1`` and ``AO21x1`` to their x2 twins). The route took one attempt for 526 nets (224 released held nets and 10 clock leaves among them), with no marker on a routed net, and every other net kept its shapes (79,734 nets, 1,722,944 shapes). The route repair moved 17 gates to SLVT and left no port path alone. Its views differ from the base's by at most 0.609 ps at SS (``re_ready`` setup), 0.197 ps at FF and 0.426 ps at TT, with no pin capacitance change (``scripts/eco_compare_views.py``).

The whole sign-off run (``signoff run signoff/urc_part_eco_a.toml -j 3 --record``, 07:10 to 07:58 UTC) ends::

   SIGNOFF PASS urc_part_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +5.3 ps at SS, hold +4.5 ps at FF, 153 cells added and 0 moved against the goal of 300.

Revision B, first build
-----------------------

With the changed patch and the first two eco changes (placement and resizer on new nets only), the eco changed 26 endpoints with 135 cells and 23 registers and removed 13 base cells (run 096: 58 endpoints, 161 cells, 45 removed). On placement parasitics the new chip-enable paths had +53.3 ps. The route took one attempt (876 nets, 549 of them released), with no marker on a routed net; the route repair moved one gate, and the flow read setup +2.4 ps and hold +3.7 ps. The views differed from the base's by at most 5.7 ps at SS (``scan_in[6]`` setup) and 4.0 ps at FF (``cfg_rdata[4]`` clock to output), more than revision A's, since the release rerouted port nets too.

Its sign-off run ended ``SIGNOFF FAIL`` with 27 checks passing (routing, drc, lvs, parasitics, slack, frozen, equivalence, bench, mutants and goals among them) and two failures:

- ``electrical``: 5 pins at SS over the 320 ps slew limit, the worst 504.5 ps at ``g_bank[0].u_bank/eco_b_cell252/A1``. The base ``NAND2x1`` ``u_sequencer/_7243_`` drives ``fs_rd_valid``, which the eco connected to the four banks' new gates 80 to 90 um away, and the resizer was not allowed to buffer base nets. The placement parasitics had read 554.8 ps at that pin; with base nets reaching new pins open to buffering, 42.6 ps.
- ``clocks``: 73.4 ps of clock slew at TT against 60 ps on 11 pins of ``clknet_leaf_268_clk_core_regs``, which took three new sinks; that leaf is at 60.4 ps at SS in the base, the second highest of the base's 854 clock nets that drive registers.

Both led to the third eco change and the leaf rule above.

Revision B, second build
------------------------

With all four changes the eco again changed 26 endpoints with 135 cells and the 23 registers, removed the same 13 base cells, sized one new inverter up and added eight buffers through the resizer (on ``fs_rd_valid`` towards the banks among them); 242 of the 263 ungated leaves that clock no port register were open to new sinks, and the registers went onto leaves 269 to 273 and 278 (base slews at SS 39.4 to 47.7 ps). The route took two attempts (833 nets, 503 released)::

   eco route splice: attempt 1, held nets met by routed ones: u_engine/_12698_
   eco route splice: attempt 2, checker markers routed and other 0, routed alone 0, one net 185, held alone 17
   eco route check: 79495 nets outside the routed list compared (1695611 shapes), 0 differ; 833 routed nets, 0 of them without a wire

The route repair moved no gate and left one port path alone; the flow read setup +3.65 ps and hold +4.39 ps. The whole sign-off run (``signoff run signoff/urc_part_eco_b.toml -j 3 --record``, 09:31 to 10:21 UTC, beside the top's sign-off run) ends::

   SIGNOFF PASS urc_part_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Revision B's sign-off runs
   :header-rows: 1

   * - figure
     - run 096
     - run 098, first build
     - run 098, second build
   * - setup at SS / hold at FF
     - -151.4 / +5.5 ps
     - passes
     - +5.1 / +4.4 ps
   * - pins over the slew limit at SS
     - 36 (454.0 ps)
     - 5 (504.5 ps)
     - 0
   * - clock slew at TT (limit 60 ps)
     - 91.4 ps on 41 pins
     - 73.4 ps on 11 pins
     - 54.2 ps
   * - routing, LVS, DRC
     - fail (14 opens, a short, a corner spacing)
     - pass
     - pass
   * - cells added and moved (goal 300)
     - 187
     - 
     - 169 added, 0 moved, 13 removed

The mutant check leaves control mutant 92 (the sequencer's busy lane at N = 1), which the base also leaves. The hold at FF on the SRAM pins, which E-6 of the late-change review asks for, is within the run's ``slack`` check (hold +4.4 ps at FF on every endpoint, the macros' pins among them).

The partition four-state run on each revision's final netlist (``make ECO=a eco-four-state-step``, ``make ECO=b eco-four-state-step``, the latter with revision B's bench, which also reads the threshold after reset) ends ``FOUR STATE PASS 400 cycles after reset`` for both.

Revision B's views differ from the base's more than revision A's: by at most 11.9 ps at SS (``scan_in[7]`` setup constraint), 4.2 ps at FF (``ul_data[62]`` hold constraint) and 0.237 fF of pin capacitance. The release of held wires under new cells rerouted 503 base nets, port nets among them, and the revision's top has not been signed off on these views (E-7). A release limited to the wires that meet a new cell's pins or obstructions, and that leaves port nets held, has not been tried.

Revision tops
-------------

``make eco-a-top-views`` and ``make eco-b-top-views`` copied the base's final top of run 099 and wrote its GDS, SPEF and Liberty views again on each revision's partition views; ``make eco-a-top-same`` and ``make eco-b-top-same`` find the revision tops' ``1_synth.v``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` equal to the base's. The stand-in was seen to fail on a copy of revision A's top netlist with one added line and with the base's ``1_synth.v`` moved away.

Revision A's top had its whole sign-off run (``signoff run signoff/urc_top_eco_a.toml -j 8 --record``, from 10:22 UTC). ``frozen`` is open under its ``tool:`` row, because the command stops it with ``frozen.start is the final layout itself``. Its checks up to the stop of this record pass: ``equiv`` (6 items), bench, coverage, mutants, gatesim, LVS, electrical, parasitics, clocks, IR and slack with setup +33.4 ps at SS and hold +2.3 ps at FF on revision A's views, the base's figures. Routing passes as well; ``drc`` had not ended when this record was written (11:56 UTC), so the run has no verdict here.

Revision B's top had only its ``slack`` check run (``signoff run signoff/urc_top_eco_b.toml -j 6 --only slack``), which is no sign-off: on revision B's views, whose ports moved by up to 11.9 ps, setup is +33.4 ps at SS and hold +2.3 ps at FF in both modes, the base's figures, so no worst path of the top runs through a port that moved. Its whole sign-off run has not been made.
