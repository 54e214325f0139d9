# Orchha-DAS correlator

The correlation engine of a four-fiber distributed acoustic sensing interrogator, in IHP SG13G2 at 115 MHz. Each fiber delivers 8-bit I/Q at 5 MS/s. Every 512 samples, each channel correlates the last 1,024 samples against the 1,024-chip Frank code that modulates the laser (forward FFT, multiply by the conjugate code spectrum, inverse FFT) and returns a complex Rayleigh trace of 1,024 lags, 9.77 kHz per fiber. The design has two levels: the channel partition `das_channel` (two 512x16 raw buffers, two 512x32 frame banks, one shared radix-2 butterfly), hardened once and placed four times, and the top `das_top` (sample FIFO, NCO derotation, the 512x64 code-spectrum memory, trace merge, AXI4-Lite registers).

![das_top placed: four channel copies around the central column, u_code at its north end](runs/das_top_placed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the channel port budgets in `doc/budgets.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

Figures come from the runs named, recorded in `runs/`, at the commit given in the last section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| trace rate, slowest channel | at least 9,765 Hz | 9,765.6 Hz | bench `workload`, RTL |
| channel, setup at slow corner, 115 MHz, 5% OCV | slack not negative | +0.286 ns routed | S2 |
| channel, hold at fast corner | slack not negative | +0.053 ns routed | S2 |
| top, setup at slow corner | slack not negative | +0.54 ns placed, +0.44 ns at global route (estimate: channel views of S1, wire estimates) | P2 |
| top, global route overflow | none | 0 on every layer | P2 |
| top, after the clock tree | slack not negative | setup -0.08 ns, hold +0.09 ns func and -0.19 ns shift (estimate: placement parasitics) | C1 |
| flat timing, four instances | meets in every mode and corner | not run on routed views | |
| channel cells | about 17,000 (estimate) | 17,504 at `TWIDDLE_WIDTH` 12 | synthesis, S2 |
| top's own cells | about 11,000 (estimate) | 21,280 | synthesis, P2 |
| whole design | about 79,000 cells, 17 SRAMs | 91,296 cells, 17 SRAMs | synthesis, S2 and P2 |
| channel utilization | 56% | 55.99% on the globally placed database | S1, S2 |
| static drop | channel 2.0%, top 1.0% | channel 0.071% (estimate, fed at every TopMetal1 strap); top not run | S2 |
| sign-off | SIGNOFF PASS at both levels | channel: SIGNOFF PASS with the first-version budgets; top: not run | S3 |

`TWIDDLE_WIDTH` is 12: at 16 bits the channel had 18,751 cells and at 12 bits 17,541 at the first synthesis (17,504 now), the nearest to the estimate. The top's own logic is about twice its estimate, mostly the four NCOs with their tables (about 8,150 cells) and the 32-entry merge FIFO with its registered ports (about 7,070). The top's count is within the ceiling of the specification's limits (22,000).

## Status

Closed:
- RTL of both levels, every unit at full size, with RTL checks for frame-bank collisions, raw-buffer overwrites before the first stage reads them, and the 5-cycle code round trip.
- The reference model (`model/`) and the generated cases (`tests/cases/`).
- The self-checking top-level testbench: 10 runs, all passing on RTL, with mutants caught at both levels in `signoff` (channel 90.0% of all, 80.0% of control, S2).
- Constraints by level and mode, first channel port budgets, signoff configurations.
- The flow (Yosys and OpenROAD Tcl, one script per stage, checkpoints in `build/`): the channel through routing, fill, GDS and its abstract views; the top through global routing with no overflow.
- The project's own checks: floorplan, scan shift through every chain, four-state reset simulation, flat timing (run on placed databases with estimated parasitics only).

Open:
- The channel gives SIGNOFF PASS (S3) with the first-version port budgets; the rebudget after flat timing is still to come, so this is not yet the sign-off that the requirements ask for.
- The top has its clock tree (C1: setup -0.08 ns at the channels' reset pins, shift-mode hold -0.19 ns, both unrepaired); its routing stalled in the incremental global route after repair, and its detailed routing, GDS and sign-off are not done.
- SR-5 at the top: capture paths between `clk_axi` and `clk_core` are constrained in the shift mode but timed only once the top is routed.
- Flat timing with extracted parasitics, the rebudget of the channel ports, power and static drop of the top, RTL freeze.
- `make signoff`, which rebuilds every level from a clean checkout to GDS and runs the whole sign-off and the project's own checks, is not written yet; the hand-off views are built for the channel but not committed.
- Scan chains of the top's own logic hold up to 331 flip-flops, against about 300 in the plan: 16 single-domain chains cannot hold 4,866 flip-flops at 300.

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

`build/` is where every result goes; nothing in it is committed.

## Where the figures come from

The RTL of every figure above is that of commit 153fa6e, which later commits leave unchanged. S2 and S3 are the channel built by the flow of commit 7d62d83 (S3 is the run that recorded `runs/signoff.csv`), and P2 the top placed and routed by the flow of commit bd4e8ba with the channel views of S1. The bench figures are those of `make ci` on the commit that holds this file.
