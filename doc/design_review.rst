Bethel-DFE Design Review
========================

The plan was reviewed against the statement of work by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it. Rows R11 to R14 come from a second review of the plan. Rows R15 to R17 come from a review of the floorplan and grid changes for the top's closure and hot spots, made on the signed layout E6 before those changes were built. Rows R18 to R21 come from a review of the supply entry of release 1.2's ECO, made on the plan of its first tap layout while that layout was drawn on a copy for an IR run (IA), and before the layout of the ECO was drawn. Rows R22 to R31 come from a review of the plan of release 2.0 (the specification's section Release 2.0), given only the statement of work and the specification. The review was made after the first lane run of release 2.0 (L16) had been started and before any top run. Rows R32 and R33 come from a review of release 1.3's status word crossing, made on its RTL and constraints before its ECO was drawn. That review also worked the ``rst_n`` and ``trst_n`` minimums at ``tck`` of 20 MHz and 1 MHz, the skew bound against both clock trees and the derates, and status changes closer together than one ``tck`` period, and found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``sample_valid`` 1, 0, 1, a history read at a fixed delay meets the wrong error word: the next group is decided a cycle late, and the read returns a slot that the bubble never wrote.
     - high
     - The history is a FIFO of the lane's own groups, written on every valid window and read once for every ``err_`` word. The top holds the newest group's signs until the next group's errors exist.
     - bench run ``bubbles``, bit-exact against the model
   * - R2
     - At seven taps, lane 0 needs sample 3 of the previous group, and after a bubble the previous cycle is an idle bus.
     - medium
     - The ingress keeps the newest ``FFE_TAPS-2`` samples of the last group, loaded only on a valid cycle.
     - bench run ``bubbles``; the model at ``FFE_TAPS`` 7
   * - R3
     - Defined per symbol, a lane's filter gradient of tap 5 covers the wrong symbols of the block, so the lanes' sums differ from the block gradient.
     - medium
     - The filter gradient is defined per sample group and closes one group after the block. The feedback gradient stays defined per symbol.
     - every adapting bench run, through the symbols after each update event
   * - R4
     - Full squares of ``z`` in the slicer stage take 4.9 to 5.6 ns without a full-adder cell, which breaks the two-cycle loop.
     - medium
     - The ring is decided on 8-bit magnitudes, each threshold compare being the sign of ``aI^2 + aQ^2 - T`` in carry-save form, and the sector by fixed line compares.
     - placed timing of the top at the slow corner
   * - R5
     - The latency stated in the plan did not match its own stage table.
     - low
     - The specification states the latency once, from its own stage table.
     - bench figure ``latency_cycles``
   * - R6
     - A reset of one clock domain alone replays or invents an APB or JTAG transfer.
     - high
     - Each handshake is cleared by the resets of both ends. While the core is in reset an APB access ends with ``pslverr`` and the TAP reads the core as busy.
     - bench runs ``reset_apb``, ``reset_core``, ``reset_jtag`` and ``reset_crossing``
   * - R7
     - BIST switches the SRAMs' BIST enables while the functional ports are live, and the lanes keep adding March data into their gradient sums.
     - medium
     - The controller holds every MEN low across each BIST enable change, runs port B after port A, and holds the equalizer for the whole run.
     - bench run ``bist_traffic``
   * - R8
     - A radius or modulation change left the product table stale until the next tap update.
     - low
     - Every update event refreshes the point and product tables, and settings reach the data path only at update events.
     - bench run ``config_change``
   * - R9
     - pdngen cannot draw north-south TopMetal2 straps, so the north lanes would have no low-resistance supply path from the south taps.
     - high
     - The top's grid script draws the TopMetal2 straps and their TopVia2 arrays as special wires over the lanes' TopMetal1 pins.
     - grid and IR checks of the top
   * - R10
     - The top's product table and refresh were under-counted against the planned east region.
     - medium
     - Product words at the post-cursor range (9-bit I and Q) and one shared refresh multiplier.
     - cell count per unit at the first synthesis
   * - R11
     - After a BIST run, the top still holds the last group's signs while the lane FIFOs are emptied, so every later ``err_`` word meets the next group's samples and the taps drift.
     - high
     - The BIST hold clears the pipeline valids, the held signs, the decision history, the block counters and the gradient sums of both levels together with the FIFOs. Group counting restarts after the hold.
     - bench run ``bist_traffic``, bit-exact after the run
   * - R12
     - A far-end reset that reaches a running domain asynchronously can glitch the request edge detector and write a register nobody addressed, or change ``pready`` inside the APB master's setup window.
     - high
     - The far end's reset passes through a two-flop synchronizer of the near clock and acts as a synchronous clear. Toggles pass through three flip-flops, so the clear always arrives first.
     - bench run ``reset_crossing``; the crossing check of the sign-off
   * - R13
     - Case analysis on the BIST run register leaves its 133 MHz transitions untimed in both modes, while it starts and stops logic spread over the die.
     - medium
     - The case-analysed register ``bist_enable_q`` drives nothing but the SRAMs' BIST enables. The hold and every other control come from timed registers, with four-cycle guards around each enable change.
     - setup and hold sign-off in ``func`` and ``bist``; the arrival of the BIST enable at the SRAM pins against the guard is still to be measured on the routed top
   * - R14
     - With the TAP released through a synchronizer, the first two ``tck`` edges after ``trst_n`` are lost, and a compliant tester ends in the wrong state.
     - medium
     - The TAP controller is reset directly by ``trst_n`` and ``tms`` must be 1 at the release.
     - bench run ``jtag``, which moves to Shift-DR straight after the release
   * - R15
     - The decision-feedback loop is spread over 1,100 um of the east region. On E6's placement the slicer logic of symbol 0 lies at (2100, 1100) um, and its path from ``u_feedback.z_magnitude[76]`` runs 650 um east and 600 um south to the label copy at (2367, 253) um, so the slicer stage carries about 2.2 ns of wire and any layout change can break its margin (the grid column of run E8 lost 0.13 ns).
     - medium
     - Open. Leaving the product table's 128 entry clocks out of global placement, so that the lookups decide where the table's registers lie, gathered the loop and gained 0.35 ns at placement on the lane of L7 (runs P0 and P2), but on the new lane the top reached only -0.788 ns at global route (G9, E6: -0.457 ns), with larger gated branches. A fence for the whole loop was rejected: the placer diverged in it and the loop lost 3.5 ns (run P1).
     - the loop's stage slacks at placement and global route (runs P0 to P2, T10, C13, G9), and the top's sign-off slack
   * - R16
     - The grid's strap columns follow the lanes' pins at a 100 um pitch, and a column that falls in the 20 um channel between the lanes and the east region has no TopMetal1 to stand on. The VDD column at 2020 um was left out, and the clock buffers on the east region's first sites drew their current from a column 84 um away (the top's worst VDD drop in run S8).
     - medium
     - A column that falls in a channel is moved half a pitch into the rows beside it, clear of the other net's columns, and the largest tree buffers are spread by padding when the tree is legalized.
     - the grid stage's log, the IR check of the top
   * - R17
     - The top's wires reach gates inside a lane, but the lane's abstract has no antenna values, so neither the top's repair nor its check sees the charge. A stricter reading of the kit's rule found a net into the northern lane at a ratio of 206 against 200 on E6.
     - medium
     - Each lane input gets a diode inside the lane, and the lane's abstract gives the antenna gate and diffusion areas of its pins, so that the top's repair counts them.
     - the antenna checks of both levels
   * - R18
     - Interleaved taps (VDD at 477.5 to 2677.5 um, VSS at 227.5 to 2427.5 um) leave one end of each bus 416 to 473 um from its last tap, against 284 um before. A one-dimensional model of the buses at 1.25 times the power gives 14.5 mV on VDD and 13.4 mV on VSS (1.21% and 1.12%) against the top's 1.0%.
     - high
     - The VSS taps stay at the middle of each fifth. The VSS bus ends at its outermost strap bridges, and a VDD tap lies beyond each end, so no end of either bus is fed through a joint. The other three VDD taps cross the VSS bus midway between two VSS taps.
     - IR runs IA and IB on the top's own cells (VSS 0.63% with the interleaved taps, 0.49% with the new ones), and the top's IR check in sign-off
   * - R19
     - The joint at the east end of the interleaved layout carries all VSS current east of it (12.0 mA at 1.25 times the power) through about 0.16 ohm, which adds 1.3 mV at the east edge, where the VSS worst point already lies.
     - medium
     - No joint feeds a bus end. Each joint lies where the VSS bus carries almost no current, and the specification gives its size and cuts.
     - the joint currents of ``scripts/tap_currents.py`` on the sign-off IR run
   * - R20
     - The landing fits only as 6 rows of 9 TopVia2 cuts. Arrays of at most 5 by 5, as the grid stage draws them, would reach the next VDD TopMetal1 column and short it.
     - medium
     - The landing is one array of 6 by 9 cuts, ending 2 um short of the VDD column.
     - DRC, LVS and the routing check of the top's ECO sign-off
   * - R21
     - A ring of two TopMetal2 lines along the south edge cannot reach both rails' taps on TopMetal2, since the inner line blocks the outer one, and the integration notes still named the buses as the supply pins.
     - low
     - The integration notes give the ten tap pins and how the ring's inner line passes the other rail's taps. The hand-off LEF is checked for ten open taps at the south edge.
     - ``eco/lef_taps_check.tcl`` in ``make handoff``, shown failing by ``make bethel_dfe-tap-fault``
   * - R22
     - The top's timing targets rest on no estimate. The tree's saving was estimated by swapping buffer masters on release 1.2's database, and the lane's tree-stage run spread its register arrivals from 0.18 to 0.31 ns, which on the top's 2.8 mm die predicts more port skew and slower clock edges at the decision-feedback loop's registers.
     - high
     - The top's tree is built with the new buffers and the root buffer on a placement before any routing, and its loop slack, port skew, clock slew and hold at both corners are read there before the top is routed.
     - top runs T12 and C16 (tree stage), G15 (global route); port skew and setup at the top's sign-off
   * - R23
     - The lane's latency falls by less than the plan said at its late end, its spread grows, and a single offset taken at the slow corner need not balance the fast corner, so hold from top to lane and setup from lane to top can break at the boundary.
     - high
     - The top reads each corner's lane latency from the new lane's views before it hangs the lane clock pins, and flat timing times both levels' netlists together in every mode at both corners, the lane's scan joints included.
     - ``scripts/flat_timing.sh`` on release 2.0's databases; top sign-off hold at the fast corner
   * - R24
     - The power arithmetic did not say that the top's 9.3 mW holds 0.62 mW of dummy loads beyond the master swap, and the lane's figure was taken at the tree stage, before hold repair and routing.
     - medium
     - The plan states both parts. The saving is judged on the sign-off power of both levels, not on the estimates.
     - lane sign-off S17 and the top's sign-off; ``scripts/power_breakdown.py`` on both
   * - R25
     - A hold margin of 0.08 ns at every endpoint adds delay cells on every marginal path, and a delay cell on a loop register's short path slows its long path too, against the setup target.
     - medium
     - The margin is kept at both levels, since the flat and top hold misses were not limited to the SRAM inputs, and the delay cells are counted and their power read against release 1.2's 1,132 cells and 1.10 mW.
     - hold cell count and power from ``scripts/power_breakdown.py`` on S17 and the top's sign-off; setup at sign-off
   * - R26
     - The BIST controller's heaviest nets are its broadcast to the eight SRAMs and the hold into every lane, not the north pins, so moving it north lengthens the nets to the southern lane through the loop's region.
     - medium
     - The controller is placed beside the north pins only where global placement converges, its distances are reported, and the bist mode is timed at every lane's BIST ports.
     - bist mode setup and hold at the top's sign-off and in flat timing
   * - R27
     - No mode times the BIST enable from its register through the lane to the SRAMs' BIST enable pins, since case analysis holds it in func and bist.
     - medium
     - Flat timing measures the enable's arrival at the SRAMs against the guard cycles, as for release 1.2 (19.2 ns inside its guard), and the gate-level simulation of sign-off starts BIST in mid-traffic on the final netlists.
     - ``scripts/flat_timing.sh`` BIST enable figure; sign-off gatesim runs ``jtag`` and ``bist_traffic``
   * - R28
     - Size-4 leaves were claimed to meet the clock slew limit without a figure, and the SRAMs' clock pins and the branches after the clock gates carry more load than a leaf of registers.
     - medium
     - Clock slew is read at every corner from the tree stage on, and each SRAM keeps a leaf buffer of its own beside its clock pins.
     - tree-stage summaries of L16 and C16; the electrical and clock checks of sign-off (slew at every clock pin)
   * - R29
     - East pins in strict bit order put each lane's label bits away from its symbol bits, so the output nets run along the east edge, about 1 mW more on random data by an estimate of 1 mm per net.
     - low
     - The east pins are grouped by symbol, north to south in the order of the lanes that feed them, each group's ``symbol_iq`` bits and then its ``symbol_point`` bits in rising order, so that each bus still runs one way along the edge and each symbol's bits stay together. Its cost is in the measured power.
     - the top's sign-off power
   * - R30
     - Lane straps drawn after routing can short routed nets or change coupling after the lane was timed.
     - medium
     - The lane's supply stage places straps and stacks only where the signal wires leave room, extracts the lane again and writes the views from that extraction, and sign-off runs DRC, LVS, timing and IR on the database after it.
     - lane sign-off S17 (DRC, LVS, timing, IR on the supply stage's database)
   * - R31
     - If the new buffer list applies to every clock, the ``tck`` and ``pclk`` trees change with no figures, and ``tdo`` has about 2.3 ns for the tck latency, clock-to-output and its route.
     - low
     - The list applies to every clock of the top. The port slacks of ``tdo`` and the APB ports are read in every mode at both corners.
     - the top's sign-off timing and port budget checks; ``make handoff`` SDC comparison
   * - R32
     - A JTAG start is refused because an APB run is active, and that run ends within about 100 ns of the refusal. The TAP takes the refused answer and the run's end word in one ``tck`` edge, the request stops being in flight at that edge, and ``REFUSED`` is set one edge later, so one capture reads ``BUSY`` 0, ``DONE`` 1 and ``REFUSED`` 0, and a host that polls until ``BUSY`` is 0 takes the APB run's result as its own. Release 1.2 has the same gap.
     - medium
     - The request stays in flight until the edge that takes its answer (the answer that the TAP has seen), so ``BUSY`` holds until ``REFUSED`` is set.
     - ``make status-crossing``, refused starts near the end of a run
   * - R33
     - Scan shift moves the core's answer toggle and refusal flag while ``rst_n`` is high and ``tck`` runs, so the TAP can take an answer and keep ``REFUSED`` 1 or a start in flight afterwards, which ``rst_n`` does not clear.
     - low
     - None in the RTL. The integration notes ask for ``rst_n``, ``presetn`` and ``trst_n`` before functional use after a scan test, and ``trst_n`` clears the TAP side.
     - none (the scan shift check covers the chains, not the TAP after a shift)
