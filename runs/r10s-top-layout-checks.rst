r10s: the routed top of run r10 through the sign-off's layout and timing checks
===============================================================================

Run r10's top (RTL of commit ad2e0c5 with the boundary registers, the new grid, flow of commit
de81b93) had been routed with no violation in record r10-top-boundary. Its final database had
been written before the final report was stopped; the GDS was then merged
(``make top-back-flow-do-gds`` with ``BUILD=build/r10``, 30 s). The engine inside it is run r9's
(base variant), with the views of r9's final stage.

Command::

   signoff run -j 4 signoff/sgm_top.toml -D build=build/r10 --out build/signoff/r10-top-layout \
     --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,ir,power,grid,macros,routing,placement,antenna,lvs,equiv,rtl,structure,crossings,frozen,size

It took 43 minutes beside the engine's ECO route. Verdict: ``SIGNOFF FAIL`` (a partial run), with
15 checks passed: size, structure, placement, crossings, equiv, grid, parasitics, corners, lvs,
exceptions, constrained, sdc, macros, power (10.77 mW, of it clock 5.73 mW) and routing
(613,999 um, 0 router violations). Not applicable: frozen, antenna. Not run: lock, the function
checks, gatesim, drc, rebuilt, levels, goals, faults, record.

The sign-off's own lines (report excerpt; the failing items' texts are cut after their first
clause)::

   PASS  grid         7 of 7 items passed, 553 s
   OPEN  electrical   7 of 13 items passed, 674 s
   OPEN  slack        24 of 39 items passed, 677 s
   PASS  lvs          7 of 7 items passed, 968 s
   OPEN  clocks       10 of 16 items passed, 984 s
   PASS  power        4 of 4 items passed, 2236 s
   PASS  routing      6 of 6 items passed, 2238 s
   OPEN  rtl          3 of 6 items passed, 2436 s
   FAIL  ir           2 of 3 items passed, 2567 s
   drop/VSS pass 0.96286 % (at most 1.5), 6.07 mV at clkbuf_0_u_axi_port/u_w_slice/_0620__split1 (369.468, 173.07)
   drop/VDD pass 0.98317 % (at most 1.5), 6.19 mV at clkbuf_2_0__f_u_axi_port/u_w_slice/_0620__split2 (379.944, 170.1)
   pending/* fail nothing fails under the pending row sgm_top:ir: remove the row
   fail setup/func/SS: -0.67114 ns (at least 0), m_axi_rvalid to u_axi_port/_312__split3/ENA; 96 of 22551 endpoints miss
   fail hold/func/FF: -0.32134 ns (at least 0), g_boundary[3].u_result_slice/skid_data[88]$_DFFE_PP_/QN to g_boundary[3].u_result_slice/skid_data[14]$_DFFE_PP_/SI; 175 of 22167 endpoints miss
   fail slew/func/SS: 535 pins over; worst u_read_dma/desc_beat_data[74]$_DFFE_PP_/D 1.51 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.25533 ns (at most 0.0588), u_axi_port/u_ar_slice/out_data[28]$_DFFE_PP_/CLK at 0.7675, mean 0.5122; 251 of 469 port registers over
   SIGNOFF FAIL sgm_top (not signed off): 15 passed; failed: ir; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, rebuilt, levels, goals, faults, record

Before and after, against r7's routed top (record r7w-whole-signoff): IR drop 137.08% (VSS) to
0.983% (VDD, the worse rail); setup -943.9 ps to -671.1 ps; hold -253.7 ps to -321.3 ps; slew
876 pins to 535; port skew 259.7 ps to 255.3 ps.

IR drop
-------

The ir check now passes on the new grid: VDD 0.983% (6.19 mV) and VSS 0.963% (6.07 mV), both at
the AXI W slice's clock buffers near (370, 172) um, against the top's 1.5%. It fails only because
the open item ``sgm_top:ir`` has nothing left under it; that row is removed. The flow's own figure
of 4.13% (record r10-top-boundary) came from its own feeds and is not the sign-off's.

Open checks
-----------

.. list-table::
   :header-rows: 1

   * - check
     - items missed (SS unless said)
   * - slack
     - setup -671.1 ps from ``m_axi_rvalid`` to the AXI port's split clock gate ``_312__split3/ENA``
       (96 of 22,551 endpoints, TNS -9.08 ns); output setup -187.3 ps at ``m_axi_wdata[48]``
       (50 of 288); hold -273.1 ps at SS, -321.3 ps at FF at the scan input of result slice 3's
       ``skid_data[14]`` (93 endpoints at SS, 175 at FF); in shift, setup -54.9 ps at
       ``scan_en`` to ``u_engine5/scan_en`` and removal -34.4 ps at ``hresetn`` into the AHB reset
       synchronizer's first stage
   * - electrical
     - slew on 535 pins at SS (447 at TT and FF), worst 1.51 ns at the read DMA's
       ``desc_beat_data[74]/D`` against 320 ps
   * - clocks
     - port skew 255.3 ps at SS against 58.8 ps (251 of 469 port registers, the AXI slices at
       767.5 ps against a mean of 512.2 ps); clock slew 144.0 ps at TT at ``credit_mask[4]``
       (24 pins); in shift, port skew 511.6 ps against 500 ps at result slice 3
   * - rtl
     - 6 of 289 outputs (``ahb_hreadyout``, ``ahb_hrdata``), 3,464 of 10,795 registers and 10 engine
       inputs differ; 86 RTL registers (the result slices' ``out_valid`` and ``skid_valid`` among
       them) and 36 netlist registers have no partner

What the paths show
-------------------

The worst setup path runs from ``m_axi_rvalid`` on the south edge up to the hub and back down to
the AXI port's clock gates in the south strip. Two of its stages, each a repeater driving one long net,
take 460 ps and 614 ps. The extraction gives the second 11.4 kOhm and 67.3 fF, and the
first 9.4 kOhm and 60.1 fF. They are strip-to-hub nets of about 160 um that run on the lower
layers. The routed top has only 5,450 um of M7, against 177,736 um of M2.

The plan has the strip reach the hub over the lower engines on M7. With the grid's M7 straps
over the engines, the router found no M7 capacity there and took the channels instead, where the
placement's wire estimate and its repeaters did not foresee the resistance. No repair ran on the
global route's parasitics, because the top skips it since GRT-0232 (record r10-top-boundary). The
slew misses are the same nets, and so is the 255 ps port skew of the AXI slices, whose clock
crosses to the strip the same way.

The hold miss is one result slice whose clock gate was split by location. The copy that clocks
``skid_data[88]`` sits in the hub at 474 ps (SS). The kept gate clocks ``skid_data[14]`` at
1,090 ps: the branch from ``clkbuf_3_0_0`` runs down to the strip and back through two wire
repeaters, ``wire14130`` (240 ps) and ``wire14129`` (293 ps). The three delay cells that the flow
put on the scan path cover 220 ps of that.

A session on the sign-off's own parasitics (scripts of the ECO's hold step, run by hand) counted
367 endpoints within 15 ps of a hold miss, none of them with less than 100 ps of setup slack.
That session also showed that ``insert_buffer`` names its cell and net with a number appended.

DRC and gate-level runs after the layout checks
-----------------------------------------------

Two more runs were started once the ECO runs had left the machine free:

- ``signoff run --only drc`` on r10's top (output ``r10-top-drc``, six cores);
- ``signoff run --only gatesim`` on r9's engine (output ``r9-engine-gatesim``, six cores,
  patience 2).

Neither had a verdict when they were stopped by their process ids to land this work. The drc run
had been going for 77 minutes and had written reports for 340 of its 512 windows. The gatesim run
had been going for 64 minutes. Neither is a result: the new grid's DRC and the engine's gate-level
runs stay unjudged.

What follows
------------

- The ECO stage, now shared by both levels as ``flow/eco.tcl``, runs on r10's routed top with
  hold repair (``make top-eco``, then ``make top-eco-final``). It repairs slew on the global
  route's parasitics at a 35% margin, setup at a 5 ps margin and hold at a 15 ps margin. Where
  the resizer leaves a hold endpoint, a delay cell goes before its pin, up to ten an endpoint,
  while 100 ps of setup slack remains. Its results are recorded when it ends.
- The cause at the floorplan is left for the next top floorplan: the M7 straps over the engines
  against the strip's planned M7 crossing. The same cause stands behind ``SKIP_INCREMENTAL_REPAIR``.
