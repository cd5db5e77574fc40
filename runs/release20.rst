Release 2.0 Layout
==================

Release 2.0 is a new layout of both levels, built by the flow variant ``r20`` (``make VARIANT=r20`` into ``build/r20``) with release 1.2's RTL, testbench and constraints. The specification's section Release 2.0 gives its targets and the plan, and the Power Breakdown of Release 1.2 record gives the figures that the plan starts from. The plan was reviewed before the first top run (design review R22 to R31). The first lane run, L16, had been started before the review's findings were written down.

Lane
----

The lane keeps release 1.2's floorplan, grid and placement. Its clock tree is built with size-8 trunk buffers every 200 um, size-4 leaf buffers and no dummy loads (``flow/r20/cts.tcl``), and its hold repair works to a margin of 0.08 ns. After routing, the supply stage of release 1.2 (``eco/lane_eco.tcl``) draws the Metal5 row straps and the TopMetal1 strip, and the views carry each pin's antenna values (``eco/pin_antenna.tcl``). Before any layout run, the tree was built on release 1.2's placement with several buffer sets and timed with sign-off's activity at the tree stage:

.. list-table::
   :header-rows: 1

   * - root, trunk, leaf buffer and trunk spacing
     - register arrivals, slow (ns)
     - setup at the tree stage (ns)
     - power estimate (mW)
   * - release 1.2's tree: size 16 throughout, 100 um, dummy loads
     - 1.965 to 2.150
     - +0.072
     - 37.77
   * - 16, 8, 4, 100 um
     - 2.012 to 2.317
     - +0.085
     - 33.78
   * - 16, 8, 4, 200 um
     - 1.714 to 2.022
     - +0.110
     - 33.71
   * - 16, 8, 2, 200 um
     - 1.714 to 2.089
     - +0.099
     - 33.30
   * - 8, 4, 4, 100 um
     - 2.264 to 2.729
     - 0.000
     - 33.04
   * - 8, 8, 4, 200 um
     - 1.685 to 1.953
     - +0.095
     - 33.11

Dummy loads made no difference to the spread and cost 0.27 mW. A trunk of size-4 buffers spread the arrivals over 0.47 ns, and size-2 leaves added 0.07 ns of spread, so the lane was built with a size-16 root, size-8 trunk and size-4 leaves at 200 um (run L16).

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - sign-off
     - power (mW)
     - setup (ns)
     - hold (ns)
     - IR VDD / VSS
   * - S14 (release 1.2)
     - size 16 throughout
     - PASS
     - 37.42
     - +0.085
     - +0.004
     - 0.087% / 0.069%
   * - L16, S17
     - root 16, trunk 8, leaves 4
     - all 28 checks passed but the run record, which had no row yet
     - 33.35
     - +0.201
     - +0.045
     - 0.078% / 0.053%
   * - L17, S18
     - root 8, trunk 8, leaves 4
     - setup missed, run stopped in DRC
     - 32.73
     - -0.013
     - not read
     - not read
   * - L18, S19
     - as L16
     - PASS, 28 checks, the run recorded
     - 33.35
     - +0.201
     - +0.045
     - 0.078% / 0.053%

The tree builder takes the root buffer for the first level of every branch and for its delay buffers as well, so L16 still has 119 size-16 buffers in the tree. L17 made them size 8 and saved another 0.62 mW, but its gated branches came out early against their registers, and the path from the input ``tap_load`` to the enable of the shadow tap gate ``u_taps.g_shadow[3].u_shadow_gate.u_gate`` missed setup by 0.013 ns at the slow corner. L18 is L16's settings again. Its final database is equal to L16's byte for byte, so S19 signs off the lane of L16.

Run L19 tried the size-8 root again with the lane's setup repair margin raised from 0.1 to 0.2 ns, in a copy of the repository on 4 threads, and its sign-off run S20 (in that copy, so the lock was not compared) passed every other check: 32.73 mW, setup +0.207 ns, hold +0.073 ns, IR 0.076%, clock network 3.41 mW. L19 is the better lane by 0.62 mW a lane, but the top of this record was already built on L18's views, and a lane with new views needs a new top placement and tree.

