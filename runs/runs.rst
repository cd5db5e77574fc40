Bethel-DFE Runs
===============

Every run of the flow that decided something, at the slow corner (1.08 V, 125 C) with 5% derates and 0.23 ns setup uncertainty in the ``func`` mode. Hold is read with an ideal clock until a clock tree is built, and from run L5 on the lane's figures are the sign-off run's. Where global routing or DRC was not reached, the column reads "not run". A run on a tree that was not yet committed names the commit that followed it. From T7 on, the top's placement, clock-tree and global-route figures are taken at sign-off's slow wire load (capacitance 1.12 times the kit's) and its fast one (0.88), while the extracted figures of R1 and R2 are read from the flow's nominal extraction, which sign-off scales. E2's, K1's and R3's extracted figures are read at sign-off's scale.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - die (um)
   * - L0
     - lane, 6 taps
     - before 3680807
     - global placement
     - -0.698
     - -4.749
     - -0.180
     - not run
     - not run
     - 2019.84 x 393.12
   * - L1
     - lane, Booth and Han-Carlson
     - 44c13a2
     - global placement
     - -0.574
     - -2.998
     - -0.186
     - not run
     - not run
     - 2043.84 x 396.90
   * - L2
     - lane, products registered
     - 44c13a2
     - placement with repair
     - +0.109
     - 0
     - -0.204
     - not run
     - not run
     - 2057.28 x 427.14
   * - L3
     - lane, 5 taps
     - 8641b6d
     - placement with repair
     - +0.369
     - 0
     - -0.174
     - not run
     - not run
     - 1936.32 x 408.24
   * - L4
     - lane, tie repair
     - 69ef5de
     - placement with repair
     - +0.369
     - 0
     - -0.174
     - not run
     - not run
     - 1936.32 x 408.24
   * - L5
     - lane, back end
     - 8748afb
     - routed, extracted, GDS, sign-off run
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0
     - 1936.32 x 408.24
   * - L6
     - lane, detailed route again from L5's global route
     - 6c3b10b
     - routed database equal to L5's byte for byte (SHA-1 0b4be8c2), sign-off run
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0
     - 1936.32 x 408.24
   * - T0
     - top, first loop RTL
     - before 3680807
     - global placement
     - -17.341
     - -1759.3
     - +0.228
     - not run
     - not run
     - 2845.92 x 1712.34
   * - T1
     - top, one-hot loop
     - before 69ef5de
     - global placement
     - -11.820
     - -3399.2
     - +0.228
     - not run
     - not run
     - 2843.52 x 1712.34
   * - T2
     - top, 1.6:1 die, capped west strip
     - before 69ef5de
     - placement with repair
     - -0.001
     - -0.001
     - +0.228
     - not run
     - not run
     - 2836.32 x 1772.82
   * - T3
     - top, fence at the north end
     - before 69ef5de
     - stopped in global placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - T4
     - top
     - 69ef5de
     - placement with repair
     - -0.025
     - -0.036
     - +0.232
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T5
     - top, on the routed lane's views
     - 8748afb
     - placement with repair
     - -0.017
     - -0.341
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T6
     - top, sample pins spread in lane order
     - fa8c82b
     - placement with repair
     - -0.016
     - -0.370
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T7
     - top, sign-off's slow wire load (capacitance 1.12), net weight 5, rebuffer chains removed
     - the commit that follows
     - placement with repair
     - +0.098
     - 0.000
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C1
     - top clock tree, lanes on the tree
     - before the commit that follows
     - clock tree, no repair
     - -0.889
     - -76.8
     - -0.820 (slow), -0.756 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C2, C3
     - top clock tree, lanes hung after it
     - before the commit that follows
     - stopped at EST-0104
     -
     -
     -
     -
     -
     -
   * - C4
     - top clock tree, lane buffers built in the database
     - d312e1c with the fix of df4d257
     - clock tree with repair and diodes
     - -0.733
     - -80.8
     - +0.116 (slow), +0.048 (fast)
     - 9,058 after 50 rounds (run G1)
     - not run
     - 2848.32 x 1780.38
   * - C5
     - top clock tree, lanes 0.4 ns early, 200 um trunk spacing
     - df4d257
     - clock tree with repair and diodes
     - -0.192
     - -2.6
     - +0.105 (slow), +0.050 (fast)
     - 314 after 5 rounds with lower adjustments (probe)
     - not run
     - 2848.32 x 1780.38
   * - C6
     - top clock tree on T6
     - fa8c82b
     - clock tree with repair and diodes
     - -0.245
     - -1.8
     - +0.127 (slow), +0.050 (fast)
     - 7 after 5 rounds (probe)
     - not run
     - 2848.32 x 1780.38
   * - C7
     - C6 with tree buffers split to fanout 8
     - 737079c
     - clock tree with repair and diodes
     - -0.245
     - -1.8
     - +0.127 (slow), +0.050 (fast)
     - 
     - not run
     - 2848.32 x 1780.38
   * - C8
     - top clock tree on T7, buffer beside the BIST run register
     - 3ff312c
     - clock tree with repair and diodes
     - -0.631
     - -35.2
     - +0.219 (slow), +0.050 (fast)
     -
     - not run
     - 2848.32 x 1780.38
   * - G1
     - top global route of C4, lane adjustments
     - d312e1c with the fix of df4d257
     - stopped in global routing
     - 
     - 
     - 
     - 9,058 after 50 rounds
     - not run
     - 2848.32 x 1780.38
   * - G2
     - top global route of C5, lower adjustments
     - b3e6573
     - stopped in global routing
     - 
     - 
     - 
     - 657 after 50 rounds
     - not run
     - 2848.32 x 1780.38
   * - G3
     - top global route of C7
     - 737079c
     - global route with repair and antennas
     - -0.647 (estimate)
     - -96.7
     - +0.106 (slow), +0.023 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - G4
     - G3 with rebuffer strings removed
     - a4fe232
     - stopped at the incremental global route
     - -0.621 (estimate, before hold repair)
     - -149.0
     - 
     - congestion
     - not run
     - 2848.32 x 1780.38
   * - G5
     - top global route of C8
     - 3ff312c
     - global route with repair and antennas
     - -0.724 (estimate)
     - -178.3
     - +0.136 (slow), +0.037 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - R1
     - top detailed route of G3
     - e4a06bc
     - routed, antennas repaired, filled, extracted
     - -0.644
     - -71.9
     - +0.048 (slow), -0.166 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - R2
     - top detailed route of G5
     - 3ff312c
     - routed, antennas repaired, filled, extracted
     - -0.531
     - -20.6
     - +0.091 (slow), -0.157 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - S1
     - top sign-off run on R1
     - b1b8a15
     - sign-off run
     - -1.024
     - -183.1
     - -0.131 (fast)
     - 0
     - not finished
     - 2848.32 x 1780.38
   * - S2
     - top sign-off run on R2
     - 3ff312c
     - sign-off run
     - -0.897
     - -83.4
     - -0.123 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E1
     - top ECO on R2, locked legalization
     - eec2923 without the clock-net step
     - ECO routed, antennas repaired, filled, extracted (no GDS)
     - -0.561
     - -44.6
     - +0.046 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E2
     - top ECO on R2, E1 and long clock nets at double width and spacing
     - eec2923
     - ECO routed, antennas repaired, filled, extracted, GDS
     - -0.416
     - -10.6
     - +0.029 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E3
     - second ECO repair on E2's extraction, not routed
     - eec2923, final stage cut after its repair
     - timing repair only
     - +0.001 (repair estimate)
     - 0 (repair estimate)
     - +0.051 (fast, repair estimate)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - S3
     - top sign-off run on E2
     - eec2923
     - sign-off run
     - -0.416
     - -10.6
     - +0.029 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - K1
     - top useful skew on E2 (96 clock chains, hold and sizing repair)
     - 53db2a3 (``make bethel_dfe-skew``)
     - ECO routed, antennas repaired, filled, extracted (no GDS)
     - -0.530
     - -10.7
     - -0.060 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - K2
     - top detour repair on K1 (12 nets, 3 hold buffers)
     - 53db2a3 without the non-default-rule step
     - stopped by the detailed router (DRT-0206) in its 3rd iteration
     - not run
     - not run
     - +0.054 (fast, repair estimate)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - K3
     - K2 with the non-default rule taken off every net first
     - 53db2a3
     - stopped by the detailed router (DRT-0206) in its 3rd iteration
     - not run
     - not run
     - +0.054 (fast, repair estimate)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - C9
     - top clock tree on T7 with useful skew after the setup repair (167 chains)
     - 9182d98, on T7's placement (RTL before 9182d98)
     - clock tree with repair and diodes
     - -0.403
     - -27.2
     - +0.187 (slow), +0.044 (fast)
     -
     - not run
     - 2848.32 x 1780.38
   * - T8
     - top placement of the RTL with label copies and the one-hot step select
     - 9182d98
     - placement with repair
     - +0.208
     - 0.000
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C10
     - top clock tree on T8 with useful skew (109 chains, 166 cells)
     - 9182d98
     - clock tree with repair and diodes
     - +0.037
     - 0.000
     - +0.150 (slow), +0.047 (fast)
     -
     - not run
     - 2848.32 x 1780.38
   * - G6
     - top global route of C10
     - 9182d98
     - global route with repair and antennas
     - -0.457 (estimate)
     - -49.3
     - +0.203 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - R3
     - top detailed route of G6
     - 9182d98
     - routed, antennas repaired, filled, extracted (read at sign-off's scale)
     - -0.133
     - -1.55
     - +0.080 (slow), +0.005 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E4
     - top ECO on R3 (final stage's first round)
     - 9182d98
     - ECO routed, antennas repaired, filled, extracted, GDS
     - -0.059
     - -0.059
     - +0.081 (slow), +0.022 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - S4
     - top sign-off run on E4, stopped in its DRC deck
     - 9182d98
     - sign-off run without DRC
     - -0.059
     - -0.059
     - met
     - 0
     - not finished
     - 2848.32 x 1780.38
   * - E5
     - second ECO round on E4 (``eco_round_top.tcl``, run outside make)
     - the commit that follows 5babb47 (``make bethel_dfe-eco2``)
     - ECO routed (one clock net left open, found by S5), antennas repaired, filled, extracted, GDS
     - +0.029
     - 0.000
     - +0.081 (slow), +0.022 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - S5
     - top sign-off run on E5, stopped in its DRC deck
     - 5babb47, E5's files in the final stage's place
     - sign-off run without DRC
     - +0.029
     - 0.000
     - met
     - 0
     - 1 open net (clknet_6_17_0_clk_regs), 4 Min_Area markers on it
     - 2848.32 x 1780.38
   * - E6
     - second ECO round on E4, routing the long clock branches afresh (final stage's second round)
     - e3d85b4
     - ECO routed, filled, extracted, GDS (``make bethel_dfe-final``, equal to the same round run outside make)
     - +0.027
     - 0.000
     - +0.081 (slow), +0.022 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - S6
     - top partial sign-off run on E6 (routing, antenna, LVS, parasitics, electrical, slack)
     - e3d85b4 (before it, on E6 outside make)
     - six checks, all passed
     - +0.027
     - 0.000
     - +0.022
     - 0
     - 0 opens, 0 routing markers
     - 2848.32 x 1780.38
   * - S7
     - top sign-off run on E6 (``--record``)
     - e3d85b4
     - whole sign-off run: 28 passed, levels failed (lane run older than the top's RTL), size open
     - +0.027
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - L7
     - lane sign-off run on L5's database at the current tree (``--record``)
     - e3d85b4
     - SIGNOFF PASS; the top's levels check then passes (``--only levels``)
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0
     - 1936.32 x 408.24
   * - S8
     - top sign-off run on E6 after L7 (``--record``)
     - e3d85b4 (33ad84b's records)
     - whole sign-off run: SIGNOFF OPEN, 29 passed, size open
     - +0.027
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - M1
     - ``make signoff`` from a clean checkout, both levels
     - 19f5a05, own checks at 07f0d23
     - whole flow and sign-off: every database equal to L5's and E6's, lane SIGNOFF PASS, top SIGNOFF OPEN (size), own checks passed
     - +0.027
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - H1
     - top IR study on a copy of E6 with the VDD column copied to 2070 um (``--only ir``)
     - 48fcf9e; by ``make bethel_dfe-grid-study`` at the commit that follows
     - IR check only: VDD 0.463%, VSS 0.685%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2848.32 x 1780.38
   * - H2
     - top IR study on a copy of E6 with 20 um TopMetal2 straps (``--only ir``)
     - 48fcf9e
     - IR check only: VDD 0.800% (shapes not merged by the solver), VSS 0.637%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2848.32 x 1780.38
   * - H3
     - H1 and H2 together (``--only ir``)
     - 48fcf9e
     - IR check only: VDD 0.757%, VSS 0.637%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G7
     - top, E6's placement with the VDD column added in the clock-tree stage
     - 48fcf9e with the column (not merged)
     - global route
     - -0.477
     - -61.837
     - +0.051 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - R4
     - top, detailed route of G7
     - 48fcf9e with the column (not merged)
     - detailed route, extracted
     - -0.108
     - -1.083
     - +0.013 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E7
     - top, first ECO round on R4
     - 48fcf9e with the column (not merged)
     - final stage, first round
     - -0.138
     - -0.571
     - +0.030 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - E8
     - top, second ECO round on E7
     - 48fcf9e with the column (not merged)
     - final stage and GDS; setup missed, no sign-off run
     - -0.099
     - -0.668
     - +0.050 (fast)
     - 0
     - 0
     - 2848.32 x 1780.38
   * - L8
     - lane sign-off run on L7's database, under the new locked limits
     - 6aa3e90 (a checkout of it, databases of M1)
     - whole sign-off run: SIGNOFF PASS
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - S9
     - top sign-off run on E6 after L8, under the new locked limits, then every own check
     - 6aa3e90 (a checkout of it, databases of M1)
     - whole sign-off run: SIGNOFF PASS, 30 passed; own checks passed
     - +0.027
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - V1
     - lane power and IR on L7's database over the power-virus window
     - 6e837a4
     - ``--only power,ir``: 37.42 mW, VDD 0.108%, VSS 0.082%
     - 
     - 
     - 
     - 
     - 
     - 1936.32 x 408.24
   * - V2
     - top power and IR on E6 over the power-virus window
     - 6e837a4
     - ``--only power,ir``: 192.4 mW, VDD 0.628%, VSS 0.787%
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - V3
     - V1 and V2 with every event-driven clock gate open (``scripts/open_gates_ir.py``)
     - 6e837a4
     - estimate: top 294.2 mW, VDD 0.960%, VSS 1.202%; lane 42.8 mW, VDD 0.124%, VSS 0.094%
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - H4
     - copy of E6 with the moved column and the new TopMetal2 grid (``make bethel_dfe-grid-study``)
     - b9eb5d0
     - ``--only ir``: 192.4 mW, VDD 0.465%, VSS 0.493%
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - L9
     - lane with joined rails, Metal5 straps under the SRAMs and a diode at every input
     - 21868fb without the SRAM output buffers
     - routed, GDS, sign-off run: FAIL on two SRAM read data nets (77.42 and 70.26 fF against 64 fF)
     - +0.111 (global route)
     - 0
     - +0.055 (fast, global route)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - L10
     - L9 with a buffer below the halo on each SRAM output with far loads
     - 21868fb
     - routed, GDS, sign-off run: every check passed but the record of the power, which the new window moved
     - +0.114
     - 0
     - +0.012 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - L11
     - lane sign-off run on L10's database (``--record``)
     - 21868fb
     - whole sign-off run: SIGNOFF PASS, 28 passed
     - +0.114
     - 0
     - +0.012 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - Q1
     - top gate-level simulation on E6's netlist with the faulty-SRAM BIST runs
     - f62bd91
     - ``--only gatesim``: 24 of 24 passed, ``bist_traffic`` with both faults placed
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - P0
     - top, E6's placement again with the loop's stages reported before repair
     - 31b9cc5
     - placement, stopped in timing repair
     - -0.874 (after the slew repair; slicer stage -0.724 and lookup stage -1.349 before it)
     - -263.5
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P1
     - top, the decision-feedback loop fenced in the south of the east region
     - 31b9cc5
     - global placement, diverged in the fence
     - slicer stage -4.224, lookup stage -3.807 (before repair)
     - not read
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P2
     - top, gated clock nets left out of global placement
     - 31b9cc5
     - placement, stopped in timing repair
     - -0.683 (after the slew repair; slicer stage -0.377 and lookup stage -1.117 before it)
     - -197.3
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T9
     - top, P2 with the moved grid column, on the lane of L7
     - 31b9cc5 with the placement and grid changes that follow it
     - placement with repair
     - +0.233
     - 0.000
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T10
     - top on the lane of L10, with every change of T9 and the new TopMetal2 grid
     - b9eb5d0 with the lane of 21868fb
     - placement with repair
     - -0.018 (slicer stage -0.603 and lookup stage -0.769 before repair)
     - -0.026
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C12
     - top clock tree on T10
     - b9eb5d0 with the lane of 21868fb
     - clock tree with repair and diodes; failed the stage's constraint check (padding step)
     - -0.165 (input paths into the ingress)
     - -3.672
     - +0.088 (slow), +0.038 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C13
     - C12 again with the padding step fixed (every size-16 tree buffer padded)
     - c3616bc
     - clock tree with repair and diodes
     - -0.324 (lookup stage, ``u_feedback.older_label[12]`` to ``z_data[66]``)
     - -13.651
     - +0.067 (slow), +0.048 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G9
     - top global route of C13
     - c3616bc
     - global route with repair and antennas; detailed route stopped
     - -0.788 (slicer stage, ``z_magnitude[87]`` to a label copy)
     - -151.664
     - +0.161 (slow), +0.040 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - C14
     - C13 with only the 124 size-16 tree buffers within 100 um of the east region's west edge padded
     - c3616bc with that step
     - clock tree with repair and diodes
     - -0.307
     - -6.941
     - +0.078 (slow), +0.050 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T11
     - top on the lane of L10, placed as E6 was (gated clock nets in global placement), with the new grid
     - 9c56da9
     - placement with repair
     - +0.153 (slicer stage -0.782 and lookup stage -1.588 before repair)
     - 0.000
     - +0.228
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C15
     - top clock tree on T11, the 177 size-16 tree buffers at the east region's west edge padded
     - 9c56da9 (its tree script then differed only in a comment)
     - clock tree with repair and diodes
     - -0.066 (input paths into the ingress)
     - -0.134
     - +0.124 (slow), +0.051 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G10
     - top global route of C15
     - 9c56da9 (its tree script then differed only in a comment)
     - global route with repair and antennas; not routed further
     - -1.527 (slicer stage, ``z_magnitude[81]`` to ``g_slicer[0].u_slicer.decision[2]``)
     - -166.246
     - +0.210 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - G11
     - G10 with a second repair round after the first incremental route
     - a41986d with that round
     - stopped by the global router (``GRT-0228``, edge usage 65535) at the start of the second round
     - -1.527 (before the second round)
     - -166.2
     - 
     - 
     - not run
     - 2848.32 x 1780.38
   * - G12
     - G10 with the legalization after the repair bounded to 40 um across and 20 um up or down
     - fffdc52 with that bound
     - stopped: ``DPL-0036``, 87 cells could not be placed within the bound
     - 
     - 
     - 
     - 
     - not run
     - 2848.32 x 1780.38
   * - H5
     - copy of E6 with the TopMetal2 grid redrawn by the final stage's script (``grid_top.tcl`` without the column move)
     - df4fa4d
     - ``--only ir``: VDD 0.517% (6.21 mV at (2046, 1157) um), VSS 0.493% (5.92 mV at (2829, 1546) um)
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - G13
     - G10's global-route stage again on C15, setup repair by sizing and pin swaps only, a report after each step
     - a41986d with that stage
     - global route with repair and antennas: -0.599 after sizing, -1.639 after the hold repair (372 buffers) and legalization
     - -1.639 (slicer stage)
     - -80.217
     - +0.210 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - G14
     - G13 without the hold repair
     - a41986d with that stage
     - global route with setup repair and antennas; legalization moved cells 38.8 um at most
     - -0.599
     - -52.596
     - -0.374 (slow), -0.477 (fast, output port ``symbol_iq[81]``), not repaired
     - 0
     - not run
     - 2848.32 x 1780.38
   * - R5
     - detailed route of G14 (probe, outside the flow)
     - a41986d with G14's stage
     - routed, extracted: 0 violations
     - -0.280
     - -8.801
     - +0.027 (slow), -0.058 (fast), 48 hold buffers in the next round
     - 0
     - not run
     - 2848.32 x 1780.38
   * - E10
     - both ECO rounds of the final stage on R5 (probe, outside the flow)
     - a41986d with G14's stage
     - final stage: first round -0.118 extracted, second round +0.101 estimated and -0.032 extracted; no GDS
     - -0.032 (slicer stage, ``u_feedback.z_magnitude[54]`` to a label copy of slicer 1)
     - -0.089
     - +0.172 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - E11
     - the second ECO round again on E10 (probe)
     - a41986d with G14's stage
     - one ECO round: +0.002 estimated after sizing, -0.013 extracted
     - -0.013 (``u_feedback.older_label[52]`` to ``u_feedback.z_magnitude[75]``)
     - -0.016
     - +0.172 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - E12
     - the second ECO round again on E11 (probe)
     - a41986d with G14's stage
     - one ECO round: +0.101 estimated, -0.022 extracted; stopped, not converging
     - -0.022
     - -0.022
     - +0.172 (slow), +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - L12
     - lane sign-off run on L7's database with the power window and the lock compared (``--record``)
     - 6aa3e90's lane flow at df4fa4d
     - whole sign-off run: SIGNOFF PASS, 28 passed
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - E9
     - the top's final stage with the TopMetal2 grid redrawn after the ECO rounds (``6_eco2.odb`` equal to E6's final database byte for byte)
     - df4fa4d
     - final stage and GDS
     - +0.027
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers (S11)
     - 2848.32 x 1780.38
   * - S10
     - ``make signoff`` from a fresh clone, build folder holding L7 and E9
     - 572e092
     - stopped: ``SIGNOFF ERROR: -D lane: [vars] has no such entry`` on the lane, a fault of ``scripts/signoff.sh``
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - S11
     - release 1.0: ``make signoff`` from a fresh clone, build folder holding L7 and E9; make ran the top's extraction and final stage again (equal byte for byte)
     - cd0cbf5
     - whole sign-off runs: SIGNOFF PASS at both levels (lane 29 passed, top 31 passed, the lock compared), every own check passed; 221.0 mW, IR VDD 0.517%, VSS 0.493%
     - +0.023 (top), +0.085 (lane)
     - 0.000
     - +0.022 (fast, top), +0.004 (fast, lane)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - H6
     - copy of E6's last ECO round with the channel feed and the redrawn grid (``grid_top.tcl`` with ``GRID_FEED_CHANNELS=1``): 182 of 235 VDD rails fed, 453 via stacks
     - 8a8d7a6
     - ``--only ir``: VDD 0.461% (5.53 mV at (2843, 1459) um), VSS 0.497% (5.96 mV at (2838, 1546) um); the channel's back-end DRC markers equal to release 1.0's
     - 
     - 
     - 
     - 
     - 
     - 2848.32 x 1780.38
   * - L13
     - the lane's final stage with the halo feed on L7's routed database (18 of 21 VDD rails, 54 via stacks), and the lane's whole sign-off run on it; timing views equal to L7's byte for byte
     - 8a8d7a6
     - whole sign-off run: SIGNOFF PASS, 29 passed; IR VDD 0.098% (1.17 mV at (997, 193) um), VSS 0.082% (0.984 mV at (1207, 235) um)
     - +0.085
     - 0
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - L14
     - row strap study on L13 (``make dfe_lane-row-strap-study``): Metal5 straps over the rails of the row below the SRAM halo where Metal5 is clear
     - 8a8d7a6
     - ``--only ir``: VSS 0.069% (0.833 mV at (1620, 151) um), VDD 1.17 mV; slow view differs from L13's in 17 lines, up to 4.02 ps (first read as 0.11 ps)
     - 
     - 
     - 
     - 
     - 
     - 1936.32 x 408.24
   * - E13
     - the top's final stage with the channel feed before the redraw (``6_eco2.odb`` equal to E6's final database byte for byte), on the lane of L13
     - 8a8d7a6
     - final stage and GDS, extracted after the feed and the redraw
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers (S12)
     - 2848.32 x 1780.38
   * - S12
     - the top's whole sign-off run on E13 and the lane of L13
     - 8a8d7a6
     - SIGNOFF FAIL: 30 passed, routing failed on one short, the channel column's bridge 6.6 um into ``u_lane3``'s TopMetal1 obstruction (fixed in a400f40); 221.0 mW, IR VDD 0.461%, VSS 0.497%
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - E14
     - the top's final stage of a400f40 in the release run: channel feed with the bridge fix, redraw, extraction (``6_eco2.odb`` equal to E6's final database byte for byte)
     - a400f40
     - final stage and GDS
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers (S13)
     - 2848.32 x 1780.38
   * - S13
     - release 1.1: ``make signoff`` from a fresh clone, build folder holding L13 and E13; make streamed the lane again and ran the top's extraction and final stage again (E14)
     - a400f40
     - whole sign-off runs: SIGNOFF PASS at both levels (lane 29 passed, top 31 passed, the lock compared), every own check passed; 221.0 mW, IR top VDD 0.462%, VSS 0.497%, lane VDD 0.098%, VSS 0.082%
     - +0.023 (top), +0.085 (lane)
     - 0.000
     - +0.022 (fast, top), +0.004 (fast, lane)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - L15
     - lane ECO on L13's final database (``eco/lane_eco.tcl``): Metal5 straps over the rails of the row below the SRAM halo and a TopMetal1 strip with 22 stacks over the VDD rail at 192.78 um; views one corner a session, pin antenna values in the abstract
     - 8f76350
     - lane ECO sign-off: 29 passed, record failed for want of the new configuration's first figures (written by S14); VDD 0.087% (1.038 mV), VSS 0.069% (0.833 mV); slow view up to 4.02 ps from L13's
     - +0.085
     - 0.000
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - IA
     - copy of E14 with interleaved supply taps (VDD 477.5 to 2677.5 um, VSS 227.5 to 2427.5 um), a TopMetal1 joint at each VDD tap
     - 8f76350
     - ``--only ir``, top cells alone (71.4 mW): VDD 0.387% (4.64 mV), VSS 0.631% (7.57 mV at (2835, 1486) um)
     -
     -
     -
     -
     -
     - 2848.32 x 1780.38
   * - IB
     - copy of E14 with the ECO's taps (VSS at the middle of each fifth, VDD beyond both ends of the VSS bus and at three points of no VSS current) and the west strip's feed
     - 8f76350
     - ``--only ir``, top cells alone (71.4 mW): VDD 0.408% (4.90 mV), VSS 0.492% (5.90 mV); joints 0.01 to 1.05 mA
     -
     -
     -
     -
     -
     - 2848.32 x 1780.38
   * - E15
     - top ECO with an ``sg13g2_buf_16`` root buffer under the ``clk`` pin, on IB's supply metal and L15's views; both entry nets and the branches with a non-default rule routed again
     - 8f76350
     - sign-off's timing checks: clocks failed, port skew of ``clk`` 0.504 ns against 0.5 ns; setup +0.0230 ns, hold +0.0232 ns; root buffer left out
     - +0.023
     - 0.000
     - +0.023 (fast)
     - 0
     - 0 violations (router)
     - 2848.32 x 1780.38
   * - E16
     - top ECO on E14: IB's taps and feed, the lane master's antenna values, extraction after the supply metal, on L15's views; no cell or signal wire changed
     - 8f76350
     - ECO database and GDS
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - see S14
     - 2848.32 x 1780.38
   * - S14
     - ``SIGNOFF_RECORD=1 scripts/signoff.sh`` on the working build: the lane's (L15) and the top's (E16) ECO databases
     - 40d8082
     - lane SIGNOFF PASS (29 passed); top SIGNOFF FAIL on DRC alone (30 passed: Slt.c.TM1 at the three joints, 32 off-grid edges of the VSS taps); own checks passed; IR top VDD 0.420%, VSS 0.492%, lane VDD 0.087%, VSS 0.069%
     - +0.023 (top), +0.085 (lane)
     - 0.000
     - +0.022 (fast, top), +0.004 (fast, lane)
     - 0
     - 35 markers (top), 0 (lane)
     - 2848.32 x 1780.38
   * - S15
     - the top's sign-off on its ECO database rebuilt with the VSS taps on the 5 nm grid and the joints at most 29 um tall, with ``--record``; the top's own checks after it
     - 9a80bb1
     - SIGNOFF PASS (31 passed, lock, frozen and levels included); floorplan, scan shift and flat timing passed; 221.1 mW, IR VDD 0.420%, VSS 0.492%; port skew 0.476 ns
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - S16
     - release 1.2: ``make signoff`` from a fresh clone into an empty build folder (release 1.1's stages built at 6c73aa9, then the clone moved to 98bfbb8); ``make handoff`` beside it
     - 98bfbb8
     - SIGNOFF PASS at both levels (lane 29 passed, top 31 passed, lock not applicable outside the working checkout), every own check passed; databases of release 1.1 and of the ECO equal to the working build's; 221.1 mW, IR top VDD 0.420%, VSS 0.492%, lane VDD 0.087%, VSS 0.069%
     - +0.023 (top), +0.085 (lane)
     - 0.000
     - +0.022 (fast, top), +0.004 (fast, lane)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - L16
     - lane, release 2.0: trunk buffers of size 8 every 200 um, leaves of size 4, no dummy loads, hold margin 0.08 ns; supply stage and pin antenna values after routing
     - 0a4998e
     - supply stage, views and GDS
     - +0.201
     - 0.000
     - +0.045 (fast)
     - 0
     - see S17
     - 1936.32 x 408.24
   * - S17
     - ``signoff run signoff/dfe_lane_r20.toml`` on L16
     - 0a4998e
     - all checks passed but the run record, which had no row yet; 33.35 mW, IR VDD 0.078%, VSS 0.053%
     - +0.201
     - 0.000
     - +0.045 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - L17
     - lane as L16 with a tree root of size 8
     - c3f5bd1
     - supply stage, views and GDS
     - -0.013 (sign-off, ``tap_load`` to a shadow tap gate)
     - -0.013
     - not read
     - 0
     - not run
     - 1936.32 x 408.24
   * - S18
     - ``signoff run signoff/dfe_lane_r20.toml --record`` on L17
     - c3f5bd1
     - setup missed; 32.73 mW; stopped in DRC, since L17 was not taken
     - -0.013
     - -0.013
     - not read
     - 0
     - not run
     - 1936.32 x 408.24
   * - L18
     - lane as L16 again (its final database equal to L16's byte for byte)
     - 7638693
     - supply stage, views and GDS
     - +0.201
     - 0.000
     - +0.045 (fast)
     - 0
     - see S19
     - 1936.32 x 408.24
   * - S19
     - ``signoff run signoff/dfe_lane_r20.toml --record`` on L18
     - 7638693
     - SIGNOFF PASS, 28 checks; 33.35 mW against 37.42 mW; IR VDD 0.078%, VSS 0.053%
     - +0.201
     - 0.000
     - +0.045 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - P3
     - top placement trial on release 1.2's lane views: the register file's and BIST controller's registers held fixed under their pins during global placement
     - c3f5bd1
     - placement
     - -0.155
     - -2.646
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P4
     - as P3, with a second global placement from the first one's positions
     - c3f5bd1
     - placement, stopped in repair
     - loop stages -2.524 and -2.683 before repair
     - not read
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P5
     - release 2.0's floorplan and placement on release 1.2's lane views: east pins grouped by symbol, the two units' registers moved under their pins after global placement
     - c3f5bd1
     - placement
     - +0.093
     - 0.000
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T12
     - top with release 1.1's floorplan, grid and placement scripts on L16's views, in a copy of the repository
     - 0a4998e
     - placement
     - -0.136
     - -0.390
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C16
     - release 2.0's tree on T12, root buffer of size 16 under the ``clk`` pin, tree root of size 16
     - 0a4998e
     - clock tree
     - -0.274
     - -11.831
     - +0.076 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T13
     - release 2.0's floorplan, grid stage and placement on L18's views
     - 7638693
     - placement
     - -0.033
     - -0.038
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C17
     - release 2.0's tree on T13, tree root of size 8, setup margin 0.18 ns, hold margin 0.08 ns
     - 7638693
     - clock tree
     - -0.483 (APB read path)
     - -6.662
     - +0.074 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G15
     - global route of C17
     - 7638693
     - global route and antenna repair
     - -0.706
     - -137.323
     - +0.080 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38
   * - V4
     - ``repair_timing -recover_power 100`` at a setup margin of 0.18 ns on a copy of G15, timed at global route
     - 7638693
     - power recovery trial
     - -1.166 (three corners loaded)
     - not read
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - L19
     - lane as L17 with the lane's setup repair margin at 0.2 ns, in a copy of the repository on 4 threads
     - dacccf7
     - supply stage, views and GDS
     - +0.207
     - 0.000
     - +0.073 (fast)
     - 0
     - see S20
     - 1936.32 x 408.24
   * - S20
     - ``signoff run signoff/dfe_lane_r20.toml`` on L19 in that copy
     - dacccf7
     - SIGNOFF PASS, 28 checks, lock not applicable outside the working checkout; 32.73 mW; IR 0.076%
     - +0.207
     - 0.000
     - +0.073 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - P6
     - release 2.0's placement with the 1,404 cells whose outputs reach only the moved units and the APB bridge taken along, on T13's grid database, in a folder of its own on 4 threads
     - dacccf7
     - placement
     - -0.001
     - 0.000
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C18
     - release 2.0's tree on P6, on L18's views, 4 threads
     - dacccf7
     - clock tree
     - -0.263 (``u_taps.dfe_words``)
     - not read
     - not read
     - not run
     - not run
     - 2848.32 x 1780.38
   * - T14
     - P6's placement on L19's views, in a copy of the repository on 6 threads
     - dacccf7
     - placement
     - -0.033 (``func``), -3.188 (``bist``, ``u_mbist.wait_q[0]`` to ``u_mbist.bist_enable``)
     - not read
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C19
     - release 2.0's tree on T14
     - dacccf7
     - clock tree
     - -0.312
     - -18.922
     - +0.078 (fast), 520 hold cells
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G16
     - global route of C19
     - dacccf7
     - stopped: 218 overflow (GRT-0116), all in the north band x 2009 to 2441 um, y 1620 to 1771 um, around the moved units and the logic taken along
     - not read
     - not read
     - not read
     - 218
     - not run
     - 2848.32 x 1780.38
   * - R6
     - detailed route of G15
     - 7638693
     - detailed route, stopped at the end of the session after 11 iterations
     - not read
     - not read
     - not read
     - 0
     - 337 violations after 11 iterations (release 1.2's line: 22 after 6), 330 of them from 2,200 to 2,420 um and 1,600 to 1,780 um, beside the moved register file
     - 2848.32 x 1780.38
   * - T15
     - as T14 with the moved blocks at 25% fill and the cells taken along padded by a site on each side, in the copy
     - dacccf7
     - placement, stopped before the tree
     - -0.016 (``func``), -3.548 (``bist``, ``u_mbist.wait_q[0]`` to ``u_mbist.bist_enable``)
     - not read
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P7
     - rooms under the pins kept free of global placement by hard blockages, the two units' registers moved into them at 55% fill, their logic left in place, on L19's views in a folder of its own on 3 threads
     - the commit after a4c7f7c
     - placement
     - -0.308 (``g_slicer[3].u_slicer.decision[3]``)
     - -4.739
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - P8
     - as P7 with the 1,245 cells of logic that reach only the two units and the APB bridge taken into the rooms, at the mean of their neighbours held inside the room, on 4 threads
     - the commit after a4c7f7c
     - placement
     - +0.142 (``func`` and ``bist``)
     - 0.000
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - L20
     - L19's lane in the working checkout on the flow's 8 threads; its final database equals L19's byte for byte
     - a4c7f7c
     - supply stage, views and GDS
     - +0.207
     - 0.000
     - +0.073 (fast)
     - 0
     - see S21
     - 1936.32 x 408.24
   * - S21
     - ``signoff run signoff/dfe_lane_r20.toml -j 4 --record`` on L20
     - a4c7f7c
     - SIGNOFF PASS, 28 checks; 32.73 mW; IR 0.076% (VDD), 0.069% (VSS)
     - +0.207
     - 0.000
     - +0.073 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - T16
     - release 2.0's placement with rooms (as P8), on L20's views, 8 threads
     - 1030ab0
     - placement
     - +0.142 (``func`` and ``bist``)
     - 0.000
     - +0.228 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C20
     - release 2.0's tree on T16
     - 1030ab0
     - clock tree
     - -0.369 (``u_feedback.z_magnitude[13]``, lookup stage)
     - -5.985
     - +0.056 (fast), 1,416 hold cells
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G17
     - global route of C20
     - 1030ab0
     - global route and antenna repair
     - -0.716 (``u_feedback.z_magnitude[59]``, lookup stage; -0.572 before the hold repair)
     - -193.567
     - +0.078 (fast), 231 hold cells
     - 0
     - not run
     - 2848.32 x 1780.38
   * - R7
     - detailed route of G17
     - 1466bb5
     - detailed route, stopped after 17 iterations when its machine was replaced; no routed database was written
     - not read
     - not read
     - not read
     - 0
     - 165 violations after 11 iterations (R6: 337), 155 of them from 2,200 to 2,500 um and 1,600 to 1,800 um; 23 after 17 iterations (release 1.2's line: 0 after 15)
     - 2848.32 x 1780.38

   * - L21
     - the lane flow of this checkout, whose stage inputs equal release 1.1's (the make of commit c514a75 took its databases as up to date), with the views at each corner's wire capacitance scale; only the slow and fast views differ from that make's
     - 6784d75
     - views
     - not read (see S22)
     - not read
     - not read
     - 0
     - see S22
     - 1936.32 x 408.24
   * - T17
     - a new top layout of the repaired TAP link on L21's views (release 1.1's flow)
     - 6784d75
     - placement
     - +0.041
     - 0.000
     - +0.231 (ideal clock)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - C21
     - clock tree of T17
     - 6784d75
     - clock tree with useful skew and repair
     - -0.467 (``u_feedback.z_magnitude[82]`` to a label copy of slicer 0)
     - -3.851
     - +0.050 (fast)
     - not run
     - not run
     - 2848.32 x 1780.38
   * - G18
     - global route of C21; stopped in detailed routing, since release 1.2's own line read -0.457 ns here (G6)
     - 6784d75
     - global route with repair and antennas
     - -0.780 (slicer stage)
     - -109.208
     - +0.050 (fast)
     - 0
     - not run
     - 2848.32 x 1780.38

   * - S22
     - ``signoff run signoff/dfe_lane_eco.toml -j 4`` on release 1.3's lane (release 1.2's lane ECO database, rebuilt by c514a75's make, with the views of L21's script)
     - 2a9d465
     - SIGNOFF PASS, 30 checks; 37.42 mW; figures equal to S14's
     - +0.085
     - 0.000
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24
   * - E17
     - release 1.2's databases rebuilt in ``build/release12`` by the make of commit c514a75 on 8 threads: T8, C10, G6, R3, both ECO rounds, the grid redraw and release 1.2's ECO
     - c514a75
     - release 1.2's final top ECO database; each stage read as on release 1.2's line (T8 +0.208, C10 +0.037, G6 -0.457, R3 -0.133, final +0.023)
     - +0.023
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 (routing)
     - 2848.32 x 1780.38

   * - E18
     - status word ECO on E17's top ECO database (51 cells, the in-flight move), without hold repair or fanout splits
     - f042a29
     - ECO routed (81 nets, 0 violations), antennas repaired, filled, extracted, GDS; its sign-off run was stopped after it failed hold and fanout
     - +0.023 (on the built tree, release 1.3's lane views)
     - 0.000
     - -0.006 (fast, ``u_lane3/scan_out[1]`` to ``u_table.product_words[707]/SCD``)
     - 0
     - 0 (routing)
     - 2848.32 x 1780.38
   * - E19
     - E18's ECO with the hold repair; stopped in detailed routing when E18's sign-off showed the fanout fault
     - the commit that follows f042a29
     - ECO, before routing (one hold buffer)
     - +0.023 (estimate)
     - 0.000
     - +0.050 (fast, estimate)
     - not run
     - not run
     - 2848.32 x 1780.38

   * - E20
     - status word ECO on E17's top ECO database with the fanout splits (7 buffer copies) and the hold repair (1 buffer): release 1.3's top
     - 2e4c055
     - ECO routed (94 nets, 0 violations), antennas repaired, filled, extracted, GDS
     - +0.023
     - 0.000
     - +0.039 (fast)
     - 0
     - 0 (routing)
     - 2848.32 x 1780.38
   * - S23
     - ``signoff run signoff/bethel_dfe_eco13.toml -j 8 --record`` on E20 and release 1.3's lane
     - 2e4c055
     - SIGNOFF FAIL, 29 checks passed; failed: electrical (fanout 10, 10 and 9 against 8) and levels (the lane's run S22 predates bf56de4's RTL); 221.12 mW; IR 0.420% (VDD), 0.492% (VSS); port skew 0.476 ns
     - +0.023
     - 0.000
     - +0.039 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38

   * - S24
     - ``signoff run signoff/dfe_lane_eco.toml -j 8`` on release 1.3's lane again, after bf56de4's RTL; then the top's levels check alone on E20 (``--only levels``)
     - eea18fc
     - SIGNOFF PASS, 30 checks, figures equal to S22's; the top's levels check passes on it (SIGNOFF PARTIAL, levels only)
     - +0.085
     - 0.000
     - +0.004 (fast)
     - 0
     - 0 markers
     - 1936.32 x 408.24

   * - E21
     - status word ECO with the fanout split repeated up the tree (13 buffer copies in five passes) and the hold repair (3 buffers): release 1.3's top
     - b4d14e5
     - ECO routed (107 nets, 0 violations), antennas repaired (3 diodes), filled, extracted, GDS
     - +0.023
     - 0.000
     - +0.037 (fast)
     - 0
     - 0 (routing)
     - 2848.32 x 1780.38
   * - S25
     - ``make signoff`` (``scripts/signoff.sh`` as a whole, ``SIGNOFF_RECORD=1``) in the working checkout on E21 and release 1.3's lane
     - b4d14e5
     - lane SIGNOFF PASS (29 checks); top SIGNOFF FAIL, 30 checks passed; failed: electrical, on the pending fanout row only (nothing failed under it); every own check passed; 221.13 mW; IR 0.420% (VDD), 0.492% (VSS); port skew 0.476 ns
     - +0.023
     - 0.000
     - +0.037 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - S26
     - ``signoff run signoff/bethel_dfe_eco13.toml --record`` on E21 again, with ``signoff/pending`` emptied
     - b6dcb24
     - SIGNOFF PASS, 31 checks (fanout among them), figures equal to S25's: 221.13 mW; IR 0.420% (VDD), 0.492% (VSS); port skew 0.476 ns
     - +0.023
     - 0.000
     - +0.037 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - S27
     - ``make signoff`` (``SIGNOFF_RECORD=1``) in the working checkout on E21 and release 1.3's lane, with the lane's sign-off beside the top's build and the own checks beside the top's sign-off
     - 56abd92 and this change of ``scripts/signoff.sh`` and the ``signoff`` target
     - lane SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks), every own check passed (``signoff: every check passed``), 74 minutes beside M2; figures equal to S25's and S26's but for the mutants drawn (93.3% caught)
     - +0.023
     - 0.000
     - +0.037 (fast)
     - 0
     - 0 markers
     - 2848.32 x 1780.38
   * - M2
     - release run of release 1.3: a fresh clone into an empty build folder, ``make release12`` on 8 threads beside S25 and S26 (the clone was brought to b6dcb24 before its ECO stage, which release 1.2's rebuild does not read)
     - 09e09f8, then b6dcb24
     - not finished: release 1.2 rebuilt (lane final database, top tree, detailed route and first ECO round equal byte for byte to E17's), the status word ECO's top database equal byte for byte to E21's, lane SIGNOFF PASS (28 checks; the lock comparison not applicable in that folder), the top's sign-off running when the records were written
     - -0.133 (detailed route, as R3)
     - -1.547
     - +0.005 (fast)
     - 0
     - 0 (routing)
     - 2848.32 x 1780.38

The ``bist`` mode gives the same worst slack as ``func`` in L2 to L4 and in T4, because the BIST enable register only fixes the SRAMs' BIST enables. Each run that decided something has a record in this folder: Trial Synthesis, Decision-Feedback Loop Timing, Lane Placement, Lane Back End, Top Placement, Top Clock Tree, Top Routing, Top Sign-off, Top Closure, Own Checks, Clean Rebuild, Top Hot Spot, Top Loop Placement, IR Drop Before and After the Hot-Spot Work, Power Breakdown of Release 1.2, Release 2.0 Layout and Release 1.3; the release runs S11 and S13 are in the Clean Rebuild record, the supply feeds of H6 and L13 to S13 in the Top Hot Spot record, release 1.2's ECO runs L15, IA, IB, E15, E16, S14 and S15 in the ECO for Chip Integration record, and its release run S16 in the Clean Rebuild record. Release 2.0's runs from L16 on are in the Release 2.0 Layout record, and release 1.3's runs from L21 on in the Release 1.3 record. The pictures ``dfe_lane_place.png`` and ``bethel_dfe_place.png`` show L4 and T4 and ``dfe_lane_routed.png`` and ``bethel_dfe_routed.png`` show L5 and E6, each drawn by ``flow/scripts/picture.py`` from the DEF.
