Release 1.3: Status Word and Lane Views
=======================================

Release 1.3 repairs two faults of release 1.2 in one layout: the JTAG ``BIST_STATUS`` register could capture a status that the core never held, and the lane's slow and fast timing views carried the typical wire load. It is an ECO on release 1.2's databases. ``make signoff`` builds release 1.2's databases with the files of commit c514a75, whose ``make eco`` builds release 1.2 unchanged, in ``build/release12`` (``eco/release13.mk``), then changes the top by script (``eco/status_eco.tcl``) and writes the lane's views again, and signs off both levels.

Status word
-----------

Each status bit had its own two-flop synchronizer into ``tck``, and Capture-DR took the synchronizers' outputs as they came. The constraints bounded each bit by a whole ``tck`` period, so the bits of one change could reach the TAP up to 50 ns apart, and a capture between them read, for example, ``DONE`` 1 with ``PASS`` 0 and no fail bit.

The repaired TAP link synchronizes the answer toggle and the eleven status bits as one word, keeps the last word, and loads a held register only when the word equals the last one. ``BUSY``, the in-flight state and ``REFUSED`` read from the held register. The shared constraints bound the word's first stages from ``clk`` to half a ``tck`` period. With every arrival less than one period from the others, two successive equal samples give each bit's value at one common instant, so every held word is one that the core held. The answer toggle rides in the word, so the TAP sees a start answered in the same edge as it sees the run's ``BUSY``.

``make status-crossing`` (``tests/status_crossing``, Icarus) skews the thirteen core bits within 0 to 25 ns in twelve patterns, moves the core's change over a whole ``tck`` period in steps of 0.1 ns at a run's start and end and at refused starts, with APB and JTAG starts, and checks every capture against the words that the core held:

.. list-table::
   :header-rows: 1

   * - TAP link
     - captures
     - incoherent
     - ``BUSY`` 0 in a JTAG-started run
     - verdict
   * - release 1.2 (``make status-crossing-fault``)
     - 347,145
     - 7,009
     - 1,108
     - ``STATUS CROSSING FAIL``
   * - release 1.3
     - 347,145
     - 0
     - 0
     - ``STATUS CROSSING PASS``

Six broken copies of the repaired link (the held register loading on every edge, the in-flight state on the raw answer, a comparison over part of the word, ``BUSY`` without the in-flight state, ``REFUSED`` cleared on every edge, ``start_request`` ignored) each failed the test. The test does not model metastability (an arrival on an edge is settled by the simulator's event order, and arrivals 1 ps either side of an edge cover both outcomes), holds the core out of reset, and does not start a second JTAG run while the first is in flight.

Lane views
----------

``flow/scripts/abstract.tcl`` read the nominal ``6_final.spef`` at every corner. It now reads a copy whose ``C_UNIT`` line carries the corner's scale (1.12 slow, 1.0 typical, 0.88 fast), as sign-off and the top's scripts do. On the same lane database the slow view changes in 980 lines, by up to +74 ps and -47 ps, the fast view in 979 lines, by up to +17 ps and -26 ps, and the typical view in none.

``scripts/lane_view_check.sh`` times the lane flat in OpenSTA on its own scaled copies of the SPEF, at nominal and at the corner's scale, and compares every arc of each view: clock-to-output delays at the load points above the output's own wire, input setup and hold, clock latency and pin capacitance, 1,361 figures a corner, within 3 ps and 0.2 fF. The mended views come within 0.9 ps and 0.05 fF.

.. list-table::
   :header-rows: 1

   * - views
     - slow
     - fast
     - verdict
   * - release 1.2's lane ECO (``make dfe_lane-view-fault``)
     - 1,309 of 1,361 failed, each matching the nominal figure
     - 1,216 failed
     - ``LANE VIEW CHECK FAIL``
   * - release 1.3's lane (``build/dfe_lane13``)
     - 0 failed
     - 0 failed
     - ``LANE VIEW CHECK PASS``

The check found a second weakness of the views. At each load point ``write_timing_model`` takes the index load as the whole load on the output's driver, so an output's own wire inside the lane is left out, and at the smallest index (0.001 pF) the views lie up to 98 ps below the lane's own figure at slow. The top's hierarchical timing of a lane output is therefore optimistic by about the driver's slope times that wire (about 97 ps for ``grad_data[10]`` at slow, by estimate). The check leaves out the 108 load points of each corner that lie below an output's own wire. The flat timing of both levels times those paths on both levels' netlists and parasitics.

A new layout
------------

The first attempt was a new layout of the top from the repaired RTL with release 1.1's flow (this checkout's ``make eco``). The netlist changes only in the TAP link, but global placement moves everything, and the decision-feedback loop's slicer stage came out short:

