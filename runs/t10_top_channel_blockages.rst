=============================================
Run t10: soft blockages over the slice rows (rejected)
=============================================

``make top-cts`` at six threads from the floorplan of run t06, with soft
placement blockages over both slice rows (their margins and the 12 um
channels between the slices), so that the placer would keep the top's
logic in the spine and the east strip and leave the channels to the
slice pins' wires. Everything else as in run t09, the trunk included.

==========================  ==========  ==========
Figure                      t09         t10
==========================  ==========  ==========
placed setup WNS (ps)       -37.8       -198.9
placed setup TNS (ns)       -0.070      -3.84
tree setup WNS (ps)         -136.6      -299.8
tree setup TNS (ns)         -3.71       -9.36
hold SS / FF (ps)           +15.1/+14.8 +13.5/+14.5
slice pins (ps)             412 - 413   397 - 398
cells after the tree        59,687      61,399
==========================  ==========  ==========

With the channels closed to its cells, the placer drew the scatter's
gain select and power control's sums apart: the worst placed path is
``u_scatter.s1_gain[4]`` at -198.9 ps, followed by the other fifteen
gain bits, ``u_lyr_in.install`` and power control's half sums. The blockages were taken out of the flow again. The
channels' congestion is met in the route stage instead, with repeaters
in the spine for the loads across a slice and more of the vertical
tracks (run t09's route). No route was started from this database.