The lane's clock network now draws 4.01 mW (release 1.2: 8.02 mW): 176 size-4, 40 size-8 and 119 size-16 buffers, 6 to 8 levels deep (8 to 12 before). Register arrivals span 1.501 to 1.811 ns at the slow corner, and the skew is 0.309 ns (release 1.2: 0.167 ns). The hold repair added 157 delay cells (116), 0.14 mW. The worst setup path moved from the filter's products (``u_window.samples[19]`` to ``u_filter.product_ii[74]``, +0.085 ns in S14) to the input ``window_valid`` into the enable of the active tap gate (+0.201 ns). The worst hold path is still at an SRAM's BIST data input.

.. image:: dfe_lane_ir_release20.png
   :width: 600

The lane's IR map (S19) shows no local spot. The worst VDD point, 0.933 mV, is at the lane's east edge, where release 1.2's was (1.04 mV), and the worst VSS point is 0.635 mV at (1015.9, 196.6) um (release 1.2: 0.833 mV). The supply stage drew the same row straps as in release 1.2, with 13 via stacks under the TopMetal1 strip.

Top
---

The top is built on the lane of L18. Its grid stage (``flow/r20/pdn_top.tcl``) draws release 1.2's supply before placement: the TopMetal2 straps and TopMetal1 bridges of release 1.1's final grid, the ten taps with the VSS bus's openings and joints, and the rail feeds of the west strip and of the channel column at 2020 um. On release 1.1's floorplan its TopMetal2 and the VSS TopMetal1 and TopVia2 equal release 1.2's final database, shape for shape. The VDD TopMetal1 of the channel column starts 1.12 um further east, so that it keeps TopMetal1's spacing from the lane's outline, which the lane's abstract blocks on TopMetal1, and the column's 196 TopVia2 arrays move 1.03 um east with it. The taps pass the hand-off tap check, and the kit's TopMetal1, TopVia2, TopMetal2, slit and off-grid rules find nothing on a GDS of the grid alone. With no signal wire yet, a feed could reach every rail (235 of 235 in both channels), but its stacks then stood in front of the lanes' Metal3 pins at the channels' edges. Each lane pin's row across the channels is kept clear of stacks, and the feeds reach 179 of the channel column's 235 rails with 716 stacks and 195 of the west strip's with 780 (release 1.2: 182 and 196).

The floorplan (``flow/r20/floorplan_top.tcl``) lines the output ports up along the east edge at a pitch of 3.36 um from 695.52 to 1085.28 um, one group per symbol from north to south in the order of the lanes that feed them: each group's 24 ``symbol_iq`` bits in rising order, then its 5 ``symbol_point`` bits, with ``symbol_valid`` between symbols 1 and 2. The placement (``flow/r20/place_top.tcl``) moves the registers of the register file and of the BIST controller into two blocks under their pins after global placement and reports their distances:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (E6's placement)
     - global placement of T13
     - T13 after legalization
   * - ``u_regs``, registers below the north edge
     - 413.9 to 523.5 um
     - 129.1 to 238.8 um
     - 5.7 to 69.9 um
   * - ``u_regs``, distance of the register centre to its pins
     - 473.3 um
     - 190.3 um
     - 81.1 um
   * - ``u_mbist``, registers below the north edge
     - 240.0 to 580.2 um
     - 118.2 to 370.8 um
     - 5.7 to 58.6 um
   * - ``u_mbist``, distance of the register centre to its pins
     - 522.7 um
     - 312.7 um
     - 70.3 um

The placement trials on release 1.2's lane views decided that: holding the two units' registers fixed under their pins during global placement (P3) left the loop's slicer stage 0.16 ns and its lookup stage 0.38 ns worse before repair and -0.155 ns after it, and a second global placement from the first one's positions (P4) made both stages more than 1.4 ns worse. Moving the registers after global placement (P5) leaves the loop's placement as it is, and placement met +0.093 ns after repair on those views. A fence for the two units had made the placer diverge in run T3.

.. image:: bethel_dfe_loop_g15.png
   :width: 450

``scripts/loop_map.py`` on G15's database (3,022 loop registers, 37,374 cells of loop logic) shows the loop again in the south of the east region, as on E6 (``bethel_dfe_loop_e6.png``), but taller at its west side, up to about 1,300 um, and with the sums of ``u_feedback`` in eight or more groups from the west edge to the east edge of the region. The product words ring the lookups as before. Nothing in release 2.0's placement acts on the loop itself, so its shape is again the placer's.

Top clock tree
--------------

