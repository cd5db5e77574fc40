Bethel-DFE Integration Notes
============================

Bethel-DFE is delivered as one hard block, ``bethel_dfe``, of 2848.32 x 1780.38 um. It holds the four lanes with their eight SRAMs and the top's own logic, and it sits between timing recovery and the LDPC decoder, one per chip. These notes tell you how to place it in the demodulator chip and what it expects from the chip around it. The function is given in the Bethel-DFE Specification, and the ports and registers in the Bethel-DFE Interface.

Every figure belongs to the databases of release 1.4 and names the run that measured it. Release 1.4 is release 1.3 with the top's ``VDD`` bus moved 1 um north, 5 um from the ``VSS`` bus, as the kit's rule TM2.bR asks of TopMetal2 lines wider than 5 um side by side, and the ``VDD`` taps carried up to it. Release 1.3 is an ECO on release 1.2's databases, which are themselves an ECO on release 1.1's: the top's E6 (placement, clock tree, routing and ECO rounds) with the channel feed and redrawn TopMetal2 grid, the lane of run L7 with the feed of the rails that its SRAM halo cuts, and release 1.2's supply metal (Metal5 straps and a TopMetal1 strip in the lane, the ten supply taps, the joints of the VSS bus and the west strip's feed at the top). Release 1.3 changes the TAP link's BIST status crossing at the top (60 cells added beside the TAP, 25 flops renamed, every other cell in place) and writes the lane's timing views at each corner's wire capacitance scale. Figures of release 1.2's runs (S14, S15, S16), of release 1.3's and of earlier runs still hold where the later releases changed nothing that they measure; the tap and joint currents below are S15's, on taps 1 um shorter. Run names refer to the table of the Bethel-DFE Runs.

Ports in use
------------

In normal operation you present eight complex samples in every ``clk`` cycle on the west edge and take four equalized symbols in every cycle from the east edge. A control processor sets the block up over APB, and the memory test is started over APB or JTAG.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - connect to
   * - ``sample_valid``, ``sample_data[127:0]``
     - west
     - ``clk``
     - timing recovery, eight T/2 samples per cycle
   * - ``symbol_valid``, ``symbol_iq[95:0]``, ``symbol_point[19:0]``
     - east
     - ``clk``
     - LDPC decoder, four symbols and labels per cycle
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - north
     - ``pclk``
     - control processor (AMBA 3 APB)
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - north
     - ``tck``
     - chip test controller or tester
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - ``clk``, chain 8 ``pclk``
     - tester (hold ``scan_en`` and ``test_mode`` at 0 in functional use)
   * - ``clk``, ``pclk``, ``tck``, ``rst_n``, ``presetn``, ``trst_n``
     - north
     -
     - clock sources and resets

The latency is fixed at 8 cycles for all four symbols, whatever the traffic, and ``symbol_iq`` and ``symbol_point`` hold their last values while ``symbol_valid`` is low. The testbench's workload run in S8 measured 8 cycles and 532.06 MBd, and every testbench run also passes on E6's final netlist (S8). ``paddr[1:0]`` and ``pwdata[31:20]`` are not read by the block, so you can tie them.

Clocks and modes
----------------

Drive ``clk`` from the sample clock divided by eight, so that the sample bus, the symbol bus and ``clk`` share one phase. ``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. Each clock is timed with 0.23 ns of setup and 0.05 ns of hold uncertainty, and your clock source's jitter must fit within them.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func`` and ``bist``
     - period in ``shift``
     - mean arrival at the registers, slow / typical / fast (S8)
     - insertion delay in the slow timing view (``make handoff`` on E6)
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns (25 MHz)
     - 3.126 / 1.966 / 1.321 ns
     - 1.648 to 2.836 ns
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.542 / 0.343 / 0.225 ns
     - 0.270 to 0.280 ns
   * - ``tck``
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - 0.808 / 0.510 / 0.341 ns
     - 0.497 to 0.684 ns

The arrivals of S8 include the driver that the constraints put on every input (``sg13g2_buf_2``). The timing views have no driver, so their insertion delays are shorter. ``clk`` presents 187.5 fF at its pin in the slow view, and its net inside the block is 976 um long.

The block has three timing modes, told apart by case analysis:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST run register (``bist_enable_q``)
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - equalizing
   * - ``bist``
     - 0
     - 0
     - 1
     - memory BIST at 133 MHz
   * - ``shift``
     - 1
     - 1
     -
     - scan shift at 25 MHz

Timing is signed off at three corners with 5% early and late derates on cells and wires. The wire capacitance of the extraction is scaled per corner as the sign-off command does it.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's only fast SRAM view)
     - 0.88 times nominal

Floorplan
---------

The die is a 1.6:1 rectangle with the long side east-west. The four lanes are stacked north to south, ``u_lane0`` at the north, all in R0. A west strip holds the ingress, and an east region holds the rest of the top's logic. The lanes use Metal1 to Metal5 for signals and TopMetal1 for their supply straps. The top routes signals up to Metal5 (TopMetal1 carries no signal wire) and keeps TopMetal2 for power. The sizes follow from the trial synthesis (commit 69ef5de, runs L4 and T4), and E6 keeps them:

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
     - what remains. The top's cells fill it to 59.2% by the floorplan stage's estimate and to 73.9% of its rows in E6 (floorplan check)

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_lane0``
     - 80.16, 1334.34
     - R0
   * - ``u_lane1``
     - 80.16, 903.42
     - R0
   * - ``u_lane2``
     - 80.16, 472.50
     - R0
   * - ``u_lane3``
     - 80.16, 41.58
     - R0

Inside a lane, the two SRAMs sit side by side against the north edge in the east half (at x = 1051.2 and 1491.4 um in the lane), pins facing south, with a 20 um halo. The window enters on the lane's west edge and every other lane port is on its east edge, ``clk`` at its middle. In E6 the register file's flip-flops lie 416 to 525 um and the BIST controller's 242 to 582 um below the north edge, not at the east region's north end under their pins, because a fence for them made global placement diverge (run T3).

Pins
----

Every signal pin lies on the die edge. The table gives each edge as read from E6's database. The exact rectangles are in the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and size
     - extent
   * - west
     - 129: ``sample_data``, ``sample_valid``
     - Metal3, 0.40 x 0.40 um
     - y = 122.64 to 1661.52 um
   * - east
     - 117: ``symbol_valid``, ``symbol_iq``, ``symbol_point``
     - Metal3, 0.72 x 0.20 um, 0.84 um pitch
     - y = 841.68 to 939.12 um, around the middle of the edge
   * - north
     - 111: clocks, resets, APB, JTAG, scan
     - Metal2, 0.20 x 0.72 um, 0.96 um pitch
     - x = 2037.12 to 2128.32 um and 2830.08 to 2843.52 um, over the east region
   * - south
     - ``VDD``, ``VSS``
     - TopMetal2 buses
     - see Supply and IR drop

The samples are spread down the west edge in the order of the lanes that read them, so that each group of 16 bits sits beside its lane. Within a group bit 15 is northmost, at a pitch of 3.36 um.

.. list-table::
   :header-rows: 1

   * - west pins
     - y (um)
     - beside
   * - sample 0, ``sample_data[15:0]``
     - 1611.12 to 1661.52
     - ``u_lane0``
   * - sample 1, ``sample_data[31:16]``
     - 1398.60 to 1449.00
     - ``u_lane0``
   * - sample 2, ``sample_data[47:32]``
     - 1185.66 to 1236.06
     - ``u_lane1``
   * - sample 3, ``sample_data[63:48]``
     - 973.14 to 1023.54
     - ``u_lane1``
   * - ``sample_valid``
     - 893.76
     - middle of the lane column
   * - sample 4, ``sample_data[79:64]``
     - 760.62 to 811.02
     - ``u_lane2``
   * - sample 5, ``sample_data[95:80]``
     - 548.10 to 598.50
     - ``u_lane2``
   * - sample 6, ``sample_data[111:96]``
     - 335.16 to 385.56
     - ``u_lane3``
   * - sample 7, ``sample_data[127:112]``
     - 122.64 to 173.04
     - ``u_lane3``

The pin placer set the order on the east and north edges. The east pins are not in bit order. The north pins run west to east in these groups:

.. list-table::
   :header-rows: 1

   * - north pins, west to east
     - x (um)
   * - ``prdata[5:0]`` and ``prdata[31:10]``, mixed
     - 2037.12 to 2063.04
   * - ``penable``, ``pclk``
     - 2064.00, 2064.96
   * - ``paddr[9:2]``, ``paddr[11:10]``
     - 2065.92 to 2074.56
   * - ``clk``
     - 2075.52
   * - ``prdata[9:7]``, ``pready``, ``presetn``, ``psel``, ``pslverr``
     - 2076.48 to 2082.24
   * - ``pwdata[19:0]``, mixed, and ``pwrite``
     - 2083.20 to 2102.40
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[8:0]``
     - 2103.36 to 2120.64
   * - ``tck``, ``tdi``, ``tdo``, ``tdo_en``, ``test_mode``, ``tms``, ``trst_n``, ``prdata[6]``
     - 2121.60 to 2128.32
   * - ``scan_in[8]``, ``pwdata[31:20]``, ``paddr[1:0]``
     - 2830.08 to 2843.52, at the north-east corner

Port timing
-----------

Every synchronous port is timed against one clock, with the budget below left to the chip outside the block. A budget counts from the mean clock arrival at the block's registers, not from the clock pin. Balance your clock tree so that the registers that drive and capture these ports see the clock at that moment, using the insertion delays of the timing views. Every minimum delay is 0 ns. Every input is timed as driven by an ``sg13g2_buf_2``, and every port carries 10 fF, the symbol outputs 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, ``func`` and ``bist``
     - budget in ``shift``
   * - ``sample_valid``, ``sample_data``
     - ``clk``
     - input delay 3.0 ns
     - input delay 3.0 ns
   * - ``symbol_valid``, ``symbol_iq``, ``symbol_point``
     - ``clk``
     - output delay 3.8 ns
     - output delay 3.8 ns
   * - APB inputs and outputs
     - ``pclk``
     - 9.0 ns (45% of the period)
     - 18.0 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 22.5 ns
     - 22.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.383 ns
     - 18.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 9.0 ns
     - 18.0 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held by case analysis
     - held by case analysis
   * - ``rst_n``, ``presetn``, ``trst_n``
     - none
     - at most 7.518 ns from the pin to each reset synchronizer, no hold check
     - at most 40 ns

``tdo`` and ``tdo_en`` leave on the falling edge of ``tck``, so of the 25 ns from that edge to the next rising edge the block keeps 2.5 ns and leaves you 22.5 ns. The worst slack of each interface in S8 (``func``, equal in ``bist``) is:

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, slow
     - input hold, fast
     - output setup, slow
     - output hold, fast
   * - samples
     - 0.973 ns (``sample_valid``)
     - 0.549 ns
     -
     -
   * - symbols
     -
     -
     - 2.098 ns (``symbol_valid``)
     - 0.174 ns
   * - APB
     - 7.930 ns
     - 0.148 ns
     - 9.965 ns
     - 0.155 ns
   * - JTAG
     - 25.868 ns
     - 0.080 ns (``tms``)
     - 1.706 ns (``tdo_en``)
     - 25.117 ns
   * - scan chains 0 to 7
     - 1.466 ns
     - 0.357 ns
     - 1.751 ns
     - 0.152 ns
   * - scan chain 8
     - 9.693 ns
     - 0.227 ns
     - 9.924 ns
     - 0.228 ns

The port skew is the spread of clock arrival over the registers at the ports, measured from the mean:

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - slow (S8)
     - typical (S8)
     - fast (S8)
     - limit
   * - ``clk``
     - 270
     - 0.475 ns
     - 0.307 ns
     - 0.207 ns
     - 0.5 ns, 1.2 ns in ``shift``
   * - ``pclk``
     - 67
     - 0.007 ns
     - 0.007 ns
     - 0.007 ns
     - 0.6 ns, 1.2 ns in ``shift``
   * - ``tck``
     - 22
     - 0.092 ns
     - 0.058 ns
     - 0.037 ns
     - 1.5 ns

Inside the block, S8 gives setup +0.027 ns at the slow corner in ``func`` and ``bist`` and hold +0.022 ns at the fast corner in every mode.

Resets
------

The three resets are asynchronous and active low. Each is released through a synchronizer of its own clock, except the TAP controller, which ``trst_n`` resets directly. They may come in any order and alone, and a reset of one domain neither replays nor invents a transfer in another. Hold each reset low for at least its minimum below with all three clocks running, because the minimum also clears the far ends' synchronizers. Hold ``tms`` at 1 while ``trst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low
     - after release
   * - ``rst_n``
     - data path, registers, taps, tables, BIST controller, lanes
     - 200 ns, at least three ``pclk`` periods, and at least three ``tck`` periods plus three ``clk`` periods
     - The synchronizer releases at the second ``clk`` edge after ``rst_n`` rises, and samples are taken from the third edge as group 0. An APB access whose setup phase the slave samples at the first or second ``pclk`` edge after ``rst_n`` rises ends with ``pslverr`` and no effect. One sampled at the third edge may end either way, and later ones complete normally.
   * - ``presetn``
     - APB slave
     - 200 ns
     - ``pready`` stays low until the slave takes the access at the fifth ``pclk`` edge after ``presetn`` rises. The access then completes normally if ``rst_n`` rose before the third of those edges, and ends with ``pslverr`` and no effect otherwise. An access driven while ``presetn`` is low waits in the same way.
   * - ``trst_n``
     - TAP controller and its data registers
     - 200 ns
     - The TAP acts on the first rising ``tck`` edge and selects ``IDCODE``.

While ``rst_n`` is low, samples are dropped, APB accesses end with ``pslverr`` and the TAP reads the core as busy. The Bethel-DFE Interface, section Where requests meet, gives the outcome of each access that meets a reset.

Supply and IR drop
------------------

The block has one supply, 1.2 V nominal, and is fed only from the south edge, where the chip's core ring runs. Its supply pins are ten taps on TopMetal2, five per rail, each 29 um wide and reaching the die edge. Join every tap from the south on TopMetal2. The taps of the two rails alternate along the edge, so if your ring runs as two TopMetal2 lines along it, the line nearer the block must step down to TopMetal1 where it passes the other rail's taps, or one rail's line must run on TopMetal1 and rise to its taps by TopVia2 outside the block. Behind the taps, two TopMetal2 buses along the south edge spread the current to the straps, VSS the outer one. Three VDD taps cross the VSS bus through openings, 5 um clear of it on each side, and the VSS bus's pieces are joined beneath each opening on TopMetal1. The other two VDD taps lie beyond the VSS bus's ends. The top's grid carries the current north over the lanes on north-south TopMetal2 straps, joined by TopVia2 to the lanes' own TopMetal1 straps. The final stage redraws the TopMetal2 straps on the routed database, each joined to its bus over a TopMetal1 bridge, and feeds the rows beside the channel west of the east region from a strap column in the channel. The ECO of release 1.2 draws the taps and joints and feeds the west strip's rows from the channel between the strip and the lanes. The grid below was read from the ECO's final database and its logs.

.. list-table::
   :header-rows: 1

   * - item
     - layer and width
     - place
   * - ``VSS`` taps (supply pins)
     - TopMetal2, 29 um
     - centred on x = 288.67, 856.415, 1424.16, 1991.905 and 2559.65 um (the middle of each fifth of the core, on the 5 nm grid), from y = 0 to 15.78 um
   * - ``VDD`` taps (supply pins)
     - TopMetal2, 29 um
     - centred on x = 15.5, 577.5, 1677.5, 2277.5 and 2824.5 um, from y = 0 to 20.78 um
   * - ``VSS`` bus
     - TopMetal2, 12 um
     - y = 3.78 to 15.78 um, x = 35.00 to 2805.00 um, open at x = 558 to 597, 1658 to 1697 and 2258 to 2297 um
   * - ``VDD`` bus
     - TopMetal2, 12 um
     - y = 20.78 to 32.78 um, x = 4.80 to 2843.52 um, 5 um north of the ``VSS`` bus (TM2.bR)
   * - joints under the openings
     - TopMetal1, 80 um long
     - x = 535 to 615, 1635 to 1715 and 2235 to 2315 um, 29 um tall up to y = 31.78 um, stepped back 1.64 um from the ``VDD`` bridge beside its east end; the west end lies on a ``VSS`` strap's bridge, and the east end has an array of 6 by 9 TopVia2 cuts
   * - ``VDD`` straps, 29
     - TopMetal2, 29 um (27 straps) and 20 um (at 20 and 2820 um)
     - centred on x = 20 + 100k um and 2820 um; a 29 um strap runs from 19 um west of its centre to 10 um east, from y = 35.78 um to 1776.60 um
   * - ``VSS`` straps, 29
     - TopMetal2, 29 um
     - centred on x = 45 + 100k um and 2795 um, from 10 um west of the centre to 19 um east (19 um west and 10 um east at 2795 um), from y = 35.78 um to 1776.60 um
   * - bridges, one per strap
     - TopMetal1, 20 um
     - centred under each strap, from the south edge of its own bus to y = 51.78 um, or to 2 um short of the lanes (the ``VDD`` bridge at 2020 um ends at y = 39.58 um); a ``VSS`` bridge passes under the ``VDD`` bus
   * - channel column
     - TopMetal1, 16 um
     - x = 2017.00 to 2033.04 um, y = 6.56 to 1777.60 um, in the channel between the lanes and the east region, under the ``VDD`` strap at 2020 um; 182 of the east region's 235 ``VDD`` rails are carried into the channel on Metal1 and joined to it by 453 stacks of two-cut vias from Via1 to Via4 and one TopVia1 cut, placed clear of the signal wires
   * - west strip column
     - TopMetal1, 15.7 um
     - x = 62.78 to 78.52 um, in the channel between the west strip and the lanes; 196 of the strip's 235 ``VDD`` rails are carried into the channel on Metal1 and joined to it by 673 stacks like those of the channel column, and 18 TopMetal2 ties, 20 um tall and 100 um apart, join it to the ``VDD`` strap at 101 to 130 um
   * - straps beneath
     - TopMetal1, 6 um
     - the lanes' supply pins over the lanes, and the top's own straps over the channels, the margins and its regions
   * - vias
     - TopVia2 arrays of at most 5 x 5 cuts
     - along every strap where TopMetal1 of its net lies beneath, in both overlaps of each bridge, at the joints and at the west strip's ties: 70,796 cuts on VDD and 70,176 on VSS

Where a VDD and a VSS strap are centred 25 um apart, their edges stand 5 um apart, the spacing that TopMetal2 lines of this width need. The bridges carry no via below TopMetal1.

The straps cover 28.9% of the die width on VDD and 29.5% on VSS. On the power-virus workload, averaged over its steady stream, the block draws 221.1 mW at the typical corner (S15), of which the four lanes take 149.7 mW (37.42 mW each). That is 184.2 mA in each rail at 1.2 V. With every event-driven clock gate forced open, which the function never does, it would draw 294.2 mW (``scripts/open_gates_ir.py``).

The taps share each rail's current as below (``scripts/tap_currents.py`` on the resistor currents of S15's IR check). At 1.25 times the power the busiest tap carries 64.2 mA and the busiest joint 1.3 mA. The technology LEF allows 464 mA in 29 um of TopMetal2 and 437 mA in a joint's 54 TopVia2 cuts.

