Top Closure
===========

Run S1 left the top with setup -1.024 ns at the slow corner, while the flow's own extraction of the same wires read -0.644 ns. This record covers the causes found in S1's reports and the changes made for the next top run (T7 onward).

Sign-off's wire load
--------------------

The sign-off run extracts with the same rules as the flow, and its SPEF files differ from the flow's only in one header line:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Every wire capacitance is therefore 12% higher at the slow corner and 12% lower at the fast corner than the flow assumed. On the worst path of S1 (``g_slicer[0].u_slicer.newest_label[25]`` to ``u_feedback.z_data[56]``) the same cells read a flop output load of 211.9 fF against 191 fF, the clock arrived 0.11 ns later at the launching flop, and the data 0.46 ns later, for -1.020 ns against -0.644 ns. Fast-corner hold is hurt the same way.

The top's stages now take their wire estimates from ``flow/scripts/rc_top.tcl``, which sources the kit's per-unit values and applies them per corner with sign-off's scale (1.12 at slow, 0.88 at fast). A session that loads only the slow Liberty (placement) gets the slow scale. The lane keeps the kit's values, since its own sign-off run passes.

Placement
---------

At the slow wire load, three placements of the same grid were compared before any later stage was run (slack before and after the placement's repair, which uses a setup margin of 0.3 ns for the wire that global routing adds):

.. list-table::
   :header-rows: 1

   * - timing-driven net weight (maximum)
     - before repair
     - after repair
   * - 1.9 (the placer's default)
     - -1.346 ns
     - -0.177 ns
   * - 5
     - -0.821 ns
     - +0.098 ns
   * - 10
     - -1.085 ns
     - +0.026 ns

The weight of 5 was kept (run T7). In its first repair, the worst path after legalization (-0.025 ns, ``u_taps.update_step[1]`` to ``u_taps.dfe_words[91]``) ran through 18 single-fanout ``sg13g2_buf_1`` repair buffers in a row, 2.0 ns in all:

.. code-block:: text

   rebuffer32301/X (sg13g2_buf_1)   0.111   4.210
   ...
   rebuffer32284/X (sg13g2_buf_1)   0.098   5.861

``flow/scripts/place_top.tcl`` now removes every chain of repair buffers and repairs again by sizing only. With the 19 chained buffers removed, the placed top reads +0.098 ns in ``func`` and ``bist`` with no negative slack.

Power grid
----------

In S1 the VSS drop in the east region rose almost linearly from 2.8 mV at the south edge to 9.4 mV at the north edge, so the north-south resistance of the straps dominates. The last VSS column stood 100 um from the east edge, against 25 um for VDD, and the VSS drop rose by 1.9 mV over that strip to the worst point of the die (12.6 mV at 2831, 1387 um), which is also why VSS read worse than VDD.

The grid script now draws the TopMetal2 straps 16 um wide instead of 8 um (TopMetal2 carries no signal at the top), which covers 15.7% of the width for VDD and 16.3% for VSS, and adds a VSS column half a pitch beyond the last one, at 2795 um.

BIST run register
-----------------

In shift mode the run register drove 348.6 fF at the slow corner (limit 300 fF), because the wire to the four lanes' enable buffers crosses the lane column. The clock tree stage now adds one ``sg13g2_buf_8`` beside the register to drive that wire.

Clock tree, routing and extraction (runs C8, G5, R2)
----------------------------------------------------

The clock tree's repair left -0.631 ns (C8), and global routing's repair -0.724 ns at its estimate (G5, from -1.309 ns before the repair, no overflow). The worst paths had moved from the decision-feedback loop to the tap update in ``u_taps`` (``update_step[1]`` to ``ffe_words[192]``, a 20-bit word select, shift, subtraction and saturation in one cycle) and to the gradient words, which take each lane's gradient across the die. Detailed routing took 117 minutes on 8 threads, and one antenna round cleared 16 violations. Extracted at the kit's nominal wire load, R2 reads:

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup, slow
     - -0.644 ns, TNS -71.9 ns
     - -0.531 ns, TNS -20.6 ns
   * - hold, fast
     - -0.166 ns
     - -0.157 ns
   * - worst setup path
     - ``newest_label[25]`` to ``z_data[56]``
     - ``newest_label[0]`` to ``z_data[57]``
   * - worst hold path
     - ``u_ingress.window_data``
     - ``window_data[159]`` to ``window_data[211]``

The hold misses are inside the ingress window register in the west strip, where the global-route estimate showed +0.037 ns: the routed clock branch there differs from its estimate.

ECO on the routed top
---------------------

On a routed database ``repair_timing`` takes its buffer trees from the global routes stored in the database, which no longer reach every pin after detailed routing and antenna repair (``[ERROR RSZ-0074] ... found route to 1 pins, expected 4``). A full ``global_route`` does not renew them, because it skips every net that has wires (``[INFO GRT-0014] Routed nets: 0``), and estimating the repaired nets by placement either stopped with ``EST-0104`` or replaced the extracted parasitics. The ECO script (``flow/scripts/final_top.tcl``) therefore repairs setup by sizing, pin swaps and cloning only (``-skip_buffering -skip_buffer_removal``), and hold with buffers, which works. It reads the flow's nominal extraction with sign-off's scale per corner, and on R1 unchanged it read exactly sign-off's figures (-1.024 ns setup at slow, -0.131 ns hold at fast).

On R1 the repair resized 1,091 cells up and added 19 hold buffers in 11 minutes, which took setup to -0.288 ns at slow and hold to +0.050 ns at fast before routing, with the repaired nets estimated from global routes. Resizing and legalization touched 8,484 nets, and the detailed route of those nets reported 40,214 violations after its first pass, 40 minutes on 4 threads. The run was stopped there, so the ECO has no routed result yet. The top's final stage remains the lane's script (no repair) until a whole ECO run has finished and passed DRC; R2 was finished that way.

Sign-off run S2
---------------

Run S2 is ``signoff run signoff/bethel_dfe.toml --record`` on R2 with the lane of run L5. It took 61 minutes, 57 of them in the DRC deck, and passed 25 checks, DRC and LVS among them. Its verdict was SIGNOFF FAIL because the open-item list of that moment still named the IR and electrical items, which now pass, and did not yet name the port skew. With the list updated, ``signoff run --only size,electrical,slack,clocks`` on the same files gives electrical passed and size, slack and clocks open, and no other item fails. Against S1:

.. list-table::
   :header-rows: 1

   * - check
     - S1 (R1)
     - S2 (R2)
   * - setup, slow, ``func`` and ``bist``
     - -1.024 ns, 453 endpoints
     - -0.897 ns, 301 endpoints
   * - hold, fast
     - -0.131 ns
     - -0.123 ns, 4 endpoints
   * - hold, typical
     - -0.070 ns
     - -0.024 ns, 1 endpoint
   * - VDD drop at the measured power
     - 0.822%
     - 0.782% at 182 mW
   * - VSS drop at the measured power
     - 1.053%
     - 0.695%
   * - BIST run register in shift mode
     - 348.6 fF (limit 300 fF)
     - no electrical violation
   * - port skew of ``clk``, slow
     - within 0.5 ns
     - 0.526 ns

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.89657 ns (at least 0), g_slicer[0].u_slicer.newest_label[0]/Q to u_feedback.z_data[57]/D; 301 of 12313 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.12327 ns (at least 0), u_ingress.window_data[159]/Q to u_ingress.window_data[211]/SCD; 4 of 12291 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.52598 ns (at most 0.5), u_ingress.window_data[222]/CLK at 3.716, mean 3.19; 30 of 271 port registers over

The grid change closed the IR item: the VSS drop fell from 12.6 mV to 8.3 mV, and at 1.25 times the power both rails stay under 1.0% (0.98% and 0.87%). The worst VDD point is now a local spot at the east region's west edge (2043, 1195 um), beside the VDD column that falls in the channel and is left out. The buffer beside the BIST run register closed the electrical item.

Setup improved by 0.13 ns only, although the placement met timing at the same wire load. The loss is in routing: the loop's nets and the gradient words are routed longer and lower than the placement estimates them. The port skew and the hold misses sit on the ingress register's clock branch in the west strip, which is new in this placement; the global-route estimate met hold there (+0.037 ns).

Lane rerun (run L6)
-------------------

A change to the check that follows the lane's placement had rewritten the lane's placement database after run L5, so the stages after it looked older than their input. The lane's detailed route was run again from L5's global route with the committed flow at 8 threads. Its routed database is equal to L5's byte for byte (SHA-1 ``0b4be8c2``), so L5's final database, GDS and views stand. The sign-off command on the lane again gives SIGNOFF PASS (29 checks, setup +0.085 ns, hold +0.004 ns, 22 minutes). The stages of ``make`` now wait for the stage before them only through its stamp, which hashes its output, so a rewritten but equal database no longer reruns the stages after it.

ECO on the routed top (runs E1 and E2)
--------------------------------------

The ECO of run R1 had resized 1,091 cells and then legalized the whole block, which moved neighbours under wires that stayed and left 8,484 nets to route again. The ECO script (``flow/scripts/final_top.tcl``) now locks every cell that kept its master and place around the detailed placement, so that only new and resized cells move, and routes again only the nets whose pins changed or moved.

Run E1 on R2 read sign-off's figures before any change (-0.897 ns setup at slow, -0.123 ns hold at fast). The setup repair resized 632 cells and swapped pins on 210 (-0.089 ns at the repair's estimate), the hold repair added 30 buffers, 75,470 cells stayed locked and 1,658 nets were routed again. The detailed route began at 19,503 violations and reached none after about three hours, most of it in the last few tiles, where one thread worked alone. Its first antenna check found two pins, and the route after their repair ended clean (11,858 s for the route and antenna rounds). Extracted with sign-off's wire capacitance scale, E1 reads setup -0.561 ns at slow (TNS -44.6 ns) and hold +0.046 ns at fast: 0.47 ns worse than its repair's estimate. (An earlier version of this record said that E1 was stopped in its antenna round; its log shows that it ran to the end.)

Run E2 is E1 with one more step ahead of the repair. The clock branches to the west strip cross the lane column as single wires of about 2,000 um on Metal3. In S2 two of them of the same length read 517 fF and 267 fF, and the heavier one clocked the ingress window register 0.55 ns late at the fast corner, which made both its hold misses and its port skew. Every clock net whose pins lie more than 1,000 um apart (eight nets) now takes a non-default rule of double width and spacing, and is routed again:

.. code-block:: text

   final: clock net clknet_6_17_0_clk_regs spans 2056 um, double width and spacing
   final: timing repair took 377 s
   final: 75483 unchanged cells locked for legalization
   final: 1562 nets to route again
   final: 12 cells added, 583 resized
   final: ECO route took 10054 s

The detailed route went from 20,612 violations to none in 22 iterations. The antenna check then found three nets, the repair put in three diodes, and the second route ended clean with no antenna violation. The whole stage took 2 hours 58 minutes on 8 threads (7.2 GB). Extracted, with sign-off's wire capacitance scale:

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (S2)
     - E2
   * - setup, slow
     - -0.897 ns, TNS -83.4 ns
     - -0.416 ns, TNS -10.6 ns
   * - hold, fast
     - -0.123 ns
     - +0.029 ns
   * - latest register clock, slow
     - 3.716 ns
     - 3.590 ns
   * - worst setup path
     - ``newest_label[0]`` to ``z_data[57]``
     - ``newest_label[30]`` to ``z_data[57]``

The repair's estimate (-0.144 ns) was 0.27 ns better than the extracted result, because the resized cells' nets are routed longer than their global routes. E2's database is the top's final stage (``make bethel_dfe-final``), and its GDS went to sign-off run S3. Flat timing on E2, at sign-off's wire load, reads setup -0.416 ns at slow (97 endpoints) and hold +0.004 ns at fast; its BIST enable reaches the SRAMs 19.4 ns inside its guard.

The decision-feedback loop remains the worst path: the newest label's fan-out to the product selects of all four lanes (about 0.8 ns of buffers), and the selects and adder tree that spread over 600 by 600 um of the east region beside the product table.

Sign-off run S3
---------------

Run S3 is ``signoff run signoff/bethel_dfe.toml --record`` on E2 with the lane of run L5. It took 55 minutes, 54 of them in the DRC deck, and passed 27 checks, among them DRC, LVS, antennas, routing (which held the eight clock nets to the LEF's spacing, not to their non-default rule), hold at every corner and the port skew. Its verdict was SIGNOFF FAIL because the open-item list still named the clock item, which now passes; the list now names only the size and the setup miss. With the list updated, ``signoff run --only size,slack,clocks`` on the same files (9 minutes) gives clocks passed and size and slack open.

.. list-table::
   :header-rows: 1

   * - check
     - S2 (R2)
     - S3 (E2)
   * - setup, slow, ``func`` and ``bist``
     - -0.897 ns, 301 endpoints
     - -0.416 ns, 90 endpoints, TNS -10.6 ns
   * - hold, fast
     - -0.123 ns, 4 endpoints
     - +0.029 ns
   * - port skew of ``clk``, slow
     - 0.526 ns
     - 0.401 ns
   * - VDD drop at the measured power
     - 0.782%
     - 0.629% at 181.4 mW
   * - VSS drop at the measured power
     - 0.695%
     - 0.694%
   * - drop at 1.25 times the power (``scripts/ir_map.py``)
     - 0.98% and 0.87%
     - 0.79% and 0.87%

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.41569 ns (at least 0), g_slicer[0].u_slicer.newest_label[30]/Q to u_feedback.z_data[57]/D; 90 of 12313 endpoints miss, by 10.62 ns in all
   port_skew/func/slow_1p08V_125C/clk 0.40056 ns (at most 0.5), u_ingress.group_count[0]/CLK at 2.769, mean 3.169; 0 of 271 port registers over
   drop/VDD 0.62892 % (at most 1), 7.55 mV at clkbuf_6_16_0_clk_regs (2042.64, 1194.99)

The 90 endpoints that miss setup are the feedback sum's registers (from the newest labels, -0.416 ns, and from the product table, -0.233 ns) and the tap accumulators (from the update step counter, -0.195 ns). The worst VDD point is the spot of S2 (2043, 1195 um), a clock buffer beside the VDD column that the channel leaves out; why it reads lower than in S2 was not analysed.

A second repair round on E2 (run E3) was run up to the end of its timing repair, with the same script cut after the repair and without the clock-net step, which E2 already carries. On E2's extraction it resized 111 cells, swapped pins on 188 and added 13 hold buffers, and its estimate reads +0.001 ns setup at slow and +0.051 ns hold at fast. It was not routed: in E2 the extracted result came out 0.27 ns worse than the repair's estimate, so one more round with the same setup margin of 0.1 ns is not expected to close setup on its own. The ECO's margin would have to cover what routing the changed nets costs.

Useful skew (run K1)
--------------------

E2's 90 failing endpoints end at registers whose own outputs have slack to spare. At S3's wire load the feedback sum's ``z_data`` registers miss by up to 0.416 ns at their inputs and have at least 2.41 ns at their outputs; the ``z_magnitude`` registers miss by up to 0.233 ns and keep 0.09 to 0.63 ns at their outputs (into the slicers' label compare); the tap accumulators ``ffe_words`` and ``dfe_words`` miss by up to 0.195 ns and keep 0.95 ns. Their data-input hold slack at the fast corner is 0.16 ns or more; their scan-data inputs have 0.14 to 0.20 ns.

``flow/scripts/skew_top.tcl`` (``make bethel_dfe-final`` after the final stage) reads E2 and its extraction at sign-off's scale and gives each register whose input setup slack is under 0.08 ns a window: at least the delay that leaves 0.08 ns at its input, at most the delay that leaves 0.08 ns on the paths that it launches and 0.05 ns of hold at its data and reset inputs (its scan-data input is left to hold repair, since a buffer there delays no functional path). Registers on one clock leaf whose windows overlap share one chain: a ``sg13g2_buf_4`` at the registers and delay cells ahead of it, added one at a time until the first register's measured arrival has grown by the chain's target. It then repairs hold with buffers and setup by sizing, locks every unchanged cell around legalization, routes the changed nets again and extracts.

.. code-block:: text

   skew: 83 leaves, 96 chains
   skew: 152 cells in 96 chains; fast to slow delay ratio 0.38 to 0.43 (assumed 0.70)
   after the chains  setup slow -> +0.004 ns, hold fast -0.097 ns
   after repair      setup slow +0.103 ns, hold fast +0.051 ns (26 hold buffers, 4 resized, 28 pin swaps)
   eco: 357 nets to route again, 178 cells added
   eco: route took 7021 s   (2 h 04 min in all, 6.5 GB, 8 threads)
   extracted         setup slow -0.530 ns, TNS -10.7 ns; hold fast -0.060 ns

The chains delayed 197 registers' clocks as planned (``z_data`` +0.12 to +0.71 ns, ``z_magnitude`` +0.12 to +0.41 ns, ``ffe_words`` +0.12 to +0.45 ns at slow; a register-by-register comparison of E2 and K1). The extracted result is still worse than E2's, for two reasons read from the comparison of the two extractions:

- The ECO's detailed route ripped up and rerouted nets that the ECO had not touched, and ten of them came back 0.03 to 0.11 pF heavier. One of them, the output of ``_086508_`` on the path from slicer 1's newest label to lane 0's feedback sum (pins unchanged, 418 um apart), went from 0.072 pF to 0.184 pF, and its NAND2 then took 0.87 ns: lane 0's ``z_data`` and ``z_magnitude`` registers, which had +0.08 to +0.15 ns in E2 and were therefore not delayed, miss by up to 0.530 ns.
- The hold miss (-0.060 ns) is a scan shift path inside the ingress window (``window_data[302]`` to the scan input of ``window_data[28]``), from a register behind the window's clock gate to one on the main tree. 112 of the window's registers are clocked 0.27 to 0.37 ns earlier at slow than in E2; the cause was not analysed.

K1 is not taken as the top's result: E2 stays the top's final database and sign-off run S3 its figures.

Detour repair (run K2)
----------------------

``flow/scripts/detour_top.tcl`` (``make bethel_dfe-detour``) reads K1 and its extraction, takes every net on the worst path to each endpoint below the skew's setup margin (663 nets on 82 endpoints), and routes again those whose extracted wire capacitance, read as length at 0.18 fF/um, exceeds 1.5 times their pins' bounding box plus 100 um. Twelve nets qualified, among them the output of ``_086508_`` (0.184 pF, read as 1,024 um over a span of 418 um). Hold repair added three buffers on scan-data inputs (estimate +0.054 ns at fast). The detailed route began at 621 violations and stopped in its third iteration:

.. code-block:: text

   Error: clknet_leaf_48_clk 4 pin not visited #guides = 40
   Error: delaynet_71_clk 5 pin not visited #guides = 172
   [ERROR DRT-0206] checkConnectivity error.

The four nets are long clock branches that carry the final stage's non-default rule of double width and spacing; K2 had not touched them, but the router had ripped them up and could not connect them again. Two earlier attempts at the same run were stopped before routing: one ran repair_design, which, with no estimated parasitics on the routed database (EST-0027), buffered 208 nets as long wires; the next moved two loads of every driver with more than eight loads behind a new buffer; the flow's two fanout misses are antenna diodes on such nets, which sign-off leaves aside (S3 passed its electrical check), so that step was removed before the run above.

Run K3 is K2 with one more step: the non-default rule is taken off every net before the route, so that the router would treat the long clock branches by the LEF's rules. It stopped at the same point, on the same branches and one more (``net32350``, 1,989 um, also one of the final stage's eight):

