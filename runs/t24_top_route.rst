==========================================================
Run t24: the top's clock estimate set from the extraction
==========================================================

Run t24 builds the top on the RTL and netlist of run t23 (synthesis
reran with the same result, byte for byte) with the routed views of the
slice of run r14, as t23 did, and with four changes to the back end that
follow from t23's extraction. Threads: eight, twelve for the route stage.
The tree stage ran with ``TOP_CTS_BUDGET_STOP=0`` (see the insertion
below), and the final stage read the route stage's database
(``TOP_FINAL_FROM=route``): the top ECO stage was not run.

Why t23's estimate missed
=========================

In t23 the tree stage read the slice clock pins at 382 to 394 ps, the
global routes at 430 to 459 ps and the final stage's extraction at 494
to 528 ps. Three causes were read from t23's final DEF and the SPEF of
its partial sign-off run (SS):

* The trunk's resistance. ``flow/scripts/trunk_rc.py`` fits the sum of
  each two-pin trunk net's resistors against the distance between its two
  cells. Over the 22 nets of 40 um or more, R is 13 to 18 ohm/um on the
  46 to 150 um nets (the via stacks and the router's jogs come on top of
  the wire), against the 5.93 ohm/um that the tree stage assumed. The
  150 um M6 segment of ``clock_trunk_004_net`` alone reads 1,780 ohm,
  11.87 ohm/um: sign-off's extraction takes a layer's resistance per
  length whatever the wire's width, so the trunk's double width gains
  nothing there. The global router's estimate, on the other hand,
  divides the resistance by the rule's width ratio, which is why the
  global routes also read the pins early. The capacitance is lower than
  assumed: 0.116 fF/um against 0.176.
* One run on the wrong layer. The trunk's first run north from the PLL,
  ``clock_trunk_002_net``, lay along the west edge of the PLL's ring and
  was routed 112 um on M3 (3.7 kohm, 32.5 ohm/um); the clock nets' layers
  are M6 and M7.
* The per-stage comparison (arrival at every trunk stage, extraction
  against the tree stage's estimate, both at SS on t23's final database)
  put 23 ps at the end of the M3 run, 38 ps two stages later and 88 to
  103 ps at the fourth and fifth stages, where the 150 um and 92 um
  segments lie.

Output of ``flow/scripts/trunk_rc.py`` on t23 (final DEF, sign-off SPEF
at SS), the fit's last lines::

   clock_trunk_006_net          92.2       1642      12.37       17.8
   clock_trunk_002_net         113.1       3674       8.69       32.5
   clock_trunk_004_net         150.3       2001      18.60       13.3
   271 two-pin trunk nets, 22 of 40 um or more
   R = 19.44 ohm/um * distance -145 ohm
   C = 0.1158 fF/um * distance +0.67 fF

The fit's slope is raised by the M3 run; without it the nets lie near
11.9 ohm/um plus about 250 ohm. A fit of every net's extracted
capacitance against its routed length by layer (``layer_rc`` fit over
10,332 signal nets of the same SPEF and DEF) gives 0.154 fF/um on M6 and
0.174 on M7 for signal wires, and about 0.115 on the trunk's
double-spaced wires.

Changes
=======

* ``TOP_TRUNK_WIRE_RC`` 14.0e-3 kohm/um and 0.165 fF/um (was 5.93e-3 and
  0.176).
* The trunk has no non-default rule (``TOP_TRUNK_NDR_LAYERS`` empty).
  Double width gains nothing in the extraction, and the global router's
  estimate halved its resistance. A first attempt of t24 kept double
  spacing alone, with 0.116 fF/um at the tree stage: its tree stage read
  the slice pins at 441 to 452 ps and its global routes at 559 to 577 ps,
  since the router's estimate keeps the layer's capacitance whatever the
  spacing. It was stopped there and the tree stage run again.
* The trunk's run north from the PLL stands 8 um west of the ring
  (``TOP_TRUNK_RING_CLEAR_UM``).
* Shift mode (review finding F5): the register and reference trees take
  scan_clk through chains of ``BUFx2_ASAP7_75t_L`` at their muxes, as many
  as bring each tree's mean arrival to the core tree's (the mean of the
  SS and FF differences), and the shift session repairs hold on every
  data input, D as well as SI, since sign-off times both in shift mode
  (t23's shift hold misses were D inputs of chain flops between the
  trees, -320.2 ps at SS). The tree and the shift session have stamps of
  their own.
* The route stage releases the inputs that the functional constraints
  hold by case analysis (``scan_mode``, ``scan_en``) for its
  ``repair_design``: with the case set, the repair left ``scan_mode``
  unbuffered over 310 um to the register clock mux's select (786 ps of
  slew at SS in t23) and the mux's select inverter beside the port
  (873 ps).

