ECO for Chip Integration
========================

Release 1.2 is an ECO on release 1.1's final databases of both levels. The flow's RTL and scripts stay as they are, so ``make`` still builds release 1.1's databases (L13 and E14), and the scripts in ``eco/`` change those databases and write each level's ECO database into ``build/dfe_lane_eco`` and ``build/bethel_dfe_eco``. ``make eco`` runs both, ``make signoff`` signs off the ECO databases, and ``make handoff`` writes the hand-off views from them. Each level's ECO database has its own sign-off configuration (``signoff/dfe_lane_eco.toml``, ``signoff/bethel_dfe_eco.toml``), which includes the level's locked limits unchanged and adds a ``[frozen]`` table that compares it with release 1.1's final database of that level.

Neither level moves, adds or removes a cell, and no signal wire is touched. The changes are supply metal, the pin antenna values of the abstracts, and the lane master's antenna values inside the top's database:

.. list-table::
   :header-rows: 1

   * - level
     - change
     - script
   * - lane
     - Metal5 straps over the rails of the row below the SRAM halo, tied down to the rails; a TopMetal1 strip over the VDD rail beside the SRAM corner, joined to it by via stacks
     - ``eco/lane_eco.tcl``
   * - lane
     - antenna gate and diffusion areas of every pin in the abstract
     - ``eco/pin_antenna.tcl``
   * - top
     - ten supply taps that reach the south die edge on TopMetal2, the VSS bus opened where three VDD taps cross it and joined beneath on TopMetal1, the buses' pins moved to the taps
     - ``eco/top_supply.tcl``
   * - top
     - a feed of the west strip's VDD rails from the channel beside the lanes
     - ``eco/top_supply.tcl``
   * - top
     - the lane ECO's pin antenna values in the lane master that the top's database holds
     - ``eco/master_antenna.tcl``
   * - top
     - extraction after the supply metal; a root buffer at the ``clk`` pin was tried and left out
     - ``eco/top_clock.tcl``

The ``[frozen]`` table keeps logic, placement, outline, clock tree, netlist and base layers at both levels, and pins at the lane. Its ``layers`` list names the layers that must stay as they are, not those that the ECO draws on, so the lane lists TopVia2 and TopMetal2 and the top, which draws on every layer from Metal1 to TopMetal2, lists none. With the layers that the ECO draws on listed, sign-off failed the lane's frozen check on each of them.

The lane's spots
----------------

Release 1.1's lane map (S13) has two local spots: VDD 1.174 mV at (1003.7, 192.8) um and VSS 0.984 mV at (1216.8, 234.4) um.

The VDD rail at y = 192.78 um is not cut. It runs the lane's full width and is joined to the grid only at the straps' via stacks at 939.84 and 1039.84 um. Seven clock buffers of size 16 stand on its two rows between 972 and 1018 um (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``clkbuf_leaf_52_clk_regs`` and ``delaybuf_6`` to ``delaybuf_9``), and their current runs up to 60 um along 0.44 um of Metal1. The SRAM halo's corner, 48 um away, plays no part. The ECO draws a VDD TopMetal1 strip west from the strap at 1039.84 um to 969.48 um, 1.64 um short of the VSS strap, and joins the rail to it by 22 via stacks from Via1 to TopVia1, placed with the procedures of ``flow/scripts/feed.tcl``. A Metal5 strap over the same rail cleared the spot too (0.498 mV there), but it ran 0.24 um beside a Metal5 wire of ``u_taps.g_shadow[4].u_shadow_gate.enable`` for 104 um, added 8.5 fF to that net and moved the ``tap_index`` constraints of the slow view by 53 ps, so it was dropped.

The VSS spot takes the Metal5 row straps of the study L14, now in the ECO: a VSS strap over the rail at 234.36 um from 964.84 to 1864.84 um (8 pieces, 697.1 um, 32 ties) and a VDD strap over the rail at 238.14 um (6 pieces, 857.4 um, 75 ties). The wire iterator of ``::feed::signal_shapes`` passes over the router's patches for minimum area, and in the first build one VSS tie landed 0.2 um from a Metal2 patch of ``_13693_``, which sign-off's routing check failed. The ECO reads the patches back from a DEF of the start and keeps every shape clear of them. The row-strap code of ``flow/scripts/feed_lane.tcl``, which the study ran, has the same fault, but L14 ran the IR check alone.

