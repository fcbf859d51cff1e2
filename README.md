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

The engine partition after placement (run r3): the path memories on the east edge and the
up-right, luma and colour memories on the west edge face the middle, where the lanes sit.

## Status

This is the trial netlist. Both levels are synthesized at full size and placed at 850 MHz; nothing
is routed yet, so the design is **not signed off**. The clock trees, scan chain stitching, routing,
GDS and the full sign-off runs come next. The open items with their figures are in
`signoff/pending`, and the runs that produced the figures below are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
FIGURES

## Building and testing

The repository needs the machine's `signoff` command (the project's sign-off, see `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator 5, OpenROAD and `python3` with NumPy (for the case generator and the reference model).

- `make ci` is the test command. It runs `signoff run --only lock,design,bench,mutants` at both
  levels, the engine's flow through global placement with the project's flow and floorplan checks,
  and `signoff run --early` on both levels. `.ci/run` installs what is missing and calls it.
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
