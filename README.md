# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![Routed top level (run E6): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_layout.png)

## Status

Release 1.4 is release 1.3 with the top's VDD south bus 5.0 um from its VSS bus, as the kit's rule TM2.bR asks of TopMetal2 lines wider than 5 um side by side over more than 50 um (the Release 1.4 record). Both buses are 12 um wide and run the core's width along the south edge. `make signoff` builds release 1.3's top and then runs `eco/south_buses.tcl` on it, into `build/bethel_dfe13_bus`: the VDD bus moves 1.0 um north, to 20.78 to 32.78 um above the die edge, with its 116 TopVia2 arrays, and the five VDD taps reach from the die edge to its new south edge. No cell, signal wire or other shape changes. The kit's KLayout deck does not mark two wide lines side by side, so the top's sign-off also runs the project's deck for TM2.bR (`signoff/rules/tm2_wide_space.drc`, `[decks] own` in `signoff/bethel_dfe_eco13.toml`, tested by `make tm2-wide-space`). That deck marks release 1.3's buses in four places and release 1.4's in none. Release 1.4 is signed off at both levels: M4 built it from an empty build folder in the working checkout, and S28 ran `make signoff` at 698741d on M4's databases. Both gave SIGNOFF PASS at both levels, the lock comparison included, with every own check passed. The top's figures are release 1.3's except the IR drop on VDD, which is 0.418% (release 1.3: 0.420%). `make handoff` on the new top passed its SDC comparisons and found the ten taps open. `make signoff` from a fresh clone of `v1.4` (run M5, 3 hours 13 minutes) gave SIGNOFF PASS at both levels (the lock comparison not applicable there), passed every own check and wrote the same top database byte for byte. Release 1.4 is tag `v1.4`, commit 4fad2b2.

Release 1.3 repairs two faults of release 1.2 in one layout, as an ECO on release 1.2's databases (the Release 1.3 record):

- The JTAG `BIST_STATUS` register could capture a status that the core never held, because each status bit crossed into `tck` through its own synchronizer and Capture-DR took them as they came. The TAP link now takes the status bits and the answer toggle as one word, into a register only when two successive `tck` edges read it alike, with the bits' arrivals bounded to half a `tck` period of each other, and a JTAG start stays in flight until `REFUSED` is set. `make status-crossing` checks every capture of a swept, skewed crossing against the statuses that the core held (release 1.2's link fails it with 8,644 incoherent captures of 564,729).
- The lane's slow and fast timing views carried the typical wire load. They are now written at 1.12 and 0.88 times the nominal extraction, as sign-off times the wires, and `scripts/lane_view_check.sh` holds each view to the lane's own timing at its corner's scale (release 1.2's views fail it at 1,309 arcs at slow and 1,216 at fast).

`make signoff` builds release 1.2's databases with the files of commit c514a75, whose `make eco` builds release 1.2 unchanged, in `build/release12` (`eco/release13.mk`). It then adds the status word to the top (`eco/status_eco.tcl`: the 25 synchronizer flops renamed to the repaired RTL's names, 52 cells of the status word added beside them, the two in-flight gates moved to the seen answer, 13 copies of the buffers that the new registers overloaded, split up the tree until no changed net drives more than 8 loads, three hold buffers, every other cell locked, the changed nets routed), writes the lane's views again into `build/dfe_lane13`, and signs off both levels: the lane, whose database is release 1.2's, with `signoff/dfe_lane_eco.toml`, and the top with `signoff/bethel_dfe_eco13.toml`, which compares the top's netlist with the synthesis of the repaired RTL and its placement with release 1.2's. Release 1.3 is signed off at both levels on the ECO database E21, in the working checkout: the lane's run S25 (`make signoff`, release 1.2's lane figures) and the top's run S26 give SIGNOFF PASS. The top reads setup +0.023 ns, hold +0.037 ns, port skew 0.476 ns, 221.1 mW, IR drop 0.420% on VDD and 0.492% on VSS, and passes DRC, LVS, antennas, fanout, equivalence with the resynthesized RTL, gate-level simulation and the frozen placement. The top's run in S25 failed only on a row of `signoff/pending` under which nothing failed any more, and S26 is the same run with the row removed. S27, `make signoff` again on the same databases, passed at both levels with every own check. Every own check of S25 passed: floorplan and scan shift at both levels (nine top chains of 1,495, 1,494 and 76 flops), the reset X check, the lane view check, flat timing (setup +0.023 ns, hold +0.004 ns at fast, BIST enable 19.175 ns inside its guard) and both IR maps; `make handoff` on E21 passed its SDC comparisons at three corners and found the ten taps open. `make signoff` from a clean checkout (run M3: a fresh clone of e783280 into an empty build folder, 8 threads, 5 hours 34 minutes) rebuilt release 1.2, wrote a top database equal byte for byte to E21's, gave SIGNOFF PASS at both levels (the lock comparison not applicable in that folder) and passed every own check. Release 1.3 is commit e783280 (tag `v1.3`), the commit that M3 built.

