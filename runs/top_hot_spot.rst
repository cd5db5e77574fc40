Top Hot Spot
============

The top's IR map of run S7 (figures equal in S8) shows one local spot on VDD. Its worst drop, 6.795 mV (0.566%), lies at (2037, 1157) um on the east region's west edge, among the clock buffers ``clkbuf_3_2_0_clk_regs`` and ``clkbuf_3_3_0_clk_regs`` (both ``sg13g2_buf_16``) and, 60 um further south, ``clkbuf_6_17_0_clk_regs``. Around the spot the drop is about 5.5 mV. The VSS map has no such spot: its worst drop, 8.219 mV (0.685%) at (2838, 1546) um, ends a smooth rise from the south edge to the north-east corner, set by the north-south TopMetal2 straps that carry the current from the five taps on the south edge.

The cause of the VDD spot is a missing strap column. The grid places the columns of each net 100 um apart (VDD at x = 20 + 100k um, VSS 25 um east of each), and the VDD column at x = 2020 um falls in the 20 um channel between the lanes and the east region. It has no TopMetal1 beneath, so the grid stage leaves it out (``grid: VDD column at 2017.00 um skipped, no TopMetal1 beneath`` in the stage log). The east region's first 84 um, from its west edge at 2036.6 um to the VDD column at 2120 um, are then fed only through the Metal1 rails from the east, and the clock buffers at that edge draw the most current there.

Study on copies of E6
---------------------

Before any stage was run again, the fix was tried on copies of E6's final database, each measured by the sign-off command's IR check alone (``signoff run signoff/bethel_dfe.toml --only ir -D build=COPY``), which also repeats the power run on the same netlist (every instance's power equal to S8's, 0.183 W in all). The copies ignore the signal wires that the added metal crosses, so they estimate the drop and nothing else.

.. list-table::
   :header-rows: 1

   * - run
     - copy of E6
     - VDD worst drop
     - VSS worst drop
   * - S8
     - none (sign-off run)
     - 6.795 mV (0.566%) at (2037, 1157) um
     - 8.219 mV (0.685%) at (2838, 1546) um
   * - H1
     - every shape of the VDD column at 2120 um, rails apart, copied to 2070 um
     - 5.561 mV (0.463%) at (2676, 1368) um
     - 8.219 mV (0.685%), unchanged
   * - H2
     - every north-south TopMetal2 strap drawn again 20 um wide over the 16 um one
     - 9.604 mV (0.800%) at (2037, 1157) um
     - 7.645 mV (0.637%) at (2829, 1546) um
   * - H3
     - H1 and H2 together
     - 9.084 mV (0.757%)
     - 7.645 mV (0.637%)

H1 clears the spot. The VDD map then rises smoothly to the north-east, like the VSS map, and its worst drop falls by 1.23 mV. H2 lowers the VSS drop by 0.57 mV, but its VDD drop rises by 2.8 mV at the old spot, which added metal cannot cause. The solver evidently did not treat the wide shape drawn over the narrow one as one strap, so H2 and H3 are no evidence either way, and widening was not pursued. The VSS drop is a gradient over the whole east region, not a local spot, and stays within the top's 1.0% share.

``make bethel_dfe-grid-study`` repeats H1 with ``flow/scripts/grid_top.tcl``, which finds every planned column of a net that has no TopMetal2 strap, moves it half a pitch into the rows beside it where it stays 25 um from every other column, and copies the net's nearest column in those rows to that place (``grid: VDD column at 2020.00 um left out, 1610 shapes of the column at 2120.00 um copied to 2070.00 um``). It gives H1's figures again in 9 minutes, 5.561 mV on VDD and 8.219 mV on VSS (6.951 and 10.274 mV at 1.25 times the power). Its map is ``bethel_dfe_ir_column.png``, beside ``bethel_dfe_ir.png`` from run S7, the map before the hot-spot work.

Routed attempt
--------------

