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

The engine partition after its clock tree (run r7, commit e6ca0f5, drawn by
`scripts/layout_picture.py` and converted to PNG). The path memories (grey, right) are stacked on the
east edge with their pins facing the middle, and the luma and colour memories stand at the west
edge's interface end. Blue is the landing buffers, green the line buffer, yellow the census, magenta
the aggregation beside the path memories and red the fill; white cells are the port block, the
clock tree and the repair and hold buffers.

## Status

The design is **not signed off**, and its RTL is not frozen: the freeze of the first pass was
withdrawn for the storage rework. The first full pass (runs r3 and r4, 8 lanes) stopped before
detailed routing, with an engine of 122,967 cells whose router did not fit in the machine's 48 GB.
The engine has since been reworked at four lanes so that its streams land in its SRAMs:

- Colour beats pass an 8-beat skid into the colour memory, which now covers the NoC latency, and
  the colour credit is bounded by both the skid and the memory's free beats. Results leave as
  4-beat bursts (64 bytes, AWLEN 3) from an 8-beat buffer.
- Luma is read one beat a burst in the order the line buffer first uses it, into a 16-beat pool,
  and the line buffer takes its bytes straight from the pool.
- The census keeps one bank a row and short step queues; the port registers sit behind gates of
  their own, and each engine's root gate shows in STATUS (CLOCK_ON).

The reworked engine synthesized to 94,838 cells and 16,813 flops (run r5), down from 122,967 and
29,302. Run r6 took that engine through its clock tree and global route (no overflow), and stopped
its detailed route a tenth of the way into the first iteration, where the router held 11.7 GB and
would have reached about 84 GB (record `runs/r6-back-end.rst`). The same run found three faults
in the RTL, each fixed since on its own branch and merged in commit e6ca0f5:

- The line buffer's owner search missed setup by 856 ps at placement. It now takes two registered
  stages with an issue stage ahead of the memory port, and the engine placed at +76.9 ps on that
  change alone (run lb3).
- The engine was above the sign-off's 72,000 cells. Byte reads shared by view in the luma pool,
  lane-local history reads in the census and shared gates in the fill bring the merged engine to
  76,020 cells and 16,627 flops (run r7), still above the bar.
- The top's own logic was 77,023 cells, most of it twelve copies of the read DMA's luma order
  search, which also missed setup by 3.27 ns. One shared step unit and pick bring it to 40,099
  cells with +137 ps at synthesis (run t7), also still above its bar of 36,000.

Run r7 took the merged engine (commit e6ca0f5) through placement (+19.6 ps), its clock tree
(+27.8 ps, TNS 0, 354 hold buffers) and global route without overflow, and its memory watch then
stopped the detailed route at 9.6 GB a tenth of the way into the first iteration, about 72 GB
projected against the machine's 48 GB (record `runs/r7-back-end.rst`). The router's growth falls
with the design but would have to halve again, and its cause is not found. No database of either
level has been routed, so there is no GDS and `signoff run` has not run in full at either level.
Every open item stands in `signoff/pending` with its figure.

