===================================================
Runs t14 and t15: taller spine, placement blockages
===================================================

Placement trials of the top (``make top-place`` at four threads, each in
a folder of its own, from the synthesis of run t13) against the cause
found in run t13: the placer had put the top's logic into the south
row's channels and the south margin, whose nets reach the spine only
through the 12 um channels. Both trials read the slice views of run r08.

Changes
=======

- The spine is 85 um instead of 45 um. The die becomes 828.2 x 515.7 um
  (1.61:1) instead of 828.2 x 476.8 um (1.74:1), and the top's logic
  has room between the rows.
- Hard placement blockages cover the west margin and every channel of
  both rows except a band 4 um beyond the slice pins (82.8 to 125.0 um
  above the slice's base). In t15 they also cover the south margin under
  each slice of the south row. The detailed placement stage removes them
  before it legalises: in a first try of t14 they were still in place
  there, and 32 buffers that repair had put on long nets inside them
  could not be legalised (DPL-0036).
- The power grid's M5 straps stand at 5.4 um instead of 10.8 um, and the
  PLL's VDDA and VSSA straps on M9 at 5 um instead of 10 um (see below).

Cells by region
===============

Cells of the placed top (standard cells without taps and end caps) by
region, counted on each detailed placement database, are given in the
following table. A channel is named by the slices on either side.

=============================  ======  ======  ======
Region                         t13     t14     t15
=============================  ======  ======  ======
spine                          23,749  37,654  44,280
east strip                     3,067   4,197   4,513
south margin                   9,846   6,854   413
south row, west margin         310     233     167
south row, channel 0 and 1     1,387   549     208
south row, channel 1 and 2     3,195   475     185
south row, channel 2 and 3     4,188   252     205
north row, channels (all)      3,383   681     473
=============================  ======  ======  ======

In t14 the register port (1,195 cells), part of power control and the
scatter's gain select moved into the south margin under slices 2 and 3,
next to the register pins. Its worst path ran from ``u_lyr_in`` in the
spine down channel 1 and 2 to the scatter's gain registers in the margin.
t15 blocks that margin too.

Timing
======

Placed setup at SS (``reports/place_timing.rpt``)::

    t09   wns  -37.8 ps   tns   -70.0 ps   (45 um spine, no blockages)
    t14   wns -123.1 ps   tns -2065.0 ps
    t15   wns  -70.7 ps   tns  -315.4 ps

The worst path of t15 is power control's column 3 adder, 26 levels from
``g_column[3].u_pins`` to the stage register ``g_stage[0]``, which stands
about 100 um from the adder (a BUFx10 on 21.6 fF, 108 ps of slew at the
flop and 62.8 ps of setup), followed by the sixteen scatter gain
registers at -16 ps and less. Against the 5% target (-47 ps) t15 is
23.7 ps short; the t09 floorplan met it with its logic in the channels,
and its route failed there (run t13). t15 goes on to the clock tree and
routing (run t15, ``runs/t15_top_route.rst``).

Power grid
==========

Sign-off's static drop on the routed top of run t13 was worst in the
channels: 298 mV on VDD at a clock buffer between slices 2 and 3 and
139 mV on VSS at a cell between slices 0 and 1. A query of the grid
(floorplan database of t13) found one M5 pair at 10.8 um in each channel
feeding the 4,000 to 5,000 cells that stood there. With the logic out of
the channels that current falls, and the 5.4 um pitch (the slice's own)
gives most channels two pairs and the spine twice the straps.

VDDA read 7.18 mV (1.03%) at the PLL. The segment currents of that run
(``ir/VDDA.current.csv``) show the 6 mA entering on the two VDDA straps
under the pad (2.1 mA on the worst segment) and then running along the
PLL's M6 pin bars to the macro's centre, where sign-off draws it. At a
5 um pitch the pad covers three straps of each net. Neither change has a
sign-off drop figure yet.

Not run
=======

No global route with the route stage's settings was run on t14 or t15
before the tree. The congestion target (stock layer adjustments, 50
iterations) on t14 ended with 645 overflow, and was stopped on t15.