A new layout of the top from the repaired RTL was tried first. Its placement, tree and global route (T17, C21, G18) read +0.041, -0.467 and -0.780 ns, against +0.208, +0.037 and -0.457 ns on release 1.2's line, so it was stopped and the repair made as an ECO. `make eco` in this checkout builds that new layout with release 1.2's ECO scripts on it. It is not the release.

Release 1.2 is commit 98bfbb8 (tag `v1.2`), an ECO on release 1.1's final databases of both levels (the ECO for Chip Integration record), whose release run S16 gave SIGNOFF PASS at both levels with every own check passed. Its status crossing and lane views are the two faults above.

Release 1.2's ECO moves, adds and removes no cell and touches no signal wire, so its timing is release 1.1's but for the coupling of the added metal. It changes, and release 1.3 keeps:

- The lane: Metal5 straps over the rails of the row below the SRAM halo and a TopMetal1 strip with 22 via stacks over the VDD rail beside the SRAM corner (run L15). The lane's VSS spot goes from 0.984 to 0.604 mV and its VDD spot from 1.174 to 0.367 mV. The lane's LEF and netlist stay as they were. The straps change its Liberty views by up to 4.02 ps, and the top is signed off on the new views.
- The top's supply pins: ten taps on TopMetal2, five per rail, 29 um wide, that reach the south die edge, so that the chip's ring can join them from the south. The VSS taps stay at the middle of each fifth. Two VDD taps lie beyond the ends of the VSS bus, and three cross it through openings, each joined beneath on TopMetal1 where the VSS bus carries almost no current (0.51, 0.04 and 1.06 mA). The busiest tap carries 51.4 mA (64.2 mA at 1.25 times the power) against the 464 mA that the technology LEF allows.
- The west strip: 196 of its 235 VDD rails are carried into the channel beside the lanes and joined to a TopMetal1 column there, tied on TopMetal2 to the next VDD strap. The rail at y = 1,248 um beside four long-wire repeaters goes from 5.46 to 3.21 mV.
- Antenna values: each pin of the lane's abstract and of the top's hand-off LEF gets its gate or diffusion area, measured from the final layout (`eco/pin_antenna.tcl`), and the top's database carries the lane's values, so the top's antenna check now covers the lane inputs. It finds no violation (worst net into a lane 148.45 against 200), and no diode was added.
- The hand-off LEF cuts its TopMetal2 obstruction back around the ten taps, and `make handoff` checks them open at the south edge (`eco/lef_taps_check.tcl`).

A root buffer at the `clk` pin was tried and left out: it took 0.25 ns off the insertion delay but moved the port registers apart, to a port skew of 0.504 ns against 0.5 ns (run E15).

In S15 release 1.2's top reads setup +0.023 ns and hold +0.022 ns, port skew 0.476 ns, and 221.1 mW on the power-virus workload. Its IR drop is 0.420% on VDD and 0.492% on VSS against its 1.0% share (release 1.1: 0.462% and 0.497%), with the sources at the new taps. The lane's is 0.087% and 0.069% against 0.6% (release 1.1: 0.098% and 0.082%).

Release 1.1 (commit a400f40, tag `v1.1`, run S13) came before it: the same placement and routing with the supply pins on the two buses and the lanes' two spots. Release 1.0 (commit cd0cbf5, tag `v1.0`, run S11) is that layout without release 1.1's supply feeds.

