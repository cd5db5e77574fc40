# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![Routed top level (run E6): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_layout.png)

## Status

Release 1.1 is commit a400f40 (tag `v1.1`). Its `make signoff`, run from a fresh clone of that commit (run S13), gives SIGNOFF PASS for the lane and for the top, and every own check passed: both floorplan checks, the scan shift through every chain of both levels, the reset X check, flat timing across both levels and both IR maps. Release 1.0 (commit cd0cbf5, tag `v1.0`, run S11) is the same placement and routing without the supply feeds of 1.1.

The released layout is the lane of run L7 and the top of E6 (placement, clock tree, routing and both ECO rounds), with supply metal added by the final stages on the routed databases. Nothing is moved or rerouted, and the added shapes keep their spacing from every signal wire:

- The lane's final stage carries the 21 VDD rails that the SRAM halo cuts into the halo and joins 18 of them to the VDD strap there by via stacks (run L13). The lane's timing views come out equal to L7's byte for byte.
- The top's final stage carries the VDD rails that end at the channel beside the east region into the channel and joins 182 of 235 of them to a new TopMetal1 strip and TopMetal2 strap at the planned column of 2020 um (453 via stacks), then redraws the TopMetal2 grid with wider straps, each joined to its bus over a TopMetal1 bridge (run E14 in S13).

Sign-off extracts the final layout itself and reads setup +0.023 ns and hold +0.022 ns at the top. Sign-off's power run averages the power-virus workload over its steady stream, where every SRAM port and every clock gate that the stream can hold open are enabled: 221.0 mW for the top with its lanes. The top's IR drop is 0.462% on VDD and 0.497% on VSS against its 1.0% share, with both maps rising smoothly from the south buses to the north-east corner. The lane's is 0.098% and 0.082% against 0.6%. With every event-driven clock gate forced open the top would drop 0.615% and 0.662% at 294.2 mW (`scripts/open_gates_ir.py`), also within its share.

The hot-spot work is in part open:

- Cleared in release 1.1: the top's VDD spot at the east region's west edge (6.21 mV, 0.517% in release 1.0, where the grid column falls in the channel) and the lane's VDD spot beside the SRAM halo (1.300 mV). The top's VSS rise toward the north-east corner, a gradient rather than a spot, is lowered from 9.44 mV before the grid redraw (V2) to 5.96 mV.
- Open: the lane's VSS spot below the SRAMs (0.984 mV, 0.082%). A Metal5 strap over that row clears it on a copy of the lane (run L14, 0.833 mV worst), but it adds capacitance to the wires that it crosses or runs beside and changes the lane's timing views by up to 0.11 ps, and the top was built on the views it has. The hot-spot variant (`make VARIANT=hotspot`, scripts in `flow/hotspot`, results in `build/hotspot`) builds the lane with that strap, a diode at every input and antenna values in its abstract (L11, SIGNOFF PASS), but four rebuilds of the top with the hot-spot changes, three of them on that lane, missed setup on the decision-feedback loop's slicer stage (E8 -0.099 ns after both ECO rounds; G9 -0.788, G10 -1.527 and G13 -1.639 ns at global route), and a probe outside the flow came to -0.013 ns after its ECO rounds (E11, no GDS). The clock buffers at the east region's west edge are not spread on the released layout; its VDD map has no spot there any more. See the Top Hot Spot and Top Loop Placement records.

