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
