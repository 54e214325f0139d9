# Orchha-DAS correlator

The correlation engine of a four-fiber distributed acoustic sensing interrogator, in IHP SG13G2 at 115 MHz. Each fiber delivers 8-bit I/Q at 5 MS/s. Every 512 samples, each channel correlates the last 1,024 samples against the 1,024-chip Frank code that modulates the laser (forward FFT, multiply by the conjugate code spectrum, inverse FFT) and returns a complex Rayleigh trace of 1,024 lags, 9.77 kHz per fiber. The design has two levels: the channel partition `das_channel` (two 512x16 raw buffers, two 512x32 frame banks, one shared radix-2 butterfly), hardened once and placed four times, and the top `das_top` (sample FIFO, NCO derotation, the 512x64 code-spectrum memory, trace merge, AXI4-Lite registers).

Release 1.5 (commit 5876401) is the current release. It mends the top so that a reset of one domain alone never cuts a bus transfer: the AXI4-Lite slave, the register file and every `clk_core` register of the top are cleared on a clock edge, two flip-flops after their synchronizers, and the reset table's ready, valid and last outputs are masked by the synchronizers from the assertion. It is a new layout of the top on the release 1.2 channel, with `ID` 0x4441_5360, signed off with `--release` (T33), and `make signoff` at commit 5876401 rebuilds it and its hand-off views (section Release 1.5 below). Release 2.0, a power recovery of both levels from RTL that carries the same mends, is in progress (section Release 2.0 below). Release 1.4 (commit 2662e1f, the sample FIFO's reset mend) is described in its section below, and `make signoff` at commit 2662e1f rebuilds it and its hand-off views; releases 1.0 to 1.3 (the design, the sample-overflow flag by a functional ECO, spare groups and a revision field, and a metal-only fix of the code server) are described in their sections, and `make signoff` at commit 20b9ebb rebuilds them.

![das_top of release 1.5 (J1), routed: four channel copies around the central column, u_code at its north end](runs/das_top_r15_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the channel port budgets in `doc/budgets.rst`, the integration notes in `doc/integration.rst`, the review of the plan and of each later release in `doc/design_review.rst` and the testbenches in `tests/README.rst` and `tests/release2.rst`.

## Targets and results

Release 1.5's figures come from S15 (the channel's sign-off with `--release` at commit 6921384), J1 (the top's flow), T33 (the top's sign-off with `--release` at commit 5876401, whose figures T32 with `--record` wrote to `runs/signoff.csv`) and F11 (flat timing on T33's and S15's extractions), all on this machine in one build folder that it started empty (`runs/das_top_r15.rst`). Release 1.4's come from S15, H2, T18 and F9 at commit e43f913 (`runs/das_top_r14.rst`); releases 1.0 to 1.3 are given in the README of commit 20b9ebb.

| Target | Specification | Release 1.4 | Run | Release 1.5 | Run |
|---|---|---|---|---|---|
| trace rate, slowest channel | at least 9,765 Hz | 9,765.6 Hz | T18, bench `workload` | 9,765.6 Hz | T33, bench `workload` |
| channel, setup at slow corner, 115 MHz, 5% OCV | slack not negative | +0.067 ns (release 1.2's channel) | S15 | +0.067 ns (release 1.2's channel) | S15 |
| channel, hold at fast corner | slack not negative | +0.047 ns | S15 | +0.047 ns | S15 |
| top, setup at slow corner | slack not negative | +0.130 ns | T18 | +0.149 ns | T33 |
| top, hold at fast corner | slack not negative | +0.065 ns | T18 | +0.053 ns | T33 |
| top, port registers against the mean clock arrival | within 0.5 ns (`clk_core`) | passed | T18 | 0.356 ns (`trace_valid_reg`), after J1's stage on the routed database (T23 read 1.04 ns) | T33 |
| shift mode, hold between `clk_smp` and `clk_core`, slow / fast | slack not negative | `clk_smp` to `clk_core` +0.615 / +0.136 ns, `clk_core` to `clk_smp` +2.091 / +0.837 ns | F9 | `clk_smp` to `clk_core` +0.540 / +0.090 ns, `clk_core` to `clk_smp` +2.209 / +0.892 ns | F11 |
| top, routing | no overflow, no violation | 0 overflow, 0 router violations, routing and drc checks pass | H2, T18 | 0 overflow, 0 router violations, routing and drc checks pass | J1, T33 |
| flat timing, four instances, second budgets | meets in every mode and corner | every path +0.154 / +0.040 ns (`func`), +14.763 / +0.040 ns (`shift`) | F9 | every path +0.149 / +0.040 ns (`func`), +14.946 / +0.040 ns (`shift`) | F11 |
| channel cells | about 17,000 (estimate) | 17,504 at `TWIDDLE_WIDTH` 12, plus 828 spare cells | S15 | unchanged | S15 |
| top's own cells | about 11,000 (estimate) | 20,528 synthesized, 35,194 placed at this level | H2, T18 | 20,611 synthesized, 35,418 placed at this level | T33, J1 |
| whole design | about 79,000 cells, 17 SRAMs | 89,650 cells at all levels, 17 SRAMs | T18 | 89,733 cells at all levels, 17 SRAMs | T33 |
| channel utilization | 56% | outline fixed at RTL freeze at 56.0%, die 1266.72 x 956.34 um | S6 | unchanged | |
| spare coverage, largest distance from a cell to a complete group | 200 um (plan) | channel 198.5 um; top 177.4 um, 90 groups | H2 | channel 198.5 um; top 164.3 um, 90 groups | J1 |
| scan chains | each in one clock domain, about 300 flip-flops at most | top 18 own chains of at most 289, spare flip-flops on no chain | H2 scan check | 50 chains through both levels, 11,337 flip-flops, spare flip-flops on no chain | J1 scan check |
| static drop | channel 2.0%, top 1.0% | channel 0.067%, top 0.115% (estimates: ideal supplies at every top-metal pin shape) | S15, T18 | channel 0.067%, top 0.203% (estimates, as for release 1.4) | S15, T33 |
| sign-off | SIGNOFF PASS at every level | channel 31 checks (S15), top 31 checks (T18), SIGNOFF PASS with `--release` | S15, T18 | channel 31 checks (S15), top 31 checks (T33), SIGNOFF PASS with `--release` | S15, T33 |

