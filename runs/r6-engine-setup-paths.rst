Engine setup paths in the line buffer (runs r6, lb2 and lb3)
============================================================

Run r6 placed the engine of commit 7f0d3a2 with the committed flow and missed setup at SS by far
more than placement repair can recover. The worst paths were three pieces of RTL structure in the
line buffer, which also reach the luma pool. Runs lb2 and lb3 are the same flow on the line buffer
after the fixes below (``make BUILD=build/t engine-synth``, then ``engine-place`` at 2 threads).
Every figure is from ``scripts/report_timing.tcl`` on ``3_place.odb`` with the environment of the
``engine-timing`` target and ``SGM_PATHS=400``: SS with placement parasitics, a 1,176 ps period,
35 ps uncertainty and 5% OCV, ideal clocks. The slack of each endpoint group below is the worst of
``report_checks -to`` on that group, read in the same way.

Cause
-----

Run r6 reported these lines:

::

  worst slack max -855.85
  tns max -11992.63
  u_line_buffer/owner_valid_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1097.87 1953.72 -855.85 (VIOLATED)
  u_line_buffer/owner_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1108.44 1869.55 -761.11 (VIOLATED)
  u_landing/u_luma_pool/used[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1098.65 1288.50 -189.85 (VIOLATED)
  u_line_buffer/u_memory/u_ram/wd_in[5] (fakeram7_128x64) 1091.00 1262.53 -171.53 (VIOLATED)

The owner of the pool head was found in one cycle. Each cursor's key was an adder on the view's
key origin and the cursor's beat address, and the 16 keys went through a four-level compare tree
and a compare with the offered pass, about 55 cells and 1,954 ps of arrival. The pool's occupancy
``used`` waited for the take, which selected the owner's need for a beat from the current column
compares, and then for the release select, which compared each context's word with 99. The
128x64 memory's write data, and ``write_bytes`` behind it at -109 ps, came from the registered
readiness through the grant, the selection of the granted context's pool entries and byte
positions and the pool's 256-to-1 byte reads. Apart from 10 endpoints of ``u_fill/u_colour_ram``
at about -5 ps, which were left alone, only these three groups and ``order_count`` (-43 ps, also
behind the take) were below -1 ps.

Fix
---

Three commits, each confined to ``rtl/sgm_line_buffer.sv``:

- d305254: each cursor keeps the key of its next beat in a register, loaded at the pass accept and
  at its take, and the owner search is split into the best cursor of each context and the best
  context, with the offered pass registered beside the first stage. The two cycles after a take
  hand out nothing, and the take uses the owner's need as found by the search, so it starts from
  flops.
- f89de71: the grant loads an issue register with the context's pool entries, byte positions,
  address and flags. The memory access and the byte reads run a cycle after the grant and the
  write-back a cycle after that, and progress still counts at the write.
- f1b1ff2: the grant of word 98 sets an end-of-pass flag of the context, which the release select
  uses in place of the compare with 99.

The specification (Engine, Memory schedules and Luma order) now gives the port cycle, the two-stage
search and why its two-cycle-old result is safe. The luma pool itself is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - endpoints
     - r6, 7f0d3a2
     - lb2, f89de71
     - lb3, f1b1ff2
   * - ``owner_valid_q``, ``owner_q``
     - -856 to -718 ps
     - +220 ps
     - +220 ps
   * - ``best_rank_q`` (new first stage)
     - n/a
     - +153 ps
     - +130 ps
   * - ``u_luma_pool/used``
     - -190 to -159 ps
     - +145 ps
     - +134 ps
   * - ``u_luma_pool/order_count``
     - -43 ps
     - +331 ps
     - +353 ps
   * - ``u_ram/wd_in`` (line buffer memory)
     - -172 to -77 ps
     - -0.7 ps
     - +77 ps
   * - ``write_bytes``
     - -109 to -11 ps
     - +60 ps
     - +140 ps
   * - worst slack, all endpoints
     - -855.85 ps
     - -57.52 ps
     - +76.92 ps
   * - TNS
     - -11,993 ps
     - -3,094 ps
     - 0
   * - endpoints that miss setup
     - 91
     - 72
     - 0
   * - synthesized cells (``scripts/count_slvt``)
     - 94,833
     - 93,939
     - 92,240

Run lb3 reports:

::

  worst slack max 76.92
  worst slack min -5.81
  tns max 0.00
  u_line_buffer/u_memory/u_ram/wd_in[*]          +76.92, from u_line_buffer/luma_read_slot[4]
  u_line_buffer/view_final[*][*]$_DFFE_PP_/D     +84.98, from the control's pass registers

Synthesis without wires (OpenSTA on ``1_2_yosys.v`` of lb2) puts the new stages at 731 ps
(``owner_valid_q``), 746 ps (``owner_q``) and 769 ps (``best_rank_q``) of arrival, the clock to
output included, and the memory's write data at 535 ps. After placement the write data take about
1,000 ps, most of it in the pool's byte select, whose entry number fans out over the 2,048 entry
flops. Commit f1b1ff2 does not touch that path, so its -0.7 ps in lb2 and +77 ps in lb3 are two
placements of the same logic. In lb2 the scan enable pins of the pool entries and the colour skid
were the worst endpoints (-57.5 ps, from ``scan_en``); in lb3 they are at +81 ps and more. The hold
figure is before hold repair, as in r6 (-5.95 ps).

The testbench passes as before on commit f1b1ff2 (``signoff run signoff/sgm_engine.toml --only
lock,design,bench`` and the same for ``signoff/sgm_top.toml``, one job each). Eleven of the twelve
runs pass, and ``test=burst`` still fails its own stimulus check as on main. The sustained
workload gives 721.0 pixels a kcycle against 721.8 before, and the 8-row tiles 645.7 against 645.0.

Open
----

- Only the clock tree of lb3 has run beyond placement (``make BUILD=build/t NUM_CORES=3
  engine-cts``). Its setup repair (``flow/post_cts.tcl``) began at -134.4 ps with 35 violating
  endpoints, all of them scan enable pins of the pool and the fill, where r6 began at -920 ps with
  1,983. The stage ends with the flow's own lines ``worst slack max 9.45``, ``worst slack min
  15.00`` and ``tns max 0.00``, after 954 hold buffers. Its power recovery took setup from +18.9 ps
  (worst ``u_line_buffer/view_final[3][3]``) to +9.7 ps (``u_census/select_difference``). The
  route and the routed timing have not run.
- The memory's write data depend on the placement of the pool's entries (-0.7 ps to +77 ps in two
  placements). A first fill pass could write from ``write_bytes`` a cycle later instead, at the cost
  of a second port cycle for each of its steps, or the pool could select the byte of each entry by
  the view's column before the entry.
- ``view_final`` and ``view_column`` (+85 and +94 ps) start at the control's pass registers and
  are the next line buffer paths. They were not changed.
- Coverage and mutants were not run, since the burst run fails on main.
