=============================================
Run t13: first routed top, GDS and sign-off
=============================================

``make top-final`` at twelve threads on the clock tree database of run
t09 (``TOP_OUT`` in a folder of its own), with the route stage of the
committed flow and its first-pass settings, which are now the flow's
defaults: ten congestion iterations of global routing
(``TOP_GRT_ITERATIONS=10``), detailed routing over the overflow that is
left (``TOP_ROUTE_MAX_OVERFLOW``), no repair after global routing
(``TOP_GRT_REPAIR=0``), eight passes of detailed routing after the first
(``TOP_DRT_END_ITER=8``) and the markers then standing
(``TOP_ROUTE_MAX_MARKERS``). The top reads the views of the routed slice
of run r08 (same outline and pins as r07's, under which the tree was
built), and the GDS merges r08's slice GDS. Its purpose is the first
layout of the whole block, however dirty, and a whole sign-off run on
it.

Global route
============

After ten iterations (8 min), 10,178 overflow and 1.24 m of wire, with
timing on the global routes::

    groute   SS  setup  wns   -409.1 ps  tns   -74115.4 ps
    groute   SS  hold   wns   -162.4 ps  tns   -13521.8 ps
    groute   FF  setup  wns   -169.4 ps  tns    -3108.9 ps
    groute   FF  hold   wns   -275.4 ps  tns  -100327.1 ps
    groute   overflow 10178

The overflow is local: all of it lies in the south row, 20 to 60 um below
the spine, in and beside two channels (x 350 to 400 um, 4,399 overflow,
and x 500 to 600 um, 5,687), mostly vertical and on gcells of zero
capacity. A count of the placed cells by position (tree database of run
t09) shows why: the placer put the top's logic into the channels of the
south row, about 5,000 cells in the channel between slices 1 and 2 and
4,800 in the one between slices 2 and 3 (power control's multipliers,
lane output stages and the scatter), against 300 to 1,700 in the other
channels. The spine repeaters of the route stage connect them. So the
channels hold logic as well as the ~300 slice pins each, and the routes
of that logic leave the channel over the slices, where only M7 runs.

Detailed route
==============

Nine passes, 1 h 45 min, 20.3 GB at most::

    pass      0       1      2      3      4      5      6      7      8
    markers   41,867  7,713  5,138  2,178  1,943  1,719  1,513  1,449  1,392

1,392 markers stand (1,022 shorts, 120 cut spacing, 103 end-of-line
keep-out, 84 metal spacing; 603 on M6, 233 on M7), all of them in the
same two places: 824 at x 500 to 600 um and 473 at x 350 to 400 um, y 150
to 250 um. Wire length is 1.12 m.

Cause and fixes for the next route
==================================

The markers, the overflow and the setup misses of the tree stage come
from one cause: the top's logic is placed in the south channels. Fixes,
to be judged at placement and global route:

- keep the channels for the slices' pins and their port buffers: a
  placement blockage over each channel except a band at the pins, so
  that power control and the lane stages stay in the spine;
- give the spine the area that its 8,600 um2 of cells need at the
  placement density, or move the power reduction's multipliers into
  the east strip;
- then global routing to zero overflow and repair after it
  (``TOP_GRT_REPAIR=1``).

Fill, extraction and GDS
========================

The final stage placed 2,996,853 filler cells (the top's rows outside the
slices), wrote the database, DEF and netlist, extracted the routed
layout (61,486 nets) and timed it at SS and FF::

    final    SS  setup  wns   -497.1 ps  tns   -69923.2 ps
    final    SS  hold   wns   -175.3 ps  tns   -24370.3 ps
    final    FF  setup  wns   -121.2 ps  tns    -2093.0 ps
    final    FF  hold   wns   -292.8 ps  tns  -110343.5 ps
    final    cells 60299  cell area 8598.5 um2
    final    insertion at 8 block pins  min 633.3  mean 659.4  max 684.0 ps  spread 50.6 ps  budget 370 ps  FAIL
    final    insertion at 8570 flops  min 646.2  mean 938.6  max 1179.9 ps  spread 533.8 ps

The clock trunk reached the slice pins at 412 to 413 ps after the tree
stage (run t09); routed, it takes 633 to 684 ps. This trial dropped every
non-default rule before global routing, the trunk's too, and the trunk's
nets cross the same congested channel mouths, so its wires are narrow
and long. Hold at FF (-292.8 ps) follows from the spread of the top's own
flops (646 to 1,180 ps), and no repair ran after global routing.

The stage then stopped on its own check of the extraction: 24 drivers
without parasitics. All 24 are input ports that drive nothing
(lyr_tdata and wgt_tdata bits 12 to 15 of each 16-bit field, which the
block does not read), and the check counted the input port itself as a
load. The check now counts only output ports as loads of a net; with
that correction it reads 0 on this layout (see below). The GDS merge
(50 s, 401 MB, the eight slices from run r08's GDS) and the layout
picture were then run from the stage's outputs by the commands of the
same recipe.

Correction checked on the same layout: with the counting fixed, the
stage's check on this extraction passes ("extracted parasitics on every
loaded driver"), and with no parasitics read it fails on 61,460 drivers.

Whole sign-off run
==================

``signoff run signoff/bf_top.toml -j 11`` on this layout, both modes
(func and shift), with the slice's whole run of r08 beside it. Excerpt
in ``runs/t13_top_signoff.txt``. Pass: lock, size, structure (with the
24 padding inputs listed as unread), bench, equiv, design, coverage,
gatesim, rtl, placement, grid, macros, parasitics, corners, power,
constrained, exceptions, sdc, goals. Listed misses:

- drc: 16 of 19 items in the 797 sampled windows of 3,984 (M7 and M6
  width and bends, spacing on M1 to M7); every place that the report
  names lies in the middle channels;
- lvs: 41 shorts, VDD to VSS among them; opens, ports and wells pass;
- slack: setup -497.1 ps at SS (969 of 20,015 endpoints), hold
  -292.8 ps at FF (1,944), output hold and pulse width on a few
  endpoints, in both modes;
- clocks: port registers up to 254 ps from the mean arrival against
  47 ps;
- electrical: 769 pins over the 320 ps slew limit at SS (worst 1,636 ps
  at a spine repeater's input), 2 over their capacitance limit;
- ir: static drop VDD 42.6%, VSS 19.8%, VDDA 1.03% against 1%;
- routing: 31 of 34 items, 1,419 violations of the router's rules, all
  but 2 in the two middle channels;
- levels: the slice's whole run said FAIL (record, see runs/r08);
- record: no rows of the top yet in runs/signoff.csv; they were written
  from this run afterwards (``scripts/record_signoff.py``);
- mutants: 25 of 30 in the draw over all modules, as before.

It also failed crossings: the entries had named the shadow registers
without their output bus, three synchronisers lacked the core reset as
``gated_by``, and the scan paths had no entry. The corrected entries
pass 13 of 13 on the same netlist (``signoff run --only crossings``,
151 s).

The project's own checks on these layouts (``make own-checks``, each
read from this run's netlists and parasitics and the slice's): scan
shift of all 28 chains (71,019 flops) and the four-state simulation of
both final netlists pass, VDDA drop at 6 mA reads 1.10 mV, SLVT share
8.8%; flat timing fails (func setup -594.1 ps at SS, hold -292.8 ps at
FF; shift hold -535.0 ps at SS) and flat clock insertion fails (650 to
701 ps at the slice pins, 1,179.9 ps to the latest flop).
