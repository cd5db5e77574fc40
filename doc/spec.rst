Bethel-DFE Specification
========================

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK. It sits between timing recovery and the LDPC decoder of a Ka-band Earth-observation demodulator, one per chip. In every cycle of its 133 MHz core clock it takes eight complex samples at two samples per symbol and returns four equalized symbols with their constellation labels, which is 532 Msymbol/s. The filter and decision-feedback taps adapt by sign-error block LMS.

The design has two levels. The lane partition ``dfe_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``). It holds a complex feedforward filter, a sample history in two SRAMs and its share of the filter gradient. The top level ``bethel_dfe`` holds the sample ingress, the decision-feedback section, four slicers, the tap accumulators, the APB register file, the memory BIST controller and the JTAG test access port.

Ports and registers are listed in the Bethel-DFE Interface. The reference model in ``model/`` implements this document bit for bit, and where a sentence here could be read two ways the model's behaviour is the intended one.

Number formats
--------------

All values are two's complement unless stated otherwise. ``>>>`` is an arithmetic right shift, which rounds towards minus infinity. ``sat_N(v)`` clamps ``v`` to the range of an N-bit signed number.

.. list-table::
   :header-rows: 1

   * - quantity
     - width (I and Q each)
     - scale
   * - sample ``x``
     - 8 bits
     - one sample unit per LSB
   * - filter tap ``w``
     - 12 bits
     - ``w = 1024`` is a gain of one
   * - filter output ``y``, equalized symbol ``z``
     - 12 bits
     - four LSBs per sample unit
   * - feedback tap ``b``
     - 10 bits
     - ``b / 1024``, range -0.5 to +0.5
   * - product table word ``t``
     - 9 bits
     - same units as ``z``
   * - constellation point ``P``
     - 10 bits
     - same units as ``z``
   * - ring radius ``R``
     - 9 bits unsigned
     - same units as ``z``
   * - filter tap accumulator ``A``
     - 20 bits
     - ``w = A[19:8]``
   * - feedback tap accumulator ``D``
     - 18 bits
     - ``b = D[17:8]``

The filter output has two more fractional bits than the samples, so a unity tap maps one sample unit to four ``z`` units.

Samples and symbols
-------------------

Sample ``i`` of a cycle is ``sample_data[16i+15:16i]``, with I in the low byte and Q in the high byte, and sample 0 is the earliest. Only cycles with ``sample_valid`` high carry samples. Such a cycle is a group, and groups are numbered ``c = 0, 1, 2 ...`` from the last reset or memory BIST run. Cycles with ``sample_valid`` low are bubbles. They travel through the pipeline, and no state that is counted in groups advances on them.

Sample ``8c+i`` is sample ``i`` of group ``c``. Lane ``k`` produces symbol ``n = 4c+k``, centred on samples ``2n`` and ``2n+1``. On the output, ``symbol_iq[24k+11:24k]`` is the I part and ``symbol_iq[24k+23:24k+12]`` the Q part of ``z[4c+k]``, and ``symbol_point[5k+4:5k]`` is its label ``d[4c+k]``. ``symbol_valid`` marks the cycle that carries group ``c``.

Samples with an index below zero, that is older than the first group after a reset or a BIST run, are zero.

Pipeline and latency
--------------------

The pipeline never stalls. A group presented at the pins in the cycle before edge ``e`` is captured by the ingress register at edge ``e`` and is in stage ``s`` during the cycle after edge ``e+s-1``. In this document the cycle in which group ``c`` is in stage 1 is called ``T(c)``, so the group is in stage ``s`` during cycle ``T(c)+s-1``.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - register at the end of the stage's edge
   * - 1
     - top
     - ingress: ``sample_valid`` and ``sample_data`` at the west edge
   * - 2
     - lane
     - window: ``FFE_TAPS`` samples of the lane's symbol
   * - 3 to 5
     - lane
     - complex products and their sum
   * - 6
     - lane
     - filter output ``y`` (``ffe_data``)
   * - 7
     - top
     - feedback sum ``z``
   * - 8
     - top
     - slicer decision ``d``
   * - 9
     - top
     - ``symbol_valid``, ``symbol_iq``, ``symbol_point`` at the east edge

The latency is **8 cycles**. It is counted from the clock edge that captures a valid sample bus to the edge after which ``symbol_valid`` is high for the same group, and it is the same for all four symbols whatever the traffic. The limit is 13 cycles. The spare cycles are kept for long-path fixes.

Feedforward filter
------------------

