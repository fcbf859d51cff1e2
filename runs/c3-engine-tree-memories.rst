Engine clock tree on r8's placement: split gates and the memories' clock pins (runs c3 to c6)
============================================================================================

Run r8's engine tree, built with r7's settings, reached its flops 323.3 to 472.8 ps after the
clock pin at SS (330 ps allowed) and needed 2,751 hold cells, most of them at the path memories'
write data, because the tree builder put the five memories on a macro tree of their own, clocked
after the registers that write them. Four clock tree runs on a copy of r8's placed engine
(``3_place.odb``) tried two changes, each with only the clock tree step and power recovery off::

   make BUILD=build/r8 NUM_CORES=3 FLOW_VARIANT=c4 SGM_RECOVER_POWER=0 engine-back-flow-do-cts

The trees were read with ``scripts/clock_tree_report.tcl`` (one session a corner, clock wires on
M5) and the timing with ``scripts/report_timing.tcl``. Hold cells are counted in the database by
the resizer's names (``holdN``). The resizer's own line (RSZ-0032) counts insertions, and an
insertion can be a chain: c6's 363 insertions are 2,467 cells. The tree report had counted every
instance whose name began with ``hold``, scan flops such as ``hold_cost[3]`` among them, and now
counts only ``holdN``.

The two changes
---------------

``flow/split_gates.tcl``, sourced by ``flow/pre_cts.tcl``:

- **Gates split by location.** A clock gate whose flops are more than 64 or span more than 30 um
  is halved along its longer side until each group fits, and each group gets a copy of the gate on
  the same clock, enable and test enable. The census gates of 744 and 792 flops (70 by 40 um)
  became 16 gates each. A first attempt split the port gates at the clock pin too, and the tree
  builder stopped on an assertion in its sink clustering of the 13 gates on ``clk``
  (``SinkClustering::findBestMatching``); the root and port gates are kept whole since.
- **Memories off the macro tree.** The memories' clock pins are taken off their net before the
  tree and hung on a leaf of that net's tree afterwards (``sgm_attach_memory_clocks`` in
  ``flow/post_cts.tcl``). Runs c3 and c4 took the nearest leaf of the net's gate tree
  (``clkbuf_leaf_N_engine_clk``), c5 the nearest leaf of its register tree
  (``clkbuf_leaf_N_engine_clk_regs``), and c6 a copy of that register leaf placed beside the pin
  on the leaf's own input.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - r8 (r7 settings)
     - c3: split, memories on gate leaves
     - c4: memories on gate leaves
     - c5: memories on register leaves
     - c6: copies of register leaves
   * - clock gates
     - 153
     - 446 (80 split, 293 copies)
     - 153
     - 153
     - 153
   * - flops behind two gates, arrival
     - 323.3 to 472.8 ps (all flops)
     - 362.7 to 490.4 ps
     - 391.6 to 474.3 ps
     - 321.6 ps to 490.2 ps at a memory
     - 376.3 to 465.9 ps
   * - slowest branch without delay buffers
     -
     - 404.5 ps
     - 416.8 ps
     -
     - 416.8 ps
   * - the memories' arrival
     - macro tree
     - not read
     - from 261.8 ps
     - up to 490.2 ps
     - up to 465.9 ps
   * - delay buffers
     -
     - 63
     - 52
     - 52
     - 52
   * - stages, deepest flop
     - 10 to 17
     - 16
     - 16
     - 16
     - 16
   * - setup after repair
     - +3.31 ps
     - +7.18 ps
     - +5.04 ps
     - +7.67 ps
     - +12.60 ps
   * - hold after repair
     - +15.00 ps
     - +15.01 ps
     - +15.00 ps
     - -18.37 ps (RSZ-0064)
     - +15.00 ps
   * - hold cells
     - 2,751
     - 1,427
     - 884
     - 2,919
     - 2,467

What the runs show:

- Splitting the gates shortened the slowest branch without delay buffers from 430.8 ps (r7's
  reading in run c1) to 404.5 ps, but each copy became one more sink of the root gate's tree,
  whose leaves then spanned up to 107 um, and the builder still put two buffer levels below each
  copy of 64 flops. It balanced every branch to the new slowest and padded past it, to 490.4 ps.
  The engine keeps its gates whole (``SGM_SPLIT_GATES = 0`` in ``flow/engine_backend.mk``); the
  script stays on for the top, whose AXI gate spans the strip and the hub.
- On the gate tree's leaves the memories are clocked about 150 ps before their flops. The
  registers that write a memory then launch after it captures, which covers the memory's hold
  requirement at every corner, and the repair closed setup at +5.04 ps. On the register tree's
  leaves the memories took a stub of 20 to 65 um each and came up to 170 ps after the registers
  at FF, which left hold at -18.4 ps at the line buffer memory's write data (c5); copies of those
  leaves beside the pins (c6) closed hold with 2,467 cells. The flow now takes the gate tree's
  leaves, as c4 did.
- None of the four meets 330 ps or 9 stages. The port registers and the wake flops beside the pin
  are still padded to the gated flops' arrival (14 and 16 stages), and the gated flops arrive at
  391.6 ps or later. This is the second of the plan's approaches that has missed: run c1a held
  the gates at the pin (502.1 ps), and run c3 split them (490.4 ps). The next one is a trunk of
  our own from the root gate to the gate clusters, as the top has along the hub, with the builder
  growing only the gated nets (``-clk_nets``) so that it pads no branch.

Not run: routing or sign-off of any of these trees; TT and FF were read for c3 and c6 only.