The first attempt on the real layout added the column in the clock-tree stage, right after E6's placement was read, so that the placement stood as it was. The stages from the clock tree to the GDS were run again by ``make bethel_dfe-final`` in a clone of the repository with that change (the stages before it were taken from E6's build folder, as their inputs were unchanged). It took 2 hours 57 minutes on 8 threads.

The clock tree came out equal to E6's (the same summary, setup +0.037 ns at the slow wire load). Global routing (G7) then saw the column's vias on Metal2 to Metal5 and routed 0.1% more wire, and from there the layout took its own course:

.. list-table::
   :header-rows: 1

   * - stage
     - E6's line (G6, R3, E4, E6)
     - with the column (G7, R4, E7, E8)
   * - global route, setup (slow)
     - -0.457 ns, TNS -49.3 ns
     - -0.477 ns, TNS -61.8 ns
   * - detailed route, extracted setup (slow)
     - -0.133 ns, TNS -1.55 ns
     - -0.108 ns, TNS -1.08 ns
   * - first ECO round: estimate, then extracted
     - +0.073 ns, then -0.059 ns
     - +0.083 ns, then -0.138 ns
   * - second ECO round: estimate, then extracted
     - +0.101 ns, then +0.027 ns (59 nets routed again)
     - +0.062 ns, then -0.099 ns (193 nets routed again, TNS -0.668 ns on 10 endpoints)
   * - hold at the fast corner after the second round
     - +0.022 ns
     - +0.050 ns

The attempt missed setup. Its worst path runs from the label copy ``g_slicer[2].u_slicer.g_copy[3].g_register.u_label.label[25]`` to ``u_feedback.z_magnitude[11]``, the decision-feedback loop that limits every run of the top. Both ECO rounds met timing on their own estimates and lost 0.22 and 0.16 ns when the changed nets were routed again and extracted, where E6's line had lost 0.13 and 0.07 ns, and E1, E2 and K1 more (see the Top Closure record). The grid change is therefore not in the flow, and the final database stays E6, with the spot. No sign-off run was made on E8.

Grid for every clock gate open
------------------------------

Sign-off's power run now averages the workload over its steady 2,486 cycles (the Power-virus workload section of the test vectors' notes), and the top measures 192.4 mW there, with VDD 7.54 mV (0.628%) and VSS 9.44 mV (0.787%) on E6. With every event-driven clock gate running every cycle (``scripts/open_gates_ir.py``), the top's power is 294.2 mW, and its drop scaled to that power is VDD 0.960% and VSS 1.202%, which misses the top's 1.0% share. So the grid had to carry about a quarter more current per millivolt.

The drop of E6 was split by part with the solver's own grid deck, solved again in ngspice (within 1 uV of the sign-off voltages):

.. list-table::
   :header-rows: 1

   * - part
     - VSS (worst 9.44 mV at (2838, 1546) um)
     - VDD (worst 7.54 mV at (2043, 1097) um)
   * - south bus, from the tap to the strap's foot
     - 2.94 mV (31%)
     - 1.94 mV (26%)
   * - crossing to the bus: for VSS one 12-cut TopVia2 array and 30 um of 6 um TopMetal1 under the VDD bus
     - 1.77 mV (19%)
     - 1.43 mV (19%), see below
   * - TopMetal2 strap, south end to the worst row
     - 3.90 mV (41%)
     - 2.40 mV (32%)
   * - via stack and Metal1 rails to the pin
     - 0.83 mV (9%)
     - 1.77 mV (23%), the channel spot

The study also found a fault in how the IR solver models a TopMetal2 strap that meets its bus on the same layer. The solver merges the two shapes and links their nodes by nearest neighbour, which gave every VDD strap on E6 a false link of 1.585 ohm from its north end to the bus and joined the nine straps outside the lane column to the bus only through TopMetal1. The VDD figures of E6 are therefore not exact, and the reading of H2 above, that the wide shape was not merged with the narrow one, is probably wrong. The new grid has no such junction.

