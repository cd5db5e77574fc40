Release 1.4: South Bus Spacing
==============================

Release 1.4 is release 1.3 with the top's VDD bus 5.0 um from its VSS bus. Both buses are TopMetal2, 12 um wide, and run along the south edge over the core's width, so the kit's rule TM2.bR (TopMetal2 lines of which one is wider than 5.0 um, side by side over more than 50.0 um, stand at least 5.0 um apart) holds them 5.0 um apart. In release 1.3 they stood 4.0 um apart. ``make signoff`` builds release 1.3's top as before and then runs ``eco/south_buses.tcl`` on it, into ``build/bethel_dfe13_bus``. The lane is release 1.3's.

The rule in the decks
---------------------

The kit's KLayout deck writes TM2.bR as a separation between TopMetal2 and its own parts wider than 5.0 um. Run alone (``run_drc.py --table=topmetal2``) on two test layouts, it gave no marker for two 12 um lines 4 um apart over 500 um, and one marker for a 12 um line beside a 3 um line at the same space. The kit's wide-line rules of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) are written in the same form; no deck of the project checks them.

``signoff/rules/tm2_wide_space.drc`` measures the space between the wide parts and between the wide parts and the rest of TopMetal2, with the rule's projection limit. The top's sign-off configuration reads it as its own deck (``[decks] own``), so the sign-off's DRC check runs it on the top's GDS (item ``own/tm2_wide_space``). ``make tm2-wide-space`` (in ``make test``) runs it on ten small layouts and compares the markers with the rule's count; ``make tm2-wide-space-fault`` runs the same test on the kit's form of the rule, which gives 0 markers where 1 or 2 are due on five layouts and fails the test, as it must.

On the top's GDS:

.. list-table::
   :header-rows: 1

   * - layout
     - TM2.bR markers of the project's deck
   * - release 1.2's top (``build/release12/build/bethel_dfe_eco/6_final.gds``, rebuilt in M4), whose south buses release 1.3 keeps
     - 4: the VDD bus's south edge at y = 19.78 um against the four pieces of the VSS bus, whose north edge is at 15.78 um, over x = 35 to 558, 597 to 1658, 1697 to 2258 and 2297 to 2805 um
   * - E22 (release 1.4's top)
     - 0

The south bus stage
-------------------

``eco/south_buses.tcl`` reads the status word ECO's database (E21), finds the VDD bus and the VSS bus's pieces, and moves the VDD bus north by the shortfall, 1.00 um, to y = 20.78 to 32.78 um. The 116 TopVia2 arrays inside it (1,740 cuts) move with it; each stays inside the bus and inside VDD's TopMetal1 bridges, which reach from 19.78 um to the straps. The five VDD taps and their pins run from the die edge to 20.78 um. The straps of both nets still begin at 35.78 um, 3.0 um north of the bus, over runs of 20 to 29 um, where TM2.b asks 2.0 um. No cell, signal wire, TopMetal1 shape or VSS shape changes.

The stage checks every pair of TopMetal2 boxes of both supply nets against TM2.b and TM2.bR, on boxes and not on merged shapes, and stops if any space remains under them. It found the four spaces above before the move and none after. It then writes the database, DEF and netlist, extracts the parasitics again and writes each corner's scaled SPEF. In E22 the top reads setup +0.023 ns at slow and hold +0.037 ns at fast, as E21 does. Run twice on the same E21, once with its timing summary read without the built tree's port budgets (M4) and once with them, it wrote the same database, DEF and netlist byte for byte; the SPEF carries its date in its header and was not compared.

.. image:: bethel_dfe_south_buses.png
   :width: 720

The picture shows E22's south edge from 230 to 660 um and 45 um up, drawn by ``flow/scripts/picture.py`` from the stage's DEF: the VSS bus at the bottom with the VSS tap at 288.67 um and, at the right, the opening through which the VDD tap at 577.5 um reaches the VDD bus above it, and the straps' TopVia2 arrays in each bus and at the straps' south ends.

Runs
----

M4 built release 1.4 from an empty build folder in the working checkout on 8 threads: ``make release12``, then ``SIGNOFF_RECORD=1 make signoff`` with ``eco/south_buses.tcl`` as committed in 698741d but for the built-tree setting of its timing summary. It took 2 hours 43 minutes (23:26 to 02:09). The lane gave ``SIGNOFF PASS dfe_lane_eco: 29 passed`` and the top ``SIGNOFF PASS bethel_dfe_eco13: 31 passed``, the lock comparison included, and every own check passed (``signoff: every check passed``). The top's DRC check ran the project's deck (``own/tm2_wide_space``: pass) and the kit's 862 rules without a marker.

S28 is ``SIGNOFF_RECORD=1 make signoff`` at 698741d on M4's databases, after the stage had been run again at that commit (``make bethel_dfe-eco13``). It took 35 minutes and gave ``SIGNOFF PASS`` at both levels (lane 29 checks, top 31) and ``signoff: every check passed`` (``runs/s28_bethel_dfe.verdict``, ``runs/s28_dfe_lane.verdict``, ``runs/s28_flat_timing.txt``). The top reads setup +0.023 ns and hold +0.037 ns, port skew 0.476 ns and 221.13 mW, as in release 1.3, and its IR drop is 0.418% on VDD (5.02 mV at (2689, 1369) um; release 1.3: 0.420%) and 0.492% on VSS. ``runs/signoff.csv`` was written with its figures unchanged. Flat timing reads setup +0.023 ns and hold +0.004 ns at fast, with the BIST enable 19.175 ns inside its guard, and every own check passed. The IR map ``bethel_dfe_ir_release14.png`` is drawn from S28.

``make handoff`` on E22 (d0d490d) passed its SDC comparisons, at three corners for the top and at the typical corner for the lane, and found the ten taps open at the south edge, the VDD taps from 0 to 20.78 um.

M5 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``v1.4`` (4fad2b2) into an empty build folder on 8 threads, beside CI for its first 7 minutes. It took 3 hours 13 minutes and gave ``SIGNOFF PASS`` at both levels (lane 28 checks, top 30, the lock comparison not applicable in that folder) and ``signoff: every check passed``, with ``runs/signoff.csv`` unchanged (``runs/m5_bethel_dfe.verdict``, ``runs/m5_dfe_lane.verdict``). Its top database, DEF and netlist after the south bus stage are equal byte for byte to S28's.

Not done: the tap and joint currents (``scripts/tap_currents.py``), whose figures in the integration notes are release 1.2's (S15).
