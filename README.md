# Orchha-DAS correlator

The correlation engine of a four-fiber distributed acoustic sensing interrogator, in IHP SG13G2 at 115 MHz. Each fiber delivers 8-bit I/Q at 5 MS/s. Every 512 samples, each channel correlates the last 1,024 samples against the 1,024-chip Frank code that modulates the laser (forward FFT, multiply by the conjugate code spectrum, inverse FFT) and returns a complex Rayleigh trace of 1,024 lags, 9.77 kHz per fiber. The design has two levels: the channel partition `das_channel` (two 512x16 raw buffers, two 512x32 frame banks, one shared radix-2 butterfly), hardened once and placed four times, and the top `das_top` (sample FIFO, NCO derotation, the 512x64 code-spectrum memory, trace merge, AXI4-Lite registers).

![das_top routed: four channel copies around the central column, u_code at its north end](runs/das_top_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the channel port budgets in `doc/budgets.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

Figures come from the runs named, recorded in `runs/`, at the commit given in the last section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| trace rate, slowest channel | at least 9,765 Hz | 9,765.6 Hz | bench `workload`, RTL |
| channel, setup at slow corner, 115 MHz, 5% OCV | slack not negative | +0.286 ns routed | S5 |
| channel, hold at fast corner | slack not negative | +0.053 ns routed | S5 |
| top, setup at slow corner | slack not negative | +0.076 ns routed | T4 |
| top, hold at fast corner | slack not negative | +0.062 ns routed | T4 |
| top, routing | no overflow, no violation | 0 overflow, 0 router violations; routing and drc checks pass | R4, T4 |
| flat timing, four instances | meets in every mode and corner | meets: worst port-group setup +1.817 ns, hold +0.128 ns; every path +0.173 / +0.062 ns | F2 |
| channel cells | about 17,000 (estimate) | 17,504 at `TWIDDLE_WIDTH` 12 | synthesis, S2 |
| top's own cells | about 11,000 (estimate) | 21,280 | synthesis, P2 |
| whole design | about 79,000 cells, 17 SRAMs | 91,296 cells, 17 SRAMs | synthesis, S2 and P2 |
| channel utilization | 56% | 56.0% at the first placement; outline fixed at RTL freeze, die 1266.72 x 956.34 um | S1, S5 |
| static drop | channel 2.0%, top 1.0% | channel 0.071%, top 0.156% (estimates: ideal supplies at every top-metal pin shape) | S5, T4 |
| sign-off | SIGNOFF PASS at both levels | channel: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks | S5, T4 |

`TWIDDLE_WIDTH` is 12: at 16 bits the channel had 18,751 cells and at 12 bits 17,541 at the first synthesis (17,504 now), the nearest to the estimate. The top's own logic is about twice its estimate, mostly the four NCOs with their tables (about 8,150 cells) and the 32-entry merge FIFO with its registered ports (about 7,070). The top's count is within the ceiling of the specification's limits (22,000).

## Status

Closed:
- RTL of both levels, every unit at full size, with RTL checks for frame-bank collisions, raw-buffer overwrites before the first stage reads them, and the 5-cycle code round trip.
- The reference model (`model/`) and the generated cases (`tests/cases/`).
- The self-checking top-level testbench: 10 runs, all passing on RTL, with mutants caught at both levels in `signoff` (channel 90.0% of all, 80.0% of control, S2).
- Constraints by level and mode, first channel port budgets, signoff configurations.
- The flow (Yosys and OpenROAD Tcl, one script per stage, checkpoints in `build/`): both levels through scan, clock trees, routing, two ECO rounds at the top on the sign-off corners' capacitance, fill, GDS, the channel's abstract views and the hand-off views (`make handoff`).
- Sign-off: `signoff` gives SIGNOFF PASS on the channel (S5, 29 checks) and on the top (T4, 30 checks), whose figures stand in `runs/signoff.csv`.
- Flat timing of all four channel instances on the signoff command's extractions of both levels, in both modes and corners (F2, PASS); the second channel budgets keep the first (budgets document, section Record).
- The project's own checks on the final databases: scan shift through every chain of both levels, four-state reset simulation, flat timing, hand-off views; all passed on S5 and T4.
- `make signoff` on a clone of commit f2746ab ended in `make signoff: every level SIGNOFF PASS, own checks passed` (`SIGNOFF PASS das_channel: 29 passed`, `SIGNOFF PASS das_top: 31 passed`, record included). Its build folder began empty on a fresh clone of commit 21c4f71 and every stage whose inputs changed since was rebuilt by content; the top's routed, ECO and final databases, netlist and DEF it built are byte for byte those of R4.

RTL freeze: the RTL of commit 153fa6e is frozen, and coverage runs in CI. Later RTL changes need a reason from a report, a review or a failing test. The channel outline is fixed at the frozen netlist's 56.0% utilization: core 1251.36 x 941.22 um, die 1266.72 x 956.34 um (1,211,415 um²).

Open:
- Scan chains of the top's own logic hold up to 331 flip-flops, against about 300 in the plan: 16 single-domain chains cannot hold 4,866 flip-flops at 300 (`signoff/pending`).
- The top's back-end scripts repeat parts of the channel's (route, finish, reports, the antenna repair loop), which the duplicates tool lists.
- The top's setup margin at sign-off is small (+0.076 ns, the merge buffer's read multiplexer into `beat_data`), and the flat design's worst path is +0.173 ns.
- The hand-off views are built by `make handoff` and not committed.

Open items of `signoff` stand in `signoff/pending`.

## Use

Tools the project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is sign-off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`, GNU make and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow scripts' platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` installs what it uses, then calls it) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make das_channel-place`, `make das_top-place` | the flow through placement, checkpoints in `build/<level>/` |
| `make das_channel-views` | the channel through routing, GDS and its abstract views |
| `make xcheck`, `make scan-check-das_channel`, `make flat-timing` | the project's own checks |
| `make signoff`, `make handoff` | every level to GDS and through `signoff`, then the own checks; the hand-off views in `build/handoff` |

`build/` is where every result goes; nothing in it is committed.

## Where the figures come from

The RTL of every figure above is that of commit 153fa6e, which later commits leave unchanged. S5 is the channel built by the flow of commit d231c6d with its outline fixed (the same figures as S2 to S4, flow of commit 7d62d83); R4 and T4 are the top built by the flow of commit 05cfd25 with the channel views of S5, and F2 flat timing of T4 and S5. Earlier top runs (R1 to R3, T1 to T3) are recorded in `runs/`. The bench figures are those of `make ci` on the commit that holds this file.
