=============================================
Run t11: top global route of the trunk tree
=============================================

``make top-route`` at six threads on the clock tree database of run t09,
with the route stage of commit "Open the PLL ring's west side on M4/M5
for routing": one tie cell per load, 590 repeaters in the spine for the
loads across a slice, the PLL ring's west side open on M4 and M5, the
tree builder's non-default rules off 246 clock nets (the trunk keeps
its own), and the top's global-route adjustments (M2 0.30, M3 0.10,
M4 0.10, M5 to M7 0.05).

Global routing reached zero overflow at the 43rd congestion iteration,
after 1 h 19 min::

    M2   2696672   594284   22.04%   0 / 0 / 0
    M4   3177689   617037   19.42%   0 / 0 / 0
    Total 18802812 2680933  14.26%   0 / 0 / 0
    Total wirelength: 1692673 um

Run t07's route, without repeaters and with the slice's adjustments,
had stopped at 32 overflow after 50 iterations (at the ring's pin slots
and in the south margin).

The routes are long, however: 1.69 m of wire against 1.08 m in the
placement-stage estimate, and the timing read on them is far off::

    groute   SS  setup  wns  -8930.2 ps  tns -5854794.9 ps
    groute   SS  hold   wns  -3494.5 ps  tns -3408550.8 ps

Skews of several nanoseconds point at clock nets that the late
iterations pushed around the slices; the paths were not read before the
stage stopped. The stage then stopped in repair_design with RSZ-3006, a
scan enable net ending on a clock gate that the tree stage keeps from
repair. The route stage now releases the gates around its repair. The
run was not repeated, because a repeat takes as long again.
