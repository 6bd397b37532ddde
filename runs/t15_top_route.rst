=============================================
Run t15: routed top with the logic in the spine
=============================================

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
