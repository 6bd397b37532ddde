======================================================================
Runs t31 and t31b: bus stages placed at their taps
======================================================================

t30's synthesis and floorplan (the grid of commit 6366eb4), global
placement and everything after it anew. Four threads up to the global
route, twelve in the detailed route. Slice views: r17's.

Why: t30e's worst paths
=======================

Sign-off's partial run on t30e read 221 setup endpoints under 0 at SS;
158 of them were bus bits of ``u_scatter`` into ``u_slice7``, ``u_slice6``
and ``u_slice3`` (``grid_data``), 8 more of ``u_wgt_dist`` into
``u_slice7``. The worst (-217.0 ps, ``g_bus[4]`` bit 19 into slice 3) was
read on the layout (``final.odb``): the bus stage's flop stood at
(375, 401) um, at the channel of slices 2 and 6 in the north row's pin
band, and its path went down to the spine (294 um), east along it to
(560, 264), up to an inverter at slice 7's pins (560, 400), back down to
the spine and on to slice 3's pin at (565.5, 105.5): about 730 um through
five repeaters, with nets of 23 to 50 fF each. The median places of the
scatter bus stages' 140 data flops::

   stage   feeds            x (um)   y (um)   where it belongs (x)
   0       slices 0 and 4     20      284      west end
   1       slices 1 and 5    188      234      190 (channel 1)
   2       --                192      130      between channels 1 and 2
   3       slices 2 and 6    192      130      375 (channel 2)
   4       slices 3 and 7    376      127      560 (channel 3)

Global placement left every stage after the first one column west of its
taps, most of them in the south row's pin band. The inverter that the
t30 record blamed (shared by two slices' bits) is the bus stage's QN
output inverter; it is shared by design, and it stood 180 um from where
it belonged.

Change (commit 04cf680): ``flow/top/bus_place.tcl`` traces each stage of
``u_scatter.g_bus`` and ``u_wgt_dist.g_bus`` through at most three
combinational cells to the slices it feeds, and places its registers and
clock gates, fixed during global placement and released before
legalisation, in a block 24 um wide at 50% fill in the middle of the
spine at the channel west of those slices; stage 2 stands between stages
1 and 3. From t31's log::

   bus_place: 184 cells at x 6.1 um in 17 rows from y 261.4 um
   bus_place: 180 cells at x 190.6 um in 17 rows from y 261.4 um
   bus_place: 176 cells at x 282.8 um in 16 rows from y 261.6 um
   bus_place: 176 cells at x 375.0 um in 16 rows from y 261.6 um
   bus_place: 172 cells at x 559.5 um in 16 rows from y 261.6 um

Placement: the detail placement stage's repair ends at -0.956 ps at SS
(t30: +0.007 ps).

Run t31: the cfg_clk tree left unbuilt
======================================

t31's tree stage read hold at -2,297 ps at SS before its repair and
-1,265.6 ps after it (t30: -107.9 and -54.3 ps), all of it on
``cfg_clk`` registers of ``u_reg_port``. On the stage's database
(``cts_func.odb``, placement estimate): the tree builder had counted 4
sinks on ``cfg_tree_clk`` (``CTS-0010``; in t30 it split the net into 19
clock gates and 247 registers, ``CTS-0011``), and the 4 were
``pll_ctl``'s registers in the column by the PLL. The other registers
(219 on one level-1 buffer) hung on 216 fF of wire with 5.4 ns of slew;
the mirror registers' clock gate saw the clock at 2.6 ns. The run was
stopped in its shift session. Moving the registers onto a net of their
own behind a root buffer before the builder did not change its count (4
sinks on that net); the builder's reason was not found.

Change (commit 4ef1966): after the tree builder, every clock net left
with more than twice the cluster size (40) of register loads gets the
tree stage's clustered fanout tree. Run t31b (t31's placement and scan
chains, this tree stage)::

   clock_trunk: clknet_1_1__leaf_cfg_tree_clk left with 213 registers by the tree builder, 34 buffers below it

