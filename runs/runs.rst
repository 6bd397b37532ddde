=============================================
Bananaquit-BF runs
=============================================

Every run that decided something is listed in the following table, with a
record of its own beside this file. Setup slack is at the SS corner with
OCV derates and 30 ps uncertainty, read after the stage reached. Hold is
at FF. A dash marks a figure the run did not produce.

======  =======  ================  ========  ==========  ===========  ========  =======  =============
Run     Level    Stage reached     WNS (ps)  TNS (ns)    Hold (ps)    Overflow  DRC      Area (um2)
======  =======  ================  ========  ==========  ===========  ========  =======  =============
r01     slice    synthesis         --        --          --           --        --       5,305 cells
r02     slice    placement         -498.0    -118.1      --           --        --       --
r03e    slice    placement         -115.8    -3.33       --           --        --       18,158 design
r04h    slice    placement         -23.1     -0.047      --           --        --       --
r05     slice    GDS and views     -57.3     -1.83       +1.2         0         0        7,130 cells
r06     slice    placement         -23.1     -0.047      --           --        --       --
r07     slice    GDS and views     -26.2     -0.123      -17.6        0         0        7,520 cells
t01     top      placement         -701      -201        --           1         --       --
t02f    top      placement         -303.0    -61.0       --           1         --       --
t03     top      placement         -320.3    -4.79       --           --        --       --
t04     top      placement         +1.3      0.0         --           --        --       --
t05     top      placement         -9.0      -0.009      --           --        --       --
t06     top      placement         -55.9     -0.126      --           --        --       --
t07     top      clock tree        -128.8    -23.0       +14.3        --        --       8,853
t08     top      clock tree trial  -95       --          +15          --        --       --
t09     top      placement         -37.8     -0.070      --           --        --       --
t09     top      clock tree        -136.6    -3.71       +14.8        --        --       8,494
t10     top      clock tree        -299.8    -9.36       +14.5        --        --       8,676
t11     top      global route      -8930     -5,855      -3494        0         --       --
r08     slice    GDS and views     +5.5      0.0         -3.3         0         0        7,620
r09     slice    ECO, stopped      +5.5      0.0         -3.3         --        --       --
t13     top      GDS, markers      -497.1    -69.9       -292.8       10,178    1,392    8,599
r10     slice    ECO route         +3.4      0.0         -0.4         --        0        7,622
r11     slice    ECO route, GDS    +5.1      0.0         +2.3         --        0        7,623
t14     top      placement         -123.1    -2.07       --           --        --       --
t15     top      placement         -70.7     -0.315      --           --        --       --
t15     top      clock tree        -149.8    -3.29       +14.8        --        --       8,725
t15     top      GDS               -467.2    -59.1       -248.6       0         0        8,886
m06     top      synthesis         --        --          --           --        --       40,526 cells
m07     top      bench, mutants    --        --          --           --        --       --
t16     top      global route      --        --          --           0         --       --
t17     top      pin access        --        --          --           --        --       --
h01     top      hand-off views    --        --          --           --        --       --
p01     top      grid estimate     --        --          --           --        --       --
m08     top      bench, mutants    --        --          --           --        --       --
r12     slice    ECO route, GDS    -9.8      -0.022      +3.2         --        0        7,623
r13     slice    ECO route, GDS    +4.6      0.0         +1.7         --        0        7,623
t18     top      clock tree        -122.4    --          +14.8        --        --       --
t19     top      clock tree        -172.8    -4.21       +12.6        --        --       8,601
t20     top      global route      -394.2    -30.8       -251.9       0         --       --
t21     top      clock tree        -169.6    -3.55       +14.9        --        --       8,543
m10     top      bench, mutants    --        --          --           --        --       --
m09     top      bench, mutants    --        --          --           --        --       --
r14     slice    ECO route, GDS    +1.3      0.0         -0.8         --        0        7,600
t22     top      global route      -299.5    -36.4       -43.2        0         --       --
m11     top      synthesis, bench  --        --          --           --        --       42,776 cells
m12     top      bench, mutants    --        --          --           --        --       --
r15     slice    ECO route, GDS    +8.1      0.0         -1.0         --        0        7,610
t23     top      global route      -19.5     --          --           0         --       --
r16     slice    ECO route, GDS    -1.5      -0.002      +4.1         --        0        7,610
r17     slice    ECO route, GDS    +10.7     0.0         +2.8         --        0        7,610
t24     top      GDS               -214.0    -14.4       -85.1        0         2        9,327
t25     top      global route      -107.8    -6.85       -136.2       0         --       9,294
t26     top      GDS               -217.9    -23.9       -87.4        0         0        9,294
t26e    top      ECO route         -194.4    -22.0       -70.6        --        0        9,341
t27     top      global route      -106.2    -13.5       -97.3        0         --       9,303
t28     top      global route      -59.0     -6.78       -97.9        0         --       9,301
t29     top      detailed route    -208.4    -23.6       -31.2        0         0        9,387
t29e    top      ECO, GDS          -186.8    -21.8       -22.2        --        0        9,422
t30     top      detailed route    -229.3    -18.0       -50.6        0         0        9,236
t30e    top      ECO, GDS          -217.0    -16.7       -41.4        --        0        9,259
t31     top      tree, stopped     -168.0    -23.98      -1620.7      --        --       9,040
t31b    top      global route      -116.1    -1.86       -22.3        0         --       8,801
t31b    top      detailed route    -149.7    -4.63       -15.5        0         0        --
t31be   top      ECO route         -171.7    -2.73       -34.2        --        0        9,331
t32     top      global route      -42.2     -1.74       -50.8        0         --       8,933
t31be   top      sign-off partial  -171.7    -2.71       -34.2        --        --       --
t32     top      detailed route    -22.4     -0.36       -26.0        0         0        --
t33     top      global route      -34.5     -1.32       -56.9        0         --       8,809
t32e    top      ECO route         -57.7     -1.09       -15.8        --        0        9,528
t32e    top      GDS               -68.2     -2.93       -10.9        --        0        9,528
r18     slice    GDS and views     +10.7     0.0         +3.4         --        0        7,610
r18k    slice    ECO, stopped      --        --          --           --        173      --
r18e    slice    GDS and views     +10.7     0.0         +3.4         --        0        7,610
m13     top      bench, mutants    --        --          --           --        --       --
t35     top      clock tree        -127.2    -24.29      -56.3        --        --       8,649
t35     top      global route      -120.0    -0.45       -30.1        0         --       8,871
t35     top      detailed route    --        --          --           --        0        --
======  =======  ================  ========  ==========  ===========  ========  =======  =============