.. list-table::
   :header-rows: 1

   * - rail
     - tap currents from west to east at the measured power
   * - ``VDD``
     - 25.9, 51.1, 51.4, 33.9 and 22.0 mA (at 15.5, 577.5, 1677.5, 2277.5 and 2824.5 um)
   * - ``VSS``
     - 32.9, 43.7, 35.4, 32.7 and 39.4 mA (at 288.67 to 2559.65 um); the joints carry 0.51, 0.04 and 1.06 mA

The static drop limit is 2% of the supply at 1.25 times the virus workload's power, which is 1.6% at the measured power. It is shared as 1.0% for the top, from the taps to its cells and the lane pins, and 0.6% for a lane, from its TopMetal1 pins. The drops of the two levels add. The sign-off's IR check holds each tap of a rail at the supply voltage, at a point 6 um above the die edge. Its mesh takes the current in at the tap's node about 15 um above the edge, so the rest of each tap is left out: at most 0.39 mV on ``VDD`` (51.4 mA through 15 um of a 29 um tap) and 0.08 mV on ``VSS`` at the measured power.

.. list-table::
   :header-rows: 1

   * - level
     - limit at the measured power
     - ``VDD``
     - ``VSS``
     - at 1.25 times the power
     - run
   * - top
     - 1.0%
     - 5.02 mV (0.418%) at (2689, 1369) um
     - 5.90 mV (0.492%) at (2838, 1546) um
     - 0.523% and 0.615%
     - S28
   * - lane
     - 0.6%
     - 0.087% (1.04 mV)
     - 0.069% (0.833 mV)
     - 0.108% and 0.087%
     - S14
   * - both levels added
     - 1.6%
     - 0.505%
     - 0.561%
     - 0.63% and 0.70% (limit 2%)
     - S14 and S28