The test access works on the final netlists. Sign-off's gate-level simulation runs every bench run on the synthesized and the final netlist, from three random starts and from all ones: in runs S14 and S15 on the released netlists, `jtag` starts BIST over JTAG in mid-traffic and reads IDCODE after `trst_n` and the BIST status over JTAG, `bist_traffic` starts BIST over APB in mid-traffic and runs BIST with a read bit held on one macro over APB and over JTAG, expecting that macro's fail bit, and `registers` reads `BIST_STATUS` and `STATUS` among its register checks. `scripts/scan_shift.sh` shifted every bit through the nine top chains (1,495, 1,494 and 76 flops long) and the two chains of the lane (761 flops each) in the own checks of S14 and S15.

### Release 2.0, not made

Release 2.0 is a new layout of both levels that must draw at most 199 mW on the power-virus workload and widen release 1.2's timing margins (the specification's section Release 2.0). It is not made: its lane is signed off (S21), and its top stops at global route (G17) and a detailed route that did not converge (R7). It is built beside release 1.3 by the flow variant `r20` (`make VARIANT=r20 ...`, into `build/r20`), and `make signoff` builds and signs off release 1.3. `scripts/power_breakdown.py` splits a sign-off run's power by group, unit and clock network (the Power Breakdown of Release 1.2 record). The clock trees of release 1.2 were built of size-16 buffers on every level, 48.9 mW of the block's 221.1 mW, and the new trees name size-8 trunk and size-4 leaf buffers. The plan and its review (R22 to R31) are in the specification and the design review, and the runs in the Release 2.0 Layout record.

| figure | release 1.2 | release 2.0 so far | target | status, run |
|---|---|---|---|---|
| lane power, sign-off | 37.42 mW | 32.73 mW (size-8 tree root) | (part of the block's 199 mW) | S21 (L20, a4c7f7c) |
| lane setup and hold at sign-off | +0.085 ns, +0.004 ns | +0.207 ns, +0.073 ns | at least +0.075 ns and +0.020 ns | met, S21 |
| lane static IR drop | 0.087%, 0.069% | 0.076%, 0.069% | no worse | met, S21 |
| block power on the virus workload | 221.1 mW | not measured: the top is not routed yet; 130.9 mW for the four lanes (S21) plus an estimate of 65.9 mW for the top's own cells at global route (G17; 71.4 mW in release 1.2), 196.9 mW | at most 199 mW | open, G17 (1466bb5) |
| top setup at sign-off | +0.023 ns | -0.716 ns at global route, on the loop's lookup stage (G15: -0.706 ns; release 1.2's line: -0.457 ns) | at least +0.075 ns | open, G17 (1466bb5) |
| top hold, flat hold, port skew | +0.022 ns, +0.004 ns, 0.476 ns | not measured | +0.030 ns, +0.020 ns, at most 0.45 ns | open |

## Targets and measured results

