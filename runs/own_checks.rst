Own Checks
==========

The project's own checks were each seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan check
     - the lane's placed database, expecting ``window_*`` on the east edge
     - ``FAIL pin_sides: ... 98 on the wrong side``, exit 1
   * - reset X check
     - the elaborated RTL with the reset of ``symbol_valid`` removed and the register holding its value
     - ``400 cycles checked, 400 with an unknown control output``, ``RESET X CHECK FAIL``, exit 1
   * - flow stop on a constraint that matches nothing
     - a stage log holding ``[WARNING STA-0366] port 'nope' not found.``
     - ``a constraint matches nothing``, make stops
   * - flow stop on an unconstrained endpoint
     - the placed lane timed with a clock and no port constraints
     - ``place: check_setup reports 1813 unconstrained endpoints or clocking faults``, the placement script stops
   * - scan shift
     - a netlist written from the lane's placed database before the flow renamed the chain's last net
     - chain 0 failed, because ``scan_out[0]`` was tied low
   * - scan shift, top, in Verilator
     - R1's top netlist with the buffers on ``scan_in[0]`` and ``scan_in[1]`` swapped
     - ``chain 0: the output repeats scan_in[1] after 1469 flops``, ``chains hold 8884 flops, the netlists have 11821 scan flops``, ``SCAN SHIFT FAIL``, exit 1
   * - scan shift, shortened chain
     - R1's top netlist with ``u_apb.u_slave.prdata[2]`` bypassed in chain 8
     - ``chain 8: 75 flops``, ``chains hold 11820 flops, the netlists have 11821 scan flops``, exit 1
   * - scan shift, inverted chain
     - the lane's final netlist with an inverter added in chain 0
     - ``chain 0: 761 flops, inverting``, exit 1
   * - floorplan check, utilization of the top's regions
     - the top's clock-tree database of run C5 with a limit of 40%
     - ``FAIL utilization/east_region: 70.4% of 1.430 mm2 of rows, at most 40``, exit 1
   * - flat timing
     - a lane SPEF with 200 nets removed
     - ``FAIL: 800 drivers have no parasitics``, exit 1
   * - flat timing, BIST enable arrival
     - a guard of one cycle in place of four
     - all 16 BIST_EN pins fail, least margin -3.909 ns, exit 1
   * - flat timing, missing input
     - no top SPEF
     - ``missing input: build/bethel_dfe/6_final.spef``, exit 1
   * - IR map
     - a voltage file cut at a line end, so that every line still parses
     - ``VDD lacks 35756 instances that another net has, a file may be cut short``, exit 1
   * - floorplan check, routing layers of the wires
     - the lane's final database against Metal4 in place of Metal5
     - ``FAIL routing_layers: ... 1081 above it: net err_last on Metal5; ...``, exit 1
   * - tap update comparison (``scripts/tap_update_compare.sh``)
     - the one-hot step select shifted by two at step 7, so that word 7 is skipped
     - ``TAP UPDATE COMPARE FAIL at cycle 65``, exit 1
   * - floorplan check, chain plan
     - E6's final database with the nets on ``scan_in[0]`` of ``u_lane0`` and ``u_lane1`` swapped, and one APB flop of chain 8 moved onto a ``clk`` leaf
     - ``FAIL scan_plan: ... 5 differences: scan_in[0] ends at scan_out[2]; scan_in[0] passes u_lane1/scan_in[0], expected u_lane0/scan_in[0]; ...; scan_in[8] is clocked by clk, pclk, expected pclk alone``, exit 1 (the older ``scan_chains`` item passed on it)
   * - floorplan check, scan flops on the chains
     - E6's final database with ``u_table.factor_im[0]`` taken off its chain (the next flop's scan input joined to its own)
     - ``FAIL scan_balance: ... clk has 5867 scan flops, its chains hold 5866; chains on clk hold 732 to 734 flops``, exit 1 (``scan_chains`` and ``scan_plan`` passed on it)
   * - status crossing (``make status-crossing``)
     - release 1.2's TAP link (``make status-crossing-fault``), and the link of 6784d75 for refused starts near a run's end
     - ``STATUS CROSSING FAIL: 8644 of 564729 captures incoherent``, exit 1; 6784d75's link: 3,717 captures with ``BUSY`` 0 before ``REFUSED``, exit 1
   * - lane view check (``scripts/lane_view_check.sh``)
     - release 1.2's lane views, written on the nominal wire load at every corner (``make dfe_lane-view-fault``)
     - ``LANE VIEW CHECK FAIL: view dfe_lane_slow.lib does not carry its corner's wire load``, 1,309 arcs at slow and 1,216 at fast matching the nominal figure, exit 1
   * - hand-off SDC (``make handoff``)
     - the hand-off copy of the shared SDC with ``u_feedback.z_data[0]`` as the reference register of ``clk``
     - ``HANDOFF SDC FAIL: 5 port slacks differ by more than 1 ps`` (input setup at slow 1.1057 against 0.9736 ns), exit 1

