==================================================================
Run t35: the top's tree stage past a missed insertion budget
==================================================================

Run t35 builds the slice to its scan database and views
(``make slice-views VIEWS_FROM=scan``) and the top from synthesis through
its tree stage and shift session (``make top-cts``) in a clean build
folder, with make's settings as committed: ``THREADS`` 6,
``TOP_THREADS`` 4 and ``TOP_CTS_BUDGET_STOP`` 0. The stages up to scan
stitching ran on commit 26bc6ae, the tree stage and the shift session on
commit bcd14da, whose tree stage writes a missed budget into its report
and goes on. The slice's views come from its scan database, not from a
routed slice, so this top's timing is not comparable with t25 to t34 and
the run went no further than the detailed route.

Stage times: top synthesis 38 s, global placement 528 s, detail placement
616 s, scan 471 s, tree stage 886 s, shift session 467 s. ``make top-cts`` ended
with exit status 0.

Tree stage
==========

The slice pins miss their 370 ps budget by about as much as on the
routed slice's views, and the stage writes the MISS line and its
database (``build/bf_top/reports/cts.rpt``)::

    cts      insertion at 8 block pins  min 505.7  mean 515.3  max 528.0 ps  spread 22.3 ps  budget 370 ps  FAIL
    cts      insertion at 8570 flops  min 686.3  mean 741.2  max 927.2 ps  spread 240.8 ps
    cts      SS  setup  wns   -127.2 ps  tns   -24293.3 ps
    cts      SS  hold   wns    -14.0 ps  tns      -49.5 ps
    cts      FF  setup  wns    119.7 ps  tns        0.0 ps
    cts      FF  hold   wns    -56.3 ps  tns    -2701.4 ps
    cts      cells 61355  cell area 8648.6 um2
    cts      MISS  slice pins over the 370 ps insertion budget: 505.7 to 528.0 ps at 8 pins

Before commit bcd14da the same stage, with make's settings, stopped at
this point with "cts: slice pins over the 370 ps insertion budget", so
``make signoff`` ended in the tree stage.

Routes
======

``make top-route`` then ran both route stages at make's twelve threads
from that database, with the stop setting unchanged. The global route
converged with 0 overflow in 4,322 s, and the detailed route ended with
0 markers in 3,390 s. The global route's report reads, after the clock
balance and repair (``build/bf_top/reports/groute.rpt``)::

    groute   insertion at 8 block pins  min 526.8  mean 538.9  max 548.6 ps  spread 21.8 ps  budget 370 ps  FAIL
    groute   overflow 0
    repaired SS  setup  wns   -120.0 ps  tns     -446.1 ps
    repaired SS  hold   wns      7.2 ps  tns        0.0 ps
    repaired FF  setup  wns    140.3 ps  tns        0.0 ps
    repaired FF  hold   wns    -30.1 ps  tns     -437.0 ps
    repaired cells 64064  cell area 8871.3 um2

Not run
=======

The ECO, the flavour swaps, the final stage, the hand-off views and both
sign-off runs were not run on this build. ``make signoff`` as a whole
has not yet run from a clean checkout.
