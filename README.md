# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![Routed top level (run E6): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_layout.png)

## Status

The signed-off layout is the top's final database E6 on the lane of run L7. From a checkout of commit 6aa3e90, with the locked limits that set the top's own logic to at most 120,000 cells and its die to at most 5,072,000 um2, `scripts/signoff.sh` gave SIGNOFF PASS for the lane (run L8) and for the top (run S9), and every own check passed: both floorplan checks, the scan shift through every chain of both levels, the reset X check, flat timing across both levels and both IR maps. The run used the databases that `make signoff` rebuilt in run M1 and did not build them again.

The work since then changes both levels, and its results are not yet a signed-off layout:

- Sign-off now averages the power-virus workload over its steady stream (commit 6e837a4). On E6 this gives 192.4 mW and an IR drop of 0.628% on VDD and 0.787% on VSS (run V2). With every event-driven clock gate forced open, the top would draw 294.2 mW and drop 1.202% on VSS against its 1.0% share (run V3), which is listed in `signoff/pending`. The grid stage now draws a stronger TopMetal2 grid, which brings that figure to 0.754% on a copy of E6 (run H4).
- The lane is built again with local straps beside its SRAMs, a diode at every input and antenna values in its abstract (runs L9 and L10) and signed off: run L11 gives SIGNOFF PASS at commit 21868fb, with setup +0.114 ns and hold +0.012 ns, its two spots cleared (see the IR Drop Before and After the Hot-Spot Work record) and the antenna values that the top's check reads.
- The top's grid now moves the strap column that the channel left out into the east region, and the tree stage spreads the large tree buffers at the east region's edge. Three rebuilds of the top with the hot-spot changes missed setup on the decision-feedback loop's slicer stage: E6's placement with the column (-0.099 ns after both ECO rounds, run E8), a placement that leaves the gated clock nets out (-0.788 ns at global route, G9) and E6's way of placing on the new lane (-1.527 ns at global route, G10). The slicer's 4.6 ns of logic in a 7.5 ns loop cycle leaves too little for an ordinary change of placement, and in G10 most of the loss came from the legalization after the repair at global route, which moved cells by up to 128 um and took the stage from -0.526 to -1.527 ns (see the Top Loop Placement record). E6 stays the signed layout, and the top's hot-spot work is listed in `signoff/pending`.

The test access works on the final netlists. Sign-off's gate-level simulation runs every bench run on the synthesized and the final netlist, from three random starts and from all ones: in run S9 on E6's netlist, `jtag` starts BIST over JTAG in mid-traffic and reads IDCODE after `trst_n` and the BIST status over JTAG, `bist_traffic` starts BIST over APB in mid-traffic, and `registers` reads `BIST_STATUS` and `STATUS` among its register checks. From commit f62bd91 on, `bist_traffic` also runs BIST with a read bit held on one macro over APB and over JTAG and expects that macro's fail bit. It passed gate-level simulation on E6's netlist (run Q1) and on the lane's final netlist in L11. `scripts/scan_shift.sh` shifted every bit through the nine top chains of E6 (1,495, 1,494 and 76 flops long) and the two chains of the lane in the own checks of S9, and through the two chains of L10's lane (761 flops each).

Release 1.0 has not been made. The flow at the head of the repository builds the new lane and a top on it that missed setup by 1.527 ns at global route (G10) and was not routed, so `make signoff` from a clean checkout of the head is not expected to give SIGNOFF PASS at the top. The signed pair, E6 on L7's lane, is what commit 6aa3e90 builds.

## Targets and measured results

