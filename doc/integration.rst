Bethel-DFE Integration Notes
============================

These notes tell you how to place Bethel-DFE in the demodulator chip: clocks, resets, pins, supply, views and the checks that stand behind them. The function is given in the Bethel-DFE Specification, and the ports and registers in the Bethel-DFE Interface.

Clocks
------

Drive ``clk`` from the sample clock divided by eight, so that the sample bus, the symbol bus and ``clk`` share one phase. Every data port is timed to ``clk`` at the pins, with the budgets below counted from the mean clock arrival at the block's registers. ``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
   * - ``sample_valid``, ``sample_data``
     - west
     - input delay up to 3.0 ns
   * - ``symbol_valid``, ``symbol_iq``, ``symbol_point``
     - east
     - output delay up to 3.8 ns, 20 fF load
   * - APB, JTAG, scan
     - north
     - 45% of the clock period, input and output

All ports are modelled with an ``sg13g2_buf_2`` driver and a 10 fF load unless stated.

Resets
------

Hold each reset low for at least 200 ns with all three clocks running, and hold ``tms`` at 1 while ``trst_n`` rises. The resets may come in any order. The block accepts samples from the third ``clk`` edge after ``rst_n`` rises. An APB access that starts less than three ``pclk`` cycles after ``rst_n`` rises ends with ``pslverr``.

Test
----

Scan is inserted by the block's own flow. There are nine chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``. Shift at 25 MHz with ``test_mode`` and ``scan_en`` at 1. The TAP is not scanned. Memory BIST is started over APB or JTAG and runs at the core clock in about 5,140 cycles.

Supply
------

The block is fed only from the south edge. Connect the chip's core ring to the two TopMetal2 buses along the south edge at five taps per rail. The static drop limit inside the block is 1.6% of the supply at the power-virus workload's power (2% at 1.25 times that power), shared as 1.0% for the top and 0.6% for each lane.

Floorplan
---------

The die is a 1.6:1 rectangle with the long side east-west. The four lanes are stacked north to south, ``u_lane0`` at the north, all in R0. The west strip holds the ingress, and the east region holds the rest of the top's logic, with the register file, BIST controller and TAP meant for its north end. The sizes follow from the trial synthesis (commit 69ef5de, runs L4 and T4):

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derived from
   * - lane core area
     - 762,210 um2
     - 288,930 um2 of placed cells (267,528 synthesized plus 8% for placement repair) and 115,041 um2 of SRAMs at 53%
   * - lane core
     - 1926.72 x 393.12 um (104 rows)
     - the core area at the width that makes the die 1.6:1
   * - lane die
     - 1936.32 x 408.24 um
     - the core and its edge rows
   * - channels between lanes
     - 22.68 um
     - 20 um rounded up to whole rows (at most 30 um)
   * - die height
     - 1780.38 um
     - four lanes, three channels, 41.6 um south margin for the supply buses and 37.8 um north margin for the pin escapes
   * - die width
     - 2848.32 um
     - 1.6 times the height
   * - west strip
     - 60 um, then a 20 um channel
     - the ingress registers and the window fan-out, with the strip's placement density capped at 35%
   * - east region
     - 812 um
     - what remains; 823,924 um2 of top cells fill it to 57.6% before placement and 62.7% after repair

Inside a lane, the two SRAMs sit side by side against the north edge in the east half (at x = 1051.2 and 1491.4 um), pins facing south, with a 20 um halo. The window enters on the west edge and every other lane port is on the east edge, ``clk`` at its middle.

Views
-----

The lane is built to GDS. From the routed and extracted lane the flow writes its LEF abstract and its Liberty views at the slow, typical and fast corners, one corner per session, which the top reads, together with the lane's final netlist, SPEF and GDS. The top is built to GDS as well. After its detailed route, an ECO on the extracted wires sizes cells, adds hold buffers and reroutes its longest clock branches at double width and spacing (``make bethel_dfe-final``). Its final database, GDS, netlist and SPEF are ``6_final.odb``, ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` in the top's build folder.

``make handoff`` collects the views of the finished block in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bethel_dfe.gds``
     - the top's layout with the four lanes merged in
   * - ``bethel_dfe.lef``
     - abstract of the top, with the supply pins on TopMetal2 along the south edge and every routing layer blocked over the block
   * - ``bethel_dfe_slow.lib``, ``bethel_dfe_typ.lib``, ``bethel_dfe_fast.lib``
     - timing views, each written in a session that loads only its corner
   * - ``bethel_dfe.v``
     - the lane's and the top's final netlists in one file
   * - ``bethel_dfe.spef``, ``dfe_lane.spef``
     - the extracted wires of each level, at the kit's nominal rules
   * - ``bethel_dfe.sdc`` and ``bethel_dfe_func.sdc``, ``bethel_dfe_bist.sdc``, ``bethel_dfe_shift.sdc``
     - the constraints shared by every mode, with fixed reference registers for the port budgets, and those of each mode

The timing views carry the clocks and the functional case of ``bethel_dfe_func.sdc``, with propagated clocks on the routed wires at sign-off's capacitance scale for each corner. Port delays, drivers, loads, uncertainty and derating are left out, so apply your own. The arcs count from the clock pins, and each view gives the clock tree's insertion delay (1.65 to 2.84 ns for ``clk`` in the slow view of run E6). In the project's constraints, the port budgets count from the mean clock arrival at the block's registers through ``at_mean_arrival``, a procedure of the sign-off command's SDC library. The hand-off copy of the shared SDC needs no such library. Each call is replaced by the register that the procedure picks on the routed block with all three corners loaded (``u_table.product_words[207]`` for ``clk`` in run E6), given as the ``-reference_pin`` of the port delays, and the clocks are set propagated. ``make handoff`` then times the functional mode once with each SDC at the slow, typical and fast corners and fails if the worst slack through the input or the output ports differs by more than 1 ps. Note that the sign-off command loads one corner at a time and can pick a different register at each corner (``product_words[1473]`` at slow in run S8), so its port slacks can differ from the hand-off SDC's by the spread of those registers' clock arrivals.
 The top's placed timing figures are estimates that rest on the lane's views and an ideal clock at the top; its routed figures come from the sign-off command on the final layout. The README's table names the run behind each figure and says what is not yet signed off.
