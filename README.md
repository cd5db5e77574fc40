# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![IR drop of the top at the measured power (run S7)](runs/bethel_dfe_ir.png)

![Routed top level (run E6): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_routed.png)

The design is **not signed off**. The lane is routed and gives SIGNOFF PASS at its own level (run L5, again in run L6 on a routed database equal to L5's byte for byte, and in run L7 on the current tree). The top is routed and repaired on its extracted wires by the two ECO rounds of its final stage (runs E4 and E6 on detailed route R3, all made by `make bethel_dfe-final` at commit e3d85b4). Its sign-off run S8 passes 29 checks, among them DRC, LVS, antennas, routing, gate-level simulation, equivalence, RTL match, the lane's own run (levels), power (183.1 mW), IR drop (0.57% VDD and 0.68% VSS at the measured power), the electrical limits, the port skew (0.475 ns against 0.5 ns) and slack: setup +0.027 ns and hold +0.022 ns, in every mode at every corner. Its verdict is SIGNOFF OPEN on one item, the size of the top's own logic (60,059 cells against 48,000): the locked limit was derived from a first estimate that the specification has since corrected to 60,000, and the item is listed in `signoff/pending`. The run before it on the same files (S7) failed the levels check as well, because the lane's passing run (L6) had been made before the top's RTL change of commit 9182d98, whose files the lane's run also records; the lane's layout and RTL are unchanged, and a new lane run on the current tree gives SIGNOFF PASS (run L7). `make signoff` from a clean checkout (run M1, 4 hours 28 minutes on 8 threads) rebuilt every database of both levels equal to the ones that L7 and S8 judged, gave the same two verdicts and figures, and passed every own check; it exits with a failure because the top is not SIGNOFF PASS.

The top's setup came from -0.416 ns on 90 endpoints (run S3, commit eec2923) through an RTL change for those misses (commit 9182d98: a copy of each slicer's label register for every lane that reads it, and a one-hot step select in the tap update), useful skew in the clock-tree stage, a new run from synthesis (placement +0.208 ns, clock tree +0.037 ns, routed -0.133 ns on 26 endpoints), the final stage's first ECO round (-0.059 ns on one endpoint, run S4 on E4) and its second (+0.027 ns). A first version of the second round (run E5) met timing but its router left the long clock branch `clknet_6_17_0_clk_regs` open without reporting it (found by run S5); the round now routes the seven long clock branches from nothing, as the first round does.

The hot-spot work is open. The top's IR map shows one local spot on VDD, at the east region's west edge, where a strap column falls in the channel and is left out. Moved 50 um into the east region, the column clears the spot on a copy of E6 (VDD 0.46% against 0.57%, run H1), but the first attempt to route the top with it missed setup by 0.099 ns after its ECO rounds (run E8), so E6 stays the final database (see the Top Hot Spot record).

## Targets and measured results

| target | limit | measured | status | commit, run |
|---|---|---|---|---|
| symbol rate (bench, workload run) | at least 532 MBd | 532.06 MBd | met | 9182d98, `make test` |
| latency (bench) | at most 13 cycles, equal for all symbols | 8 cycles | met | 9182d98, `make test` |
| bench runs bit-exact against the model | 12 of 12 | 12 of 12 | met | 9182d98, `make test` |
| mutants caught, top draw | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | met | 9182d98, `make test` |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | met | 9182d98, `make test` |
| placed setup slack, lane, `func` and `bist` | at least -0.38 ns | +0.369 ns | met | 69ef5de, run L4 |
| placed setup slack, top, `func` and `bist` | at least -0.38 ns | +0.208 ns at sign-off's slow wire load (estimate, on the routed lane's views; +0.098 ns in T7) | met | 9182d98, run T8 |
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 6115336, run L5; e3d85b4, run L7 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup +0.027 ns (slow, `func` and `bist`), hold +0.022 ns (fast); -0.416 ns in S3 | met | e3d85b4, runs S7 and S8 on E6 |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation | met | e3d85b4, runs S7 and S8 |
| port skew at sign-off, top | at most 0.5 ns | 0.475 ns (`clk`, slow; 0.401 ns in S3) | met | e3d85b4, runs S7 and S8 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 opens, 0 antenna violations | met | 9182d98, run G6; e3d85b4, run S7 on E6 |
| die | 1.6:1, long side east-west | 2848.32 x 1780.38 um, 1.600:1 | met | 69ef5de, run T4 |
| lane utilization | 53% | 52.6% | met | 69ef5de, run L4 |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 48,000 (1.5 times the locked 32,000) | 60,059 without buffers and ties (58,541 before 9182d98) | open | 9182d98, `signoff run --only size` |
| static IR drop, lane | 0.6% at the measured power | VDD 0.10%, VSS 0.08% at 30.3 mW (0.13% and 0.10% at 1.25 times the power, `scripts/ir_map.py`) | met | 6115336, run L5; e3d85b4, run L7 |
| static IR drop, top | 1.0% at the measured power | VDD 0.57%, VSS 0.68% at 183.1 mW (0.71% and 0.86% at 1.25 times the power, `scripts/ir_map.py`) | met | e3d85b4, runs S7 and S8 |
| hot spots cleared, every mode still meeting setup and hold | the top's VDD spot cleared | VDD 0.46% with the column on a copy of E6 (estimate); routed with it, setup -0.099 ns | open | 48fcf9e, runs H1 and E8 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 6115336, run L5 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | e3d85b4, runs S7 and S8 |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup +0.027 ns (slow), hold +0.004 ns (fast); BIST enable 19.2 ns inside its guard | met | e3d85b4, E6, `scripts/flat_timing.sh` |
| scan shift through the nine top chains (own script) | every bit | pass, chains of 1,495, 1,494 and 76 flops | met | e3d85b4, E6, `scripts/scan_shift.sh top` |
| rebuild from a clean checkout | `make signoff` rebuilds both levels and their sign-off | equal databases, the verdicts and figures of L7 and S8 (the top OPEN on its size), own checks passed | met | 19f5a05 and 07f0d23, run M1 |
| floorplan of the top (own script) | channels at most 30 um, regions at most 75%, chains as planned | 22.7 and 20.2 um, 28.0% and 73.9%, nine chains on their lanes, outputs and clocks, every scan flop on a chain (733 or 734 top flops a chain on `clk`) | met | e3d85b4, E6, `scripts/check_floorplan.py` at 786a973 |

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. The size of the top's own logic is 3.75 times the plan's first estimate. The specification's planned size is corrected to 60,000 cells, and the size check stays open against the locked limit, which was derived from that estimate. Every open item is listed in `signoff/pending`.