| target | limit | measured | status | commit, run |
|---|---|---|---|---|
| symbol rate (bench, workload run) | at least 532 MBd | 532.06 MBd | met | f62bd91, `make test` |
| latency (bench) | at most 13 cycles, equal for all symbols | 8 cycles | met | f62bd91, `make test` |
| bench runs bit-exact against the model | 12 of 12 | 12 of 12 | met | f62bd91, `make test` |
| mutants caught, top draw | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | met | f62bd91, `make test` |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | met | f62bd91, `make test` |
| placed setup slack, lane, `func` and `bist` | at least -0.38 ns | +0.369 ns | met | 69ef5de, run L4; 21868fb, run L9 |
| placed setup slack, top, `func` and `bist` | at least -0.38 ns | +0.208 ns at sign-off's slow wire load (estimate, on the routed lane's views) | met | 9182d98, run T8 |
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 6aa3e90, run L8 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup +0.027 ns (slow, `func` and `bist`), hold +0.022 ns (fast) | met | 6aa3e90, run S9 on E6 |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation | met | 6aa3e90, run S9 |
| port skew at sign-off, top | at most 0.5 ns | 0.475 ns (`clk`, slow) | met | 6aa3e90, run S9 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 opens, 0 antenna violations | met | 6aa3e90, run S9 on E6 |
| die | 1.6:1, long side east-west, at most 5,072,000 um2 | 2848.32 x 1780.38 um, 1.600:1, 5,071,092 um2 | met | 6aa3e90, run S9 |
| lane utilization | 53% | 52.6% placed, 55.8% routed | met | 69ef5de, run L4; run L7 |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 120,000 (twice the planned 60,000) | 60,059 without buffers and ties | met | 6aa3e90, run S9 |
| static IR drop, lane | 0.6% at the measured power | VDD 0.10%, VSS 0.08% at 30.3 mW over the whole run (L8); VDD 0.108%, VSS 0.082% at 37.4 mW over the power window (V1) | met | 6aa3e90, run L8; 6e837a4, run V1 |
| static IR drop, top | 1.0% at the measured power | VDD 0.57%, VSS 0.68% at 183.1 mW over the whole run (S9); VDD 0.628%, VSS 0.787% at 192.4 mW over the power window (V2) | met | 6aa3e90, run S9; 6e837a4, run V2 |
| static IR drop with every clock gate open | 1.0% (top), 0.6% (lane) | top VSS 1.202%, VDD 0.960% at 294.2 mW on E6 (V3); 0.754% and 0.711% with the new grid on a copy of E6 (H4, estimate); lane 0.124% and 0.094% | open | 6e837a4, run V3; b9eb5d0, run H4 |
| hot spots cleared, every mode still meeting setup and hold | the top's VDD spot and the lane's spots beside its SRAMs cleared | lane: the spots fall from 1.300 and 0.984 mV to 0.289 and 0.380 mV, setup and hold met (L11); top: VDD 0.463% with the column on a copy of E6 (H1, estimate), but the best rebuild with it missed setup by 0.099 ns (E8), and the two on the new lane by 0.788 and 1.527 ns at global route (G9, G10) | open at the top, three attempts | 21868fb, run L11; 48fcf9e, runs H1 and E8; 9c56da9, run G10 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 6aa3e90, run L8 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | 6aa3e90, run S9 |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup +0.027 ns (slow), hold +0.004 ns (fast); BIST enable 19.2 ns inside its guard | met | 6aa3e90, E6, `scripts/flat_timing.sh` in the run of S9 |
| scan shift through every chain (own script) | every bit | pass: nine top chains of 1,495, 1,494 and 76 flops, two lane chains of 761 | met | 6aa3e90, E6, `scripts/scan_shift.sh` in the run of S9 |
| floorplan of the top (own script) | channels at most 30 um, regions at most 75%, chains as planned | 22.7 and 20.2 um, 28.0% and 73.9%, nine chains on their lanes, outputs and clocks, every scan flop on a chain (733 or 734 top flops a chain on `clk`) | met | 6aa3e90, E6, `scripts/check_floorplan.py` in the run of S9 |
| power-virus workload (own script) | every SRAM port and every gate that the function can hold open enabled throughout the power window | 16 of 16 ports and 7 of 7 stream gates in 2,486 of 2,486 cycles; the other 220 gates open on block events only | met | 6e837a4, `scripts/power_virus.py` |
| rebuild from a clean checkout | `make signoff` rebuilds both levels and their sign-off | equal databases, the verdicts and figures of L7 and S8, own checks passed | met | 19f5a05 and 07f0d23, run M1 |

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates, and so are the figures of a copy of a database (H1, H4) and the figures with every gate open (V3), which scale the drop with the power. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. Every open item is listed in `signoff/pending`.

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

## Known weaknesses