The filter of lane ``k`` has ``FFE_TAPS`` complex taps ``w[0]`` to ``w[FFE_TAPS-1]``, a package parameter of ``bethel_pkg`` with an accepted range of 4 to 7 (value set by the first synthesis, see Size). For symbol ``n`` it forms

.. code-block:: none

   acc  = sum over j of w[j] * x[2n+1-j]          (complex, exact)
   y[n] = sat_12(acc >>> 8)                        (I and Q separately)

The window of lane ``k`` for group ``c`` holds samples ``8c+2k+1`` down to ``8c+2k+2-FFE_TAPS``, so it reaches up to ``FFE_TAPS-2`` samples into the previous group. The ingress keeps the newest ``FFE_TAPS-2`` samples of the last group and loads them only on a valid cycle, so a bubble never enters a window. Window sample ``j`` is ``x[2n+1-j]``.

The filter taps take effect in all four lanes at one group, the update group of an update event (see Adaptation).

Decision feedback
-----------------

The feedback section cancels post-cursors 8 to 11. With ``t[i][p]`` the product table entry for feedback tap ``i`` (post-cursor ``8+i``) and label ``p``,

.. code-block:: none

   z[n] = sat_12( y[n] - t[0][d[n-8]] - t[1][d[n-9]] - t[2][d[n-10]] - t[3][d[n-11]] )

for I and Q separately, with the five-term sum formed exactly. Labels of symbols before the first group after a reset or BIST run are 0. The table is read in the cycle in which the group is in stage 6.

Symbol ``4c+k`` needs decisions from groups ``c-2`` and ``c-3`` only, so the lanes never wait for each other within a group. The loop from the decision register through the table lookup, the sum and the slicer back to the decision register has exactly two register stages (7 and 8).

The decision history advances only on valid groups. While group ``g`` is in the feedback stage, the newest decision register holds group ``g-2`` if stage 7 holds a valid group (group ``g-1``), and group ``g-1`` if stage 7 holds a bubble, so the right pair of groups depends on the stage-7 valid. This select is made one cycle early, from the stage-6 and stage-7 valids, ahead of the registers that feed the lookup. The slicer therefore keeps a one-hot copy of the label of group ``g-2`` and the feedback section one of group ``g-3``, each 32 bits per lane, and every lookup is an AND-OR of 32 entries with no select and no decoder in the loop. The label of group ``g-2`` is read by the product selects of its own lane and of every lane after it, so slicer ``k`` keeps one copy of it for each of lanes ``k`` to 3 (ten registers of 32 bits in all), and each copy loads one lane's selects only.

Slicer
------

The slicer decides ring and sector of ``z`` by comparisons only, with no multiplier by a variable and no arctangent. With ``zI`` and ``zQ`` the parts of ``z``:

.. code-block:: none

   mI = min(|zI|, 2047)          mQ = min(|zQ|, 2047)
   aI = min(mI >> 2, 255)        aQ = min(mQ >> 2, 255)
   e2 = aI*aI + aQ*aQ            (17 bits)

   32APSK: ring = 3 if e2 >= THRESH23, else 2 if e2 >= THRESH12, else 1
   16APSK: ring = 2 if e2 >= THRESH12, else 1

The sector is found in the first octant. With ``x = max(mI, mQ)``, ``y = min(mI, mQ)`` and ``swap = (mQ > mI)``, the folded angle ``f`` in degrees is

.. code-block:: none

   ring 1: f = 45
   ring 2: f = 45 if 64*y >= 37*x, else 15
   ring 3: f = 45 if 256*y >= 171*x, else 22.5 if 256*y >= 51*x, else 0

and the angle in the first quadrant is ``q = 90 - f`` if ``swap`` else ``f``. The signs give the point's angle: ``q`` for ``zI >= 0, zQ >= 0``; ``180 - q`` for ``zI < 0, zQ >= 0``; ``q - 180`` for ``zI < 0, zQ < 0``; ``-q`` for ``zI >= 0, zQ < 0``, with -180 read as 180. The label is the point of the mode's table (below) with that ring and angle. The constants 37/64, 51/256 and 171/256 stand for tan 30, tan 11.25 and tan 33.75 degrees. Every ring and angle that this produces is a point of the table.

The slicer thresholds and the modulation are part of the active settings, which change at update events.

Constellations
--------------

The labels are those of the DVB-S2 standard (Part 1, section Bit mapping into constellation), with the label's most significant bit first. Ring 1 is the inner ring. Angles are in degrees.

