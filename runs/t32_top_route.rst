=======================================================
Runs t32e and t33: the top with its return lines placed
=======================================================

Run t32 built the top anew on the flow of commit aea4fc0 (the PLL's M8
straps, the bus stages and the return lines placed by design) to the
global route; its figures there are in ``runs/t31_top_route.rst``. This
record takes it on: run t32e is t32's global-routed database through the
detailed route, the ECO and the final stage on the flow of commits
455db9a to 9d5638b (the stages to the global route keep t32's
snapshot, whose tree stage clusters clock nets left with over twice the
cluster size of registers; the current flow clusters those over the
cluster size). Run t33 is t32's placement and scan chains with the tree
stage of commit 455db9a.

Build folders: ``build/work/top_t32/out`` (t32e) and
``build/work/top_t33/out`` (t33), four threads to the global route (t32:
two), ten in the detailed route and the ECO. Figures below are from the
stages' reports (``reports/*.rpt``) unless named otherwise.

t32e: detailed route
====================

``make top-route``: 0 markers after the detailed route, 4,247 s at ten
threads. The stage's own report and log were overwritten when a
mistaken restart of the stage (another thread count, hence another
stamp) was stopped within a minute; ``route.odb`` is the finished
stage's (12:55), and its figure of 0 markers was read from its log
before. The ECO's first extraction of it::

   eco_in   SS setup -22.4 (TNS -0.36 ns)   SS hold +11.3
            FF setup +126.0                  FF hold -26.0 ps (TNS -1.12 ns)

(t31b, extracted: -149.7 ps, TNS -4.63 ns, FF hold -15.5 ps), the best
extracted top so far.

t32e: ECO
=========

Three attempts. The first kept the clock nets' wires through the ECO's
clear-all route (commit 455db9a) and stopped at the end of its detailed
route: 96 clock nets broken, all kept ones (DRT-0206, checkConnectivity;
``logs/11_eco_first.log``). The ECO's input extraction drops the
router's patches from the wires it reads, the likely cause; the ECO
clears every wire again (commit 9d5638b). The second attempt
(``reports/eco_second.rpt``)::

   eco      792 slew drivers sized up
   eco_rep  258 repeaters on long signal nets with loads over the slew target
   eco_leaf 3 clock nets, 4 buffers; eco_cslew 7 clock nets, 26 buffers
   eco_bal  groups: largest offset 67.7 ps (reported only); shift trees: 0 cells moved
            (register tree +155.0 ps after the core tree, reference tree +70.3 ps)
   eco_port 616 port registers, largest offset 30.2 ps, 49 delayed by 4 stages
   eco_shift 807 shift endpoints under 5 ps, 769 mended with 6,700 buffers
   eco      213 hold buffers at endpoints; 0 buffered up their paths
   eco      8,574 cells new or changed; drc markers 0
   eco_out  SS setup -46.6 (TNS -0.29 ns)   SS hold +8.8
            FF setup +110.2                  FF hold -20.0 ps (TNS -0.27 ns)
            73,063 cells, 9,528.2 um2; 84 pins over the slew limit (eco_in: 268)

The ECO lowered TNS at SS and FF hold but worsened the worst setup path by
24 ps, which it does not time between its edits and its new route; the
paths were not read in this run. The worst slew pins after it are on
``cfg_tree_clk``'s leaf of 34 registers (the ECO's clock pin buffers
there at up to 1.30 ns, the net left by t32's tree stage, which clustered
only nets over twice the cluster size), on that tree's fanout buffers
(1.0 ns) and at the inputs of three of the new repeaters (0.70 to
1.24 ns), where halfway is still too far from the driver.

