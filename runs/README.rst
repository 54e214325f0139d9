Runs
====

One row a run that decided something. Each has a short record beside this table. Slack is the worst at the slow corner (setup) and the fast corner (hold), in ns, with 5% OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - das_channel
     - 41a719f
     - global placement
     - -0.02
     - -0.02
     - not timed
     - not routed
     - not run
     - die 1.212 mm2, 55.99% utilization
     - none; the worst path was the butterfly's rounding, met in S1
   * - S1
     - das_channel
     - 41a719f
     - GDS and whole sign-off
     - +0.313
     - 0
     - +0.057
     - 0
     - 0
     - die 1.212 mm2, 59.2% after the tree
     - das_channel_signoff_1.rst
   * - P2
     - das_top
     - bd4e8ba
     - global route
     - +0.44
     - 0
     - not timed
     - 0 (2,455 before the fix)
     - not run
     - die 6.636 mm2
     - das_top_global_route.rst
   * - S2
     - das_channel
     - 153fa6e
     - GDS, views and whole sign-off
     - +0.286
     - 0
     - +0.053
     - 0
     - 0
     - die 1.211 mm2, 59.2% after the tree
     - das_channel_signoff_2.rst
   * - C1
     - das_top
     - 153fa6e
     - clock tree; routing stopped in global route
     - -0.08
     - not read in one-corner sessions
     - +0.09 (shift -0.19)
     - 0 (316 with placement's adjustments)
     - not run
     - die 6.636 mm2
     - das_top_clock_tree.rst
   * - S3
     - das_channel
     - 153fa6e
     - whole sign-off with --record, SIGNOFF PASS
     - +0.286
     - 0
     - +0.053
     - 0
     - 0
     - die 1.211 mm2
     - das_channel_signoff_2.rst (same layout)
   * - S4
     - das_channel
     - 153fa6e
     - whole sign-off, SIGNOFF PASS (29 checks)
     - +0.286
     - 0
     - +0.053
     - 0
     - 0
     - die 1.211 mm2
     - das_top_routed.rst
   * - R1
     - das_top
     - 153fa6e
     - GDS, after the ECO stage
     - +0.154 (flow, nominal RC)
     - 0
     - +0.026
     - 0
     - 0 by the router
     - die 6.632 mm2
     - das_top_routed.rst
   * - T1
     - das_top
     - 153fa6e
     - whole sign-off of R1, SIGNOFF FAIL
     - -0.271
     - -0.44
     - +0.059
     - 0
     - 24,375 M2.d and others
     - die 6.632 mm2
     - das_top_routed.rst
   * - F1
     - both
     - 153fa6e
     - flat timing, R1 and S4, PASS
     - +0.296
     - 0
     - +0.057
     - routed
     - not run
     - four instances
     - das_top_routed.rst
   * - S5
     - das_channel
     - 153fa6e
     - whole sign-off with the outline fixed, SIGNOFF PASS (29 checks)
     - +0.286
     - 0
     - +0.053
     - 0
     - 0
     - die 1.211 mm2 (1266.72 x 956.34 um)
     - das_top_signoff_2.rst
   * - R2, T2
     - das_top
     - 153fa6e
     - GDS and whole sign-off, SIGNOFF FAIL (setup, capacitance, crossings)
     - -0.434
     - -0.58
     - +0.054
     - 0
     - 0
     - die 6.632 mm2
     - das_top_signoff_2.rst
   * - R3, T3
     - das_top
     - 153fa6e
     - GDS and whole sign-off, SIGNOFF FAIL (one 318 fF output)
     - +0.072
     - 0
     - +0.054
     - 0
     - 0
     - die 6.632 mm2
     - das_top_signoff_2.rst
   * - R4, T4
     - das_top
     - 153fa6e
     - GDS and whole sign-off, SIGNOFF PASS (30 checks)
     - +0.076
     - 0
     - +0.062
     - 0
     - 0
     - die 6.632 mm2
     - das_top_signoff_2.rst
   * - F2
     - both
     - 153fa6e
     - flat timing, T4 and S5 extractions, PASS
     - +0.173
     - 0
     - +0.062
     - routed
     - 0
     - four instances
     - budgets document, section Record
   * - A1
     - das_top
     - 153fa6e
     - stricter antenna deck on the R4 layout, two nets over 200
     - not timed
     -
     -
     - routed
     - 4 gate shapes, ratios 201.9 and 205.8
     - die 6.632 mm2
     - closure.rst
   * - R5
     - both
     - 153fa6e
     - GDS with the merged back-end scripts, byte for byte R4 and S5
     - +0.076 (as T4)
     - 0
     - +0.062 (as T4)
     - 0
     - 0 by the router
     - die 6.632 mm2
     - closure.rst
   * - M1, S6
     - das_channel
     - 9f2690f
     - clean rebuild by make signoff, SIGNOFF PASS (29 checks), second budgets
     - +0.065
     - 0
     - +0.047
     - 0
     - 0
     - die 1.211 mm2, 59.2% after the tree
     - closure.rst
   * - M1, T5
     - das_top
     - 9f2690f
     - clean rebuild by make signoff, SIGNOFF PASS (30 checks)
     - +0.096
     - 0
     - +0.067
     - 0
     - 0
     - die 6.632 mm2
     - closure.rst
   * - F3
     - both
     - 9f2690f
     - flat timing on the final databases of M1, PASS
     - +0.197
     - 0
     - +0.043
     - routed
     - 0
     - four instances
     - budgets document, section Record
   * - A2
     - das_top
     - 9f2690f
     - stricter antenna deck on the M1 layout, three nets over 200
     - not timed
     -
     -
     - routed
     - 6 gate shapes, ratios 200.8 to 209.7
     - die 6.632 mm2
     - closure.rst
   * - M2, S7, T6
     - both
     - 9f2690f
     - release run of v1.0 (commit 190e981), SIGNOFF PASS at both levels (30 and 31 checks), hand-off views equal to M1's
     - +0.065 / +0.096
     - 0
     - +0.047 / +0.067
     - 0
     - 0
     - as M1
     - closure.rst
   * - E1
     - das_top, release 1.1
     - 30e4c1e (patch)
     - ECO stage on release 1.0's final top: 136 cells added, 39 removed, 0 moved, routed clean
     - +0.098
     - 0
     - +0.071
     - 0
     - 0 by the router
     - die 6.632 mm2
     - eco_overflow.rst
   * - T7
     - das_top, release 1.1
     - 30e4c1e (patch)
     - whole sign-off of E1, SIGNOFF PASS (32 checks), frozen and goals passed
     - +0.098
     - 0
     - +0.071
     - 0
     - 0
     - die 6.632 mm2
     - eco_overflow.rst
   * - A3
     - das_top, release 1.1
     - 30e4c1e (patch)
     - stricter antenna deck on E1's layout, five nets over 200
     - not timed
     -
     -
     - routed
     - 10 gate shapes, ratios 200.8 to 209.7
     - die 6.632 mm2
     - eco_overflow.rst
   * - F4
     - both, release 1.1
     - 30e4c1e (patch)
     - flat timing on T7's extraction of the ECO top and S8's of the channel, PASS
     - +0.201
     - 0
     - +0.043
     - routed
     - 0
     - four instances
     - eco_overflow.rst
   * - M3, S9, T8, T9
     - all three
     - 2c18fd2
     - make signoff with --release on a fresh clone, release 1.0 up to date from M2's build, the ECO rebuilt byte for byte E1: SIGNOFF PASS (30, 31, 32 checks), own checks passed, the stricter deck open
     - +0.065 / +0.096 / +0.098
     - 0
     - +0.047 / +0.067 / +0.071
     - 0
     - 0
     - as M1 and E1
     - eco_overflow.rst
   * - F5, A4
     - both, release 1.1
     - 2c18fd2
     - flat timing of M3's ECO top, PASS, as F4; stricter antenna deck, five nets over 200, as A3
     - +0.201
     - 0
     - +0.043
     - routed
     - 10 gate shapes, ratios 200.8 to 209.7
     - four instances
     - eco_overflow.rst
   * - D1
     - das_top, release 1.2
     - 18ccf23 (RTL), earlier stage scripts
     - trial of the top's stage at six threads with release 1.0's channel views: 59 groups, coverage 226.9 um
     - +0.075
     - 0
     - +0.086
     - routed
     - 0
     - 1,309 cells added, 186 removed
     - spares_top.rst
   * - E2, S10
     - das_channel, release 1.2
     - 18ccf23
     - spare stage to GDS and views in the working build, then whole sign-off with --record: SIGNOFF PASS (30 checks), frozen and 13 goals passed; coverage 198.5 um with 46 groups
     - +0.067
     - 0
     - +0.047
     - routed
     - 0
     - 828 cells added, 1.05% of the core
     - spares_channel.rst
   * - trials 1 to 3
     - das_top, release 1.2
     - 18ccf23
     - groups kept off routed wires: coverage 336.8 to 368.5 um; trial 1 routed, setup 15 ps below the start; trial 3 stopped in antenna repair (ODB-0373)
     - +0.079 (trial 1)
     - 0
     - +0.084 (trial 1)
     - routed
     - 0
     - 69 to 84 groups
     - spares_top.rst
   * - M4
     - all three, releases 1.0 and 1.1
     - d19b0dd
     - make signoff with --release on a fresh clone with an empty build folder: SIGNOFF PASS for release 1.0's channel and top and release 1.1's ECO top, own checks passed, every database byte for byte the working build's, 2 h 3 min
     - +0.065 / +0.096 / +0.098
     - 0
     - +0.047 / +0.067 / +0.071
     - 0
     - 0
     - as M3
     - spares_top.rst
   * - M5, S11, E3, T10, T11
     - all five
     - 18ccf23, T11 at a7693f0
     - make signoff with --record on a fresh clone in M4's build folder: releases 1.0 and 1.1 SIGNOFF PASS, release 1.1's ECO rebuilt byte for byte E1, S11 SIGNOFF PASS; T10 failed frozen on two exception names that matched no change, T11 with them removed SIGNOFF OPEN (30 checks passed, two goals open)
     - +0.067 / +0.066 (release 1.2)
     - 0
     - +0.047 / +0.085 (release 1.2)
     - 0
     - 0
     - top 1,517 cells added, 186 removed, 1,958 nets rerouted; coverage 221.2 um
     - spares_top.rst
   * - F6, A5
     - both, release 1.2
     - 18ccf23
     - flat timing of the release 1.2 top on M5's extractions, PASS in both modes at both corners, worst port-group setup +1.633 ns (u_ch0, func, slow) and hold +0.121 ns (u_ch2, fast); stricter antenna deck: channel no net over 200, top four nets (209.7, 209.2, 203.6, 200.8)
     - +0.207
     - 0
     - +0.043
     - routed
     - 8 gate shapes, ratios 200.8 to 209.7
     - four instances
     - spares_top.rst
   * - R1
     - all five
     - cb8d6d6
     - make signoff with --record on a fresh clone with an empty build folder, on a replaced machine: releases 1.0 and 1.1 and the release 1.2 channel SIGNOFF PASS, the release 1.2 top SIGNOFF OPEN on its two slack goals as T11, every figure equal to runs/signoff.csv; own checks as M4 and M5; 2 h 27 min
     - +0.065 / +0.096 / +0.098 / +0.067 / +0.066
     - 0
     - +0.047 / +0.067 / +0.071 / +0.047 / +0.085
     - 0
     - 0
     - as M4 and M5
     - spares_top.rst
   * - S12
     - das_channel, release 1.2
     - b56b528
     - whole sign-off with --release in a copy of R1's build: SIGNOFF PASS, 31 checks
     - +0.067
     - 0
     - +0.047
     - 0
     - 0
     - as S11
     - spares_channel.rst
   * - E4, T12
     - das_top, release 1.2
     - b56b528
     - the top's stage from the spare groups on, in a copy of R1's build, with two stages that size up buffers in place: three cells resized; T12 whole sign-off with --record, 30 checks passed, every goal met, failed only on the two pending rows that no longer applied
     - +0.143
     - 0
     - +0.085
     - 0
     - 0
     - 1,517 cells added, 186 removed, 3 resized, 0 moved, 1,964 nets rerouted
     - spares_top.rst
   * - T13, F7
     - das_top, release 1.2
     - b56b528, configuration of 901ebab
     - whole sign-off with --release on E4: SIGNOFF PASS, 32 checks; flat timing on T12's extractions PASS in both modes at both corners, with F6's figures
     - +0.143
     - 0
     - +0.085
     - 0
     - 0
     - as E4
     - spares_top.rst
   * - M6
     - all five
     - 901ebab
     - make signoff with --release on a fresh clone in a copy of E4's build, every stage up to date: every level SIGNOFF PASS with the release bars, own checks passed, the stricter deck and the top's spare coverage open as listed; 70 min
     - +0.065 / +0.096 / +0.098 / +0.067 / +0.143
     - 0
     - +0.047 / +0.067 / +0.071 / +0.047 / +0.085
     - 0
     - 0
     - as R1 and E4
     - spares_top.rst
   * - R6
     - all five
     - 901ebab
     - make signoff with --record on a fresh clone of the release 1.2 commit with an empty build folder: every level SIGNOFF PASS, own checks passed, open as listed; runs/signoff.csv unchanged, every final database byte for byte E4's; 3 h 11 min on a shared machine
     - +0.065 / +0.096 / +0.098 / +0.067 / +0.143
     - 0
     - +0.047 / +0.067 / +0.071 / +0.047 / +0.085
     - 0
     - 0
     - as R1 and E4
     - spares_top.rst
   * - E5, T14, T15, T16
     - das_top, release 1.3
     - d26f3c3 to ed525d5
     - the metal-only stage on a copy of E4's release 1.2 databases; T14 trial sign-off failed routing on six Metal2 min-area violations (the splice dropped the router's patches); T15 after the fix: 31 checks passed, frozen and all 14 goals met, failed only the record, which T16 (--record on the figure checks) wrote
     - +0.143
     - 0
     - +0.085
     - 0
     - 0
     - 0 cells added, removed, moved or resized, 11 nets rerouted
     - metal_top.rst
   * - E6, T17, F8
     - das_top, release 1.3
     - ed525d5
     - the stage on a copy of R6's build, byte for byte E5's; T17 whole sign-off with --release: SIGNOFF PASS, 32 checks, every goal met; F8 flat timing PASS in both modes at both corners, as F7; seven masks changed, the six held layers unchanged
     - +0.143
     - 0
     - +0.085
     - 0
     - 0
     - as E5
     - metal_top.rst
   * - R7
     - all six
     - ed525d5
     - make signoff with --record on a fresh clone of the release 1.3 commit with an empty build folder: every level SIGNOFF PASS, own checks passed, open as listed; record values unchanged, release 1.3's database byte for byte E6's; 3 h 33 min on a shared machine
     - +0.065 / +0.096 / +0.098 / +0.067 / +0.143 / +0.143
     - 0
     - +0.047 / +0.067 / +0.071 / +0.047 / +0.085 / +0.085
     - 0
     - 0
     - as R6 and E6
     - metal_top.rst
   * - B1, B2, B3
     - das_channel_r2, das_top_r2
     - e6b0367
     - design, bench and coverage on release 2.0's sources: every item passed at both levels; the bench fails to build without DAS_ID_VALUE (B2) and fails ``registers`` and ``reset_core`` with 0x4441_5340 (B3)
     - not timed
     -
     -
     - not built
     -
     -
     - power_r13.rst
   * - N1
     - das_top, release 1.3 RTL as r2/
     - e6b0367
     - make workload-span: the workload run with each sequencer's phase, BENCH PASS, first segment starts at core cycles 36,245 to 45,076
     - not timed
     -
     -
     -
     -
     -
     - power_r13.rst
   * - W1, W2, W3
     - das_channel_spares, das_top_metal
     - ed525d5
     - the power check alone on R7's databases over windows of the workload: channel 34.13 mW in steady operation, 5.01 mW before the first trace; top 106.80 mW in steady operation with each channel at its whole-run 19.66 mW
     - as R7
     -
     -
     -
     -
     - as R7
     - power_r13.rst
   * - A7
     - all four tops
     - ed525d5
     - the antenna check alone (signoff 1.6d) on R7's tops: PASS on each; the 'tool:' rows stand
     - as R7
     -
     -
     -
     -
     - as R7
     - power_r13.rst
   * - W4, W5
     - das_channel_spares, das_top_metal
     - ed525d5
     - the power and drop checks alone in steady operation: channel 34.13 mW, drop 0.085%; top with each channel at 34.13 mW, 164.69 mW, drop 0.181% (an estimate by the check's note)
     - as R7
     -
     -
     -
     -
     - as R7
     - power_r13.rst
   * - Q1
     - das_channel, release 2.0 plan
     - 7dd7d78
     - the two-stage pass's schedule model: SCHEDULE PASS, 11,309 cycles a trace, 5,632 reads and writes a bank, at most two words held, every output equal to the reference model's
     - not timed
     -
     -
     -
     -
     -
     - power_r13.rst
   * - G1
     - das_channel_r2
     - cb59897
     - GDS and views, sign-off: FAIL on one setup endpoint
     - -0.040
     - -0.040
     - +0.086
     - 0
     - 0
     - die 1.212 mm2, 60.6%
     - das_channel_r2.rst
   * - G2
     - das_channel_r2
     - cb59897
     - GDS and views, sign-off stopped after timing: setup, one slew and one tie net's parasitics failed
     - -0.010
     - -0.010
     - not read
     - 0
     - 0
     - die 1.212 mm2
     - das_channel_r2.rst
   * - G3
     - das_channel_r2
     - 1d7746c
     - GDS and views, sign-off: FAIL in gate simulation alone; stricter antenna deck 204.8
     - +0.116
     - 0
     - +0.073
     - 0
     - 0
     - die 1.212 mm2, 60.7%
     - das_channel_r2.rst
   * - S13
     - das_channel_r2
     - edc019d (channel RTL of cb59897)
     - sign-off of G3's database with ``--record``: SIGNOFF PASS, 29 checks; gate simulation passes with the top's reset-open gates
     - +0.116
     - 0
     - +0.073
     - 0
     - 0
     - die 1.212 mm2, 60.7%
     - das_channel_r2.rst
   * - W6
     - das_channel_r2
     - edc019d
     - power check alone in W1 with the static drop: 22.58 mW, 26.98 mW like for like, drop 0.100%
     -
     -
     -
     -
     -
     -
     - README.md, section Release 2.0
   * - W7
     - das_channel_r2
     - edc019d
     - power check alone in W2: 3.76 mW
     -
     -
     -
     -
     -
     -
     - README.md, section Release 2.0
   * - V1
     - das_top_r2 and das_channel_r2 (RTL)
     - 8412132
     - port comparison with release 1.3 on the twelve bench runs: equal but for the ID read data and test-mode lag_data
     -
     -
     -
     -
     -
     -
     - ../tests/release2.rst
   * - S14
     - das_channel_r2
     - edc019d (channel RTL of cb59897)
     - sign-off of G3's database with ``--release``: SIGNOFF PASS, 30 checks
     - +0.116
     - 0
     - +0.073
     - 0
     - 0
     - die 1.212 mm2, 60.7%
     - das_channel_r2.rst
   * - U2
     - das_top_r2
     - a3534d5
     - routed and ECO rounds on G3's channel views; sign-off stopped: setup -2.382 ns at the channels' rst_core_n pins (channel view arc), one spare tie net without parasitics
     - -2.382
     - -9.335
     - passes
     - 0
     - 0 router violations
     -
     - das_top_r2.rst

   * - U3
     - das_top_r2
     - edc019d
     - final database on G3's channel views, not signed off; flow report -1.802 ns at u_ch2/rst_core_n
     - -1.802 (flow)
     - -6.91 (flow)
     - not read
     - 0
     - not run
     -
     - das_top_r2.rst
   * - S15
     - das_channel_spares
     - release 1.0's channel RTL (C2: release 1.0's channel flow and release 1.2's spare stage, rebuilt from an empty folder)
     - sign-off with ``--release``: SIGNOFF PASS, 31 checks, release 1.2's figures
     - +0.067
     - 0
     - +0.047
     - 0
     - 0
     - die 1.212 mm2, 60.3%
     - das_top_r14.rst
   * - G4
     - das_channel_r2
     - 267b08d
     - final database and views; flow with test_mode free, antennas to a 30% margin, repair round on the routed channel (+0.184 ns after it)
     - +0.184
     - 0
     - +0.066
     - 0
     - 0 router violations
     - die 1.212 mm2, 60.7%
     - das_channel_r2.rst
   * - S16
     - das_channel_r2
     - 267b08d
     - sign-off of G4 with ``--record``: SIGNOFF PASS, 29 checks; rst_core_n setup arc 1.566 ns (7.595 in G3); stricter antenna deck four gate shapes over 200
     - +0.184
     - 0
     - +0.066
     - 0
     - 0
     - die 1.212 mm2, 60.7%
     - das_channel_r2.rst
   * - W8, W9
     - das_channel_r2
     - 267b08d
     - power check alone over W1 (with the static drop) and W2 on G4: 22.63 mW, drop 0.090%; 3.80 mW
     -
     -
     -
     -
     -
     -
     - power_compare_r20.rst
   * - U4
     - das_top_r2
     - 267b08d
     - final database on G4's views; 276 shift-mode delay cells between clk_smp and clk_core; open-net stage reroutes spare_g20_low_0
     - +0.109 (ECO's)
     -
     - -0.293 (ECO's, both corners in one session)
     - 0
     - 0 router violations
     - die 6.632 mm2
     - das_top_r2.rst
   * - T19
     - das_top_r2
     - 267b08d
     - sign-off of U4 before the open-net stage, ``--record``: SIGNOFF FAIL, parasitics (spare_g20_low_0 open), 29 checks passed
     - +0.109
     - 0
     - +0.052
     - 0
     - 0
     - 35,269 cells
     - das_top_r2.rst
   * - T20
     - das_top_r2
     - 267b08d
     - sign-off of U4 with the open-net stage, ``--record``: SIGNOFF PASS, 30 checks; power_mw 72.71 (goal at most 92.0)
     - +0.109
     - 0
     - +0.052
     - 0
     - 0
     - 35,269 cells
     - das_top_r2.rst
   * - F10
     - das_top_r2
     - 267b08d
     - flat timing of the four instances on T20 and S16, both modes, slow and fast: PASS; shift hold clk_smp to clk_core +0.635 / +0.280 ns
     - +0.109
     -
     - +0.052
     -
     -
     -
     - das_top_r2.rst
   * - W10, W11
     - das_top_r2
     - 267b08d
     - power check alone over W3 and W5 (each channel at W8's figure, with the drop) on U4 before the open-net stage: top's own 17.20 mW, whole design 107.72 mW, drop 0.111%; like for like 18.32 and 126.45 mW
     -
     -
     -
     -
     -
     -
     - power_compare_r20.rst
   * - H1
     - das_top_r14
     - 6d512aa (release 1.3's RTL with eco/sample_reset.patch)
     - final database; 277 shift-mode delay cells between clk_smp and clk_core; spare coverage 222.5 um, 61 cells beyond 200 um (missed), spare cells moved up to 183 um after the tree; sign-off stopped
     - +0.104 (ECO's)
     -
     - -0.261 (ECO's, both corners in one session)
     - 0
     - 0 router violations
     - die 6.632 mm2
     - das_top_r14.rst
   * - H2
     - das_top_r14
     - 6d512aa
     - final database; spare cells locked after placement, coverage 177.4 um; open-net stage (spare_g74_low_0) and stage 6_5_fix (two drivers sized up, a delay cell at scan_out[32])
     - +0.130
     - 0
     - +0.065
     - 0
     - 0 router violations
     - 35,194 cells
     - das_top_r14.rst
   * - T21
     - das_top_r14
     - 6d512aa
     - sign-off of H2 with ``--record``: SIGNOFF PASS, 30 checks; earlier runs on H2 failed capacitance and scan_out[32] hold (before 6_5_fix) and the record bar (before T21)
     - +0.130
     - 0
     - +0.065
     - 0
     - 0
     - 35,194 cells
     - das_top_r14.rst
   * - T18
     - das_top_r14
     - 6d512aa
     - sign-off of H2 with ``--release``: SIGNOFF PASS, 31 checks; power_mw 105.75, drop 0.115%
     - +0.130
     - 0
     - +0.065
     - 0
     - 0
     - 35,194 cells
     - das_top_r14.rst
   * - F9
     - das_top_r14
     - 6d512aa
     - flat timing of the four instances on the top's and S15's extractions, both modes, slow and fast: PASS; shift hold clk_smp to clk_core +0.615 / +0.136 ns
     - +0.154
     -
     - +0.040
     -
     -
     -
     - das_top_r14.rst
   * - U5
     - das_top_r2
     - 08f499a
     - final database on G4's views, with the bus reset mend; open-net stage (spare_g63_low_0 routed again at the wider rule)
     - +0.039 (scaled extraction)
     - 
     - flow not judged
     - 0
     - 0 router violations
     - 20,606 cells synthesized
     - das_top_r2.rst
   * - T22
     - das_top_r2
     - 08f499a
     - sign-off of U5 with ``--record``: SIGNOFF FAIL, 26 passed; slew, capacitance, scan_out[32] shift hold -0.111, port skew 1.48 ns at the skid buffer's registers, levels (S16 predates the change of r2/rtl/das_top.sv)
     - +0.124
     - 0
     - -0.111 (shift)
     - 0
     - 0
     - power_mw 73.22
     - das_top_r2.rst
   * - J1
     - das_top_r15
     - 08f499a
     - final database on release 1.2's channel; open-net stage (spare_g74_low_0 moved to the high tie), then stage 6_5_fix in five versions after T23 to T30 (the fifth: gate buffer, four sizings and the scan_out[32] delay cell, no retap)
     - +0.082 before 6_5_fix (scaled extraction)
     - 
     - flow not judged
     - 0
     - 0 router violations
     - 20,616 cells synthesized
     - das_top_r15.rst
   * - T23
     - das_top_r15
     - 08f499a
     - sign-off of J1 before 6_5_fix with ``--record``: SIGNOFF FAIL, 27 passed; beat_data[27]_reg 304.3 fF, scan_out[32] shift hold -0.092, port skew 1.04 ns at the skid buffer's registers
     - +0.149
     - 0
     - -0.092 (shift)
     - 0
     - 0
     - power_mw 105.59
     - das_top_r15.rst
   * - T24
     - das_top_r15
     - 08f499a
     - sign-off of J1's first 6_5_fix with ``--record``: SIGNOFF FAIL, 29 passed; port skew 0.767 ns at u_skid.spill_data[44]_reg (early)
     - passed
     - 0
     - passed
     - 0
     - 0
     - 
     - das_top_r15.rst
   * - T26
     - das_top_r15
     - 08f499a
     - sign-off of the second 6_5_fix with ``--record``, stopped after timing: setup -0.001 into u_merge.count[4]_reg
     - -0.001
     - 0
     - passed
     - 0
     - 0
     - 
     - das_top_r15.rst
   * - T28
     - das_top_r15
     - 08f499a
     - sign-off of the third 6_5_fix with ``--record``: SIGNOFF FAIL, 29 passed; beat_data[28]_reg 300.9 fF
     - +0.090
     - 0
     - +0.046
     - 0
     - 0
     - power_mw 105.59
     - das_top_r15.rst
   * - T30
     - das_top_r15
     - 08f499a
     - sign-off of J1's fourth 6_5_fix with ``--record``, stopped after timing, and T31 with ``--release`` likewise: setup -0.043 into trace_last_reg
     - -0.043
     - 0
     - passed
     - 0
     - 0
     - 
     - das_top_r15.rst
   * - T32, T33
     - das_top_r15
     - 08f499a
     - sign-off of J1's final database (fifth 6_5_fix) with ``--record`` (SIGNOFF PASS, 30 checks) and with ``--release`` (SIGNOFF PASS, 31 checks)
     - +0.149
     - 0
     - +0.053
     - 0
     - 0
     - power_mw 105.61, drop 0.203%
     - das_top_r15.rst
   * - F11
     - das_top_r15
     - 08f499a
     - flat timing of the four instances on T33's and S15's extractions: PASS in func and shift at the slow and fast corners; shift hold clk_smp to clk_core +0.540 / +0.090
     - +0.149
     - 
     - +0.040
     - 
     - 
     - 
     - das_top_r15.rst
   * - A9
     - das_top_r15
     - 08f499a
     - the stricter antenna deck (make antenna-strict-das_top_r15) on J1's final GDS: seven gate shapes over 200, at most 201.1, the same seven as before stage 6_5_fix
     - 
     - 
     - 
     - 
     - 
     - 
     - das_top_r15.rst
   * - R8
     - das_channel_spares, das_top_r15
     - 08f499a (flow of 5876401)
     - make signoff SIGNOFF_FLAGS=--release on a fresh clone of 5876401 with an empty build folder, 2 h 16 min: SIGNOFF PASS at both levels (lock N/A in the clone's folder), own checks passed, antenna-strict-das_top_r15 open as listed; databases byte for byte C2's and J1's
     - +0.149
     - 0
     - +0.053
     - 0
     - 0
     - power_mw 105.61
     - das_top_r15.rst
   * - A8
     - das_top_r14, das_top_r2
     - 6d512aa, 08f499a
     - the antenna check alone (signoff 1.6d) on H2's and U5's tops, the only earlier tops in this build folder: PASS on each, the channel's inputs not checked for want of ANTENNAGATEAREA; the 'tool:' rows stand
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff/pending
   * - W12
     - das_channel_spares
     - release 1.0's channel RTL (S15's database)
     - the power check alone (signoff 1.6d) on S15's database: 19.658 mW, memories 5.372 mW, both equal to S15's; the 'tool:' row power_macro_enable_product stands
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff/pending