Runs r01 to r04 and t01 to t02 followed the first synthesis through the
long paths that the reports showed. Run r05 is the first routed slice, of
an older RTL. Runs r06, r07, t02f and t03 are the committed RTL and flow of
their time. Run t04 is the RTL of t03 with setup repair added to the top's
placement stage, and run t05 the committed RTL with that flow. The
figures of r07 are the flow's own; its whole sign-off run reads setup
-44.8 ps at SS and hold -6.7 ps at SS and -7.2 ps at FF, because the
flow then read the SDC ahead of the parasitics. Run t06 puts the macros on
the track grid and goes on to the top's back end.
Run t07's route stage stopped after global routing with 32 overflow (at
the PLL ring's pin slots and in the south margin) and was not continued.
Run t09 places the pin-to-pin gates at their pins and builds the trunk
tree; run t10, soft blockages over the slice rows, lost 160 ps at
placement and was dropped.
Run t11 is the first global route of the top with zero overflow, on the
trunk tree of run t09; its timing on those routes is far off, and the
stage stopped in repair. Run r08 reruns the slice's back end with the
fixes for the sign-off misses of r07; the top still reads r07's views.
Run r09 is the slice's ECO stage on the routed database of r08; its
figures are those read before the ECO, whose detailed route was stopped
for memory. Run t13 is the first routed top: a ten-iteration global
route with its overflow left, no repair after it and nine passes of
detailed routing, with the markers left standing; its figures are from
the final stage's extraction, and its whole sign-off run is recorded in
``runs/t13_top_signoff.txt``, and the project's own checks on it in
``runs/t13_own_checks.txt``. The slice's whole sign-off run of r08 is
in ``runs/r08_slice_signoff.txt``.