.. list-table::
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
     - at the old spots
   * - S13 (release 1.1)
     - 1.174 mV (0.098%) at (1003.7, 192.8) um
     - 0.984 mV (0.082%) at (1216.8, 234.4) um
     -
   * - L15 (lane ECO)
     - 1.038 mV (0.087%) at (1925.5, 102.6) um
     - 0.833 mV (0.069%) at (1619.9, 150.8) um
     - VDD 0.367 mV, VSS 0.604 mV

The new VDD worst point lies at the lane's east edge, 90 um east of the last VDD strap, under ``clkbuf_leaf_93_clk_regs``, and read 1.038 mV in S13 as well, so it is the next spot in line and was not worked on. Both maps are ``dfe_lane_ir_release11.png`` (before) and ``dfe_lane_ir_release12.png`` (after).

The lane's LEF and netlist come out equal to release 1.1's. The Liberty views change, because the straps add capacitance to the wires beside them:

.. list-table::
   :header-rows: 1

   * - view
     - lines that differ
     - largest change
   * - LEF
     - 0 (before the antenna values)
     - none
   * - slow
     - 185
     - 4.02 ps (``window_data[4]`` setup and hold constraints)
   * - typical
     - 145
     - 2.52 ps
   * - fast
     - 109
     - 1.74 ps

The 4.02 ps comes from the row straps alone: a copy with the straps and without the strip gives 17 differing lines of the slow view and 4.02 ps, and the strip alone changes no value by more than 0.01 ps. The study L14 read its 17 lines as differing by up to 0.11 ps. The same comparison of its view gives 4.02 ps, so that figure was wrong. The top is signed off on the ECO's views (see below). The lane's own sign-off of its ECO database (L15) passed every check but record, which needs the first figures of a new configuration written with ``--record``.

Supply taps on the south edge
-----------------------------

Release 1.1's supply pins are the two TopMetal2 buses along the south edge, the VDD bus behind the VSS bus, and its hand-off LEF blocks TopMetal2 over the whole die from 3.15 um above the edge. A chip router cannot reach the VDD bus from the abstract. The ECO gives each rail five TopMetal2 taps, 29 um wide, that reach the die edge, and makes them the pins. The specification's section Layers and power gives the layout.

The first layout interleaved the taps, VSS at 227.5 to 2427.5 um and VDD at 477.5 to 2677.5 um, each VDD tap crossing the VSS bus through an opening joined beneath on TopMetal1. It was drawn on a copy of E14 and measured with sign-off's IR check alone (run IA). The review of the plan (rows R18 to R21 of the Design Review) worked out why it is worse: one end of each bus was left 416 to 473 um from its last tap, and the east end of the VSS bus was fed through a joint of about 0.16 ohm. The layout of the ECO keeps the VSS taps at release 1.1's places, ends the VSS bus at its outermost strap bridges (35 and 2805 um) with a VDD tap beyond each end, and puts the other three VDD taps where the VSS bus carries almost no current, midway between two VSS taps (run IB).

.. list-table::
   :header-rows: 1

   * - run
     - taps
     - VDD worst
     - VSS worst
   * - IA
     - interleaved, a joint at each VDD tap
     - 4.64 mV (0.39%) at (2838, 1460) um
     - 7.57 mV (0.63%) at (2835, 1486) um
   * - IB
     - VDD beyond both ends of the VSS bus and at three points of no VSS current
     - 4.90 mV (0.41%) at (2689, 1369) um
     - 5.90 mV (0.49%) at (2838, 1546) um

Both runs used ``signoff run signoff/bethel_dfe_eco.toml --only ir`` on a copy. Outside a whole sign-off run the check found no lane run on the same GDS, so it counted the top's own cells alone (71.4 mW) and not the lanes' 149.7 mW. The two runs compare the layouts with each other, and the sign-off run S14 below gives the figures with the lanes.

IB's VSS joints carry 0.01, 0.00 and 1.05 mA of the top's own current (``scripts/tap_currents.py``), so each opening costs almost no drop.

.. image:: bethel_dfe_south_taps.png
   :width: 720

``make handoff`` cuts the hand-off LEF's TopMetal2 obstruction back around the ten taps (``eco/lef_taps.tcl``, 21 rectangles in place of one) and reads the LEF back into a fresh OpenROAD database (``eco/lef_taps_check.tcl``), which lists each tap with its use, layer and box and fails unless each rail has five taps on TopMetal2 at the south edge under no obstruction. ``make bethel_dfe-tap-fault`` shows it failing on the abstract as written, before the cut (``covered by the obstruction``), and on release 1.1's (``off the south edge``).