Tree stage of t31b against t30 (SS setup and hold, FF hold; after the
stage's repair)::

   t30    slice pins 503.1 to 514.8 ps, flops 683.2 to 809.4 ps
          setup -48.3 (TNS -1.74 ns)   hold -54.3   FF hold -70.4 ps
   t31b   slice pins 502.5 to 522.0 ps, flops 662.5 to 837.5 ps
          setup -79.9 (TNS -16.74 ns)  hold -28.0   FF hold -76.4 ps

The tree stage's worst setup endpoint is ``u_scatter.s1_gain[14]``
(-77.8 ps).

The shift session of t31b frees ``scan_en`` (commit 56fd462) and the ECO
mends shift hold (commits ee3d6bc), clock pin slews (9aa9a57) and hold
in chains (04cf680).

The PLL's M8 straps, tried on t30e's layout
===========================================

t30e's VDDA drop (1.0023%, 7.02 mV at the PLL's centre) comes from the
pad covering the PLL's west half: the 6 mA runs east along the PLL's
0.544 um M6 pin bars from the M9 straps under the pad. pdngen cannot put
M8 straps into the PLL's grid (with M8 there it leaves out every M6 to M9
stack and the bars are unconnected, on t30's floorplan; an instance takes
one grid only; an M6 to M8 connection over a bar is one via the bar's
length, whose M7 pad would break M7.W.2). ``flow/top/pll_straps.tcl``
(commits ae9df32 and 54bea05) draws them after pdngen: one in each gap
between a bar and the next bar of the other net, from the middle of its
own bar over its own net's stack pads to 1 um short of the other net's
bar (M8.S.8), joined to each M9 strap of its net by the stacks' own
1.6 x 0.536 um via. On a floorplan: 9 straps, 72 vias, at least
1.024 um between VDDA and VSSA shapes on M8, both nets connected.

Trial: the same procedure run on a copy of t30e's ``final.odb`` (the
straps are on M8, above every signal wire), then sign-off's ir alone
(``-D top=build/work/top_t30v/out --only ir``)::

   first form (1 um straps centred in the gaps, 0.51 um from the pads)
     drop/VDDA  0.475 %, 3.33 mV     drop/VSSA  0.372 %
   final form (commit 54bea05)
     drop/VDD   0.680 %   drop/VSS  0.753 %   (unchanged)
     drop/VDDA  0.472 %, 3.31 mV at u_pll   drop/VSSA  0.356 %

Every drop passes on that database. It is a trial on a copied layout,
not a built top: the straps are in the flow's grid from run t32 on,
and no drc has run on them.

Global routes (t31b)
====================

The stage took 4,996 s at four threads (t30: 6,189 s)::

   before repair   SS setup -304.4 (TNS -40.80 ns)  SS hold -32.6
                   FF setup -15.8                   FF hold -102.2 ps
                   overflow 0
   hold mend       round 1: 1,404 endpoints under 15 ps, 1,266 buffered
                   round 2: 441, 186 buffered;  round 3: 392, 17 buffered
                   2,199 hold buffers at endpoints
   after repair    SS setup -116.1 (TNS -1.86 ns)  SS hold -0.4
                   FF setup +99.1                  FF hold -22.3 (TNS -0.98 ns)
                   63,552 cells, 8,800.8 um2

   t30, after repair: SS setup -50.6 (TNS -1.16 ns), SS hold +10.5,
                      FF hold -39.7 ps (TNS -0.25 ns)

The register groups' offsets against the slice flops: at most 42.9 ps
(reported only). In shift mode the register tree stands 172.1 ps after
the core tree at SS on these routes (663.2 against 515.5 ps at FF); the
balance only adds delay cells, and the shift session had placed 14 of
them on the tree stage's estimate of the new, clustered tree.