.. code-block:: text

   Error: clknet_6_17_0_clk_regs 1 pin not visited #guides = 12
   Error: net32350 1 pin not visited #guides = 138
   Error: delaynet_71_clk 5 pin not visited #guides = 155
   [ERROR DRT-0206] checkConnectivity error.

K1 routed on E2 without this error, so the rule is not the cause. The branches' stored guides are the same in E2 and K1 (13 for ``net32350``, 56 for ``delaynet_71_clk``, 16 for ``clknet_6_17_0_clk_regs``), and an incremental global route with no change leaves them so on both databases; the router's own guide counts in the error lines (138, 155) count its pieces of those guides and are not comparable. The cause was not found; any further round on K1 needs it first.

RTL change and a new top run (T8 onward)
----------------------------------------

S3's two worst path families each spent a large share of the cycle in fan-out or decoding that the RTL could remove:

- ``g_slicer[0].u_slicer.newest_label[30]`` to ``u_feedback.z_data[57]`` (-0.416 ns): 1.43 ns from the label register's output to the first product select, through five buffers (one of them driving 292 fF), since one register bit loaded the product selects of all four lanes (72 AND gates) and the older label.
- ``u_taps.update_step[1]`` to ``u_taps.ffe_words[182]`` (-0.195 ns): 1.93 ns from the step counter to the first select gate, in the subtraction ``update_step - 1`` and the decode of the word.

