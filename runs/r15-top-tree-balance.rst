r15: the top's clock tree balanced, routed and judged
=====================================================

Run r14c's routed top missed the sign-off's clocks check twice: port skew 130.8 ps at SS against
58.8 ps (5% of the period around the mean arrival of all the clock's registers), and clock slew
189.5 ps at TT on 42 pins against 60 ps. Its record traced both to the tree of r14b. This run
rebuilds the top's tree on r14b's placement (``3_place.odb``, unchanged: every stamp up to the
placement reads the same content) with the settings of commits 9f83259 and 68f3478
(flow/top_backend.mk, flow/top_post_cts.tcl, flow/top_tree_balance.tcl), and takes it through the
global and detailed route, the final stage, the ECO stage (r15e) and the sign-off's checks. It ran
in a second checkout of the same repository on the branch of those commits, with a build folder of
its own whose placement results and stamps were copied from the main build (same content).

Tree experiments k0 to k8
-------------------------

Each experiment built the tree on r14b's placement in a checkout of its own (the flow's
``do-4_1_cts`` step, two or four threads) and was read by a script outside the checkout: the port
registers as the sign-off picks them (every register on a path from an input port or to an
output port), their clock arrival midway between early and late against the mean of all 9,913 of
the top's clk registers, and the clock-pin slew, one session a corner, on placement parasitics
with the clock wires on M5. These are the flow's estimates, not the sign-off's figures. k0 to k4
and k6 stopped after the tree (no repair); k7, k8 and r15 ran the whole step.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - port registers outside 58.8 ps at SS, offsets
     - at TT
     - clock slew at TT
   * - k0
     - r14b's settings (leaves of 30 within 50 um, the gates' tree grouped by the builder)
     - 294 of 469, -131.9 to +165.2 ps
     - 251, -104.7 to +140.4 ps
     - 119.9 ps, 11 pins over 60 ps
   * - k1
     - the gates' tree in groups of 10 within 80 um
     - 112, -132.3 to +72.6 ps
     - 88, -108.9 to +62.1 ps
     - 119.9 ps, 11 pins
   * - k2
     - k1 and leaves of 20 within 30 um
     - 111, -113.4 to +70.1 ps
     - 85, -93.7 to +60.2 ps
     - 98.8 ps, 1 pin
   * - k3
     - k1 and the builder's ``-balance_levels``
     - as k1 (no change)
     - as k1
     - as k1
   * - k4
     - k2 and buffers at the ungated tree's root (5)
     - 2, -65.9 to +66.5 ps
     - 0, -45.3 to +55.0 ps
     - 98.8 ps, 1 pin
   * - k6
     - k4, far ungated registers moved to the nearest leaf (6), and a buffer below each gate whose
       registers came over 30 ps early (174 buffers in all)
     - 0, -32.5 to +37.5 ps
     - 0, -26.8 to +36.1 ps
     - 44.7 ps, none over
   * - k7
     - k6 with 40 ps for the gates, the whole step
     - 0, -26.6 to +43.4 ps
     - 0, -21.4 to +40.5 ps
     - 44.7 ps
   * - k8
     - k7 with the balance ahead of the constraints' second reading
     - 0, -49.5 to +44.3 ps
     - 0, -33.2 to +41.1 ps
     - 44.7 ps

Two more tries (ka, kb) named only the register root and hclk to the builder, to let it find the
gated nets below the gates and balance them; it then built only those two nets and left every
gated net unbuffered, so they were stopped.

What each step fixed:

- The builder takes the 259 gates on ``clock_register_root`` as a tree of their own (its log
  calls them "macros") and grouped them in fours up to 402 um across (CTS-0204). The AXI
  strip's gates then hung on long repeated wires. Groups of up to ten within 80 um took the late
  side from +165.2 to +72.6 ps (k1).