The sum adds the worst points of both levels, although they need not lie over each other. At 1.25 times the power it leaves 1.37% on VDD and 1.30% on VSS of the block's 2%. With every event-driven clock gate open the top's drop would be 0.559% and 0.654% at 294.3 mW (``scripts/open_gates_ir.py`` on S15), scaled with the power. That margin belongs to the block's own limit. The drop along your ring to the taps is not in these figures, so you must budget it at chip level, and any difference in voltage between the taps of one rail adds to the block's drop.

Test access
-----------

Scan
~~~~

Scan is inserted by the block's flow. Every core and APB flip-flop is on one of nine chains, ``scan_in[k]`` to ``scan_out[k]``. The TAP is not on a chain, because it is the test access path, and no chain passes through an SRAM. Shift at 25 MHz on ``clk`` and ``pclk`` with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` and ``presetn`` held high, since ``test_mode`` takes each reset pin straight to the flip-flops. ``tck`` stays at 20 MHz. Clock gates open on ``scan_en``. Shifting moves the core's BIST answer toggle, which the TAP can take as an answer and keep as ``REFUSED`` or as a start in flight, so assert ``rst_n``, ``presetn`` and ``trst_n`` before functional use after a scan test.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - passes through
     - lane flops
     - top flops
     - length
   * - 0
     - ``clk``
     - ``u_lane0`` chain 0
     - 761
     - 734
     - 1,495
   * - 1
     - ``clk``
     - ``u_lane0`` chain 1
     - 761
     - 733
     - 1,494
   * - 2
     - ``clk``
     - ``u_lane1`` chain 0
     - 761
     - 734
     - 1,495
   * - 3
     - ``clk``
     - ``u_lane1`` chain 1
     - 761
     - 733
     - 1,494
   * - 4
     - ``clk``
     - ``u_lane2`` chain 0
     - 761
     - 733
     - 1,494
   * - 5
     - ``clk``
     - ``u_lane2`` chain 1
     - 761
     - 734
     - 1,495
   * - 6
     - ``clk``
     - ``u_lane3`` chain 0
     - 761
     - 733
     - 1,494
   * - 7
     - ``clk``
     - ``u_lane3`` chain 1
     - 761
     - 733
     - 1,494
   * - 8
     - ``pclk``
     - no lane (APB flip-flops)
     - 0
     - 76
     - 76