Run r10 is the slice's ECO stage of r09 with its detailed route run to
the end over every net, on the routed database of r08, and r11 the same
with the margins set from r10 (``runs/r10_slice_eco_route.rst``). Runs t14 and t15
place the top with an 85 um spine and placement blockages over the
channels and margins (``runs/t14_top_spine.rst``), and t15 goes on
to a converged global route, a detailed route without markers and the
GDS (``runs/t15_top_route.rst``). Run m05 examined the
five surviving mutants again (``runs/m05_mutants.rst``).
Run m06 takes the stream readies from registers and keeps every input
port off the clock gate enables (design review finding F4), with a netlist
check of both on the synthesised top (``runs/m06_ready_registers.rst``).
Run m07 adds the bench stimulus of design review finding F10 at the
ports: long holds of one slice's lane, the rest of a set cut by
``rst_n`` and a drain at the end of every run. The draws stay at 25 of
30 and 16 of 20 (``runs/m07_mutant_cases.rst``).
Run m08 makes the workload run fail on a symbol latency above the
specification's bound, which catches mutant 22 of the top's draw. The
draws stand at 25 of 30 and 16 of 20 (``runs/m08_latency_check.rst``).
Run m10 compares the outputs of each survivor of the top's draw over all
modules with the RTL's in every cycle of the eleven runs. Mutant 13, a
slice 4 credit count taken from slice 0's, showed in one cycle of
``wgt_tready``, and lane 4 paced to a sample every third cycle in
``bank_sharing`` now makes it lose weight beats, so the draw stands at 26
of 30. The other four change no output. The bench reads each case's files
once a run (``runs/m10_mutant_tests.rst``).
Run m12 reruns both draws of the top after the energy sums of
``power_ctl`` became ``carry_tree_adder`` instances. They stand at 26 of
30 and 16 of 20, and survivor 32, slice 3's ``square_last`` inverted, is
m10's survivor 31 renumbered. Its outputs equal the RTL's in every cycle
of the eleven runs, and the top reads slice 3's ``set_done`` at least
1,711 cycles after the edge that it moves (``runs/m12_mutant_survivor.rst``).

Run t16 checks the routed top of t15 with the project's PLL ring check,
which fails on one PLL pin net out of its corridor through the west side
that the route stage had opened, and global-routes the tree database of
t15 with four designs of the ring. Its figures are those of the design
that the floorplan now builds, M4 corridors split by one-track fins, which
converges in 14 iterations with every PLL pin net in its own gcell row
(``runs/t16_pll_ring.rst``).
Run t17 tests a slice abstract that covers the whole outline and clears
each pin on its own layer only, with pin access on the tree database of
t15 (``runs/t17_slice_abstract.rst``); the top was not routed with it.

Run h01 writes the top's hand-off views from the routed top of t15 and
the slice views of r11, and runs the project's check of the views on them
(``runs/h01_handoff_views.rst``).

Run p01 splits the static drop of t15's sign-off run by layer and
estimates, with sign-off's own drop script, a new grid of both levels on
a copy of t15's clock tree database and on r11's sign-off database; no
flow stage ran (``runs/p01_ir_split.rst``).

``runs/signoff.csv`` holds the main figures of each level's last whole
sign-off run, written from its report by ``scripts/record_signoff.py``
(the rows that ``signoff run --record`` writes).

Runs r12 and r13 repeat the slice's ECO with a hold buffer beside the
driver of a far branch; r13, which keeps single-load nets as they were, is
the signed-off slice (``runs/r12_slice_eco_branch.rst``). Runs t18 and t19
try the top's trees at the tree stage on t15's scan database, and t20 and
t21 build the top on the current RTL and trees to the global route
(``runs/t18_top_clock_trees.rst``, ``runs/t20_top_route.rst``). The hold
column of t20 is read on the global routes before their repair.

Run m09 splits the slot status counters into two bytes behind a
registered carry flag and proves them equal to plain counters
(``runs/m09_status_counters.rst``). Run r14 builds the slice again with
its clock pin on the east face and power pins at the top's landings; its
hold column is sign-off's, after the fourth ECO variant, and its setup
column the ECO's own extraction (``runs/r14_slice_clock_pin.rst``). Run
t22 builds the top on m09's RTL, r14's views from its tree database and
the new power grid; its figures are those of the global route before
repair (``runs/t22_top_route.rst``).

Run m11 maps the energy sums of ``power_ctl`` as carry trees of their own
and reruns the function checks on that RTL (``runs/m11_carry_sums.rst``).

