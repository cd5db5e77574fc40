# Bethel-DFE

Bethel-DFE is a four-lane fractionally spaced equalizer with decision feedback for DVB-S2 16APSK and 32APSK, in IHP SG13G2 at 133 MHz. Each cycle it takes eight complex samples (8-bit I and Q) and returns four equalized symbols with their labels, 532 Msymbol/s, with the taps adapted by sign-error block LMS. The lane partition `dfe_lane` (feedforward filter, two SRAMs of sample history, gradient share) is hardened once and placed four times under the top level `bethel_dfe` (ingress, decision feedback, slicers, tap accumulators, APB registers, memory BIST, JTAG).

![IR drop of the top at the measured power (run S1)](runs/bethel_dfe_ir.png)

![Routed top level (run R1): four lanes stacked at the west, the top's own logic in the east region](runs/bethel_dfe_routed.png)

The design is **not signed off**. The lane is routed and gives SIGNOFF PASS at its own level (commit 6115336, run L5, again on the current GDS). The top is routed with no DRC or antenna violation in the router (run R1), and its first whole sign-off run (run S1) passes gate-level simulation, equivalence, RTL match, DRC, LVS, placement, grid, routing, antennas, power, clocks and the lane's level check, but misses setup by 1.024 ns and fast hold by 0.131 ns, and its VSS drop is 1.053% against 1.0%. Every miss is listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | status | commit, run |
|---|---|---|---|---|
| symbol rate (bench, workload run) | at least 532 MBd | 532.06 MBd | met | 90d8bdf, `make test` |
| latency (bench) | at most 13 cycles, equal for all symbols | 8 cycles | met | 90d8bdf, `make test` |
| bench runs bit-exact against the model | 12 of 12 | 12 of 12 | met | 90d8bdf, `make test` |
| mutants caught, top draw | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | met | 90d8bdf, `make test` |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | met | 90d8bdf, `make test` |
| placed setup slack, lane, `func` and `bist` | at least -0.38 ns | +0.369 ns | met | 69ef5de, run L4 |
| placed setup slack, top, `func` and `bist` | at least -0.38 ns | -0.017 ns (estimate, on the routed lane's views) | met | 8748afb, run T5 |
| setup and hold at sign-off, lane, every mode, slow and fast | no negative slack | setup +0.085 ns, hold +0.004 ns | met | 6115336, run L5 |
| setup and hold at sign-off, top, every mode, slow, typical and fast | no negative slack | setup -1.024 ns (slow, `func` and `bist`), hold -0.131 ns (fast), shift setup met | open | b1b8a15, run S1 |
| routing, top | no overflow, no DRC violation | 0 overflow, 0 violations, 0 antenna violations | met | e4a06bc, runs G3 and R1 |
| die | 1.6:1, long side east-west | 2848.32 x 1780.38 um, 1.600:1 | met | 69ef5de, run T4 |
| lane utilization | 53% | 52.6% | met | 69ef5de, run L4 |
| channels | at most 30 um | 22.7 um between lanes, 20.2 um to the regions | met | 69ef5de, run T4 |
| lane cells | planned 20,000 (corrected from 18,000) | 20,930, 19,595 without buffers | met | 8641b6d, trial synthesis |
| top cells of its own | at most 48,000 (1.5 times the locked 32,000) | 58,541 without buffers and ties | open | 69ef5de, signoff size |
| static IR drop, lane | 0.6% at the measured power | 0.10% at 30.3 mW | met | 6115336, run L5 |
| static IR drop, top | 1.0% at the measured power | VDD 0.82%, VSS 1.05% at 178.2 mW (1.03% and 1.32% at 1.25 times the power) | open | b1b8a15, run S1 |
| DRC, LVS, antennas, lane | clean | 0 markers, clean, clean | met | 6115336, run L5 |
| DRC, LVS, antennas, top | clean | clean, clean, clean (lane inside checked by its own run) | met | b1b8a15, run S1 |
| flat timing across both levels (own script) | no negative slack | setup -0.644 ns (slow), hold -0.166 ns (fast); BIST enable 17.9 ns inside its guard | open | b1b8a15, `make flat-timing` |

The RTL is frozen at commit 8641b6d (see the specification's introduction). A later change under `rtl/` names its reason, a report, a review finding or a failing test, in its commit message.

Run names refer to the run table in `runs/`. Placed figures of the top rest on the lane's views and ideal clocks at the top, so they are estimates. Run S1 times the top on the lane's Liberty views, and the flat timing script times both levels' final netlists and parasitics together. The size of the top's own logic is 3.7 times the plan's first estimate. The specification's planned size is corrected to 58,000 cells, and the size check stays open against the locked limit, which was derived from that estimate. Every open item is listed in `signoff/pending`.

## Known weaknesses

- The first filter RTL wrapped its Q sum when a tap of -2048 met samples of -128, and the testbench did not catch it; a unit comparison found it (see the Lane Placement record). The registers run now drives that case and both saturations of the filter.
- Six mutants of the current draw survive. A stuck compare of the odd SRAM, a March sequence without reads and a fail register loaded every cycle show only with a faulty SRAM, which the bench cannot inject. A missing reset on the BIST capture register of port A changes nothing that a compare reads, and one on a one-cycle pulse of the JTAG crossing shows only with a core reset shorter than the specification's minimum. A constant bit of the point table changes nothing.
- The bench cannot check the SRAM rule that forbids an access in the cycle before and after a change of the BIST enable, because that needs a look inside the design. It rests on the controller's guard cycles.
- A BIST start from APB and from JTAG in the same core cycle cannot be aligned from the pins. The bench sweeps 48 offsets and checks that exactly one start is refused each time.
- The top's extracted setup slack (-0.644 ns in the flow, -1.024 ns in sign-off) did not improve on its global-route estimate, and the routed top has had no repair on extracted wires: the ECO script (`flow/scripts/final_top.tcl`) stopped at RSZ-0074 on global routes that the antenna repair had outdated, so the top's final stage is the lane's for now.
- The flow times the top at 5% less setup than sign-off sees (-0.644 against -1.024 ns); the two disagree on the decision-feedback loop paths, and the cause is not yet found.
- The top's supply enters only at five taps per rail on the south edge, and the VSS drop at the north-east corner is 1.05%.
- The BIST run register drives a wire across the lane column, 348.6 fF in shift mode.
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