- The ungated registers (1,444) came about 120 ps before the gated ones (8,469): the builder's
  own latency balance inserted no buffer between the two trees (CTS-0036, "inserted 0 delay
  buffers", in r14b and k1). Five BUFx4 at the ungated tree's root close it (k4).
- A leaf buffer of the ungated tree drove 8 to 30 sinks across up to 150 um; the far sinks had
  the slew. Leaves of 20 within 30 um left one (k2), and moving the six registers more than
  40 um from their leaf buffer to the nearest leaf buffer removed it (k6).
- The gate split (flow/split_gates.tcl) leaves groups of one or two far registers, which the
  builder drives from the gate itself, up to 100 ps before the gated mean. A buffer below each
  such gate, up to three rounds, brings them in (k6, k7).
- In k7 the constraints were read before the balance, so the port budgets counted from a
  register picked before the balance had moved it. k8 and r15 run the balance first
  (flow/top_post_cts.tcl).

Setup into the AXI gates' enables
---------------------------------

With the strip's gates no longer late, the paths from ``m_axi_arready`` and ``m_axi_awready``
into those gates' enables lose that slack: in the same script's view at SS, k8 misses by
48.28 ps at ``u_axi_port/u_ar_slice/_406__split1/ENA`` (TNS -160.43 ps), where r14b's tree
missed by 35.53 ps at ``u_axi_port/u_aw_slice/_406_/ENA`` (TNS -322.45 ps). The flow's own view
after its repair reads +3.02 ps for k8 and +3.06 ps for r14b; the difference between the two views
has not been traced. The sign-off read -1.6 ps at such an enable on r14c; on r15's routed top its
worst setup path is another (-3.5 ps, below).

r15 from the tree to the final stage
------------------------------------

- Tree (``make build/sgm_top/cts.done``, four threads, 5 min): the balance moved 6 registers and
  added 104 BUFx4 (5 at the ungated tree's root, 99 below gates); after the repair the flow reads
  setup +3.02 ps and hold +15.00 ps, with 559 hold buffers (r14b: +3.06 ps and -8.03 ps, 3 hold
  buffers). In the same script's view as above, on this database, the port registers come within
  -49.5 to +44.3 ps at SS, -33.2 to +41.1 ps at TT and -25.0 to +39.8 ps at FF, none outside, and
  the clock slew at TT is 44.7 ps.
- Global route (four threads, 16 min): no overflow, 643,569 um; after its repair setup +6.43 ps
  and hold +15.00 ps (832 slew buffers, 654 hold buffers).
- Detailed route (the route recipe's commands from ``5_1_grt.odb``, ten threads): clean after
  seven passes (16,793, 2,119, 1,233, 42, 16, 16, 0), 1 h 20 min, peak 28.3 GB, 562,953 um (55,907
  um on M7), 482,207 vias. The final stage wrote its database and GDS: 44,739 cells, 2,169 LVT,
  no SLVT.

``signoff run signoff/sgm_top.toml --only slack,clocks,electrical,parasitics,corners`` on r15's
final database, at three jobs beside the ECO stage (output ``r15-base`` outside the checkout):

.. list-table::
   :header-rows: 1

   * - item
     - r14c (r14b's tree)
     - r15
   * - port skew at SS, port registers over 58.8 ps
     - 130.8 ps, 138 of 469
     - 89.6 ps, 22 of 469
   * - at TT, at FF
     - 103.5 ps, 87.8 ps
     - 70.0 ps (1 register), 59.2 ps (1 register)
   * - clock slew at TT (limit 60 ps)
     - 189.5 ps on 42 pins
     - met; the check's figure 27.7 ps
   * - clock skew, mean arrival at SS
     - 291.4 ps, 533.4 ps
     - 180.4 ps, 549.6 ps
   * - setup
     - -1.6 ps at SS, 4 endpoints
     - -3.5 ps at SS, 4 endpoints (``u_read_dma/commit_engine[0]`` to
       ``u_read_dma/g_receive[2].luma_cursor[2]``); TT +141.1 ps, FF +222.3 ps
   * - hold
     - -3.9 ps at FF, 3 endpoints
     - met: +5.9 ps at FF, +17.9 ps at TT, +28.2 ps at SS
   * - slew over 320 ps
     - 12 pins at SS
     - 15 pins at SS, 11 at TT, 10 at FF (worst ``u_axi_port/u_aw_slice/wire11990/A``, 423.3 ps)

The clocks check now fails on the port skew alone. The script above, given the routed SPEF instead
of the placement's estimate, reads the same mean (549.6 ps) and the same 22 registers: the single
register ``u_axi_port/r_data[28]`` at -89.6 ps, whose split gate ``_312__split8`` drives it alone,
and 21 registers of the R channel (``r_data``, ``r_last``, ``r_id``) at -58.7 to -60.1 ps. On the
placement's estimate the mean was 610 ps and these registers 25 to 50 ps early: the routed clock
wires are faster than the M5 estimate, the mean moved 60 ps, and the R channel's gates, which the
balance had left within its 40 ps, came out just over. The balance's threshold counts against the
estimate; a pad of one buffer below the R channel's gates and two below ``_312__split8`` would
bring them in, which the ECO stage does not do (it leaves the clock tree alone).

The pads treat a symptom one level down from its cause: the gate split (flow/split_gates.tcl)
halves a gate's registers by location until each group fits, and a far register then ends as a
group of one whose gate drives it with no tree below. A split that joins such a register to its
nearest group instead would leave no register that shallow; it changes the placement's gates, so it
needs a new run from the tree and was not made here.

r15e: the ECO stage on r15's route
----------------------------------

``make top-eco`` and ``make top-eco-final`` (every wire routed again, ten threads, commit 68f3478's
flow). In its own view the stage read setup -43.26 ps, hold -20.77 ps and 15 pins over the slew
limit; it buffered 77 nets with 9 buffers for slew, repaired setup at 19 endpoints and hold at 149
with 48 hold buffers, 161 cells in all, and took the wires off all 45,549 nets. The route ended
clean after five passes (16,969, 2,200, 1,289, 24, 0), 1 h 03 min, peak 20.4 GB; after it the
stage's view read setup +0.27 ps, hold +14.27 ps and 8 pins over the slew limit.

``signoff run signoff/sgm_top.toml -D variant=eco --only`` slack, clocks, electrical, parasitics,
corners, routing, placement, lvs, equiv, ir, power, antenna, size, structure, macros, grid,
crossings and drc, at ten jobs (output ``r15e`` outside the checkout, 1 h 02 min):

- slack: every timing item passes in both modes at every corner: setup +7.6 ps at SS, +190.6 ps at
  TT, +258.1 ps at FF; hold +14.3 ps at FF, +24.4 ps at TT, +32.7 ps at SS; recovery and removal
  met. The item that failed is the pending row sgm_top:slack, under which nothing fails any more.
- clocks: clock slew met (figure 27.3 ps, limit 60 ps at TT); port skew misses at one register,
  ``u_axi_port/r_data[28]`` (88.2 ps at SS, 68.7 ps at TT, mean 547.8 and 443.5 ps), and passes at
  FF. The 21 R channel registers of r15 are within the window after the ECO.
- electrical: slew over 320 ps on 8 pins at SS, 5 at TT and 4 at FF in both modes (worst
  ``u_axi_port/u_aw_slice/wire11990/A`` 423.3 ps at SS, then ``wire11357/A`` 395.7 ps), the long
  hub-to-strip nets of r14f's record.
- drc: every judged rule passes on 512 of 2,560 windows (490,457 markers in the 21 rules that the
  check does not judge); the item that failed is the pending row sgm_top:drc, which the
  checkout of this run still had (the main checkout removed it after r14f).
- pass: size, placement, structure, equiv, crossings (15 of 15), parasitics, corners, grid,
  macros, routing, lvs, power, ir; antenna N/A.
- power and IR drop ran without the engines' power: this checkout's build folder held no sign-off
  report of the engine, so the check counted ``sgm_engine`` at what its Liberty states (nothing),
  and its figures (10.64 mW, IR drop 0.744%) leave the engines out. They are not the block's; the
  IR figure with the engines counted is r14f's (0.900% on the same grid).

Not run on r15e: rtl, gatesim, levels, the bench, coverage and mutants (the RTL is that of commit
2de2372, unchanged), and DRC on the other 2,048 windows.

The sign-off's own lines on r15e (cut at the pending row's text)::

   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    15 of 15 items passed, 58 s
   PASS  parasitics   3 of 3 items passed, 84 s
   OPEN  electrical   7 of 13 items passed, 84 s
           fail slew/func/SS: 8 pins over; worst u_axi_port/u_aw_slice/wire11990/A 0.4233 ns (at most 0.32), wire
   FAIL  slack        39 of 40 items passed, 85 s
   PASS  corners      11 of 11 items passed, 90 s
   PASS  grid         7 of 7 items passed, 141 s
   OPEN  clocks       14 of 16 items passed, 429 s
           fail port_skew/func/SS/clk: 0.088228 ns (at most 0.0588), u_axi_port/r_data[28]$_DFFE_PP_/CLK at 0.459
   PASS  macros       7 of 7 items passed, 431 s
   PASS  routing      6 of 6 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  power        4 of 4 items passed, 2169 s
   PASS  ir           2 of 2 items passed, 2435 s
   FAIL  drc          3 of 4 items passed, 3743 s
   SIGNOFF FAIL sgm_top (not signed off): 13 passed; failed: drc, slack; open: clocks, electrical; not applicable
