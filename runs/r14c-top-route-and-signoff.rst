r14c: the top of r14b routed and judged
=======================================

Run r14b had left the top (RTL of commit 2de2372) at its global route with the engines blocked on
M2 to M4 while the global router runs (commit 07cec63). This run takes that database through the
detailed route, fill and final stage, and the final database through 23 of the sign-off's checks.
Every stamp of the chain read the same content as at r14b, so no earlier stage was redone: the
route recipe's last three commands ran from ``5_1_grt.odb`` (detailed route under the memory
watch, fill, route copies), then ``make top-final ABSTRACT_STAGE=cts``. Thread counts: route ten,
final stage eight.

Detailed route
--------------

The markers at the lower engines' pin edge, which kept r12's and r14's routes going for hours,
did not come back. The route ended clean after seven passes:

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (guides across the engines' pin edge)
     - r14c (engines blocked on M2 to M4 in the global route)
   * - markers after each pass
     - 17,261, 2,223, 1,455, 69, 21, 21, 10 (passes 6 to 11), 8 (12 to 14); stopped in pass 15
     - 16,921, 2,008, 1,090, 22, 1, 1, 0
   * - time, peak memory
     - 3 h 22 min (stopped), 26.9 GB
     - 1 h 30 min, 18.1 GB
   * - wire, vias
     - n/a
     - 563,604 um (M7 55,887 um), 485,204 vias

The final stage wrote its database and GDS in about six minutes: 45,425 cells, 2,046 of them LVT,
no SLVT (``count_slvt``).

Sign-off of the final database
------------------------------

``signoff run signoff/sgm_top.toml --only`` slack, clocks, electrical, parasitics, corners, sdc,
constrained, exceptions, ir, power, grid, macros, routing, placement, antenna, lvs, equiv, rtl,
structure, crossings, frozen, size and goals, at eight jobs (output ``top-final`` outside the
checkout, 44 min):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, placement, equiv, parasitics, corners, grid, macros, exceptions,
       constrained, sdc, lvs, routing, power
     - pass; frozen and antenna N/A
   * - crossings
     - every item passes, the AHB phase flops included; the check fails only on the pending row
       ``sgm_top:crossings``, which nothing fails under any more, so the row is removed
   * - ir
     - pass: 0.900% (5.67 mV) against 1.5%, with the M7 straps every 5.4 um (r12: 1.524% with
       10.8 um); the pending row ``sgm_top:ir`` is removed
   * - slack
     - open: setup -1.6 ps (func, SS, 4 endpoints), hold -3.9 ps (FF, both modes, 3 endpoints);
       every recovery and removal item passes, rst_n's included
   * - electrical
     - open: slew over 320 ps on 12 pins at SS, 8 at TT and 6 at FF (r12: 58, 15 and 8)
   * - clocks
     - open: port skew 130.8 ps at SS, 103.5 ps at TT and 87.8 ps at FF against 58.8 ps; clock slew
       189.5 ps at TT against 60 ps on 42 pins
   * - rtl
     - open, the same differences as r10's (below)
   * - goals
     - error: its one goal is the bench's throughput, and the bench was not in this run

The worst paths::

   setup/func/SS: -0.001615 ns, m_axi_rvalid to u_axi_port/_312__split3/ENA; 4 of 22567 endpoints miss
   hold/func/FF:  -0.003879 ns, u_write_merge/out_data[301]$_DFFE_PP_/QN to
                  u_axi_port/u_w_slice/out_data[34]$_DFFE_PP_/SI; 3 of 22183 endpoints miss
   slew/func/SS:  12 pins over; worst wire11365/A 0.4609 ns, wire11339/A 0.4136 ns (at most 0.32)
   port_skew/func/SS/clk: 0.13084 ns, u_scheduler/tiles_skipped[13]$_SDFFE_PP0P_/CLK at 0.4026,
                  mean 0.5334; 138 of 469 port registers over
   slew/func/TT (clocks): 189.47 ps, g_boundary[1].u_result_slice/skid_valid$_SDFFE_PP0P_/CLK;
                  42 of 10763 pins over

Figures: power 248.62 mW (each engine at the 39.64 mW of its own run), clock latency 533.4 ps at
SS, clock skew 291.4 ps, 56,804 timed endpoints.

The tree behind the port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r14c's tree is r14b's, so its database after the tree (``4_cts.odb``) was read again, one corner a
session, with placement parasitics and the clock wires on M5 as the flow estimates them, picking the
port registers as the sign-off does (469 on clk, 436 on hclk). On clk at SS the registers' mean is
581.5 ps and 294 port registers lie outside the window (46 early, 248 late); hclk has none outside.
Three causes show in the tree:

- The tree builder grew two trees from ``clock_register_root`` and did not balance them. The 1,444
  registers without a clock gate sit four buffer levels down (mean 465.7 ps at SS), the 8,469 gated
  ones six levels, a leaf, the gate and two more levels down (mean 601.2 ps), so every ungated port
  register, in ``u_scheduler`` and the hub's part of ``u_axi_port``, is about 130 ps early.
- The AXI strip's gates hang from the hub on long repeated wires, and the AR and AW slices' gates
  came out on a diagonal branch about 90 ps behind the R channel's::

     clkbuf_3_0_0 (100.5,179.6) 476.5 -> wire11498 (90.6,11.6) 583.4 -> leaf_59 617.7 -> _312_ 641.8
     clkbuf_3_4_0 (200.8,168.5) 478.3 -> max_length11497 513.4 -> wire11496 (122.9,11.6) 656.6
       -> leaf_61 715.2 -> u_ar_slice/_406_ 740.4

- Each AXI gate clocks registers both in the hub and in the strip (``_312_``'s split gates 9 and 10
  in the hub at 553 to 571 ps, splits 1 to 7 in the strip at 651 to 658 ps).

The clock slew comes from long leaf nets of the register tree. On the final database,
``clknet_leaf_34_clock_register_root_net_regs`` (a BUFx24 with 30 sinks, among them
``g_boundary[0].u_result_slice/out_valid``) spreads its pins over 130 um in x, and
``clknet_leaf_37`` over about 150 um; why the tree builder made those clusters was not traced.
A trial script on a copy of that database moved leaf nets and gates onto earlier tree nets after the
tree (outside the checkout, not part of the flow): it brought the SS outliers from 294 to 78 and the
clock slew at TT from 119.9 to 56.6 ps, but left 52 AR and AW slice registers 165 ps late, worsened
hold in its own view from -55.7 to -138.3 ps, and took 24 minutes. The fix belongs in the tree's
build: the gated and ungated trees balanced, and the strip's gates fed from one branch.

The RTL comparison finds what r10's did: 6 of 289 outputs (``ahb_hreadyout`` and ``ahb_hrdata``
bits), 3,464 of 10,796 registers and 10 engine inputs (``out_ready``, ``rst_n``) differ, with 86
RTL registers (the result slices' ``out_valid`` and ``skid_valid`` among them) and 36 netlist
registers (``credit_colour`` among them) without a partner.

Not run here: drc, gatesim, levels, bench, coverage and mutants (the bench and coverage ran on
commit 71aa2d4 in a run of their own, below), so no whole run of the top exists for this layout.

The bench on commit 71aa2d4
---------------------------

``signoff run signoff/sgm_top.toml --only lock,design,bench,coverage`` on commit 71aa2d4 (the
borders run's new job), at four jobs beside the route (output ``top-bench`` outside the checkout,
71 min): 16 of 16 bench items pass, lines 100% (2,449 of 2,449), branches 99.907% (1,071 of
1,072), throughput 721.6 pixels a kcycle. On the same commit the top's ``--only mutants`` passed
(27 of 30 and 16 of 20, output ``top-mutants``, 39 min) and the engine's ``--only
lock,design,bench`` passed (15 of 15 items, output ``eng-bench``). The engine's coverage and
mutants were not run on it.

r14d: the ECO stage on r14c, stopped
------------------------------------

``make top-eco ABSTRACT_STAGE=cts NUM_CORES=10`` ran the shared ECO stage (``flow/eco.tcl``, the
top's margins: slew 35%, setup 5 ps, hold 15 ps, wires kept, ten route passes, three retries) on
r14c's routed database. Its own session, with both corners loaded, read setup -50.24 ps at the
same clock gate enable where the sign-off reads -1.6 ps, and 114 hold endpoints where the sign-off
has 3; why the two views differ this much was not traced. The edits took setup to +8.57 ps in that
view (5 cells resized), added 16 slew buffers on 75 nets and 59 hold buffers, and left 221 nets to
route again::

   try 1  pass 0: DRT-1231 at u_read_dma/slots[525]/SE, a pin whose cell the edits did not touch
   try 2  the nets of that cell lose their wires; pass 0: 4,204 markers (31 min), pass 1: 3,612
          (30 min), pass 2: DRT-1231 at u_axi_port/u_w_slice/out_data[46]/SE
   try 3  started at 01:13 and stopped by its process group a minute later

With 3,612 markers after two passes against the ten the stage allows, the route was not going to
end clean within the session, so it was stopped. No database of the ECO exists beyond its edits
(``5_4_eco_edits.odb``), and nothing of it was judged. The base route of the same database fell
from 16,921 to 2,008 markers in its first two passes and routed clean in seven, which makes the
stage's own mode of rerouting all wires from the guides (``SGM_ECO_REROUTE_ALL``, as on the engine)
the next try; it has not run on the top.