Commit 9182d98 gives each slicer one copy of its label register for each lane that reads it (slicer ``k`` feeds lanes ``k`` to 3, ten copies of 32 bits; each copy is an instance of ``label_register``, since synthesis merges equal registers within one module), and keeps the tap update's word one-hot in a register beside the step counter, so that the accumulator and gradient selects are an AND-OR and the write enables need no decoder. ``make test`` passes, and ``scripts/tap_update_compare.sh`` simulates the new tap update against the one before the change for 200,000 random cycles (5,199 snapshots, some inside a sweep, 25,046 bus writes) with every output equal; a mutant whose select skips a word fails it at cycle 65. Synthesis gives 65,485 cells against 63,939 (synthesis statistics before ties and buffers are added), and the size check counts 60,059 cells of the top's own without buffers and ties against 58,541.

The clock-tree stage also takes useful skew (``flow/scripts/useful_skew.tcl``, shared with ``skew_top.tcl``). After its setup repair, each register whose input has less than 0.3 ns of setup slack, and whose output has more, gets a delay chain on its clock as in K1, before routing, so that the chains are placed, legalized and routed with the rest of the design rather than by an ECO route. Its margin of 0.3 ns (``CTS_SKEW_SETUP_MARGIN`` in ``flow/eco.mk``) is wider than K1's, since routing took 0.3 to 0.9 ns from the clock-tree estimate in R1 and R2.

