r9: both levels from synthesis with the new tree and cell settings, through the tree (engine through global route)
==================================================================================================================

Run r9 took both levels from synthesis with the flow of commits 9f0a782 to 6cd4010:

- synthesis with ``-nofsm`` in both coarse passes, so that state machines keep the RTL's
  encoding (the top's rtl check of r7 paired no register with the merge's re-encoded state);
- the memories' clock pins off the macro tree and on their net's gate-tree leaves (run c4);
- clock gates split by location in the top only (``flow/split_gates.tcl``);
- the top's rows 1.08 um above and below the engines, outside the grid's 1 um halo.

Commands, with the stamps of synthesis held (``-o``) because a comment line of
``flow/synth.tcl`` changed after the two netlists were written::

   make BUILD=build/r9 NUM_CORES=4 engine-place
   make BUILD=build/r9 NUM_CORES=3 top-netlist
   make BUILD=build/r9 NUM_CORES=4 -o build/r9/sgm_engine/synth.hash engine-cts
   make BUILD=build/r9 ... ABSTRACT_STAGE=cts engine-abstract top-place top-cts
   make BUILD=build/r9 ... engine-back-flow-do-5_1_grt

Run r9 ran beside the whole sign-off runs of r7 (record r7w-whole-signoff), at three to six
threads.

Engine
------