.. list-table:: 32APSK
   :header-rows: 1

   * - labels
     - ring and angle
   * - 0 to 7
     - 2: 45, 75, -45, -75, 135, 105, -135, -105
   * - 8 to 15
     - 3: 22.5, 67.5, -45, -90, 135, 90, -157.5, -112.5
   * - 16 to 23
     - 2: 15; 1: 45; 2: -15; 1: -45; 2: 165; 1: 135; 2: -165; 1: -135
   * - 24 to 31
     - 3: 0, 45, -22.5, -67.5, 157.5, 112.5, 180, -135

.. list-table:: 16APSK
   :header-rows: 1

   * - labels
     - ring and angle
   * - 0 to 7
     - 2: 45, -45, 135, -135, 15, -15, 165, -165
   * - 8 to 15
     - 2: 75, -75, 105, -105; 1: 45, -45, 135, -135

In 16APSK mode, ``symbol_point[5k+4]`` is 0 and labels 16 to 31 never occur.

Point table and product table
-----------------------------

The point table holds ``P[p]``, the constellation point of label ``p`` in the active modulation, for the slicer's error and for the product table. With ``R`` the radius of the label's ring and ``a`` its angle,

.. code-block:: none

   C = round(512 * cos a)        S = round(512 * sin a)        (constants, 11 bits)
   P[p] = ( (R * C) >>> 9 , (R * S) >>> 9 )

Entries 16 to 31 are 0 in 16APSK mode. The product table holds, for tap ``i`` and label ``p``,

.. code-block:: none

   tI = sat_9( (bI*PI - bQ*PQ) >>> 10 )
   tQ = sat_9( (bI*PQ + bQ*PI) >>> 10 )

with ``b`` the applied feedback tap ``i`` and ``P`` the new ``P[p]``. Both tables are zero after a core reset.

Both tables are refreshed by one complex multiplier, one entry per cycle, in every update event. With ``T(U)`` the cycle in which the update group is in stage 1, point ``p`` holds its new value from cycle ``T(U)+4+p`` and product entry ``(i, p)`` from cycle ``T(U)+40+32i+p``. The refresh ends 168 cycles after ``T(U)``, which is less than the shortest block, and runs to its end even if a BIST run starts meanwhile. Groups that pass the feedback stage or the error stage during a refresh see old and new entries as the schedule gives.

Error signs
-----------

The error of symbol ``n`` is ``e[n] = z[n] - P[d[n]]``, with the point table read in the cycle in which the group is in stage 8. Only its complex sign ``csgn(e)`` is used, the signs of the real and imaginary parts with zero taken as positive: ``csgn(e) = sI + j*sQ`` with ``sI, sQ`` in {+1, -1}. In hardware a sign is one bit, 1 for negative. The point ``S[n] = P[d[n]]`` read for the error is kept for the feedback gradient. ``S`` of a symbol before the first group after a reset or BIST run is 0.

For a complex ``v``, ``csgn(e) * conj(v) = (sI*vI + sQ*vQ) + j*(sQ*vI - sI*vQ)``.

Adaptation
----------

Adaptation is sign-error block LMS. A block is ``B`` groups, ``B = 256 << BLOCK_SEL``. Block ``b`` holds groups ``bB`` to ``bB+B-1`` counted from the last reset or BIST run, with ``B`` the active block length while the block runs.

The filter gradient of block ``b`` is the sum over the block's groups ``c``, over the lanes ``k`` and, with ``m = 4c+k``, over the taps ``j``:

.. code-block:: none

   G[j] += csgn(e[m + floor(j/2)]) * conj(xs)       xs = x[2m+1] for even j, x[2m] for odd j

so each lane's share uses its own two samples of the group, and the share of group ``c`` needs the errors of group ``c+1``. The gradient of a block is therefore complete one group after the block ends. The feedback gradient of block ``b`` is the sum over the block's symbols ``n`` of

.. code-block:: none

   F[i] += csgn(e[n]) * conj(S[n-8-i])

Two events in every block apply the adaptation, counted by the group in stage 1:

* The **snapshot** is group 48 of each block. If ``CTRL.ADAPT_EN`` is 1 at the snapshot and the previous block ran complete since the last reset or BIST run (so not in block 0), the tap accumulators are updated with saturation:

  .. code-block:: none

     A[j] = sat_20( A[j] - (G[j] >>> FFE_SHIFT) )
     D[i] = sat_18( D[i] + (F[i] >>> DFE_SHIFT) )

  for I and Q separately. The resulting taps ``w = A[19:8]`` are then loaded into the lanes' shadow registers, the feedback taps ``b = D[17:8]`` are applied to the coming refresh, and the settings registers (``CTRL.MOD32``, ``CTRL.BLOCK_SEL``, ``RADIUS1`` to ``RADIUS3``, ``THRESH12``, ``THRESH23``) are copied as the pending settings.