On T7's placement with the RTL before the change (run C9), the stage ended at -0.403 ns after hold repair, against C8's -0.631 ns; the worst paths were lane 3's gradient words, as in C8. The full run on the new RTL:

.. list-table::
   :header-rows: 1

   * - stage
     - before (T7, C8, G5)
     - after (T8, C10, G6)
   * - placement, after repair
     - +0.098 ns
     - +0.208 ns
   * - clock tree, after skew, setup and hold repair
     - -0.631 ns, TNS -35.2 ns
     - +0.037 ns, TNS 0
   * - clock tree, hold slow / fast
     - +0.219 / +0.050 ns
     - +0.150 / +0.047 ns
   * - global route, after repair (estimate)
     - -0.724 ns, TNS -178.3 ns
     - -0.457 ns, TNS -49.3 ns
   * - global route, hold slow / fast
     - +0.136 / +0.037 ns
     - +0.203 / +0.050 ns

The label copies and the step select did what they were for. At the clock-tree estimate the path from a label copy to the feedback sum has 0.88 ns from the register to the first select (0.59 ns of it the register's own output into 68 fF), against 1.43 ns in S3, and the step counter no longer reaches the accumulators' inputs (+2.33 ns; the worst path from the one-hot select has +0.22 ns). At the global-route estimate (G6), the worst paths have moved into the slicer stage:

.. code-block:: text

   -0.457  u_feedback.z_magnitude[43] -> g_slicer[2].u_slicer.g_copy[2].g_register.u_label.label[6]/D
   -0.436  u_feedback.z_magnitude[43] -> g_slicer[2].u_slicer.decision[3]/D
   -0.271  (worst to the feedback accumulators) -> u_taps.dfe_words[29]/D
   -0.118  (worst to the feedback sum) -> u_feedback.z_magnitude[7]/D
   -0.067  (worst to the gradient words) -> u_taps.g_gradient_word[1].word[21]/D

The slicer path is 6.8 ns of logic from ``z_magnitude`` to the label (the squares of both amplitudes as sixteen rows of partial products, six levels of 3:2 compressors, the threshold compare, the ring choice and the one-hot point select), and the copies moved part of the label's wire from the register's output to its input: the slicer's select now drives a copy beside each lane's product selects. Both stages of the loop miss at this estimate, slicer to label by up to 0.457 ns and label to feedback sum by up to 0.118 ns, and clock skew can only move slack between them where one of the two has slack to give. A unit timing of one slicer alone (synthesized with the flow's script, timed at slow with a 5% derate and no wires) gives 4.63 ns from ``z_magnitude`` to a label copy, so about 2.2 ns of the 6.8 ns in G6 is wire and load. The registers of the loop lie across about 750 um of the east region (median places of the flip-flops in G6: label copies between 220 and 610 um from the south edge, slicer decisions at 560 to 860 um, ``z_magnitude`` and ``z_data`` at 720 to 970 um, the product table around 306 um). A version of the slicer that squares the amplitudes by a table of 256 entries instead of the partial-product rows was slower in the same unit timing (7.26 ns, 4,355 cells against 3,049) and was not taken. The next gain has to come from the slicer's logic depth or from a placement that keeps the slicers and the feedback sum closer together.

Detailed routing of G6 (run R3) took 4,894 s on 8 threads: 35,331 violations after the first pass, none after the eleventh. The antenna check then found 24 nets; 29 diodes and one jumper went in, and two more route rounds ended with no DRC or antenna violation. Extracted in a session of its own and read at sign-off's wire capacitance scale in the same way as the ECO reads it (``::eco::read_scaled_spef``), R3 is the best routed top so far, before any ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (routed, before the ECO; S2)
     - E2 (after the ECO; S3)
     - R3 (routed, before the ECO)
   * - setup, slow
     - -0.897 ns, TNS -83.4 ns, 301 endpoints
     - -0.416 ns, TNS -10.6 ns, 90 endpoints
     - -0.133 ns, TNS -1.55 ns, 26 endpoints
   * - hold, fast
     - -0.123 ns
     - +0.029 ns
     - +0.005 ns (+0.080 ns at slow)
   * - latest register clock, slow
     - 3.716 ns
     - 3.590 ns
     - 3.492 ns

Unlike R1 and R2, R3's extraction reads better than its global-route estimate (-0.457 ns). The 26 endpoints that miss are the feedback sum's registers (``z_magnitude`` up to -0.133 ns, ``z_data`` up to -0.046 ns) and one label copy (-0.023 ns); the slicers' decisions have +0.115 ns, the feedback accumulators +0.139 ns and the gradient words +0.379 ns. The final stage's ECO (``final_top.tcl``, as for E2) repairs these by sizing and pin swaps and hold with buffers, and routes the changed nets again.

ECO on R3 (runs E4 and E5)
--------------------------

Run E4 is the final stage's ECO (``final_top.tcl``, unchanged since E2) on R3. It gave seven clock nets of more than 1,000 um the non-default rule, resized 63 cells, swapped pins on 54 and added 7 hold buffers in 40 s (estimate +0.073 ns setup at its worst endpoint, +0.051 ns hold at fast), and routed 301 nets again (1,562 in E2) in 1,093 s, with no DRC or antenna violation left. The whole stage took 24 minutes. Extracted at sign-off's wire load, E4 misses setup on one endpoint:

.. code-block:: text

   setup slow  -0.059 ns  u_feedback.z_magnitude[39] -> g_slicer[2].u_slicer.g_copy[2].g_register.u_label.label[17]/D  (TNS -0.059 ns)
   hold  slow  +0.081 ns, fast +0.022 ns

A sign-off run on E4 (run S4, ``signoff run signoff/bethel_dfe.toml --record``) gave the same figure (``fail setup/func/slow_1p08V_125C: -0.058952 ns ... 1 of 12733 endpoints miss``, and the same in ``bist``), and 25 checks passed before it was stopped in its DRC deck to make room for the run on E5: placement, grid, antennas, macros, structure, crossings, equivalence, RTL match, gate-level simulation, parasitics, electrical limits, corners, clocks, constraints, power, routing, IR drop and LVS among them; size and slack were open. DRC was not finished on E4.

The repair's estimate had been +0.073 ns at that endpoint, so its nets cost 0.13 ns when routed. Run E5 is a second ECO round on E4's database and extraction (``flow/scripts/eco_round_top.tcl``): setup repair by sizing and pin swaps at the same margin of 0.1 ns, useful skew for any register still under 0.08 ns (none was, after sizing), hold repair (nothing to repair), and the changed nets routed again. It resized 3 cells and swapped pins on 21 (estimate +0.101 ns), routed 52 nets, repaired one antenna violation with a diode, and took 31 minutes. Extracted at sign-off's wire load:

.. code-block:: text

   setup slow  +0.029 ns  (TNS 0)
   hold  slow  +0.081 ns, fast +0.022 ns

E5 was made outside ``make``, in a folder of its own from copies of E4's files, and its database, DEF, netlist and parasitics were then copied into the final stage's place, with a GDS streamed from its DEF by ``flow/scripts/stream.py`` as the stage does, for a sign-off run.

Sign-off run S5 on E5 (``signoff run signoff/bethel_dfe.toml --record``, stopped in its DRC deck once the result below was known) met setup and hold in every mode at every corner: its slack check failed only because nothing failed under the open item ``bethel_dfe:slack`` any more. It also found an open clock net, which the ECO's router had not reported (its last pass ended at 0 violations, and no DRT-0206 appeared):

.. code-block:: text

   fail opens: 1 of 75844 signal nets open: clknet_6_17_0_clk_regs (wire31302/A on Metal1 at 58.850 1245.305 um does not reach clkbuf_6_17_0_clk_regs/X)
   fail rules/Min_Area/Metal2: 2 ... clknet_6_17_0_clk_regs at 2031.360 1097.040 um, ...
   fail lvs opens: 1 opens: clknet_6_17_0_clk_regs is in 2 pieces, the smallest with wire31302/A (54.00, 1245.51)
   fail parasitics: 1 of 75820 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_17_0_clk_regs

The flow's own extraction of E5 shows the same: the net's resistor network falls into three pieces, one holding ``wire31302/A`` alone, where E4's is one piece. ``clknet_6_17_0_clk_regs`` is one of the seven long clock branches that the final stage gives the non-default rule, 2,141 um long from the east region across the lane column to the west strip, and the same net that the detailed router could not reconnect in K3 (DRT-0206). The round's list of nets to route again (52) is not logged by name, so whether the round took the net up itself or the router ripped it up was not established; the cause was not found. S5's other checks that ran passed, among them placement, grid, antennas, equivalence, RTL match, gate-level simulation, electrical limits, power, IR drop and the mutants; DRC was not finished.

Flat timing on E5 (``scripts/flat_timing.sh --out build/flat_e5``) gave setup +0.029 ns at slow and hold +0.004 ns at fast, and did not flag the open net. E5 is therefore not taken. The final stage stays at one round (E4), whose files were put back in its place, and the second round is an optional target (``make bethel_dfe-eco2``, writing ``6_eco``). E4 is the top's current final database, S4 its sign-off figures, and its one miss (-0.059 ns) stays open.

Second round with the long clock branches routed afresh (runs E6 and S6)
------------------------------------------------------------------------

E5's DEF shows how the branch broke. E4 and E5 have the same three pins on ``clknet_6_17_0_clk_regs``, and none of its cells was resized or moved by the round, so the round did not take the net up itself: the router's repair passes ripped up part of it, wide under its non-default rule, and wrote it back with zero-length segments (``NEW Metal3 ( 2022720 1121820 200 )``) where E4 had a Metal3 and a Metal2 wire, leaving the driver's end apart from the rest. The only cells that E5 changed were an inverter and a label copy register (sized up) and one diode that its antenna repair put on another long branch, ``clknet_6_33_0_clk_regs``. The final stage's first round, which destroys the seven long branches' wires and routes them from nothing, had left them closed in E2 and E4.

``flow/scripts/eco.tcl`` therefore destroys, in every round after the first, the wires of each net that has a non-default rule, and reconnects its driver so that the incremental global route gives it new guides, as the first round does. The final stage again runs both rounds (``final_top.tcl`` writes ``6_eco1``, ``eco_round_top.tcl`` writes ``6_final``).

Run E6 is that round on E4, first outside ``make`` in a folder of its own, then through ``make bethel_dfe-final``: the make run's first round gave a DEF and netlist equal byte for byte to E4's, and its second round a DEF and netlist equal to the first E6's. The round resized the same 3 cells, routed 59 nets again (52 and the seven branches), needed no antenna repair, and its route took 759 s (1,584 s in E5); the whole stage took 45 minutes. Extracted at sign-off's wire load:

.. code-block:: text

   setup slow  +0.027 ns  (TNS 0)     hold slow +0.081 ns, fast +0.022 ns
   clock slow  arrival 0.538 to 3.449 ns over 6033 registers
   violations  0 slew, 0 capacitance, 4 fanout (antenna diodes)

A partial sign-off run on E6 (run S6, ``signoff run --only routing,antenna,lvs,parasitics,slack,electrical`` on a copy of the configuration that points at E6's files) passed every item of the six checks:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 201 s
   PASS  electrical   28 of 28 items passed, 201 s
   PASS  slack        60 of 60 items passed, 202 s
   PASS  routing      6 of 6 items passed, 637 s
   PASS  lvs          10 of 10 items passed, 959 s
   figures: wire_length_um=4.2789e+06 period_ns=7.518 setup_slack_ns=0.027025 hold_slack_ns=0.021628

The slack item leaves ``signoff/pending``. Hold at the fast corner keeps the thin margin of E4 (+0.022 ns), since the round repaired no hold.

Sign-off run S7 on E6
---------------------

Run S7 is ``signoff run signoff/bethel_dfe.toml --record`` on the final stage's result at commit e3d85b4 (E6, made by ``make bethel_dfe-final``) with the lane of run L5. It took 50 minutes, the DRC check ending last (2,997 s after the start), and passed 28 checks. Its verdict:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 250 s
   PASS  drc          3 of 3 items passed, 2997 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dfe_lane: build/signoff/dfe_lane/report.json says PASS, but changed since: rtl/bethel_dfe.sv, rtl/feedback_sum.sv, rtl/symbol_slicer.sv, rtl/tap_update.sv
   OPEN  size         1 of 2 items passed, 31 s
   figures: ... power_mw=183.14 period_ns=7.518 setup_slack_ns=0.027025 hold_slack_ns=0.021628 ...
   SIGNOFF FAIL bethel_dfe (not signed off): 28 passed; failed: levels; open: size; not applicable: frozen, rebuilt, faults, record

The worst setup path is the same endpoint as in E4 (``u_feedback.z_magnitude[39]`` to ``g_slicer[2].u_slicer.g_copy[2].g_register.u_label.label[17]/D``), now at +0.027 ns; hold is worst at the fast corner (+0.022 ns). Among its other figures: port skew of ``clk`` 0.475 ns at slow (at most 0.5), worst slew 1.829 ns on a diode pin (at most 2.507), worst capacitance 196.5 fF on a label copy's output (at most 300), 0 of 75,844 signal nets open, IR drop 0.566% on VDD and 0.685% on VSS at 183.1 mW (``scripts/ir_map.py``: 0.708% and 0.856% at 1.25 times the current), and 862 DRC rules with no marker.

The levels check failed because the lane's passing run (L6, commit eec2923) records the hashes of every RTL file that the design lists, the top's among them, and commit 9182d98 changed four of the top's files. The lane's own RTL and layout are unchanged.

Lane sign-off run L7 (``signoff run signoff/dfe_lane.toml --record``, 14 minutes) on the lane's unchanged final database at the current tree gave ``SIGNOFF PASS dfe_lane: 28 passed`` with the same figures as L5 (setup +0.084622 ns, hold +0.004072 ns, 30.272 mW). The top's levels check then passes (``signoff run signoff/bethel_dfe.toml --only levels``: ``PASS levels 1 of 1 items passed``), so of S7's checks only the size stays open.

Run S8 is the top's whole sign-off run again on the same files after L7 (``signoff run signoff/bethel_dfe.toml --record``, 51 minutes), with the same figures as S7:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=183.14 period_ns=7.518 setup_slack_ns=0.027025 hold_slack_ns=0.021628 ...
   SIGNOFF OPEN bethel_dfe (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

Antennas across the lane's edge on E6
-------------------------------------

The lane's abstract has no antenna values, so neither the router nor the sign-off's antenna check sees the charge that the top's wires bring to gates inside a lane, and the kit's antenna deck counts a gate as protected by any diode on its net, even one that only a higher metal reaches. A stricter copy of the kit's antenna deck, made at run time with ``sed`` so that a diode counts for a layer only where the metal up to that layer reaches it (not committed, since it is the kit's file), was run by hand in KLayout on E6's GDS (49 minutes). It marks two nets, each over the cumulative metal ratio of 200 (rule Ant.b) and neither over 220:

.. code-block:: text

   gates at (2465.0, 1709.4) um, 3 gate shapes   cumulative Metal1 to TopMetal2 ratio 200.27 (Metal3 198.42)
   gates at (2003.7, 1550.6) um, 2 gate shapes   cumulative ratio 206.19 (Metal2 31.74, Metal3 170.58)

The first is the input of the repair buffer ``wire32186`` (``sg13g2_buf_4``), on the output net of the tap error register ``u_errors.g_tap[2].g_part[0].g_term[0].source[21]``. The second lies inside the northern lane, 0.3 um from its east edge and about 12 um from its ``grad_data`` pins; the gate inside the lane was not traced, since the top's database holds only the lane's abstract. Neither was repaired.
