IR Drop Before and After the Hot-Spot Work
==========================================

Every figure here is sign-off's static drop (``signoff run ... --only power,ir`` or a whole run), worst point of each net, at the power that the same run measured. The figures at 1.25 times the power scale the drop with the current (``scripts/ir_map.py``), and so do the figures with every clock gate open. The limits are 1.0% of the 1.2 V supply for the top, from its taps to its cells and the lanes' pins, and 0.6% for a lane, from its TopMetal1 pins.

Before
------

The signed layout is the top's E6 on the lane of L7, judged by runs S9 and L8 over the whole workload run, as sign-off then averaged it.

.. list-table::
   :header-rows: 1

   * - level, run
     - power
     - VDD worst drop
     - VSS worst drop
     - at 1.25 times the power
   * - top, S9 on E6
     - 183.1 mW
     - 6.795 mV (0.566%) at (2037, 1157) um
     - 8.219 mV (0.685%) at (2838, 1546) um
     - 0.708% and 0.856%
   * - lane, L8 on L7's database
     - 30.3 mW
     - 1.216 mV (0.101%) at (1016, 246) um
     - 0.942 mV (0.079%) at (1217, 234) um
     - 0.127% and 0.098%

.. image:: bethel_dfe_ir_before.png
   :width: 480

.. image:: dfe_lane_ir_before.png
   :width: 480

The power-virus window
----------------------

Sign-off now averages the ``workload`` run over its 2,486 steady cycles, in which all 16 SRAM ports and the 7 gates that the stream holds open are enabled throughout (``scripts/power_virus.py``; see the notes on the test vectors). Over that window the same databases give:

