Top Loop Placement
==================

The top met setup at sign-off by 0.027 ns (run S8 on E6), and only after the final stage's two ECO rounds. Its worst paths all lie in the decision-feedback loop, whose two stages are each one clock cycle long: the lookup stage, from the label registers through the product lookups and the feedback sums to ``u_feedback.z_data`` and ``z_magnitude``, and the slicer stage, from those registers through the four slicers to the decision registers and the label copies. A unit timing of the slicer alone gives 4.6 ns, but at global route (run G6) the slicer stage took 6.8 ns of logic and wire and missed by 0.457 ns. The one layout change tried after E6, a grid column in the east region (runs G7 to E8), lost 0.13 ns of it and missed setup.

Where the loop lies
-------------------

``scripts/loop_map.py`` finds the loop in a database: the registers of ``u_feedback``, of the four slicers (decisions and label copies) and the product words ``u_table.product_words`` that the lookups read, and every cell that lies on a path from one of them to another without passing a register. On E6 this is 3,022 registers and 36,213 cells, about 0.49 mm2 of cell area, half of the top's own logic.

.. image:: bethel_dfe_loop_e6.png
   :width: 450

On E6 the loop fills the east region from its south edge to about 1,150 um at the west side and 870 um at the east, and the product words lie in rings and strips between the lookups. The sum registers stand in six groups up to 700 um apart, and the slicers and label copies in three. The worst path at placement shows what that costs. From ``u_feedback.z_magnitude[76]`` the slicer logic of symbol 0 runs at the east region's west edge near (2100, 1100) um, then jumps 650 um east to (2706, 850) um and 600 um south to the label copy ``g_slicer[0].u_slicer.g_copy[2]`` at (2367, 253) um.

The nets that join the loop to the rest of the top were summed by half-perimeter on E6's placement:

.. list-table::
   :header-rows: 1

   * - nets into or out of the loop
     - nets
     - total half-perimeter
   * - gated clocks of the product table's entries (``u_table.g_tap[].g_label[].u_gate``)
     - 128
     - 68.5 mm
   * - filter outputs of lanes 3, 1 and 2
     - 73
     - 175.6 mm
   * - decision symbols to the error signs and the output stage
     - 96
     - 29.6 mm
   * - slicer thresholds from the tap update
     - 18
     - 6.4 mm

The filter outputs come from the four lanes stacked over the die's height and enter the lookup stage at its start, so they pull the sums west and north but have the whole stage to arrive. The product table's entry clocks are different. Each of the 128 clock gates drives the 18 registers of one table entry, and the global placer takes its gated clock net as an ordinary net, so it pulls each entry's registers together. The lookups read the table the other way, bit by bit across all 32 entries of a tap, so the two pulls cross. The clock-tree stage buffers these nets later in any case, so their pull buys nothing.

Attempts
--------

Each attempt was judged at placement by the loop's two stages before repair, reported after global placement, scan stitching and port buffering (the same placement script, at the slow corner with sign-off's wire capacitance scale). All runs start from E6's power-grid database.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - slicer stage
     - lookup stage
     - worst slack after the slew repair
   * - P0
     - E6's placement script
     - -0.724 ns
     - -1.349 ns
     - -0.874 ns, TNS -263.5 ns
   * - P1
     - the loop fenced in the south of the east region, 806.9 x 802.4 um at 70% of its 453,219 um2, the fence released after global placement
     - -4.224 ns
     - -3.807 ns
     - not run
   * - P2
     - the 195 gated clock nets left out of global placement
     - -0.377 ns
     - -1.117 ns
     - -0.683 ns, TNS -197.3 ns

The fence (P1) failed. The placer placed the fenced region and the rest as two problems (``GPL-0324 Divergence detected between reported values``, with 35% more wire length in the fence), and the loop came out 3.5 ns worse than without it. A fence also keeps out the clock and repair buffers that the loop needs, so it would have to be released before legalization in any case.

