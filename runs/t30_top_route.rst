======================================================================
Run t30: the top's grid with denser M5 straps and bounded via stacks
======================================================================

The current flow from the floorplan on t29's synthesis (the netlist is
unchanged): commit 6366eb4's grid and global route thread setting, the
tree and route stages of commits 83637d4, 116972e and f4dd78c. Four
threads up to the global route, twelve in the detailed route. Slice
views: r17's.

Why the grid changed: t26's drc windows
=======================================

Sign-off's drc on t26 was stopped after 70 of its 864 windows, all in
the spine band (y 237 to 298 um). Its markers, counted per rule from
the windows' ``.lyrdb`` reports (41,382 with a rule name, and 4,425
under the deck's grid check, which names none; the one read lies in an
``SDFHx1`` cell). One marker of each of the smaller rules was read on
the layout; where the list says where, it is that marker's place::

   12,066  V4.M5.AUX.2     via arrays under the M5 straps (M2 to M5 stacks)
    7,787  V5.M6.AUX.2     the same, M5 to M6
    5,919  V2.M3.AUX.2     the same, M2 to M3
    5,323  V7.M8.AUX.2     the same, under the M8 straps
    3,963  LIG.S.4-5       inside the kit's cells (the rule's text)
    1,064  M4.S.5
      918  V1.S.4
      430  M6.W.2          M6 pads of the M5 to M8 stacks, 1.536 um tall
      189  M1.S.6
      126  GCUT.AUX.1      inside an SDFHx1 cell
       53  V0.S.1
       52  M5.S.5
       44  M4.W.5          a router's via (VIA34) above a filler cell
       19  V1.M2.EN.2      a router's via on a BUFx2 pin
       16  M2.A.1          a router's via stack on an OA211x2 pin
        5  M3.W.1, 5 M3.A.1, 1 each M2.S.2, M2.S.6, M1.A.1 (the M3 one
           at a router's via stack)

Sign-off's drc does not count the rules that stock blocks break (its
list of such rules names the via array rules V1.M2.AUX.2 to
V7.M8.AUX.2, LIG.S.4-5, V1.S.4, V0.S.1, M1.S.6 and the M4 to M7 spacing
rules S.3 to S.5), and the slice's own reports (run r17) hold the
GCUT, M2.A.1, V1.M2.EN.2, M4.W.5 and off-grid markers too while its
drc passes. The one rule of the list that sign-off counts and that the
slice does not break is M6.W.2 (M6 no wider than 640 nm across its
direction). Read on the layout: where an M5 strap crosses an M8 strap,
pdngen stacks V5, V6 and V7 in 14 rows at 0.114 um, and the stack's M6
pad is 0.054 by 1.536 um. The same stack from the slices' M6 straps to
M9 (not in the windows that ran) leaves M7 pads 1.542 um wide, against
640 nm for M7 (M7.W.2).

Changes (``flow/top/pdn.tcl``):

* the core grid's M5 to M8 connection takes at most five rows of cuts
  (M6 pads 0.51 um), the slices' and the PLL's M6 to M9 connections at
  most four columns (M7 pads 0.630 um: the V6 cuts on the slices'
  0.288 um straps are the kit's 0.288 um power bars, so a pad spans
  (columns - 1) x 0.114 + 0.288 um; five columns gave 0.744 um). Read
  on t30's floorplan database: no M6 or M7 pad over 0.64 um, against
  8,858 M6 and 21,216 M7 pads on t29's;
* the M5 pairs stand every 2.7 um (was 5.4 um): t24's and t26's worst
  static drop lay where delay stages or clock buffers stand close in a
  channel and draw their current along the 18 nm M1 and M2 rails.

Stages (t30)
============

Placement: setup +0.9 ps at SS (placement estimate). Tree stage: slice
pins 503.1 to 514.8 ps (budget 370 ps), flops 683.2 to 809.4 ps; after
the tree stage's repair setup -48.3 ps at SS, hold -54.3 ps at SS and
-70.4 ps at FF (t27: -44.4, +27.3 and -76.4 ps). Shift session: the
register tree took 8 and the reference tree 38 delay cells; shift hold
+9.1 ps at SS and +13.9 ps at FF after its repair.