## Known weaknesses

- The first filter RTL wrapped its Q sum when a tap of -2048 met samples of -128, and the testbench did not catch it; a unit comparison found it (see the Lane Placement record). The registers run now drives that case and both saturations of the filter.
- Six mutants of the current draw survive. A stuck compare of the odd SRAM, a March sequence without reads and a fail register loaded every cycle show only with a faulty SRAM, which the bench cannot inject. A missing reset on the BIST capture register of port A changes nothing that a compare reads, and one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum. A constant bit of the point table changes nothing.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles.
- A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins. The bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The top meets setup with 0.027 ns to spare (run S7), on the decision-feedback loop's slicer stage (`z_magnitude` to the label copies). The margin comes from the final stage's two ECO rounds, which size cells and swap pins on the extracted wires: buffering on the routed database stops at RSZ-0074, so they add no buffers but hold buffers. Earlier ECO rounds came out 0.27 to 0.63 ns below their estimates (E1, E2, K1), and useful skew after the final stage (run K1) lost 0.6 ns to the rerouting of nets it had not touched; the records of the Top Closure give the path from -0.416 ns (S3) through the RTL change of commit 9182d98. At the global-route estimate the slicer stage was -0.457 ns (6.8 ns of logic and wire, where a unit timing of the slicer alone gives 4.6 ns), and the loop's registers lie across about 750 um of the east region; no tighter placement of the loop has been tried, so a change that moves the top's placement may miss again.
- The ECO's detailed route took about 2.8 hours on 8 threads for 1,562 nets in E2, most of it in a few last tiles on one thread; on R3 the first round routed 301 nets in 18 minutes (E4) and the second 59 nets in 13 minutes (E6). The top takes about 3 hours from synthesis to the GDS on 8 threads, 38 minutes of it in the final stage, and `make signoff` from a clean checkout 4 hours 28 minutes (run M1).
- In the first version of the second ECO round (run E5) the detailed router ripped up part of the long clock branch `clknet_6_17_0_clk_regs` (2,141 um, with the non-default rule), which the round had not touched, and wrote it back open with 0 violations reported; sign-off run S5 found it. The round now routes every branch with a non-default rule from nothing (E6, closed at sign-off), but the router's fault was not found, and only a sign-off run shows such an open: the router's count and flat timing do not.
- Hold at the fast corner is met with little margin: +0.022 ns at sign-off (S7) and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views (E6). The port skew of `clk` at the slow corner is 0.475 ns against 0.5 ns (S7; 0.401 ns in S3).
- The top's worst VDD drop (0.57%, S7) is a local spot at the east region's west edge (2037, 1157 um), among clock buffers, where the VDD strap column falls in the channel and is left out. Sign-off's IR check on a copy of E6 with that column moved 50 um into the east region gives 0.46% (run H1), but the routed attempt with the column (runs G7 to E8) missed setup by 0.099 ns after its ECO rounds, so the signed layout keeps the spot (see the Top Hot Spot record). The lane's spots beside its SRAMs (0.10%) were not worked on.
- The sign-off's antenna check and the kit's antenna deck pass the top. A stricter copy of the kit's deck, in which a diode counts for a layer only where the metal up to that layer joins it, run by hand on E6's GDS, marks two nets at cumulative ratios of 200.27 and 206.19 against 200. One is a repair buffer's input in the east region; the other reaches a gate inside the northern lane at its east edge, which no check at the top sees, since the lane's abstract has no antenna values. Neither was repaired (see the Top Closure record).
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing. Each chain's lane, output, clock and length are checked on the database by the floorplan check, which fails if a scan flop is on no chain or two chains of one clock differ by more than one flop.
- At the top, the register file and BIST controller are placed 350 to 650 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree (with useful skew), routing, two ECO rounds and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make bethel_dfe-grid-study` | sign-off's IR check on a copy of the top's final database with the grid column that the channel leaves out (run H1), not part of the final database |
| `make bethel_dfe-skew`, `make bethel_dfe-detour` | the useful-skew round on the top's final database and the detour repair after it (runs K1 to K3), neither of them part of the final database |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (`scripts/signoff.sh`) |
| `make handoff` | the top's hand-off views in `build/handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC, with the SDC's port slacks compared with the project's constraints |
| `make flat-timing` | both levels' final netlists and parasitics timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, early sign-off of both levels, the floorplan check and the reset X check |

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
