====================================================================
Run t24e: the ECO's clock balance tried on t24's extraction, no route
====================================================================

Run t24e loads the routed database of run t24, extracts it with
sign-off's rules and runs the first part of ``flow/top/eco.tcl``: the
timing on the extraction and one round of the clock balance of
``flow/top/clock_balance.tcl`` (register groups against the slice
flops, shift mode's trees against the core tree), then reads the
balance and the timing again. It stops before the slew and hold edits,
legalisation and detailed routing, so it routes nothing and writes no
database. The script was the committed ``eco.tcl`` cut after the balance
with four report lines added; four threads.

Two faults in the balance code came out of it and were mended before
run t25's route stage: the trunk's cells are kept from change after the
tree stage, so moving a stage's pins stopped with ODB-0370 (the chain
and its tap net's loads are now released for the edit and kept again),
and the search from a mux back to ``scan_clk`` gave up after 40 cells,
fewer than the 38 delay cells, input buffer and repair buffers ahead of
the reference tree's mux (now 400).

The trial ran a second time on the ECO of commit 03dd816, where the
balance stands inside the incremental global route after the slew
sizing and makes the shift delay cells in the database: the same 20
stages and 8 cells, the register tree read 121.0 ps early (the sizing
had moved it by 3.3 ps), and the edits connect and time as before. The
lines below are the first trial's. A third time, on commit 3fbad7f's
ECO, where the stages and cells go in by ``insert_buffer`` and are only
added (see run t25): the same 20 stages and 8 cells, and the same
readings after the edits.

Results
=======

On t24's extraction every register group is early against the slice
flops (slice pin mean plus the slice's own latency from its views), by
4 to 153 ps in the mean of SS and FF. The balance moved 20 stages. The
register tree reaches its flops 118 ps before the core tree in shift
mode, the extraction's view of the drift that sign-off read as -255.4 ps
of shift hold at FF; the balance added 7 delay cells there and 1 at the
reference tree.

The figures after the edits are not a measure of the result: the new
stages' nets and the tap nets whose loads changed have no parasitics
until they are routed and extracted again, and the tap nets lose theirs
(group ``clock_trunk_037_net`` reads 22 ps earlier after a stage was
added). They show only that the edits connect and time. The ECO's
result needs its detailed route and a new extraction.

A limit of the delay chains shows in the figures before the edits: the
groups whose chains are long run at a different ratio of SS to FF delay
than the slices. ``BUFx4_ASAP7_75t_L`` stages take 28 to 53 ps at SS and
15 to 27 ps at FF in place (a ratio near 1.9), while the slice flops'
target is 788 ps at SS and 557 ps at FF (1.42), since the trunk's and the
slices' delays hold much wire, whose RC is the same at both corners.
Group ``clock_trunk_051_net`` (27 flops behind 15 stages, hung at the
trunk's corner near the root) reads 669 ps at SS and 370 ps at FF: its
shortfall is 119 ps at SS and 186 ps at FF, and whole stages at the mean
of the two corners overshoot at SS while they fall short at FF. Other
cells do not cure this: the kit's tables at light load give SS to FF
ratios of 1.70 to 1.76 for the LVT buffers, 1.60 to 1.67 for SLVT and
1.86 to 1.90 for RVT. A group that needs many stages must instead hang
further down the trunk, nearer its slices' delay; that is a change to
the tree stage, not yet made.

Report lines of the trial (``eco_bal`` before the edits, ``after``
after them; ``off`` is the group's mean arrival less the target, the
mean of the two corners)::

   eco_in   SS  setup  wns   -214.0 ps  tns   -17460.5 ps
   eco_in   SS  hold   wns      1.0 ps  tns        0.0 ps
   eco_in   FF  setup  wns     58.9 ps  tns        0.0 ps
   eco_in   FF  hold   wns    -85.1 ps  tns    -5790.5 ps
   eco_bal  slice pins SS 560.1 FF 395.3 ps, flop target SS 788.4 FF 556.5 ps
   eco_bal  group clock_trunk_035_net                  340 flops SS  726.9 FF  468.5 ps,  3 stages of 43.0/21.9 ps, off  -74.8 ps, change +2
   eco_bal  group clock_trunk_037_net                 1508 flops SS  781.0 FF  496.2 ps,  1 stages of 50.0/25.8 ps, off  -33.9 ps, change +1
   eco_bal  group clock_trunk_039_net                  571 flops SS  779.5 FF  493.6 ps,  5 stages of 33.9/17.4 ps, off  -35.9 ps, change +1
   eco_bal  group clock_trunk_041_net                 1774 flops SS  777.2 FF  486.4 ps,  1 stages of 41.4/21.5 ps, off  -40.7 ps, change +1
   eco_bal  group clock_trunk_043_net                 1572 flops SS  793.9 FF  504.8 ps,  5 stages of 30.7/15.8 ps, off  -23.1 ps, change +1
   eco_bal  group clock_trunk_045_net                 1489 flops SS  818.0 FF  516.6 ps,  1 stages of 53.0/26.8 ps, off   -5.2 ps, change +0
   eco_bal  group clock_trunk_047_net                   34 flops SS  789.4 FF  494.1 ps,  9 stages of 29.1/15.1 ps, off  -30.7 ps, change +1
   eco_bal  group clock_trunk_049_net                  765 flops SS  769.6 FF  482.9 ps,  2 stages of 41.0/21.0 ps, off  -46.3 ps, change +1
   eco_bal  group clock_trunk_051_net                   27 flops SS  669.4 FF  370.2 ps, 15 stages of 28.3/14.7 ps, off -152.6 ps, change +7
   eco_bal  group clock_trunk_053_net                  490 flops SS  702.9 FF  379.1 ps,  4 stages of 34.0/17.5 ps, off -131.5 ps, change +5
   eco_bal  groups: largest offset 152.6 ps, 20 stages moved
   eco_bal  shift tree u_core_clock_mux.u_mux    8570 flops SS  856.1 FF  516.7 ps (reference)
   eco_bal  shift tree u_cfg_clock_mux.u_mux      635 flops SS  733.1 FF  404.4 ps,  9 cells of 22.1/10.7 ps, off -117.7 ps, change +7
   eco_bal  shift tree u_ref_clock_mux.u_mux       38 flops SS  906.9 FF  441.8 ps, 38 cells of 20.0/ 9.7 ps, off  -12.1 ps, change +1
   eco_bal  shift trees: 8 delay cells moved
   after    slice pins SS 557.5 FF 393.5 ps, flop target SS 785.8 FF 554.7 ps
   after    group clock_trunk_035_net                  340 flops SS  740.5 FF  465.6 ps,  5 stages of 34.0/16.9 ps, off  -67.2 ps, change +0
   after    group clock_trunk_037_net                 1508 flops SS  758.8 FF  472.0 ps,  2 stages of 32.2/15.4 ps, off  -54.9 ps, change +0
   after    group clock_trunk_039_net                  571 flops SS  784.5 FF  490.9 ps,  6 stages of 31.9/16.2 ps, off  -32.6 ps, change +0
   after    group clock_trunk_041_net                 1774 flops SS  783.0 FF  484.2 ps,  2 stages of 31.9/16.0 ps, off  -36.6 ps, change +0
   after    group clock_trunk_043_net                 1572 flops SS  786.5 FF  492.5 ps,  6 stages of 28.4/14.3 ps, off  -30.8 ps, change +0
   after    group clock_trunk_045_net                 1489 flops SS  816.3 FF  515.4 ps,  1 stages of 53.0/26.8 ps, off   -4.4 ps, change +0
   after    group clock_trunk_047_net                   34 flops SS  788.7 FF  487.2 ps, 10 stages of 28.1/14.4 ps, off  -32.3 ps, change +0
   after    group clock_trunk_049_net                  765 flops SS  768.5 FF  475.8 ps,  3 stages of 33.6/16.8 ps, off  -48.1 ps, change +0
   after    group clock_trunk_051_net                   27 flops SS  816.6 FF  439.9 ps, 22 stages of 26.9/13.9 ps, off  -42.0 ps, change +0
   after    group clock_trunk_053_net                  490 flops SS  800.6 FF  423.2 ps,  9 stages of 28.2/14.5 ps, off  -58.4 ps, change +0
   after    groups: largest offset 67.2 ps, 0 stages moved
   after    shift tree u_core_clock_mux.u_mux    8570 flops SS  856.1 FF  516.7 ps (reference)
   after    shift tree u_cfg_clock_mux.u_mux      635 flops SS  860.8 FF  467.1 ps, 16 cells of 20.4/ 9.9 ps, off  -22.5 ps, change +0
   after    shift tree u_ref_clock_mux.u_mux       38 flops SS  924.3 FF  450.4 ps, 39 cells of 19.9/ 9.7 ps, off   +0.9 ps, change +0
   after    shift trees: 0 delay cells moved
   after    insertion at 8 block pins  min 532.2  mean 557.5  max 572.0 ps  spread 39.8 ps  budget 370 ps  FAIL
   after    insertion at 8570 flops  min 716.6  mean 783.4  max 857.0 ps  spread 140.3 ps
   after    SS  setup  wns   -221.7 ps  tns   -21530.9 ps
   after    SS  hold   wns    -91.2 ps  tns    -4641.0 ps
   after    FF  setup  wns    108.9 ps  tns        0.0 ps
   after    FF  hold   wns    -29.0 ps  tns    -2120.8 ps
