Clean Rebuild
=============

Run M1 is ``make signoff`` from a fresh clone of commit 19f5a05 into an empty build folder, on 8 threads (``NUM_THREADS`` of the flow settings). It builds both levels from the RTL to GDS, runs ``signoff`` on the lane and then the top, and then the project's own checks. While the top was in detailed routing, the clone was moved forward to commit 07f0d23. That commit changes only the floorplan check (the chain plan), the hand-off target and the documents, none of which a stage reads, so the own checks of M1 ran in 07f0d23's version.

Every database came out equal to the one that the sign-off runs S8 and L7 judged:

.. list-table::
   :header-rows: 1

   * - files
     - against the working build
   * - lane: synthesized netlist, placed, clock-tree and routed databases, final DEF and netlist, LEF and the three Liberty views
     - equal byte for byte
   * - top: synthesized netlist, floorplan, grid, placed and clock-tree databases, routed database (R3), both ECO rounds (E4 and E6: database, DEF, netlist)
     - equal byte for byte
   * - top: global-route database
     - bytes differ; the DEF and route guides written from it are equal
   * - GDS of both levels
     - equal by KLayout's layout comparison; the bytes differ in the cells' time stamps
   * - SPEF of both levels
     - equal but for the ``*DATE`` line

The sign-off verdicts are those of L7 and S8. The lane gives ``SIGNOFF PASS dfe_lane: 28 passed``, and the top ``SIGNOFF OPEN bethel_dfe (not signed off): 29 passed; open: size``. Of the top's 112 figures, 111 equal S8's (setup +0.027025 ns, hold +0.021628 ns, 183.14 mW, IR drop 0.685%, 65,545 synthesized cells); the other is the RTL simulation's run time. The lock check reads ``N/A`` in both runs, because the clone does not lie where the lock is compared from. ``scripts/signoff.sh`` then reports ``signoff: 1 checks failed: top-signoff``, since it passes a level only on SIGNOFF PASS, and ``make signoff`` exits with status 2. Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, lane and top
     - passed, with two and nine chains on their planned lanes, outputs and clocks
   * - scan shift, lane and top
     - ``SCAN SHIFT PASS`` (761 flops a chain in the lane; 1,495, 1,494 and 76 at the top)
   * - reset X
     - ``RESET X CHECK PASS``
   * - flat timing
     - ``flat timing PASS``: setup +0.027 ns at slow, hold +0.004 ns at fast, BIST enable 19.177 ns inside its guard
   * - IR maps
     - lane 0.101% VDD and 0.079% VSS, top 0.566% VDD and 0.685% VSS, at the measured power

``make handoff`` on the same clone then wrote the top's LEF, Liberty views and netlist equal byte for byte to those of the working build.

The run took 4 hours 28 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - lane, synthesis to GDS and views
     - 20
   * - top synthesis, floorplan and grid
     - 2
   * - top placement
     - 11
   * - top clock tree
     - 14
   * - top global route
     - 34
   * - top detailed route and extraction
     - 79
   * - top final stage (two ECO rounds) and GDS
     - 38
   * - lane sign-off
     - 12
   * - top sign-off, whose DRC check alone took 47 minutes
     - 47
   * - own checks
     - 11

It was made at one thread count on one machine, and no other thread count was tried.

Release 1.0
-----------

Run S11 is release 1.0: ``make signoff`` from a fresh clone of commit cd0cbf5, with ``build/`` linked to a folder that held the lane of L7 and the top of E9 from the working build. Make judged each stage's inputs by their content, took the lane and the top up to detailed routing as they were, streamed the lane's GDS again, and ran the top's extraction and final stage again, since the fresh clone's extraction script was newer than the parasitics. The ECO rounds gave E6's final database byte for byte (``6_eco2.odb``), and the final database and DEF after the grid redraw were equal to E9's. The run took 116 minutes on 8 threads, beside other runs.