- The top meets setup with 0.027 ns to spare on E6 (run S9), on the decision-feedback loop's slicer stage, and only after the final stage's two ECO rounds. At global route the stage had 6.8 ns of logic and wire where the slicer alone takes 4.6 ns. The same flow on other placements gives -0.46 to -1.53 ns at global route (G6, G9, G10), so E6's margin came from its placement, and any layout change of the top, such as the hot-spot changes, can lose it (see the Top Loop Placement record).
- Hold at the fast corner is met with little margin: +0.022 ns at sign-off on E6 (S9) and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views. The port skew of `clk` at the slow corner is 0.475 ns against 0.5 ns.
- The signed layout E6 keeps the VDD spot at the east region's west edge (0.566% in S9), where the grid column fell in the channel, and the lane of L7 under it keeps its spots beside the SRAMs. The lane's spots are cleared in the signed lane of L11, but no top has been signed off on that lane.
- With every event-driven clock gate forced open the top's VSS drop on E6 would be 1.202% against 1.0% (run V3). The new grid's figure, 0.754%, comes from a copy of E6 and a scaling with power, not from a sign-off run at that power. The 220 event gates open only on block events, one table entry or tap word a cycle, so the workload cannot hold them open.
- The IR solver of the sign-off command chains the nodes of a TopMetal2 strap that meets its bus on the same layer wrongly (see the Top Hot Spot record). The VDD figures of E6 carry that fault. The new grid joins every strap to its bus over a TopMetal1 bridge, which avoids it.
- On E6 a stricter copy of the kit's antenna deck marks two nets at ratios of 200.27 and 206.19 against 200, one of them into the northern lane, which the lane's abstract of L7 did not describe. The new lane puts a diode at every input and gives its pins' antenna areas, and the top's repair keeps a 30% margin, but the stricter deck has not been run on a layout built with them.
- The hand-off LEF of the top blocks every layer above the south edge, so the chip's router cannot reach the VDD bus behind the outer VSS bus. The integration notes tell you to draw the ten tap connections against the GDS.
- In the first version of the second ECO round (run E5) the detailed router ripped up part of the long clock branch `clknet_6_17_0_clk_regs` and wrote it back open with 0 violations reported. The round now routes every branch with a non-default rule from nothing, but the router's fault was not found, and only a sign-off run shows such an open.
- Three mutants of the current draw survive. A missing reset on the BIST capture register of port A changes nothing that a compare reads, one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum, and a constant bit of the point table changes nothing. The faulty-SRAM part of the `bist_traffic` run holds one read bit of two of the eight macros during BIST, so faults inside the array (coupling, address decoding) are not modeled.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles. A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins, so the bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The workload runs adaptation at its largest step, where it does not converge (symbol error rate 0.959). That is what a power virus needs, but its symbols carry no meaning.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing. Each chain's lane, output, clock and length are checked on the database by the floorplan check.
- At the top of E6, the register file and BIST controller lie 416 to 525 um and 242 to 582 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.
- The top takes about 3 hours from synthesis to the GDS on 8 threads, and `make signoff` from a clean checkout 4 hours 28 minutes (run M1).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree (with useful skew), routing, two ECO rounds and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make bethel_dfe-grid-study` | sign-off's IR check on a copy of the top's final database with the strap column that a channel left out moved into the east region and the TopMetal2 grid drawn again as the grid stage draws it (run H4 on E6), not part of the final database |
| `make bethel_dfe-skew`, `make bethel_dfe-detour` | the useful-skew round on the top's final database and the detour repair after it (runs K1 to K3), neither of them part of the final database |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (`scripts/signoff.sh`) |
| `make handoff` | the hand-off views of the top in `build/handoff` and of the lane in `build/handoff/dfe_lane`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDCs, with each shared SDC's port slacks compared with the project's constraints |
| `make flat-timing` | both levels' final netlists and parasitics timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `python3 scripts/power_virus.py` | the power-virus window's SRAM ports and clock gates, counted on the RTL workload run |
| `python3 scripts/open_gates_ir.py --lane build/signoff/dfe_lane --top build/signoff/bethel_dfe` | the power and IR drop of both levels with every event-driven clock gate open, from their sign-off power and IR runs |
| `openroad -python -exit scripts/loop_map.py DATABASE PICTURE` | a picture of where the decision-feedback loop's registers and logic lie |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, early sign-off of both levels, the floorplan check and the reset X check |

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
