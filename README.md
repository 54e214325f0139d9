# Orchha-DAS correlator

The correlation engine of a four-fiber distributed acoustic sensing interrogator, in IHP SG13G2 at 115 MHz. Each fiber delivers 8-bit I/Q at 5 MS/s. Every 512 samples, each channel correlates the last 1,024 samples against the 1,024-chip Frank code that modulates the laser (forward FFT, multiply by the conjugate code spectrum, inverse FFT) and returns a complex Rayleigh trace of 1,024 lags, 9.77 kHz per fiber. The design has two levels: the channel partition `das_channel` (two 512x16 raw buffers, two 512x32 frame banks, one shared radix-2 butterfly), hardened once and placed four times, and the top `das_top` (sample FIFO, NCO derotation, the 512x64 code-spectrum memory, trace merge, AXI4-Lite registers).

Release 1.1 adds a sample-overflow flag (`STATUS[12]`, `IRQ_ENABLE[12]`): a sample that the front end offers while the sample FIFO is full is still dropped, as in release 1.0, but the drop is now reported to the host. It was made as a functional ECO on release 1.0's final top database, and the channel is unchanged.

![das_top of release 1.1, routed: four channel copies around the central column, u_code at its north end](runs/das_top_eco_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the channel port budgets in `doc/budgets.rst`, the integration notes in `doc/integration.rst`, the review of the plan and of release 1.1 in `doc/design_review.rst` and the testbench and its mutants in `tests/README.rst`.

## Targets and results

Release 1.0's figures come from the clean rebuild M1 (`make signoff` on a fresh clone of commit d88d248, runs S6, T5 and F3, `runs/closure.rst`), which its release run M2 reproduced. Release 1.1's come from M3, `make signoff` on a fresh clone of commit 2c18fd2 (runs S9, T8, T9, F5, `runs/eco_overflow.rst`). Later commits change no RTL, patch, constraint or flow script.

| Target | Specification | Release 1.0 | Run | Release 1.1 | Run |
|---|---|---|---|---|---|
| trace rate, slowest channel | at least 9,765 Hz | 9,765.6 Hz | bench `workload` | 9,765.6 Hz | bench `workload` |
| channel, setup at slow corner, 115 MHz, 5% OCV | slack not negative | +0.065 ns | S6 | +0.065 ns, release 1.0's channel | S9 |
| channel, hold at fast corner | slack not negative | +0.047 ns | S6 | +0.047 ns | S9 |
| top, setup at slow corner | slack not negative | +0.096 ns | T5 | +0.098 ns | T9 |
| top, hold at fast corner | slack not negative | +0.067 ns | T5 | +0.071 ns | T9 |
| top, routing | no overflow, no violation | 0 overflow, 0 router violations, routing and drc checks pass | T5 | 0 router violations, routing and drc checks pass | T9 |
| flat timing, four instances, second budgets | meets in every mode and corner | worst port-group setup +1.653 ns, hold +0.102 ns; every path +0.197 / +0.043 ns | F3 | worst port-group setup +1.648 ns, hold +0.106 ns; every path +0.201 / +0.043 ns | F5 |
| channel cells | about 17,000 (estimate) | 17,504 at `TWIDDLE_WIDTH` 12 | S6 | unchanged | |
| top's own cells | about 11,000 (estimate) | 19,658 | T5 | 19,545 synthesized; the layout holds release 1.0's cells less 39, plus 136 | T9 |
| whole design | about 79,000 cells, 17 SRAMs | 89,674 cells, 17 SRAMs | S6, T5 | 89,561 cells, 17 SRAMs | T9 |
| channel utilization | 56% | outline fixed at RTL freeze at 56.0%, die 1266.72 x 956.34 um | S6 | unchanged | |
| scan chains | each in one clock domain, about 300 flip-flops at most | channel 8 x 201, top 18 own chains of at most 288 | M1 scan check | top 18 own chains of at most 291 | M3 scan check |
| static drop | channel 2.0%, top 1.0% | channel 0.067%, top 0.171% (estimates: ideal supplies at every top-metal pin shape) | S6, T5 | top 0.171% (estimate) | T9 |
| sign-off | SIGNOFF PASS at every level | channel: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks | S6, T5 | channel 30, top 31, ECO top 32 checks, SIGNOFF PASS with `--release` | S9, T8, T9 |
| ECO (release 1.1) | the configuration's own goals | | | 136 cells added (at most 150), 0 moved (0), 414 nets rerouted (at most 500), 0 resized, 39 removed | T9 |

`TWIDDLE_WIDTH` is 12: at 16 bits the channel had 18,751 cells and at 12 bits 17,541 at the first synthesis (17,504 now), the nearest to the estimate. The top's own logic is about 1.8 times its estimate, mostly the four NCOs with their tables (about 8,150 cells) and the 32-entry merge FIFO with its registered ports. Cell counts leave out buffers and ties added by the back end. Release 1.1's synthesized top is 113 cells smaller than release 1.0's because ABC maps the flattened top afresh after any change, but the layout is release 1.0's with the ECO's cells.

## Status

Closed:
- RTL of both levels at full size, the reference model (`model/`) and the generated cases (`tests/cases/`).
- The self-checking top-level testbench: 10 runs on release 1.0, all passing on RTL and on the netlists in `signoff`, and 12 on release 1.1's patched copy. Mutants caught: channel 93.3% of all and 80.0% of control, top 93.3% and 95.0%, release 1.1's ECO top 93.3% and 95.0%; every survivor of the default draw is listed with its reason in `tests/README.rst`.
- Constraints by level and mode, and the second version of the channel port budgets, derived from flat timing on the signoff command's extractions (budgets document, section Record). One budget set serves all four instances.
- The flow (Yosys and OpenROAD Tcl, one script per stage for both levels, checkpoints in `build/` redone by content): scan, clock trees, routing with antenna diodes at the partition edge, two ECO rounds at the top on the sign-off corners' capacitance, fill, GDS, abstract and timing views of both levels.
- Release 1.1's ECO stage (`flow/eco.mk`) on release 1.0's final top database, with its own sign-off configuration `signoff/das_top_eco.toml`, a `[frozen]` table and goals.
- Sign-off: `signoff` gives SIGNOFF PASS on the channel, on release 1.0's top and on release 1.1's ECO top, whose figures stand in `runs/signoff.csv`.
- The project's own checks on the final databases, all passing in M3: scan shift through every chain of both levels and of the ECO top, four-state reset simulation of both releases' RTL, flat timing of all four instances in both modes at the slow and fast corners on both tops, and the hand-off views of release 1.1.

RTL freeze: RTL changes after freeze carry the report that asked for them in their commit (the merge buffer's read pointer, from the top's setup report of T4; the top's scan ports, from the chain length). Release 1.1's change is the patch `eco/sample_overflow.patch`, and `rtl/` and `tb/` are release 1.0's. The channel outline is fixed: core 1251.36 x 941.22 um, die 1266.72 x 956.34 um (1,211,415 um²).

Open:
- The stricter antenna deck is not part of release 1.0's `make signoff`; on M1's layout (A2) it reads three nets over the ratio of 200, at most 209.7, two at input gates of `u_code` and one in the top's logic. On release 1.1's ECO layout (A3, part of `make signoff`) it reads five, the same three and two at hold buffers whose nets the ECO's router took up again (203.6 and 202.2). The signoff command's antenna check and the flow's pass them, since both credit a driver that joins the net only above the gate's layer, so they stand in `signoff/pending` as 'tool:' rows, and `make signoff` names the check as open.
- The top's setup margin at sign-off is +0.096 ns (release 1.0) and +0.098 ns (release 1.1), on the core reset into the channels, and the channel's is +0.065 ns at a scan output in `func`.
- Setup repair does not run on the top's routed database: rebuffering stops with RSZ-0074 on the reset tree's nets. Release 1.1 needed none, and a later ECO that needs it will stop the ECO stage.
- Release 1.0's own ECO stage reports a hold miss of -0.127 ns on a scan input path that it times against the functional constraints with both corners loaded; the signoff command, which times that path in `shift` one corner a session, passes it. Release 1.1's ECO stage times one corner a session in each mode and agrees with sign-off.
- A second mutant draw on the patched RTL (`--seed 2`) leaves three survivors in release 1.0's logic (21, 92, 100 in `tests/README.rst`) with no test or argument yet.
- The bench cannot tell from the ports whether a write of 1 to `STATUS[12]` in the same core cycle as a report leaves the bit set, or whether the clear lasts one core cycle or two; both faults, planted by hand, survive it. A drop while `test_mode` is 1 is not specified and not tested.

## Use

Tools the project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is sign-off), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, GNU make and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow scripts' platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it uses, then calls it) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make das_channel-place`, `make das_top-place` | the flow through placement, checkpoints in `build/<level>/` |
| `make das_channel-views`, `make das_top-final` | the channel to GDS and its views; release 1.0's top to GDS |
| `make das_top_eco-final`, `make das_top_eco-report` | release 1.1: the patch applied to a copy in `build/das_top_eco/src`, the ECO stage on release 1.0's final top database, and its figures against that database |
| `make xcheck`, `make scan-check-das_channel`, `make flat-timing`, `make antenna-strict` | the project's own checks on release 1.0 |
| `make xcheck-eco`, `make scan-check-das_top-eco`, `make flat-timing-eco`, `make antenna-strict-eco` | the same checks on release 1.1's ECO top |
| `make signoff` | release 1.0's channel and top, then release 1.1's ECO top, each to GDS and through `signoff`, then the own checks and the hand-off views |
| `make handoff`, `make handoff-compare` | release 1.1's hand-off views in `build/handoff` with their manifest (`HANDOFF_RELEASE=1.0` gives release 1.0's); two builds' views compared file by file |

