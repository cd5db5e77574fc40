Bethel-DFE Interface
====================

This is what you see at the ports and registers of ``bethel_dfe``. The processing behind them is given in the Bethel-DFE Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - direction
     - clock
     - meaning
   * - ``clk``
     - north
     - in
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - north
     - in
     - async
     - core reset, active low
   * - ``sample_valid``
     - west
     - in
     - ``clk``
     - the cycle carries a group of eight samples
   * - ``sample_data[127:0]``
     - west
     - in
     - ``clk``
     - sample ``i`` at ``[16i+15:16i]``, I in the low byte
   * - ``symbol_valid``
     - east
     - out
     - ``clk``
     - the cycle carries four symbols
   * - ``symbol_iq[95:0]``
     - east
     - out
     - ``clk``
     - ``z`` of lane ``k``: I at ``[24k+11:24k]``, Q at ``[24k+23:24k+12]``
   * - ``symbol_point[19:0]``
     - east
     - out
     - ``clk``
     - label of lane ``k`` at ``[5k+4:5k]``
   * - ``pclk``
     - north
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - north
     - in
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - north
     - in
     - ``pclk``
     - APB (AMBA 3) request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - north
     - out
     - ``pclk``
     - APB response
   * - ``tck``
     - north
     - in
     -
     - JTAG clock, 20 MHz
   * - ``trst_n``
     - north
     - in
     - async
     - JTAG reset, active low
   * - ``tms``, ``tdi``
     - north
     - in
     - ``tck``
     - sampled on the rising edge
   * - ``tdo``, ``tdo_en``
     - north
     - out
     - ``tck``
     - change on the falling edge; ``tdo_en`` high while shifting
   * - ``scan_en``, ``test_mode``
     - north
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - in, out
     - ``clk``, chain 8 ``pclk``
     - scan chains

Symbols leave at the fixed latency given in the specification, section Pipeline and latency. ``symbol_iq`` and ``symbol_point`` hold their last values while ``symbol_valid`` is low. A core reset clears them to 0.

Registers
---------

Registers are 32 bits wide at word addresses (``paddr[1:0]`` is ignored) and live in the core clock domain. An access that reaches the core takes the APB crossing, seven ``pclk`` cycles at 50 MHz and six at 25 MHz or slower. One that ends with ``pslverr`` because the core is in reset takes two, or three if ``rst_n`` fell in the ``pclk`` cycle before its setup phase. Fields not listed read 0 and ignore writes. An access to an address not listed ends with ``pslverr`` and has no effect. A write to a read-only register ends with ``pslverr`` and has no effect. ``BIST_CTRL`` reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - ``0x42444645``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ADAPT_EN`` (0); [1] ``MOD32``, 1 for 32APSK (1); [3:2] ``BLOCK_SEL``, ``B = 256 << BLOCK_SEL`` (0)
   * - 0x008
     - ``STEP``
     - RW
     - [3:0] ``FFE_SHIFT`` (8); [11:8] ``DFE_SHIFT`` (8)
   * - 0x00C
     - ``RADIUS1``
     - RW
     - [8:0] inner ring radius (73)
   * - 0x010
     - ``RADIUS2``
     - RW
     - [8:0] middle ring, the outer ring in 16APSK (207)
   * - 0x014
     - ``RADIUS3``
     - RW
     - [8:0] outer ring of 32APSK (384)
   * - 0x018
     - ``THRESH12``
     - RW
     - [16:0] ring 1 to 2 threshold on ``e2`` (1225)
   * - 0x01C
     - ``THRESH23``
     - RW
     - [16:0] ring 2 to 3 threshold on ``e2`` (5458)
   * - 0x020
     - ``STATUS``
     - RO
     - [15:0] update events since reset, wrapping; [16] ``HOLD``, the equalizer is held by BIST. A BIST run does not clear the count.
   * - 0x030
     - ``BIST_CTRL``
     - WO
     - [0] ``START``: writing 1 starts a run
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - [0] ``BUSY``; [1] ``DONE``; [2] ``PASS``; [15:8] ``FAIL[7:0]``
   * - 0x100 + 8j
     - ``FFE_TAP_I[j]``
     - RW
     - [19:0] ``A[j]`` I, sign-extended on read; ``j < FFE_TAPS``
   * - 0x104 + 8j
     - ``FFE_TAP_Q[j]``
     - RW
     - [19:0] ``A[j]`` Q, sign-extended on read
   * - 0x180 + 8i
     - ``DFE_TAP_I[i]``
     - RW
     - [17:0] ``D[i]`` I for post-cursor ``8+i``, sign-extended on read; ``i < 4``
   * - 0x184 + 8i
     - ``DFE_TAP_Q[i]``
     - RW
     - [17:0] ``D[i]`` Q, sign-extended on read

