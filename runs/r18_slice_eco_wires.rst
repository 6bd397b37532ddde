====================================================================
Runs r18 and r18k: the slice built anew, and an ECO that keeps wires
====================================================================

Run r18 builds the slice from its RTL to GDS and views on the flow of
commit 86cba9f, at six threads, in an empty build folder. Run r18k takes
r18's routed database through the ECO with the untouched wires kept
(``ECO_CLEAR_ALL=0``), at four threads in a folder of its own, in three
attempts with the ECO of commit 118ae79 as it was built up. Figures are the stages' own extraction.

Run r18
=======

r18 repeats r17's figures to the tenth of a picosecond, both on the ECO's
input and after it, so the slice's flow up to its views is reproducible
from the committed files. The stage times are given in the following
table (175.5 minutes in all).

==================  =========  ==================  =========
Stage               Time (s)   Stage               Time (s)
==================  =========  ==================  =========
synthesis           56         clock tree          202
floorplan to PDN    96         global route        1,030
placement           183        detailed route      3,807
scan chains         87         ECO                 4,602
final, GDS, image   243        views               --
==================  =========  ==================  =========

The figures are given in the following table.

======================  ==========  ==========  ==========
Figure (ps)             ECO input   r18 final   r17 final
======================  ==========  ==========  ==========
Setup, SS               +7.6        +10.7       +10.7
Hold, SS                +2.5        +7.5        +7.5
Setup, FF               +83.9       +82.5       +82.5
Hold, FF                -2.7        +3.4        +3.4
======================  ==========  ==========  ==========

Cells 49,658, cell area 7,609.7 um2, 0 markers after the ECO's route, the
flops' insertion 221.3 to 289.9 ps. No sign-off run was made on r18.

Extraction and the router's patches
===================================

The ECOs extracted their input in the session that goes on to the
detailed route. On r18's routed database a DEF written after
``extract_parasitics`` differs from one written before it::

   before:  1,125,254 lines   957,146 NEW   77,720 RECT patches
   after:     386,903 lines   151,889 NEW      306 RECT patches

OpenRCX rewrites every wire it reads, and the router's patches go. A net
of three pins showed the same segments and vias as one path, without its
patch. Kept wires are then no longer whole, the likely cause of the 96
clock nets that t32's first ECO broke (DRT-0206) when it kept their wires. The
ECO's input extraction now runs in a subprocess (``flow/lib/extract.tcl``),
and its SPEF gives the same edits and the same ECO input figures as the
extraction in the session (r18k against r18).

A routed database read again
============================

``drt::check_drc`` on r18's route stage output, untouched and read in a
session of its own, reports 456 markers, where the route stage that wrote
it reported 0::

   Lef58EolKeepOut 315   Metal Spacing 77   Corner Spacing 32
   Lef58SpacingEndOfLine 28   Min Width 4

They are spread over the die (up to 20 in one 5 um square). Sign-off's drc
passed r17's layout, whose figures r18 repeats. These markers were not
compared with sign-off's deck shape by shape.

Run r18k
========

The ECO made r18's nine edits (five slew drivers and four setup drivers
sized up, two clock buffers sized up, six hold buffers removed) and
destroyed the wires of the 28 nets on changed cells only.

- In the first attempt the router's first pass reported DRT-1231, a pin
  without an access point on an untouched net (``u_wgt_wr.pack_1[18]/SE``),
  at 40%. The attempt was stopped by hand for memory, beside r18's own
  ECO. The ECO now destroys the wires of such pins' nets and routes again
  (``eco_detailed_route``).
- In the second attempt the first detailed route stopped on that pin, its
  net's wire was destroyed, and the second ran all 64 iterations in 62
  minutes: 653 markers after the first pass, then 173 from the fourth
  iteration on, each later iteration taking no time. The stage stopped on
  the 173 markers (Metal
  Spacing 122, Short 25, Lef58EolKeepOut 21, Lef58SpacingEndOfLine 4,
  Lef58CutSpacingTable 1; 88 of their shapes on VDD or VSS), at places of
  the die that no edit touched, as the 456 markers of the database read
  again are.
- A third attempt also cleared every wire within 0.2 um of a changed cell
  on M1 to M3 (166 more, ``clear_wires_over``). Its first pass read 349
  markers at 40% and stopped on the same pin; it was stopped for memory at
  the start of its second attempt.

The router leaves markers on kept wires alone, so an ECO that keeps wires
needs the markers of the database read again cleared first, for example
the nets of ``drt::check_drc``'s markers destroyed at the ECO's start. That
was not tried. Both levels keep ``ECO_CLEAR_ALL=1``, under which r18's ECO
ended with 0 markers.

Run r18e
========

r18's ECO, final stage and views again on the flow of commit a5629e4,
whose ECO extracts its input in a session of its own
(``flow/lib/extract.tcl``) and keeps ``ECO_CLEAR_ALL=1``; ``make
slice-final slice-views THREADS=6`` from r18's routed database in a copy
of its build folder, 80.7 minutes. The ECO's report equals r18's line for
line (one line worded anew: 50,796 signal wires cleared), and the final
DEF, the netlist, the abstract LEF and the three Liberty views are equal
to r18's byte for byte (``cmp``), so the top's inputs from the slice are
unchanged. The GDS and the databases differ in their bytes; they were
not compared further.
