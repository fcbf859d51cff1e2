r11: the top's global route crosses the engines on M7
====================================================

Run r10's routed top missed setup by 671.1 ps, slew on 535 pins and the AXI slices' port skew by
255.3 ps (record r10s-top-layout-checks), all on nets between the AXI strip and the hub that ran
through the channels on the lower layers. Record r10s put this down to the grid's M7 straps over
the engines. This record finds the real cause, which is in the global router, and restarts the top
from r10's clock tree database with the fix.

Where the crossing nets ran in r10
----------------------------------

The 394 nets of r10's routed top (``6_final.def``) that span more than 120 um north to south,
counted by where each wire segment lies (inside an engine's obstruction, or elsewhere)::

   layer   elsewhere (um)   over an engine (um)
   M2          16,181              0
   M3          35,348              0
   M4          20,208              0
   M5          27,119              0
   M6          13,779              0
   M7           4,502            166

Their global route's guides (``route.guide``) are the same: the nets leave the strip westward, run
north in the die's 4 um west margin or in the 10 um channels, and come back east in the hub. One
example, ``net10539``, goes from x = 44 um in the strip to x = 1 um, up on M7 at x = 1.1 to 1.7 um,
and back to x = 18 to 45 um in the hub.

The grid leaves room on M7: over an engine it has a VDD and VSS pair of 0.544 um straps every
21.6 um, about 94% of the M7 tracks free.

Probes
------

Each probe read r10's clock tree database (``4_cts.odb``), set the flow's layer adjustment (0.25
on M2 to M7) and ran ``global_route -allow_congestion`` alone, two threads a probe, then summed the
same 394 nets' guides. A guide counts as over an engine when its centre lies inside the engine's
outline less 1 um on each side; the few hundred um that count so in most probes are guide boxes of
one gcell at the engines' edges, not traced further. Scripts and logs were kept outside the
repository.

.. list-table::
   :header-rows: 1

   * - probe
     - M7 over engines (um)
     - M2 to M6 over engines (um)
     - M7 elsewhere (um)
   * - as the flow has it
     - 0
     - 635
     - 6,678
   * - no layer adjustment on M7
     - 160
     - 631
     - 10,129
   * - the engine's M6 obstruction removed
     - 0
     - 635
     - 6,678
   * - every obstruction of the engine removed
     - 0
     - 635
     - 6,678
   * - the top's grid removed (every special wire)
     - 0
     - 661
     - 6,819
   * - the grid's M7 straps removed
     - 0
     - 646
     - 7,828
   * - ``-resistance_aware``
     - 0
     - 635
     - 6,973
   * - the engine's master taken as CORE, not BLOCK
     - 62,489
     - 0
     - 0
   * - the six engines removed
     - 0
     - 63,167 (62,816 on M3)
     - 0

Removing the engine's obstructions or the top's grid changed nothing, so neither blocks the
crossing: the global router takes an instance of a BLOCK master as blocked on every routing layer,
whatever its obstructions. Its own resource table shows it. With the engines as BLOCK,
``GRT-0003`` counts 6 macros and M7 has 1,709,010 original resources; with them open, 0 macros
and 6,438,100, while M2 to M6 stay as before, since there the engine's obstructions count layer by
layer. It is the likely cause of r10's GRT-0232 as well, where a buffered net found no vertical
capacity over the lower west engine.

The fix
-------

``flow/grt_open_blocks.tcl``, sourced by the top's ``PRE_GLOBAL_ROUTE_TCL``, wraps
``global_route``: while each call runs, the masters named in ``SGM_GRT_OPEN_MASTERS``
(``sgm_engine``) are of class CORE, and they get BLOCK back after it, so pin access, the resizer,
the detailed router and the written database see a block as before. The wrapper stops with an
error when a named master is missing or is not a BLOCK. It was seen to fail once on a bad input:
with ``SGM_GRT_OPEN_MASTERS="sgm_engine no_such_master"`` it stopped with ``grt_open_blocks: found
1 of the masters sgm_engine no_such_master`` and left the engine a BLOCK. With the crossing open,
the top takes its repair on the global route's parasitics again (``SKIP_INCREMENTAL_REPAIR = 0``).

Run r11
-------

Build folder ``build/r11``: r10's top up to its clock tree database (same RTL, floorplan,
placement and tree; commit ad2e0c5's RTL), the engine of run r9 (base variant), and the flow of
this commit from the global route on. ``make top-back-flow-do-5_1_grt`` with six threads took
16 min 23 s, with a peak of 2.6 GB.

The first global route (the flow's own lines)::

   [INFO GRT-0003] Macros: 0
   M7         Vertical      6438100       4342235          32.55%
   Total         13221953        978430            7.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 643545 um

r10's first route had 697,267 um and needed 16 extra iterations against overflow; r11's needed
one. The repair after it, on the global route's parasitics::

   [INFO RSZ-0034] Found 55 slew violations.
   [INFO RSZ-0038] Inserted 84 buffers in 53 nets.
   [INFO RSZ-0094] Found 145 endpoints with setup violations.
       0* | ... |  -64.520 |   -17101.6 |    -2826.6 |    145 | u_read_dma/g_receive\[1\].receive_order\[19\]$_SDFFE_PN0P_/D
    final | ... |    5.802 |   -16507.3 |        0.0 |      0 | u_write_merge/row_index\[7\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 650 endpoints with hold violations.
           0 | ... | -44.999 | -4029.043 | u_read_dma/slots[193]$_DFFE_PP_/D
       final | ... |   2.877 |   0.000 | g_boundary[0].u_result_slice/skid_data[59]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 56 hold buffers.

So setup at SS came to +5.8 ps and hold to +2.9 ps in the flow's own view (its hold margin is
15 ps, hence RSZ-0064), from -64.5 ps and -45.0 ps on the same parasitics before the repair. Both
incremental routes after the repair ended without overflow and wrote no congestion report
(r10's stopped with GRT-0232). The flow's figures are its own estimate on the global route; the
sign-off's figures come after the detailed route.

Detailed route
~~~~~~~~~~~~~~

The detailed route (seven threads, beside the engine's ECO route) ended with no violation after
seven passes (18,520 markers after the first, then 2,294, 1,480, 26, 14, 14 and 0), in 2 h 19 min
with a peak of 16.3 GB. Against r10:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - wire (the router's total)
     - 615,541 um
     - 564,482 um
   * - of it on M7
     - 5,450 um (routed top)
     - 62,647 um
   * - of it on M2
     - 177,736 um
     - 163,521 um
   * - vias
     - 471,608
     - 478,527

Final stage and the sign-off
----------------------------

The final report and GDS followed (``make top-back-flow-do-finish top-back-flow-do-gds``, six
threads), with the engine's GDS of the first ECO round (variant ``eco``, record r9e-r10e-eco)
merged, since the second round had not ended. SLVT count: 0 SLVT, 1,947 LVT of 43,750 cells in
the final netlist. The engine's views that the top's flow used are still those of r9's routed
engine (base variant), as in r10.

Command::

   signoff run -j 4 signoff/sgm_top.toml -D build=build/r11 -D engine_variant=eco --out build/signoff/r11-top-layout \
     --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,grid,macros,routing,placement,antenna,lvs,equiv,structure,crossings,frozen,size

It took 16 minutes. Verdict ``SIGNOFF PARTIAL`` with 14 checks passed: size, structure,
placement, crossings, equiv, grid, parasitics, corners, macros, lvs, routing (564,482 um, 0
router violations), constrained, exceptions and sdc. Open: slack, clocks and electrical. Not run
here: rtl, power and ir (each took about 40 minutes on r10, and ir and power passed there; a run of
ir and power on r11 was started and then stopped by its process id to give the engine's second
ECO round the memory, so neither is judged on r11), drc, gatesim and the function checks.

The sign-off's own lines for what fails (excerpt)::

   fail removal/shift/SS: -0.03553 ns (at least 0), hresetn to u_ahb_reset_sync/stage1$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail removal/shift/FF: -0.028867 ns (at least 0), hresetn to u_ahb_reset_sync/stage1$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail port_skew/func/SS/clk: 0.11901 ns (at most 0.0588), u_axi_port/r_valid$_SDFF_PN0_/CLK at 0.39, mean 0.509; 224 of 469 port registers over
   fail slew/func/TT: 134.9 ps (at most 60), credit_mask[4]$_SDFF_PN0_/CLK; 26 of 10762 pins over
   fail slew/func/SS: 4 pins over; worst u_read_dma/beat_data[119]$_DFFE_PP_/D 0.3423 ns (at most 0.32), u_read_dma/desc_beat_data[0]$_DFFE_PP_/D 0.3405 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r10 (r10s)
     - r11
   * - setup, func, SS
     - -671.1 ps (96 endpoints)
     - +20.4 ps
   * - output setup, func, SS
     - -187.3 ps (``m_axi_wdata``)
     - +170.6 ps
   * - hold, func, SS / FF
     - -273.1 ps / -321.3 ps
     - +34.0 ps / +2.3 ps
   * - setup, shift, SS
     - -54.9 ps (``scan_en`` to ``u_engine5``)
     - +154.6 ps
   * - removal, shift, SS / FF
     - -34.4 ps (``hresetn``)
     - -35.5 ps / -28.9 ps (``hresetn``, 2 of 4 endpoints)
   * - slew over 320 ps, SS
     - 535 pins, worst 1.51 ns
     - 4 pins, worst 342.3 ps
   * - port skew, clk, SS
     - 255.3 ps (AXI slices late, 251 of 469)
     - 119.0 ps (``u_axi_port/r_valid`` early, 224 of 469)
   * - clock slew, TT
     - 144.0 ps on 24 pins
     - 134.9 ps on 26 pins (``credit_mask[4]``)

Func mode now meets setup and hold at every corner, and shift meets setup. What is left:

- Removal at the AHB reset synchronizer in shift mode: ``hresetn`` comes in with 0 ns of minimum
  input delay against the clock's arrival at a register of the AHB block (139 ps at SS) and reaches
  the synchronizer's reset pins through one input buffer at 171.6 ps, while the synchronizer's
  own leaf clocks it at 161.2 ps and its removal time is 37.9 ps. The sign-off reports this miss in
  shift mode only. The fix is delay on ``hresetn`` ahead of the two flops; the flow's repairs did
  not reach it, and no ECO has run on r11.
- The port skew has changed sides: r10's AXI slices were clocked 255 ps late behind the detour
  through the channels, and r11's are up to 119 ps early. The tree is still r10's, built for the
  placement's estimate of the clock wires (M5), while the routed clock to the strip now crosses the
  engines on M7. The next top run builds its tree with this crossing in view.
- The clock slew at TT is the same fault as in r10 on the port registers at the engines
  (``credit_mask[4]``, 26 pins); not traced further in this run.
- Four data pins in the read DMA have slew up to 342 ps against 320 ps at SS only.

IR drop, power and the RTL comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second run took ``ir``, ``power`` and ``rtl`` on the same databases (output
``r11-top-ir-power-rtl``, 40 minutes, three jobs). Power passes at 248.4 mW on the workload at SS,
and its note says why that is far above r10's 10.77 mW: each engine now counts with the 39.68 mW of
its own sign-off run (variant ``eco``), where r10's engines counted only what their Liberty views
state. With that current in the grid, IR drop fails::

   fail drop/VSS: 3.554 % (at most 1.5), 22.4 mV at u_engine3 (104.493, 89.757)
   fail drop/VDD: 3.6617 % (at most 1.5), 23.1 mV at u_engine3 (104.493, 92.073)

So r10's pass at 0.983% did not load the top's grid over the engines at all, and the grid as it
stands (M7 straps of 0.544 um every 21.6 um landing on the engines' M6 pins, M8 and M9 straps of
1.6 um every 20 um) is not sized for six engines. The engine's own drop is 0.632% (record
r9e-r10e-eco). A denser grid over the engines takes M7 tracks from the strip's crossing, so the
next floorplan has to size both together. The RTL comparison gives r10's figures again (6 of 289
outputs, 3,464 registers and 10 engine inputs differ), since r11 has r10's netlist apart from the
repair's buffers.