On the current databases the floorplan check passes at both levels (lane utilization 52.6%, top aspect 1.600, channels 22.7 um between lanes and 20.2 um to the regions, nine complete chains at the top and two in the lane), and the reset X check passes on the RTL (400 cycles, no unknown control output). The placement gate passes on both placed databases. At the top it lets four endpoints pass by name, the first stages of the far-end reset synchronizers, which take a reset port as data under a ``set_max_delay`` that OpenSTA's ``check_setup`` does not count; the sign-off's own constrained check passes on the same database in every mode. The scan shift check passes on the lane's final netlist (``SCAN SHIFT PASS``, both chains). On the top's final netlist with the lane's (``scripts/scan_shift.sh top``) Icarus was stopped by a 40-minute time-out, so the check now runs in Verilator on cell models that Yosys writes from the kit's typical Liberty file at run time, with hand-written models of the clock gate and of the SRAM (read data held at 0; no chain passes through an SRAM, which was traced in both netlists). On R1's final netlist the top's check passes in 136 s of compilation and 0.07 s of simulation, with chains of 1,469, 1,468 (seven) and 76 flops, the lengths of the flow's chain report; the lane's passes in 24 s. The simulation has no delays and two states, so it shows the chains' order and connections in shift mode, not their timing, and the length check sums all chains, so a flop missing from one chain and repeated in another would cancel out.

On a routed database the floorplan check had stopped with a Python error (``module 'odb' has no attribute 'dbWireShapeItr'``), so it had only ever passed on placed and clock-tree databases. It now reads each wire through OpenDB's wire decoder, takes the layer of every path and the top layer of every via, and passes on the final databases of L5 and E2 (74,985 signal nets of the top and 22,508 of the lane checked, none above their top layer). The flat timing script now reads both levels' parasitics through copies whose capacitance unit carries sign-off's scale (1.12 at slow, 1.0 at typical, 0.88 at fast). On R2 it then read setup -0.897 ns and fast hold -0.124 ns, against sign-off's -0.897 ns and -0.123 ns in S2; at the nominal wire load it had read -0.736 ns and +0.013 ns, so the hold that flat timing met in R2 came from the wire load, not from the lane's clock pin in its Liberty view. On E2's final netlist the scan shift check passes (chains of 1,469, 1,468 and 76 flops, 5 minutes).

The tap update comparison simulates the tap update of the working tree and the version of a given commit (25e8700 by default, the last before the one-hot step select) side by side in Icarus, with the kit's clock-gate model, on the same random inputs, and fails on the first cycle where an output differs or where the loaded taps changed in fewer than one cycle in a hundred. On commit 9182d98 it ran 200,000 cycles with 5,199 snapshots (some inside a sweep), 25,046 tap bus writes and 28,818 cycles with new taps, and every output was equal. It is a run of one seed against one earlier version, not a proof of equivalence, and it is not part of CI, since it needs the repository's history.

On the final databases of commit e3d85b4 (top run E6, lane run L5) the floorplan check passes at the top (0 unplaced instances, pins 117 east, 111 north and 129 west, 75,820 signal nets none above Metal5, aspect 1.600, channels 22.7 um between lanes and 20.2 um to the top's cells, utilization 28.0% in the west strip and 73.9% in the east region, at most 75%), the scan shift check passes on the top's final netlist with the lane's (``SCAN SHIFT PASS``, nine chains of 1,495, 1,494 and 76 flops, 5,943 scan flops in all, 2 minutes 27 s), and flat timing (``scripts/flat_timing.sh --out build/flat_e6``, 10 minutes 32 s) passes in every mode at both corners: setup +0.027 ns at slow in ``func`` and ``bist``, hold +0.093 ns at slow and +0.004 ns at fast, the BIST enable 19.177 ns inside its guard. The chains are 26 flops longer each than on E2's netlist, from the label copies of commit 9182d98.

The floorplan check also holds each traced chain to the scan plan (``scan_plan``): chain ``k`` ends at ``scan_out[k]``, chains ``2k`` and ``2k+1`` pass through lane ``k`` at its ``scan_in[0]`` and ``scan_in[1]``, chain 8 passes no lane, and every flop of a chain, together with the lane it passes, is clocked from one port (``clk`` for chains 0 to 7 and in the lane, ``pclk`` for chain 8). The clock port is found by walking back from each clock pin through tree buffers, inverters, the useful-skew delay cells and clock gates. Its first version stopped at the useful-skew delay cells (``sg13g2_dlygate4sd1_1``) on five ``u_feedback.z_data`` flops and failed on E6 for that reason. On E6's final database it passes (nine chains of 733 or 734 top flops plus one lane chain each, and 76 on ``pclk``, 19 s), and on the lane's placed and final databases (two chains of 761 flops on ``clk``). It reads the chains' structure, not their shift, which the scan shift check covers.

The floorplan check also counts every scan flop of the level by the clock port behind it (``scan_balance``) and fails if the chains of a clock hold fewer or more flops than that clock has, or if two chains of one clock differ by more than one flop. On E6's final database it passes (5,867 scan flops on ``clk`` in chains of 733 or 734 top flops, 76 on ``pclk``), and on the lane's placed and final databases (1,522 on ``clk`` in two chains of 761).

``make handoff`` writes the hand-off copy of the shared SDC with the reference register that ``at_mean_arrival`` picks on E6 with the slow, typical and fast corners loaded (``u_table.product_words[207]/CLK`` for ``clk``, ``u_apb.u_slave.request_addr[7]/CLK`` for ``pclk``, ``u_jtag.u_tap.u_link.g_fail_sync[1].u_fail_sync.stage_q[0]/CLK`` for ``tck``), then times the functional mode on E6's scaled parasitics once with the project's SDC and once with the copy, in an OpenROAD session without the sign-off library. The worst slacks through the input and output ports, setup and hold at each corner, agree to the last printed digit, 0.1 ps (``HANDOFF SDC PASS``; input setup 0.9736, 2.1758 and 2.8653 ns and fast input hold 0.0795 ns, 3 minutes in all). Only the functional mode is compared. The bist and shift modes read the same shared file.

