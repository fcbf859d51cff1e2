# Stereo hole-fill disparity engine

This block fills the disoccluded holes that the passthrough warp of a mixed-reality headset leaves
in each eye view. Software writes a list of hole tiles (64 columns by 8 to 64 rows); the band
scheduler hands each tile to one of six engines, which runs semi-global matching over a
32-disparity window placed at the tile's background disparity and writes the other camera's colour
at the winning disparity into every hole pixel. The block is an AXI4 manager (128-bit data) towards
the NoC and an AHB-Lite subordinate for its registers. It is built on ASAP7 with RVT and LVT cells
only, at 850 MHz, as one engine partition (`sgm_engine`, three 64x256 and two 128x64 SRAMs) placed
six times in a shared top (`sgm_top`).

![Engine partition after placement](doc/images/engine_place.png)

The engine partition after placement (run r2; r3 differs only in the RTL fixes of commit 1fd4792).
The path memories on the east edge and the up-right, luma and colour memories on the west edge face
the middle, where the lanes sit.

## Status

This is the trial netlist. Both levels are synthesized at full size and placed at 850 MHz; nothing
is routed yet, so the design is **not signed off**. Closed so far: the function against the
reference model in every testbench run, the sustained throughput, the mutant bars, and the engine's
placed timing. Open: the engine's size (about five times the plan's estimate), the lane count
decision, the top's placed timing (the read data's route from the AXI strip to the read DMA and
the AXI port's reset synchronizer, which was not placed beside the pins), and everything from the
clock trees on (scan chain stitching, routing, GDS, power, IR drop and the full sign-off runs). The
open items with their figures are in `signoff/pending`, and the runs behind the figures below are
recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, six engines, 32-row tiles | at least 1,425 pixels a kcycle | 1,552.7 | bench run `test=workload`, sign-off of commit 1fd4792 |
| throughput with 8-row tiles (R-bound, reported) | none | 1,407.2 | bench run `test=thin`, same |
| testbench on the RTL, 12 runs | all pass | all pass at both levels | `signoff --only lock,design,bench,mutants`, commit 1fd4792 |
| mutants caught | 26 of 30 and 14 of 20 (control) | top 26 and 17, engine 29 and 19 | same |
| engine setup at SS after placement (850 MHz, 5% OCV, 35 ps) | WNS -59 ps or better | +81 ps, TNS 0 | r3, commit 1fd4792 |
| top setup at SS after placement, functional mode | WNS -59 ps or better | -172 ps, TNS -30.3 ns (missed) | r3, commit 1fd4792 |
| engine hold at FF after placement | repaired after the clock tree | -16 ps, not yet repaired | r3 |
| engine cells (synthesized) | 24,000 planned, 72,000 allowed | 122,967 (missed) | r3 |
| top's own cells (synthesized) | 12,000 planned, 36,000 allowed | 27,030 | r3 |
| partition utilization at start | 53% | 53% (engine 233.8 x 203.0 um) | r3 |
| flops behind clock gates, whole block | at least 95% | 98.84% | `make gated-flops` on r3 |
| SLVT instances | zero | zero in both synthesized netlists; placement repair draws on the same RVT and LVT cell list | `scripts/count_slvt` on r3 |
| clock insertion, top pin to any flop | at most 595 ps | not measured (no clock tree yet) | |
| idle standard-cell power | at most 15% of full load | not measured (no routed netlist yet) | |
| static IR drop | 1.0% engine, 1.5% top | not measured (not routed yet) | |
| DRC, LVS, routing, flat timing | sign-off | not run (not routed yet) | |

## Building and testing

The repository needs the machine's `signoff` command (the project's sign-off, see `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator 5, OpenROAD and `python3` with NumPy (for the case generator and the reference model).

- `make ci` is the test command. It runs `signoff run --only lock,design,bench,mutants` at both
  levels, the engine's flow through global placement with the project's flow and floorplan checks,
  and `signoff run --early` on both levels. `.ci/run` installs what is missing and calls it. From a
  clean clone with an empty HOME it took 41 minutes (commit de66075, two tool runs side by
  side at four threads each), set by the two mutant runs.
- `make` builds both levels to placement, the engine's placement-level abstract and the top's
  placement, under `build/`.
- `python3 tests/make_cases.py` regenerates the testbench's cases in `tests/cases/` from the
  reference model in `model/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sgm_pkg.sv` holds the lane count and buffer sizes |
| `sim/` | behavioural models of the two SRAMs for simulation |
| `model/` | bit-exact reference model of the function |
| `tb/`, `tests/` | self-checking top-level testbench and its generated cases |
| `flow/` | ORFS configuration and hooks for both levels, and the SDC of each level and mode |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks (flow, floorplan and scan, SLVT count) |
| `doc/` | specification, ports and registers, review table, integration notes |
| `runs/` | run table and records |
