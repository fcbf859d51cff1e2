h1: hand-off views from r7's final databases
=============================================

We tried the hand-off targets on the final databases of run r7 (commit e6ca0f5), which stay
read-only. The views went into a build folder of their own, with r7's results named on make's
command line and the flow's final stamps held off by ``-o``, so that no stage ran::

   make NUM_CORES=2 E_RESULTS=.../r7/sgm_engine/results/asap7/sgm_engine/base \
        T_RESULTS=.../r7/sgm_top/results/asap7/sgm_top/base \
        -o build/sgm_engine/final.done -o build/sgm_top/final.done handoff
   make ... handoff-check

The top of r7 is older than the current RTL, so the figures below judge the scripts and the views,
not the current design. The engine's views and every view that contains it rest on the SRAMs'
typical-only Liberty, so their timing figures are estimates.

Views
-----

Every file of ``make handoff`` was written. Each Liberty session took about 1.5 minutes for the
top and 2.5 for the engine, one corner a session. The top's model was written from its functional
SDC without port drivers (the SDC now leaves them out when ``::sgm_abstract`` is set, as the
engine's did), and the views script stops when the SDC as read still sets a driving cell. The mode
SDCs were written on each final database as the sign-off reads them, with the port budgets turned
into delays against a reference pin, so they stand without the sign-off's Tcl.

An attempt to read the engine's SPEF ahead of its SDC moved the model's output arcs by about 30 ps
(out_* at SS, 691.4 to 723.8 ps for the smallest load), so the views keep the order of r7's views,
SDC first. The cause was not looked into.

.. list-table:: Clock pins in the top's models
   :header-rows: 1

   * - Pin
     - Corner
     - Capacitance
     - min_clock_tree_path (rise, fall)
     - max_clock_tree_path (rise, fall)
   * - ``clk``
     - SS
     - 2.15 fF
     - 406.9, 443.0 ps
     - 1,466.9, 1,621.3 ps
   * - ``clk``
     - FF
     - 2.30 fF
     - 295.5, 312.8 ps
     - 1,081.9, 1,179.7 ps
   * - ``hclk``
     - SS
     - 9.02 fF
     - 136.5, 156.3 ps
     - 175.8, 194.1 ps

``count_slvt`` on the hand-off netlists::

          0 SLVT     2129 LVT of   80170 cells ( 2.66%)  build/handoff/sgm_engine/sgm_engine.v
          0 SLVT     1963 LVT of   46821 cells ( 4.19%)  build/handoff/sgm_top/sgm_top.v

and on a copy of the engine's netlist in the build folder with ``hold10909`` changed from
BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, which failed as it should (exit 1)::

          1 SLVT     2129 LVT of   80170 cells ( 2.66%)  build/slvt_case/sgm_engine_one_slvt.v
   SLVT instances: 1 in 1 netlists

A netlist with an empty module also failed, as holding no kit cell.

Scan chains
-----------

``scripts/scan_chains`` now writes the scan_en and test_mode values of each mode, the polarity at
``scan_out`` of each chain, the polarity of each flop's state and QN, and at the top a ``block``
line for each engine chain. It traced every scan flop's SE and every clock gate's test enable, and
each engine's ``scan_en`` pin at the top, to the ``scan_en`` port with one polarity. The engine's
four chains hold 4,151, 4,152, 4,151 and 4,152 flops (16,606 in all). The top's 28 chains hold
107,980 flops: chains 0 to 23 are the engines' chains with nothing of the top between, chains 24 to
26 hold 2,499 flops each and chain 27 (``hclk``) 847.

The scan shift simulation read the engine's new description, took ``scan_en`` = 1 and
``test_mode`` = 1 from its shift line, and passed on the final netlist::

   chain  0  clk   length  4151  found  4151  8411 bits checked  PASS
   chain  2  clk   length  4151  found  4151  8411 bits checked  PASS
   chain  1  clk   length  4152  found  4152  8413 bits checked  PASS
   chain  3  clk   length  4152  found  4152  8413 bits checked  PASS
   scan shift: 4 of 4 chains pass, PASS

``scripts/scan_shift_sim`` stops on a description without a shift line, and the testbench on a
run without shift values; neither refusal was tried.

View timing
-----------

``scripts/view_timing.tcl`` times the top of r7 in the functional mode, once with the engines as
their hand-off models and once with both netlists flat (loaded by ``scripts/flat_timing_load.tcl``,
as in the flat timing check), each at SS and FF in a session of its own. The worst setup path with
the models ends at a clock gate enable of the AXI port's W slice::

   u_axi_port/u_w_slice/_1103_/ENA (ICGx2_ASAP7_75t_L) 1711.80 2655.67 -943.87 (VIOLATED)

.. list-table:: Worst slack of the top of run r7 in ps, functional mode, engine models against both netlists flat (run h1)
   :header-rows: 1
   :widths: 10 10 24 28 28

   * - Corner
     - Check
     - Endpoints
     - Engine models
     - Flat
   * - SS
     - setup
     - all endpoints
     - -943.9
     - -954.5
   * - SS
     - setup
     - top endpoints
     - -943.9
     - -954.5
   * - SS
     - setup
     - engine inputs
     - -198.3
     - -255.7
   * - SS
     - hold
     - all endpoints
     - -253.7
     - -253.7
   * - SS
     - hold
     - top endpoints
     - -253.7
     - -253.7
   * - SS
     - hold
     - engine inputs
     - +253.7
     - +253.2
   * - FF
     - setup
     - all endpoints
     - -308.0
     - -317.9
   * - FF
     - setup
     - top endpoints
     - -308.0
     - -317.9
   * - FF
     - setup
     - engine inputs
     - +348.2
     - +318.0
   * - FF
     - hold
     - all endpoints
     - -291.3
     - -291.7
   * - FF
     - hold
     - top endpoints
     - -291.3
     - -291.7
   * - FF
     - hold
     - engine inputs
     - +101.0
     - +95.1

At SS the models agree with the flat netlists on hold to 0.5 ps and on the worst setup to
10.6 ps (-943.9 against -954.5 ps, both at the top's endpoints), but on the paths into the engines
they are 57.4 ps optimistic (-198.3 against -255.7 ps). The cause has not been looked into; the
engine's models were written with the slew of their own run at the clock pin, and the plan keeps
45 ps of the insertion budget for the change of that slew in the top.
At FF the models are again optimistic on the paths into the engines, by 30.2 ps of setup
(+348.2 against +318.0 ps) and 5.9 ps of hold (+101.0 against +95.1 ps), and agree on the top's
endpoints to 9.9 ps of setup and 0.4 ps of hold.

LEF in the floorplanner
-----------------------

``scripts/lef_floorplan.tcl`` read each LEF with the kit's technology and cell LEF, placed one
instance in a floorplan 20 um larger all round, and counted its pins::

   lef_floorplan: sgm_top is 714.204 x 372.870 um, placed at (20, 20) in a 754.2 x 412.9 um floorplan
   lef_floorplan: west side, M4: 108 pins
   lef_floorplan: west side, M6: 48 pins
   lef_floorplan: south side, M7: 133 pins
   lef_floorplan: south side, M5: 267 pins
   lef_floorplan: supplies VSS (GROUND, M9), VDD (POWER, M9)
   lef_floorplan: blockages on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP
   lef_floorplan PASS: sgm_top

The engine's LEF gave 228.690 x 142.830 um with its 321 signal pins on the south edge on M5 and
its supplies on M6. With the pin ``busy`` removed from a copy of the engine's LEF the check
failed as it should::

   lef_floorplan FAIL: 320 signal pins in the LEF against 321 ports in the netlist

Not done
--------

The GDS files were copied, not read back. The scan shift simulation of the top with its six
engines was not run, and the new test enable check of ``scripts/scan_chains`` was not yet seen to
fail on a tied SE.

The views script, the cell list and the top's SDC changed in content, so their stamps make the
next ``make`` redo both levels from synthesis.
