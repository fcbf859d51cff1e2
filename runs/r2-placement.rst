r2: both levels placed at 850 MHz
=================================

Engine and top placed with ``make BUILD=build/flow/r2`` (engine ``engine-place``, abstract, then
``top-place``), RTL of commit 74f91c5 plus the landing sizes of about 21:35, four threads. Timing at
SS with 5% OCV (10% on the SRAMs), 35 ps setup uncertainty, ideal clocks, after ``repair_design``,
by ``scripts/report_timing.tcl``. The top's figures rest on the engine's placement-level abstract
and are estimates.

Engine: 123,513 cells, outline 233.5 x 202.7 um at 53%. Setup is met with room to spare::

    worst slack max 77.24
    worst slack min -15.77
    tns max 0.00
    u_fill/beat_reserved[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1104.55 1027.31   77.24 (MET)

The worst endpoints start at ``out_ready`` (an engine input with a 700 ps budget) and run into the
fill's beat logic, then ``u_census/emit_row`` into the lane selects (+97 ps), where buffering of a
fanout of about 200 costs 450 ps. Hold at FF is -16 ps before any hold repair, which comes after
the clock tree.

Top: outline 728.6 x 446.9 um, engines in two rows of three with the lower row mirrored. The worst
functional slack is about -147 ps against the aim of -59 ps:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``u_core_reset_sync/stage2`` to ``m_axi_*valid``, ``m_axi_rready``, ``m_axi_bready``
     - -147 to -51 ps
     - the synchronized reset runs through the whole reset tree (450 ps) and then gates each valid
       and ready at the pin
   * - ``u_axi_port/r_id[3]`` to ``u_scheduler/error_address``
     - -70 ps
     - RID from the AXI strip to the hub (260 ps of wire), ID decode and the error capture in one cycle
   * - ``u_write_merge/aw_id[0]`` to ``m_axi_wdata``
     - -54 ps
     - the merge's engine select (fanout 32) and then 400 ps of wire down to the W slice
   * - top registers to ``u_engine*/out_ready``
     - -30 ps
     - the merge's ready logic, the route to the engine, and the engine's own 700 ps budget inside

All four are RTL causes, so the fix went into the RTL (commit 1fd4792): a reset synchronizer of its
own beside the AXI pins that masks the valids and readies there, the error information registered
before the scheduler captures it, a register stage with a skid entry after the merge's select, and
an output register with a skid entry at the engine's ``out_*`` ports. Run r3 checks them.

Not checked in r2: the clock tree, hold repair, routing and congestion.

The top's floorplan as placed in r2 (engines as abstracts, lower row mirrored to face the hub):

.. image:: ../doc/images/top_place.png
