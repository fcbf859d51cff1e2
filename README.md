# Stereo hole-fill disparity engine

This block fills the disoccluded holes that the passthrough warp of a mixed-reality headset leaves
in each eye view. Software writes a list of hole tiles (64 columns by 8 to 64 rows); the band
scheduler hands each tile to one of six engines, which runs semi-global matching over a
32-disparity window placed at the tile's background disparity and writes the other camera's colour
at the winning disparity into every hole pixel. The block is an AXI4 manager (128-bit data) towards
the NoC and an AHB-Lite subordinate for its registers. It is built on ASAP7 with RVT and LVT cells
only, at 850 MHz, as one engine partition (`sgm_engine`, three 64x256 and two 128x64 SRAMs) placed
six times in a shared top (`sgm_top`).

![Engine partition after its clock tree](doc/images/engine_cts.png)

The engine partition after its clock tree (run r4b, drawn by `scripts/layout_picture.py`). The memories
(grey) stand on the west and east edges with their pins facing the middle. Blue is the landing
buffers beside the south pins, green the line buffer, yellow the census, magenta the aggregation
beside the path memories and red the fill; white cells are the port block, the clock tree and the
repair and hold buffers.

## Status

The design is **not signed off**. The RTL is frozen (see below). The first full pass toward GDS
reached global routing on both levels and the top's second detailed routing iteration, and
stopped there:

- The engine's detailed router needs about 9 to 13 GB for every 10% of its first iteration at
  123,000 cells (run r4), which the machine's 48 GB cannot hold. A limit on glibc's arenas,
  jemalloc, a router without its maze log, two threads in place of eight and a 40 GB swap file did
  not change that. The engine is about five times the plan's cell estimate, and we take that size
  to be the root of it.
- The top's global route did not converge with the plan's 24 um hub, and converged with no
  overflow once the hub was 48 um (run r4). Its detailed routing was stopped in the second
  iteration (14,675 violations after the first) to land, and its GDS needs the engine's.
- The clock trees are far too long: 305 to 696 ps inside the engine (330 ps allowed) and up to
  1,705 ps at the top's registers (595 ps allowed), because the engine's gated branches are deep and
  the top waits for them.