The default radii and thresholds are those of DVB-S2 32APSK at code rate 3/4 (ring ratios 2.84 and 5.27) with the outer ring at 384, which is 96 sample units, and thresholds at the squared midpoints between rings in units of ``e2``.

``DONE`` is set at the end of a run and cleared at the start of the next. ``PASS`` is ``DONE`` with no fail bit set. ``FAIL[2k]`` and ``FAIL[2k+1]`` are the even-phase and odd-phase SRAMs of lane ``k``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A tap write while ``CTRL.ADAPT_EN`` is 1, or within the accumulator update (the ``3*FFE_TAPS + 8`` cycles after the cycle in which the snapshot group is in stage 1, when that snapshot adapts)
     - ``pslverr``, no effect
   * - A tap write while ``ADAPT_EN`` is 0
     - The register changes at once. The filter and the product table use it from the next update event, or the one after if the write lands between a snapshot and its update event
   * - A write of ``CTRL``, ``STEP``, radii or thresholds
     - The register changes at once. Modulation, radii, thresholds and block length reach the data path at an update event as for a tap write. ``ADAPT_EN`` and the shifts are read at each snapshot
   * - A modulation or radius change in mid-stream
     - The update group is the first sliced with the new settings. The point and product tables follow entry by entry on the refresh schedule of the specification
   * - ``BIST_CTRL.START`` while a run is active
     - ``pslverr``, the run goes on
   * - A BIST start from APB and from JTAG in the same core cycle
     - The APB start runs; the JTAG start is refused and sets ``REFUSED`` in the JTAG status
   * - A JTAG ``BIST_START`` while a run is active
     - Refused, ``REFUSED`` set
   * - Samples while BIST runs
     - Dropped; ``symbol_valid`` stays low
   * - Any APB access while the core is in reset
     - ``pslverr``, no effect
   * - An APB access shortly after ``rst_n`` rises
     - An access whose setup phase the slave samples at the first or second ``pclk`` edge after ``rst_n`` rises ends with ``pslverr`` and no effect. One sampled at the third edge may end either way, and later ones complete normally. An access that the slave holds after ``presetn`` follows the ``presetn`` row
   * - An APB access while ``presetn`` is low or shortly after it rises
     - ``pready`` stays low until the slave takes the access at the fifth ``pclk`` edge after ``presetn`` rises. The access then completes normally if ``rst_n`` rose before the third of those edges, and ends with ``pslverr`` and no effect otherwise. An access driven while ``presetn`` is low waits in the same way
   * - ``presetn`` during an access
     - The access is abandoned. If the core had already taken the request, its effect stands
   * - ``rst_n`` during an APB access
     - The access ends with ``pslverr``, or normally if the core answered it before the slave saw the reset (up to three ``pclk`` edges after ``rst_n`` falls). Whether a write took effect before the reset is free, and the reset clears it anyway
   * - A JTAG start in flight when ``trst_n`` falls
     - Runs if the core has seen the request, else is dropped
   * - Samples in the first cycle the core accepts after ``rst_n``
     - Taken as group 0 (the third ``clk`` edge after ``rst_n`` rises)
   * - Samples in the first cycle after a BIST run
     - Taken as group 0 (the first edge after ``HOLD`` falls)

Reset lengths
-------------

``rst_n`` must be held low for at least 200 ns, at least three ``pclk`` periods, and at least three ``tck`` periods plus three ``clk`` periods. ``presetn`` and ``trst_n`` must be held low for at least 200 ns. Each minimum assumes that all three clocks run. Hold ``tms`` at 1 while ``trst_n`` rises.
