r4t: top placement after the AXI path fixes
===========================================

The top rebuilt to placement from the RTL of commit 8cdcf7e, with the engine seen through its
placement-level abstract of run r3 (``make ABSTRACT_STAGE=place top-place top-timing``, four threads).
The figures are at SS with placement parasitics and ideal clocks, in the functional mode
(``SGM_MODE=func``)::

    worst slack max 6.92
    worst slack min 17.36
    tns max 0.00

Before, in run r3, the functional WNS was -172 ps with a TNS of -30.3 ns over 342 endpoints. Three
changes removed those paths, each read from the r3 report:

- ``u_axi_port/r_id`` to ``u_read_dma/in_valid``, ``receive_*`` and ``tag_*`` (-172 ps). R beats are
  now registered once in the hub with RID decoded one-hot, and each engine's receive counters read
  their own tag head, so only the route bits cross the hub. A first try that kept one shared tag
  head read -154 ps, because its logic spread along the 720 um hub.
- ``u_axi_port/u_port_reset_sync`` to ``m_axi_awvalid``, ``m_axi_rready`` and ``m_axi_bready``
  (-171 ps). The port's own reset synchronizer and its masking gates are gone; the port flops clear
  on the core reset and every ``m_axi`` output comes straight from a flop. The worst output now has
  +331 ps and the worst input +438 ps.
- ``u_write_merge/b_id`` to ``tiles_done`` (-32 ps). B is registered in the hub with BID decoded.

The longest remaining path (+6.9 ps) runs from the scheduler's command valid to the read DMA's select
of ``in_data``, about 400 ps of it wire towards the engines. The cost is one more cycle on AR, R and
B each, with one beat a cycle on every channel as before.

The -396 ps paths at the head of r3's report were not functional: they ran from ``rst_n`` through
the reset synchronizer's ``test_mode`` bypass, which only a report without the mode's case
analysis sees.

Not changed and noticed: synthesis merges the six engine reset flops in ``sgm_top`` into one flop in
the hub (597 ps of wire to the engines in r3, +164 ps of slack). The RTL comment now says so.