Run t8 (commit 3564ccf) registers each engine's result port in the hub before the merge's
arbitration, one beat deep with the engine's `out_ready` from a flop, and brings the top's own
logic to 35,118 cells (33,132 by the sign-off's size check) with shift FIFOs for the read DMA's tags
and luma cursors and a smaller luma order state. Placed with r7's engine views, the top misses
setup by 69.07 ps (record `runs/t8-top-hub.rst`).

Rows from runs r3 and r4 are figures of the first pass's design at eight lanes, before the storage
rework.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, six engines, 32-row tiles | at least 713 pixels a kcycle (four lanes) | 722.2 (FIGURE of the sign-off's bench; 721 on commit e6ca0f5) | top's function sign-off on commit 3564ccf (run t8) |
| throughput with 8-row tiles (reported) | none | 648.8 | bench run `test=thin`, same |
| testbench on the RTL, 12 runs | all pass | 12 pass at the top on commit 4066654 (43 s together); 12 pass at both levels on commit e6ca0f5 | run t8; `make ci` from a clean clone of commit e6ca0f5 |
| coverage and mutants | 90% each; 26 of 30 and 14 of 20 | top lines 100%, branches 99.9%, 27 of 30 and 15 of 20 on commit 4066654 (25 of 30 on commit 3564ccf); engine lines 100%, branches 100%, 28 of 30 and 19 of 20 on commit e6ca0f5 (survivors listed in `signoff/pending`) | run t8; `make ci` on commit e6ca0f5 |
| engine setup at SS after placement (5% OCV, 35 ps) | WNS -59 ps or better | +19.64 ps, TNS 0 (-855.85 ps before the line buffer's fix, r6 on commit 7f0d3a2) | r7, commit e6ca0f5 |
| top setup at SS after placement, functional mode | WNS -59 ps or better | -69.07 ps, TNS -6,135 ps, the read DMA's luma step, and -38.16 ps in the merge's arbitration (missed); -841.29 ps before the result registers (r7); first pass +6.9 ps | t8, commit 3564ccf, engine views of r7's tree; r7, commit e6ca0f5; r4t, commit 8cdcf7e |
| engine after the clock tree, flow's figures | setup and hold met | setup +27.77 ps, hold +15.00 ps, TNS 0, 354 hold buffers (power recovery left out) | r7, commit e6ca0f5 |
| engine global route | no overflow | 0 overflow, 570,242 um | r7, commit e6ca0f5 |
| engine detailed route | clean | stopped by the memory watch at 10% of the first iteration, 9.6 GB held, about 72 GB projected (r6: 11.7 GB, about 84 GB) | r7, commit e6ca0f5; r6, commit 7f0d3a2 |
| top global route | no overflow | 0 with a 48 um hub (30,062 and not converging with 24 um) | r4, commits be2d15e (48 um) and 037b34c (24 um) |
| top detailed route | clean | stopped in the second iteration, 10,914 violations at 30% | r4, commit be2d15e |
| engine clock tree, clock pin to any flop | at most 330 ps derated at SS | 298.4 to 485.0 ps at SS, 9 to 17 stages, 44 delay buffers (missed) | r7, commit e6ca0f5, placement parasitics |
| clock insertion, top pin to any flop | at most 595 ps | up to 1,705 ps at the top's own registers (missed) | r4 top clock tree with the 24 um hub, commit 037b34c, placement parasitics |
| engine cells (synthesized) | 24,000 planned, 72,000 allowed | 76,020 and 16,627 flops at four lanes (missed); 76,887 on the size branch alone (by unit in `runs/s1-engine-size.rst`); 94,838 at four and 103,593 at eight lanes before the size changes | r7, commit e6ca0f5; s1, commit da8dd04; r5 and r5l8, commit e423c6e |
| top's own cells (synthesized) | 12,000 planned, 36,000 allowed (1.5 x the locked 24,000) | 35,118 and 8,689 flops, 33,132 by the sign-off's size check (met; 40,099 in t7, 77,023 before the read DMA's luma logic was shared; by unit in `runs/t8-top-hub.rst`) | t8, commit 3564ccf |
| partition utilization at start | 53% | 53% (engine 228.690 x 142.830 um, from the flow's floorplan report) | r7, commit e6ca0f5; `scripts/partition_check.tcl` not run on it |
| plain channels | at most 12 um | 9.98 and 10.03 um between engines, 2.16 um between SRAMs | same |
| flops behind clock gates, whole block | at least 95% | 98.84% | `make gated-flops` on r3, commit 1fd4792 |
| SLVT instances | zero | zero in the engine's global-routed database (142,433 instances) and the top's clock-tree database (39,541) | r4, commits 037b34c (engine) and be2d15e (top), a count of masters |
| idle standard-cell power | at most 15% of full load | 18.9% (missed; estimate from RTL activity on r3's placed netlists) | `scripts/idle_power` on r3 (commit 1fd4792) |
| static IR drop | 1.0% engine, 1.5% top | not measured (not routed) | |
| flat timing across the hierarchy | met | not run on final netlists; on r3's placed netlists functional setup -207 ps at SS | `scripts/flat_timing.tcl` on r3 (commit 1fd4792) |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not run (not routed) | |

## RTL freeze

The freeze declared at commit 8cdcf7e is withdrawn: the storage rework changed the engine's RTL.
The outlines now follow from the reworked synthesis (the engine's height from its path memory
stack, its width from 53% of its synthesized area, and the top's outline from the engine's, see the
specification's section Outlines), and they are fixed again when the reworked engine has been
through its full pass.

## Building and testing

The repository needs the machine's `signoff` command (the project's sign-off, see `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, OpenROAD and OpenSTA, and `python3` with NumPy (for the case generator and the
reference model).

- `make ci` is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants` at
  both levels, the engine's flow through global placement with the project's flow and floorplan
  checks and the trace of its scan chains (`scripts/scan_chains`), and `signoff run --early` on both
  levels. `.ci/run` installs what is missing and calls it.
  The function sign-off of the two levels runs side by side. From a clean clone with an empty
  HOME, `make ci` passed on commit e6ca0f5 in 98 minutes, on a machine that was also running an
  engine flow at seven threads; the bench build and the mutants take most of it, well over the
  20 minutes aimed at.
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