.. list-table::
   :header-rows: 1

   * - level, run
     - power
     - VDD worst drop
     - VSS worst drop
   * - top, V2 on E6 (the lanes counted at L8's 30.3 mW)
     - 192.4 mW
     - 7.54 mV (0.628%)
     - 9.44 mV (0.787%)
   * - lane, V1 on L7's database
     - 37.4 mW
     - 1.300 mV (0.108%)
     - 0.984 mV (0.082%)

The other 220 clock gates load a register only on a block event, one table entry, tap word or gradient word a cycle, so no workload can hold them open while the design works. ``scripts/open_gates_ir.py`` sets every pin of each event gate's branch to the full clock rate on the final netlist and parasitics, adds the power, and scales each level's drop with it (run V3). The lane comes to 42.8 mW and 0.124% and 0.094%. The top, with its lanes at that power, comes to 294.2 mW, and its drop to 0.960% on VDD and 1.202% on VSS, which misses the top's 1.0% share. Most of the added power is in the 1,034 size-16 buffers of the gated branches (34.8 mW) and in 3,899 registers (20.8 mW).

Hot spots and their fixes
-------------------------

.. list-table::
   :header-rows: 1

   * - spot
     - cause
     - fix
     - before
     - after
   * - top VDD, (2037, 1157) um, the east region's west edge
     - the VDD column at 2020 um falls in the channel and was left out, so the size-16 tree buffers on the east region's first sites drew their current from a column 84 um away
     - the final stage carries each VDD rail that ends at the channel into it on Metal1 and joins it by via stacks, placed only where the signal wires leave room, to TopMetal1 and a TopMetal2 strap at the planned column (182 of 235 rails, 453 stacks); the hot-spot variant instead moves the column into the east region and pads the size-16 tree buffers, which four rebuilds could not close
     - 6.795 mV (S9), 6.21 mV (0.517%) at (2046, 1157) um on release 1.0 (S11)
     - gone in release 1.1: the worst VDD point is the north-east corner, 5.53 mV (0.461%) at (2838, 1460) um (S13)
   * - top VSS, north-east corner, (2838, 1546) um
     - not a local spot: the drop rises from the south buses to the far corner, 31% on the bus, 19% in the crossing under the VDD bus, 41% in the TopMetal2 strap (Top Hot Spot record)
     - TopMetal2 straps 20 um wide, 29 um where the neighbour is far, and every strap joined to its own bus over a TopMetal1 bridge with TopVia2 arrays, redrawn by the released final stage
     - 9.44 mV (V2), 1.202% with every gate open (V3)
     - 5.92 mV (0.493%) on the released top at 221.0 mW (S11), 0.657% with every gate open (scaled)
   * - lane VDD, (1016, 246) um, beside the SRAM halo
     - the rows stop at the halo, but the VDD strap at 1039.84 um runs on inside it, so 21 VDD rails were fed from one end, 91 um away, with a size-16 tree buffer at the dead end
     - the lane's final stage carries each rail that the halo cuts into the halo on Metal1 and joins it to the strap by via stacks where the signal wires leave room (18 of 21 rails, 54 stacks); the hot-spot variant's grid stage joins them before placement
     - 1.300 mV (V1, S11)
     - gone in release 1.1: worst VDD 1.17 mV (0.098%) at (997, 193) um, among the clock tree's delay buffers (L13, S13); L11 in the hot-spot variant: 1.176 mV at (998, 193) um
   * - lane VSS, (1217, 234) um, below the SRAMs
     - the row below the halo holds the SRAMs' clock buffers and the tree buffers that drive them, halfway between two VSS straps
     - a Metal5 strap over each rail of that row, tied to the rail; the hot-spot variant draws it before placement, and ``make dfe_lane-row-strap-study`` lays it on the released lane wherever Metal5 is clear
     - 0.984 mV (V1, S11)
     - 0.380 mV at the same place (L11, hot-spot variant); 0.833 mV worst, at (1620, 151) um, on the study's copy (L14), whose slow view differs from the lane's by up to 4.02 ps; release 1.1 keeps the spot (0.984 mV, 0.082%, S13), and release 1.2's ECO clears it (0.604 mV there, worst 0.833 mV at (1620, 151) um, L15 and S14)

After
-----

Release 1.1 (run S13, ``make signoff`` from a fresh clone of commit a400f40) is the top of E6 on the lane of L7, with the supply metal that the final stages add on the routed databases: the lane's feed of the rails that the SRAM halo cuts (L13), and at the top the channel column's feed and the TopMetal2 redraw (E14, built in S13). None of it moves a cell or a signal wire, and every mode meets setup and hold at every corner: setup +0.023 ns at the slow corner and hold +0.022 ns at the fast corner at the top, setup +0.085 ns and hold +0.004 ns in the lane (S13, SIGNOFF PASS at both levels). The lanes count at their own window power, 37.42 mW each.

.. list-table::
   :header-rows: 1

   * - level, run
     - power
     - VDD worst drop
     - VSS worst drop
     - at 1.25 times the power
     - every gate open (``scripts/open_gates_ir.py``)
   * - top, S13 (release 1.1)
     - 221.0 mW
     - 5.55 mV (0.462%) at (2838, 1460) um
     - 5.96 mV (0.497%) at (2838, 1546) um
     - 0.578% and 0.621%
     - 0.615% and 0.662% at 294.2 mW
   * - lane, S13 (release 1.1, L13)
     - 37.42 mW
     - 1.17 mV (0.098%) at (997, 193) um
     - 0.984 mV (0.082%) at (1207, 235) um
     - 0.122% and 0.103%
     - 0.112% and 0.094% at 42.8 mW
   * - top, S11 (release 1.0)
     - 221.0 mW
     - 6.21 mV (0.517%) at (2046, 1157) um
     - 5.92 mV (0.493%) at (2829, 1546) um
     - 0.647% and 0.617%
     - 0.688% and 0.657% at 294.2 mW
   * - lane, S11 (release 1.0, L7)
     - 37.42 mW
     - 1.300 mV (0.108%) at (1025, 246) um
     - 0.984 mV (0.082%) at (1207, 235) um
     - 0.135% and 0.103%
     - 0.124% and 0.094% at 42.8 mW
   * - lane, L11 (hot-spot variant, not released)
     - 37.4 mW
     - 1.176 mV (0.098%) at (998, 193) um
     - 0.860 mV (0.072%) at (1620, 151) um
     - 0.123% and 0.090%
     - about 0.112% and 0.082% (V3's scale of 42.8 over 37.4 mW)

.. image:: bethel_dfe_ir_release11.png
   :width: 480

.. image:: dfe_lane_ir_release11.png
   :width: 480

The pictures are the maps of release 1.1 (S13). Release 1.0's top map is ``bethel_dfe_ir_release.png`` and the hot-spot variant's lane ``dfe_lane_ir_after.png``.

On the released top both maps now rise smoothly from the south buses to the north-east corner, and neither has a local spot. The redrawn straps and bridges took the worst VSS drop from 9.44 mV at 192.4 mW (V2, lanes at 30.3 mW) to 5.96 mV at 221.0 mW, and the channel feed took the VDD spot at the east region's west edge away (6.21 mV in S11); the worst VDD point is now at the north-east corner. One VDD rail of the west strip, at y = 1,248 um, reads 5.46 mV, 0.8 mV above the rails beside it and below the die's worst point, where four long-wire repeaters (``wire31302``, ``wire31303``, ``wire31787``, ``wire31804``) stand within 10 um, 25 to 34 um east of the strip's only VDD column. It was not fed: TopMetal1 or TopMetal2 for a second VDD column in the strip would come within spacing of the VSS column at 45 um, and the repeaters could only be spread by moving cells on the signed layout.

In the released lane the VDD spot beside the halo is gone, and the worst VDD point lies among the clock tree's delay buffers at (997, 193) um, where the hot-spot variant's lane has it too. The VSS spot below the SRAMs stays at 0.984 mV. A Metal5 strap over its row clears it on a copy (L14, see the Top Hot Spot record), but the strap adds capacitance to the wires that it crosses or runs beside and changes the lane's timing views, on which the top was built.

The lane's remaining worst points in L11 lie at clusters of clock buffers (six size-16 buffers within 40 um at the clock root, and the row of ``clkbuf_leaf_83`` and ``clkbuf_leaf_85``), and the VSS rails west of the halo still end 66 um from their strap. They were not worked on, as they stand at a sixth of the lane's share.

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1's databases (see the ECO for Chip Integration record). The lane gets Metal5 straps over the rails of the row below the SRAM halo and a TopMetal1 strip over the VDD rail beside the SRAM corner. The top gets ten supply taps at the south die edge, with the IR check's sources moved onto them, and a feed of the west strip's VDD rails from the channel beside the lanes. No cell and no signal wire moved. The lane was judged in the sign-off run S14 and the top in S15, at the power of S13 (221.1 mW against 221.0, lanes 37.42 mW each). The top's IR figures of S14, on the taps before they were put on the 5 nm grid, are the same.

.. list-table::
   :header-rows: 1

   * - spot
     - release 1.1 (S13)
     - release 1.2 (S14 lane, S15 top)
   * - lane VDD beside the SRAM corner, (1004, 193) um
     - 1.174 mV, the lane's worst
     - 0.367 mV; the lane's worst VDD point is now 1.04 mV (0.087%) at (1926, 103) um, at its east edge
   * - lane VSS below the SRAMs, (1217, 234) um
     - 0.984 mV, the lane's worst
     - 0.604 mV; the lane's worst VSS point is now 0.833 mV (0.069%) at (1620, 151) um
   * - top VDD, west strip rail at y = 1,248 um beside ``wire31302``
     - 5.46 mV
     - 3.21 mV
   * - top VDD worst
     - 5.55 mV (0.462%) at (2838, 1460) um
     - 5.04 mV (0.420%) at (2689, 1369) um
   * - top VSS worst
     - 5.96 mV (0.497%) at (2838, 1546) um
     - 5.90 mV (0.492%) at (2838, 1546) um

At 1.25 times the power the top reads 0.525% and 0.614% and the lane 0.108% and 0.087%. Both top maps still rise from the south edge to the north of the east region. With a VDD tap beyond the east end of the VSS bus, the east edge no longer holds the worst VDD point, which moves 150 um west and 0.5 mV lower. The VSS map keeps its gradient to the north-east corner, since its taps stand where they stood.

.. image:: bethel_dfe_ir_release12.png
   :width: 480

.. image:: dfe_lane_ir_release12.png
   :width: 480

The pictures are the maps of S15 (top) and S14 (lane).