Setup endpoints under 0 at SS on the global routes (106; read on
``groute.odb`` with the global routes' parasitics), by path::

   16  -90.4 ps  u_scatter.s1_gain        <- u_lyr_in.pending
   15  -52.5 ps  u_wgt_dist.credits       <- u_lyr_in.pending
    9  -76.2 ps  u_wgt_dist.beat_count    <- u_lyr_in.pending
   16   -8.6 ps  power_ctl multiplier rows <- multiplicand
   12   -9.1 ps  scatter multiplier rows  <- u_scatter.s2_gain
   19  -15.0 ps  input port registers     <- lyr_t*, wgt_t*
    1 -116.3 ps  u_wgt_dist.g_credit[7].u_return.stages <- u_slice7/wgt_credit
    1  -98.4 ps  u_scatter.u_gains clock gate <- u_lyr_in.pending
    1  -68.0 ps  a lane_out skid clock gate <- u_slice2/lane_valid

No bus bit into a slice is among them. t30's setup repair on its global
routes ended with 234 endpoints under 0 (``RSZ`` table), its worst path
through most of the repair a bus bit into ``u_slice7/grid_data``; its
extraction later read 221 under 0, 158 of them bus bits. The worst is a
credit line's first stage; the return lines are placed by design from
run t32 on (commit aea4fc0). ``u_lyr_in.pending`` feeds the west end's
gain and credit logic.

Detailed route and extraction (t31b)
====================================

Detailed route: 0 markers, 3,867 s at twelve threads (beside t32's
stages at two). Extraction (the ECO's first, ``eco_in``)::

   SS setup -149.7 ps (TNS -4.63 ns)   SS hold +6.5 ps
   FF setup +64.8 ps                   FF hold -15.5 ps (TNS -0.35 ns)

   t30: SS setup -229.3 ps (TNS -18.03 ns), SS hold -10.5 ps,
        FF hold -50.6 ps (TNS -0.41 ns)

ECO (t31b)
==========

The first ECO stopped after its port register balance: its make recipe
lacked ``ECO_SHIFT_HOLD``, ``ECO_SHIFT_CHAIN_MAX`` and ``SHIFT_SDC``
(commits ee3d6bc and 9aa9a57 had put them into the global route's
recipe, whose hold step line they matched first), and its clock slew
step had read the slice flow's exported ``ECO_CLOCK_SLEW_PS`` (60 ps)
instead of the top's 50 ps. Both steps had been tried outside make only
(on t30's routed database). Commit 9221f36 moves the settings; the ECO
was run again on the same routed database. What the first attempt
reported before it stopped (``eco_first.rpt``): 807 slew drivers sized
up; 5 clock nets with registers among buffers split (10 buffers); 2
clock nets with register pins over 60 ps of slew at SS (11 buffers), one
of them ``cfg_tree_clk``'s other leaf, whose 34 registers saw 0.96 to
1.11 ns (commit d2dc2ef now has the tree stage take it); port registers
616, largest offset 70.9 ps from their mean, 157 registers delayed by 24
stages.

The second ECO (commit 9221f36's recipe) read the same extraction and
reported, before it stopped: 807 slew drivers sized up; 4 clock nets
with register pins over 50 ps of slew at SS (14 buffers); the same port
register balance (24 stages); the shift mend: 645 shift endpoints under
5 ps, 508 mended with 6,239 buffers, the others held back by their
functional setup or ports (``reg_rdata`` outputs at up to -197.2 ps at
FF in shift mode, not mended). It stopped in the functional hold mend on
a port endpoint, which the mend could not place a buffer for; commit
911de53 delays such a port at its driver's input, as the route stage
does, and the ECO was run a third time.

Run t32 (to the global route)
=============================

The flow of commit aea4fc0 from the floorplan on t29's synthesis: the
PLL's M8 straps in the grid, the bus stages and the 24 return lines
placed by design, the tree stage of commit 4ef1966 (untreed nets over
40 registers) and the shift session with scan_en freed. Two threads
(TOP_THREADS and TOP_GROUTE_THREADS), beside t31b's detailed route and
ECO. Stage times: global placement 702 s, detail placement 789 s, scan
583 s, tree 1,331 s, shift session 707 s.

Global placement (the placer's own estimate): worst slack -98.1 ps, TNS
-1.68 ns (t31: -286.2 ps, -6.31 ns; t30: -113.6 ps, -4.06 ns). Tree
stage after repair: setup -42.4 ps (TNS -2.12 ns), hold -101.6 ps at SS
and -173.4 ps at FF (TNS -18.8 ns), the worst on ``u_reg_port``'s
``cfg_clk`` registers behind the clustered tree (its repair put in 2
buffers and ended at -196.8 ps on ``reg_rdata[28]``); flops 714.0 to
921.7 ps.

Global routes before repair: setup -325.1 ps at SS (TNS -41.02 ns), FF
hold -210.7 ps (TNS -26.74 ns), overflow 0. The setup repair ended at
-41.9 ps (``u_lane_out`` lane 7's first stage, from ``lane7_tready``;
t31b's ended at -145.9 ps on the credit line now placed by design). The
hold mend's first round took 2,141 endpoints under 15 ps (t31b: 1,404).

Global routes after repair (t32)::

   SS setup -42.2 (TNS -1.74 ns)  SS hold +8.1
   FF setup +115.7                FF hold -50.8 (TNS -0.39 ns)
   65,281 cells, 8,933.4 um2, overflow 0
   (t31b: -116.1, -0.4, +99.1, -22.3 ps; t30: -50.6, +10.5, +128.2, -39.7 ps)

t32 was not taken to the detailed route in this run.

The third ECO on t31b (eco.rpt)
===============================

::

   eco      807 slew drivers sized up
   eco_cslew 4 clock nets, 14 buffers for register clock pins over 50 ps at SS
   eco_port 616 port registers, largest offset 70.9 ps, 157 delayed by 24 stages
   eco_shift 645 shift endpoints under 5 ps, 508 mended with 6,239 buffers
   eco      196 hold buffers at endpoints
   eco      7,830 cells new or changed; drc markers 0
   eco_out  SS setup -171.7 (TNS -2.73 ns)  SS hold -26.9
            FF setup +44.2                  FF hold -34.2 ps (TNS -1.23 ns)
            70,575 cells, 9,330.5 um2

Against its input (setup -149.7 ps, TNS -4.63 ns; FF hold -15.5 ps),
the ECO lowered TNS and worsened the worst setup path by 22 ps and FF
hold by 19 ps: the 6,239 shift buffers and 24 port stages moved paths
that the ECO does not time again before its route (its figures are read
after it). The paths were not read in this run. The final stage and
sign-off's partial run were started after it.

Final stage (t31be, from the ECO)::

   final    SS setup -171.7 (TNS -5.43 ns)  SS hold -26.9
            FF setup +44.2                  FF hold -34.2 (TNS -0.75 ns)
   final    insertion at 8 slice pins 525.5 to 547.9 ps (budget 370 ps)
   final    insertion at 8570 flops 675.9 to 837.7 ps, spread 161.8 ps
   final    70,575 cells, 9,330.5 um2; layout picture doc/images/bf_top_route.png

Sign-off's partial run on t31be
===============================

``signoff run signoff/bf_top.toml -D top=build/work/top_t31b/out -j 4``,
first ``--only parasitics,slack,clocks,electrical,crossings`` (stopped, with every
other run on the machine, after crossings), then ``--only
parasitics,slack,clocks,electrical``: SIGNOFF PARTIAL, crossings PASS
(12 of 12), parasitics PASS, slack, clocks and electrical open::

   setup func SS  -171.7 ps  u_slice7/wgt_credit to u_wgt_dist.g_credit[7].u_return.stages[0]/D; 234 endpoints
   setup func TT   -33.5 ps  the same path; 1 endpoint
   hold  func FF   -34.2 ps  u_wgt_dist.g_credit[6].u_return.stages[0]/QN to u_power_ctl.g_column[0].u_pins.u_data.q[88]/SI; 128 endpoints
   hold  func TT   -32.7 ps  the same path; 37 endpoints
   hold  func SS   -26.9 ps  the same path; 5 endpoints
   hold  shift FF  -34.2 ps  the same path; 142 endpoints (TT 43, SS 6)
   clocks port_skew func SS core_clk  56.2 ps (at most 47.1); 101 of 616 port registers over
          (TT 38.6 ps and FF 31.4 ps pass; cfg_clk and scan_clk pass; clock slew at TT 40.9 ps, passes)
   electrical slew SS  68 pins over 320 ps; worst clock_trunk_084/A 865.1 ps, clock_trunk_083/A 683.0 ps
              (TT 39, FF 36; shift the same)

Classes of the misses (sign-off's ``timing/func/CORNER/sta.tsv``):

- Setup at SS: input port paths, 202 of 234 (lane*_tready into the lane
  port registers' D, 138; lyr_tdata and lyr_tuser into u_lyr_in's input
  registers, 64), then u_lyr_in.pending to u_wgt_dist (10) and three
  credit lines from the slices (the worst).
- Hold at FF: lane*_tready into the lane port registers' D, 97 of 128;
  scan inputs, 21; wgt_tdata/wgt_tvalid, 2; a slice pin, 1. The shift
  mode's misses between u_reg_port's shadow, core and mirror registers of
  t30e (-158.9 ps) are gone after the ECO's shift mend; shift hold now
  follows the functional misses at the scan inputs.
- The lane port register that fails hold worst (lane 2 stage 2 q[20],
  -26.2 ps at FF, +29.5 ps of setup at SS) is clocked 64 ps before the
  mean at SS and 45 ps after it at FF, with one port stage. Sign-off
  counts each port's budget from the register nearest the mean at that
  corner (``reference`` lines: u_power_ctl.state[2] at SS, lane 2's
  q[46] at FF). The register's clock path, long trunk wires and a
  three-stage delay chain ahead of its gate, changes less between the
  corners than the mean does, so no whole stage puts it near the mean at
  both.
- The ECO made FF hold worse (-15.5 ps on its input, -34.2 ps after).
  The worst path, a scan input between trunk taps 134 ps apart (launch
  447 ps, capture 581 ps at FF), passes no cell that the ECO added, on
  its data or its clock paths, and was not among the ECO's hold
  endpoints; with ECO_CLEAR_ALL the ECO had cleared every wire, the clock
  nets' too, and routed them anew, which is the change left on those
  paths (the input's arrivals on them were not read). The ECO now keeps
  the clock nets' wires (commit 455db9a).
- The worst electrical pins are cfg_tree_clk's: the tree builder left 213
  registers on one of its leaves, the tree stage's fanout tree stopped
  where its buffers stood apart, and the leaf net then drove six buffers
  across the die (311 ps at SS on that net in shift mode, by a separate
  STA session on the ECO's database and extraction). trunk_fanout_tree
  now groups such buffers within twice the diameter, level upon level
  (commit 455db9a; run t33's tree stage: 46 buffers, FF hold at the tree
  stage -102.6 ps against t32's -173.4 ps). The other pins over the limit
  lie at the far ends of long signal wires; the ECO now puts a repeater
  halfway to them (commit 934a8fe; 239 on t31be's ECO output in a trial
  OpenROAD run).