The test access works on the final netlists. Sign-off's gate-level simulation runs every bench run on the synthesized and the final netlist, from three random starts and from all ones: in run S13 on the released netlists, `jtag` starts BIST over JTAG in mid-traffic and reads IDCODE after `trst_n` and the BIST status over JTAG, `bist_traffic` starts BIST over APB in mid-traffic and runs BIST with a read bit held on one macro over APB and over JTAG, expecting that macro's fail bit, and `registers` reads `BIST_STATUS` and `STATUS` among its register checks. `scripts/scan_shift.sh` shifted every bit through the nine top chains (1,495, 1,494 and 76 flops long) and the two chains of the lane (761 flops each) in the own checks of S13.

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
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | a400f40, run S13 (release 1.1) |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup +0.023 ns (slow, `func` and `bist`), hold +0.022 ns (fast) | met | a400f40, run S13 (release 1.1) |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation | met | a400f40, run S13 |
| port skew at sign-off, top | at most 0.5 ns | 0.476 ns (`clk`, slow) | met | a400f40, run S13 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 opens, 0 shorts, 0 antenna violations | met | a400f40, run S13 (S12 found one short, the channel column's bridge in a lane's outline, fixed in a400f40) |
| die | 1.6:1, long side east-west, at most 5,072,000 um2 | 2848.32 x 1780.38 um, 1.600:1, 5,071,092 um2 | met | a400f40, run S13 |
| lane utilization | 53% | 52.6% placed, 55.8% routed | met | 69ef5de, run L4; run L7 (the released lane's placement and routing) |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 120,000 (twice the planned 60,000) | 60,059 without buffers and ties | met | a400f40, run S13 |
| static IR drop, lane | 0.6% at the measured power | VDD 0.098%, VSS 0.082% at 37.42 mW over the power window (release 1.0: VDD 0.108%) | met | a400f40, run S13 |
| static IR drop, top | 1.0% at the measured power | VDD 0.462%, VSS 0.497% at 221.0 mW over the power window, lanes included (release 1.0: VDD 0.517%, VSS 0.493%; before the grid redraw: VSS 0.787% on E6, V2) | met | a400f40, run S13 |
| static IR drop with every clock gate open | 1.0% (top), 0.6% (lane) | top VDD 0.615%, VSS 0.662% at 294.2 mW (scaled, `scripts/open_gates_ir.py`); lane 0.112% and 0.094% at 42.8 mW (before the grid redraw: top VSS 1.202%, V3) | met | a400f40, run S13 and `scripts/open_gates_ir.py` on it |
| hot spots cleared, every mode still meeting setup and hold | the top's VDD spot and the lane's spots beside its SRAMs cleared | top: the VDD spot at the east region's west edge is gone (worst VDD 5.55 mV at the north-east corner, was 6.21 mV at (2046, 1157) um) and the VSS rise is lowered by the redrawn grid; lane: the VDD spot beside the halo is gone (1.17 mV worst, was 1.300 mV), the VSS spot below the SRAMs stays (0.984 mV); setup and hold met in every mode and corner at both levels. The lane's VSS strap clears that spot on a copy (L14) but changes the lane's views, and four rebuilds of the top with the hot-spot changes missed setup (best -0.099 ns, E8; probe -0.013 ns, E11) | partly met: the lane's VSS spot open | a400f40, runs S13 and L13; 8a8d7a6, run L14; 48fcf9e, run E8; a41986d with G14's stage, run E11 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | a400f40, run S13 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | a400f40, run S13 |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup +0.023 ns (slow), hold +0.004 ns (fast), on the parasitics extracted after the feed and the grid redraw; BIST enable 19.2 ns inside its guard | met | a400f40, `scripts/flat_timing.sh` in the run of S13 |
| scan shift through every chain (own script) | every bit | pass: nine top chains of 1,495, 1,494 and 76 flops, two lane chains of 761 | met | a400f40, `scripts/scan_shift.sh` in the run of S13 |
| floorplan of the top (own script) | channels at most 30 um, regions at most 75%, chains as planned | 22.7 and 20.2 um, 28.0% and 73.9%, nine chains on their lanes, outputs and clocks, every scan flop on a chain (733 or 734 top flops a chain on `clk`) | met | a400f40, `scripts/check_floorplan.py` in the run of S13 |
| power-virus workload (own script) | every SRAM port and every gate that the function can hold open enabled throughout the power window | 16 of 16 ports and 7 of 7 stream gates in 2,486 of 2,486 cycles; the other 220 gates open on block events only | met | 6e837a4, `scripts/power_virus.py` |
| rebuild from a clean checkout | `make signoff` rebuilds both levels and their sign-off | equal databases, the verdicts and figures of L7 and S8, own checks passed (M1, from an empty build folder); releases 1.0 and 1.1 from fresh clones, SIGNOFF PASS at both levels (S11, S13) | met | 19f5a05 and 07f0d23, run M1; cd0cbf5, run S11; a400f40, run S13 |

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates, and so are the figures of a copy of a database (H1, H4, H6, L14) and the figures with every gate open (V3), which scale the drop with the power. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. Every open item is listed in `signoff/pending`.

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

## Known weaknesses

- The top meets setup with 0.023 ns to spare (runs S11 and S13; 0.027 ns on E6 before the grid redraw, S9), on the decision-feedback loop's slicer stage, and only after the final stage's two ECO rounds. At global route the stage had 6.8 ns of logic and wire where the slicer alone takes 4.6 ns. The same flow on other placements gives -0.46 to -1.53 ns at global route (G6, G9, G10), so E6's margin came from its placement, and any layout change of the top, such as the hot-spot changes, can lose it (see the Top Loop Placement record).
- Hold at the fast corner is met with little margin: +0.022 ns at sign-off on E6 (S9, S11, S13) and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views. The port skew of `clk` at the slow corner is 0.476 ns against 0.5 ns.
- The released lane keeps its VSS spot below the SRAMs (0.984 mV, 0.082%). The feeds of release 1.1 reach only rails that end beside a strap: 53 of the 235 VDD rails beside the channel and 3 of the 21 rails cut by the halo found no room between the signal wires and are fed from the far side as before, and one VDD rail of the west strip, at y = 1,248 um, where four long-wire repeaters stand together, reads 5.46 mV, 0.8 mV above its neighbours and below the worst point; it was not worked on.
- The drop with every event-driven clock gate forced open (0.615% and 0.662%) scales the release's sign-off drop with the power that `scripts/open_gates_ir.py` computes; it is not a sign-off run at that power. The 220 event gates open only on block events, one table entry or tap word a cycle, so the workload cannot hold them open.
- The IR solver of the sign-off command chains the nodes of a TopMetal2 strap that meets its bus on the same layer wrongly (see the Top Hot Spot record). The VDD figures of E6 before the redraw (S9, V2) carry that fault. The redrawn grid joins every strap to its bus over a TopMetal1 bridge, which avoids it.
- On E6, whose placement and routing are released, a stricter copy of the kit's antenna deck marks two nets at ratios of 200.27 and 206.19 against 200, one of them into the northern lane, which the lane's abstract of L7 does not describe. The hot-spot variant's lane puts a diode at every input and gives its pins' antenna areas, and its top's repair keeps a 30% margin, but that lane is not released and the stricter deck has not been run on a layout built with it.
- The hand-off LEF of the top blocks every layer above the south edge, so the chip's router cannot reach the VDD bus behind the outer VSS bus. The integration notes tell you to draw the ten tap connections against the GDS.
- In the first version of the second ECO round (run E5) the detailed router ripped up part of the long clock branch `clknet_6_17_0_clk_regs` and wrote it back open with 0 violations reported. The round now routes every branch with a non-default rule from nothing, but the router's fault was not found, and only a sign-off run shows such an open.
- Three mutants of the current draw survive. A missing reset on the BIST capture register of port A changes nothing that a compare reads, one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum, and a constant bit of the point table changes nothing. The faulty-SRAM part of the `bist_traffic` run holds one read bit of two of the eight macros during BIST, so faults inside the array (coupling, address decoding) are not modeled.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles. A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins, so the bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The workload runs adaptation at its largest step, where it does not converge (symbol error rate 0.959). That is what a power virus needs, but its symbols carry no meaning.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing. Each chain's lane, output, clock and length are checked on the database by the floorplan check.
- At the top of E6, the register file and BIST controller lie 416 to 525 um and 242 to 582 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.
- In release 1.0 the final stage's parasitics, and so its hand-off SPEF and flat timing check, were extracted before the TopMetal2 redraw and leave out the coupling to the new TopMetal1 bridges (flat timing +0.027 ns where sign-off read +0.023 ns). Release 1.1 extracts after the feeds and the redraw, and its flat timing reads +0.023 ns, as sign-off does.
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
| `make bethel_dfe-grid-fault` | the final stage's grid redraw on a copy with a VDD box inside TopMetal1's spacing of a VSS bridge, and on one with a VSS box on the channel column, each of which must stop it |
| `make dfe_lane-row-strap-study` | sign-off's IR check on a copy of the routed lane with a Metal5 strap over each rail of the row below the SRAM halo (run L14), and a comparison of its slow view with the lane's; not part of the final database |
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