The grid stage now draws the TopMetal2 straps 20 um wide, which leaves the 5 um that wide TopMetal2 needs (TM2.bR) between a VDD and a VSS strap 25 um apart, and widens a strap by 9 um more on the side of a neighbour 50 um or more away (29 um stays under the 35 um at which TopMetal2 needs slits). Every strap, VDD as well as VSS, stops 4 um short of the VDD bus and reaches its own bus over a TopMetal1 bridge 20 um wide, with TopVia2 arrays of at most 5 x 5 cuts in both overlaps. The bridges carry no via stack down to the signal layers, so the routing resources stay as they were. The kit's DRC tables for TopMetal1, TopVia2 and TopMetal2 gave no marker on the new grid drawn alone. The kit deck's TM2.bR rule never fires, even on a test layout that breaks it, so the 5 um spacing rests on the grid script's arithmetic and a region check of its own. The 4 um gap between the two buses, which is unchanged, is below that recommended spacing.

Run H4 is the grid study (``make bethel_dfe-grid-study``, ``flow/scripts/grid_top.tcl``) on E6 with the moved column and the new TopMetal2 grid, measured by sign-off's IR check at the same power:

.. list-table::
   :header-rows: 1

   * - copy of E6
     - VDD at 192.4 mW
     - VSS at 192.4 mW
     - VDD at 294.2 mW
     - VSS at 294.2 mW
   * - none (power window, before the change)
     - 7.54 mV (0.628%)
     - 9.44 mV (0.787%)
     - 0.960%
     - 1.202%
   * - moved VDD column (H1 again)
     - 6.37 mV (0.531%)
     - 9.44 mV (0.787%)
     - 0.811%
     - 1.202%
   * - moved column and new grid (H4)
     - 5.58 mV (0.465%)
     - 5.92 mV (0.493%)
     - 0.711%
     - 0.754%

The figures at 294.2 mW scale the drop with power, which assumes that the added current is spread like the rest. After the change the south buses carry about half of the worst drop on each net.

What was not done
-----------------

The changes above (the moved column, the new TopMetal2 grid, the padded tree buffers) are in the flow, but the top has not yet been built to GDS and signed off with them: E6 remains the signed layout, with the spot. The clock buffers were spread by padding in the tree stage, but their effect on the map is only measured once the top is built again.

The TopMetal2 grid on the signed layout
---------------------------------------

The top routes its signals on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the supply. The new TopMetal2 grid of the study above, with its TopMetal1 bridges, adds no via below TopMetal1, so it can be drawn on a routed database without moving a cell or a signal wire. Since no top with the moved column has met setup, the signed layout takes the grid alone: the final stage of the top now runs ``flow/scripts/grid_top.tcl`` without the column move after its two ECO rounds. It keeps the database of the last round as ``6_eco2.odb``, which came out equal to E6's final database byte for byte in run E9 and again in the release run S11, removes the TopMetal2 straps, their TopVia2 arrays and the bus pins, and draws the straps 20 um wide, 29 um where the neighbour is 50 um or more away, each stopping 4 um short of the VDD bus and joined to its own bus over a 20 um TopMetal1 bridge with TopVia2 arrays of at most 5 x 5 cuts (``grid: VDD has 28 TopMetal2 straps redrawn and 67654 TopVia2 cuts``, ``VSS has 29 ... 70014``). The straps then cover 27.9% of the die width on VDD and 29.5% on VSS, against 15.7% and 16.3% before.