The top's tree is built below a size-16 root buffer in the row under the ``clk`` pin, placed before the tree so that the tree is balanced with it (``flow/r20/cts_top.tcl``), with size-8 trunk and size-4 leaf buffers. The tree builder takes the root buffer also for the first level of every branch and for its delay buffers: with a size-16 root (C16, on release 1.1's placement script and L16's views) the tree still held 945 size-16 tree buffers and 201 size-16 delay buffers. With a size-8 root (C17, on T13) those are size 8. Power at the tree stage, computed with sign-off's activity on the placement's wire estimate, against release 1.2's tree stage on the same basis:

.. list-table::
   :header-rows: 1

   * - run
     - top's own cells (mW)
     - clock buffers by name (mW)
     - register arrivals, slow (ns)
     - setup after the stage (ns)
     - hold buffers added
   * - release 1.2's tree stage (E6's line)
     - 70.75
     - 19.24
     - 0.499 to 4.033
     - +0.037
     - not counted
   * - C16
     - 67.33
     - 14.51
     - 0.504 to 5.255
     - -0.274
     - not counted
   * - C17
     - 65.45
     - 11.91
     - 0.545 to 5.171
     - -0.483
     - 1,299
   * - G15 (global route of C17)
     - 66.01
     - 11.91
     - 0.599 to 5.402
     - -0.706
     -

The trees came out 1.1 to 1.4 ns later than release 1.2's. The register tree is delayed behind the root buffer by a chain of 16 delay buffers (1.9 ns), which the tree builder adds to balance it with the gated branches (release 1.2's tree had 82 delay buffers in all, C16 201). The mean register arrival at the slow corner is 4.24 ns (release 1.2: 3.13 ns). The lanes' clock pins are hung at 2.70 to 2.82 ns, within 0.12 ns of their targets.

C17's hold repair, at the margin of 0.08 ns, added 1,299 delay cells and took setup from -0.152 to -0.483 ns. The worst paths after it were the APB read paths into ``u_apb.u_core_port.response_rdata``, through the register file's read multiplexer: the register file's registers had been moved north, and the multiplexer's 1,400 cells were left where global placement had put them, spread over 460 um. Run P6, in a folder of its own, takes those cells along with the registers (the cells whose outputs reach only the moved registers and the APB bridge's registers, 1,404 of them) and met placement at -0.001 ns. Its tree stage (4 threads, L18's views) ended at -0.263 ns with the APB paths met and the tap update's words (``u_taps.dfe_words``) worst.

G15 reads -0.706 ns (TNS -137.3 ns) after its repair, on the loop's slicer stage (``u_feedback.z_magnitude`` to the decisions and label copies of slicers 1 and 3), against -0.457 ns (TNS -49.3 ns) for release 1.2's layout at the same stage (G6), with no overflow and 5.63 m of wire. Its estimate of the top's own power is 66.0 mW, against 71.4 mW at sign-off for release 1.2. With the four lanes of L18 (133.4 mW) that is about 199.4 mW before routing, at the target of 199 mW and not under it, since release 1.2's top read 0.6 mW more at sign-off than at its tree stage.

Run V4 ran the repair's power recovery (``repair_timing -recover_power 100`` at the setup margin of 0.18 ns) on a copy of G15: it resized 913 cells for 0.35 mW, so downsizing after closure is no longer counted on in the plan.

Next build of the top
---------------------

The flow at dacccf7 held the next build's changes: the lane with a size-8 root and a setup margin of 0.2 ns (L19), and the placement that takes the register file's logic along (P6). P6's placement was taken out again after the trials below, so that the flow places the top as T13 did. It was tried in a copy of the repository on 6 threads, on L19's views. Placement (T14) met -0.033 ns, with the slicer stage at -0.811 ns before repair (T13: -1.214 ns). The tree stage (C19) ended at -0.312 ns (TNS -18.9 ns) with 520 hold cells (C17: 1,299), the tap update's words and the APB read paths worst, and 6 slew violations. Its global route (G16) stopped on congestion: 218 overflowing edges, every one of them in the north band from 2,009 to 2,441 um and from 1,620 to 1,771 um, where the moved units, the 1,398 cells taken along with them and the tap registers meet. The moved blocks are filled to 50% by their registers alone, so the logic taken along lands in the rows around them. The placement mode timing of T14 shows a second fault of the logic taken along: in the ``bist`` mode, the path from ``u_mbist.wait_q[0]`` to ``u_mbist.bist_enable`` misses by 3.188 ns, through two cells taken along that were set at the mean of their pins and left 0.46 pF apart, with a slew of 5.1 ns. The placement's repair works in the ``func`` mode, where case analysis holds that path, so nothing mended it (T13: -0.033 ns in both modes). A run with the blocks at 25% fill and the cells taken along padded by a site on each side (T15, in the same copy) met -0.016 ns in ``func`` and missed by 3.548 ns on the same ``bist`` path, and was stopped before its tree. The next step is to place the cells taken along by a global placement of their own, or only at the mean of the moved registers they feed, and to repair the placement in the ``bist`` mode too, then to judge the result at global route.

