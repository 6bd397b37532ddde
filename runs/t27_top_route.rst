======================================================================
Runs t27 and t28: the east groups on the east tap, stages spread, the
group balance on the global routes with and without
======================================================================

Trials on the placement of run t25 (its databases up to scan
stitching, copied with their stamps carried over, since their inputs
are unchanged), judged at the global routes; neither was routed in
detail. Threads: four. Slice views: r17's.

Changes to the tree stage (commit 83637d4), both runs:

* the east strip's register groups hang on the east tap's net and no
  longer on the trunk's corner, where they had to make up the whole
  spine tree's delay with their own LVT stages (t25: 16 and 4 stages at
  the tree stage, 22 and 10 after its balance on the global routes,
  70 ps late at SS and 87 to 96 ps early at FF against the slice flops);
* the delay stages of a chain stand 3 um apart along the spine
  (``TOP_TRUNK_DELAY_PITCH_UM``) and no longer on one spot, for t24's
  VSS drop of 1.24% at a tap where 17 stages and 90 flops stood within
  10 um (``runs/t24_top_signoff_pv.txt``; IR has not run on these trials).

Global route stage: t27 with the flow's balance rounds on the global
routes (groups and shift trees, as t25), t28 with none
(``TOP_GRT_BALANCE_ROUNDS=0``), flow otherwise of commit 83637d4.

Tree stage (t27 and t28 share it)
=================================

=======================================  ===================  ===================
Figure                                   t25                  t27
=======================================  ===================  ===================
East groups' delay stages                16 and 4             7 and 2
Slice pins (ps)                          504.2-519.4          501.9-515.1
Flops (ps), spread                       714.6-815.9, 101.3   708.5-822.6, 114.1
Setup at SS after the tree's repair      -41.6                -44.4
Hold at SS                               -35.3                +27.3
Hold at FF                               -122.5               -76.4
Shift hold after its session, FF / SS    +15.0 / +23.9        +15.0 / +44.9
=======================================  ===================  ===================

Global routes
=============

Before any repair (same for both runs)::

   t25   SS setup -386.1  SS hold -70.3  FF setup -41.0  FF hold -162.7 ps
   t27   SS setup -314.0  SS hold +18.7  FF setup +42.8  FF hold -124.4 ps

After the balance (t27 only; t28 reports without moving), repair_design,
setup repair and the hold mend (``groute.rpt``)::

   run   balance   SS setup   SS hold   FF setup   FF hold   cells    hold buffers
   t25   yes       -107.8     -21.9     +43.8      -136.2    65,655   3,049
   t27   yes       -106.2     -16.2     +85.6      -97.3     65,803   2,861
   t28   no        -59.0      -1.4      +92.9      -97.9     65,805   2,951

With the groups balanced to the slice flops at the mean of SS and FF,
t27's groups moved 20 to 50 ps later at SS and setup after repair came
out 47 ps worse than t28's, with hold at FF the same. t27's worst setup
path is t25's: a scatter bus stage 4 flop into slice 7's
``grid_data[124]``, launched at 897.0 ps over a long buffered wire;
in t28 the same path reads -51.3 ps, launched at 872.6 ps, and t28's
worst are the clock gate enable of ``u_scatter.u_gains`` from
``u_lyr_in.pending[3]`` (-59.0 ps) and ``lane7_tready`` into lane 7's
first stage (-52.6 ps) (``repaired_paths.rpt`` of each run).

Why the slice flops' mean is the wrong target: the balance takes the
slice pin's arrival plus the midpoint of the view's clock tree paths
(197 and 275 ps at SS, 236 ps), but the paths into a slice end at its
port registers, and the view's setup arcs on the inputs are -90 to
-135 ps at SS (lane_ready +82 ps), a capture about 100 ps after the
pin; the outputs leave about 460 ps after it. Paths from a group into a
slice gain setup from an earlier group clock, paths from a slice into a
group from a later one, and the groups hold both kinds in different
shares.

Group report (``make top-group-slack``, ``flow/top/group_slack.tcl``)
on t28's global routes, after its repair (worst setup at SS at the
groups' D and at their Q, worst hold at FF)::

   group                  flops  off SS  off FF  setup D  setup Q  hold D  hold Q
   clock_trunk_035_net      342    -4.4   -55.8    -12.1    -31.9    -5.5    14.5
   clock_trunk_037_net     1523    +3.5   -54.8    -31.9    -30.8    12.3    15.0
   clock_trunk_039_net      594    -3.8   -62.4    -22.6    -59.0     9.5    -4.8
   clock_trunk_041_net     1936    +0.3   -65.8    +49.7    -51.3    14.7    -5.0
   clock_trunk_043_net     1550    +9.9   -59.9    -25.3    -25.0     1.0     9.5
   clock_trunk_045_net     1361   +37.1   -37.9    -30.9    -25.3    -5.0    12.9
   clock_trunk_047_net       29   +24.6   -52.6     -8.3    +77.5     2.5    15.9
   clock_trunk_049_net      716    +5.1   -63.7    -24.4    +59.8    -3.2     7.2
   clock_trunk_051_net       29   +49.3   -28.3     -4.6    -26.4   -36.7    18.0
   clock_trunk_053_net      490   +13.9   -55.5    -52.6    +11.9   -22.9    11.8

Each group is still 28 to 66 ps early at FF when it meets its target at
SS: its tree of SLVT buffers, clock gates and LVT stages slows about
1.6 to 1.9 times from FF to SS, the trunk and the slices' trees 1.42
times. Group 041 (the scatter bus stages) would gain setup from an
earlier clock (launching paths -51.3 ps, capturing +49.7 ps); paths
inside one group count on both sides of the report, so it shows where
to look, not by how much a group should move.

What follows
============

* The groups' balance is off by default (``TOP_BALANCE_GROUPS=0``,
  commit 116972e): the route stage and the ECO only report the groups,
  and balance the shift trees, which t28 left 112 and 61 ps early.
* t28's hold at FF (-97.9 ps) is on cfg_clk scan paths inside
  ``u_reg_port`` (``u_config_shadow`` to ``gain_q`` SI, capture clock
  245 ps after the launch's), which the mend's one buffer per round
  could not cover in three rounds; the mend now puts in a chain sized
  to the shortfall as far as setup allows (commit f4dd78c). Run t29
  (t27's tree database, the route stage of commit f4dd78c, four
  threads) is to show both changes on the global routes. Its first
  start was stopped to leave memory to t26's final stage and ECO; in
  its second, the first round of the chain mend (1,833 endpoints) had
  not ended after 70 minutes, against under half an hour for t28's
  first round of single buffers, when this record was written. The
  mend puts each buffer in with its own ``insert_buffer``, so chains
  multiply the calls; this is a weakness of the change, to be measured
  when the run ends.
* The groups' offsets between the corners call for delay that slows
  like the slices' trees, and the target for the paths that the ports
  time rather than the slices' flop mean.