| target | limit | measured | status | commit, run |
|---|---|---|---|---|
| symbol rate (bench, workload run) | at least 532 MBd | 532.06 MBd | met | bf56de4, `make test` (the `signoff` part) |
| latency (bench) | at most 13 cycles, equal for all symbols | 8 cycles | met | bf56de4, `make test` (the `signoff` part) |
| bench runs bit-exact against the model | 12 of 12 | 12 of 12 | met | bf56de4, `make test` (the `signoff` part) |
| mutants caught, top draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | met | bf56de4, `make test` (the `signoff` part) |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | met | bf56de4, `make test` (the `signoff` part) |
| JTAG status crossing (own test) | every capture a status that the core held, a refused start reading `BUSY` until `REFUSED` | 564,729 captures, 0 incoherent, `STATUS CROSSING PASS`; release 1.2's link: 8,644 incoherent | met | bf56de4, `make status-crossing` and `make status-crossing-fault` |
| lane views at each corner's wire load (own check) | every arc within 3 ps and 0.2 fF of the lane's own timing at the corner's scale | 1,361 arcs a corner, 0 failed; release 1.2's views: 1,309 (slow) and 1,216 (fast) failed | met | 2a9d465, `scripts/lane_view_check.sh` on `build/dfe_lane13` and `make dfe_lane-view-fault` |
| placed setup slack, lane, `func` and `bist` | at least -0.38 ns | +0.369 ns | met | 69ef5de, run L4; 21868fb, run L9 |
| placed setup slack, top, `func` and `bist` | at least -0.38 ns | +0.208 ns at sign-off's slow wire load (estimate, on the routed lane's views) | met | 9182d98, run T8 |
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 40d8082, run S14; release 1.3's lane, b4d14e5, run S25 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup +0.023 ns (slow, `func` and `bist`), hold +0.037 ns (fast), on release 1.3's lane views at each corner's wire load | met | 698741d, run S28 (E22); b6dcb24, run S26 (E21) |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | met in every mode and corner | met | 698741d, run S28 (E22); b6dcb24, run S26 (E21) |
| port skew at sign-off, top | at most 0.5 ns | 0.476 ns (`clk`, slow); 0.504 ns with a root buffer at the `clk` pin, which was left out | met | 698741d, run S28; b6dcb24, run S26; 8f76350, run E15 |
| routing, top | no overflow, no DRC violation | 0 violations, 0 opens, 0 shorts, 0 antenna violations | met | 698741d, run S28; b6dcb24, run S26 |
| ECO frozen against release 1.1 | no cell, signal wire or lane pin changed | logic, placement, outline, clock tree, netlist and base layers kept at both levels, and the lane's pins | met | 40d8082, run S14 (lane); 9a80bb1, run S15 (top) |
| release 1.4's top frozen against release 1.2 | no cell moved or removed, outline and ports kept | passed, the 25 renamed synchronizer flops being the only placement changes | met | 698741d, run S28; b6dcb24, run S26 (release 1.3) |
| release 1.4's top equal to its RTL | equivalence with the resynthesized RTL and with the RTL | `equiv` 6 of 6, `rtl` 7 of 7 (269 of 17,930 points on random cycles) | met | 698741d, run S28; b6dcb24, run S26 (release 1.3) |
| die | 1.6:1, long side east-west, at most 5,072,000 um2 | 2848.32 x 1780.38 um, 1.600:1, 5,071,092 um2 | met | 9a80bb1, run S15 |
| lane utilization | 53% | 52.6% placed, 55.8% routed | met | 69ef5de, run L4; run L7 (the released lane's placement and routing) |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 120,000 (twice the planned 60,000) | 60,059 without buffers and ties | met | a400f40, run S13 |
| static IR drop, lane | 0.6% at the measured power | VDD 0.087%, VSS 0.069% at 37.42 mW over the power window (release 1.1: 0.098% and 0.082%) | met | 40d8082, run S14 |
| static IR drop, top | 1.0% at the measured power | VDD 0.418%, VSS 0.492% at 221.1 mW over the power window, lanes included, fed at the ten taps (release 1.3: 0.420% and 0.492%) | met | 698741d, run S28 |
| supply taps | five per rail on TopMetal2 along the south edge, reachable by the chip's ring | ten TopMetal2 pins of 29 um from the die edge (VDD to 20.78 um, VSS to 15.78 um), open in the hand-off LEF read back into OpenROAD; busiest tap 51.4 mA (64.2 mA at 1.25 times the power, 464 mA allowed), joints at most 1.06 mA, in release 1.2's layout (not measured again) | met | d0d490d, `make handoff` on E22; 9a80bb1, `scripts/tap_currents.py` on S15 |
| antenna values at the block's pins | every pin of the lane's abstract and of the hand-off LEF | 201 lane pins and 357 top pins with gate or diffusion areas; the top's antenna check covers the lane inputs, worst ratio 148.45 of 200, no diode needed | met | 9a80bb1, run S15 |
| static IR drop with every clock gate open | 1.0% (top), 0.6% (lane) | top VDD 0.559%, VSS 0.654% at 294.3 mW (scaled, `scripts/open_gates_ir.py`); lane 0.099% and 0.079% at 42.8 mW (release 1.1: top 0.615% and 0.662%) | met | 9a80bb1, `scripts/open_gates_ir.py` on S15 and S14 |
| hot spots cleared, every mode still meeting setup and hold | the top's VDD spot and the lane's spots beside its SRAMs cleared | top: the VDD spot at the east region's west edge is gone since release 1.1, and the west strip's rail beside four repeaters goes from 5.46 to 3.21 mV; lane: the VDD spot beside the SRAM corner goes from 1.174 to 0.367 mV and the VSS spot below the SRAMs from 0.984 to 0.604 mV, the worst points now 1.04 mV at the lane's east edge and 0.833 mV at (1620, 151) um; setup and hold met in every mode and corner at both levels | met | 40d8082, runs S14 and L15 (lane); 9a80bb1, run S15 (top); a400f40, run S13 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 40d8082, run S14 |
| DRC, LVS, antennas, top | clean | clean, clean, clean, the lane inputs included (lane inside checked by its own run) | met | 698741d, run S28 |
| TopMetal2 wide-line spacing, top (TM2.bR, the project's deck in sign-off's DRC) | 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um | 0 markers; the south buses 5.0 um apart (release 1.3: 4.0 um, 4 markers); the deck's test on ten small layouts passes, and fails on the kit's form of the rule | met | 698741d, run S28; aa53b56, `make tm2-wide-space` and `make tm2-wide-space-fault` |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup +0.023 ns (slow), hold +0.004 ns (fast), on release 1.4's netlists and parasitics; BIST enable 19.175 ns inside its guard | met | 698741d, `scripts/flat_timing.sh` on E22 in S28 |
| scan shift through every chain (own script) | every bit | pass: nine top chains of 1,495, 1,494 and 76 flops, two lane chains of 761 | met | 698741d, `scripts/scan_shift.sh` on E22 and release 1.3's lane in S28 |
| floorplan of the top (own script) | channels at most 30 um, regions at most 75%, chains as planned | 22.7 and 20.2 um, 28.0% and 73.9%, nine chains on their lanes, outputs and clocks, every scan flop on a chain (733 or 734 top flops a chain on `clk`) | met | 9a80bb1, `scripts/check_floorplan.py` after S15 |
| power-virus workload (own script) | every SRAM port and every gate that the function can hold open enabled throughout the power window | 16 of 16 ports and 7 of 7 stream gates in 2,486 of 2,486 cycles; the other 220 gates open on block events only | met | 6e837a4, `scripts/power_virus.py` |
| rebuild from a clean checkout | `make signoff` rebuilds both levels, the ECO and their sign-off | equal databases, the verdicts and figures of L7 and S8, own checks passed (M1, from an empty build folder); releases 1.0 and 1.1 from fresh clones (S11, S13); release 1.2 from a fresh clone into an empty build folder, release 1.1's and the ECO's databases equal to the working build's, SIGNOFF PASS at both levels, every own check passed (S16) ; release 1.3 from a fresh clone into an empty build folder, the top's final database equal byte for byte to E21's, SIGNOFF PASS at both levels, every own check passed (M3); release 1.4 from an empty build folder in the working checkout, SIGNOFF PASS at both levels, every own check passed (M4), and from a fresh clone, the top's database equal byte for byte (M5) | met | 19f5a05 and 07f0d23, run M1; a400f40, run S13; 98bfbb8, run S16; e783280, run M3; 698741d, run M4; 4fad2b2, run M5 |

Run names refer to the run table in `runs/`, and the ECO's runs (L15, IA, IB, E15, E16, S14, S15) have their record in the ECO for Chip Integration record. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates, and so are the figures of a copy of a database (H1, H4, H6, L14, IA, IB) and the figures with every gate open (V3), which scale the drop with the power. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. Every open item of a sign-off run is listed in `signoff/pending`, which is empty for release 1.4. One item stays open outside it: release 2.0.

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

## Known weaknesses

- The kit's KLayout deck writes its wide-line spacing rules as a separation between a metal layer and its own wide parts, which marks nothing where both lines are wide: for TM2.bR it gave no marker on two 12 um TopMetal2 lines 4 um apart (the Release 1.4 record), and release 1.3's south buses passed the sign-off DRC in that state. The project's deck covers TM2.bR only. The same form is used by the kit's Metal1 to Metal5 rules M1.e, M1.f, Mn.e and Mn.f, which no deck of the project checks, so wide lines side by side on those layers were not checked at either level.
- The south bus stage checks TopMetal2's spaces on its boxes, not on merged shapes; the project's deck in sign-off's DRC checks the merged layout. The tap and joint currents in the integration notes are release 1.2's (S15) and were not measured again on release 1.4, whose VDD taps are 1 um longer.
- Release 2.0 is not made. Its lane is signed off with a size-8 tree root (S21 on L20: 32.73 mW, setup +0.207 ns, hold +0.073 ns). Its top has no routed database yet. The first top (T13 to G15) read -0.706 ns at global route, and its detailed route (R6) stalled at 337 violations, nearly all in rows filled to 90 to 100% beside the moved register file. The top's placement now keeps rooms free for the register file and the BIST controller during global placement and moves their registers and their 1,245 cells of logic into them (P8, T16: +0.142 ns at placement in both modes; the APB read paths +0.372 ns at the tree stage, C20). Its global route (G17) reads -0.716 ns on the decision-feedback loop, whose two stages now miss by the same amount, so useful skew can no longer help and the loop itself must get shorter; and its detailed route (R7) converges about as slowly as R6 (165 violations after eleven iterations; R6: 337), 155 of them again in the 300 by 200 um of the north band where the APB and JTAG pins, the APB bridge, the register file and the tap registers meet, most in the rows east of the register file's room that global placement packed when it kept the room free. By estimate the block would draw about 196.9 mW (130.9 mW for the lanes and 65.9 mW for the top's own cells at G17), 2.1 mW under the target. See the Release 2.0 Layout record.
- Release 2.0's clock trees reach the top's registers 1.1 to 1.4 ns later than release 1.2's (mean 4.24 ns at the slow corner), behind a chain of 16 delay buffers that the tree builder adds to balance the register tree with the gated branches, so more of each path's clock lies outside the common path. The lane's skew rose from 0.167 to 0.309 ns.
- The top meets setup with 0.023 ns to spare (runs S11, S13 and S14; 0.027 ns on E6 before the grid redraw, S9), on the decision-feedback loop's slicer stage, and only after the final stage's two ECO rounds. At global route the stage had 6.8 ns of logic and wire where the slicer alone takes 4.6 ns. The same flow on other placements gives -0.46 to -1.53 ns at global route (G6, G9, G10), so E6's margin came from its placement, and any layout change of the top can lose it (see the Top Loop Placement record). Four rebuilds of the top with the hot-spot variant's changes missed setup (best -0.099 ns after both ECO rounds, E8), which is why release 1.2 changes the released layout by ECO instead. A new layout of the top from release 1.3's RTL read -0.780 ns at global route (G18), so release 1.3 is an ECO as well.
- Hold at the fast corner is met with little margin: +0.022 ns at sign-off (S13, S14) and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views. The port skew of `clk` at the slow corner is 0.476 ns against 0.5 ns.
- `clk` still enters on the north edge with 187.5 fF at its pin on a net 976 um long. A root buffer under the pin (E15) made the port skew 0.504 ns, because the tree was balanced with the chip's driver in place, so it is not in the release.
- The supply feeds reach only rails where the signal wires leave room for a stack: 53 of the 235 VDD rails beside the east region's channel, 39 of the west strip's 235 and 3 of the 21 rails cut by the lane's halo are fed from the far side as before. The lane's worst VDD point, 1.04 mV at its east edge, 90 um east of the last VDD strap, was not worked on.
- Sign-off's IR check takes each tap's current in at its mesh node about 15 um above the die edge, so the tap below it is not in the solve: at most 0.39 mV on VDD at the measured power. The copies IA and IB were measured with the IR check alone, which found no lane run on the same GDS and counted the top's own cells only (71.4 mW), so they compare layouts and are not the block's drop.
- The drop with every event-driven clock gate forced open scales the sign-off drop with the power that `scripts/open_gates_ir.py` computes; it is not a sign-off run at that power. The 220 event gates open only on block events, one table entry or tap word a cycle, so the workload cannot hold them open.
- The IR solver of the sign-off command chains the nodes of a TopMetal2 strap that meets its bus on the same layer wrongly (see the Top Hot Spot record). The VDD figures of E6 before the redraw (S9, V2) carry that fault. The redrawn grid joins every strap to its bus over a TopMetal1 bridge, which avoids it.
- The abstracts give each pin's antenna gate and diffusion area but no partial metal area, so the top's antenna check leaves out the lane's own metal between a pin and its gates. A stricter copy of the kit's antenna deck, in which a diode counts only for the layers that reach it, marks two nets at ratios of 200.27 and 206.19 against 200 on the top's GDS of release 1.2, as it did on E6, one of them reaching a gate inside the northern lane at its east edge. The lane has no input diodes, and neither net was repaired.
- The `[frozen]` table's `layers` names the layers that must stay unchanged. The top's ECO draws on every layer from Metal1 to TopMetal2, so its configuration lists none and relies on `base_layers` and `netlist` to show that no cell or connection changed.
- In the first version of the second ECO round (run E5) the detailed router ripped up part of the long clock branch `clknet_6_17_0_clk_regs` and wrote it back open with 0 violations reported. The round now routes every branch with a non-default rule from nothing, but the router's fault was not found, and only a sign-off run shows such an open.
- Two mutants of the current draw survive (bf56de4). A missing reset on a one-cycle pulse of the JTAG crossing (`decided_q` in the core side of the link) shows only with a core reset shorter than the specification's minimum, and a constant bit of the point table changes nothing. The faulty-SRAM part of the `bist_traffic` run holds one read bit of two of the eight macros during BIST, so faults inside the array (coupling, address decoding) are not modeled.
- The status crossing test (`make status-crossing`) models no metastability: an arrival on a `tck` edge is settled by the simulator's event order, and arrivals 1 ps either side of an edge stand in for both outcomes. It holds the core out of reset, starts no second JTAG run while one is in flight, and does not model a refusal decided after a run's end. The answer toggle now crosses through two flip-flops and the word register instead of three flip-flops, and no MTBF figure was computed for either. The ECO's hold repair put a delay cell (``sg13g2_dlygate4sd3_1``) between the two stages of word bit 5's synchronizer (``FAIL[2]``), which takes its delay off that bit's resolution time of one ``tck`` period.
- After a scan shift the TAP can hold `REFUSED` or a start in flight, since shifting moves the core's answer toggle, and `rst_n` does not clear the TAP side (design review R33). The integration notes ask for all three resets before functional use after a scan test.
- The timing views written by the view writer take each table's load as the whole load on an output's driver and leave out the block's own wire to the pin. The lane's views lie up to 98 ps below the lane's own timing at their smallest load point at slow, so the top's hierarchical timing of a lane output is optimistic by about the driver's slope times that wire (about 97 ps for `grad_data[10]`, by estimate). The flat timing of both levels covers those paths. The top's own hand-off views are written the same way and were not measured.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles. A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins, so the bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The workload runs adaptation at its largest step, where it does not converge (symbol error rate 0.959). That is what a power virus needs, but its symbols carry no meaning.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing. Each chain's lane, output, clock and length are checked on the database by the floorplan check.
- At the top of E6, the register file and BIST controller lie 416 to 525 um and 242 to 582 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.
- The released flow draws the top's TopMetal2 grid twice: the grid stage draws E6's grid, so that the stages up to the ECO rounds build E6 again, and the final stage redraws it. A new layout of the top would draw the new grid at the grid stage, as the hot-spot variant does.
- The top takes about 3 hours from synthesis to the GDS on 8 threads, and `make signoff` from a clean checkout 4 hours 28 minutes (run M1) for release 1.0 and 5 hours 34 minutes (run M3) for release 1.3; release 1.4 took 2 hours 43 minutes from an empty build folder in the working checkout (M4).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage, then the status crossing test (`make status-crossing`) and the TM2.bR deck's test (`make tm2-wide-space`) |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree (with useful skew), routing, two ECO rounds and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make bethel_dfe-grid-study` | sign-off's IR check on a copy of the last ECO round's database with the strap column that a channel left out moved into the east region and the TopMetal2 grid drawn again (run H4 on E6), not part of the final database |
| `make bethel_dfe-grid-fault` | the final stage's grid redraw on a copy with a VDD box inside TopMetal1's spacing of a VSS bridge, and on one with a VSS box on the channel column, each of which must stop it |
| `make dfe_lane-row-strap-study` | sign-off's IR check on a copy of the routed lane with a Metal5 strap over each rail of the row below the SRAM halo (run L14), and a comparison of its slow view with the lane's; not part of the final database |
| `make VARIANT=hotspot ...` | any target on the hot-spot variant (`flow/hotspot`: the lane's local straps, input diodes and antenna values; the top's moved column, new grid at the grid stage and padded tree buffers), built into `build/hotspot` |
| `make bethel_dfe-skew`, `make bethel_dfe-detour` | the useful-skew round on the top's final database and the detour repair after it (runs K1 to K3), neither of them part of the final database |
| `make eco` | this checkout's flow on both levels (a new layout of the top from the current RTL, not the release), then release 1.2's ECO scripts (`eco/`) on it into `build/dfe_lane_eco` and `build/bethel_dfe_eco` (also `dfe_lane-eco` and `bethel_dfe-eco`) |
| `make eco13` | release 1.3: release 1.2's databases built by the make of commit c514a75 in `build/release12`, the lane's views again at each corner's scale into `build/dfe_lane13`, the status word ECO on the top into `build/bethel_dfe13`, and the south bus stage on it into `build/bethel_dfe13_bus`, release 1.4's top (also `release12`, `dfe_lane-eco13` and `bethel_dfe-eco13`) |
| `make signoff` | `make eco13`, with `signoff` on the lane beside the top's ECO, then `signoff` on the top beside the project's own checks (`scripts/signoff.sh`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`); this is the release run |
| `make handoff` | the hand-off views of the top in `build/handoff` and of the lane in `build/handoff/dfe_lane`, from release 1.4's databases: GDS, LEF with the ten supply taps open and each pin's antenna values, Liberty at three corners, netlist, SPEF and SDCs, with each shared SDC's port slacks compared with the project's constraints and the taps checked |
| `make dfe_lane-antenna-fault`, `make bethel_dfe-tap-fault` | the pin antenna annotation on two bad copies of the lane's abstract, and the tap check on the uncut abstract and on release 1.1's, each of which must fail |
| `make status-crossing-fault`, `make dfe_lane-view-fault`, `make tm2-wide-space-fault` | the status crossing test on release 1.2's TAP link, the lane view check on release 1.2's lane views, and the TM2.bR deck's test on the kit's form of the rule, each of which must fail |
| `python3 scripts/tap_currents.py build/signoff/bethel_dfe/ir --config signoff/bethel_dfe_eco.toml --landing X0,X1 ...` | each tap's and joint's current from the top's sign-off IR run |
| `make flat-timing` | both levels' netlists and parasitics of release 1.4 timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `python3 scripts/power_virus.py` | the power-virus window's SRAM ports and clock gates, counted on the RTL workload run |
| `python3 scripts/open_gates_ir.py --lane build/signoff/dfe_lane --top build/signoff/bethel_dfe` | the power and IR drop of both levels with every event-driven clock gate open, from their sign-off power and IR runs |
| `openroad -python -exit scripts/loop_map.py DATABASE PICTURE` | a picture of where the decision-feedback loop's registers and logic lie |
| `make VARIANT=r20 dfe_lane-final dfe_lane-eco`, `make VARIANT=r20 bethel_dfe-final` | release 2.0's layout of the lane (with the supply stage and pin antenna values in `build/r20/dfe_lane_eco`) and of the top, into `build/r20`; `signoff run signoff/dfe_lane_r20.toml --out build/r20/signoff/dfe_lane` and `signoff/bethel_dfe_r20.toml` sign them off |
| `python3 scripts/power_breakdown.py build/signoff/dfe_lane --level dfe_lane`, and `build/signoff/bethel_dfe --level bethel_dfe --lane build/signoff/dfe_lane` | a sign-off run's power by group, unit and clock network, with the clock tree's levels, buffers, gates, wire capacitance and arrivals at each corner |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, a check of the ECO configurations, early sign-off of both levels, the floorplan check and the reset X check |

The studies of the released layout (`bethel_dfe-grid-study`, `bethel_dfe-grid-fault`, `dfe_lane-row-strap-study`, `bethel_dfe-skew`, `bethel_dfe-detour`) read release 1.1's final databases, which this checkout's flow would build as the new layout, so run them in release 1.2's tree with `make -C build/release12 TARGET` after `make release12`.

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `tests/` (the project's own testbenches), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage, and in `flow/hotspot` the stage scripts of the hot-spot variant), `eco/` (the ECOs of releases 1.2 and 1.3 and their make targets), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