Run r15 builds the slice with half the period as the strap's port budget
and tries two ECO settings; its setup and hold columns are sign-off's, on
the second setting (``runs/r15_slice_strap.rst``). Run t23 builds the top
on m11's RTL and r14's routed views; its setup column is the repair's own
reading on the global routes, and hold is mended there in bounded rounds
(``runs/t23_top_route.rst``).

Runs r16 and r17 take r15's routed database through the ECO with the
clock branch sizing (r16) and the setup steps (r17); r16's figures are
its final stage's, r17's hold column is sign-off's, and its whole
sign-off run gives SIGNOFF PASS (``runs/r17_slice_eco.rst``). Run t24
builds the top with the trunk's estimate set from t23's extraction and
the shift-mode tree balance (``runs/t24_top_route.rst``); sign-off's lvs
and IR on its layout are in ``runs/t24_top_signoff_pv.txt``. Run t24e
tries the ECO's clock balance on t24's extraction without routing
(``runs/t24e_eco_balance_trial.rst``); it has no row, since it makes no
layout.

Run t25 builds the top on r17's routed slice views, with the clock
balance on the global routes; its row gives the global routes after
repair, and its record the balance (``runs/t25_top_route.rst``).

Run t26 takes t25's tree database through the route stage split in two
(global route and repair, then the detailed route from its database)
and the final stage; its setup and hold columns are sign-off's partial
run (``runs/t26_top_route.rst``). Run t26e is the ECO on t26's routed
database, its columns the ECO's own extraction after its detailed route
(same record). Runs t27 and t28 try the east groups on the east tap and
the spread delay stages on t25's placement, with and without the
groups' balance on the global routes; their columns are the global
routes after repair (``runs/t27_top_route.rst``).

Run t29 takes t27's tree database through the route stage with the
hold mend in chains; its columns are the ECO's first extraction of its
routed database. Run t29e is the ECO and the final stage on it, its
columns sign-off's partial run (``runs/t29_top_route.rst``).

Run t30 builds the top anew from the floorplan with the grid of
commit 6366eb4 (M5 pairs every 2.7 um, bounded via stacks); its columns
are the ECO's first extraction of its routed database. Run t30e is the
ECO of commit 28f9e3f on it and the final stage, its columns sign-off's
partial run (``runs/t30_top_route.rst``).

Run t31 places the bus stages by design (commit 04cf680) from global
placement on t30's floorplan; its tree stage left the ``cfg_clk``
registers without a tree and it was stopped there (its columns are the
tree stage's, after repair). Run t31b is t31's placement with the tree
stage of commit 4ef1966; its first row gives the global routes' figures
after repair, its second the ECO's first extraction of its routed
database (``runs/t31_top_route.rst``).
Run t31be is t31b's third ECO (the first two stopped), its columns the
ECO's own extraction after it. Run t32 builds the top anew on the flow
of commit aea4fc0 (the PLL's M8 straps, the return lines placed by
design) to the global route, two threads; its columns are the global
routes' after repair. The second t31be row is sign-off's partial run on
t31be's final database (TNS over the 234 missing endpoints at SS; the
hold column is the worst of all corners and modes). The second t32 row
is the first extraction of t32's routed database (the ECO's input), and
t33 is t32's placement with the tree stage of commit 455db9a, to the
global route (``runs/t32_top_route.rst``).

Run r18 builds the slice anew on the flow of commit 86cba9f in an empty
build folder and repeats r17's figures; its columns are the final stage's.
Run r18k is the ECO on r18's routed database with the untouched wires
kept, which stopped on 173 markers that the router left on kept wires;
run r18e is r18's ECO again on the flow of commit a5629e4, with views
equal to r18's byte for byte (``runs/r18_slice_eco_wires.rst``).

Run m13 times the layer stream's waits for grid credits in the bench's
``bank_sharing`` run (``runs/m13_grid_credits.rst``). Run t35 builds the
slice to its scan views and the top through its tree stage from a clean
build folder with make's settings; the tree stage writes its missed
insertion budget as a MISS line and goes on (``runs/t35_tree_budget_miss.rst``).
Its columns are the tree stage's after repair, on the slice's scan views,
then the global routes' after repair and the detailed route's markers.