So there is no routed database, GDS, full sign-off run, SPEF, IR drop, flat timing or idle power on
final netlists yet. What is closed: the function against the reference model in every testbench
run, the sustained throughput, coverage and the mutant bars (in CI), both levels' placed timing,
both levels' global routes, and the scan chains. The scan shift and four-state simulations passed
on the global-routed and placed databases, not yet on final netlists. Every open item stands in
`signoff/pending` with its figure, together with the testbench's known weaknesses, and the runs are
recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, six engines, 32-row tiles | at least 1,425 pixels a kcycle | 1,472.9 | bench run `test=workload`, `make ci` on commit b6201d3 |
| throughput with 8-row tiles (reported) | none | 1,405.2 (1,298.0 in another draw of the bench's seeds) | same |
| testbench on the RTL, 12 runs | all pass | all pass at both levels | `make ci`, commit b6201d3 |
| coverage, lines and branches | 90% each | top 99.91% and 99.90%, engine 100% and 100% | same |
| mutants caught | 26 of 30 and 14 of 20 (control) | top 28 and 17, engine 30 and 19 | same |
| engine setup at SS after placement (5% OCV, 35 ps) | WNS -59 ps or better | +81 ps, TNS 0 | r3, commit 1fd4792 |
| top setup at SS after placement, functional mode | WNS -59 ps or better | +6.9 ps, TNS 0; hold +17.4 ps | r4t, commit 8cdcf7e |
| engine after the clock tree, flow's figures | setup and hold met | setup +13.7 ps, hold +6.8 ps (15 ps margin not reached) | r4b, commit 037b34c |
| engine global route | no overflow | 0 overflow, 1,042,112 um | r4b, commit 037b34c |
| engine detailed route | clean | not run to the end (memory) | r4, attempts 1 to 8, commit 037b34c |
| top global route | no overflow | 0 with a 48 um hub (30,062 and not converging with 24 um) | r4, commits be2d15e (48 um) and 037b34c (24 um) |
| top detailed route | clean | stopped in the second iteration, 10,914 violations at 30% | r4, commit be2d15e |
| engine clock tree, clock pin to any flop | at most 330 ps derated at SS | 305 (FF) to 696 ps (SS); views 459 to 507 ps at SS (missed) | r4b, commit 037b34c, placement parasitics |
| clock insertion, top pin to any flop | at most 595 ps | up to 1,705 ps at the top's own registers (missed) | r4 top clock tree with the 24 um hub, commit 037b34c, placement parasitics |
| engine cells (synthesized) | 24,000 planned, 72,000 allowed | 122,967 (missed) | r3, commit 1fd4792 (engine RTL unchanged since) |
| top's own cells (synthesized) | 12,000 planned, 36,000 allowed (1.5 x the locked 24,000) | 27,756 (met; by unit in `runs/r4-top-cells-by-unit.rst`) | r4, commit 037b34c |
| partition utilization at start | 53% | 53.06% (engine 233.76 x 202.957 um) | `scripts/partition_check.tcl` on r3 (commit 1fd4792) |
| plain channels | at most 12 um | 9.98 and 10.03 um between engines, 2.16 um between SRAMs | same |
| flops behind clock gates, whole block | at least 95% | 98.84% | `make gated-flops` on r3, commit 1fd4792 |
| SLVT instances | zero | zero in the engine's global-routed database (142,433 instances) and the top's clock-tree database (39,541) | r4, commits 037b34c (engine) and be2d15e (top), a count of masters |
| idle standard-cell power | at most 15% of full load | 18.9% (missed; estimate from RTL activity on r3's placed netlists) | `scripts/idle_power` on r3 (commit 1fd4792) |
| static IR drop | 1.0% engine, 1.5% top | not measured (not routed) | |
| flat timing across the hierarchy | met | not run on final netlists; on r3's placed netlists functional setup -207 ps at SS | `scripts/flat_timing.tcl` on r3 (commit 1fd4792) |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not run (not routed) | |

## RTL freeze

The RTL is frozen at commit 8cdcf7e; later RTL changes need a reason from a report, a review or a
failing test. The outlines at freeze, from the synthesized area at 53% and the engines' size, are:

| level | die (um) | core (um) |
|---|---|---|
| `sgm_engine` | 233.76 x 202.957 | 1.08, 1.08 to 232.632, 201.69 |
| `sgm_top` | 729.432 x 471.42 (1.55:1) | 4.05, 4.05 to 725.382, 467.37 |

The top's height includes the 48 um hub that its global route needed (run r4).

## Building and testing

The repository needs the machine's `signoff` command (the project's sign-off, see `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, OpenROAD and OpenSTA, and `python3` with NumPy (for the case generator and the
reference model).

- `make ci` is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants` at
  both levels, the engine's flow through global placement with the project's flow and floorplan
  checks and the trace of its scan chains (`scripts/scan_chains`), and `signoff run --early` on both
  levels. `.ci/run` installs what is missing and calls it.
  From a clean clone with an empty HOME it took 65 minutes (commit b6201d3), set by the two mutant
  runs and the engine's synthesis and placement.
- `make` builds both levels to GDS and the engine's views for the top, under `build/`. The engine's
  detailed routing does not fit in 48 GB (see Status).
- `make signoff` runs the sign-off command in full on both levels and the project's own checks:
  flat timing, clock insertion, idle power, partition and channels, scan chain descriptions, scan
  shift and four-state simulations, gated flops, SLVT count and the floorplan check.
- `python3 tests/make_cases.py` regenerates the testbench's cases in `tests/cases/` from the
  reference model in `model/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sgm_pkg.sv` holds the lane count and buffer sizes |
| `sim/` | behavioural models of the two SRAMs for simulation |
| `model/` | bit-exact reference model of the function |
| `tb/`, `tests/` | self-checking top-level testbench and its generated cases; `tb/scan` and `tb/four_state` for the own checks |
| `flow/` | ORFS configuration and hooks for both levels by stage, and the SDC of each level and mode |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, ports and registers, review table, integration notes |
| `runs/` | run table and records |
