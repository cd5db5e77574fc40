# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![IR drop of the top at the measured power (run S3)](runs/bethel_dfe_ir.png)

![Routed top level (run E4): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_routed.png)

The design is **not signed off**. The lane is routed and gives SIGNOFF PASS at its own level (run L5, and again in run L6 on a routed database equal to L5's byte for byte). The top is routed, repaired on its extracted wires by the ECO of its final stage (run E2), and its third whole sign-off run (run S3) passes 27 checks: DRC, LVS, antennas, routing, gate-level simulation, equivalence, RTL match, power, IR drop (0.69% at the measured power), the electrical limits, hold at every corner and the port skew (0.401 ns against 0.5 ns). It misses setup by 0.416 ns at the slow corner on 90 endpoints, and the size limit. Both misses are listed in `signoff/pending`, with the current figures of the next paragraph. A useful-skew round after the ECO (run K1) delayed the clocks of 197 failing registers as planned but came out at -0.530 ns, because its detailed route lengthened nets that it had not touched, and the detour repair on it (runs K2 and K3) was stopped by the router; neither is taken into the final database.

Those figures are those of commit eec2923. Commit 9182d98 changed the RTL for S3's two miss families (a copy of each slicer's label register for every lane that reads it, and a one-hot step select in the tap update) and moved useful skew into the clock-tree stage. The top was run again from synthesis on it: the clock tree met setup at its estimate (+0.037 ns, run C10, against -0.631 ns in C8), and the routed top before its ECO reads -0.133 ns on 26 endpoints with hold +0.005 ns, in the flow's own extraction at sign-off's wire load (run R3, against -0.897 ns for R2). The final stage's ECO on it (run E4) left one endpoint at -0.059 ns, and a sign-off run on E4 (run S4, stopped in its DRC deck) gave the same figure with 25 checks passed. A second ECO round on E4 (run E5, 3 cells resized and 21 pin swaps, 52 nets routed again) met setup and hold at sign-off (run S5: +0.029 ns setup, +0.022 ns hold at fast), but its router left the long clock branch `clknet_6_17_0_clk_regs` open without reporting it, which S5's routing, LVS and parasitics checks found. E5 is not taken: the top's final database is E4, and the second round is an optional target. The top's setup miss is now 0.059 ns on one endpoint.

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
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 6115336, run L5; eec2923, run L6 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup -0.059 ns (slow, `func` and `bist`, 1 endpoint; -0.416 ns in S3 on E2), hold met | open | 9182d98, run S4 on E4 (stopped before DRC); eec2923, run S3 |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation | met | eec2923, run S3 |
| port skew at sign-off, top | at most 0.5 ns | 0.401 ns (slow; 0.526 ns in S2) | met | eec2923, run S3 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 antenna violations | met | 3ff312c, runs G5 and R2; eec2923, ECO run E2; 9182d98, runs G6 and R3 (the router's own count) |
| die | 1.6:1, long side east-west | 2848.32 x 1780.38 um, 1.600:1 | met | 69ef5de, run T4 |
| lane utilization | 53% | 52.6% | met | 69ef5de, run L4 |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 48,000 (1.5 times the locked 32,000) | 60,059 without buffers and ties (58,541 before 9182d98) | open | 9182d98, `signoff run --only size` |
| static IR drop, lane | 0.6% at the measured power | 0.10% at 30.3 mW | met | 6115336, run L5 |
| static IR drop, top | 1.0% at the measured power | VDD 0.63%, VSS 0.69% at 181 mW (0.79% and 0.87% at 1.25 times the power) | met | eec2923, run S3 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 6115336, run L5 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | eec2923, run S3 |
| flat timing across both levels (own script, sign-off's wire load) | no negative slack | setup -0.416 ns (slow), hold +0.004 ns (fast); BIST enable 19.4 ns inside its guard | open | eec2923, E2, `scripts/flat_timing.sh` |
| scan shift through the nine top chains (own script) | every bit | pass, chains of 1,469, 1,468 and 76 flops | met | eec2923, E2, `scripts/scan_shift.sh top` |

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message; commit 9182d98 is one, for the setup misses of run S3.

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates. The sign-off runs time the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together, at sign-off's wire capacitance scale. The size of the top's own logic is 3.75 times the plan's first estimate. The specification's planned size is corrected to 60,000 cells, and the size check stays open against the locked limit, which was derived from that estimate. Every open item is listed in `signoff/pending`.

## Known weaknesses

- The first filter RTL wrapped its Q sum when a tap of -2048 met samples of -128, and the testbench did not catch it; a unit comparison found it (see the Lane Placement record). The registers run now drives that case and both saturations of the filter.
- Six mutants of the current draw survive. A stuck compare of the odd SRAM, a March sequence without reads and a fail register loaded every cycle show only with a faulty SRAM, which the bench cannot inject. A missing reset on the BIST capture register of port A changes nothing that a compare reads, and one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum. A constant bit of the point table changes nothing.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles.
- A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins. The bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The top misses setup by 0.416 ns (run S3) on the decision-feedback loop (the newest label's fan-out to the product selects of all four lanes, then the selects and adder tree spread over 600 by 600 um of the east region) and on the tap update (step counter, word select, shift, subtraction and saturation in one cycle). Placement met timing at the same wire load (+0.098 ns, run T7); the clock-tree stage (-0.631 ns after its repair, run C8) and routing lost about 1 ns, and the ECO of the final stage won back 0.48 ns by sizing. Buffering on the routed database stops at RSZ-0074, so the ECO sizes, swaps pins and adds hold buffers only. Useful skew (run K1: 152 cells in 96 chains on the clock leaves of the failing registers, whose outputs have 0.09 to 2.4 ns to spare) reached +0.103 ns at its estimate, but its detailed route rerouted untouched nets, ten of them 0.03 to 0.11 pF heavier, and the extracted result was -0.530 ns. A detour repair on K1 (runs K2 and K3) was stopped twice when the router could not reconnect the long clock branches of the final stage (DRT-0206), with and without their non-default rule. In each of the three routed ECO rounds (E1, E2, K1) the extracted worst slack came out 0.27 to 0.63 ns below the repair's estimate; the fix that the records pointed to was in the RTL and a tighter placement of the loop, then a full top run. Commit 9182d98 made the RTL changes (label copies, and a one-hot step select in place of a prefetch) and moved useful skew into the clock-tree stage; the new run's routed top reads -0.133 ns before its ECO (run R3) and -0.059 ns on one endpoint after it (run S4 on E4). At the global-route estimate the slicer stage was the worst (-0.457 ns, from `z_magnitude` to the label copies: 6.8 ns of logic and wire, where a unit timing of the slicer alone without wires gives 4.6 ns), and the loop's registers lie across about 750 um of the east region (label copies from 220 um up, feedback-sum registers up to 970 um), while the copies moved part of the label's wire from the register's output to its input. No tighter placement of the loop has been tried.
- The ECO's detailed route took about 2.8 hours on 8 threads for 1,562 nets in E2, most of it in a few last tiles on one thread; on R3 it routed 301 nets in 18 minutes (E4), and the whole top run on 9182d98 took about 4 hours from synthesis to the GDS, with short waits between stages.
- In a second ECO round on E4 (run E5) the detailed router left the long clock branch `clknet_6_17_0_clk_regs` (2,141 um, with the non-default rule) open and reported 0 violations; sign-off run S5 found it. The same branch stopped the router (DRT-0206) in run K3. The cause is not known, so any ECO round after the final stage's carries this risk.
- Hold at the fast corner is met with little margin: +0.029 ns at sign-off and +0.004 ns in flat timing, where the lanes' own netlists stand in for their views (run E2), +0.005 ns in R3 before its ECO, and +0.022 ns in E4.
- The top's worst VDD drop (0.63%) is a local spot at the east region's west edge (2043, 1195 um), where the VDD strap column falls in the channel and is left out.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing, and it checks the sum of the chain lengths rather than each chain's membership.
- At the top, the register file and BIST controller are placed 350 to 650 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree (with useful skew), routing, ECO and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make bethel_dfe-skew`, `make bethel_dfe-detour`, `make bethel_dfe-eco2` | the useful-skew round on the top's final database, the detour repair after it (runs K1 to K3) and a second ECO round (run E5), none of them part of the final database |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (`scripts/signoff.sh`) |
| `make flat-timing` | both levels' final netlists and parasitics timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, early sign-off of both levels, the floorplan check and the reset X check |

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