`build/` is where every result goes; nothing in it is committed.

## Release 1.1

Release 1.1 is commit 2c18fd2. Its RTL and testbench are release 1.0's with `eco/sample_overflow.patch` applied, which adds the drop report: a two-phase handshake from `clk_smp` to `clk_core` through two `das_sync` synchronizers, `STATUS[12]` and `IRQ_ENABLE[12]` (Interface specification, section Sample overflow), and the bench runs `overflow` and `overflow_reset`. The review findings of the change and the tests that cover them are in the review table, section Release 1.1.

It was made by the ECO stage in `flow/eco.mk`, which starts from release 1.0's final top database after that release's own ECO rounds. The stage synthesizes the patched RTL with the release's synthesis script, finds the changed registers (10 new ones, and `irq_reg` and `s_axi_rdata[12]_reg`, the only two of 1,203 restructured points that Yosys did not prove equal), copies their cones in, sweeps the gates left unread, places only the new cells with every other cell locked, stitches the new flip-flops into chains of their own clocks, routes incrementally and repairs one corner a session in each mode. The signoff command's `frozen` check on the ECO top reads 136 cells added, 39 removed, 0 resized, 0 moved and 414 nets rerouted, with ports, pins, pin order, outline, placement and clock tree kept apart from the listed exceptions (the 39 removed cells and the 10 flip-flops added to the clock tree). `make signoff` on a fresh clone (M3, `runs/eco_overflow.rst`) builds and signs off release 1.0's channel and top and then the ECO top, runs the own checks on both tops, and builds release 1.1's hand-off views from the ECO database with release 1.0's channel views. Its release 1.0 stages were found up to date by content in the build folder of M2, which had rebuilt them from an empty folder. The stricter antenna deck's five nets stand in `signoff/pending`.

## Release 1.0

Release 1.0 is the RTL, constraints, flow and sign-off configuration of commit 190e981, all still here unchanged, with the hand-off views that `make signoff` builds into `build/handoff/` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF by corner and SDC by mode for both levels, and the flat timing reports of the four instances; `doc/integration.rst` describes them). It is commit 190e981 (a tag does not reach every reader, so the commit names it), whose `make signoff` on a fresh clone (M2, `runs/closure.rst`) ended in `make signoff: every level SIGNOFF PASS, own checks passed`, with every database byte for byte M1's and the hand-off views equal to M1's apart from the dates inside the GDS and SPEF files; `signoff run --release` gave SIGNOFF PASS at both levels. In this repository `make signoff` rebuilds and signs it off ahead of release 1.1, and `make handoff HANDOFF_RELEASE=1.0` collects its views. A fresh clone of 190e981 rebuilds it with `make signoff`, which took 1 h 25 min in M1 on 15 cores (the channel to its views 17 min, the top to GDS about 50 min while the channel's sign-off ran, the top's sign-off about 20 min, then the own checks and the views). One item stands in `signoff/pending`: the three nets of the stricter antenna deck, a 'tool:' row.
