r3: placement after the RTL timing fixes
========================================

Both levels rebuilt from commit 1fd4792 with ``make BUILD=build/r3 all``, four threads, 32 minutes.
Timing as in r2, with ``scripts/report_timing.tcl``; the top's figures come from a second run with
``SGM_MODE=func``, which holds ``scan_en`` and ``test_mode`` at 0 as the functional sign-off mode does.

Engine: 122,967 cells, 233.8 x 203.0 um, 53%. Setup is met and hold is not yet repaired::

    worst slack max 81.07
    worst slack min -15.81
    tns max 0.00

Top: 27,030 cells of its own, 729.4 x 447.4 um. The fixes removed the r2 paths through the core's
reset tree, the error capture and the W select, but the functional WNS is now -172 ps::

    worst slack max -172.10
    tns max -30301.18
    u_read_dma/in_valid[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1103.24 1275.34 -172.10 (VIOLATED)
    m_axi_awvalid (output)                611.00  781.66 -170.66 (VIOLATED)
    m_axi_rready (output)                 611.00  775.95 -164.95 (VIOLATED)

Two causes remain, both found by reading the paths:

- ``u_axi_port/r_id[0]`` to ``u_read_dma/in_valid[1]``, ``receive_beat`` and ``receive_fetch``: RID
  leaves the R slice in the south strip, crosses to the hub (about 180 ps of buffers and wire) and
  then goes through nine gates of the read DMA's routing and tag logic in the same cycle. The beat
  must be registered in the hub before it is routed.
- ``u_axi_port/u_port_reset_sync/stage2`` to ``m_axi_awvalid``, ``m_axi_rready``,
  ``m_axi_bready``: the new synchronizer was placed in the hub, not beside the pins, so its output
  needs 400 ps of buffered wire to reach the strip. It has to be kept near the AXI pins (a region
  or a placement constraint in the top's flow), or each slice needs its own masking flop.

Neither is fixed in this landing. The figures are estimates: ideal clocks, placement parasitics,
and the engine seen through its placement-level abstract.

Flops behind clock gates over the whole block, ``make gated-flops`` on r3: 179,777 of 181,891
(98.84%); the engine has 29,127 of 29,302 gated and the top 5,015 of 6,079. SLVT instances: zero.