.. list-table::
   :header-rows: 1

   * - stage
     - new layout
     - release 1.2's line
   * - placement
     - +0.041 ns (T17)
     - +0.208 ns (T8)
   * - clock tree
     - -0.467 ns (C21)
     - +0.037 ns (C10)
   * - global route
     - -0.780 ns, TNS -109.2 ns (G18)
     - -0.457 ns (G6)

On release 1.2's line the detailed route and the two ECO rounds gained 0.48 ns from G6. From G18 that would leave about -0.3 ns, and earlier layouts from G7, G9 and G10 never closed, so G18 was stopped in detailed routing and the repair was made as an ECO.

Release 1.2's databases
-----------------------

The release's start is release 1.2 itself, built in this checkout's build folder by the make of commit c514a75 (whose flow, RTL and ECO for the default variant are release 1.2's, commit 98bfbb8) on 8 threads. Every stage read as on release 1.2's own line:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - release 1.2's line
   * - placement
     - +0.208 ns
     - +0.208 ns (T8)
   * - clock tree
     - +0.037 ns
     - +0.037 ns (C10)
   * - global route
     - -0.457 ns, TNS -49.287 ns
     - -0.457 ns, TNS -49.3 ns (G6)
   * - detailed route, extracted
     - -0.133 ns, TNS -1.547 ns, hold +0.005 ns (fast), 0 violations
     - -0.133 ns, TNS -1.55 ns, hold +0.005 ns (R3)

The ECO
-------

``eco/status_eco.tcl`` reads release 1.2's final top database (``build/release12/build/bethel_dfe_eco/6_final.odb``) and changes only the TAP link:

.. list-table::
   :header-rows: 1

   * - step
     - cells and nets
   * - rename the 25 synchronizer flops (two stages of each status bit and three of the answer toggle) to the repaired RTL's names; the answer's third stage becomes its bit's last-word register
     - 25 flops, in place
   * - give each synchronizer output a net of its own and move its loads to a new held register
     - 12 held registers
   * - add the last-word registers, a comparator for each bit, a tree of AND gates for the load enable and a multiplexer before each held register
     - 11 registers, 12 ``xnor2``, three ``and4``, two ``and3``, 12 ``mux2``
   * - move the in-flight gates from the held answer to the answer that the TAP has seen: the answer's loads outside the seen register's input cone that do not read the seen answer
     - ``_107995_/B`` (in-flight XOR) and ``_108007_/A2`` (the start toggle's next state) on the placed copy
   * - split each buffer whose net the new registers take past the kit's fanout of 8 into copies that share the loads by position, as the top's clock-tree stage does, repeating the split up the tree until a pass finds no changed net over the limit, and drive the twelve multiplexers from two ``and3`` gates
     - 13 buffer copies in five passes (E21): two TAP reset buffers (``place24637``, 22 pins, and ``place24638``, 17) and three ``tck`` leaves (12, 10 and 9 pins) in the first; then the buffers above them, which each copy loads by one more pin (``place24641``, ``place24638`` again and the ``tck`` buffer ``delaybuf_10_tck`` in the second, ``place24642`` and ``place24641`` in the third, ``place24642`` in the fourth). E20's script made the first pass only (seven copies)
   * - stop before routing if a cell on a new or changed net drives more than 8 loads
     - none in E21; with the split cut to one pass, the check stops the script on ``place24641`` (10), ``place24638`` (10) and ``delaybuf_10_tck`` (9), the three cells that run S23 failed
   * - repair hold to the flow's margin (0.05 ns) on release 1.3's lane views, on release 1.2's extracted wires at each corner's scale
     - three hold buffers in E21 (``sg13g2_dlygate4sd3_1``): on the scan connection from ``u_lane3/scan_out[1]`` to ``u_table.product_words[707]/SCD`` (E20's one), between the two stages of the synchronizer of word bit 5 (``FAIL[2]``), and on ``tms``; the last two follow the new ``tck`` leaf copies
   * - lock every other cell, legalize the new cells, route the nets whose pins changed and the long clock branches under their non-default rule, fill, extract
     - the flow's ECO procedures (``flow/scripts/eco.tcl``)

Before the routed database existed, the script ran without its routing steps on release 1.2's placed top (``4_place.odb``, rebuilt here equal to T8's line: +0.208 ns), and sign-off's checks of that copy gave:

.. list-table::
   :header-rows: 1

   * - check
     - on the ECO's copy
     - on the unchanged copy
   * - equiv against the synthesis of the repaired RTL
     - PASS, 6 of 6 items
     - FAIL, 13 registers without a partner (run against the synthesis of 6784d75's RTL, before the in-flight change)
   * - equiv, without the in-flight move
     - FAIL, ``refused_q``, ``start_toggle`` and ``dr_shift_q[0]`` differ
     -
   * - rtl, structure, crossings
     - PASS (rtl: 260 of 17,930 points rest on random cycles, in the error path's feedback gradient)
     -
   * - frozen placement against the placed copy
     - PASS, the 25 renames being the only changes
     -

The first ECO run (E18) had no hold repair, and its own timing summary read the SDC before ``clock_tree_built`` was set, so its port budgets counted from an ideal clock (``scan_out[6]`` at -1.541 ns). Timed again on the built tree with release 1.3's lane views, E18 read setup +0.023 ns and hold -0.006 ns at fast, on the scan connection from ``u_lane3/scan_out[1]`` into the top segment of chain 7, whose lane arc is 0.941 ns in the fast view. That path read +0.022 ns on release 1.2's views, which carried the typical wire load at the fast corner. Sign-off of E18 (run while the repair was prepared, and stopped before its end) failed that hold by 0.0058 ns in every mode, and its fanout check in every mode and corner with six pins over the kit's limit of 8 (antenna diodes aside): the two TAP reset buffers and three ``tck`` leaves that the new registers had been hung on, and the load enable with its 12 multiplexers. The script now reads release 1.2's scaled extraction, reads the constraints on the built tree, splits the overloaded buffers and the load enable, and repairs hold before legalization (E20; a run E19 with the hold repair alone was stopped when E18's sign-off showed the fanout):

.. list-table::
   :header-rows: 1

   * - figure, flow's estimate
     - before the repair
     - after it
   * - setup, slow
     - +0.023 ns
     - +0.023 ns
   * - hold, slow
     - +0.138 ns
     - +0.210 ns
   * - hold, fast
     - -0.006 ns (``u_lane3/scan_out[1]`` to ``u_table.product_words[707]``)
     - +0.050 ns

Sign-off of E20
---------------

The top's sign-off S23 ran on E20 with release 1.3's lane views, and the own checks ran beside it on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (S15 and its own checks)
     - release 1.3 (S23 and its own checks on E20)
   * - setup, slow
     - +0.023 ns
     - +0.023 ns
   * - hold, fast
     - +0.022 ns
     - +0.039 ns
   * - port skew, ``clk``
     - 0.476 ns
     - 0.476 ns
   * - power on the virus workload
     - 221.1 mW
     - 221.12 mW
   * - IR drop, VDD and VSS
     - 0.420%, 0.492%
     - 0.420%, 0.492%
   * - DRC, LVS, antennas, routing
     - pass
     - pass
   * - equivalence with the resynthesized RTL, and with the RTL
     - pass
     - pass (``rtl``: 269 of 17,930 points rest on random cycles)
   * - electrical
     - pass
     - fail: fanout 10 (``place24638``), 10 (``place24641``) and 9 (``delaybuf_10_tck``) against 8, in every mode
   * - levels
     - pass
     - fail: the lane's run S22 was made before the in-flight change of ``rtl/jtag_tap_link.sv``
   * - flat timing of both levels
     - setup +0.023 ns, hold +0.004 ns
     - setup +0.023 ns, hold +0.004 ns, BIST enable 19.176 ns inside its guard
   * - floorplan, scan shift, reset X, lane views
     - pass
     - pass (nine top chains of 1,495, 1,494 and 76 flops)
   * - ``make handoff``
     - ``HANDOFF SDC PASS``, ten taps open
     - ``HANDOFF SDC PASS`` (input setup 0.9706 ns at slow), ten taps open

The verdict is ``SIGNOFF FAIL bethel_dfe_eco13 (not signed off): 29 passed; failed: electrical, levels``. The fanout fault comes from the ECO's own split: each copy of a split buffer hangs on the net of the buffer above it, so that buffer gains one load a copy, and the script did not split again up the tree as the clock-tree stage's split does. It stands in ``signoff/pending``, and the next ECO run must repeat the split until no buffer of a touched net is over. The levels fault is one of order: the lane was signed off again on the same database after S23 (S24, SIGNOFF PASS with S22's figures), and the top's levels check, run alone on E20 after it, passes. The whole top was not run again. Release 1.3 is therefore not signed off.

The steps of ``scripts/signoff.sh`` were run one by one, not the script as a whole, and ``make signoff`` was not run from a fresh checkout. The IR map of the top is ``bethel_dfe_ir_release13.png``.

The repeated split: E21, S25 and S26
------------------------------------

``eco/status_eco.tcl`` now repeats the fanout split until a pass finds no changed net over 8, as the clock-tree stage's split does, and stops before legalization if any cell on a new or changed net still drives more than 8 loads. Before the routed run, the script ran up to legalization on release 1.2's final top (the ECO's own input) twice: as committed, it made 13 copies in five passes and the check found no cell over 8; with the split cut to one pass, the check stopped the script with ``place24641 (10), place24638 (10), delaybuf_10_tck (9)``, the three cells of S23.

E21 is the ECO run of ``make bethel_dfe-eco13`` with the repeated split, on the same release 1.2 databases (E17's build) and lane views as E20: 68 cells added (52 of the status word, 13 buffer copies, three hold buffers) and three antenna diodes, 107 nets routed again in 30 minutes to 0 violations and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - figure
     - E20, S23
     - E21, S25 and S26
   * - setup, slow (flow's estimate and sign-off)
     - +0.023 ns
     - +0.023 ns
   * - hold, slow and fast, sign-off
     - +0.210 ns, +0.039 ns
     - +0.155 ns, +0.037 ns
   * - port skew, ``clk``
     - 0.476 ns
     - 0.476 ns
   * - power on the virus workload
     - 221.12 mW
     - 221.13 mW
   * - IR drop, VDD and VSS
     - 0.420%, 0.492%
     - 0.420%, 0.492%
   * - fanout
     - 10, 10 and 9 against 8
     - none over 8
   * - flat timing: setup, hold, BIST enable inside its guard
     - +0.023 ns, +0.004 ns, 19.176 ns
     - +0.023 ns, +0.004 ns, 19.175 ns

S25 is ``make signoff`` in the working checkout on E21 and release 1.3's lane (``scripts/signoff.sh`` as a whole, ``SIGNOFF_RECORD=1``). The lane gave ``SIGNOFF PASS dfe_lane_eco: 29 passed``, with S22's figures. The top gave ``SIGNOFF FAIL bethel_dfe_eco13 (not signed off): 30 passed; failed: electrical``, whose one failed item is the pending row of S23: nothing failed under it any more, and the command asks for such a row to be removed. Every other check passed, the levels check among them, and every own check of the script passed: floorplan and scan shift at both levels (nine top chains of 1,495, 1,494 and 76 flops), the reset X check, the lane view check (1,361 arcs a corner, 0 failed), flat timing and both IR maps. ``signoff/pending`` was then emptied, and S26 is the top's sign-off run again on the same databases.

S26 gave ``SIGNOFF PASS bethel_dfe_eco13: 31 passed``, with every figure equal to S25's (``runs/s26_bethel_dfe.verdict``; the lane's verdict of S25 is ``runs/s25_dfe_lane.verdict`` and the flat timing summary ``runs/s25_flat_timing.txt``). Release 1.3 is therefore signed off at both levels on E21 in the working checkout. ``make handoff`` on E21 passed its SDC comparisons at three corners (input setup 0.9700 ns at slow) and found the ten taps open; its ``tck`` reference register is now ``u_jtag.u_tap.u_link.g_word_sync[8].u_word_sync.q$_DFF_PN0_`` and its ``pclk`` one ``u_apb.u_slave.request_addr[6]``. 

``make signoff`` now runs the lane's sign-off beside the top's ECO and the own checks beside the top's sign-off, which the top's check of levels allows, since the lane's run ends before the top's starts. S27 is ``make signoff`` in the working checkout with that change, on the same databases: ``SIGNOFF PASS`` at both levels and ``signoff: every check passed``, in 74 minutes beside the release run below (S25, with its steps in sequence, took about 90 minutes), with S26's figures (``runs/s27_bethel_dfe.verdict``, ``runs/s27_dfe_lane.verdict``, ``runs/s27_flat_timing.txt``). The IR map ``bethel_dfe_ir_release13.png`` is drawn from S27.

The release run from a fresh clone into an empty build folder was started beside these runs. It rebuilds release 1.2's databases with c514a75's make on 8 threads, which took about 3.5 hours for E17 on an otherwise idle machine, and with S25 and S26 running beside it, it rebuilt release 1.2 in about 4 hours 15 minutes and went on to the status word ECO and sign-off. Its lane database (``6_final.odb``) and its top's tree, detailed route and first ECO round (``5_cts.odb``, ``7_route.odb``, ``6_eco1.odb``) are equal byte for byte to E17's, and the lane's SPEF differs only in its date line; its global-route database differs from E17's in size by 152 bytes, which was not examined. Its ECO wrote a top database equal byte for byte to E21's, and its lane's sign-off gave ``SIGNOFF PASS dfe_lane_eco: 28 passed`` (the lock comparison is not applicable in that folder, which has no copy of the locked limits beside it). The top's sign-off and the own checks were still running when these records were written, so ``make signoff`` from a clean checkout has no verdict for release 1.3.

The release run M3
------------------

M3 is ``SIGNOFF_RECORD=1 make signoff`` at e783280 on 8 threads in a fresh clone into an empty build folder, with nothing else running on the machine. It ran for 5 hours 34 minutes and ended with ``signoff: every check passed``: the lane gave ``SIGNOFF PASS dfe_lane_eco: 28 passed`` and the top ``SIGNOFF PASS bethel_dfe_eco13: 30 passed``, in both cases with the lock comparison not applicable, since that folder has no copy of the locked limits beside it. Every own check passed: floorplan and scan shift at both levels (nine top chains of 1,495, 1,494 and 76 flops), the reset X check, the lane view check, flat timing (setup +0.023 ns, hold +0.004 ns at fast, BIST enable 19.175 ns inside its guard) and both IR maps. The top's final database is equal byte for byte to E21's; its GDS differs from E21's from byte 18 on, in the library header, which was not examined further. The figures that the run wrote to ``runs/signoff.csv`` are equal to those committed from S27, and its top verdict differs from S27's only in the log folder, the lock line, the order of the checks and the mutants drawn (``runs/m3_bethel_dfe.verdict``, ``runs/m3_dfe_lane.verdict``, ``runs/m3_flat_timing.txt``). Release 1.3 is therefore signed off at both levels by ``make signoff`` from a clean checkout.