.. list-table::
   :header-rows: 1

   * - figure
     - r8 (865e627)
     - r9
   * - cells in ``synth_stat.txt``, area
     - 64,368
     - 63,950, 14,615.4 um2
   * - size check's count (``signoff run --only size``, 72,000 allowed)
     - 60,506
     - 60,068 (pass)
   * - die
     - 201.204 x 154.170 um
     - 200.826 x 153.900 um (top at 1.597:1)
   * - placement, setup and hold (``scripts/report_timing.tcl``, SS and FF)
     - +26.73 ps
     - -24.48 ps (scan_en to the luma pool's SE pins, ideal clock), hold -6.07 ps
   * - after the tree and its repair
     - +3.31 and +15.00 ps, 2,751 hold cells
     - +9.08 and +15.00 ps, 924 hold cells
   * - tree at SS, flops
     - 323.3 to 472.8 ps
     - 387.8 to 472.1 ps; the memories from 271.8 ps
   * - stages, deepest flop
     - 10 to 17
     - 9 to 16
   * - clock slew at register pins, TT
     -
     - 36.6 ps
   * - global route
     -
     - no overflow (M2 38.3%, M3 29.6%, M4 20.4%); after its repair setup -8.6 ps on one
       endpoint (scan_en to ``u_landing/u_luma_pool/entry[11][112]`` SE), hold +15.0 ps, 225
       hold insertions

The engine is ready for its detailed route. It was started once the whole sign-off runs had
passed their largest steps, at four threads and with its out-of-memory score raised so that the
kernel would end it first, and had reached 80% of its first iteration (13,053 violations, 19 GB)
without finishing when this was written.

Top
---

The top was placed and its tree built against the engine's views after its tree
(``ABSTRACT_STAGE=cts``).

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (e6ca0f5)
     - r9
   * - top's own cells in ``synth_stat.txt``
     - 40,099
     - 31,356 (4,707.1 um2)
   * - size check's count (36,000 allowed)
     - 37,723
     - 29,311 (pass)
   * - die
     - 714.204 x 372.870 um (1.92:1)
     - 630.612 x 395.010 um (1.60:1), core utilization 79% with the engines
   * - placement, setup (ideal clock)
     -
     - -28.76 ps, TNS -944.9 ps (``u_read_dma/luma_choice``), hold +20.76 ps
   * - after the tree and its repair (flow's own figures)
     - -591.34 ps
     - -214.23 ps, TNS -163,443 ps, hold -26.58 ps (RSZ-0062 and RSZ-0064)
   * - engine clock pins at SS
     - about 530 ps
     - 117.6 to 388.3 ps
   * - top registers at SS
     - up to 1,041.9 ps
     - ungated 439.8 to 497.9 ps, gated up to 761.9 ps
   * - clock gates split
     -
     - 52 gates, 138 copies (the AXI gate in 8 groups, one of them of a single flop)
   * - clock slew
     -
     - 122.7 ps, 4 register clock pins over 60 ps (a leaf of 202.7 um from the hub to the
       AXI strip)

What the top's paths show (``scripts/report_timing.tcl`` on ``4_cts.odb``, placement
parasitics, engine views after the tree):

- The worst path of the ``clk`` group starts at ``u_engine2`` in the east column, whose pin
  the trunk reaches at 563.6 ps. Its ``tile_ready`` leaves 895.9 ps later (the engine's own tree
  and output path in its view) and crosses to the scheduler in the hub's middle through four
  placement buffers (395 ps of wire), to a register clocked at 491.6 ps: -270.5 ps. The east
  column's outputs need a register stage near their pins or a shorter trunk, not repair.
- The group ``path delay`` (the test mode's reset bypass, timed by ``set_max_delay``) starts at
  ``rst_n``: an HB3xp67 port buffer (117.8 ps) and an HB4xp67 placement buffer at fanout 34
  (436.9 ps), then the read DMA, -193.8 ps. The resizer took the hold cells as plain buffers.
  The cell list now bars them outside hold repair (commit 740fc35), and a placement and tree of
  the same floorplan with that list is run h1 (below).
- Outputs on ``m_axi_wdata`` miss by up to 257.5 ps.

The slowest branches in the report include a leaf of 202.7 um from the registers' root in the hub
down to the AXI strip, and the clock slew reaches 122.7 ps. A root of its own for the strip did
not change the worst slew (run h2, below).

Run h1: the hold cells barred outside hold repair
-------------------------------------------------

Run h1 placed the top again from r9's floorplan with the cell list of commit 740fc35, which bars
HB1xp67 to HB4xp67 except around hold repair, and built its tree::

   make BUILD=build/r9 NUM_CORES=6 ABSTRACT_STAGE=cts FLOW_VARIANT=h1 top-place-flow-do-place
   make BUILD=build/r9 NUM_CORES=6 ABSTRACT_STAGE=cts FLOW_VARIANT=h1 top-back-flow-do-cts

.. list-table::
   :header-rows: 1

   * - figure after the tree (flow's own)
     - r9
     - h1
   * - setup WNS, TNS
     - -214.23 ps, -163,443 ps
     - -237.76 ps, -135,107 ps
   * - hold
     - -26.58 ps (RSZ-0064)
     - +15.00 ps
   * - hold insertions
     - 291
     - 2,082
   * - ``rst_n`` into the read DMA (``scripts/report_timing.tcl``)
     - -193.8 ps
     - -108.9 ps

The reset bypass paths gained 85 ps and hold closed, while the worst path is still the east
engine's ``tile_ready`` into the scheduler (-274.4 ps in the same report), which the cell list
does not touch. The flow keeps the new list. ``scripts/report_timing.tcl`` estimates clock wires
with the platform's figures, not on M5 as the flow does, so its hold figures (-203.3 ps on h1)
do not match the flow's and are not used here.

Run h2: a clock root of its own for the AXI strip (not kept)
------------------------------------------------------------

Run h2 built the tree again on h1's placement with a change to ``flow/top_clock_trunk.tcl`` that
gave the sinks below the lower engines (23 of them, registers and gate copies) a root of their own
at their middle, reached from the trunk through a repeater in the channel nearest to them.

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - h1
     - h2
   * - setup WNS, TNS (flow's own)
     - -237.76 ps, -135,107 ps
     - -251.42 ps, -177,076 ps
   * - hold (flow's own)
     - +15.00 ps
     - +3.06 ps (RSZ-0064)
   * - clock slew at register pins, TT (``scripts/clock_tree_report.tcl``)
     - 116.8 ps, 4 pins over 60 ps
     - 116.8 ps, 4 pins over 60 ps
   * - ungated registers at TT
     - 353.6 to 410.2 ps
     - 338.2 to 394.8 ps

The worst slew stayed at ``u_axi_port/u_w_slice/out_valid`` and its neighbours, which are not among
the strip's sinks, so the cause named above was not the one at that pin, and timing was worse. The
change was not kept; the four pins' branch has still to be read.

Run p1: the top's grid rebuilt on r9's floorplan
------------------------------------------------

The whole sign-off of r7 (record r7w-whole-signoff) found 50,267 drc markers at the top grid's via
stacks from M5 to M8 and from the engines' M6 pins to M9. ``flow/top_pdn.tcl`` now puts M6 straps
(0.288 um, 10.8 um apart) and M7 straps (0.544 um, 21.6 um apart) between M5 and M8, joins each
layer only to its neighbour, lands the engines' M6 pins on the M7 straps, and gives V6 a cut
pitch of 78 nm (V8 keeps 114 nm). Run p1 built the floorplan again with it::

   make BUILD=build/r9 NUM_CORES=4 ABSTRACT_STAGE=cts FLOW_VARIANT=p1 top-flow-do-floorplan

pdngen inserted the core grid and the six engine grids without a warning, and
``check_power_grid`` reads ``[INFO PSM-0040] All shapes on net VDD are connected`` and the same for
VSS. The database holds, for VDD, 1,832 M6-to-M7 vias (4 x 7 cuts at 78 nm), 597 M7-to-M8 and
620 M8-to-M9 vias, 870 M5-to-M6 vias, and 440 vias inside ``u_engine0``'s outline. No routed top
with this grid has been through the drc or the ir check.

Not run: the detailed route and everything after it at either level; the top's rtl check on
r9's netlist.
