# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![Routed top level (run E6): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_layout.png)

## Status

Release 1.0 is commit cd0cbf5 (tag `v1.0`). Its `make signoff`, run from a fresh clone of that commit (run S11), gives SIGNOFF PASS for the lane and for the top, and every own check passed: both floorplan checks, the scan shift through every chain of both levels, the reset X check, flat timing across both levels and both IR maps. The build folder held the databases of the working build; make judged every stage's inputs by their content, took the lane and the top up to detailed routing as they were, and ran the top's extraction and final stage again because the fresh clone's files are newer than their outputs. Those came out equal to the working build's byte for byte. `make handoff` on the same clone wrote the views of both levels (HANDOFF SDC PASS at both).

The released layout is the lane of run L7 and the top of E6 (placement, clock tree, routing and both ECO rounds), whose final stage now redraws the TopMetal2 grid with wider straps, each joined to its bus over a TopMetal1 bridge (run E9). The grid lies above the signal layers and moves no cell or signal wire. Sign-off extracts the final layout itself, and with the new TopMetal1 bridges above the wires near the south edge it reads setup +0.023 ns (E6 before the redraw: +0.027 ns) and hold +0.022 ns. Sign-off's power run averages the power-virus workload over its steady stream, where every SRAM port and every clock gate that the stream can hold open are enabled: 221.0 mW for the top with its lanes. The top's IR drop is 0.517% on VDD and 0.493% on VSS against its 1.0% share; with every event-driven clock gate forced open it would be 0.688% and 0.657% at 294.2 mW (`scripts/open_gates_ir.py`), also within the share.

The hot-spot work is in part open and is kept as a flow variant (`make VARIANT=hotspot`, scripts in `flow/hotspot`, results in `build/hotspot`):

