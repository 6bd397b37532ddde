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

The first attempt kept the clock nets' wires through the ECO's
clear-all route (commit 455db9a) and stopped at the end of its detailed
route: 96 clock nets broken, all kept ones (DRT-0206, checkConnectivity;
``logs/11_eco_first.log``). The ECO's input extraction drops the
router's patches from the wires it reads, the likely cause; the ECO
clears every wire again (commit 9d5638b). The second attempt
(``reports/eco.rpt``)::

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