A first release run on commit 572e092 (S10) stopped at the lane's sign-off with ``SIGNOFF ERROR: -D lane: [vars] has no such entry``: ``scripts/signoff.sh`` gave the lane's run a variable that only the top's configuration has. Commit cd0cbf5 fixes that.

.. list-table::
   :header-rows: 1

   * - check
     - result in S11
   * - lane sign-off
     - ``SIGNOFF PASS dfe_lane: 29 passed``, the lock compared; setup +0.085 ns, hold +0.004 ns, 37.42 mW, IR 0.108% and 0.082%
   * - top sign-off
     - ``SIGNOFF PASS bethel_dfe: 31 passed; not applicable: frozen, rebuilt, faults``; setup +0.023 ns, hold +0.022 ns, port skew 0.475 ns, 221.0 mW, IR 0.517% (VDD) and 0.493% (VSS), DRC in 2,850 s
   * - floorplan, lane and top
     - passed
   * - scan shift, lane and top
     - ``SCAN SHIFT PASS`` (761 flops a chain in the lane; 1,495, 1,494 and 76 at the top)
   * - reset X
     - ``RESET X CHECK PASS``
   * - flat timing
     - ``flat timing PASS``: setup +0.027 ns at slow, hold +0.004 ns at fast, BIST enable 19.177 ns inside its guard, on the final stage's parasitics, which were extracted before the grid redraw
   * - IR maps
     - lane 0.108% and 0.082%, top 0.517% and 0.493%, at the measured power

``scripts/signoff.sh`` closed with ``signoff: every check passed``. ``make handoff`` on the same clone then wrote the views of both levels in 5 minutes, and both shared SDCs passed their comparison (``HANDOFF SDC PASS``). ``scripts/open_gates_ir.py`` on S11's runs gives the top 294.2 mW with every event-driven clock gate open and drops of 0.688% and 0.657% (``OPEN GATES PASS``); it needed absolute folder names, since OpenROAD runs in its output folder, and now makes them so itself.

The verdicts of both sign-off runs of S11, as the command printed them without their figure lines, are ``s11_dfe_lane.verdict`` and ``s11_bethel_dfe.verdict`` in this folder, and the flat timing summary is ``s11_flat_timing.txt``, as ``scripts/flat_timing.sh`` wrote it.

Release 1.1
-----------

Run S13 is release 1.1: ``make signoff`` from a fresh clone of commit a400f40, with ``build/`` linked to a folder that held the lane of L13 and the top of E13 from the working build. Make took the lane up to its final stage as it was and streamed its GDS again, and ran the top's extraction and final stage again, as in S11. The ECO rounds gave E6's final database byte for byte (``6_eco2.odb``), and the final stage then fed the channel column and redrew the grid with the bridge fix of a400f40 (E14). The run took 121 minutes on 8 threads.