Its final stage stopped on its own check: 192 drivers without extracted
parasitics, every one of them a new repeater
(``logs/12_final_second.log``). The repeaters had gone in ahead of the
ECO's incremental global route, which therefore gave their nets no
guides, and the detailed route left them without wires. Its figures,
read with those 192 nets unannotated and so not to be kept, were setup
-59.4 ps at SS (TNS -1.80 ns) and FF hold -18.4 ps, the slice pins at
464.3 to 521.6 ps and the flops at 666.9 to 768.1 ps (spread 101.2 ps;
t31be: 675.9 to 837.7 ps). The repeaters now go in inside the
incremental global route (commit 8f536df). The third attempt, on the ECO
of that commit, made the same edits (``reports/eco.rpt``)::

   eco      792 slew drivers sized up; 258 repeaters; 26 clock pin buffers
   eco_port 49 port registers delayed by 4 stages
   eco_shift 807 shift endpoints under 5 ps, 769 mended with 6,700 buffers
   eco      213 hold buffers at endpoints; 8,574 cells new or changed; drc markers 0
   eco_out  SS setup -57.7 (TNS -1.09 ns)   SS hold +14.3
            FF setup +106.2                  FF hold -15.8 ps (TNS -0.09 ns)
            73,063 cells, 9,528.2 um2; 80 pins over the slew limit

Against its input (-22.4 ps, TNS -0.36 ns; FF hold -26.0 ps) the ECO
mended hold and worsened setup by 35 ps (TNS by 0.73 ns), as on t31be.
It times its edits on the input extraction and routes every wire anew
afterwards; which of the two moved the paths was not read in this run.

Final stage (t32e, from the ECO; ``reports/final.rpt``)::

   final    SS setup -68.2 (TNS -2.93 ns)   SS hold +23.0
            FF setup +100.5                  FF hold -10.9 (TNS -0.06 ns)
   final    insertion at 8 slice pins 455.7 to 510.4 ps (budget 370 ps)
   final    insertion at 8570 flops 658.1 to 766.1 ps, spread 108.0 ps
   final    73,063 cells, 9,528.2 um2; unannotated drivers 0
            layout picture doc/images/bf_top_route.png

(t31be: -171.7 ps, -34.2 ps; slice pins 525.5 to 547.9 ps, flops 675.9
to 837.7 ps). Sign-off's partial run (parasitics, slack, clocks,
electrical, crossings) and its ir on t32e were started after the final
stage; their figures are not in this record.

t33: tree stage and global routes
=================================

t33 takes t32's placement and scan chains (``place.odb``, ``scan.odb``)
and the tree stage of commit 455db9a: clock nets left with over the
cluster size of registers get the fanout tree, whose levels group
buffers that stand apart within twice the diameter (design review
F14)::

   tree stage   clknet_1_0__leaf_cfg_tree_clk: 35 registers, 22 buffers below it
                clknet_1_1__leaf_cfg_tree_clk: 213 registers, 46 buffers (t32: 44)
   after repair SS setup -42.4   SS hold -101.6   FF hold -102.6 ps (t32: -42.4, -101.6, -173.4)
   shift session  register tree 589.0 -> 867.2 ps at SS with 15 delay cells
                  (t32: 638.2 -> 842.4 ps with 11), core tree 839.7 ps

   global routes after repair (7,959 s at 4 threads; t32: 10,376 s at 2)
                SS setup -34.5 (TNS -1.32 ns)  SS hold -9.3 (TNS -0.01 ns)
                FF setup +122.8                FF hold -56.9 (TNS -0.54 ns)
                63,554 cells, 8,808.6 um2, overflow 0
                (t32: -42.2 (-1.74), +8.1, +115.7, -50.8 (-0.39) ps; 65,281 cells, 8,933.4 um2)
   shift trees  register tree +31.5 ps after the core tree (t32: +180.3 ps), reference tree +31.9 ps

The register tree now stands near the core tree in shift mode on the
global routes, which the tree stage's balance had not achieved before
(F14). The hold misses left at FF are lane port registers fed by
``lane*_tready`` with too little setup at SS for a buffer (the worst
-57.0 ps, 8.6 ps of setup), the same class as t32's and t31be's.
t33's detailed route, at six threads beside t32e's ECO: 0 markers,
4,635 s. Its ECO on the flow of commit 8f536df was started after
t32e's.

