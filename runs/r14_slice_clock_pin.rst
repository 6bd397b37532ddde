=============================================
Run r14: slice with its clock pin and landings
=============================================

Run r14 builds the slice again from the floorplan, on the RTL and
synthesis netlist of r13, for two changes that the top needs:

- The clock pin is placed by design on the east face at mid-height, amid
  the outputs with three free slots either side, instead of where ``clk``
  sorts among the west inputs (17 um below mid-height). In the top the
  east face is the one nearer the PLL.
- The power grid carries pin shapes at the top's landings, 663 a net at
  10.248 um, as designed in run p01, and the slice is judged fed at those
  points alone.

The abstract now covers every routing layer up to M6 whether used or not,
so the one written from the tree database for the top's early start
(run t22) equals the routed slice's. Threads: eight.

Stages
======

The figures of each stage are given in the following table, with those
of r13 where the records hold them.

===============================  ==============  ==============
Figure                           r13             r14
===============================  ==============  ==============
Flops' clock arrival, tree (ps)  262-287         222-288
Setup after the tree, SS (ps)    --              +0.8
Global route overflow            0               0
Setup after repair, SS (ps)      --              +0.6
Hold after repair, FF (ps)       --              +1.2
DRC markers after routing        0               0
===============================  ==============  ==============

The tree reaches the flops as before (288 ps at most against 225 ps). The
pin's side does not change the distance from the pin to the farthest
flop, so the slice's own insertion stays where r13 had it.

ECO and hold
============

The first ECO (one BUFx2 at each endpoint under 5 ps of hold at FF) left
the sign-off run on its layout failing slack on one endpoint alone::

    fail hold/func/FF: -0.002921 ns, slice_id[0] to slice_id_q[0]$_DFF_P_/D

The buffer at the flop had sharpened the slew at D, which had come over a
25 ps wire from the port buffer. The flop's hold time rose from -3.6 to
+6.7 ps, more than the buffer's delay gained, and the slack fell from
+3.1 to -2.1 ps in the stage's own reading. Three changes to the ECO were
tried on r14's routed database, each followed by the stage's new
detailed route and extraction. Their results are given in the following
table (ps; the last row is sign-off's).

=====================================  =======  =======  =======  =======
ECO                                    1        2        3        4
=====================================  =======  =======  =======  =======
Setup at SS, ECO's extraction          +3.3     -16.1    --       +1.3
Hold at FF, ECO's extraction           -2.1     -2.7     --       -0.0
Hold at FF, sign-off                   -2.9     --       --       -0.8
=====================================  =======  =======  =======  =======

1. One BUFx2 at each endpoint, as in r13.
2. The mended endpoints timed again on placement estimates and given a
   second BUFx2 where still under the margin (21 of 25). The second
   buffers cost up to 16 ps of setup on grid_data port paths, and
   slice_id_q[0] was not among them.
3. A BUFx2 at the driver for a far endpoint on a net with one load and
   40 ps of setup. It moved ``grid_end``, whose setup r12 had already
   seen fail that way, and was stopped.
4. A BUFx4f at the driver for such an endpoint with 25 ps of setup (six
   port paths), so that D keeps the wire's slow edge. This is the flow's
   ECO now. The flop's hold time fell to 0 ps, but the stronger buffer
   also drove the wire faster, and the endpoint gained 2.1 ps only.

``slice_id`` is a strap, which the top ties to constants, so the miss has
no function behind it. The slice's constraints do not say so yet, and
saying it needs a new slice from global placement.
