# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![IR drop of the top at the measured power (run S2)](runs/bethel_dfe_ir.png)

![Routed top level (run R2): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_routed.png)

The design is **not signed off**. The lane is routed and gives SIGNOFF PASS at its own level (commit 6115336, run L5, again on the current GDS). The top is routed with no DRC or antenna violation in the router (run R2), and its second whole sign-off run (run S2) passes gate-level simulation, equivalence, RTL match, placement, grid, routing, antennas, power, IR drop (0.78% at the measured power), the electrical limits and the lane's level check. It misses setup by 0.897 ns and fast hold by 0.123 ns, and the port skew of the ingress registers is 0.526 ns against 0.5 ns. Every miss is listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | status | commit, run |
|---|---|---|---|---|
| symbol rate (bench, workload run) | at least 532 MBd | 532.06 MBd | met | 90d8bdf, `make test` |
| latency (bench) | at most 13 cycles, equal for all symbols | 8 cycles | met | 90d8bdf, `make test` |
| bench runs bit-exact against the model | 12 of 12 | 12 of 12 | met | 90d8bdf, `make test` |
| mutants caught, top draw | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | met | 90d8bdf, `make test` |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | met | 90d8bdf, `make test` |
| placed setup slack, lane, `func` and `bist` | at least -0.38 ns | +0.369 ns | met | 69ef5de, run L4 |
| placed setup slack, top, `func` and `bist` | at least -0.38 ns | +0.098 ns at sign-off's slow wire load (estimate, on the routed lane's views) | met | 3ff312c, run T7 |
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 6115336, run L5 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup -0.897 ns (slow, `func` and `bist`, 301 endpoints), hold -0.123 ns (fast, 4 endpoints) and -0.024 ns (typical), shift setup met | open | 3ff312c, run S2 |
| electrical limits at sign-off, top | Liberty's and the SDC's slew, capacitance and fanout | no violation (the BIST run register drove 348.6 fF in S1) | met | 3ff312c, run S2 |
| port skew at sign-off, top | at most 0.5 ns | 0.526 ns (ingress registers, slow) | open | 3ff312c, run S2 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 antenna violations | met | 3ff312c, runs G5 and R2 |
| die | 1.6:1, long side east-west | 2848.32 x 1780.38 um, 1.600:1 | met | 69ef5de, run T4 |
| lane utilization | 53% | 52.6% | met | 69ef5de, run L4 |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 48,000 (1.5 times the locked 32,000) | 58,541 without buffers and ties | open | 69ef5de, signoff size |
| static IR drop, lane | 0.6% at the measured power | 0.10% at 30.3 mW | met | 6115336, run L5 |
| static IR drop, top | 1.0% at the measured power | VDD 0.78%, VSS 0.70% at 182 mW (0.98% and 0.87% at 1.25 times the power) | met | 3ff312c, run S2 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 6115336, run L5 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | 3ff312c, run S2 |
| flat timing across both levels (own script, nominal wire load) | no negative slack | setup -0.736 ns (slow), hold +0.013 ns (fast); BIST enable 18.6 ns inside its guard | open | 3ff312c, R2, `scripts/flat_timing.sh` |
| scan shift through the nine top chains (own script) | every bit | pass, chains of 1,469, 1,468 and 76 flops | met | 3ff312c, R2, `scripts/scan_shift.sh top` |

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message.

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates. Run S1 times the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together. The size of the top's own logic is 3.7 times the plan's first estimate. The specification's planned size is corrected to 58,000 cells, and the size check stays open against the locked limit, which was derived from that estimate. Every open item is listed in `signoff/pending`.

## Known weaknesses

- The first filter RTL wrapped its Q sum when a tap of -2048 met samples of -128, and the testbench did not catch it; a unit comparison found it (see the Lane Placement record). The registers run now drives that case and both saturations of the filter.
- Six mutants of the current draw survive. A stuck compare of the odd SRAM, a March sequence without reads and a fail register loaded every cycle show only with a faulty SRAM, which the bench cannot inject. A missing reset on the BIST capture register of port A changes nothing that a compare reads, and one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum. A constant bit of the point table changes nothing.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles.
- A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins. The bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The top loses about 1 ns of setup between placement (+0.098 ns, run T7) and sign-off (-0.897 ns, run S2), on the decision-feedback loop, the tap update and the gradient words, which cross the east region. The routed top has had no repair on extracted wires. The ECO script (`flow/scripts/final_top.tcl`) repairs by sizing only, because buffering on the routed database stops at RSZ-0074, and on run R1 it reached -0.288 ns before rerouting, but the reroute of the 8,484 nets that it touches has not yet finished on the top, so the top's final stage is still the lane's.
- The ingress window register in the west strip misses hold at the fast corner and its clock branch is 0.53 ns late, although the global-route estimate met hold there. Flat timing, with the lanes' own netlists on the clock tree in place of their Liberty views, meets hold there (+0.013 ns at the nominal wire load), so the lane view's clock pin load moves that branch.
- The flat timing script reads the nominal extraction at both corners, while sign-off scales wire capacitance by 1.12 at slow and 0.88 at fast, so its figures are not sign-off's.
- The lane's stages after placement are older than its placement database, which a placement-gate change rewrote after the lane's sign-off run, so `make` reruns the lane from its clock tree. That change touched only the check that follows placement. The signed-off lane GDS and views are those of run L5, and a lane rerun from the clock tree, with its own sign-off run, is still to be done.
- The top's worst VDD drop (0.78%) is a local spot at the east region's west edge (2043, 1195 um), where the VDD strap column falls in the channel and is left out.
- The scan shift check simulates without delays and in two states (Verilator), so it checks the chains' order and connections but not their timing, and it checks the sum of the chain lengths rather than each chain's membership.
- At the top, the register file and BIST controller are placed 350 to 650 um below the north edge instead of at the east region's north end, because a fence for them made global placement diverge.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model's own checks, then `signoff` on the lock, design, testbench, mutants and coverage |
| `make lane` | the lane through global placement, with its LEF and Liberty views |
| `make top` | the top through global placement |
| `make bethel_dfe-final` | the top through clock tree, routing, ECO and GDS (also `dfe_lane-final`, and `-cts`, `-groute`, `-route` for single stages) |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (`scripts/signoff.sh`) |
| `make flat-timing` | both levels' final netlists and parasitics timed together in sta, with the clock arrival of each level and the BIST enable's arrival at the SRAMs |
| `make cases` | the test vectors again from the reference model |
| `bash .ci/run` | what CI runs: `make test`, the lane flow, early sign-off of both levels, the floorplan check and the reset X check |

`make test` is the test command. Results go to `build/`, which you can link to a cache folder.

The files are arranged as follows: `doc/` (specification, interface, integration notes, design review), `rtl/`, `tb/`, `model/` and `tests/cases/` (reference model and its vectors), `constraints/` (SDC by level and mode), `flow/` (Yosys and OpenROAD scripts by stage), `signoff/` (sign-off configurations, locked limits, open items), `scripts/` (the project's own checks) and `runs/` (run table, records and pictures).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS counts as signed off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Kit files are read where they are installed.