- The lane built with local straps beside its SRAMs, a diode at every input and antenna values in its abstract passed sign-off (run L11, setup +0.114 ns, hold +0.012 ns), its two spots cleared. No top on that lane has met setup, so the release keeps L7's lane and its spots (VDD 0.108%, VSS 0.082%, within the lane's 0.6%).
- The top's VDD spot at the east region's west edge (0.517%, 6.21 mV at (2046, 1157) um) stays: its fix moves a grid column into the east region, and four rebuilds of the top with the column and the padded tree buffers missed setup on the decision-feedback loop's slicer stage (E8 -0.099 ns after both ECO rounds; G9 -0.788, G10 -1.527 and G13 -1.639 ns at global route). Run G14 found the cause of the loss at global route: in the rebuilt trees the output stage's gated branch is clocked 0.64 ns before the register that the port budgets count from, and the hold repair's 372 buffers for the output ports fill the crowded east edge, where the legalizer pushes the loop's cells up to 140 um aside. Without that repair the stage reads -0.599 ns after legalization (E6's line: -0.457 ns), and a probe that took it on outside the flow, leaving the output ports' hold to the ECO rounds, reached -0.032 ns after both rounds (E10) and -0.013 ns after one more (E11), its best figure; it has no GDS or sign-off run. See the Top Loop Placement record.

The test access works on the final netlists. Sign-off's gate-level simulation runs every bench run on the synthesized and the final netlist, from three random starts and from all ones: in run S11 on the released netlists, `jtag` starts BIST over JTAG in mid-traffic and reads IDCODE after `trst_n` and the BIST status over JTAG, `bist_traffic` starts BIST over APB in mid-traffic and runs BIST with a read bit held on one macro over APB and over JTAG, expecting that macro's fail bit, and `registers` reads `BIST_STATUS` and `STATUS` among its register checks. `scripts/scan_shift.sh` shifted every bit through the nine top chains (1,495, 1,494 and 76 flops long) and the two chains of the lane (761 flops each) in the own checks of S11.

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
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | cd0cbf5, run S11 (release 1.0) |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup +0.023 ns (slow, `func` and `bist`), hold +0.022 ns (fast) | met | cd0cbf5, run S11 (release 1.0) |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation | met | cd0cbf5, run S11 |
| port skew at sign-off, top | at most 0.5 ns | 0.475 ns (`clk`, slow) | met | cd0cbf5, run S11 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 opens, 0 antenna violations | met | cd0cbf5, run S11 |
| die | 1.6:1, long side east-west, at most 5,072,000 um2 | 2848.32 x 1780.38 um, 1.600:1, 5,071,092 um2 | met | cd0cbf5, run S11 |
| lane utilization | 53% | 52.6% placed, 55.8% routed | met | 69ef5de, run L4; run L7 (the released lane) |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 120,000 (twice the planned 60,000) | 60,059 without buffers and ties | met | cd0cbf5, run S11 |
| static IR drop, lane | 0.6% at the measured power | VDD 0.108%, VSS 0.082% at 37.42 mW over the power window | met | cd0cbf5, run S11 |
| static IR drop, top | 1.0% at the measured power | VDD 0.517%, VSS 0.493% at 221.0 mW over the power window, lanes included (before the grid redraw: VSS 0.787% on E6, V2) | met | cd0cbf5, run S11 |
| static IR drop with every clock gate open | 1.0% (top), 0.6% (lane) | top VDD 0.688%, VSS 0.657% at 294.2 mW (scaled, `scripts/open_gates_ir.py`); lane 0.124% and 0.094% at 42.8 mW (before the grid redraw: top VSS 1.202%, V3) | met | cd0cbf5, run S11 and `scripts/open_gates_ir.py` on it |
| hot spots cleared, every mode still meeting setup and hold | the top's VDD spot and the lane's spots beside its SRAMs cleared | lane: the spots fall from 1.300 and 0.984 mV to 0.289 and 0.380 mV, setup and hold met (L11, hot-spot variant, not in the release); top: the VSS gradient is lowered by the redrawn grid (S11), but the VDD spot (0.517%, 6.21 mV at (2046, 1157) um) stays, since the best rebuild with the moved column missed setup by 0.099 ns (E8) and three on the new lane by 0.788, 1.527 and 1.639 ns at global route (G9, G10, G13); a probe without the hold repair at global route came to -0.013 ns after its ECO rounds (E11, no GDS) | open: the top's VDD spot and the lane's spots in the release, four attempts and a probe | 21868fb, run L11; 48fcf9e, run E8; 9c56da9, run G10; a41986d with G14's stage, runs G13, G14 and E11 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | cd0cbf5, run S11 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | cd0cbf5, run S11 |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup +0.027 ns (slow), hold +0.004 ns (fast), on the final stage's parasitics, which were extracted before the grid redraw; BIST enable 19.2 ns inside its guard | met | cd0cbf5, `scripts/flat_timing.sh` in the run of S11 |
| scan shift through every chain (own script) | every bit | pass: nine top chains of 1,495, 1,494 and 76 flops, two lane chains of 761 | met | cd0cbf5, `scripts/scan_shift.sh` in the run of S11 |
| floorplan of the top (own script) | channels at most 30 um, regions at most 75%, chains as planned | 22.7 and 20.2 um, 28.0% and 73.9%, nine chains on their lanes, outputs and clocks, every scan flop on a chain (733 or 734 top flops a chain on `clk`) | met | cd0cbf5, `scripts/check_floorplan.py` in the run of S11 |
| power-virus workload (own script) | every SRAM port and every gate that the function can hold open enabled throughout the power window | 16 of 16 ports and 7 of 7 stream gates in 2,486 of 2,486 cycles; the other 220 gates open on block events only | met | 6e837a4, `scripts/power_virus.py` |
| rebuild from a clean checkout | `make signoff` rebuilds both levels and their sign-off | equal databases, the verdicts and figures of L7 and S8, own checks passed (M1, from an empty build folder); release 1.0 from a fresh clone, SIGNOFF PASS at both levels (S11) | met | 19f5a05 and 07f0d23, run M1; cd0cbf5, run S11 |

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates, and so are the figures of a copy of a database (H1, H4) and the figures with every gate open (V3), which scale the drop with the power. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. Every open item is listed in `signoff/pending`.

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

## Known weaknesses

- The top meets setup with 0.023 ns to spare (run S11; 0.027 ns on E6 before the grid redraw, S9), on the decision-feedback loop's slicer stage, and only after the final stage's two ECO rounds. At global route the stage had 6.8 ns of logic and wire where the slicer alone takes 4.6 ns. The same flow on other placements gives -0.46 to -1.53 ns at global route (G6, G9, G10), so E6's margin came from its placement, and any layout change of the top, such as the hot-spot changes, can lose it (see the Top Loop Placement record).
- Hold at the fast corner is met with little margin: +0.022 ns at sign-off on E6 (S9, S11) and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views. The port skew of `clk` at the slow corner is 0.475 ns against 0.5 ns.
- The released top keeps the VDD spot at the east region's west edge (0.517%, 6.21 mV at (2046, 1157) um), where the grid column falls in the channel, and the released lane of L7 keeps its spots beside the SRAMs (1.300 and 0.984 mV). The lane's spots are cleared in the hot-spot variant's lane (L11), but no top on that lane has met setup.
- The drop with every event-driven clock gate forced open (0.688% and 0.657%) scales the release's sign-off drop with the power that `scripts/open_gates_ir.py` computes; it is not a sign-off run at that power. The 220 event gates open only on block events, one table entry or tap word a cycle, so the workload cannot hold them open.
- The IR solver of the sign-off command chains the nodes of a TopMetal2 strap that meets its bus on the same layer wrongly (see the Top Hot Spot record). The VDD figures of E6 before the redraw (S9, V2) carry that fault. The redrawn grid joins every strap to its bus over a TopMetal1 bridge, which avoids it.
- On E6, the released layout, a stricter copy of the kit's antenna deck marks two nets at ratios of 200.27 and 206.19 against 200, one of them into the northern lane, which the lane's abstract of L7 does not describe. The hot-spot variant's lane puts a diode at every input and gives its pins' antenna areas, and its top's repair keeps a 30% margin, but that lane is not released and the stricter deck has not been run on a layout built with it.
- The hand-off LEF of the top blocks every layer above the south edge, so the chip's router cannot reach the VDD bus behind the outer VSS bus. The integration notes tell you to draw the ten tap connections against the GDS.
- In the first version of the second ECO round (run E5) the detailed router ripped up part of the long clock branch `clknet_6_17_0_clk_regs` and wrote it back open with 0 violations reported. The round now routes every branch with a non-default rule from nothing, but the router's fault was not found, and only a sign-off run shows such an open.
- Three mutants of the current draw survive. A missing reset on the BIST capture register of port A changes nothing that a compare reads, one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum, and a constant bit of the point table changes nothing. The faulty-SRAM part of the `bist_traffic` run holds one read bit of two of the eight macros during BIST, so faults inside the array (coupling, address decoding) are not modeled.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles. A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins, so the bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The workload runs adaptation at its largest step, where it does not converge (symbol error rate 0.959). That is what a power virus needs, but its symbols carry no meaning.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing. Each chain's lane, output, clock and length are checked on the database by the floorplan check.
- At the top of E6, the register file and BIST controller lie 416 to 525 um and 242 to 582 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.
- In release 1.0 the final stage's parasitics, and so the hand-off SPEF and the flat timing check, were extracted before the TopMetal2 redraw and leave out the coupling to the new TopMetal1 bridges: flat timing read setup +0.027 ns where sign-off, which extracts the final layout, read +0.023 ns. At the head of the repository the final stage extracts again after the redraw (`flow/scripts/extract_final_top.tcl`); on the release's databases its summary reads setup +0.023 ns and hold +0.022 ns, as sign-off does, and flat timing reads setup +0.023 ns and hold +0.004 ns (`make flat-timing` on the release's databases with that stage). No release has been made with it.
- The released flow draws the top's TopMetal2 grid twice: the grid stage draws E6's grid, so that the stages up to the ECO rounds build E6 again, and the final stage redraws it. A new layout of the top would draw the new grid at the grid stage, as the hot-spot variant does.
- The top takes about 3 hours from synthesis to the GDS on 8 threads, and `make signoff` from a clean checkout 4 hours 28 minutes (run M1).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree (with useful skew), routing, two ECO rounds and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make bethel_dfe-grid-study` | sign-off's IR check on a copy of the last ECO round's database with the strap column that a channel left out moved into the east region and the TopMetal2 grid drawn again (run H4 on E6), not part of the final database |
| `make bethel_dfe-grid-fault` | the final stage's grid redraw on a copy with a VDD box inside TopMetal1's spacing of a VSS bridge, which must stop it |
| `make VARIANT=hotspot ...` | any target on the hot-spot variant (`flow/hotspot`: the lane's local straps, input diodes and antenna values; the top's moved column, new grid at the grid stage and padded tree buffers), built into `build/hotspot` |
| `make bethel_dfe-skew`, `make bethel_dfe-detour` | the useful-skew round on the top's final database and the detour repair after it (runs K1 to K3), neither of them part of the final database |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (`scripts/signoff.sh`); this is the release run |
| `make handoff` | the hand-off views of the top in `build/handoff` and of the lane in `build/handoff/dfe_lane`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDCs, with each shared SDC's port slacks compared with the project's constraints |
| `make flat-timing` | both levels' final netlists and parasitics timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `python3 scripts/power_virus.py` | the power-virus window's SRAM ports and clock gates, counted on the RTL workload run |
| `python3 scripts/open_gates_ir.py --lane build/signoff/dfe_lane --top build/signoff/bethel_dfe` | the power and IR drop of both levels with every event-driven clock gate open, from their sign-off power and IR runs |
| `openroad -python -exit scripts/loop_map.py DATABASE PICTURE` | a picture of where the decision-feedback loop's registers and logic lie |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, early sign-off of both levels, the floorplan check and the reset X check |

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage, and in `flow/hotspot` the stage scripts of the hot-spot variant), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