* The **update event** has group 96 of each block as its update group ``U``. Group ``U`` is the first group filtered with the new taps in all four lanes and the first group sliced with the pending settings, and the table refresh starts (see above). The new block length takes effect for the block in which the event falls.

Every block has both events, with or without adaptation, so register writes reach the data path in the same way in either case. The shortest block (256 groups) leaves room for a complete refresh before the next event.

A write of a tap or a setting that reaches the core before the snapshot of a block takes effect at that block's update event. One that reaches the core between the snapshot and the update event takes effect at this event or at the next one. Tap writes are refused while ``CTRL.ADAPT_EN`` is 1 or while an update of the accumulators is in progress (the ``3*FFE_TAPS + 8`` cycles after the cycle in which the snapshot group is in stage 1, when that snapshot adapts), because the accumulators are then owned by the adaptation.

The largest step is a shift of 0. After a reset the filter taps are ``w[1] = 1024`` (``A[1] = 0x40000``) and 0 elsewhere, and the feedback taps are 0. Until the first update event the active settings are the registers' reset values.

Lane interface
--------------

The lane's ports are internal to the block. All are registered on at least one side and timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``window_valid``, ``window_data[16*FFE_TAPS-1:0]``
     - in
     - the group's window; sample ``j`` at ``[16j+15:16j]``
   * - ``window_commit``
     - in
     - with ``window_valid``: this group is the update group, so the shadow taps become active for it
   * - ``tap_load``, ``tap_index[2:0]``, ``tap_data[23:0]``
     - in
     - loads shadow tap ``tap_index`` with ``{Q, I}``
   * - ``ffe_valid``, ``ffe_data[23:0]``
     - out
     - stage-6 register, ``{yQ, yI}``
   * - ``err_valid``, ``err_sign[7:0]``, ``err_last``
     - in
     - the signs of symbols ``4c+k`` to ``4c+k+3`` for the lane's group ``c`` (bit ``2i`` is I and ``2i+1`` is Q of symbol ``4c+k+i``); ``err_last`` marks the last group of a block
   * - ``grad_valid``, ``grad_data[23:0]``
     - out
     - after the word with ``err_last``, the block sums in ``2*FFE_TAPS`` consecutive cycles: ``G[0]`` I, ``G[0]`` Q, ``G[1]`` I and so on
   * - ``mbist_*``
     - in and out
     - memory BIST controls and the two fail bits (see Memory BIST)
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``, ``test_mode``
     - in and out
     - two scan chains
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset

The lane has no static settings, so it has no configuration port. Every setting acts in the top, and the lane sees only taps, windows and error words.

The top sends the ``err_`` words in group order, one per group, and holds the signs of the newest group until the next group's errors exist. The lane writes its two samples into its history FIFO (even-phase SRAM and odd-phase SRAM, same address) on every valid window and reads the oldest entry for each ``err_`` word. The FIFO holds at most about twelve groups, so the write and read addresses always differ, which the SRAM needs because it has no collision handling. In steady traffic both ports of both SRAMs are busy in every cycle.

Memory BIST
-----------

Each lane has two ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros behind the wrapper ``history_ram``, with ``A_DLY`` and ``B_DLY`` tied to 1. BIST runs March C- on all eight macros in parallel through their BIST ports:

.. code-block:: none

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

first on port A and then on port B, never on both ports in one cycle. Data is all zeros or all ones. The controller is in the top and broadcasts the address, controls and expected value. Each lane compares the read data of each macro in the cycle after the read and keeps one sticky fail bit per macro. A run takes 5,136 cycles.

A run is started by ``BIST_CTRL.START`` over APB or by the JTAG instruction ``BIST_START``. A start while a run is active is refused: an APB start then ends with ``pslverr``, and a JTAG start sets the ``REFUSED`` bit of the JTAG status. A run is active, and ``BUSY`` reads 1, from the edge that takes its start until ``mbist_hold`` falls. If an APB start and a JTAG start reach the controller in the same cycle, the APB start runs and the JTAG start is refused.