The picture shows the south edge from 230 to 660 um and 45 um up, drawn by ``flow/scripts/picture.py`` from the ECO's DEF: the VSS bus at the bottom with the VSS tap at 288.67 um reaching the die edge, the VDD bus above it, and at the right the VDD tap at 577.5 um passing through the opening in the VSS bus, with the joint's TopVia2 landing east of it. The joint's TopMetal1 lies under the TopMetal2 and is hidden by it.

The west strip
--------------

One VDD rail of the west strip, at y = 1,248 um, read 5.46 mV in S13, 0.8 mV above its neighbours, beside four long-wire repeaters. The strip's rows end at 60 um, its only VDD column stands at 20 um, and the VSS column at 45 um takes TopMetal1 and TopMetal2 between them, so the rails' east ends, where the repeaters draw their current, were fed along 40 um of Metal1. The channel between the strip and the lanes (60 to 80.16 um) holds no cell and no Metal1. The ECO carries each VDD rail of the strip on Metal1 into the channel, joins it by via stacks, where the signal wires and the router's patches leave room, to a TopMetal1 column in the channel (62.78 to 78.52 um), and ties that column every 100 um by a TopMetal2 strip to the VDD strap east of it, over the lanes' west edge. 196 of the 235 rails found room, with 673 stacks and 18 ties (``eco: west strip VDD fed at 196 of 235 rails with 673 via stacks``). In IB the west strip's worst VDD drop is 1.54 mV, against 4.21 mV in IA without the feed.

Antenna values at the pins
--------------------------

OpenROAD's abstract writer gives no antenna values, so in S13 the top's antenna check said ``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of dfe_lane``. ``eco/pin_antenna.tcl`` measures each pin from the level's final database: an input gets the sum of the gate areas on its net from the cells' LEF (``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``), an output the sum of the diffusion areas of its drivers and diodes, and it prints one line for each pin. The lane's 201 pins get gate areas of 0.1092 to 2.9016 um2 and diffusion areas of 0.7086 to 2.0154 um2. Three lane inputs and 14 top inputs that reach no gate (``err_sign[6]``, ``err_sign[7]`` and ``test_mode``, and the top's unread ``paddr`` and ``pwdata`` bits) get a gate area of 0. The script stops on a pin of the LEF that the database lacks, or the reverse, on a PIN block that is not closed, on a LEF that already has antenna values and on a missing file, and ``make dfe_lane-antenna-fault`` shows the first two.

The top's antenna check reads the lane master from the top's database, which holds the abstract as it was read at the floorplan, not the LEF file that the configuration names. ``eco/master_antenna.tcl`` therefore writes the lane ECO's values into that master. The check then covers the lane inputs, the note is gone, and it finds no violation: the worst net into a lane is ``mbist_addr[6]`` at ``u_lane0``, a cumulative Metal3 ratio of 148.45 against 200. No diode was needed. The abstracts give no partial metal areas, so the lane's own metal between a pin and its gates is left out of the top's ratios. The stricter copy of the kit's antenna deck of the Top Hot Spot record, in which a diode counts only for the layers that reach it, was run by hand on the top's GDS of the ECO (42 minutes): it marks the same two nets as on E6, at cumulative ratios of 200.27 at (2465, 1710) um and 206.19 at (2004, 1551) um against 200 on Metal3 to TopMetal2, since the ECO touched no signal wire.

The clock's root buffer
-----------------------

``clk`` enters on the north edge and its net runs 976 um to ``clkbuf_0_clk``, with ``delaybuf_65_clk`` about 140 um south of the pin. Run E15 put an ``sg13g2_buf_16`` under the pin (legalized at (2038.56, 1678.32) um), hung both loads on its output, and routed the two nets and the tree's branches with a non-default rule again (696 s, 0 violations). The flow's own summary read setup +0.023 ns and hold +0.023 ns, and sign-off's timing checks on it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - S13
     - E15
   * - setup, slow
     - +0.0231 ns
     - +0.0230 ns
   * - hold, fast
     - +0.0221 ns
     - +0.0232 ns
   * - mean arrival of the ``clk`` port registers, slow
     - 3.127 ns
     - 2.880 ns
   * - port skew of ``clk``, slow (limit 0.5 ns)
     - 0.476 ns
     - 0.504 ns, fail
   * - earliest port register (``u_output.symbol_valid``)
     - 2.651 ns
     - 2.376 ns

The buffer takes 0.25 ns off the insertion delay, since the chip's ``sg13g2_buf_2`` no longer drives the long net, but the port register on the branch nearest the pin gains 28 ps more than the mean, and the port skew fails by 4 ps. The tree was balanced with the port's driver in place, and keeping the buffer would mean balancing it again, which is more than a root buffer. The ECO leaves it out (``ECO_ROOT_BUFFER`` empty in ``eco/eco.mk``), and the integration notes keep the clock load as it was.