Leaving the gated clock nets out of global placement (P2) gained 0.35 ns on the slicer stage and 0.23 ns on the lookup stage before any repair, and 0.19 ns on the worst slack after the slew repair. The lookup stage's worst path now starts at a product word, which the slew repair then buffers. The change was in the placement script from T9 to G9: it gave each gated clock net a supply-like signal type for global placement, which the placer skips, and set it back to a signal net right after. The third attempt below took it out again.

Run T9 is the top's placement stage with this change and the grid change of the Top Hot Spot record, on the lane of L7, to the end of its repair. The repaired placement meets the placement margin everywhere, as E6's did (T8), with 1,579 um2 less cell area:

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack after repair
     - endpoint
     - cell area
     - slew violations
   * - T8 (E6's placement)
     - +0.208 ns
     - ``u_table.result_im[21]`` (table refresh)
     - 943,392 um2
     - 1
   * - T9
     - +0.233 ns
     - ``g_slicer[0].u_slicer.g_copy[2]...label[25]`` (slicer stage)
     - 941,813 um2
     - 4

.. image:: bethel_dfe_loop_t9.png
   :width: 450

In T9 the loop fills one block in the south of the east region, up to about 1,000 um at the west side and 960 um at the east, and no other logic lies inside it. The product words now gather along the block's south and west edges and in rings around the lookups. Because the entry clocks no longer hold each entry's registers together, the clock tree needs more buffers for them: the tree stage of T9 built 1,708 clock buffers against E6's 1,600, and the registers' mean clock arrival rose from 3.146 to 3.303 ns. T9's tree stage was stopped there, since the lane was being built again.

On the new lane
---------------

Run T10 is the same placement on the lane of L10, whose views differ from L7's only inside the lane, with the new TopMetal2 grid. Placement is not repeatable across such a change: before repair the slicer stage read -0.603 ns and the lookup stage -0.769 ns (P2: -0.377 and -1.117 ns), and the repair met the placement margin only to -0.018 ns, at the same label copy as T9, with 946,048 um2 of cells.

Its tree stage (C12) read -0.165 ns and TNS -3.672 ns at the slow corner, with 184 slew violations. The worst paths there are not in the loop. They run from the input port ``sample_valid`` into the ingress counters (``u_ingress.group_count[9]``, ``u_ingress.block_sel[1]``). The port budgets count from the register nearest the registers' mean clock arrival, and the larger trees of the product table's gated branches moved that mean from 3.146 ns (E6) to 3.347 ns, while the ingress in the west strip kept its clock. Right after the tree the stage read -2.691 ns (E6: -0.530 ns), and the useful-skew step brought it to -0.124 ns before the hold repair.

C12 also failed the stage's check for constraints that match nothing. Its step that pads the size-16 tree buffers named them through ``get_cells``, and the names of the gated branches' buffers, which hold escaped brackets, matched nothing (1,001 warnings ``STA-0349``), so only the buffers of the ungated branches were padded. The step now takes the timing objects directly, and the stage runs again as C13.

C13, with every size-16 tree buffer padded, read -0.324 ns and TNS -13.651 ns, now on the loop's lookup stage (``u_feedback.older_label[12]`` to ``z_data[66]``), and global route (G9) read -0.788 ns and TNS -151.664 ns on the slicer stage (``u_feedback.z_magnitude[87]`` to a label copy of slicer 0), against E6's -0.457 ns and -49.287 ns in G6. That is not near enough to start detailed routing, so the build was stopped there. Padding only the 124 size-16 tree buffers within 100 um of the east region's west edge, which are the ones that crowd the hot spot, gave -0.307 ns in the tree stage (C14), so the padding is not the cause.

Two effects of the placement change showed up after the tree. The product table's clock gates and entries no longer lie together, so their branches are larger: 1,712 size-16 tree buffers, the registers' mean arrival 0.2 ns later, and 184 to 189 slew violations on the gates' test enables ``SCE`` (3.2 to 3.9 ns against 2.51 ns), where E6 had none. And the loop's gain at placement did not survive the tree and the global route on the new lane. Leaving the gated clock nets out of global placement is therefore the second attempt at a top with the hot-spot changes that missed, after the grid column of runs G7 to E8. The third attempt placed the top as E6 was placed, with the gated clock nets in global placement, on the lane of L10 with the new grid, and padded only the tree buffers at the east region's edge:

.. list-table::
   :header-rows: 1

   * - stage
     - E6's line on the lane of L7 (T8, C10, G6)
     - gated nets left out, new lane (T10, C13, G9)
     - E6's way of placing, new lane (T11, C15, G10)
   * - placement, after repair
     - +0.208 ns
     - -0.018 ns
     - +0.153 ns
   * - clock tree, after repair
     - +0.037 ns
     - -0.324 ns, 189 slew violations
     - -0.066 ns (input paths into the ingress), 0 slew violations
   * - global route, after repair
     - -0.457 ns, TNS -49.3 ns
     - -0.788 ns, TNS -151.7 ns
     - -1.527 ns, TNS -166.2 ns

G10's tree stage was the best of the three rebuilt trees, and its global route had no overflow and 5.62 m of wire, as E6's had. Its repair at global route reached -0.526 ns by its own estimate (E6: -0.415 ns), but the legalization after the repair moved cells by up to 128.2 um and 56,689 um in all (E6: 39.2 um and 17,520 um), and the stage then read -1.527 ns (E6: -0.457 ns; G9: -0.619 ns before the legalization and -0.788 ns after it). The slicer stage of symbol 0 is the worst: from ``u_feedback.z_magnitude[81]`` the path runs through 40 cells to ``g_slicer[0].u_slicer.decision[2]``, with several small gates on long wires (an ``sg13g2_xnor2_1`` driving 50 fF with a slew of 0.68 ns), and the error stage behind the decisions (``g_slicer[2].u_slicer.decision[0]`` to ``u_errors.rotated[43]``) missed by 1.062 ns as well. The same flow on two lanes that differ only inside the lane and on two placements gives global-route figures from -0.46 to -1.53 ns, most of the spread coming from the legalization after the repair, so E6's margin came from its placement, and the loop's slicer stage has too little slack to survive an ordinary change of placement.

Run G11 tried a second repair round at global route, after the first incremental route, on G10's tree. It started from the same -1.527 ns and stopped in the global router (``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (6, 182) usage=65535 limit=3400``) before it repaired anything, so it decided nothing. Run G12 bounded the legalization after G10's repair to 40 um across and 20 um (five rows) up or down. It stopped with ``[ERROR DPL-0036] Detailed placement failed`` on 87 cells that found no site within the bound, most of them the output stage's registers and the output buffers at the east edge (``u_output.symbol_iq[94]``, ``output29670``) and point-table words (``u_table.point_words[404]``), so the east region is too full there for the repair's new cells to stay near their places.

Three attempts at a top with the hot-spot changes have now missed setup (G7 to E8, G9, G10), each for the loop's slicer stage. The top's hot-spot work therefore stays open with its best figure, E8's -0.099 ns after both ECO rounds, and E6 stays the signed layout. What limits it is the slicer stage itself, 4.6 ns of logic in a 7.5 ns cycle in a loop that cannot be pipelined, together with the legalization after the repair at global route, which moved the repaired cells of G10 three times as far as E6's. The next steps are a repair at global route that keeps the loop's cells where they are (a bound on the legalizer's displacement, or a second round once the router's fault is avoided) and a change of the slicer's logic depth or of the loop's arrangement, which needs its own design review.

A fourth attempt: the cause of the loss at legalization
-------------------------------------------------------

G10's global-route stage lost 1 ns in the legalization after its repair. Run G13 repeated that stage on C15 with the repair split into steps and a timing report after each, and with the setup repair restricted to sizing and pin swaps (no new buffers, no cloned gates), so that the setup repair itself would leave the legalizer little to move:

.. list-table::
   :header-rows: 1

   * - step of the global-route stage on C15
     - setup, slow
     - hold, fast
     - cells
   * - after the slew repair, before timing repair
     - -1.069 ns, TNS -312.1 ns
     - -0.477 ns, TNS -51.7 ns (211 endpoints)
     - 76,044
   * - setup repair by sizing and pin swaps only (1,801 cells sized up, 32 buffers removed)
     - -0.599 ns, TNS -44.9 ns
     - -0.477 ns
     - 76,012
   * - hold repair (372 buffers), then legalization
     - -1.639 ns, TNS -80.2 ns
     - +0.050 ns
     - 76,384

The legalization moved cells by up to 139.9 um and 64,873 um in all (G10: 128.2 um and 56,689 um; E6: 39.2 um and 17,520 um), so a repair without new buffers does not avoid the loss. The hold repair does the damage. Its worst endpoint is the output port ``symbol_iq[81]``: the output stage's registers are clocked through their own gate (``u_output.u_symbol_gate``) at 1.283 ns at the fast corner, while the register that the port budgets count from, ``u_ingress.window_data[0]`` in the west strip, is clocked at 1.919 ns, at the end of a 2 mm branch from the east region (``max_length31297`` at (2062, 299) um drives ``wire31296`` at (48, 295) um, 0.726 ns at the global route's wire load). E6's tree has the same branch, but there the hold repair at global route found 61 endpoints at -0.160 ns and inserted 59 buffers. The 372 buffers of G13 sit at the output stage along the east edge, the region that G12 found full, and the legalizer pushes the loop's cells aside to seat them.