The lengths come from the flow's chain report for E6, and the floorplan check and the scan shift check confirm them on E6 (5,943 scan flops in the top and 1,522 in each lane). One load of the longest chain takes 59.8 us at 25 MHz. In ``shift`` mode S8 gives setup +19.331 ns into the scan inputs and +19.616 ns to the scan outputs at the slow corner, and hold +0.022 ns at the fast corner.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all eight SRAMs in parallel, port A and then port B, at 133 MHz in the ``bist`` mode. Start it by writing 1 to ``BIST_CTRL.START`` (0x030) over APB or with the JTAG instruction ``BIST_START``. A start while a run is active is refused. An APB start then ends with ``pslverr``, and a JTAG start sets ``REFUSED``. When both arrive in the same core cycle, the APB start runs.

A run holds the equalizer for 5,136 core cycles (38.6 us). ``symbol_valid`` stays low for 5,144 cycles, since the pipeline refills after the hold (testbench run ``registers`` in S8). Samples presented during the run are dropped. Group counting restarts at 0 after it, while taps and settings are kept.

.. list-table::
   :header-rows: 1

   * - status
     - APB ``BIST_STATUS`` (0x034)
     - JTAG ``BIST_STATUS`` register
   * - ``BUSY``, a run active (over JTAG also a start in flight or the core in reset)
     - bit 0
     - bit 0
   * - ``DONE``, set at the end of a run and cleared at the next start
     - bit 1
     - bit 1
   * - ``PASS``, done with no fail bit
     - bit 2
     - bit 2
   * - ``REFUSED``, a JTAG start refused, cleared by the capture that reads it
     -
     - bit 3
   * - ``FAIL[7:0]``, bit ``2k`` the even-phase and ``2k+1`` the odd-phase SRAM of lane ``k``
     - bits 15:8
     - bits 11:4

