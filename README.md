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
(+27.8 ps, TNS 0, 354 hold buffers), global route without overflow and detailed route, which left
3 spacing violations at memory pins after 64 iterations. The router's memory peaked at 27.9 GB.
The earlier stops of the route came from a wrong projection: the router keeps each window's data
until its batch of windows ends, so its memory climbs over the first quarter of the first iteration
and then levels off, and the memory watch now projects that peak (record `runs/r7-back-end.rst`).
The routed engine has its GDS, its views for the top from the final database, and a first
`signoff run` in full, stopped after 2 h 38 min with its DRC unfinished (figures below). The top of the same
commit went through its tree (setup -591 ps on the result merge), global route without overflow
and a clean detailed route, then its final report and its GDS with the engines merged (no SLVT,
4.19% LVT); `signoff run` has not run at the top. Every open item stands in `signoff/pending` with its figure.

Synthesis now maps with ABC's `&nf` mapper (run s2, record `runs/s2-engine-polarity.rst`). By the
size check's own count (buffers and ties aside), the engine falls from 72,223 to 60,506 cells and
the top's own logic from 37,723 to 33,474, both under their bars. Setup at synthesis (SS, no
wires) moves from +129.1 to +153.4 ps in the engine and from +136.9 to +83.3 ps in the top.
No layout of these netlists exists yet.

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
| engine detailed route | clean | 3 metal spacing violations at memory pins after 64 iterations, router's peak 27.9 GB (the earlier stops at 10% came from a wrong projection) | r7, commit e6ca0f5 |
| top global route | no overflow | 0 overflow, 769,899 um | r7, commit e6ca0f5 |
| top detailed route | clean | 0 violations after seven iterations (peak 16.4 GB, 686,410 um) | r7, commit e6ca0f5 |
| engine clock tree, clock pin to any flop | at most 330 ps derated at SS | 298.4 to 485.0 ps at SS, 9 to 17 stages, 44 delay buffers (missed) | r7, commit e6ca0f5, placement parasitics |
| clock insertion, top pin to any flop | at most 595 ps | 803.9 to 1,270.8 ps at SS at the top's own registers, about 530 ps at the engine pins (missed) | r7 top after its tree, commit e6ca0f5, placement parasitics and the engine views of r7's tree |
| engine cells (synthesized, size check's count) | 24,000 planned, 72,000 allowed | 72,223 (76,020 in all, 16,627 flops; missed); 60,506 with the `&nf` mapper | r7, commit e6ca0f5; s2 |
| top's own cells (synthesized, size check's count) | 12,000 planned, 36,000 allowed (1.5 x the locked 24,000) | 37,723 (40,099 in all, 8,348 flops; missed); 33,474 with the `&nf` mapper on the same RTL; 33,132 (35,118 in all, 8,689 flops) with the hub's result registers and the read DMA's shift FIFOs, mapped without `&nf` (by unit in `runs/t8-top-hub.rst`) | r7 and t7, commit e6ca0f5; s2; t8, commit 3564ccf |
| partition utilization at start | 53% | 52.97% at the start, 56.43% routed (engine 228.690 x 142.830 um); top aspect 1.92:1 against 1.6:1 (missed) | r7, commit e6ca0f5, `scripts/partition_check.tcl` on the routed engine and the placed top |
| plain channels | at most 12 um | 9.97 to 10.01 um between engines, none in the engine | same |
| flops behind clock gates, whole block | at least 95% | 98.84% | `make gated-flops` on r3, commit 1fd4792 |
| SLVT instances | zero | zero in the final netlists of both levels (engine 80,170 cells, 2.66% LVT; top 46,821, 4.19% LVT) and the synthesized engine | r7, commit e6ca0f5, `scripts/count_slvt` |
| scan shift through every chain | every chain passes | engine 4 of 4 chains (16,606 flops) on its final netlist; the top not run (not routed) | r7, commit e6ca0f5, `scripts/scan_shift_sim` |
| idle standard-cell power | at most 15% of full load | 18.9% (missed; estimate from RTL activity on r3's placed netlists) | `scripts/idle_power` on r3 (commit 1fd4792) |
| static IR drop | 1.0% engine, 1.5% top | engine: the sign-off's grid check passes, its ir check did not report; top: not judged (the flow's own analysis reads 143%, not explained) | r7, commit e6ca0f5 |
| flat timing across the hierarchy | met | not run on final netlists; on r3's placed netlists functional setup -207 ps at SS | `scripts/flat_timing.tcl` on r3 (commit 1fd4792) |
| engine setup and hold, routed, sign-off's slack check | met at SS, TT and FF in both modes | setup in func at SS -6.1 ps on 4 of 34,253 endpoints (missed); hold and shift met | r7, commit e6ca0f5, `signoff run` on the routed engine |
| engine slew and capacitance | within Liberty and the SDC | 108 scan enable pins over 320 ps at SS, worst 364 ps (missed) | same |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | engine, stopped after 2 h 38 min: LVS, grid, equivalence, crossings, parasitics, corners, bench, coverage, clocks, constraints and macros pass; slack, electrical, routing (3 spacing) and structure fail, size and rtl open; DRC (40 of 69 windows read), mutants, gatesim, power and ir did not report; top: not run (GDS exists) | same |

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
- `make handoff` writes the views for chip integration from the final databases (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels, the scan chain
  descriptions and the cell-list pair) into `build/handoff`, and `make handoff-check` reads them
  back: the top timed with the engine's models against both netlists flat, and each LEF placed by
  the floorplanner. The document Integration notes describes them.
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