`TWIDDLE_WIDTH` is 12: at 16 bits the channel had 18,751 cells and at 12 bits 17,541 at the first synthesis (17,504 now), the nearest to the estimate. The top's own logic is about 1.8 times its estimate, mostly the four NCOs with their tables (about 8,150 cells) and the 32-entry merge FIFO with its registered ports. Cell counts leave out buffers and ties added by the back end.

## Status

Closed:
- RTL of both levels at full size, the reference model (`model/`) and the generated cases (`tests/cases/`).
- The self-checking top-level testbench: 10 runs on release 1.0, 12 on the later releases' patched copies, all passing on RTL and on the netlists in `signoff`. Mutants of release 1.5's top RTL: 28 of 30 and 19 of 20 in control logic, survivors 5, 6 and 111 as in releases 1.3 and 1.4, each with its reason in `tests/README.rst`; the channel's (release 1.0's RTL) 93.3% and 80.0%.
- Constraints by level and mode, and the second version of the channel port budgets, derived from flat timing on the signoff command's extractions (budgets document, section Record). One budget set serves all four instances. The shift-mode constraints of the top time the paths between `clk_smp` and `clk_core`, which the tester pulses from one edge at capture, with no exception between them.
- The flow (Yosys and OpenROAD Tcl, one script per stage for both levels, checkpoints in `build/` redone by content): scan, clock trees, shift-mode delay cells at output ports and between `clk_smp` and `clk_core`, routing with antenna diodes at the partition edge, two ECO rounds at the top on the sign-off corners' capacitance, fill, GDS, abstract and timing views of both levels, and spare groups at both levels.
- Releases 1.0 to 1.3, each signed off at its commit (section of each release below). R7, `make signoff` from an empty build folder at the release 1.3 commit ed525d5, gave SIGNOFF PASS at all six of their levels with the own checks passed but for the rows in `signoff/pending`.
- Release 1.4's change: the sample FIFO's read side takes a copy of the sample reset asserted on a `clk_core` edge, and its write side counts a drop only while its sample reset synchronizer is high (`eco/sample_reset.patch`, and in `r2/rtl`). `make sample-reset-check` passes on both RTLs, and `make sample-reset-check-bad` sees release 1.3's FIFO fail it on the read side (`sample_valid` and the pointers changing 6.695 ns after a `clk_core` edge) and on the drop (`drop` rising between `clk_smp` edges, `STATUS[12]` set for an empty FIFO), both in CI. The bench's twelve runs, the four-state reset check and the port comparison with release 2.0 pass on release 1.4's RTL.
- Release 1.4's implementation at commit 2662e1f: the channel rebuilt from an empty build folder and signed off with `--release` (S15, release 1.2's figures), the new top (H2) signed off with `--release` (T18), flat timing of the four instances in both modes at the slow and fast corners (F9), its own checks and its hand-off views.
- Release 1.5's change: the AXI4-Lite slave takes the same copy of the bus reset as the register file, every `clk_core` register of the top takes the core reset's copy as the channels already did inside, and the slave's ready and valid outputs, `s_axi_rdata`, `trc_valid` and `trc_last` are masked by the synchronizers (`eco/bus_reset.patch`, and in `r2/rtl`). `make bus-reset-check` passes on both RTLs, and `make bus-reset-check-bad` sees release 1.4's RTL fail it with 28 errors, `u_axi.access` changing 15.892 ns after a `clk_axi` edge with the register file out of reset, and `SAMPLE_INDEX`, `STATUS`, `TRACES`, `DROPS` and the read data changing 7.196 ns after a `clk_core` edge with the slave out of reset, both in CI. The bench's twelve runs with mutants and coverage, the four-state reset check, the sample reset check and the port comparison with release 2.0 pass on release 1.5's RTL.
- Release 1.5's release record: R8, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of 5876401 with an empty build folder, ended in `make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-das_top_r15` (section Release 1.5).
- Release 1.5's implementation at commit 5876401: the new top (J1, with the fifth version of its stage on the routed database) signed off with `--release` (T33, 31 checks), flat timing of the four instances in both modes at the slow and fast corners (F11), its own checks on the final database (the scan shift check, 50 chains; the revision query, metal revision 0; the spare coverage, 164.3 um; the four-state reset check of its RTL) and its hand-off views (41 files), on release 1.2's channel (S15).
- Release 2.0's RTL, its schedule model with the bench's sample streams, the port comparison, the channel test against the reference model, the assertion and survivor checks (all in CI), and the release 2.0 channel of run G4: SIGNOFF PASS with `--record` (S16), 22.63 mW in steady operation on the check's figure (W8).
- Release 2.0's top before the bus reset mend (U4 on G4's views, RTL of commit 267b08d): SIGNOFF PASS with `--record` (T20, 30 checks, `power_mw` 72.71 against the goal of 92.0), flat timing of the four instances (F10), scan shift, revision query, spare coverage (180.8 um) and four-state reset check passed, and its power in steady operation within every target of the Design specification (W8 to W11, `runs/power_compare_r20.rst`).

