=============================================
Run r09: timing and slew ECO on the routed slice
=============================================

``make slice-eco`` at three threads on the routed database of run r08
(``build/work/slice_r09``), with the stage script ``flow/slice/eco.tcl``.
Its purpose is to mend the two sign-off misses of r08 on the routed
layout rather than by a new route: hold at FF on eleven grid_data input
registers (-3.6 ps) and eight pins over the 320 ps slew limit at SS.

What the stage does
===================

The routed database is extracted (the kit's one RC rule set, read into
SS and FF), the constraints are read after the parasitics as in
sign-off, and then:

- slew: the driver of each net with a pin over the limit is sized up by
  one step of its family. All eight pins lie on two nets, each driven
  by the QN output of a grid bank read flop (SDFHx1) that also drives a
  long scan link; both flops become SDFHx2. repair_design does not
  serve here: on a routed database without estimated parasitics it has
  only wire load models (EST-0027) and reported 11 nets repaired with no
  buffer and no resize;
- hold: each endpoint under 3 ps of hold slack at FF whose setup slack at
  SS is above 25 ps gets a BUFx2_ASAP7_75t_SL at its pin (about 8 ps at
  FF and 15 ps at SS). repair_timing -hold stalls on these registers
  (RSZ-0064): a first trial with it inserted two buffers in 100
  iterations and left the worst endpoint at -3.3 ps;
- only the new and resized cells move in legalisation (all others are
  locked), and the nets of every changed cell lose their wires before
  the incremental global route and the detailed route.

Figures
=======

Before the ECO, on the stage's own extraction::

    eco_in   SS  setup  wns      5.5 ps  tns        0.0 ps
    eco_in   SS  hold   wns      2.7 ps  tns        0.0 ps
    eco_in   FF  setup  wns     81.4 ps  tns        0.0 ps
    eco_in   FF  hold   wns     -3.3 ps  tns      -18.1 ps

Sign-off's setup report of r08 gives grid_data_q[22] 32.7 ps of setup
slack at SS behind its three hold buffers and port buffer, so one more
buffer fits there. The stage sized up 2 flops and placed 31 hold
buffers; one endpoint (grid_data_q[16], +1.2 ps of hold) had only
24.5 ps of setup and was left. 33 cells were new or changed and 41 nets
lost their wires.

Stopped
=======

The detailed route of the ECO was stopped at 20% of its first pass:
it works over the whole slice even for 41 nets, and it took 20 GB at
three threads beside the top's detailed route (run t13, 19 GB) on this
48 GB machine, which left 6 GB free. So the ECO has no routed database
yet, no markers and no timing after it, and the slice's GDS, views and
sign-off stay those of run r08. The stage is in the flow as
``make slice-eco``; the final stage reads its database only when
``SLICE_FINAL_FROM=eco`` is given.