A run holds the equalizer. The controller raises ``mbist_hold`` first. While it is high, ``symbol_valid`` stays low, samples are dropped, the pipeline valids, the decision history, the held error signs, the block counters, the gradient sums of both levels and the history FIFOs are cleared, and the functional SRAM ports are idle. An accumulator update under way when a run starts completes. Four cycles later the macros' ``*_BIST_EN`` rise, and the March elements start four cycles after that. At the end every MEN is held low for four cycles, ``*_BIST_EN`` fall, and ``mbist_hold`` falls four cycles later. Group counting restarts at 0 with the first valid cycle after ``mbist_hold`` falls, as after a reset, while taps, settings, the tables and the lanes' active taps are kept. An update event whose snapshot was taken before the run but whose update group never came is dropped.

The macro forbids any access in the cycle before and after a change of ``*_BIST_EN``. The four-cycle guards meet this with margin, and the BIST enable is driven by a register of its own (``bist_enable_q`` in the controller) that drives nothing else. The mode of the design (``func`` or ``bist``) is fixed by case analysis on that register alone, so every other control path of the controller is timed in both modes.

JTAG test access port
---------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The TAP controller is reset directly by ``trst_n`` and acts on the first rising ``tck`` edge after its release, so ``tms`` must be 1 while ``trst_n`` rises. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR.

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
     - 1 bit that captures 0. Update-DR with 1 requests a BIST run
   * - ``BIST_STATUS``
     - 0101
     - 12 bits, captured in Capture-DR (below)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The IR captures ``0001``. The ``BIST_STATUS`` register captures ``{FAIL[7:0], REFUSED, PASS, DONE, BUSY}`` with ``BUSY`` in bit 0. ``BUSY`` is 1 while a run is active, while a start request is in flight and while the core is in reset. ``REFUSED`` is set when a JTAG start is refused and cleared by the capture that reads it. A start stays in flight until one ``tck`` edge after the TAP takes its answer, the edge that sets ``REFUSED`` for a refused start. ``FAIL[2k]`` and ``FAIL[2k+1]`` are the even and odd macros of lane ``k``. The core's status bits and its answer toggle for JTAG starts cross to ``tck`` as one word, each bit through its own two-flop synchronizer. The TAP takes the word into a register only when two successive ``tck`` edges read it alike, and the constraints keep the bits' arrivals within half a ``tck`` period of each other, so every captured status is one that the core held at one moment, and a status change shows two ``tck`` cycles after the synchronizers pass it. The fail bits are stable once ``DONE`` is 1.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - core
     - ``clk``
     - 7.518 ns (133 MHz)
     - data path, adaptation, register file, BIST controller
   * - APB
     - ``pclk``
     - 20 ns (50 MHz)
     - APB slave state
   * - JTAG
     - ``tck``
     - 50 ns (20 MHz)
     - TAP controller and its data registers

``clk`` is the sample clock divided by eight outside the block, and every data port is timed to it. The three clocks are asynchronous to each other.

APB accesses cross to the core with a toggle request and held address and data, and the core returns the read data and the error flag with a toggle acknowledge. The TAP crosses to the core in the same way for the BIST start. A toggle reaches the receiving logic at least three edges of the receiving clock after it changes, one more than the far-end reset synchronizer (two flip-flops), so that a reset of the sending side always clears the receiver before the reset toggle value arrives. The APB toggles and the start toggle pass through three flip-flops, and the answer toggle passes through the status word's two flip-flops and its register (at least four edges).

Each reset (``rst_n``, ``presetn``, ``trst_n``) is asserted asynchronously for its own logic and released through a synchronizer of its own clock, except the TAP controller, which ``trst_n`` resets directly. Each handshake is also cleared by the reset of its far end, which passes through a two-flop synchronizer of the near clock in both directions and then acts as a synchronous clear. A reset of one domain alone therefore neither replays nor invents a transfer, and no clear reaches a running domain asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - effect on the other domains
     - minimum length
   * - ``rst_n``
     - data path, registers, taps, tables, BIST controller, lanes
     - APB accesses end with ``pslverr`` and no effect; the TAP reads ``BUSY``; JTAG starts are dropped (``REFUSED`` is not set)
     - 200 ns, at least three ``pclk`` periods, and at least three ``tck`` periods plus three ``clk`` periods
   * - ``presetn``
     - APB slave
     - an access in flight in the core completes there, and its acknowledge is dropped
     - 200 ns
   * - ``trst_n``
     - TAP controller and data registers
     - a start in flight completes in the core; a request not yet seen is dropped
     - 200 ns

