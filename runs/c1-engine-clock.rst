Engine clock tree on r7's placement (run c1a)
=============================================

The engine's tree of run r7 (commit e6ca0f5) reaches its flops 298.4 to 485.0 ps after the clock
pin at SS, through up to 17 stages, against the specification's 330 ps and 9 stages. We read that
tree branch by branch and built one more tree on a copy of r7's placed engine (``3_place.odb`` and
``3_place.sdc``), with only the clock tree step:

::

   make NUM_CORES=3 FLOW_VARIANT=c1a SGM_RECOVER_POWER=0 engine-back-flow-do-cts

Both trees were measured with ``scripts/clock_tree_report.tcl``, now run in one session a corner
(``make engine-tree-report`` loops over SS, TT and FF), with placement parasitics and clock wires
on M5. The report now also gives the clock slew at every register clock pin, the rise arrival by
branch, and the slowest branches cell by cell. It counts delay buffers under hierarchical names too,
so r7's tree holds 59 of them, not the 44 given before.

Where r7's insertion comes from
-------------------------------

The slowest branch that holds no delay buffer ends at 430.8 ps, in a census gate of 792 flops::

   clkbuf_0_clk                      BUFx24    63.9  span  17.5 um  at (113.9, 38.1)
   clkbuf_1_1__f_clk                 BUFx24    94.8  span  61.1 um  at (130.1, 38.1)
   u_root_gate/u_icg                 ICGx2    137.4  span   7.6 um  at (106.1, 71.5)
   clkbuf_0_engine_clk               BUFx24   175.0  span  64.7 um
   clkbuf_1_0__f_engine_clk          BUFx24   210.8  span  83.4 um
   clkbuf_leaf_0_engine_clk          BUFx24   273.1  span  62.9 um
   u_census/_31791_                  ICGx2    307.3
   clkbuf_0_u_census\/_17528_        BUFx24   337.9  span  27.1 um
   clkbuf_1_1__f_u_census\/_17528_   BUFx24   377.9  span  69.5 um, fanout 14
   clkbuf_leaf_22_u_census\/_17528_  BUFx24   425.6  fanout 30

Three things add up to it:

- The tree builder moves every clock gate to the middle of its sinks. ``flow/pre_cts.tcl`` puts the
  root gate on the pin at (114.3, 0), but the builder took it to (106.1, 71.5), the centre of the
  die, and put two buffers ahead of it. The port gates went to their registers at the interface
  edge. The pin to the root gate's output takes 137 ps.
- From the root gate, three buffer levels reach the unit gates over nets of 63 to 83 um (136 ps),
  and the largest gates (the census's 744 and 792 flops, spread over about 70 by 40 um) need three
  more levels below the gate (118 ps).
- The builder then balances every branch to about 475 ps, 45 to 55 ps above the slowest natural
  branch, with chains of BUFx24 delay buffers of about 25 ps each. The 9 wake flops sit behind 14
  of them and the 468 port registers behind 5, which makes 17 and 16 stages. The same balancing put
  3 delay buffers into the census gates' own branches, so the slowest flop reads 485.0 ps.

The change tried
----------------

Run c1a held the root gate on the pin and the three port gates beside it (placed, legalized and
set FIRM before the tree), so that the builder could not move them. The tool's own lines::

   Clock gate u_root_gate/u_icg held at the clock pin, at 113832 1080.
   [INFO CTS-0036]  inserted 72 delay buffers
   [INFO RSZ-0032] Inserted 877 hold buffers.
   worst slack max 5.02
   worst slack min 15.00
   tns max 0.00

The gates stayed on the pin, but the builder still put two buffers between the pin and the gates,
4.6 um apart. The 72 um run to the die's centre now follows the root gate, whose output takes 64 ps
to the first trunk buffer, so the slowest natural branch grew to 446.9 ps. The port gates, now
clocked about 70 ps after the pin, wait behind 12 delay buffers each, and the out port's registers
became the slowest flops.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r7 (gates free)
     - c1a (pin gates held)
   * - stages, gated and root-gate flops (16,129)
     - at most 9
     - 9 to 13
     - 9 to 13
   * - stages, port registers (468)
     - at most 9
     - 16
     - 17 to 18
   * - stages, wake flops (9)
     - at most 9
     - 17
     - 19
   * - insertion at SS, rise
     - at most 330 ps
     - 298.4 to 485.0 ps
     - 314.0 to 502.1 ps
   * - insertion at SS, fall (largest)
     -
     - 540.7 ps
     - 586.4 ps
   * - insertion at FF, rise
     -
     - 185.4 to 304.7 ps
     - 190.1 to 307.4 ps
   * - slowest branch without delay buffers, SS
     -
     - 430.8 ps
     - 446.9 ps
   * - skew, SS and FF
     -
     - 186.6 and 119.3 ps
     - 188.2 and 117.2 ps
   * - delay buffers inserted, left in the tree
     -
     - 67, 59
     - 72, 64
   * - clock slew at register clock pins, TT (worst)
     - at most 60 ps
     - 41.8 ps, none over
     - 41.7 ps, none over
   * - setup and hold after the tree's repair
     - met
     - +27.77 and +15.00 ps, TNS 0
     - +5.02 and +15.00 ps, TNS 0
   * - hold buffers inserted after the tree
     -
     - 354
     - 877

Run c1a is worse on every figure, so the flow keeps r7's settings, and ``flow/pre_cts.tcl`` now
says that the builder moves the root gate. A first attempt of c1a ran with power recovery and was
stopped during it; the figures above come from the second attempt, without it, as r7 ran.

What the next placement needs
-----------------------------

The 330 ps cannot be met on this placement with the tree builder's balancing. Its slowest natural
branch is 430.8 ps, and every other branch is padded up to it and a little past it. To come under
330 ps, the next pass needs the following:

- Compact gated groups. A gate's flops should lie within about 30 um, so that one or two levels
  reach them below the gate. The census gates of 744 and 792 flops should be split into gates of 32
  to 64 flops by location (cloned gates on the same enable), or the census placed in a fence.
- A short trunk from the pin to the gates. On a die 228.7 um wide with the pin in the middle of the
  long edge, the farthest gates are about 250 um away, and three trunk levels already take 136 ps.
  Placing the gated units nearer the interface edge, or a narrower and taller outline, would shorten it.
- Ungated branches that need less padding. Beside the pin, the wake flops and port registers are
  clocked about 300 ps before the gated flops, and BUFx24 delay buffers give 25 ps a stage, so they
  cannot meet 9 stages while the gated branches are this long. Their padding shrinks only with the
  gated branches, unless slower delay cells are inserted by hand after the tree.

Not run: gate splitting, other cluster settings, a stronger root gate, and any routed or sign-off
figure for either tree.
