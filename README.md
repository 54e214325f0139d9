# Orchha-DAS correlator

The correlation engine of a four-fiber distributed acoustic sensing interrogator, in IHP SG13G2 at 115 MHz. Each fiber delivers 8-bit I/Q at 5 MS/s. Every 512 samples, each channel correlates the last 1,024 samples against the 1,024-chip Frank code that modulates the laser (forward FFT, multiply by the conjugate code spectrum, inverse FFT) and returns a complex Rayleigh trace of 1,024 lags, 9.77 kHz per fiber. The design has two levels: the channel partition `das_channel` (two 512x16 raw buffers, two 512x32 frame banks, one shared radix-2 butterfly), hardened once and placed four times, and the top `das_top` (sample FIFO, NCO derotation, the 512x64 code-spectrum memory, trace merge, AXI4-Lite registers).

![das_top routed: four channel copies around the central column, u_code at its north end](runs/das_top_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the channel port budgets in `doc/budgets.rst`, the integration notes in `doc/integration.rst`, the review of the plan in `doc/design_review.rst` and the testbench and its mutants in `tests/README.rst`.

## Targets and results

Figures come from the clean rebuild M1 (`make signoff` on a fresh clone of commit d88d248, runs S6, T5 and F3), recorded in `runs/closure.rst`. Later commits change no RTL, constraint or flow script.

| Target | Specification | Measured | Run |
|---|---|---|---|
| trace rate, slowest channel | at least 9,765 Hz | 9,765.6 Hz | bench `workload` |
| channel, setup at slow corner, 115 MHz, 5% OCV | slack not negative | +0.065 ns | S6 |
| channel, hold at fast corner | slack not negative | +0.047 ns | S6 |
| top, setup at slow corner | slack not negative | +0.096 ns | T5 |
| top, hold at fast corner | slack not negative | +0.067 ns | T5 |
| top, routing | no overflow, no violation | 0 overflow, 0 router violations, routing and drc checks pass | T5 |
| flat timing, four instances, second budgets | meets in every mode and corner | worst port-group setup +1.653 ns, hold +0.102 ns; every path +0.197 / +0.043 ns | F3 |
| channel cells | about 17,000 (estimate) | 17,504 at `TWIDDLE_WIDTH` 12 | S6 |
| top's own cells | about 11,000 (estimate) | 19,658 | T5 |
| whole design | about 79,000 cells, 17 SRAMs | 89,674 cells, 17 SRAMs | S6, T5 |
| channel utilization | 56% | outline fixed at RTL freeze at 56.0%, die 1266.72 x 956.34 um | S6 |
| scan chains | each in one clock domain, about 300 flip-flops at most | channel 8 x 201, top 18 own chains of at most 288 | M1 scan check |
| static drop | channel 2.0%, top 1.0% | channel 0.067%, top 0.171% (estimates: ideal supplies at every top-metal pin shape) | S6, T5 |
| sign-off | SIGNOFF PASS at both levels | channel: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks | S6, T5 |

`TWIDDLE_WIDTH` is 12: at 16 bits the channel had 18,751 cells and at 12 bits 17,541 at the first synthesis (17,504 now), the nearest to the estimate. The top's own logic is about 1.8 times its estimate, mostly the four NCOs with their tables (about 8,150 cells) and the 32-entry merge FIFO with its registered ports. Cell counts leave out buffers and ties added by the back end.

## Status

Closed:
- RTL of both levels at full size, the reference model (`model/`) and the generated cases (`tests/cases/`).
- The self-checking top-level testbench, 10 runs, all passing on RTL and on the netlists in `signoff`. Mutants caught: channel 93.3% of all and 80.0% of control, top 93.3% and 95.0%; every survivor is listed with its reason in `tests/README.rst`.
- Constraints by level and mode, and the second version of the channel port budgets, derived from flat timing on the signoff command's extractions (budgets document, section Record). One budget set serves all four instances.
- The flow (Yosys and OpenROAD Tcl, one script per stage for both levels, checkpoints in `build/` redone by content): scan, clock trees, routing with antenna diodes at the partition edge, two ECO rounds at the top on the sign-off corners' capacitance, fill, GDS, abstract and timing views of both levels.
- Sign-off: `signoff` gives SIGNOFF PASS on the channel (S6, 29 checks) and on the top (T5, 30 checks), whose figures stand in `runs/signoff.csv`.
- The project's own checks on the final databases, all passing in M1: scan shift through every chain of both levels, four-state reset simulation, flat timing of all four instances in both modes at the slow and fast corners (F3), and the hand-off views.

RTL freeze: RTL changes after freeze carry the report that asked for them in their commit (the merge buffer's read pointer, from the top's setup report of T4; the top's scan ports, from the chain length). The channel outline is fixed: core 1251.36 x 941.22 um, die 1266.72 x 956.34 um (1,211,415 um²).

Open:
- The stricter antenna deck (`make antenna-strict`, not part of `make signoff`) reads three nets over the ratio of 200 on M1's layout, at most 209.7, two at input gates of `u_code` and one in the top's logic (A2, `runs/closure.rst`). The signoff command's antenna check and the flow's pass them, since both credit a driver that joins the net only above the gate's layer, so they stand in `signoff/pending` as a 'tool:' row. The two nets at hold buffers that the deck found on T4's layout (A1) were fixed in the flow.
- The top's setup margin at sign-off is +0.096 ns, on the core reset into the channels, and the channel's is +0.065 ns at a scan output in `func`.
- The flow's own ECO stage reports a hold miss of -0.127 ns on a scan input path that it times against the functional constraints with the scan enable free; the signoff command, which times that path in `shift`, passes it.

## Use

Tools the project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is sign-off), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, GNU make and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow scripts' platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it uses, then calls it) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make das_channel-place`, `make das_top-place` | the flow through placement, checkpoints in `build/<level>/` |
| `make das_channel-views`, `make das_top-final` | the channel to GDS and its views; the top to GDS |
| `make xcheck`, `make scan-check-das_channel`, `make flat-timing`, `make antenna-strict` | the project's own checks |
| `make signoff` | every level to GDS and through `signoff`, then the own checks and the hand-off views |
| `make handoff`, `make handoff-compare` | the hand-off views in `build/handoff` with their manifest; two builds' views compared file by file |

`build/` is where every result goes; nothing in it is committed.

## Release 1.0

Release 1.0 is the RTL, constraints, flow and sign-off configuration of this repository, with the hand-off views that `make signoff` builds into `build/handoff/` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF by corner and SDC by mode for both levels, and the flat timing reports of the four instances; `doc/integration.rst` describes them). It is tagged `v1.0` on commit 190e981, whose `make signoff` on a fresh clone (M2, `runs/closure.rst`) ended in `make signoff: every level SIGNOFF PASS, own checks passed`, with every database byte for byte M1's and the hand-off views equal to M1's apart from the dates inside the GDS and SPEF files; `signoff run --release` gave SIGNOFF PASS at both levels. It is rebuilt from a fresh clone with `make signoff`, which took 1 h 25 min in M1 on 15 cores (the channel to its views 17 min, the top to GDS about 50 min while the channel's sign-off ran, the top's sign-off about 20 min, then the own checks and the views). One item stands in `signoff/pending`: the three nets of the stricter antenna deck, a 'tool:' row.
