====================================================================
Run t25: the top on r17's views, clock balance on the global routes
====================================================================

Run t25 builds the top from synthesis on the current RTL with the routed
views of the slice of run r17 (the first top on them), with the flow of
commit 3fbad7f. Threads: eight, twelve for the route stage. The tree
stage ran with ``TOP_CTS_BUDGET_STOP=0``. Stages up to the shift session
are the committed flow's of t24; the route stage is new:

* the register groups and shift mode's trees are balanced again on the
  global routes, after repair_design, in two rounds with an incremental
  global route each (``flow/top/clock_balance.tcl``);
* the hold mend delays output ports at their driver's input;
* M7 is blocked in a 0.15 um strip inside each slice's west and east
  edges (t24's lvs short, ``runs/t24_top_signoff_pv.txt``).

This record holds the route stage's figures up to its repair on the
global routes; its detailed route and the final stage were still
running when it was written, and their figures are not in it.

Attempts
========

The route stage was started six times; the first five stopped, each on
its own cause, before repair on the global routes:

1. stopped by hand at the start: the shift balance could not plan a
   tree with no delay cells, and the register tree had none after t25's
   tree stage (its flops already saw scan_clk 31 ps later than the core
   tree's at SS and 51 ps later at FF there); a tree without cells is now planned with the other
   chains' cell delay;
2. repair_design with a 20% slew margin stayed in its first iteration
   for over ten minutes: each repeater on a long wire has the global
   router route the dirty nets again over the whole grid (a limit of
   120 um on the wire length did the same in a trial on t24's tree
   database); the margin is 0 again and the long nets' slews go to the
   ECO;
3. the stage was stopped when trial t24e found that the chains' cells
   are kept from change (ODB-0370) and that the search from a mux back
   to scan_clk gave up at 40 cells;
4. EST-0104 after the balance: shift delay cells put in by
   insert_buffer after the group edits had left the estimate stale;
5. EST-0104 at setup repair: edits made in the database after an
   estimate leave it stale for the resizer, whatever follows. The
   balance itself had run, with the figures of the sixth attempt to
   within a few ps. Stages and cells now go in by insert_buffer, which
   keeps the estimate whole, and are only added.

Tree stage and shift session (same flow as t24)
===============================================

::

   tree     insertion at 8 block pins  min 504.2  mean 510.4  max 519.4 ps  spread 15.2 ps  budget 370 ps  FAIL
   tree     insertion at 8570 flops  min 714.6  mean 747.0  max 815.9 ps  spread 101.3 ps
   tree     SS  setup  wns   -849.2 ps  tns   -68111.6 ps
   tree     SS  hold   wns   -113.2 ps  tns   -35227.0 ps
   tree     FF  setup  wns    -91.0 ps  tns     -385.1 ps
   tree     FF  hold   wns   -156.7 ps  tns   -59185.7 ps
   cts      insertion at 8 block pins  min 504.2  mean 510.4  max 519.4 ps  spread 15.2 ps  budget 370 ps  FAIL
   cts      insertion at 8570 flops  min 714.6  mean 747.0  max 815.9 ps  spread 101.3 ps
   cts      SS  setup  wns    -41.6 ps  tns    -3343.9 ps
   cts      SS  hold   wns    -35.3 ps  tns    -1811.7 ps
   cts      FF  setup  wns    100.7 ps  tns        0.0 ps
   cts      FF  hold   wns   -122.5 ps  tns   -11672.3 ps
   cts      cells 61503  cell area 8786.8 um2
   shift_balance u_core_clock_mux.u_mux      8570 registers  SS  830.0 ps  FF  485.4 ps  (reference)
   shift_balance u_cfg_clock_mux.u_mux        638 registers  SS  861.4 ->  861.4 ps  FF  536.5 ->  536.5 ps  0 x BUFx2_ASAP7_75t_L on u_cfg_clock_mux.u_mux/B1
   shift_balance u_ref_clock_mux.u_mux         39 registers  SS  181.5 ->  882.9 ps  FF   86.8 ->  431.9 ps  38 x BUFx2_ASAP7_75t_L on u_ref_clock_mux.u_mux/B1
   shift_in SS  setup  wns     33.6 ps  tns        0.0 ps
   shift_in SS  hold   wns   -101.4 ps  tns     -317.2 ps
   shift_in FF  setup  wns    315.0 ps  tns        0.0 ps
   shift_in FF  hold   wns   -247.9 ps  tns     -783.7 ps
   shift_out SS  setup  wns     33.6 ps  tns        0.0 ps
   shift_out SS  hold   wns     23.9 ps  tns        0.0 ps
   shift_out FF  setup  wns    315.0 ps  tns        0.0 ps
   shift_out FF  hold   wns     15.0 ps  tns        0.0 ps
   shift_out cells 61652  cell area 8797.6 um2

The placed top meets setup (+0.5 ps). The slices' views of r17 take the
slice pins to 504 to 519 ps at the tree stage (t24: 497 to 513 ps).

Global route and the balance (sixth attempt)
============================================

Before any repair, the global routes read the slice pins 98 ps later
than the tree stage in the mean (608.4 against 510.4 ps) and the flops spread 189 ps (tree stage
101 ps). After ``repair_design`` (352 slew violations, 682 buffers) the balance
read the register groups from 45.9 ps early to 3.7 ps late against
the slice flops, and two groups 129 and 133 ps early; it added 20 stages, then 2.
In shift mode the register tree read 184 ps early, after the repair had
buffered its long scan_clk wire, and took 13 cells; the reference tree
took 5. After two rounds the groups lie within 12.9 ps of their target
in the mean of SS and FF, the shift trees within 6.3 ps of the core
tree, and the flops spread 141 ps.

The mean hides what the corners do to the two groups with long chains:
``clock_trunk_051_net`` (29 flops, 22 stages) reads 913 ps at SS and
502 ps at FF against 842 and 589 ps, and ``clock_trunk_053_net`` (490
flops, 10 stages) 912 and 493 ps. Their LVT stages slow down about twice
from FF to SS, the slices' and the trunk's paths 1.42 times
(``runs/t24e_eco_balance_trial.rst``), so these groups are 70 ps late
at SS and 87 to 96 ps early at FF. They must hang further down the
trunk; the route stage's setup and hold repair works on what this
leaves.

Setup repair on the global routes (after the balance) ended on its own
after 2,037 passes with the worst endpoint at -61.2 ps
(``u_slice6/lane_ready``) and 34.4 ns of total negative slack; t24's
ended at -72.3 ps and 4.7 ns. The balance moved the flops' mean from
845 to 884 ps at SS to meet the slice flops; the worst endpoints are
slice inputs, whose setup a later launch shortens, which would account
for the larger total (not analysed path by path). The hold mend
followed. (From the stage's log.)

The hold mend put 3,049 buffers at endpoints in its three rounds (1,740,
840 and 469; t24: 3,220). After the repair the global routes read::

   repaired SS  setup  wns   -107.8 ps  tns    -6846.1 ps
   repaired SS  hold   wns    -21.9 ps  tns     -839.2 ps
   repaired FF  setup  wns     43.8 ps  tns        0.0 ps
   repaired FF  hold   wns   -136.2 ps  tns   -12203.3 ps
   repaired cells 65655  cell area 9294.0 um2

against t24's -72.3 ps of setup at SS and -65.3 ps of hold at FF: the
balance on the global routes, at the mean of the two corners, did not
improve the repaired timing there. Two causes stand out in the figures
and are not yet separated path by path: the two long-chain groups,
87 to 96 ps early at FF, and the flops' mean moved 39 ps later at SS
against the slice flops, which costs the paths into the slices setup
and leaves the hold mend fewer endpoints with setup to spare.

Report lines of the route stage (``route.rpt``; ``off`` is a group's
mean arrival less its target, the mean of the two corners)::

   groute   insertion at 8 block pins  min 602.4  mean 608.4  max 625.6 ps  spread 23.2 ps  budget 370 ps  FAIL
   groute   insertion at 8570 flops  min 733.5  mean 845.1  max 922.7 ps  spread 189.1 ps
   groute   SS  setup  wns   -386.1 ps  tns   -77699.8 ps
   groute   SS  hold   wns    -70.3 ps  tns    -4833.8 ps
   groute   FF  setup  wns    -41.0 ps  tns    -1993.3 ps
   groute   FF  hold   wns   -162.7 ps  tns   -22208.2 ps
   groute   overflow 0
   balance1 slice pins SS 607.3 FF 424.8 ps, flop target SS 843.1 FF 589.8 ps
   balance1 group clock_trunk_035_net                  342 flops SS  851.0 FF  543.9 ps,  4 stages of 43.3/22.0 ps, off  -19.0 ps, change +1
   balance1 group clock_trunk_037_net                 1523 flops SS  846.3 FF  535.1 ps,  1 stages of 50.5/25.9 ps, off  -25.7 ps, change +1
   balance1 group clock_trunk_039_net                  594 flops SS  859.4 FF  538.0 ps,  6 stages of 33.8/17.3 ps, off  -17.7 ps, change +1
   balance1 group clock_trunk_041_net                 1936 flops SS  842.9 FF  524.5 ps,  2 stages of 38.6/19.6 ps, off  -32.8 ps, change +1
   balance1 group clock_trunk_043_net                 1550 flops SS  825.0 FF  516.2 ps,  5 stages of 30.6/15.7 ps, off  -45.9 ps, change +2
   balance1 group clock_trunk_045_net                 1361 flops SS  888.4 FF  551.9 ps,  1 stages of 46.0/23.3 ps, off   +3.7 ps, change +0
   balance1 group clock_trunk_047_net                   29 flops SS  836.8 FF  516.8 ps,  9 stages of 30.7/15.8 ps, off  -39.7 ps, change +2
   balance1 group clock_trunk_049_net                  716 flops SS  851.9 FF  524.1 ps,  3 stages of 39.4/20.0 ps, off  -28.4 ps, change +1
   balance1 group clock_trunk_051_net                   29 flops SS  754.5 FF  419.6 ps, 16 stages of 29.3/15.1 ps, off -129.4 ps, change +6
   balance1 group clock_trunk_053_net                  490 flops SS  755.5 FF  411.2 ps,  4 stages of 37.1/19.0 ps, off -133.1 ps, change +5
   balance1 groups: largest offset 133.1 ps, 20 stages moved
   balance1 shift tree u_core_clock_mux.u_mux    8570 flops SS  969.0 FF  582.4 ps (reference)
   balance1 shift tree u_cfg_clock_mux.u_mux      635 flops SS  752.0 FF  431.1 ps,  0 cells of 20.6/10.0 ps, off -184.2 ps, change +12
   balance1 shift tree u_ref_clock_mux.u_mux       38 flops SS  951.2 FF  462.8 ps, 38 cells of 20.6/10.0 ps, off  -68.7 ps, change +4
   balance1 shift trees: 16 delay cells moved
   balance2 slice pins SS 606.1 FF 423.8 ps, flop target SS 841.9 FF 588.8 ps
   balance2 group clock_trunk_035_net                  342 flops SS  872.2 FF  553.5 ps,  5 stages of 39.5/20.1 ps, off   -2.5 ps, change +0
   balance2 group clock_trunk_037_net                 1523 flops SS  868.7 FF  546.1 ps,  2 stages of 38.3/19.8 ps, off   -8.0 ps, change +0
   balance2 group clock_trunk_039_net                  594 flops SS  882.3 FF  549.4 ps,  7 stages of 32.5/16.7 ps, off   +0.4 ps, change +0
   balance2 group clock_trunk_041_net                 1936 flops SS  866.2 FF  536.1 ps,  3 stages of 34.1/17.5 ps, off  -14.2 ps, change +1
   balance2 group clock_trunk_043_net                 1550 flops SS  879.0 FF  544.4 ps,  7 stages of 29.4/15.2 ps, off   -3.7 ps, change +0
   balance2 group clock_trunk_045_net                 1361 flops SS  890.3 FF  553.3 ps,  1 stages of 46.6/23.6 ps, off   +6.5 ps, change +0
   balance2 group clock_trunk_047_net                   29 flops SS  889.5 FF  544.2 ps, 11 stages of 29.9/15.4 ps, off   +1.5 ps, change +0
   balance2 group clock_trunk_049_net                  716 flops SS  877.9 FF  537.6 ps,  4 stages of 36.0/18.4 ps, off   -7.6 ps, change +0
   balance2 group clock_trunk_051_net                   29 flops SS  913.4 FF  502.0 ps, 22 stages of 28.5/14.7 ps, off   -7.7 ps, change +0
   balance2 group clock_trunk_053_net                  490 flops SS  886.0 FF  479.0 ps,  9 stages of 31.0/16.0 ps, off  -32.9 ps, change +1
   balance2 groups: largest offset 32.9 ps, 2 stages moved
   balance2 shift tree u_core_clock_mux.u_mux    8570 flops SS  977.3 FF  586.8 ps (reference)
   balance2 shift tree u_cfg_clock_mux.u_mux      635 flops SS  976.4 FF  539.4 ps, 12 cells of 22.4/10.7 ps, off  -24.2 ps, change +1
   balance2 shift tree u_ref_clock_mux.u_mux       38 flops SS 1032.4 FF  502.1 ps, 42 cells of 20.6/10.0 ps, off  -14.8 ps, change +1
   balance2 shift trees: 2 delay cells moved
   balanced slice pins SS 606.2 FF 423.9 ps, flop target SS 841.9 FF 588.8 ps
   balanced group clock_trunk_035_net                  342 flops SS  872.3 FF  553.6 ps,  5 stages of 39.5/20.1 ps, off   -2.5 ps, change +0
   balanced group clock_trunk_037_net                 1523 flops SS  868.7 FF  546.1 ps,  2 stages of 38.3/19.8 ps, off   -8.0 ps, change +0
   balanced group clock_trunk_039_net                  594 flops SS  882.4 FF  549.4 ps,  7 stages of 32.5/16.7 ps, off   +0.5 ps, change +0
   balanced group clock_trunk_041_net                 1936 flops SS  892.5 FF  549.8 ps,  4 stages of 32.1/16.5 ps, off   +5.8 ps, change +0
   balanced group clock_trunk_043_net                 1550 flops SS  879.0 FF  544.4 ps,  7 stages of 29.4/15.2 ps, off   -3.7 ps, change +0
   balanced group clock_trunk_045_net                 1361 flops SS  890.3 FF  553.3 ps,  1 stages of 46.6/23.6 ps, off   +6.4 ps, change +0
   balanced group clock_trunk_047_net                   29 flops SS  889.5 FF  544.2 ps, 11 stages of 29.9/15.4 ps, off   +1.5 ps, change +0
   balanced group clock_trunk_049_net                  716 flops SS  877.9 FF  537.6 ps,  4 stages of 36.0/18.4 ps, off   -7.6 ps, change +0
   balanced group clock_trunk_051_net                   29 flops SS  913.2 FF  501.9 ps, 22 stages of 28.5/14.7 ps, off   -7.8 ps, change +0
   balanced group clock_trunk_053_net                  490 flops SS  912.4 FF  492.7 ps, 10 stages of 30.5/15.8 ps, off  -12.9 ps, change +0
   balanced groups: largest offset 12.9 ps, 0 stages moved
   balanced shift tree u_core_clock_mux.u_mux    8570 flops SS  977.6 FF  587.0 ps (reference)
   balanced shift tree u_cfg_clock_mux.u_mux      635 flops SS 1001.0 FF  551.0 ps, 13 cells of 22.5/10.8 ps, off   -6.3 ps, change +0
   balanced shift tree u_ref_clock_mux.u_mux       38 flops SS 1056.3 FF  513.5 ps, 43 cells of 20.7/10.0 ps, off   +2.6 ps, change +0
   balanced shift trees: 0 delay cells moved
   balanced insertion at 8 block pins  min 601.6  mean 606.2  max 621.1 ps  spread 19.6 ps  budget 370 ps  FAIL
   balanced insertion at 8570 flops  min 824.5  mean 884.0  max 965.9 ps  spread 141.4 ps
