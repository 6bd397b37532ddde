===================================================
Runs r10 and r11: slice ECO with its detailed route
===================================================

``make slice-eco slice-final slice-views`` at six threads on the routed
database of run r08, with the ECO stage of run r09. Its purpose is to
finish the ECO whose detailed route r09 had stopped, and to take its
database through fill, GDS and views.

Detailed route of the ECO
=========================

A first try kept the wires of every net that the ECO had not touched, as
in r09. The detailed router took the guides of every net all the same
and routed them again over the old wires: its first pass reported
525,630 violations at 30% and 847,081 at 60%, and it was stopped. The
stage now clears every signal wire after the incremental global route
and keeps the guides, so the detailed route is a full one (50,912 nets).
It took 51 minutes and 22.6 GB, with seven passes::

    pass        0      1     2    3    4    5    6
    violations  11210  1261  692  32   2    2    0

Figures
=======

The stage's own extraction before and after the ECO (``eco.rpt``)::

    eco_in   FF  hold   wns     -3.3 ps  tns      -18.1 ps
    eco      2 slew drivers sized up
    eco      31 hold buffers at endpoints
    eco      drc markers 0
    eco_out  SS  setup  wns      3.4 ps  tns        0.0 ps
    eco_out  SS  hold   wns      4.7 ps  tns        0.0 ps
    eco_out  FF  setup  wns     75.8 ps  tns        0.0 ps
    eco_out  FF  hold   wns     -0.4 ps  tns       -0.4 ps
    eco_out  slew and capacitance violators:
    eco_hold_249412/A                     320.00  326.89   -6.89 (VIOLATED)

The eight slew pins of r08 are gone, and hold at FF moved from -3.3 ps
on 11 endpoints to -0.4 ps on one: ``grid_data_q[16]``, which the stage
had left without a buffer (1.2 ps of hold, 24.5 ps of setup, against the
25 ps the stage kept). The new route moved slews by a few percent, and
the net into one new hold buffer came out at 326.9 ps.

Run r11
=======

The stage's limits are set from r10: hold is mended up to 5 ps to spare
(3 ps before) where setup keeps 20 ps (25 ps before), and drivers are
sized against 300 ps of slew instead of the kit's 320 ps limit. r11 runs
the stage with these on the same database of r08, and the final stage
now reads the ECO's database by default (``SLICE_FINAL_FROM=eco``). Its
detailed route took 51 minutes and 23.2 GB in seven passes (11,204,
1,107, 769, 17, 1, 1 and 0 violations)::

    eco      4 slew drivers sized up
    eco      39 hold buffers at endpoints
    eco      drc markers 0
    eco_out  SS  setup  wns      5.1 ps  tns        0.0 ps
    eco_out  SS  hold   wns      5.4 ps  tns        0.0 ps
    eco_out  FF  setup  wns     75.6 ps  tns        0.0 ps
    eco_out  FF  hold   wns      2.3 ps  tns        0.0 ps
    eco_out  cells 49821  cell area 7622.7 um2

Hold now holds at both corners, and three pins of standard cells stand
over the 320 ps limit on the stage's extraction (367.7 ps at the input of
the hold buffer ``eco_hold_259413``, 347.2 and 345.6 ps on the net of
``_68060_``), each on a net whose new route came out longer, so a driver
sized against a target before the route can still end over the limit
after it. The final stage's
insertion reads 211.0 to 288.6 ps at SS, against 225 ps.

The stage's violator list of r11 also named 96 SRAM pins, because the
stage set the slice's design slew limit back to 320 ps before it, which
holds pins that the SRAM views leave free (the weight bank's unused write
data, tied low, at 563 ps). The stage now lifts the design limit there
instead, so that only Liberty's limits count, as in sign-off; the
database is the same. r11's views, GDS and netlist are the slice's
hand-off views from here on, and its whole sign-off run follows in
``runs/r11_slice_signoff.txt``.

A first whole sign-off run on r11 failed routing (14,323 minimum-area
markers on M2 among others, with the note that no wire held a patch) and
lvs (7 M2 shapes of the database missing from the GDS). The stage had
written its database after ``extract_parasitics``, which drops the
router's patches from every wire. The stage now writes the routed
database before its extraction, and r11's database taken at that point
was run through fill, GDS and views again; its whole run passes routing
and lvs and stays open on electrical alone (``runs/r11_slice_signoff.txt``).