The stage checks that no bridge lies within TopMetal1's spacing (1.64 um) of the other net's TopMetal1, the lanes' supply pins included, and stops if one does (``grid: 57 TopMetal1 bridges, 0 within TM1.b of the other net``). ``make bethel_dfe-grid-fault`` shows it stopping on a copy of the top with a VDD box 1 um from a VSS bridge (``grid: VSS bridge at 45.00 um lies within TM1.b of VDD TopMetal1 at (56.00 3.78 58.00 13.78) um``). The first build of the stage (E9) wrote special wires that the removal had emptied to the DEF as bare ``+ ROUTED`` statements, and the GDS stream stopped on them (``RuntimeError: Not a floating-point value: TopMetal1``); the stage now removes empty special wires.

Run H5 measured the redrawn grid on a copy of E6 before it went into the flow: VDD 6.21 mV (0.517%) at (2046, 1157) um and VSS 5.92 mV (0.493%) at (2829, 1546) um. The release run S11 then measured the same figures on the built layout, at 221.0 mW with each lane at 37.42 mW. The VDD spot at the east region's west edge stays, since its cause, the column that the channel leaves out, is not moved on the signed layout. The sign-off figures of the release run are in the IR Drop Before and After the Hot-Spot Work record.

Feeding the channel column on the signed layout
-----------------------------------------------

The VDD spot needs current into the east region's first 84 um, and the column that would carry it falls in the channel. A column in the channel can still feed those rows if their rails reach it. The channel holds no cell and no Metal1, so each VDD rail that ends at the east region's west edge can be carried on Metal1 into the channel, and a via stack there can join it to a TopMetal1 strip in the channel. Metal2 to Metal5 in the channel carry the lanes' wires to the east region, so the stacks have to fit between them.

The final stage now does that before the redraw (``GRID_FEED_CHANNELS=1``, ``flow/scripts/grid_top.tcl`` with the procedures of ``flow/scripts/feed.tcl``). For every planned column of a net that has no TopMetal2 strap, it takes the net's rails that end within half a pitch east of it, draws TopMetal1 from the column's planned west edge to 3.6 um short of the rows (2017.0 to 2033.0 um, over the height of the fed rails), and on each rail looks for up to four places, 1.5 um apart, under that TopMetal1 and at least 1 um from the lanes, where a stack of two-cut arrays from Via1 to Via4 and one TopVia1 cut keeps 0.25 um from every signal wire and via on Metal2 to Metal5. Each fed rail is carried on Metal1 to its westmost stack. The pads are 0.61 to 0.70 um wide, Metal3's 0.70 x 0.21 um meets the minimum area, and Metal5 takes the TopVia1 enclosure (0.70 x 0.62 um). A TopMetal2 stub over the column then lets the redraw draw its strap like any other, 29 um wide from 2001 to 2030 um, and the VSS strap at 2045 um, which was widened by 9 um to the west while no VDD strap stood beside it, is now widened to the east (2035 to 2064 um). The stage stops if the column's TopMetal1 comes within TM1.b of the other net, and ``make bethel_dfe-grid-fault`` now shows that check stopping on a copy with a VSS box on the column (``grid: VDD column TopMetal1 at 2020.00 um lies within TM1.b of VSS``) as well as the bridge check on its own copy.

Of the 235 VDD rails beside the channel, 182 found room for at least one stack, with 453 stacks in all (``grid: VDD column at 2020.00 um fed in the channel, 182 of 235 rails with 453 via stacks``). The other 53 stay fed from the east as before. In 44 of them a Metal3 or Metal5 wire runs over the rail across the whole width that the stacks may take, and in the other 9 the gaps on different layers do not line up. Nothing is moved or rerouted, and the database of the last ECO round is again E6's final database byte for byte (run E13).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - VDD worst drop
     - VSS worst drop
   * - H5
     - copy of E6 with the redrawn grid (release 1.0's layout)
     - 6.21 mV (0.517%) at (2046, 1157) um
     - 5.92 mV (0.493%) at (2829, 1546) um
   * - H6
     - copy of E6 with the channel feed and the redrawn grid
     - 5.53 mV (0.461%) at (2843, 1459) um
     - 5.96 mV (0.497%) at (2838, 1546) um

With the feed the VDD map rises smoothly from the south buses to the north-east corner, like the VSS map, and no local spot is left at the east region's west edge. The worst VSS drop reads 0.04 mV higher, at a point 9 um further east; the only change to VSS is the side to which its strap at 2045 um is widened. Before the stage went into the flow, the channel was cut out of the streamed GDS of H6 and of release 1.0 (x from 1995 to 2065 um over the die's height) and checked with the kit's back-end rule tables, the ones that sign-off runs: both gave the same 1,339 markers, every one of them a shape cut at the window's edge, so the feed added none.

