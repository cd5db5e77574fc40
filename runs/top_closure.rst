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
