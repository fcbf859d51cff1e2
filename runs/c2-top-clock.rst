The top's clock trunk on r7's placed top (run c2)
=================================================

The top's tree now reaches the six engine pins through a trunk of our own and leaves only the top's
registers to the tree builder. Run c2 built it on a copy of r7's placed top (commit e6ca0f5, the
engine views of r7's routed engine) with ``make BUILD=build NUM_CORES=2 SGM_SETUP_ITERATIONS=3
SGM_RECOVER_POWER=0 TNS_END_PERCENT=0 top-back-flow-do-cts``, so the setup repair was held to three
iterations while we studied the tree. The result merge's setup misses of r7 are in the old RTL.

Cause
-----

In r7 the tree builder put the six engine pins and the 69 gates of the top into one macro tree of 4
levels (average sink wire 603.3 um), 500 to 530 ps from the pin at SS. It then balanced the
registers' tree against that tree plus the engines' internal path (their ``max_clock_tree_path``,
421.6 ps rise at SS), with a chain of 35 BUFx24 delay buffers (about 890 ps) at the registers'
root. We read the capture path to ``u_engine2/in_valid`` in r7's database::

   0.0    8.4 ^ clk (in)
  24.9 1004.0 ^ delaybuf_197_clk/Y (BUFx24_ASAP7_75t_L)
  42.1 1208.9 ^ clkbuf_leaf_52_clk_regs/Y (BUFx24_ASAP7_75t_L)
  54.4  405.4 ^ clkbuf_leaf_17_clk/Y (BUFx24_ASAP7_75t_L)    [79.8 fF, 303 ps slew at the pin]
  89.8  495.2 ^ u_engine2/clk (sgm_engine)

Fix
---

``flow/top_clock_trunk.tcl`` (the top's ``PRE_CTS_TCL``) places a BUFx24 at the west clock pin and
a trunk of BUFx24 stations along the hub's middle line, at each engine column and at most 160 um
apart. Each column's two engines face each other across the hub, so one buffer on the middle line
drives both pins with stubs of 35 um. The east column is driven by the last station, the other two
by a tap beside their station. The top's own registers and gates hang on a root buffer at their
centre, and ``clock_tree_synthesis -clk_nets`` gets that net, every gated net and ``hclk``, so the
builder leaves the trunk alone and no longer pads the registers to the engines.

First run (c2a): register root on the west column
-------------------------------------------------

The builder found no macro sinks behind the trunk and inserted 2 delay buffers (169 in r7). The
far engines' capture path on the tree alone (placement parasitics, wires on M5)::

     1   22.8   18.7   27.9 1209.3 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_L)
     1   22.0   19.7   43.2 1309.1 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_L)
     2   23.8   21.7   59.6 1368.7 ^ clock_trunk_2/Y (BUFx24_ASAP7_75t_L)
     1   22.0   22.2   64.4 1433.1 ^ clock_trunk_3/Y (BUFx24_ASAP7_75t_L)
     1   22.0   21.6   59.9 1493.0 ^ clock_trunk_4/Y (BUFx24_ASAP7_75t_L)
     2   30.1   31.8   61.3 1554.2 ^ clock_trunk_5/Y (BUFx24_ASAP7_75t_L)
                49.5   11.6 1565.8 ^ u_engine2/clk (sgm_engine)

A station costs about 60 ps for 120 um of M5 at SS, so the east engines' pins, 596 um of hub from
the west pin, see the clock at 389.8 ps, the middle column at 270.5 ps and the west column at
146.0 ps (all rise, SS, early derate). ``report_clock_latency`` in ``scripts/clock_tree_report.tcl``
gives 184.7 ps for ``u_engine2/clk`` on the same database; we have not found why the two differ,
and the path is the figure we trust.

The flow's own lines after the tree and the held repair::

   [INFO CTS-0037] Total number of delay buffers: 2
   [INFO RSZ-0046] Found 1213 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   worst slack max -1128.92
   worst slack min -119.62
   tns max -111571.79