.. image:: bethel_dfe_channel_feed.png
   :width: 480

The picture shows the channel at (2010 to 2050, 1140 to 1165) um: the lane's edge at the left, the column's TopMetal1 and TopVia2 arrays, the rails carried into the channel with their stacks, and the east region's first cells at the right.

Run S12, the top's whole sign-off run on E13 and the lane of L13, passed 30 checks, DRC among them with 0 markers, and failed routing on one short (``VDD to the obstruction of u_lane3 on TopMetal1 at 2013.305 42.625 um``). The redraw stops a bridge 2 um short of the lanes when its column lies under the lanes' column, but it tested the column's 6 um width, and the new column's 20 um bridge at 2020 um reached 6.6 um into the southern lane's outline, which the lane's abstract blocks on TopMetal1. The real lane has no TopMetal1 there, so DRC passed, but the test now takes the bridge's own width. A copy with the fix passed sign-off's routing check, and the release run S13 builds it. It measured VDD 5.55 mV (0.462%) at (2838, 1460) um and VSS 5.96 mV (0.497%) at (2838, 1546) um at 221.0 mW, with SIGNOFF PASS at both levels (see the Clean Rebuild record).

The lane's spots
----------------

The lane's VDD spot beside the SRAM halo has the same kind of cause: 21 VDD rails end at the halo at 1031.04 um, while the VDD strap at 1036.84 to 1042.84 um runs on inside the halo, so they are fed from the strap 91 um to the west. The lane's final stage now carries each such rail on Metal1 into the halo and joins it to the strap by the same stacks wherever they fit (``flow/scripts/feed_lane.tcl``): 18 of the 21 rails found room, with 54 stacks (``feed: VDD has 18 of 21 rails cut by a halo fed with 54 via stacks``). The lane's timing views written from the fed lane equal L7's byte for byte (LEF, Liberty at three corners, netlist), so the top's stages and their stamps are unchanged. Run L13, the lane's whole sign-off on the fed lane, gives SIGNOFF PASS with 29 checks passed, setup +0.085 ns and hold +0.004 ns, and the lane's VDD drop falls from 1.300 mV at (1025, 246) um to 1.17 mV (0.098%) at (997, 193) um, among the clock tree's delay buffers, which is where the hot-spot variant's lane (L11) put it too.

The VSS spot below the SRAMs is not fed in the release. Its row holds the SRAMs' clock buffers halfway between two VSS straps, and the cure is a Metal5 strap over the row's rails, tied down to them, which ``make dfe_lane-row-strap-study`` lays on a copy of the lane wherever Metal5 is clear (run L14: 8 pieces, 697 um, 32 ties on VSS and 6 pieces, 857 um, 75 ties on VDD). It clears the spot (VSS 0.833 mV at (1620, 151) um, against 0.984 mV at (1207, 235) um), but the straps add capacitance to wires that they cross or run beside, and the slow view written from the copy differs from the lane's in 17 lines, by up to 4.02 ps (first read here as 0.11 ps, which a later comparison of the same view did not confirm). The top was placed, clocked and routed on the lane's views, and its stages take them by content, so the study's lane would mean building the top again. The spot stays in release 1.1, at a seventh of the lane's 0.6% share. Release 1.2 clears it by an ECO (see the ECO for Chip Integration record).
