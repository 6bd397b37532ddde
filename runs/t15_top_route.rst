===============================================
Run t15: routed top with the logic in the spine
===============================================

``make top-cts top-route top-final`` on the placed top of run t15
(``runs/t14_top_spine.rst``): scan stitching and the trunk tree at four
threads, then the route stage at twelve threads with the flow's new
settings: a global route that must converge (``TOP_GRT_ITERATIONS=50``,
``TOP_ROUTE_MAX_OVERFLOW=0``, so the trunk keeps its double-width rule),
electrical repair on its parasitics (``TOP_GRT_REPAIR=design``) and up to
30 passes of detailed routing. The route stage read the slice views of
run r10, and the final stage those of run r11 and r11's GDS.

Clock tree
==========

::

    cts      insertion at 8 block pins  min 409.7  mean 410.2  max 410.7 ps  spread 1.0 ps  budget 370 ps  FAIL
    cts      insertion at 8570 flops  min 563.0  mean 663.5  max 945.1 ps  spread 382.1 ps
    cts      SS  setup  wns   -149.8 ps  tns    -3288.3 ps
    cts      FF  hold   wns     14.8 ps  tns        0.0 ps
    cts      cells 62883  cell area 8724.5 um2

Global route
============

The global route converged to zero overflow after 14 congestion
iterations, with 1.19 m of wire against 1.03 m of placed wire length
(run t11, on the old floorplan: 57% longer than placed). Timing on the
global routes::

    groute   SS  setup  wns   -388.0 ps  tns   -89839.7 ps
    groute   SS  hold   wns   -236.9 ps  tns    -9813.4 ps
    groute   FF  setup  wns   -225.4 ps  tns    -2965.9 ps
    groute   FF  hold   wns   -276.1 ps  tns   -99777.2 ps
    groute   overflow 0

A first start of the stage ran setup repair on these parasitics
(``TOP_GRT_REPAIR=1`` then). After 920 passes its worst endpoint stood
at -333.7 ps, the enable of the clock gate in stage 0 of lane 7's skid
buffer, behind the input port ``lane7_tready``, with 919 endpoints
failing and the total at -74.5 ns (from -89.8 ns). It was stopped, and
the stage now repairs electrical limits only unless told
(``TOP_GRT_REPAIR=full``). After that repair (412 buffers on 225 nets)::

    repaired SS  setup  wns   -343.7 ps  tns   -77781.3 ps
    repaired SS  hold   wns   -236.8 ps  tns    -9940.5 ps
    repaired FF  setup  wns   -225.4 ps  tns    -3003.8 ps
    repaired FF  hold   wns   -276.1 ps  tns   -99943.4 ps
    repaired cells 63494  cell area 8886.1 um2

Between the tree stage's placement estimate and the global routes, setup
lost about 200 ps and hold at FF about 290 ps. The cause was not
analysed in this run.

Detailed route
==============

Seven passes, 1 h 3 min at twelve threads, 22.6 GB at most, and no
marker left (run t13: nine passes, 1 h 45 min, 1,392 markers)::

    pass        0       1      2    3   4   5   6
    violations  15,131  1,634  769  8   1   1   0

Fill, extraction and GDS
========================

The final stage placed 4,086,394 filler cells, extracted 64,679 nets
(every loaded driver annotated) and timed the layout at SS and FF with
the views of run r11; the GDS merge took 52 s::

    final    SS  setup  wns   -467.2 ps  tns   -59133.1 ps
    final    SS  hold   wns   -271.5 ps  tns   -12534.0 ps
    final    FF  setup  wns   -126.4 ps  tns    -1206.4 ps
    final    FF  hold   wns   -248.6 ps  tns  -100991.9 ps
    final    cells 63494  cell area 8886.1 um2
    final    insertion at 8 block pins  min 608.0  mean 618.9  max 634.5 ps  spread 26.5 ps  budget 370 ps  FAIL
    final    insertion at 8570 flops  min 612.8  mean 835.7  max 991.4 ps  spread 378.6 ps

With the trunk's double-width rule kept, the slice pins are reached at
608 to 635 ps (run t13: 633 to 684 ps, with the rule dropped), against
410 ps in the tree stage's estimate. That estimate takes the trunk's
wire at half the platform's M6 resistance; the extracted trunk is about
200 ps slower, and the cause was not analysed in this run.

The final report's slew list starts with 159 register clock pins of the
register port at 2,006 ps. They hang on ``clonenet_1_cfg_tree_clk``, a
net that setup repair in the tree stage made by cloning the root of the
``cfg_clk`` tree (10 instances cloned), and that nothing buffers. Run
t13 has the same clone. The tree stage now repairs without gate
cloning, as the route stage already did; no run has been made with that
change yet.

Comparison
==========

The two routed tops are compared in the following table.

============================  ==============  ==============
Figure                        t13             t15
============================  ==============  ==============
die (um)                      828.2 x 476.8   828.2 x 515.7
global route overflow         10,178          0
detailed route markers        1,392           0
detailed route time           1 h 45 min      1 h 3 min
setup SS (ps)                 -497.1          -467.2
hold FF (ps)                  -292.8          -248.6
slice pins (ps)               633 - 684       608 - 635
cells                         60,299          63,494
============================  ==============  ==============