Run G14 is the same stage without the hold repair. Its legalization moved cells by at most 38.8 um and 11,381 um in all, as E6's did, and setup stayed at -0.599 ns (TNS -52.6 ns after the antenna repair), against G10's -1.527 ns and E6's -0.457 ns at the same stage. The loss at global route is therefore the hold repair of the output ports, a consequence of the output stage's early gated branch in the rebuilt trees, and not the loop's placement. The fix belongs in the tree stage: the output stage's branch should be delayed toward the registers' mean arrival, so that the output ports need no buffers at the crowded east edge.


G14 was then taken on outside the flow, as a probe, with the hold repair left to the final stage's ECO rounds. Detailed routing (R5) ended with 0 violations at -0.280 ns (E6's line, R3: -0.133 ns), and on the extracted wires the output ports' hold read only -0.058 ns at the fast corner, so the first ECO round needed 48 hold buffers where G13's global route had inserted 372. The final stage's two ECO rounds (E10) then reached -0.118 ns after the first round and -0.032 ns (TNS -0.089 ns) after the second, with hold +0.050 ns at the fast corner. That is the best figure of a top with the hot-spot changes, ahead of E8's -0.099 ns, and its worst path is again the slicer stage (``u_feedback.z_magnitude[54]`` to a label copy of slicer 1). Two more runs of the second ECO round on its own result (E11, E12) met setup on their estimates (+0.002 ns after sizing and -0.006 ns after hold repair in E11, +0.101 ns in E12) and read -0.013 ns (TNS -0.016 ns, endpoint ``u_feedback.z_magnitude[75]``) and -0.022 ns once the changed nets were routed again and extracted, so the rounds stopped converging about 0.1 ns short of their estimates, as E6's and E8's rounds had. None of E10 to E12 has a GDS or a sign-off run, and they were built from C15's tree with a global-route stage that the flow does not hold, so they are not layouts of the repository.

The probe puts the top with the hot-spot changes within 0.013 ns of setup, against E6's 0.457 ns at the same global-route stage and its +0.027 ns at the end. The next attempt is a full build of the hot-spot variant with the cause removed at the tree stage: the output stage's gated branch delayed to the registers' mean arrival, the setup repair at global route by sizing, and the hold repair at global route limited so that the output ports' buffers are placed by the ECO rounds, which keep the other cells where they are.
