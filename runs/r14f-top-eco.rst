r14f: the ECO stage on r14c with every wire routed again
========================================================

Run r14d had run the shared ECO stage (flow/eco.tcl) on r14c's routed top with the wires kept; its
route stopped twice with DRT-1231 at scan enable pins of cells that the edits had not touched.
Commit dbe0ead sets ``SGM_ECO_REROUTE_ALL=1`` for the top, as on the engine: every signal and clock
net loses its wire and keeps its global route's guide. This run is ``make top-eco`` and ``make
top-eco-final`` on that commit (``ABSTRACT_STAGE=cts``, ten threads), from r14c's
``5_route.odb``; no earlier stage was redone.

The stage
---------

In its own two-corner view, on the extracted wires of r14c, the stage read setup -50.24 ps (TNS
-473.52 ps), hold -3.88 ps and 12 pins over the slew limit. It then:

- repaired slew on the global route's parasitics at a 35% margin: 77 nets found, 16 buffers in 75
  nets, 2 cells resized;
- repaired setup at 11 endpoints (5 cells resized, 4 of them to LVT);
- repaired hold at 114 endpoints with 59 hold buffers;

in all 114 cells added or resized and 221 nets touched, and then took the wires off all 46,200
nets. The detailed route ended clean after seven passes: 17,097, 2,037, 1,237, 14, 1, 1 and 0
markers, 55 min 23 s at ten threads, peak 19.65 GB, 563,616 um and 485,212 vias (r14c's base
route: 16,921, 2,008, 1,090, 22, 1, 1, 0 in 1 h 30 min). After the route the stage's view read
setup +2.14 ps, hold +12.08 ps and 10 pins over the slew limit. The final stage and GDS followed
(variant eco).

Sign-off of the ECO database
----------------------------

``signoff run signoff/sgm_top.toml -D variant=eco --only`` slack, clocks, electrical, parasitics,
corners, routing, placement, lvs, equiv, ir, power, antenna, size, structure, macros and grid, at
three jobs beside r15's route (output ``top-eco`` outside the checkout, 47 min): 12 pass (size,
structure, placement, equiv, grid, parasitics, corners, lvs, macros, power 248.61 mW, routing, IR
drop 0.900%), antenna N/A, and three open:

.. list-table::
   :header-rows: 1

   * - check
     - r14c (base route)
     - r14f (after the ECO)
   * - setup, worst over modes and corners
     - -1.6 ps at SS, 4 endpoints
     - +25.4 ps at SS (func); TT +168.9 ps, FF +246.0 ps; met everywhere
   * - hold
     - -3.9 ps at FF, 3 endpoints, both modes
     - -1.7 ps at FF, 2 endpoints, both modes (``scan_in[26]`` to
       ``u_read_dma/g_receive[3].luma_cursor[15]``/SI); SS +15.2 ps, TT +5.4 ps
   * - slew over 320 ps
     - 12 pins at SS, 8 at TT, 6 at FF
     - 10 at SS, 6 at TT, 5 at FF; worst ``wire11339/A`` 412.8 ps at SS
   * - port skew
     - 130.8 ps at SS, 138 of 469 registers
     - 129.9 ps at SS (138 of 469), 102.5 ps at TT, 86.8 ps at FF
   * - clock slew at TT
     - 189.5 ps on 42 pins
     - 189.4 ps on 43 pins

The ECO stage closes setup and leaves hold 1.7 ps short at a scan input, so the difference between
its view and the sign-off's (-50.24 against -1.6 ps of setup before it, 114 against 3 hold
endpoints) left one hold miss that its own view did not see; the cause was not traced. The slew
that it could not repair sits on long nets from the hub to the strip across the lower engines: the
worst, ``net11334``, runs 159 um straight down from ``wire11340`` (a BUFx6f at 416.9, 169.6 um,
just above the lower engines) to ``wire11339`` (at 417.9, 10.8 um, below them), in the channel
between ``u_engine4`` and ``u_engine5`` (x 416.4 to 426.4 um), with no repeater between. On the
global route's parasitics the stage found no pin over the limit, so its slew repair, which works on
those, buffered only the nets within its 35% margin and left these. The port skew and clock slew
are the tree's, which the ECO does not touch; run r15 rebuilds the tree.

DRC of the ECO database's GDS
-----------------------------

``signoff run signoff/sgm_top.toml -D variant=eco --only drc`` at three jobs beside r15's route
and ECO (output ``top-eco-drc``, 1 h 58 min): the kit's deck ran on 512 of the die's 2,560
windows, drawn by the check, and every judged rule passes; 490,894 markers lie in 21 rules that the
check notes stock blocks break too and does not judge. The check failed only on the pending row
``sgm_top:drc`` (the whole run r7w's 50,267 markers at the grid's via stacks), under which nothing
fails any more, so the row is removed. This is the first routed top with the grid of
flow/top_pdn.tcl through the deck; the other 2,048 windows were not run.