Each minimum assumes that all three clocks run, and covers the far ends' synchronizers (three cycles of the far clock, 150 ns at 20 MHz). After ``rst_n`` rises between two edges of ``clk``, the reset synchronizer releases at the second edge, and samples are accepted from the third edge. The Bethel-DFE Interface, section Where requests meet, gives the outcome of an APB access near the release of ``presetn`` or ``rst_n``. Samples presented while the core is in reset are dropped.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - held by case analysis
   * - ``func``
     - 7.518 ns
     - 20 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_enable_q`` 0
   * - ``bist``
     - 7.518 ns
     - 20 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_enable_q`` 1
   * - ``shift``
     - 40 ns
     - 40 ns
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` 1

Every core and APB flip-flop is on a scan chain, and no chain mixes clocks. There are nine top-level chains. Chains ``2k`` and ``2k+1`` run through the two chains of lane ``k`` and continue through a segment of top flip-flops, and chain 8 holds the APB flip-flops on ``pclk``. The TAP is left out of the chains, because it is the test access path, and is tested through its own JTAG runs. In ``test_mode`` each reset synchronizer is bypassed by its reset pin. No chain ends on the first stage of a synchronizer. Scan is inserted by the flow, and the scan ports already stand in the RTL with their outputs tied low.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper ``clock_gate``, with the test enable on ``scan_en``. Synchronizers are behind the wrapper ``sync_cell``, and the reset synchronizer behind ``reset_sync``.

The RTL is frozen at commit 8641b6d, with 99.6% of lines and 98.9% of branches covered by the testbench. Any later change under ``rtl/`` must name its reason in its commit message, which is a timing or sign-off report, a design review finding or a failing test. Commit 9182d98 is such a change: it copies the slicers' label registers for each lane that reads them and keeps the tap update's step select one-hot, for the setup misses of sign-off run S3 (see the Top Closure record); the testbench's coverage after it is again 99.6% of lines and 98.9% of branches.

Floorplan
---------

The die is a 1.6:1 rectangle with the long side east-west. The four lanes are stacked north to south as long slabs, ``u_lane0`` at the north, all in orientation R0, so the samples flow west to east through every lane and no bus crosses a lane. A top strip along the west edge holds the ingress and the window fan-out. A top region along the east edge holds the feedback section and the slicers over most of its height, the tap accumulators beside them, the output registers against the east edge, and the register file, BIST controller and TAP at its north end under their pins. The decision-feedback loop, which is the sums, the slicers and label copies, the product words and the lookups between them, should lie as one compact block in the east region, with the rest of the top's logic around it. Channels between lanes, and between a lane and the top's regions, are 20 um rounded up to whole rows (at most 30 um). Margins along the north and south edges carry the north pin escapes and the south supply buses.

Inside a lane, the two SRAMs sit side by side against the lane's north edge in its east half, pins facing south into the logic, with a 20 um halo. The window enters on the west edge, and everything else leaves on the east edge, so the gradient logic sits under the SRAMs near the east edge. No signal crosses an SRAM below Metal5.

The main sizes are derived from the first synthesis in the Bethel-DFE Integration Notes, section Floorplan, and are measured on every placed database by the floorplan check.

Layers and power
----------------

Lanes route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps east-west (crossing the SRAMs' Metal4 supply pins) and TopMetal1 straps north-south across the whole lane height, at least 6 um wide, which are the lane's supply pins. The lane uses TopMetal1 for nothing else. The top routes signals on Metal2 to Metal5 as well. Its TopMetal1 carries only the grid under its TopMetal2 straps, and TopMetal2 carries only power.

The block is fed only from the south edge, where the chip's core ring runs, through five taps per rail on TopMetal2. The top's TopMetal2 straps run north-south over every lane TopMetal1 strap of the same net, joined to it by TopVia2 along its whole length, and continue over the channels and the top's own regions, where TopMetal1 straps lie under them. They cover at least 5% of the width for each net. Two TopMetal2 buses along the south edge, one per rail, spread the taps' current to the straps: VSS is the outer bus (3.78 to 15.78 um above the die edge) and VDD the inner one (20.78 to 32.78 um), 5 um apart, the space that the kit's rule TM2.bR asks between TopMetal2 lines wider than 5 um over a run of more than 50 um. A strap column that would fall in a channel, with no TopMetal1 beneath it, is moved half a pitch into the rows beside it.

Each tap is a TopMetal2 pin of its rail, 29 um wide, that reaches the south die edge, so that the chip's ring can join it from the south on TopMetal2. The VSS taps are stubs of the VSS bus down to the die edge at the middle of each fifth of the core width (x = 288.67, 856.415, 1424.16, 1991.905 and 2559.65 um, on the 5 nm drawing grid). The VSS bus ends at the outer edges of its outermost strap bridges (x = 35 and 2805 um), and a VDD tap runs from the die edge to the VDD bus beyond each end (centred at 15.5 and 2824.5 um). Three more VDD taps (centred at 577.5, 1677.5 and 2277.5 um) cross the VSS bus through openings, 5 um clear of it on each side. Each opening lies midway between two VSS taps, where little current flows along the VSS bus, and just east of a VSS strap's TopMetal1 bridge, in the 62 um that the VDD TopMetal1 columns leave free under the VSS bus. Beneath it a TopMetal1 joint, 80 um long and at most 29 um tall (wider TopMetal1 would need slits), carries VSS from that bridge, whose TopVia2 already join it to the bus, to a landing east of the opening with an array of 6 by 9 TopVia2 cuts. No end of either bus is fed through a joint.

At 1.25 times the power-virus power (276 mW, 230 mA a rail) a tap that served a third of its rail would carry 77 mA. The technology LEF allows 464 mA in 29 um of TopMetal2 (16 mA/um) and 437 mA in 54 TopVia2 cuts (10 mA/um2 of cut).

The power-virus workload is full-amplitude random 32APSK with adaptation at its largest step, every SRAM port busy in each cycle and the clock gates open wherever the function allows. The testbench's ``workload`` run is that workload, and sign-off averages its power over the steady stream. The static drop limit is 2% at 1.25 times the power-virus workload's power, which is 1.6% at the measured power. It is shared as 1.0% for the top, from the taps to its cells and the lane pins, and 0.6% for a lane, from its TopMetal1 pins.

Size
----

The first synthesis counted cells per unit with the slow-corner library, the flow's Booth multipliers and parallel-prefix adders, and ABC's area script. ``FFE_TAPS`` was then set to 5, because the lane's logic without buffers came to 15,600 cells at 4 taps, 19,500 at 5 and 23,600 at 6, and 5 is nearest the planned 18,000.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - planned cells
     - synthesized cells
   * - feedforward filter (5 taps)
     - lane
     - 12,500 (at 6 taps)
     - 16,700
   * - window, tap shadow and output registers
     - lane
     - 1,500
     - 340
   * - history FIFO control and gradient share
     - lane
     - 2,800
     - 3,670
   * - BIST compare, clock gates
     - lane
     - 700
     - 170
   * - ingress and fan-out
     - top
     - 800
     - 350
   * - feedback lookup, sums and decision history
     - top
     - 7,900 (with the table)
     - 23,900
   * - point and product tables with their refresh
     - top
     - 1,200 (refresh only)
     - 8,100
   * - four slicers
     - top
     - 3,000 (with the error signs)
     - 10,100
   * - error signs and feedback gradient
     - top
     - (with the slicers)
     - 15,300
   * - tap accumulators
     - top
     - 1,400
     - 4,200
   * - APB register file and crossing, BIST controller, TAP
     - top
     - 1,700
     - 1,700

The lane comes to 20,900 cells, 19,500 without buffers, so its planned size is corrected to **20,000 cells**. The top's own logic comes to 63,900 cells, 58,500 without buffers and ties, against a plan of 16,000. The plan had under-counted the one-hot lookups that keep the decision-feedback loop within two cycles (16 lookups of 32 words of 18 bits), the error path with its four point lookups and the feedback gradient, and the table's 2,900 flip-flops. The planned size of the top was corrected to 58,000 cells of its own. The copies of the slicers' label registers and the tap update's one-hot step select, made for the top's setup misses after sign-off run S3, bring the top's own logic to 60,059 cells without buffers and ties (65,545 in the synthesized netlist), and its planned size is corrected again to **60,000 cells**. No logic was added or cut to approach either figure.

Release 2.0
-----------

Release 2.0 is a new layout of both levels with the function, RTL and testbench of release 1.3. It must draw at most 199 mW on the power-virus window (release 1.2: 221.1 mW), and it widens the timing margins that release 1.2 met only narrowly. It carries release 1.2's supply and hand-off changes from the start: the ten supply taps are drawn by the top's grid stage, the lane gets its row straps and strip in a supply stage after routing, and both abstracts carry each pin's antenna values. The flow builds it with ``make VARIANT=r20`` into ``build/r20``, beside release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - block power on the power-virus window
     - 221.1 mW
     - at most 199 mW
   * - top setup at sign-off, every mode, slow corner
     - +0.023 ns
     - at least +0.075 ns
   * - top hold at sign-off, every mode, fast corner
     - +0.022 ns
     - at least +0.030 ns
   * - hold in flat timing across both levels
     - +0.004 ns
     - at least +0.020 ns
   * - lane setup and hold at sign-off
     - +0.085 ns and +0.004 ns
     - at least +0.075 ns and +0.020 ns
   * - port skew of ``clk`` with a root buffer at the pin
     - 0.476 ns, no root buffer
     - at most 0.45 ns
   * - static IR drop at the measured power
     - top 0.420% and 0.492%, lane 0.087% and 0.069%
     - no worse

The power of release 1.2 is broken down in the Power Breakdown of Release 1.2 record. Two thirds of it is the four lanes (37.42 mW each). The clock trees of both levels are built of size-16 buffers on every level, because the tree builder chooses them when no trunk or leaf buffer is named. They draw 7.60 mW of the lane's 8.02 mW of clock power and 18.46 mW of the top's 20.89 mW, which is 48.9 mW of the block's 221.1 mW. A leaf buffer drives at most eight registers within 60 um, which a size-4 buffer serves at the clock slew limit with room to spare. The dummy loads that the tree builder adds for balance draw another 0.40 mW a lane and 0.62 mW at the top.

Each change below names its cause in those figures and its expected effect. The savings of the clock trees were estimated before any layout run: for the lane, by building the tree with the new buffers on release 1.2's placement and computing the power with sign-off's activity at the tree stage (37.77 mW with release 1.2's tree, 33.71 mW with the new one); for the top, by swapping the masters of the clock buffers on release 1.2's final database (71.37 mW to 62.63 mW for the top's own cells).

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - expected effect
   * - Lane tree: size-16 root, size-8 trunk buffers every 200 um, size-4 leaf buffers, no dummy loads
     - 374 size-16 tree buffers and 63 dummy loads, 8.0 mW a lane; trunk buffers every 100 um put 8 to 12 levels between the pin and a register
     - -4.1 mW a lane, -16.2 mW for four. Register arrivals at the tree stage 1.71 to 2.02 ns at the slow corner (release 1.2's tree on the same placement: 1.97 to 2.15 ns), setup +0.110 ns (+0.072 ns)
   * - Top tree: a size-16 root buffer in the row under the ``clk`` pin, placed before the tree is built so that the tree is balanced with it, size-8 trunk and size-4 leaf buffers, no dummy loads
     - 1,649 size-16 tree buffers and 398 dummy loads, 19.1 mW; the pin drove a 976 um trunk (187.5 fF), and a root buffer added after balancing moved the port registers apart (port skew 0.504 ns)
     - -9.3 mW, of which 8.7 mW from the buffer sizes and 0.6 mW from the dummy loads; the chip's driver sees one input
   * - Hold repair margin 0.08 ns in place of 0.05 ns at both levels
     - the flow's estimate before routing read 0.05 ns more hold slack than sign-off at the lane's SRAM BIST data inputs (hold time 0.196 ns), leaving +0.004 ns in the lane and in flat timing
     - about +0.3 mW of delay cells (release 1.2: 1,132 delay cells, 1.10 mW)
   * - East pins in bit order, grouped by symbol from north to south; the register file and BIST controller at the north edge under their pins, each in a room kept free of global placement and sized for its registers and the logic that reaches only them and the APB bridge, at 55% fill
     - the integration notes of release 1.2 give a scrambled east pin order, and the two units 242 to 582 um below the north edge
     - no change in power
   * - Supply taps at the grid stage, the lane's row straps and strip after routing, antenna values in both abstracts
     - release 1.2's ECO
     - the drop follows the lower power

The estimated total is 221.1 - 16.2 - 9.3 + 0.3 = 195.9 mW, 3.1 mW under the target. Downsizing cells off the critical paths after closure is held in reserve. The repair and placement buffers draw 12.4 mW at the top and 2.3 mW a lane, but each cell resized on a routed database needs an ECO route.

The smaller trees change what the port budgets count from. Both levels' port budgets follow the built tree, so each level's constraints are read again after its tree. The top hangs each lane's clock pin on its tree at the arrival that the lane's own latency asks for, read from the lane's views at each corner. In the tree-stage estimate the lane's register arrivals fall by 0.26 ns at their early end and 0.13 ns at their late end, and their spread grows from 0.18 to 0.31 ns, so the top must be built on the new lane's views and the boundary is judged in flat timing. The BIST enable reaches the SRAMs through the lane's data path and its guard cycles, which flat timing checks.
