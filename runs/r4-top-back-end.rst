r4: top clock tree and global route (failed)
============================================

The top of commit 037b34c, built with ``make BUILD=build/r4 ABSTRACT_STAGE=cts top-route``, four
threads: synthesis, placement with the scan chains stitched after the first pass, and the clock
tree against engine views written from the engine's clock-tree database of the same run (wires
estimated, tree built). The views give the engine's clock pin a tree path of 459 to 507 ps at SS and
309 to 324 ps at FF.

Chains: three in ``clk`` of 1,830 flops and one in ``hclk`` of 835, with 6,325 scan flops, 126 clock
gate test enables on ``scan_en`` and no chain ending on a synchronizer's first stage.

Clock tree. To balance its own registers against the engines' internal tree, the tree builder put
414 delay buffers in front of the top's registers. The functional figures after the tree and the
flow's repair (4 threads, ``scripts/report_timing.tcl`` with ``SGM_TREE=1``, placement parasitics)::

    worst slack max -301.41
    worst slack min -116.21
    tns max -8890.22
    network latency clk: 869.03 (FF, min) to 1704.66 (SS, max), skew 835.63
    network latency hclk: 192.22 to 367.70

The worst setup endpoints are the engines' ``scan_in`` pins, fed straight from the top's scan ports,
then ``u_read_dma/tag_count`` (-235 ps) and ``receive_beat`` (-132 ps). The clock arrival at the
top's registers is three times the 595 ps allowed from the top pin to any flop, and the cause is the
engine's own tree (see the engine's record of this run): the top's registers wait for it.

Global route did not converge, and we stopped it after 40 minutes. The congestion reports at
iterations 5, 10 and 15 read a total overflow of 36,043, 25,681 and 30,062, each list cut off at
10,000 horizontal and 10,000 vertical entries. The placer had warned already: its weighted routing
congestion ended at 1.08. The overflow lies between x = 240 and 540 um and y = 0 and 300 um, over
the lower middle engine and the hub above it, on nets of the write merge, the read DMA and the top
level. Vertical entries over the engine read a capacity of 0 (for example at x = 352.8, y = 33.6 um).
Over an engine only M7 is free for the top's signals, and the top's grid lands on the engines' M6
pins through stacked vias that leave 5,716 M7 pieces in the top, so our reading is that these vias
and the traffic from the hub down to the AXI strip together exhaust M7 there. That reading was not
checked further in this run.

Second attempt: a 48 um hub
---------------------------

The horizontal half of the overflow has a simple cause once the map is read against the floorplan:
no horizontal layer is free over the engines, so everything that runs along the hub (the result
ports of the engines towards the merge, about 170 signals each, the shared ``in_data`` bus and the
local wiring of the top's cells) must fit in its 24 um, about 600 tracks on M4 and M6 after the
grid. We doubled the hub to 48 um (``flow/top_outline.tcl``, ``top_macros.tcl``, ``top_pins.tcl``
and the floorplan check), which makes the top 729.4 x 471.4 um (1.55:1), and rebuilt the top from
its floorplan with the same engine views.

The placer, the tree and the repair then gave (flow's figures)::

    CTS-0036 inserted 312 delay buffers
    RSZ-0046 Found 3255 endpoints with hold violations.  Inserted 3256 hold buffers.
    worst slack max -420.54
    worst slack min 8.15
    tns max -6227.11

and global route converged. The reports at iterations 5, 10, 15 and 20 read 13,013, 10,290,
10,000 and 1,765 entries of overflow, all vertical and over the lower middle engine, and the final
report none::

    M2 19.68%  M3 10.73%  M4 17.50%  M5 7.11%  M6 13.23%  M7 0.65%  total overflow 0
    Total wirelength: 736732 um, routed nets: 37043

.. image:: ../doc/images/top_cts.png

The top after its clock tree with the 48 um hub (drawn by ``scripts/layout_picture.py``): the engines
in grey, the read DMA blue, the merge green, the scheduler yellow, the AHB registers magenta and the
AXI port red in the south strip. The top's logic gathers in the middle of the hub, above the AXI
port, so the hub's middle carries most of the wiring. The AHB registers sit there too, not at the
hub's west end as the plan draws them.

So the first reading (the grid's via landings on M7) was not the main cause. The vertical overflow
of the first attempt was mostly traffic pushed over the engine by the full hub.

The setup figure is still far off (-421 ps), for the clock reason above. Detailed routing then
ran at four threads with the engine's abstract: the first iteration ended with 14,675 violations
at about 11 GB, and the second had brought them to 10,914 at 30% after 18 minutes, so we stopped it
before the landing. The top's GDS needs the engine's GDS in any case (see the engine's record).