With the registers on the west column they are clocked up to 450 ps ahead of the engines' flops,
which makes the results from the engines into the merge worse (-1,128.9 ps against r7's -591.3 ps).
After the repair ``scripts/clock_tree_report.tcl`` also reads 316.8 to 968.9 ps at the top's
registers at SS, against 191.5 to 365.1 ps on the tree alone. The latest are the AXI slices in the
south strip: gate ``u_axi_port/u_aw_slice/_409_`` feeds registers both in the strip and in the hub,
and its leaves reach the strip with a slew of 325 ps, behind a slew repair buffer (``load_slew22340``,
106.7 ps) that the flow added after the tree.

Second run (c2b): register root on the middle column
----------------------------------------------------

The register root now hangs on the trunk at the middle column and sits at the registers' centre,
so the wire back west gives the registers their delay in place of a chain of delay buffers.

The flow's own lines::

   [INFO CTS-0037] Total number of delay buffers: 2
   [INFO RSZ-0046] Found 1212 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   worst slack max -1035.24
   worst slack min -130.08
   tns max -80865.74

The worst setup endpoint is again the merge (``u_write_merge/row_column[0]``), 93.7 ps better
than in c2a, and the worst hold endpoint is the AXI read data register ``u_axi_port/r_data[81]``,
whose input delay counts from the mean arrival of the top's registers. The earliest registers moved
from 316.8 to 380.7 ps, about 64 ps, not the 150 ps that we had expected from the wire back
west. The latest are still the AXI slices in the strip, now at 1,041.9 ps. We kept c2b in the flow,
since it moves the registers towards the engines' flops without delay buffers, but neither run
meets the 595 ps limit at the top's registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - r7
     - c2a
     - c2b
   * - engine pins, west, middle, east column
     - about 500 to 530 ps
     - 146.0, 270.5, 389.8 ps (path)
     - 123.9, 254.1, 373.4 ps (path, after the repair)
   * - top's registers
     - 803.9 to 1,270.8 ps
     - 191.5 to 365.1 ps (tree alone), 316.8 to 968.9 ps after repair
     - 380.7 to 1,041.9 ps after repair
   * - top's registers at FF
     - 538.7 to 906.5 ps
     - from 214.8 ps after repair (the latest not read apart from the engines, at most 746.3 ps)
     - 261.1 to 779.9 ps after repair
   * - stages to a flop
     - 22 to 42
     - 8 to 15
     - 9 to 16
   * - delay buffers
     - 169
     - 2
     - 2
   * - setup, hold after the tree (flow)
     - -591.34, +14.28 ps
     - -1,128.92, -119.62 ps
     - -1,035.24, -130.08 ps
   * - hold buffers inserted
     - 2,446
     - 35 (1,213 endpoints left)
     - 35 (1,212 endpoints left)

What the next pass needs
------------------------

The 265 ps at the engine pins is missed at the east column with wires estimated on M5. The east
pins lie 596 um from the west clock pin along the hub (the plan's clock insertion section says about
400 um), and a BUFx24 station on M5 costs about 0.5 ps a micron at SS, so the trunk alone needs
about 300 ps there. On r7 the routed tree (its SPEF) read 395.0 ps at ``u_engine2/clk`` where the
placement estimate read 495.2 ps, so the routed trunk may come closer, but that was not run here.
Two changes of the floorplan would close it:

- the engine's clock pin at the west end of its south edge in place of the middle (x = 114.35 um of
  228.69 um), which shortens the path to the east column by about 105 um, or about 55 ps;
- the top's registers out of the AXI strip's gated nets that also reach the hub, so that each gate
  clocks registers on one side only, or a tap of the trunk of its own for the strip. The strip's
  registers are 650 ps later than the hub's in both runs, and they set the top's worst insertion
  and its worst hold.

Not run: global and detailed routing of the new tree, the flow's uncapped setup repair, the power
recovery, ``signoff run`` and the project's flat timing. The top's RTL since r7 (the hub's result
registers) was not placed here.