The shift session was tried first on t23's tree database (the same
commands, the first trunk estimate): the chains took 6 cells on the
register tree and 34 on the reference tree, which then met the core
tree's mean within 15 ps at SS and FF on the register tree and within
+53/-43 ps on the reference tree (a chain of LVT buffers slows from FF
to SS by more than the trunk does), and shift hold after repair read
+13.9 ps at FF and -6.1 ps at SS (one endpoint).

Results
=======

Figures of each stage at SS for setup and FF for hold, with t23's; the
arrivals are the stages' own (placement estimate at the tree stage, the
global routes' estimate, the final stage's extraction).

===================================  =================  =================
Figure                               t23                t24
===================================  =================  =================
Slice pins at the tree stage (ps)    382.4-394.3        497.0-512.9
Slice pins on the global routes      430.0-459.1        578.5-627.2
Slice pins extracted                 494.0-528.3        535.0-574.2
Tree stage against extraction        -25% (means)       -10% (means)
Global routes against extraction     -13% (means)       +8% (means)
Flops at the tree stage (ps)         583.7-660.4        689.7-796.8
Flops on the global routes           620.0-767.8        702.1-925.9
Flops extracted                      622.4-810.1        649.9-864.4
Setup after the tree's repair        -26.2              -51.3
Shift hold after its session (FF)    +15.0              +15.1
Setup on global routes, before       -376.3             -255.4
Setup on global routes, repaired     -19.5              -72.3
Hold on global routes, mended (FF)   -18.5              -65.3
Hold buffers on the global routes    3,383              3,220
Detailed route markers               2                  2
Setup extracted (final stage)        -175.1             -214.0
Hold extracted, FF                   -98.6              -85.1
Cells                                63,960             66,479
===================================  =================  =================

The estimate now brackets the extraction at the slice pins: the tree
stage reads them 10% early and the global routes 8% late (t23: 25% and
13% early), within the review's 10%. The pins are about 45 ps later than
t23's, since the trunk lost its rule. What did not improve is the
balance below the taps: the flops spread 107 ps at the tree stage, 224 ps
on the global routes and 215 ps extracted. The tree stage balances the
register groups on placement estimates of their own trees, and the
routed leaf and group nets take their via stacks and detours, which the
estimate does not see, unevenly among the groups. Setup on the extracted
layout is 39 ps worse than t23's and hold 13 ps better. The two markers
are t23's: a short of net20569 with VSS on M6 at (196.6, 410.8) um, at
slice 5's edge.

Per leaf group (the flops on one clock net below the taps, 261 groups,
9,243 flops), the extracted mean arrival at SS less the tree stage's
estimate on t24's tree database runs from -61.5 ps (a group below
``clock_trunk_051``; lanes 3 and 7 at stage 0 of ``u_lane_out``, about
-38 ps) to +78.7 ps (``u_lane_out`` lane 6 at stage 0; the multiplier
rows of ``u_power_ctl`` and ``u_status_shadow``, about +72 ps). The error
is the groups' own, not a common offset that one wire setting could take
out. (Arrivals read with the sign-off SDC at SS: the tree stage's
database under the flow's placement estimate, the final database with
the final stage's SPEF.)

The next step follows from this: balance the register groups on
global-routed clock nets, that is route the clock nets at the tree
stage and read their arrivals before the balance rounds, so that the
groups meet the slice flops as the layout will have them.

Sign-off, partial
=================

``signoff run signoff/bf_top.toml --only
parasitics,slack,clocks,electrical,crossings`` on t24 (excerpt in
``runs/t24_top_signoff.txt``):

* slack: setup -214.0 ps at SS (``u_scatter`` bus stage 4 to
  ``u_slice7/grid_data[119]``), hold -85.1 ps at FF, output hold
  -33.6 ps at FF on lane outputs (the route stage's hold mend skips
  ports), and shift hold -255.4 ps at FF and -200.3 ps at SS from
  ``u_config_shadow`` to ``u_config_core``: the shift balance holds at
  the tree stage only, and the register and core trees drift apart on
  the routed layout as the groups do in functional mode;
* electrical: 136 pins over 320 ps at SS, the worst 486 ps at a
  placement buffer's input on a long signal net; the clock mux selects
  (t23: 873 ps) are off the list;
* crossings: every crossing passes; its pending row is gone;
* clocks: port registers up to 88.7 ps from their mean at SS and
  148.0 ps at FF against 47 ps (164 of 616 over at SS), 28 clock pins
  over 60 ps of slew at TT (worst 189.8 ps in ``u_scatter``'s credit
  return);
* parasitics passes.

The project's PLL ring check passes on t24 (0 offenders).

Database: ``build/bf_top`` holds t24's final stage (t23's is kept
outside the repository). The top ECO stage was not run on t24.