Open:
- The release record, `make signoff` on a fresh clone with an empty build folder, has not been made for release 1.4 or for release 2.0. Their figures come from stage runs in one build folder that this machine started empty (C2, G4, H2, U4, U5), made from the committed files, and their sign-off runs.
- Release 2.0's top with the bus reset mend (U5) fails its sign-off (T22, `--record`): four slew and capacitance pins, `scan_out[32]` 0.111 ns short of shift-mode hold, the skid buffer's port registers 1.48 ns after the mean clock arrival (release 2.0's tree balances all its gated registers as one set), and the levels check, since the channel's sign-off S16 lists `r2/rtl/das_top.sv` among its files and must be run again (`runs/das_top_r2.rst`). `make signoff-r2` therefore fails, and `make signoff` builds release 1.5 alone. Release 2.0 is not released: its release record, its hand-off views (`make handoff` builds release 1.5's) and the review row R2-5 are still to come.
- The stricter antenna deck (not the signoff command's check, which passes every layout) reads nets over the plan's ratio of 200, all below 220: four gate shapes in release 2.0's channel (at most 215.8, G4; G3 read 204.8), eight in release 2.0's top (the channel's two nets in `u_ch0` and two of the top's own near `u_code`, at most 215.8, U4), and four gates in release 1.4's top (three near `u_code`, at most 209.1, H2) and seven gate shapes in release 1.5's (at most 201.1, A9 on J1's final layout). They stand in `signoff/pending`; the top rows are 'tool:' rows, since the command and the flow credit a driver that joins the net only above the layer being judged.
- The router joins a branch of some spare tie nets only through a via that the extraction does not take as a junction, so the net extracts open although it is wired whole. The top flows' open-net stage routes such a net again at a wider rule and, if that does not serve, moves the spare flip-flops' data and scan inputs to the group's high tie (U4's net came out whole at the wider rule, H2's only after the move). The cause in the router's or the extraction's wiring was not found.
- The sample FIFO's behaviour at a reset of one domain rests on two path-delay conditions (Design specification, section Resets): at a sample reset, the read side's synchronizer must take the reset no later than a core period after the cleared write pointer reaches the pointer synchronizer, and at a core reset, the cleared write pointer must reach the pointer synchronizer no more than a core period before the reset reaches the read side's further flip-flops. Both paths start at the pin, and no timing check bounds them.
- The bus reset test's limits are listed in `tests/README.rst`: `STATUS` and `DROPS` read 0 in its trials, so the read check cannot fail for them, and at zero delay no RTL mixes a write or a read, so the whole-write and read checks failed only on hand-edited copies.
- The locked bench's `backpressure` run drives `trc_ready` at random with 60% ready and fails on any lost trace, which the Interface specification (section Least acceptance rate) no longer promises for such a sink; it passes with its fixed seed at the nominal rate.
- The `duplicates` tool lists new repeated code: `flow/r15_top.mk` repeats the rules of `flow/r14_top.mk` with release 1.5's names, since release 1.4's file stays in the tree outside the build, and the bus reset bench repeats the port declarations of the other top-level benches. `flow/routed_fix_top.tcl` and `flow/open_nets_route.tcl` repeat the load, reroute and extraction lines of `flow/eco_top.tcl`, and the crossing rounds of `flow/shift_hold_top.tcl` repeat the shape of its port rounds. They were not merged into one procedure, because `flow/load.tcl` and `flow/groups.tcl`, where it would live, are summed by every stage of both levels.
- The power check's memory figure weighs a frame bank by the product of its enable duties (a 'tool:' row in `signoff/pending`, tried again in S15 and W12 with signoff 1.6d, unchanged); release 2.0's like-for-like figures replace it by the kit's Liberty energies. Power figures are at the typical corner and leave out glitch power, and the whole design's steady figure takes each channel at its stated W1 power (an estimate).
- Carried over from releases 1.0 to 1.3 (their rows in `signoff/pending` stay for those releases): release 1.2's top spare coverage (221.2 um), the stricter antenna deck's 'tool:' rows of the release 1.x tops, mutant 92 of the second draw (a survivor), mutant 111 (reasoned equivalent), and, in releases 1.0 to 1.4, the found-by-scratch-run case of a bus master that holds a code-window write valid into `rst_axi_n`, which a compliant AXI4 master never does (`tests/README.rst`).
- What the bench cannot see is listed in `tests/README.rst` (section on what it cannot see), and the release 2.0 channel's control mutants reach 75.0%, with survivors listed in `tests/release2.rst`.

## Use

Tools the project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is sign-off), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, GNU make and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow scripts' platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it uses, then calls it) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make das_channel-place` | release 1.0's channel flow through placement, checkpoints in `build/das_channel/` |
| `make das_channel-views`, `make das_channel_spares-views` | the channel to GDS and its views, then release 1.2's spare stage on it to GDS and views (`build/das_channel_spares/`) |
| `make das_top_r15-final`, `make das_top_r15-views` | release 1.5's top: the five patches applied to a copy in `build/das_top_r15/src`, and the top flow to GDS on release 1.2's channel views (`flow/r15_top.mk`) |
| `make r15-function` | release 1.5's bench on its patched RTL, with the configuration's lock and design checks |
| `make xcheck-das_top_r15`, `make scan-check-das_top_r15`, `make spare-coverage-das_top_r15`, `make revision-query-das_top_r15`, `make flat-timing-das_top_r15`, `make antenna-strict-das_top_r15` | the own checks on release 1.5's top: four-state reset simulation of its RTL, scan shift through every chain, spare coverage, the revision bits' ties (metal revision 0), flat timing of the four instances in both modes at the slow and fast corners, and the stricter antenna deck |
| `make sample-reset-check`, `make sample-reset-check-bad` | the sample FIFO with `rst_smp_n` asserted alone between clock edges, on `r2/rtl` and on release 1.5's RTL; release 1.3's FIFO must fail it (`tests/README.rst`) |
| `make bus-reset-check`, `make bus-reset-check-bad` | `das_top` with `rst_axi_n` alone while the slave's access strobe is high and `rst_core_n` alone while the slave loads a read of a core register, on `r2/rtl` and on release 1.5's RTL; release 1.4's RTL must fail it (`tests/README.rst`) |
| `make signoff` | release 1.5, every level to GDS and through `signoff`, then the own checks and release 1.5's hand-off views |
| `make handoff`, `make handoff-compare` | release 1.5's hand-off views in `build/handoff` with their manifest and both spare lists; two builds' views compared file by file |
| `make r2-function`, `make r2-id-bad` | release 2.0's sources: lock, design, bench and coverage at both r2 levels; the r2 bench must fail to build from a design file without `DAS_ID_VALUE` |
| `make das_channel_r2-views`, `make das_top_r2-final` | release 2.0's channel to GDS and views, and its top to GDS on them (`flow/r2.mk`, `flow/r2_top.mk`) |
| `make signoff-r2` | release 2.0: both levels built, through `signoff`, and their own checks |
| `make port-compare`, `make channel-check`, `make assertion-check`, `make survivor-check` | release 2.0's function outside the locked bench (`tests/release2.rst`), each with its failing case where it has one; the port comparison sets release 2.0 against release 1.5 |
| `make two-stage-model`, `make sample-streams` | release 2.0's schedule model on the bench's sample streams, and those streams regenerated from the locked bench |
| `make power-windows-r2`, `make power-report-r2` | release 2.0's power check alone over the steady windows, and its power against release 1.3's on the check's figure and like for like |

The top ECO stages of releases 1.1 to 1.3 (`flow/eco.mk`, `flow/spares_top.mk`, `flow/metal_top.mk`) and their checks are still in the tree, but `make signoff` and `make ci` no longer run them; their targets, with `make signoff` and `make handoff` for those releases, are run at commit 20b9ebb. Release 1.4's top flow (`flow/r14_top.mk`, with its stage `6_5_fix` in `flow/routed_fix_top.tcl`) stays in the tree in the same way; `make signoff` and `make handoff` at commit 2662e1f build release 1.4. `build/` is where every result goes; nothing in it is committed.

## Release 1.5

Release 1.5 is commit 5876401, whose top T33 signed off with `--release`. It mends a fault of release 1.4 (review table, section Release 1.5, rows R15-1 and R15-2), found by a case worked cycle by cycle and then seen in a four-state event-driven simulation, since zero-delay simulation shows neither place:

- With `rst_axi_n` asserted alone in the cycle in which the slave's access strobe is high, the slave's synchronizer cleared the strobe at once while the register file, on the copy two `clk_core` edges later, still sampled it, so `SCALE`, `FREQ` or `CONTROL` could take a value never written. The slave now takes the same copy, and the write is made whole or not at all before the registers take their reset values.
- With `rst_core_n` asserted alone in the cycle in which the slave loads a read of `SAMPLE_INDEX`, `STATUS`, `TRACES` or `DROPS`, the synchronizer cleared them at once while the slave sampled them, so the read could return a mix of old and cleared bits. Every `clk_core` register of the top now takes the core reset's copy, as the channels already did inside, so nothing that the bus reads, or that feeds it, changes between clock edges.

The slave's ready and valid outputs, `s_axi_rdata`, `trc_valid` and `trc_last` are masked by the synchronizers, so every port behaves at the assertion as the reset table gives. The mend moves most of the top's flip-flops to another reset net, so the top is laid out anew (`flow/r15_top.mk`) from release 1.4's RTL with `eco/bus_reset.patch`, on release 1.2's channel, by release 1.4's flow; `ID` reads 0x4441_5360 (base-layer revision 6). The test that fails before the mend is `make bus-reset-check-bad` (release 1.4's RTL), and `make bus-reset-check` passes on release 1.5's (`tests/README.rst`, section Bus transfers at a reset of one domain alone).

- Channel: release 1.2's, as in release 1.4 (S15).
- Top: J1 routed with no overflow and no violation, and its two ECO rounds ended at +0.082 ns on the scaled extraction. T23 (`--record`) failed three checks: `beat_data[27]_reg/Q` at 304.3 fF, `scan_out[32]` 0.092 ns short of shift-mode hold, and the skid buffer's port registers 1.04 ns after the mean clock arrival, because the output clock gate drove a 238 um wire to its gated tree itself and its trunk hung three delay stages low. Stage `6_5_fix` (`flow/das_top_r15_fix.tcl`) mends them on the routed database, in five versions, each after a sign-off run. The first sized the register up, put a delay cell ahead of `scan_out[32]`, took the gates' trunk buffer to the leaf beside it and put a buffer beside the gate.
- Sign-off: T24, T26, T28 and T30 (`--record`) each read what the next version of the stage then mended: the spill gate's register 0.767 ns early (the retap had moved its branch too; a delay cell ahead of that gate), `u_skid.spill_valid_reg` to `u_merge.count[4]_reg` 0.001 ns short (two fan-out buffers sized up), `beat_data[28]_reg/Q` at 300.9 fF (sized up) and `u_skid.spill_valid_reg` to `trace_last_reg` 0.043 ns short, a path into the output registers whose clock the retap had moved about 1.2 ns earlier. The fifth and last version keeps the tree stage's tap: the buffer beside the output gate, the four sizings and the delay cell ahead of `scan_out[32]`, with no retap and no delay cell ahead of the spill gate.
- T32 (`--record`) and T33 (`--release`) on the final database: SIGNOFF PASS, 30 and 31 checks. Setup +0.149 ns at the slow corner and hold +0.053 ns at the fast corner in `func`, the skid buffer's output registers 0.356 ns after the mean clock arrival (at most 0.5), the largest driver load 270.4 fF, `power_mw` 105.61 (release 1.4: 105.75), static drop 0.203%, mutants 93.3% and 95.0% (survivors 5, 6 and 111, as in release 1.4).
- F11, `make flat-timing-das_top_r15` on T33's and S15's extractions: PASS in both modes at both corners, every path +0.149 / +0.040 ns in `func`. Between `clk_smp` and `clk_core` in shift, hold is +0.540 ns at the slow corner and +0.090 ns at the fast (at `scan_out[33]`), and +2.209 and +0.892 ns in the other direction.
- Own checks on the final database: the scan shift check (50 chains, 11,337 flip-flops), the spare coverage (164.3 um, 90 groups), the revision query (metal revision 0) and the four-state reset check pass; the stricter antenna deck reads seven gate shapes over 200, at most 201.1, the same seven as before the stage (A9, a 'tool:' row in `signoff/pending`). `make handoff` builds release 1.5's views (41 files) from J1, S15, T33 and F11.
- Release record: R8, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of 5876401 with an empty build folder, took 2 h 16 min on 15 cores and ended in `make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-das_top_r15`, with SIGNOFF PASS at `das_channel_spares` (30 checks) and `das_top_r15` (30 checks) and every figure equal to the record (record check 15 of 15 and 16 of 16 items). The lock check had nothing to compare in the clone's folder (N/A), and passes in the working tree (S15, T33). Both levels' final databases, DEFs and netlists are byte for byte those of C2 and J1, and its hand-off views equal this tree's, 33 files identical and 8 differing only in the time stamps inside the GDS and SPEF files (`make handoff-compare`).

The run record is `runs/das_top_r15.rst`.

## Release 1.4

Release 1.4 is the commit that landed with T18's sign-off (the top's flow and sign-off configuration of commit e43f913), and `make signoff` at commit 2662e1f rebuilds it. It mends two faults of release 1.3 (review table, section Release 1.4, rows R14-1 to R14-3), each worked cycle by cycle through the netlist's structure, since neither shows in zero-delay simulation:

- A sample reset asserted alone cleared the FIFO's `sample_valid` and read pointer at any point of a core cycle, so the sample index, the NCO phases and their sample registers, which the sample reset does not clear, could take part of a sample, and every later segment start, header index and `SAMPLE_INDEX` would be off. The read side now takes a copy of the sample reset asserted on a `clk_core` edge (`das_reset_hold` after its synchronizer). A word that the read side has taken, and at most one more, are still delivered after the assertion (Interface specification, table "A reset of one domain alone").
- The write pointer and the read pointer's synchronizer clear through different buffers and read as full between their clears, so a sample offered at that edge to an empty FIFO counted a drop and set `STATUS[12]`. A drop now counts only while the write side's sample reset synchronizer is high, which both clears follow.
- The shift-mode constraints copied the functional false paths for hold between `clk_smp` and `clk_core`. They now time those paths as on one clock, and the top flow's shift-mode stage puts delay cells ahead of every endpoint between the two clocks that is short of 0.2 ns of hold (277 cells ahead of 69 endpoints in H1).

The read side needs two new flip-flops, so the top is laid out anew (`flow/r14_top.mk`) from release 1.3's RTL with `eco/sample_reset.patch`, on release 1.2's channel, by release 1.0's stage scripts, with the spare groups and revision ties placed after global placement as release 2.0's top places them. A new layout takes base-layer revision 5, so `ID` reads 0x4441_5350. The test that failed before the mend is `make sample-reset-check-bad` (release 1.3's FIFO), and `make sample-reset-check` passes on release 1.4's (`tests/README.rst`, section Sample reset at the FIFO).

- Channel: C2 rebuilt release 1.0's channel and release 1.2's spare stage on it from an empty build folder, and S15 (`signoff run signoff/das_channel_spares.toml --release`) gave SIGNOFF PASS, 31 checks, with release 1.2's figures.
- Top: H1, the first layout, failed the spare coverage check (222.5 um), because legalization after the tree moved spare cells by up to 183 um; H2 holds them locked after placement and covers 177.4 um. The shift-mode stage put 276 delay cells between `clk_smp` and `clk_core`. The open-net stage moved the data and scan inputs of group g74's spare flip-flops to its high tie, whose net then extracted whole, and stage `6_5_fix` mended the first sign-off's two misses (two drivers over 300 fF, `scan_out[32]` 11 ps short of shift-mode hold) on the routed database.
- Sign-off: T18, `signoff run signoff/das_top_r14.toml --release` on H2: SIGNOFF PASS, 31 checks, after T21 (`--record`) had written the top's row of `runs/signoff.csv`. Setup +0.130 / +2.684 ns and hold +0.204 / +0.065 ns in `func` at the slow and fast corners, setup +13.070 ns in `shift`, `power_mw` 105.75 (release 1.3: 105.59), static drop 0.115%, mutants 93.3% and 95.0% (survivors 5, 6 and 111, as in release 1.3).
- F9, `make flat-timing-das_top_r14` on T18's and S15's extractions: PASS in both modes at both corners. Between `clk_smp` and `clk_core` in shift, hold is +0.615 ns at the slow corner and +0.136 ns at the fast (at `scan_out[33]`, a sample-clock chain's output), and +2.091 and +0.837 ns in the other direction.
- The stricter antenna deck reads four gates over 200 (at most 209.1), a 'tool:' row as for the earlier tops (`signoff/pending`).

The run record is `runs/das_top_r14.rst`.

## Release 2.0 (in progress)

Release 2.0 is a power recovery: a new implementation of both levels from RTL (`das_channel_r2`, `das_top_r2`) in the same channel outline and pins, floorplan, clocks, modes and limits, with every output bit of every port as in release 1.4, whose sample FIFO it carries. Its sources are full trees in `r2/rtl` and `r2/tb` (the command that made them is in the Design specification, section Release 2.0). The bench in `r2/tb` and the data of `tests/cases/workload`, `reflector` and `saturate` are locked, and `signoff lock` passes. Release 2.0 is not released yet: both levels are signed off in runs of this build folder (S16, T20), and the release record, `make signoff` from an empty build folder, has not been made.

### Design

- Channel (commit cb59897): forward stages 1 and 2, 3 and 4, 5 and 6, 7 and 8, and inverse stages 0 and 1 to 6 and 7 run as fused passes over groups of four words, in blocks of three groups. The second stage of a group takes its operands from the write data registers and from two registers of each bank behind them (`held`, `older`), clocked through a gate of their own. Forward stage 0, forward stage 9, the multiply and inverse stages 8 and 9 run as in release 1.3, and the sample writer and the raw-buffer write slots are unchanged. A fused pass takes exactly the 1,024 cycles of the two stages it replaces, so every pass starts at release 1.3's cycle. Group 0 of each fused pass goes through the banks, because 256 groups do not fill blocks of three without a gap. A frame bank makes 6,160 reads and 6,160 writes a trace instead of 10,240 (a pure fusion would make 6,144). New assertions reject both words of a butterfly in one bank and a row read and written in one cycle (Design specification, section Release 2.0).
- Top (commits e7ef278 and edc019d, and 267b08d for release 1.4's sample FIFO): the NCOs' register stages, the channels' sample registers and the segment timing's sample index are clocked through 21 new clock gates, each enabled by its own stage's valid, which takes 656 of the 741 flip-flops that change only around a sample off the free clock. The gates of registers with a reset also open while the core reset is asserted, because gate simulation from a random start (seed 2) showed that a reset synchronizer powering up low gives those registers neither a reset edge nor a clock edge. `ID` reads 0x4441_5340, base-layer revision 4 and metal revision 0, with both tie cells of every revision bit kept (commit 3fb2b45).
- Two port differences remain, both outside what the Interface specification defines. A channel's `status_saturated` can rise later within a trace when the trace's first clamp falls in a fused pass. It is specified only in the cycle of `lag_last`, where it is equal, and the top samples it only then; no bench run shows such a case. In test mode, where every clock gate is open, a channel's `lag_data` shows the write data registers in every cycle, and these follow the fused order. `reset_core` has 80 such stretches in its test-mode phases, none with a `lag_valid` beat, and every top port is equal.

### Function

| Check | Result | Run |
|---|---|---|
| locked bench, all twelve runs, design and coverage, both r2 levels | pass (15 of 15 and 16 of 16 bench items, coverage 3 of 3) | S16, T20, CI |
| port comparison (`make port-compare`, in CI) | every port of the top and of the four channels equal to release 1.4's in every core cycle of the twelve runs, but for the `ID` read data and the test-mode `lag_data` above (release 1.3's in V1, before the sample FIFO's mend); the comparison fails on a channel output one cycle late (`make port-compare-bad`) | V1 at 8412132, CI at 51ddb74 |
| channel against the reference model (`make channel-check`, in CI) | 48 traces of random frames and scale schedules, 32 of them saturating, in forward stages 0 to 7, the multiply and three inverse stages, every lag beat and the status at `lag_last` equal; one trace's 24,640 frame-bank accesses equal to the pass order; each comparison fails on a bad input | `tests/release2.rst` |
| schedule model (`make two-stage-model`, in CI) | every pass at release 1.3's cycle, 6,160 reads and writes a bank, at most two words held, outputs equal to the reference model, all 38 traces of the bench's sample streams taken by the one-entry hold; a fused first forward pass overruns it on the burst stream of `reset_smp` (`make two-stage-model-fused-first-bad`, review finding R2-1) | Design specification, section Release 2.0 |
| RTL assertions (`make assertion-check`, in CI) | each of the four fires on its bad schedule | `tests/release2.rst` |
| mutants | channel 96.7% of all, 75.0% of control (survivors 5, 92, 93, 99, 100, 112, S13 and S16); top 93.3% and 95.0% (survivors 5, 6, 97, on the RTL of cb59897); the channel test catches 92, 93 and 100 (`make survivor-check`, in CI); 5 and 6 act in scan shift only, 99 only on power, 112 only where the hold-rule assertion sees it, top 5 and 97 are reasoned equivalent | S13, `tests/release2.rst` |
| gate simulation, equivalence, RTL against netlist | pass at both levels on the synthesized and final netlists from three random starts and all ones | S16, T20 |

CI (`.ci/run` on a fresh clone of 38a9f32 with an empty HOME) printed "ci: 26 passed, 0 failed" in 1,002 s (16 min 42 s). It now runs the function checks, mutants and coverage on release 1.4's top, and leaves out the ECO tops of releases 1.1 to 1.3. The commits after 38a9f32 change only the README.

### Implementation

| Figure | Release 1.2 channel (S15) | Release 2.0 channel (G4, S16) | Release 1.4 top (H2, T18) | Release 2.0 top (U4, T20) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, 31 checks, `--release` | SIGNOFF PASS, 29 checks, `--record` | SIGNOFF PASS, 31 checks, `--release` | SIGNOFF PASS, 30 checks, `--record` |
| setup, `func`, slow / fast | +0.067 / +1.268 ns | +0.184 / +1.419 ns | +0.130 / +2.684 ns | +0.109 / +2.815 ns |
| hold, `func`, slow / fast | +0.153 / +0.047 ns | +0.274 / +0.066 ns | +0.204 / +0.065 ns | +0.171 / +0.052 ns |
| placed cells | 23,103 | 24,218, 60.7% | 35,194 at this level | 35,269 at this level |
| spare coverage | 198.5 um, 46 groups | 182.3 um, 36 groups | 177.4 um, 90 groups | 180.8 um, 74 groups |
| `rst_core_n` setup arc of the slow view | 3.690 ns | 1.566 ns (7.595 in G3) | | |
| stricter antenna deck | no net over 200 | four gate shapes over 200, at most 215.8 (open) | four gates over 200, at most 209.1 (open) | eight gate shapes over 200, at most 215.8 (open) |
| `power_mw`, whole workload | 19.66 mW | 14.19 mW (goal at most 17.5) | 105.75 mW | 72.71 mW (goal at most 92.0) |

G4 (`runs/das_channel_r2.rst`) times the channel's test-mode reset bypass in every stage of its flow, since the timing views keep its arcs, and repairs its routed database on the sign-off corners' extraction. The release 2.0 top flow (`flow/r2_top.mk`, `runs/das_top_r2.rst`) builds the clock tree from `sg13g2_buf_4` leaves and `sg13g2_buf_8` branches without dummy loads (492 free-running `clk_core` buffers in U2 against release 1.3's 693), balances the 21 new gates with the rest, places the spare groups after global placement, puts the shift-mode delay cells between `clk_smp` and `clk_core` (276 in U4), and routes again any net whose extraction is open (`spare_g20_low_0` in U4). The earlier development runs U1 to U3 failed at the channels' `rst_core_n` pins on G3's views.

### Power

Release 2.0 is judged in steady operation on the like-for-like measure of the Design specification (section Release 2.0, Measure). Release 1.3 restated from R7's windows (L1, `runs/power_compare_r13.rst`): channel 36.11 mW (W1), the top's own 29.30 mW (W3), whole design 173.74 mW (W5). Release 2.0's figures come from W8 and W9 (the power check alone over W1 and W2 on G4's database), W10 (W3) and W11 (W5, every channel at W8's figure, with the static drop) on U4's database before its open-net stage, and T20, in `runs/power_r20.rst`, which `scripts/power_compare.py` writes. All are at the typical corner.

| Figure | Release 1.3 | Release 2.0 | Target |
|---|---|---|---|
| channel, steady (W1), like for like | 36.11 mW | 27.03 mW (W8) | at most 30.0, met |
| top's own, steady (W3), like for like | 29.30 mW | 18.32 mW (W10) | at most 22.0, met |
| whole design, steady (W5), like for like | 173.74 mW | 126.45 mW (W11) | at most 142, met |
| channel, steady (W1), the check's figure | 34.13 mW | 22.63 mW | |
| whole design, steady (W5), the check's figure | 164.69 mW | 107.72 mW | |
| channel, before the first trace (W2), the check's figure | 5.01 mW | 3.80 mW (W9) | |
| channel, whole workload, `power_mw` | 19.66 mW | 14.19 mW (S16) | at most 17.5, met |
| top with its channels, whole workload, `power_mw` | 105.59 mW | 72.71 mW (T20) | at most 92.0, met |
| static drop in steady operation, channel / top | 0.085% / 0.181% | 0.090% (W8) / 0.111% (W11) | 2.0% / 1.0% |

Figures of the check's power leave out glitch power, and the whole design's steady figure takes each channel at its stated W1 power (an estimate by the check's own note).

## Release 1.3

Release 1.3 is commit ed525d5. It changes the top in metal and vias only, on release 1.2's final top database as rebuilt from an empty build folder at the release 1.2 commit (R6), and keeps the release 1.2 channel. Its RTL and testbench are release 1.2's with `eco/code_window_request.patch` applied after the two earlier patches. In the code server the next state of `window_loaded` and of `window_acknowledge` gains an AND with `window_request`, so an access is acknowledged only while its request stands and none starts after its request has fallen, and an assertion beside the `code_valid` checks requires a request withdrawn without an acknowledge to stay low for three core cycles (Interface specification, section Code-window accesses). `ID` reads 0x4441_5331. The review findings MO-1 to MO-7 and what covers each are in the review table, section Release 1.3.

- Bench: `reset_axi` gains a code-window read at the release of `rst_axi_n` while the code server holds a write during two channels' overlapping multiply windows. On release 1.2's RTL the read returns 0xE3F4_7CE4, an earlier read's word, where the memory holds 0x8AFB_CC21; on release 1.3's it returns the right word. Mutants of release 1.3's RTL: the default draw catches 28 of 30 and 19 of 20 in control logic (survivors 5, 6 and 111, as in release 1.2), and `--seed 2` 30 of 30 and 19 of 20, its control mutant 92 now surviving with its reason (`tests/README.rst`).
- Stage (`flow/metal_top.mk`, E6): the cone comparison with release 1.2's synthesized netlist names exactly the three planned points. Each AND is a spare `nand2` and `inv` of group g38, the nearest complete group south of `u_code` (93 to 166 um from the two registers), joined to the old next-state net and to `net17216`, the copy of `window_request` behind a hold buffer at the code server; `window_request` itself climbs to Metal5 and keeps its wire. `ID[0]`'s load moves to the `tiehi` 5.2 um from its `tielo`. Eleven nets change. They are routed alone, on Metal1 to Metal4, in a scratch session in which every other wire is held as a special net and the long wires of the reset and scan enable trees and the `clk_core` port net are widened by a track, and their wiring is spliced into the database. No cell is added, removed, moved or sized; the four gates are dont_touch again, as is every other spare gate and tie.
- Masks: the layer comparison with release 1.2's GDS lists Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed, in the top cell alone, and every other layer unchanged.
- Sign-off: T17, `signoff run signoff/das_top_metal.toml --release` on E6: SIGNOFF PASS, 32 checks, frozen with the six held layers and all 14 goals among them (0 cells added, removed, moved or resized; 11 nets rerouted; every worst slack equal to release 1.2's). The goals were written from release 1.2's figures before the runs, which R6 then gave again. E5, T14 to T16 were the stage's trials on a copy of E4's databases; T14 failed routing on six min-area violations until the splice kept the router's patches. F8 flat timing, scan shift, the four-state check, the revision query (bit 0 on its `tiehi`, bits 3 to 1 on `tielo`) and the mask comparison pass on E6. The stricter antenna deck reads release 1.2's four nets and no new one (a 'tool:' row).
- `make signoff`: R7, `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of ed525d5 with an empty build folder, ended after 3 h 33 min (on a machine shared with R6's last hour) in `make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco antenna-strict-spares antenna-strict-metal spare-coverage-das_top`, with SIGNOFF PASS at das_channel (29 checks), das_top (30), das_top_eco (31), das_channel_spares (30), das_top_spares (31) and das_top_metal (31). It left the record's figures as they were, its release 1.3 database, DEF and netlist are byte for byte E6's, and it built release 1.3's hand-off views with the changed masks and the spares used.

![release 1.3 top: group g38's four used gates in green and the nets that they join in magenta, west of the code server's registers](runs/das_top_metal_groups.png)

The picture is drawn from E6's database by `make spare-picture-das_top-metal`, in the colours of the release 1.2 pictures below: the four gates used in green, and in magenta the wires of the eight nets that they join, the two old next-state nets, the request's copy, the four new nets and the revision bit's `tiehi` net (the short mark further south).

Release 1.3 is signed off at the top, with the release 1.2 channel. Its stricter antenna deck's 'tool:' row and the release 1.2 top's spare coverage stand in `signoff/pending`.

## Release 1.2

Release 1.2 is commit 901ebab, whose design, patches and flow are those of commit b56b528. It adds spare groups to both levels and a revision field to `ID` (Interface specification, section Identification), as base-layer ECOs on the released databases, with no other change of function. Its RTL and testbench are release 1.1's with `eco/revision_field.patch` applied after `eco/sample_overflow.patch`. The patch adds `das_revision`, which keeps both tie cells of each bit of `ID[3:0]` for synthesis, sets `ID` to 0x4441_5330, and brings in the bench's tests for the second mutant draw's survivors and for a clear that wins over a report in the same core cycle. The review findings of the change and what covers each are in the review table, section Release 1.2.

- Channel (`flow/spares_channel.mk`, E2): 46 groups of 18 cells (828 cells) on release 1.0's final channel database, every other cell locked, tie nets routed incrementally. The abstract's pins and obstructions equal release 1.0's, and the Liberty views moved by at most 24 ps (slow corner). S11: SIGNOFF PASS, 30 checks; frozen and all 13 goals met (828 added, 0 moved, 0 removed, 449 nets rerouted, every slack within 10 ps of release 1.0's). S12 with `--release`: SIGNOFF PASS, 31 checks. Spare coverage 198.5 um.
- Top (`flow/spares_top.mk`, E4): on release 1.1's final ECO top database, the revision field by release 1.1's cone method with release 1.1's synthesized netlist as the old one (6 changed read-data points, 231 cone cells and 8 named ties added, 186 gates and hold buffers swept), then 71 spare groups (1,278 cells), incremental routing, two sizing stages and repair. The revision query shows each bit of `ID[3:0]` on a `tielo` with its `tiehi` within 7.2 um and a path of five gates to `s_axi_rdata[k]_reg`. Without the sizing stages (E3), the revision cones' new nets and the router's detours added 5 to 7 fF beside the reset and scan enable trees, whose smallest buffers drive 0.1 pF or more, and setup at the slow corner fell to +0.066 ns in `func` and +12.726 ns in `shift`, below the goals of at most 10 ps lost (T11). The sizing stages size up buffers on the failing paths in place, into free sites, until each mode is back at the start's slack: three buffers, for +0.143 and +13.004 ns. T13 (`--release`): SIGNOFF PASS, 32 checks, after T12 (`--record`) had met every goal and failed only on the two pending rows that no longer applied; frozen and all 16 goals met (1,517 added, 0 moved, 186 removed, 3 resized, 1,964 nets rerouted, every slack no worse than release 1.1's). Spare coverage is 221.2 um, above the plan's 200 um, because with every cell locked some cells south of `u_code` have no free place for a spare flip-flop within 205 um.
- `make signoff`: R1 (2 h 27 min on a fresh clone of cb8d6d6 with an empty build folder, on a replaced machine) built and signed off releases 1.0 and 1.1 and the release 1.2 channel (SIGNOFF PASS at each, every figure equal to the record), and the release 1.2 top as E3 (SIGNOFF OPEN on the two slack goals). E4, T12 and T13 then ran at commit b56b528 and 901ebab in a copy of R1's build. M6, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of 901ebab in a copy of that build, in which make found every stage up to date, ended in 70 min in `make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco antenna-strict-spares spare-coverage-das_top`, with all five levels passing the release bars, and built release 1.2's hand-off views with both spare lists (`runs/spares_top.rst`).

The pictures below are drawn by `runs/spare_groups.py` from release 1.2's final databases (`make spare-pictures`, about 10 s for both); drawn from R6's databases and from E4's they are the same, byte for byte. The script reads a database under `openroad -python` and draws it with KLayout's Python module. Standard cells are grey on light grey rows, and memories are pale blue boxes with their names. Each spare group is a blue box around its members, which are filled blue. A red square marks a cell that `scripts/spare_coverage.py` finds more than 200 um from a complete group (x plus y to the group's farthest member). North is at the top. For a metal-only release, `SPARE_TOP_USED` adds the spares used as green squares and the wires of the nets that they join in magenta.

![release 1.2 channel: 46 spare groups, in blue](runs/das_channel_spares_groups.png)

The channel holds 46 groups, and every cell lies within 198.5 um of a complete group, so no cell is marked red.

![release 1.2 top: the central column with u_code at its north end, 71 spare groups in blue, the 204 cells beyond 200 um in red](runs/das_top_spares_groups.png)

The top's picture shows the central column, the only part of the top with rows, with `u_code` at its north end. It holds 71 groups. The largest distance is 221.2 um, and the 204 cells beyond 200 um lie in three patches just south of `u_code`, where, with every cell locked, no free place for a spare flip-flop was left near them.

Release 1.2 is signed off at both levels. The top's spare coverage and the stricter antenna deck's 'tool:' row for the release 1.2 top (four nets, at most 209.7) stand in `signoff/pending` with their figures and causes.

## Release 1.1

Release 1.1 is commit 2c18fd2. Its RTL and testbench are release 1.0's with `eco/sample_overflow.patch` applied, which adds the drop report: a two-phase handshake from `clk_smp` to `clk_core` through two `das_sync` synchronizers, `STATUS[12]` and `IRQ_ENABLE[12]` (Interface specification, section Sample overflow), and the bench runs `overflow` and `overflow_reset`. The review findings of the change and the tests that cover them are in the review table, section Release 1.1.

It was made by the ECO stage in `flow/eco.mk`, which starts from release 1.0's final top database after that release's own ECO rounds. The stage synthesizes the patched RTL with the release's synthesis script, finds the changed registers (10 new ones, and `irq_reg` and `s_axi_rdata[12]_reg`, the only two of 1,203 restructured points that Yosys did not prove equal), copies their cones in, sweeps the gates left unread, places only the new cells with every other cell locked, stitches the new flip-flops into chains of their own clocks, routes incrementally and repairs one corner a session in each mode. The signoff command's `frozen` check on the ECO top reads 136 cells added, 39 removed, 0 resized, 0 moved and 414 nets rerouted, with ports, pins, pin order, outline, placement and clock tree kept apart from the listed exceptions (the 39 removed cells and the 10 flip-flops added to the clock tree). `make signoff` on a fresh clone (M3, `runs/eco_overflow.rst`) builds and signs off release 1.0's channel and top and then the ECO top, runs the own checks on both tops, and builds release 1.1's hand-off views from the ECO database with release 1.0's channel views. Its release 1.0 stages were found up to date by content in the build folder of M2, which had rebuilt them from an empty folder. The stricter antenna deck's five nets stand in `signoff/pending`.

## Release 1.0

Release 1.0 is the RTL, constraints, flow and sign-off configuration of commit 190e981, whose RTL and sign-off configuration are still here unchanged (release 1.4 changed the top's shift-mode constraints and shift-mode stage), with the hand-off views that `make signoff` builds into `build/handoff/` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF by corner and SDC by mode for both levels, and the flat timing reports of the four instances; `doc/integration.rst` describes them). It is commit 190e981 (a tag does not reach every reader, so the commit names it), whose `make signoff` on a fresh clone (M2, `runs/closure.rst`) ended in `make signoff: every level SIGNOFF PASS, own checks passed`, with every database byte for byte M1's and the hand-off views equal to M1's apart from the dates inside the GDS and SPEF files; `signoff run --release` gave SIGNOFF PASS at both levels. At commit 20b9ebb, `make signoff` rebuilds and signs it off ahead of release 1.1, and `make handoff HANDOFF_RELEASE=1.0` collects its views. A fresh clone of 190e981 rebuilds it with `make signoff`, which took 1 h 25 min in M1 on 15 cores (the channel to its views 17 min, the top to GDS about 50 min while the channel's sign-off ran, the top's sign-off about 20 min, then the own checks and the views). One item stands in `signoff/pending`: the three nets of the stricter antenna deck, a 'tool:' row.