Checks of the ECO's own scripts
-------------------------------

Each ECO script stops on what it must not write. Shown failing on a bad input: the pin antenna annotation (``make dfe_lane-antenna-fault``, a renamed pin and an unclosed PIN block), the tap check of the hand-off LEF (``make bethel_dfe-tap-fault``), ``eco/master_antenna.tcl`` on a database that it had already updated, ``scripts/tap_currents.py`` on a folder without the IR check's current files, and the lane ECO's grid check on a start database with a floating VDD Metal5 box (``PSM-0069``). Not shown failing: the lane ECO's guard that the cell count and the signal wires are those of the start, and the top supply script's check that no joint comes within TM1.b of VDD's TopMetal1. Sign-off's frozen check covers both at each level.

Sign-off of the ECO databases
-----------------------------

Run S14 is ``SIGNOFF_RECORD=1 scripts/signoff.sh`` on the working build of commit 40d8082, which held release 1.1's databases (L13, E14) and the ECO's (L15, E16). It writes the new configurations' first figures into ``runs/signoff.csv``, so their record check reads N/A in this run.

The lane's ECO database passed every check (SIGNOFF PASS, 29 passed), with the frozen check's nine items. The top's passed 30 checks and failed DRC:

::

   FAIL  drc          3 of 6 items passed, 2953 s
           fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (2271.68, 16.39) in bethel_dfe, (571.68, 16.39) in bethel_dfe, (1671.68, 16.39) in bethel_dfe
           fail rule/topmetal2_drw_Offgrid: 16 of '3.1 topmetal2_drw_Offgrid: topmetal2_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (274.17, 0.00) in bethel_dfe, ...
           fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: ...' at (274.17, 0.00) in bethel_dfe, ...

The joints ran from 1 um above the die edge to the VDD bus's north edge, 30.78 um, and TopMetal1 wider than 30 um in both directions needs slits. The VSS taps were centred on release 1.1's source points (288.672 um and so on), which put their edges off the 5 nm grid. Commit 9a80bb1 caps each joint at 29 um and puts the VSS taps on the grid (288.67, 856.415, 1424.16, 1991.905 and 2559.65 um). Every other check of the top passed, among them antenna with no note, frozen (logic, placement, outline, ports, netlist, clock tree, base layers), setup +0.0230 ns and hold +0.0221 ns, port skew 0.476 ns, routing with 0 violations, LVS, and IR at 0.420% and 0.492%. The own checks passed: both floorplan checks, the scan shift of both levels, the reset X check, flat timing (setup +0.023 ns, hold +0.004 ns, as in release 1.1) and both IR maps. The verdicts are ``s14_dfe_lane.verdict`` and ``s14_bethel_dfe.verdict``, and the flat timing summary ``s14_flat_timing.txt``.

Run S15 is the top's sign-off on its ECO database rebuilt at commit 9a80bb1, with ``--record``, followed by the top's own checks. It gives ``SIGNOFF PASS bethel_dfe_eco: 31 passed``, with DRC clean, the antenna check covering the lane inputs (``0 nets break an antenna rule``) and every item of the frozen check at 0 changes. Setup is +0.0230 ns, hold +0.0221 ns, port skew 0.476 ns and power 221.1 mW, as in S14. The floorplan check, the scan shift and flat timing passed again. The verdict is ``s15_bethel_dfe.verdict``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (S13)
     - release 1.2 (S14 lane, S15 top)
   * - top setup, slow / hold, fast
     - +0.0231 / +0.0221 ns
     - +0.0230 / +0.0221 ns
   * - top port skew of ``clk``
     - 0.476 ns
     - 0.476 ns
   * - lane setup / hold
     - +0.085 / +0.004 ns
     - +0.085 / +0.004 ns
   * - top IR, VDD / VSS
     - 0.462% / 0.497%
     - 0.420% / 0.492%
   * - lane IR, VDD / VSS
     - 0.098% / 0.082%
     - 0.087% / 0.069%
   * - top antenna check
     - passed, lane inputs not checked
     - passed, lane inputs included
   * - flat timing setup / hold
     - +0.023 / +0.004 ns
     - +0.023 / +0.004 ns

Release 1.2 is commit 98bfbb8 (tag ``v1.2``). Its release run S16, ``make signoff`` from a fresh clone, rebuilt release 1.1's databases and both ECO databases equal to those that S14 and S15 judged, and gives SIGNOFF PASS at both levels with every own check passed (see the Clean Rebuild record).