Detailed route
--------------

G15's detailed route (R6) ran beside these trials. It converged far more slowly than release 1.2's top: 37,266 violations after the first iteration, 2,082 after the fourth, 874 after the fifth, 628 after the eighth, 518 after the tenth and 337 after the eleventh, with later iterations spending most of their time on one thread, where release 1.2's line had 965 after the fourth, 22 after the sixth and 1 after the twelfth. The run was stopped there, with no routed database written. Its marker report after the tenth iteration puts 330 of the 337 markers from 2,200 to 2,420 um and from 1,600 to 1,780 um: Metal2 shorts between signal nets (163), and some on Metal3 and Metal4 and against the VSS rails. That is the corner just east of and below the moved register file, where the tap registers of ``u_taps`` and the branches of their gated clock stand. Counted on G15's database, the cells there fill 90 to 100% of the rows (the east region's mean is 66%): moving the registers into blocks after global placement had pushed the cells that stood there into the rows around them, and detailed placement packs them.

Rooms for the register file and BIST controller
-----------------------------------------------

The placement now keeps a room free for each of the two units before global placement, so that moving them in displaces nothing (``flow/r20/place_top.tcl``). The logic that goes with them is found from the netlist alone: each cell whose outputs reach only their registers, the APB bridge's registers or other such cells (1,245 cells), given to the unit that most of its neighbours belong to (1,025 to the register file, which takes the read multiplexer, and 220 to the BIST controller). Each room is sized for its unit's registers and logic at 55% fill and set in the rows under the unit's ports, west to east in the order of the ports' centres: the BIST controller's 137.8 x 68.0 um at x 2,036.6 um and the register file's 228.0 x 117.2 um at x 2,179.7 um. Hard placement blockages keep global placement out of the rooms and are removed after it. The registers are then spread evenly over their room's rows, and each cell of logic is set at the mean of the cells that it joins, held inside its unit's room, six times over, so that no cell is left in the middle of a long net as in T14.

Two trials on L19's views, in a folder of their own, decided it:

.. list-table::
   :header-rows: 1

   * - run
     - what moved
     - slicer / lookup stage before repair (ns)
     - placement (ns)
     - ``bist`` mode (ns)
     - cells
   * - T13 (release 2.0's first placement)
     - registers into blocks at 50% fill
     - -1.214 / -1.111
     - -0.033
     - -0.033
     - 72,069
   * - P7
     - registers into rooms at 55% fill, logic left in place
     - -1.006 / -1.274
     - -0.308
     - not run
     - 72,081
   * - P8
     - registers and their 1,245 cells of logic into rooms at 55% fill
     - -0.740 / -2.601
     - +0.142
     - +0.142
     - 71,414

P8 met placement with the fewest cells, and the ``bist`` mode gives the same worst slack as ``func``. The loop's two stages before repair moved by up to 1.5 ns between the three runs, although nothing in them acts on the loop: any change of the placement's inputs gives the loop another shape. After legalization the register file's registers lie 9.5 to 104.0 um below the north edge, 116.2 um from their ports, and the BIST controller's 5.7 to 77.5 um, 92.5 um from theirs.

The lane of L19 was rebuilt in the working checkout on the flow's 8 threads (L20). Its final database is equal to L19's (4 threads) byte for byte, and so are its views, and the top's placement on L20's views in the flow (T16, 8 threads) reports the same figures as P8.

Top on the rooms
----------------

T16 places the top as P8 did, on L20's views. Its tree stage (C20) hangs the lanes' clock pins 0.011 to 0.164 ns from their targets and ends at -0.369 ns (TNS -5.985 ns) on the loop's lookup stage, with 1,416 hold cells (C17: 1,299) and hold +0.056 ns at the fast corner. The APB read paths, C17's worst at -0.483 ns, read +0.372 ns at the tree stage on the placement's wire estimate. The tree reaches the registers from 0.662 to 5.294 ns at the slow corner, again behind the chain of delay buffers at the root (18 in a row, 1.9 ns, on the worst path's launch clock).

Global route (G17) found no overflow, with 5.95 m of wire. Before its repair the stage read -1.369 ns on the APB read path into ``u_apb.u_core_port.response_rdata[5]``, whose cells run back and forth between 2,220 and 2,586 um through the rows east of the register file's room; the repair took it off the list of the 20 worst paths. After the setup repair the stage read -0.572 ns, and after the hold repair (231 cells) and its legalization (35.0 um at most, 26,162 um in all) -0.716 ns (TNS -193.6 ns), on the loop's lookup stage from the label copy ``g_slicer[0].u_slicer.g_copy[1]...label[14]`` to ``u_feedback.z_magnitude[59]``, with the slicer stage of slicer 1 next at -0.703 ns and the gradient word ``u_taps.g_gradient_word[2].word[23]`` at -0.675 ns. On the worst path the label copy is clocked at 4.925 ns and the sum register at 4.137 ns, so 0.79 ns of skew works against the lookup stage, of which common path pessimism removal gives back 0.29 ns. The tree stage's useful skew moved the label copies late for the slicer stage, and both stages of the loop now miss by about the same amount, so the loop's two stages together are longer than two cycles with their margins: skew can no longer help, only a shorter loop.

.. image:: bethel_dfe_loop_g17.png
   :width: 450

The loop map of G17 (3,022 registers, 37,380 cells of loop logic) shows the loop in the south of the east region as on G15, with the sums of ``u_feedback`` in a tall lobe at the region's west side up to about 1,300 um and in small groups across the region, and the slicers and label copies spread among the product words. The rooms did not act on the loop, and its shape is again the placer's. The placer's estimate of the top's own power on G17, with sign-off's activity, is 65.93 mW (G15: 66.01 mW), of which 11.10 mW in the cells named as clock buffers (G15: 11.91 mW). With the four lanes of S21 (130.94 mW) that is 196.9 mW before routing.

Detailed routing of G17 (R7) was started with the loop short by 0.716 ns, as E6's line was started at -0.457 ns and closed by the final stage's ECO rounds, so that the routed top gives the block's power on the virus workload, its hold, port skew and IR drop at sign-off, and shows whether the rooms let detailed routing converge.

R7 converges about as slowly as R6: 37,913 violations after the first iteration, 19,950 after the second, 18,738 after the third, 2,589 after the fourth, 1,502 after the fifth, 1,111 after the sixth, 871 after the seventh, 657 after the eighth and 415 after the ninth (R6: 37,266, 18,906, 17,658, 2,082, 874, 813, 767, 628 and 524; release 1.2's line: 35,331, 17,497, 15,665, 965, 63, 22, 18, 18 and 5), mostly Metal2 shorts and spacing again (736 shorts and 345 spacing markers of 1,502 after the fifth). The rooms took the 90 to 100% rows out of the north band, and G17's cells fill no more of any 40 um square than release 1.2's global route did (11 squares at 100% or more, against 28), so the crowded rows beside the moved register file were not the only cause of R6's slow convergence; from the sixth iteration on, R7 loses 22 to 37% of its markers an iteration, where release 1.2's line lost 93% in its fifth. After its eleventh iteration R7 had 165 markers, and its marker report puts 155 of them from 2,200 to 2,500 um and from 1,600 to 1,800 um, in the north band again: Metal2 spacing (82) and Metal2 shorts (77) around the register file's room, most of them (90) in the strip from 2,400 to 2,500 um east of it, where global placement had packed the cells that it kept out of the room (rows there filled to 97 to 108% at the tree stage), and below the room. The same 300 by 200 um of the north band, where the APB and JTAG pins, the APB bridge, the register file and the tap registers of ``u_taps`` meet, holds the markers that stay in both runs. R7 went on to 96, 51, 51, 28, 28 and 23 markers after its seventeenth iteration, and was still running at the end of the session, so the top of release 2.0 has no routed database, no extraction and no sign-off yet.