These functions are shown on the final netlists by sign-off's gate-level simulation, which runs every testbench run on the synthesized and the final netlist from three random starts and from all ones. On E6's netlist (run S9) the run ``jtag`` starts BIST over JTAG in mid-traffic and reads ``IDCODE`` after ``trst_n`` and the BIST status over JTAG, ``bist_traffic`` starts BIST over APB in mid-traffic, and ``registers`` reads ``BIST_STATUS`` among its register checks. The run ``bist_traffic`` also runs BIST with one read bit of one macro held during the run, over APB and over JTAG, and expects exactly that macro's fail bit (run Q1 on E6's netlist, and the lane's own run L11). The scan shift check (``scripts/scan_shift.sh``) shifts every bit through the nine chains of E6 and its lanes in the own checks of S9.

JTAG
~~~~

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register, which captures ``0001``. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR, so use it as the enable of your ``tdo`` driver. The TAP has no boundary-scan instructions.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, ``0x1BDFE001``, selected after reset
   * - ``BIST_START``
     - 0100
     - 1 bit that captures 0. Update-DR with 1 requests a run
   * - ``BIST_STATUS``
     - 0101
     - 12 bits, captured in Capture-DR
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

What the block assumes of its surroundings
------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - the block assumes
   * - ``clk`` source
     - The sample clock divided by eight, in phase with both data buses, with its jitter inside the 0.23 ns setup and 0.05 ns hold uncertainty, driven at least as strongly as an ``sg13g2_buf_2`` into 187.5 fF.
   * - ``pclk`` and ``tck`` sources
     - At most 50 MHz and 20 MHz, asynchronous to ``clk``, and running during every reset. ``pclk`` may stop between accesses, but not during an access.
   * - sample driver
     - Registers on ``clk`` whose data reaches the pins within 3.0 ns of the mean clock arrival at the block's registers, each pin driven like an ``sg13g2_buf_2``.
   * - symbol load
     - The decoder captures within 3.8 ns, with a hold requirement at the pins of at most 0 ns and at most 20 fF on each pin.
   * - APB master
     - AMBA 3 APB on ``pclk`` within 45% of the period, waiting on ``pready`` and taking ``pslverr``. An access that reaches the core takes the APB crossing, seven ``pclk`` cycles at 50 MHz and six at 25 MHz or slower. One that ends with ``pslverr`` because the core is in reset takes two, or three if ``rst_n`` fell in the ``pclk`` cycle before its setup phase.
   * - JTAG
     - A test controller that holds ``tms`` at 1 while ``trst_n`` rises and uses ``tdo_en`` to enable ``tdo``.
   * - tester
     - Nine chains shifted at 25 MHz with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` and ``presetn`` held high. The SRAMs are tested by memory BIST, not by scan.
   * - supply ring
     - A ring along the south edge at 1.2 V that meets each of the ten tap pins from the south on TopMetal2, with the same voltage at every tap of a rail.
   * - resets
     - Asynchronous, active low, and held low with all three clocks running. ``rst_n`` must be held low for at least 200 ns, at least three ``pclk`` periods, and at least three ``tck`` periods plus three ``clk`` periods. ``presetn`` and ``trst_n`` must be held low for at least 200 ns.

Views
-----

The lane is built to GDS first, and the top reads the lane's LEF abstract and its Liberty views at the three corners, written from the routed and extracted lane, each on the wires at its corner's capacitance scale. The top's final stage repairs the routed top on its extracted wires in two ECO rounds, which size cells, add hold buffers and route the long clock branches again at double width and spacing, and release 1.2's ECO adds its supply metal to both levels' final databases. ``make signoff`` builds these release 1.2 databases with the files of their own commit in ``build/release12``, then adds release 1.3's status word to the top (``build/bethel_dfe13``), moves the top's ``VDD`` bus for release 1.4 (``build/bethel_dfe13_bus``, the released top) and writes the lane's views again (``build/dfe_lane13``). Each folder holds ``6_final.odb``, ``6_final.gds``, ``6_final.v`` and ``6_final.spef``.

``make handoff`` collects the views of the finished block in ``build/handoff``. It reads release 1.4's databases of both levels and changes neither. Each timing view is written by a tool run that loads one corner only.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bethel_dfe.gds``
     - the top's layout with the four lanes, their SRAMs and the kit's cells merged in, and filler cells in the rows
   * - ``bethel_dfe.lef``
     - abstract of the top, with the signal pins of the Pins section, the ten supply taps on TopMetal2 at the south edge, each pin's antenna gate or diffusion area, and every layer from Metal1 to TopMetal2 blocked over the block but for the taps
   * - ``bethel_dfe_slow.lib``, ``bethel_dfe_typ.lib``, ``bethel_dfe_fast.lib``
     - timing models of the ``func`` mode with propagated clocks on the routed wires at sign-off's capacitance scale for the corner
   * - ``bethel_dfe.v``
     - the lane's final netlist followed by the top's, in one file, instantiating the kit's cells and SRAM
   * - ``bethel_dfe.spef``, ``dfe_lane.spef``
     - the extracted wires of each level at nominal capacitance
   * - ``bethel_dfe.sdc``
     - the constraints shared by every mode, with fixed reference registers for the port budgets
   * - ``bethel_dfe_func.sdc``, ``bethel_dfe_bist.sdc``, ``bethel_dfe_shift.sdc``
     - the constraints of each mode, each reading ``bethel_dfe.sdc`` beside it
   * - ``logs/``
     - the log of each step and the port slacks of the SDC check
   * - ``dfe_lane/``
     - the lane's own LEF, Liberty views, GDS, netlist, SPEF and SDC, for reuse of the lane elsewhere (its shared SDC is checked at the typical corner only)

The timing views carry the clocks and the functional case and nothing else. Port delays, drivers, loads, uncertainty and derating are left out, so apply your own. The arcs count from the clock pins, and each view gives the clock tree's insertion delay. A reset pin appears with setup and hold arcs to the clocks of its synchronizers, so constrain the resets as asynchronous, as the block's own constraints do. For ``bist`` and ``shift`` timing at chip level, use the netlist, the SPEF files and the mode SDCs. The SPEF files are at nominal capacitance, so scale them by 1.12 at the slow corner and 0.88 at the fast corner to match sign-off.

In the project's constraints, the port budgets count from the mean clock arrival at the block's registers through ``at_mean_arrival``, a procedure of the sign-off command's SDC library. The hand-off copy of the shared SDC needs no such library. Each call is replaced by the register that the procedure picks on the routed block with all three corners loaded, given as the ``-reference_pin`` of the port delays, and the clocks are set propagated.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register in the hand-off SDC (E21)
   * - ``clk``
     - ``u_table.product_words[1473]/CLK``
   * - ``pclk``
     - ``u_apb.u_slave.request_addr[6]/CLK``
   * - ``tck``
     - ``u_jtag.u_tap.u_link.g_word_sync[8].u_word_sync.q$_DFF_PN0_/CLK``

``make handoff`` then times the ``func`` mode once with each SDC at the slow, typical and fast corners and fails if the worst slack through the input or the output ports differs by more than 1 ps. On release 1.3's databases all twelve figures agreed to 0.1 ps (``HANDOFF SDC PASS``, input setup 0.9700 ns at slow; 0.9714 ns in release 1.2). Only the ``func`` mode is compared. Note that the sign-off command loads one corner at a time and can pick a different register at each corner (``product_words[1473]`` at slow in S8), so its port slacks can differ from the hand-off SDC's by the spread of those registers' clock arrivals. The hand-off LEF's TopMetal2 obstruction is cut back around the ten taps (21 rectangles), every pin gets its antenna values (357 pins: gate areas of 0.1092 to 2.9016 um2 on 181 inputs, diffusion areas of 0.7086 to 2.0154 um2 on 165 pins, 0 on the 14 unread inputs), and ``eco/lef_taps_check.tcl`` reads the LEF back into a fresh database and finds each of the ten taps on TopMetal2, at the south edge and under no obstruction. The lane folder holds release 1.3's lane views, written at each corner's wire capacitance scale from the lane ECO's database (L15), with the antenna values in its LEF, its GDS, netlist, parasitics and mode SDCs, and the lane's shared SDC passed its check at the typical corner (``HANDOFF SDC PASS``, input setup 1.1631 ns).

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - weakness
     - figure and run
     - what it means for you
   * - Thin setup margin on the decision-feedback loop (``u_feedback.z_magnitude`` to the slicers' label copies)
     - +0.023 ns at slow (S26, as in S13 to S15; +0.027 ns on E6 before the grid redraw, S8). Four layouts of the top with one more strap column missed setup, the best by 0.099 ns after its repair (E8), a probe without a GDS by 0.013 ns (E11), and a new layout of release 1.3's RTL read -0.780 ns at global route (G18)
     - The views hold for E6 alone. Any new layout of the block comes with new views and figures.
   * - Thin hold margin
     - +0.037 ns at fast (S26), after a hold buffer on the scan connection from ``u_lane3/scan_out[1]`` into the top segment of chain 7, which read -0.006 ns on the lane's views at the fast corner's wire load, and +0.004 ns in flat timing of both levels (E21). The thinnest port hold is ``tms`` at +0.080 ns (S8)
     - A faster corner, larger derates or more hold uncertainty than those under Clocks and modes can break hold inside the block.
   * - Output arcs of the timing views leave out the block's own output wire
     - At each load point the view writer takes the table's load as the whole load on an output's driver, so the wire from the driver to the pin is left out. The lane's views lie up to 98 ps below the lane's own timing at their smallest load point (0.001 pF) at slow, and the top's hierarchical timing of a lane output is optimistic by about its driver's slope times that wire (about 97 ps for ``grad_data[10]``, by estimate). The top's own views are written the same way and were not measured
     - Inside the block the flat timing of both levels covers those paths. At chip level, time the block's outputs with the netlist and the SPEF files, or add the output wire's delay to the view.
   * - Port skew of ``clk`` near its limit
     - 0.476 ns against 0.5 ns at slow (S26)
     - Balance to the mean arrival, not to the earliest or latest port register.
   * - Antenna ratio at two gates over 200 with a stricter deck
     - A copy of the kit's deck in which a diode counts only for the layers that reach it marks two nets at cumulative ratios of 200.27 and 206.19 against 200 (run by hand on E6's GDS and again on the top's GDS of release 1.2, with the same two nets). One is the input of a repair buffer in the east region, and the other reaches a gate inside ``u_lane0`` at its east edge, near its ``grad_data`` pins. Neither was repaired. The abstracts give each pin's gate and diffusion area but no partial metal area
     - Your router and antenna check can rely on the gate area behind each input pin and the diffusion area behind each output pin of the hand-off LEF, measured from the final layout. The block's own metal between a pin and its gates is not in the LEF, so run the antenna deck on the merged chip GDS as well.
   * - Local VDD point at the lane's east edge
     - 0.087%, 1.04 mV at (1926, 103) um in each lane (S14), 90 um east of the last VDD strap, under a clock leaf buffer. The spots beside and below the SRAMs are cleared by the ECO of release 1.2
     - It is inside the lane's 0.6% share, and the lane's drop adds to the top's.
   * - No metal fill, density not checked
     - S8's DRC ran 862 rules without density
     - Add fill over the block and check density at chip level.
   * - Only static drop analysed
     - No decap cells, because they break Metal1 spacing in the kit's rules. Current density is not judged, and the largest segment current in S8's grids is 18.9 mA
     - Dynamic drop and electromigration of the block's grid are not covered by its sign-off.
   * - Long ``clk`` entry
     - 187.5 fF at the pin (slow view) on a net 976 um long, and 0.63 ns of slew at the pin behind an ``sg13g2_buf_2`` at slow (S8)
     - Any other driver moves every clock arrival, and the port budgets move with them. Time the ports again with your driver.
   * - Capture not timed, no test patterns
     - The scan shift check simulates the chains in two states and without delays (E6), and shift timing rests on the ``shift`` mode of S8. Capture and changes of ``scan_en`` and ``test_mode`` are in no timing mode. No test patterns are delivered
     - Time capture and the ``scan_en`` change in your own test setup and generate the patterns.
   * - BIST fault detection simulated only for stuck read bits
     - The run ``bist_traffic`` holds one read bit of two of the eight macros during BIST and sees the matching fail bit (Q1, L11). Faults inside the array, such as coupling or address decoding, are not modeled
     - Confirm the March coverage of array faults on the tester.
   * - Fast SRAM view at another temperature
     - The kit has only a -55 C fast view of the SRAM, against -40 C for the cells
     - The fast-corner hold figures mix two temperatures.