Global routes (the stage took 6,189 s at four threads, against t29's
8,357 s)::

   before repair   SS setup -271.1  SS hold -71.4  FF setup +77.0  FF hold -81.9 ps
                   overflow 0, with the M5 pairs every 2.7 um
   hold mend       round 1: 1,494 endpoints under 15 ps, 1,377 buffered
                   round 2: 264, 56 buffered;  round 3: 212, 1 buffered
                   2,435 hold buffers at endpoints
   after repair    SS setup -50.6 (TNS -1.16 ns)  SS hold +10.5
                   FF setup +128.2                FF hold -39.7 (TNS -0.25 ns)
                   65,552 cells, 9,236.1 um2

Detailed route: 0 markers, 47 minutes at twelve threads.

Extraction (the ECO's first, ``eco_in``)::

   SS setup -229.3 ps (TNS -18.03 ns)   SS hold -10.5 ps
   FF setup +105.6 ps                   FF hold -50.6 ps (TNS -0.41 ns)

ECO (t30e, commit 28f9e3f)
==========================

``eco.rpt``::

   eco      477 slew drivers sized up
   eco_leaf clock net clknet_leaf_20_clock_trunk_035_net   53 um across, 20 register pins in 3 clusters
   eco_leaf clock net clknet_2_2_0_clock_trunk_039_net    229 um across,  1 register pin
   eco_leaf clock net clknet_2_3__leaf_clock_trunk_051_net 136 um across, 10 register pins in 1 cluster
   eco_leaf 3 nets, 5 buffers
   eco_bal  groups: largest offset 58.9 ps from the slice flops' mean (reported only)
   eco_bal  shift trees: cfg +6.5 ps, ref +24.3 ps from the core tree, 0 moved
   eco_port port registers: 616, mean SS 731.7 FF 442.9 ps; largest offset 35.0 ps; 0 to delay
   eco      157 hold buffers at endpoints
   eco      639 cells new or changed, 1102 nets rerouted, every signal wire cleared
   eco      drc markers 0
   eco_out  SS setup -217.0 (TNS -16.63 ns)  SS hold +4.8  FF setup +125.6  FF hold -41.4 ps (TNS -0.21 ns)
   eco_out  65,714 cells, 9,259.4 um2

The cfg_clk tree's level-1 nets of t29 do not drive registers in t30's
tree (its placement differs), so the split took other nets. FF hold
after the ECO: -41.4 ps (t29e: -22.0 ps on the same measure).

The worst setup path of t30's extraction (read on its routed database
with the ECO's ``eco_in`` SPEF) is again a bit of scatter bus stage 4
into slice 7 (``q[62]`` to ``u_slice7/grid_data[62]``, -229.3 ps): the
data path takes 918.1 ps of the 941.2 ps period, 198.4 ps of it in an
``INVx4`` (``_56223_``) that drives 46.0 fF and two loads, this bit's
path to slice 7 and another slice's, with a 254.9 ps edge, and the
slice's pin sees the clock 360 ps before the bus stage's flop (365.5
against 725.9 ps). t29's worst had the same form (``_56178_``). The
bus stage's inverted outputs are shared by the two slices that a bus
stage feeds, so one inverter stands between them; a driver for each
slice, by cloning on the global routes or by a register stage for each
slice row in the RTL, is the next change. The tree stage and the route
stage repair with gate cloning off since run t15, when the tree
stage's repair copied the ``cfg_clk`` tree's root.

Final stage (t30e, from the ECO)::

   final    SS setup -217.0 (TNS -16.80 ns)  SS hold +4.8
            FF setup +119.5                  FF hold -41.4 (TNS -0.20 ns)
   final    insertion at 8 slice pins 451.7 to 534.8 ps (budget 370 ps)
   final    insertion at 8570 flops 681.5 to 827.0 ps, spread 145.5 ps
   final    65,714 cells, 9,259.4 um2; layout picture doc/images/bf_top_route.png

Sign-off on t30e (partial run)
==============================

``signoff run signoff/bf_top.toml -D top=build/work/top_t30e/out -j 4
--only parasitics,slack,clocks,electrical,crossings`` (signoff 1.6d),
run beside sign-off's ir on the same layout::

   PASS  crossings    12 of 12
   PASS  parasitics   3 of 3
   OPEN  slack        24 of 30
     setup/func/SS  -217.0 ps  u_scatter.g_bus[4] q[19] to u_slice3/grid_data[19]; 221 of 20115 miss (16.67 ns)
     hold/func/TT    -25.9 ps  u_power_ctl multiplier 0 rows q[101] to product q[50]; 4 miss
     hold/func/FF    -41.4 ps  the same path; 17 miss (0.21 ns)
     hold/shift/SS  -106.9 ps  u_reg_port.u_status_shadow q[123] to u_mirror q[123]; 221 miss
     hold/shift/TT  -114.7 ps  u_config_shadow q[85] to u_config_core q[85]; 263 miss
     hold/shift/FF  -158.9 ps  u_config_shadow q[5] to u_config_core q[5]; 246 miss
   OPEN  electrical   7 of 13
     slew/func/SS  152 pins over, worst spine_repeater_54/A 751.6 ps, spine_repeater_64/A 541.2 ps
     slew/func/TT  105 over; slew/func/FF 89 over (the same pins in shift)

The ``cfg_clk`` tree's slews are gone from the worst pins; the worst
are now inputs of two spine repeaters (the repeaters that the route
stage puts in the spine on nets that would cross a slice). Func hold at
FF is down to 17 endpoints, all inside one multiplier of
``u_power_ctl``, whose setup left the hold mend no room.

Clocks (same run)::

   OPEN  clocks  11 of 13
     port_skew/func/SS/core_clk  29.5 ps (at most 47.1), 0 of 616 over
     port_skew/func/TT/core_clk  24.4 ps, 0 over
     port_skew/func/FF/core_clk  22.5 ps, 0 over
     slew/func/TT and slew/shift/TT  104.9 ps (at most 60) at lane 3's first
                                     stage out_valid register, 7 of 9247 pins over

Sign-off's ir (``--only ir``, the same layout)::

   OPEN  ir  3 of 4
     drop/VDD   0.680 % (at most 1), 4.76 mV at clock_trunk_217 (186.1, 125.0)
     drop/VSS   0.753 % (at most 1), 5.27 mV at clock_trunk_061 (370.6, 134.5)
     drop/VDDA  1.0023 %, 7.02 mV at u_pll: fails by 0.0023 points
     drop/VSSA  0.718 %

VDD and VSS pass with the M5 pairs every 2.7 um (t26: 1.48% and
1.28%). The PLL's own supply is unchanged by the grid, and its drop
sits at the limit.

Sign-off's drc on t30e
======================

``signoff run signoff/bf_top.toml -D top=build/work/top_t30e/out -j 8
--only drc`` (6,890 s, beside t31's stages)::

   FAIL  drc  3 of 4 items passed
     pass gds/wires  0 wires, vias or pins of the database missing from the GDS
     pass gds/cells  0 cells differ between the GDS and the database
     pass deck       ran 258 rules
     fail pending/*  nothing fails under the pending row bf_top:drc: remove the row
     note: the deck ran on 864 of the die's 4316 windows; --seed draws others
     note: 373598 markers lie in 17 rules that stock blocks break too, and are not judged

The first drc to end on a top passes every rule that it judges, on its
864 windows: the grid's M6.W.2 and M7.W.2 markers of t26 are gone
(none in the windows' reports). The pending row ``bf_top:drc`` is
removed. The windows' reports (read per rule, not by sign-off) also
hold 718 M8.S.8 markers, a 1 um spacing between M8 shapes with an edge
of 1 um or more, between the core grid's M8 straps and the M8 pads of
the slices' M6 to M9 stacks (0.878 um at slice 2's north edge): the
rule is among those sign-off does not judge, but the PLL's new M8
straps keep it (commit 54bea05).

Sign-off's lvs on t30e (``--only lvs -j 2``), started beside t31b's
global route and t32's placement, did not end: the kernel stopped its
netlist comparison for want of memory at 24.2 GB (OOM), and the run left
no verdict. lvs needs the machine nearly to itself (t26's passed alone).