The run before it on the working build (S12, the top's sign-off on E13 alone) failed routing on one short, the channel column's bridge inside a lane's outline; the Top Hot Spot record gives the fault and its fix. A first release run on commit 8a8d7a6 was stopped in its final stage once S12 had shown the fault.

.. list-table::
   :header-rows: 1

   * - check
     - result in S13
   * - lane sign-off
     - ``SIGNOFF PASS dfe_lane: 29 passed``, the lock compared; setup +0.085 ns, hold +0.004 ns, 37.42 mW, IR 0.098% and 0.082%
   * - top sign-off
     - ``SIGNOFF PASS bethel_dfe: 31 passed; not applicable: frozen, rebuilt, faults``; setup +0.023 ns, hold +0.022 ns, port skew 0.476 ns, 221.0 mW, IR 0.462% (VDD) and 0.497% (VSS), DRC in 2,924 s
   * - floorplan, lane and top
     - passed
   * - scan shift, lane and top
     - ``SCAN SHIFT PASS`` (761 flops a chain in the lane; 1,495, 1,494 and 76 at the top)
   * - reset X
     - ``RESET X CHECK PASS``
   * - flat timing
     - ``flat timing PASS``: setup +0.023 ns at slow, hold +0.004 ns at fast, BIST enable 19.176 ns inside its guard, on the parasitics extracted after the feed and the grid redraw
   * - IR maps
     - lane 0.098% and 0.082%, top 0.462% and 0.497%, at the measured power

``scripts/signoff.sh`` closed with ``signoff: every check passed``. ``make handoff`` on the same clone then wrote the views of both levels, and both shared SDCs passed their comparison (``HANDOFF SDC PASS``). ``scripts/open_gates_ir.py`` on S13's runs gives the top 294.2 mW with every event-driven clock gate open and drops of 0.615% and 0.662% (``OPEN GATES PASS``).

The verdicts of both sign-off runs of S13, as the command printed them without their figure lines, are ``s13_dfe_lane.verdict`` and ``s13_bethel_dfe.verdict`` in this folder, and the flat timing summary is ``s13_flat_timing.txt``, as ``scripts/flat_timing.sh`` wrote it.

Release 1.2
-----------

Run S16 is release 1.2: a fresh clone of commit 6c73aa9 with ``build/`` linked to an empty folder built release 1.1's databases (``make dfe_lane-final``, ``make bethel_dfe-final``, 3 hours 48 minutes on 8 threads beside other runs). The clone was then moved to commit 98bfbb8, which changes no file that a stage of release 1.1 reads (``git diff`` of ``flow/``, ``rtl/``, ``constraints/``, ``design.json``, ``designs/``, ``tb/``, ``model/`` and ``tests/`` is empty), and ``make signoff`` ran there: make found every stage of release 1.1 up to date and ran the ECO and the sign-off (1 hour 11 minutes), closing with ``signoff: every check passed``. The rebuilt release 1.1 databases equal the working build's byte for byte (lane: final database, netlist, LEF and the three Liberty views; top: both ECO rounds' databases, the final database, DEF and netlist, that is E14), and so do both ECO databases (database, DEF and netlist of each level, the lane's LEF with its antenna values and its three views).

.. list-table::
   :header-rows: 1

   * - check
     - result in S16
   * - lane sign-off
     - ``SIGNOFF PASS dfe_lane_eco: 29 passed; not applicable: lock, rebuilt, levels, goals, faults``; frozen 9 of 9, record passed; setup +0.085 ns, hold +0.004 ns, 37.42 mW, IR 0.087% and 0.069%
   * - top sign-off
     - ``SIGNOFF PASS bethel_dfe_eco: 31 passed; not applicable: lock, rebuilt, faults``; frozen 7 of 7, record 17 of 17, antenna with the lane inputs; setup +0.023 ns, hold +0.022 ns, port skew 0.476 ns, 221.1 mW, IR 0.420% (VDD) and 0.492% (VSS), DRC clean
   * - floorplan, lane and top
     - passed
   * - scan shift, lane and top
     - ``SCAN SHIFT PASS`` (761 flops a chain in the lane; 1,495, 1,494 and 76 at the top)
   * - reset X
     - ``RESET X CHECK PASS``
   * - flat timing
     - ``flat timing PASS``: setup +0.023 ns at slow, hold +0.004 ns at fast, BIST enable 19.176 ns inside its guard, on both ECO databases' netlists and parasitics
   * - IR maps
     - lane 0.087% and 0.069%, top 0.420% and 0.492%, at the measured power

The clone lies outside the folder that holds the locked limits, so the sign-off command found no lock to compare and reported the lock check as not applicable at both levels. The lock was compared in S14 and S15, in the working checkout (``PASS lock``), and the configurations include the locked limits files, which equal the lock there. ``make handoff`` on the same clone, run beside the sign-off, wrote the views of both levels from the ECO databases: both shared SDCs passed their comparison (``HANDOFF SDC PASS``), the tap check found every tap open at the south edge, and the top's LEF, Liberty views and SDC equal those of the working build's hand-off. The verdicts are ``s16_dfe_lane.verdict`` and ``s16_bethel_dfe.verdict``, and the flat timing summary ``s16_flat_timing.txt``.

