=============================================
Bananaquit-BF specification
=============================================

1 Design
========

Bananaquit-BF is the downlink beamformer of one 60 MHz carrier of a 32T32R
radio unit. For each 30 kHz symbol (162 PRBs, 1,944 subcarriers) it takes up
to eight user layers, scales each layer by its gain, multiplies every
subcarrier by a 32 x 8 precoding matrix and sends 32 antenna samples per
subcarrier to the IFFT array. Before each slot it runs up to eight power
passes that cut the gain of users that overload an antenna.

The block is built in ASAP7 at 1.0625 GHz as one top level (``bf_top``)
with eight copies of one hardened partition (``bf_slice``, instances
``u_slice0`` to ``u_slice7``), 72 SRAMs and the clocking team's
fractional-N PLL (``fracn_pll``, instance ``u_pll``). The ports, registers
and the arithmetic are specified in the interface document
(Bananaquit-BF interface). This document specifies the implementation.

2 Top level
===========

2.1 Units
---------

The top level contains the following units.

==============  ==============================================================
Unit            Function
==============  ==============================================================
``lyr_in``      layer stream input, framing, slot starts, symbol hold
``scatter``     layer gain, packing into grid words, grid bus to the slices
``wgt_dist``    weight stream input, weight bus to the slices, set state
``power_ctl``   power passes: energy sums, overload test, gain cuts
``lane_out``    eight output lane pipelines with skid buffers
``reg_port``    register file, configuration copy and status mirror
``pll_ctl``     PLL divider and enable on ``ref_clk``, lock synchronisers,
                core reset
``clock_mux``   ``scan_clk`` in place of the functional clock in test
==============  ==============================================================

2.2 Set and slot state
----------------------

The top keeps the state of the two weight halves of every slice. A set is
loaded into the half that is not in use. After its last beat the set waits
until all eight slices report it written (``set_done``) and its
configuration copy has been acknowledged. The passes then run, and the set
is ready. At a slot start the ready set with the slot's number is
installed: its half becomes the half in use and its gains go to the
scatter. The previous half is free once every symbol tagged with it has
been computed.

Each symbol is tagged, when its ``tlast`` beat passes ``lyr_in``, with the
half in use. The tag travels with the symbol end event to every slice, so a
slice that received no grid word in a symbol still computes it with the
right weights, and the half is freed on time.

``lyr_in`` tracks the symbol being computed. It sets a pending flag for
each slice when it releases a symbol end, and clears it on that slice's
``sym_done`` pulse. A ``tlast`` beat is held while any flag is set.

3 Slice
=======

3.1 Ports
---------

The slice ports are listed in the following table. Every input is
registered inside the slice and every output leaves from a register.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low
``slice_id``       in     3      slice index, tied at the top
``scan_en``        in     1      scan shift enable, also the clock gates' test
                                 enable
``scan_in``        in     3      scan chain inputs
``scan_out``       out    3      scan chain outputs
``grid_valid``     in     1      grid bus entry valid
``grid_end``       in     1      entry is a symbol end event, not a word
``grid_addr``      in     10     word address, {layer[2:0], quad[6:0]}
``grid_data``      in     128    four subcarriers, each {Q[15:0], I[15:0]},
                                 lowest subcarrier in [31:0]
``grid_tag``       in     1      weight half of the symbol, with
                                 ``grid_end``
``grid_credit``    out    1      one pulse for each write buffer entry freed
``wgt_valid``      in     1      weight bus entry valid
``wgt_start``      in     1      first weight of a set for this slice
``wgt_half``       in     1      weight half to load, with ``wgt_start``
``wgt_data``       in     24     one weight, {Q[11:0], I[11:0]}
``wgt_credit``     out    1      one pulse for each weight buffer entry freed
``set_done``       out    1      all weights and energies of the set written;
                                 low from ``wgt_start`` on
``pass_start``     in     1      one-cycle pulse: stream the energies
``energy_valid``   out    1      energy word valid, 128 cycles in a row
``energy_data``    out    64     two entries, {E[a][l+1], E[a][l]}, l even
``sym_done``       out    1      one-cycle pulse: a symbol's reads of the
                                 grid and weights have ended
``lane_valid``     out    1      output sample valid
``lane_ready``     in     1      output sample accepted
``lane_data``      out    48     sample in the lane format
``lane_last``      out    1      last sample of the symbol
=================  =====  =====  ==============================================

The grid and weight buses are credit controlled. The top starts with
``GRID_CREDITS`` (8) grid credits and ``WGT_CREDITS`` (8) weight credits
for each slice, spends one for each entry it sends to the slice and regains
one with each credit pulse. A symbol end event goes to all eight slices at
once and spends a credit of each. Entries reach a slice in the order sent.

The top drives the slice by the following rules, and the slice is
specified for inputs that keep them.

- In a symbol the top sends the slice all three words of each of its
  layer and PRB pairs that the layer stream carries, then the symbol end
  event, which hands the half just written to the compute.
- The next symbol end event follows only after the slice's ``sym_done``
  for the previous one.
- ``wgt_start`` is sent only for the half that no symbol still to be
  computed uses, and only while no energy stream runs.
- ``pass_start`` is sent only while ``set_done`` is high and the previous
  energy stream has ended.

The energy stream has no back pressure. After ``pass_start`` the slice
sends its 128 energy words, word m = 4a + l/2 holding E[a][l] for the two
layers of the pair, in ascending m on consecutive cycles, starting a fixed
number of cycles after the pulse, the same in every slice.

The output lane is valid/ready. ``lane_data`` may change only after a
transfer.

3.2 Units
---------

The slice contains the following units.

==============  ==============================================================
Unit            Function
==============  ==============================================================
``grid_wr``     write buffer of grid words and symbol ends, valid bits per
                layer and PRB, half being filled
``grid_mem``    five ``sram_256x128`` banks
``wgt_wr``      weight buffer, packing of four weights into a word, energy
                accumulation, set completion
``wgt_mem``     three ``sram_256x128`` banks
``energy``      ``rf_128x64`` energy store, read-modify-write and the
                energy stream
``mac``         x registers, weight reads, the ``LANES`` complex
                multiply-accumulate lanes, rounding and saturation
``lane_fmt``    output sample format and a 16-entry FIFO
``slice_ctl``   symbol ping-pong, compute start, bank arbitration
==============  ==============================================================

3.3 Memories and addresses
--------------------------

Grid word i of half h (i = layer x 66 + quad) lies at linear address
G = 528 h + i, in bank G / 256 at row G mod 256. Bank 2 holds the end of
half 0 and the start of half 1.

Weight word j of local group q in half h lies at linear address
G = 384 h + 64 q + j, in bank G / 256 at row G mod 256. Bank 1 holds the end
of half 0 and the start of half 1.

Weight word j holds four weights in stream order, weight 4j + k at bits
[24k+23:24k], that is w[a = j / 2][l = 4 (j mod 2) + k].

Compute reads have priority on every bank. Writes wait in the write
buffers, and the credit loop covers the wait.

A valid bit per layer and local PRB (8 x 22) of each grid half is set when
a word of the pair is written and cleared when the half's computation ends.
A cleared bit makes the subcarrier's element of that layer read as zero.

3.4 Multiply-accumulate
-----------------------

For each subcarrier the slice loads the eight scaled layer elements into a
double-buffered x register (eight grid reads) while the previous subcarrier
is computed. The weights of the subcarrier's group are read one word a
cycle in stream order (weight s = 8a + l). With four lanes, lane k takes
weight 4j + k of word j, and antenna a = j / 2 completes every second cycle,
so a subcarrier takes 64 cycles. With three lanes a gearbox hands out
three weights a cycle in stream order, the products are summed into one
of two accumulators by the parity of their antenna, and a subcarrier takes
86 cycles. An antenna's sum is rounded and saturated as in the interface
document and written to ``lane_fmt``. Compute reads stall while the FIFO
cannot take every sample in flight.

3.5 Energy
----------

Weights arrive in the order antenna, layer within each group, so the two
weights of one energy word arrive on neighbouring beats. The slice adds
n(g) x (wI^2 + wQ^2) for both into the word by one read-modify-write of the
register file. The first group of a set is written without a read, so no
clear pass is needed. ``set_done`` rises once the last weight word and the
last energy word are written.

4 Clocks, resets and modes
==========================

``ref_clk`` (122.88 MHz) feeds ``u_pll``, whose ``CLK_OUT`` is ``core_clk``
(941.18 ps). ``cfg_clk`` and ``scan_clk`` are 100 MHz. All clocks are
mutually asynchronous. In ``shift`` mode ``scan_mode`` and ``scan_en`` are
high, and every register, in all three domains, is clocked by ``scan_clk``
through a ``clock_mux`` ahead of its tree.

The core reset is asserted while ``rst_n`` is low or the PLL is unlocked,
and released after two core clock edges. Every flop has a synchronous
reset, or none, because the ASAP7 scan flop has no asynchronous one.

Crossings between the core and ``cfg_clk`` use a request/acknowledge pair
of two-flop synchronisers. For a configuration copy the core raises a
request, ``cfg_clk`` captures a shadow of the registers and holds it until
the request falls, and the core samples the shadow once it sees the
acknowledge. The status mirror runs the same loop in the other direction
without pause. The PLL divider and enable reach ``ref_clk`` the same way.
``LOCK`` is asynchronous and is synchronised into both domains.

5 Memories
==========

5.1 Macros
----------

Every memory is a macro of the kit's fakeram set behind a wrapper of its
own, which registers the read data once outside the macro. The two macros
are given in the following table.

======================  ==============  ================  =============  ==========
Macro                   Ports           Wrapper           Size (um)      Area (um2)
======================  ==============  ================  =============  ==========
``fakeram_256x128``     1RW, no mask    ``sram_256x128``  16.72 x 84.00  1,404.5
``fakeregfile_128x64``  1R1W, bit mask  ``rf_128x64``     8.36 x 33.60   280.9
======================  ==============  ================  =============  ==========

Each slice contains nine macros and the block 72, used as in the following
table. The addresses are those of section 3.3.

=======  ======================  =====  =====  ===========  ==================
Use      Macro                   Slice  Block  Words used   Contents
=======  ======================  =====  =====  ===========  ==================
Grid     ``fakeram_256x128``     5      40     1,056/1,280  two symbol halves
                                                            of 528 words
Weights  ``fakeram_256x128``     3      24     768/768      two slot halves of
                                                            384 words, 96 of
                                                            128 bits used
Energy   ``fakeregfile_128x64``  1      8      128/128      E[a][l], two
                                                            32-bit entries a
                                                            word
=======  ======================  =====  =====  ===========  ==================

The register file is always written a whole word at a time, so its wrapper
ties the write mask high. The kit ships no simulation model with the
register file's LEF pins, so the project's own model is used.

5.2 Timing
----------

The kit's Liberty views of both macros hold one typical corner (0.7 V,
25 C) with constant tables. Sign-off times them at every corner with a 10%
derate. Their arcs are given in the following table.

================================  ===========  =============
Arc                               Typical      With derate
================================  ===========  =============
Clock to read data                218 ps       240 ps
Setup of address, data, enables   50 ps        55 ps
Hold of address, data, enables    50 ps        55 ps
Read data slew, 5 to 500 fF       9 to 227 ps  --
================================  ===========  =============

The read delay does not change with the load, so the view understates a
long read data wire. The read data register is therefore placed in the
logic column that faces the macro's pins (section 6.2). The 50 ps hold is
longer than the clock-to-output of the kit's flop at FF (about 40 ps), so
hold buffers are expected on the macro inputs.

Every SRAM timing figure in this document is an estimate from these views,
and so is every measured figure of section 11 that includes an SRAM path.

5.3 Power
---------

For power and IR the specification counts 3 mW for each 256x128 macro and
1 mW for each 128x64 macro. The resulting estimates are given in the
following table. The measured power of the workload run is given in
section 11.6.

==========================  =====  =========  ==========
Item                        Count  Each (mW)  Total (mW)
==========================  =====  =========  ==========
``fakeram_256x128``         8      3          24
``fakeregfile_128x64``      1      1          1
Macros of one slice                           25
Macros of the block         72                200
==========================  =====  =========  ==========

6 Floorplan
===========

The floorplan was first drawn from an estimate of 27,000 cells a slice
(4,700 um2) and 16,000 for the top's own logic. With ``LANES`` at 3, the
setting nearest that estimate, the slice synthesises to about 39,700 cells
and the top's own logic to about 39,800, of which about 8,600 are flops,
most of them bus stages along the spine. The block then holds about
357,000 cells before the clock trees and repair. The function is the
specification's, with nothing padded or cut, so these counts replace the
estimates as the planned size. The measured counts are given in section
11.5.

At RTL freeze the outline became a goal on die area, derived from the
planned size as in the following table. Each bound leaves about 1% over
the outline for rounding to the track and row grid, and sign-off checks it
against the die area of the layout.

==========  ==========================  ============  ==================
Level       Outline                     Die area      Goal
==========  ==========================  ============  ==================
bf_slice    172.7 x 207.9 um            35,903 um2    at most 36,300 um2
bf_top      828.2 x 515.7 um (1.61:1)   427,102 um2   at most 432,000 um2
==========  ==========================  ============  ==================

The slice outline follows from its cells and nine memories at 52%
utilization (section 6.1). The block outline follows from two rows of four
slices with 12 um channels, the 85 um spine and the 90 um east strip
(section 6.3), which is about 1.6:1 as the specification asks.

6.1 Slice outline
-----------------

The slice's height is set by the two SRAM tiers and the band between them
(section 6.2). Its width is derived from the synthesised netlist so that
the cells, with 20% added for scan, the clock tree and repair, and the
macros fill 52% of the core. Utilization counts cells and macros over the
core. The plan's estimate and the routed slice are compared in the
following table.

======================================  ==============  ==============
Item                                    Plan (um2)      Run r11 (um2)
======================================  ==============  ==============
Eight 256x128 macros                    11,236          11,236
One 128x64 macro                        281             281
Standard cells and taps                 4,700           7,768
Cells and macros                        16,217          19,285
Core                                    31,312          35,493
                                        (152 x 206 um)  (171.6 x
                                                        206.8 um)
Utilization                             51.8%           54.3%
======================================  ==============  ==============

The routed figures are those of the project's utilization check on the
slice of run r11, whose tolerance is 52 +- 3%. The placed slice measured
51.7% (run r06).

6.2 Slice placement
-------------------

The SRAMs stand in two tiers of 84 um, one at the south edge and one at the
north edge, with a logic band of 38 um between them in the plan, which
makes the slice 84 + 38 + 84 = 206 um tall. The band holds the energy
register file (33.6 um tall) in R0, at the west edge of the east pair, with
its pins facing the middle column. A band as tall as the register file
makes the macro overlap a tier (Bananaquit-BF design review, case R7). The
flow puts both tiers on the macro row pitch, so the routed slice of run
r11 has its tiers at y 2.2 to 86.2 um and 123.1 to 207.1 um, a band of
36.96 um and a die 207.9 um tall. The register file stands at y 88.6 to
122.2 um, clear of both tiers.

Each tier holds two back-to-back pairs of 256x128 macros. In each pair the
left macro is placed in R0 with its pins west and the right macro in MY with
its pins east, so every pin edge faces a logic column. The columns and pairs
are given in the following table, from west to east, as planned and as
placed in run r11. The flow widens the three logic columns in the plan's
proportion of 21, 43 and 21 to the derived width.

==============  ==========  ==========  ===============  ===================================
Region          Plan (um)   r11 (um)    x in r11 (um)    Contents
==============  ==========  ==========  ===============  ===================================
West column     21.0        26.4        0 to 26.4        input registers, access to two
                                                         grid banks
West pair       33.4        33.4        26.4 to 59.9     per tier, one grid bank facing
                                                         west and one bank facing the middle
Middle column   43.0        52.9        59.9 to 112.8    ``mac`` lanes, access to three
                                                         weight banks and one grid bank
East pair       33.4        33.4        112.8 to 146.3   per tier, one bank facing the
                                                         middle and one grid bank facing
                                                         east
East column     21.1        26.4        146.3 to 172.7   output registers, ``lane_fmt``,
                                                         access to two grid banks
==============  ==========  ==========  ===============  ===================================

In the plan the widths add up to 21 + 2 x 16.72 + 43 + 2 x 16.72 + 21 =
151.88 um. The three weight banks and grid bank 2, which both grid halves use, face the
middle column, because the MAC lanes read a weight word every cycle. Grid
banks 0 and 1 face the west column and banks 3 and 4 the east column.

Both slice rows use the slice in R0 and reach it from the spine through the
channels. The pins are placed as in the following table, centred on
mid-height, so a pin is 103 um from the spine edge in either row.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
West   ``clk``, ``rst_n``, ``slice_id``, ``scan_en``, ``scan_in``,
       ``grid_*`` inputs, ``wgt_*`` inputs, ``pass_start``, ``lane_ready``
East   ``grid_credit``, ``wgt_credit``, ``set_done``, ``energy_*``,
       ``sym_done``, ``lane_valid``, ``lane_data``, ``lane_last``,
       ``scan_out``
=====  ==================================================================

Routing inside the slice uses M1 to M6. The slice's power pins are its M6
straps.

6.3 Top outline
---------------

The die is 828.2 x 515.7 um (1.61:1). The slices stand in two rows of four
in R0, with 11.8 um channels between them, a 12 um west margin and an
85.9 um spine between the rows. ``u_slice0`` to ``u_slice3`` stand in the
south row from west to east, and ``u_slice4`` to ``u_slice7`` in the north
row. The plan's 152 x 206 um slice with a 45 um spine gave 746 x 469 um.
The routed slice is 172.7 x 207.9 um, which with that spine gives
828.2 x 476.8 um (1.74:1), so the spine was made taller. The extra height
also gives the top's logic room in the spine, which keeps it out of the
channels. The east-west build-up is given in the following table.

====================  ==========  ==============
Region                Width (um)  x (um)
====================  ==========  ==============
West margin           12.1        0 to 12.1
Slice column 0        172.7       12.1 to 184.8
Channel               11.8        184.8 to 196.6
Slice column 1        172.7       196.6 to 369.3
Channel               11.8        369.3 to 381.0
Slice column 2        172.7       381.0 to 553.7
Channel               11.8        553.7 to 565.5
Slice column 3        172.7       565.5 to 738.2
East strip            90.0        738.2 to 828.2
====================  ==========  ==============

The north-south build-up is given in the following table. The south margin
carries the south pins east and west, because the top has no east-west
routing layer over the slices.

====================  ===========  ==============
Region                Height (um)  y (um)
====================  ===========  ==============
South margin          13.0         0 to 13.0
South slice row       207.9        13.0 to 220.9
Spine                 85.9         220.9 to 306.7
North slice row       207.9        306.7 to 514.6
North margin          1.1          514.6 to 515.7
====================  ===========  ==============

The top routes signals on M1 to M7, and M8 and M9 carry power. Over a slice
the top has only M7, which runs north to south, so the spine is the only
east-west path. The grid and weight buses, the energy streams and all eight
lanes run in it. The spine offers 1,788 tracks on M4 and 1,341 on M6.
Counting one grid bus (140 bits) and one weight bus (27 bits) along the
spine, the eight lanes (51 bits each), four energy streams (65 bits each)
and the credit, done and start lines, about 870 signals would cross the
spine even if all of them crossed at one place. That is about a quarter of
the M4 and M6 tracks (estimate).

During global placement, hard blockages cover the west margin and each
channel except a band 4 um beyond the slice pins (82.8 to 125.0 um above
the slice's base), and the south margin under each slice of the south row.
The placer otherwise pulls the top's logic toward the slice pins, and the
nets of cells in a channel or under a slice reach the spine only through
the channels. The blockages are removed before legalisation, so that
repair buffers and the clock trunk's taps can use the channels.

The units of the top are placed along the data flow. The scatter and
``wgt_dist`` sit at the west end of the spine next to the ``lyr_*`` and
``wgt_*`` pins, ``power_ctl`` at the middle of the spine and ``reg_port``
near the south pins. Each slice's interface registers in the spine sit next
to that slice's channel. The top's pins are placed as in the following
table.

=====  ==========================================  ===========================
Edge   Ports                                       Place
=====  ==========================================  ===========================
West   ``lyr_*``, ``wgt_*``, ``west_clk``          at the west end of the
                                                   spine
East   ``lane0_*`` to ``lane7_*``, ``east_clk``    in the east strip above the
                                                   PLL ring
South  ``reg_*``, ``cfg_clk``, ``cfg_rst_n``,      south edge
       ``ref_clk``, ``rst_n``, ``scan_*``
=====  ==========================================  ===========================

6.4 PLL and east strip
----------------------

The PLL (40 x 30 um) is placed at the southeast corner, 10 um inside both
die edges, under the package's analog bumps. Its 10 um ring reaches the
south and east die edges. West of the ring a 30 um column holds the
``clock_mux``, ``pll_ctl``, the lock synchronisers and the escape of the
PLL's west-face pins (on M4 and M5). The strip is therefore
30 + 10 + 40 + 10 = 90 um wide. Its regions are given in the following
table.

======================  ===========  ==========  ============================
Region                  x (um)       y (um)      Contents
======================  ===========  ==========  ============================
PLL                     778 to 818   11 to 41    ``u_pll``
Ring                    768 to 828   1 to 51     no cells, signal routes or
                                                 digital straps
Column west of the      738 to 768   0 to 51     ``clock_mux``, ``pll_ctl``,
ring                                             lock synchronisers, PLL pin
                                                 escape
Strip above the ring    738 to 828   51 to 516   lane output registers, east
                                                 pins
======================  ===========  ==========  ============================

The only wires that cross the ring are those to the PLL's own west-face
pins. Each runs on M4 in a corridor of its own, centred on the track
through its pin, and an M5 pin is reached by a via at the pin. With a 60 um strip
the ring would reach the east slice column, the ``clock_mux`` would land
inside a slice and the PLL's pins would have no escape (Bananaquit-BF
design review, case R5).

The PLL's views (abstract, Liberty at SS, TT and FF, and a behavioural
model) are written by the project from the PLL's data sheet, and none of
their figures is characterised. The figures that the sheet gives and those
that the views assume are given in the following table. Every figure is
the same at the three corners, so sign-off derates the PLL by 10% like a
typical-only view.

=============================  ===============================  ===========
Figure                         Value in the views               Source
=============================  ===============================  ===========
Outline                        40 x 30 um                       sheet
Signal pins                    west face, M4 and M5             sheet
Pin order and pitch            ``REF_CLK`` at the south end,    assumed
                               ``EN``, ``DIV[0]`` to
                               ``DIV[31]``, ``LOCK``,
                               ``CLK_OUT`` at the north end,
                               every 0.768 um, M4 and M5 in
                               turn
``DIV``, ``EN`` to rising      120 ps setup, 40 ps hold         sheet
``REF_CLK``
``LOCK``                       asynchronous                     sheet
``LOCK`` arc from rising       100 ps delay, 40 ps transition,  assumed
``REF_CLK``                    so that its crossings are
                               bounded
``CLK_OUT``                    no arc and no drive model; the   assumed
                               core clock starts at the pin
Input capacitance              ``REF_CLK`` 2.0 fF, ``DIV`` and  assumed
                               ``EN`` 1.0 fF
Output load limit              40 fF                            assumed
VDDA current                   6 mA at 0.7 V (4.2 mW), as the   sheet
                               macro's fixed power in sign-off
Supply pins                    VDDA and VSSA on M6 straps,      assumed
                               0.544 um wide every 2.56 um
Jitter                         within the 30 ps setup           assumed
                               uncertainty of ``core_clk``
Lock time                      32 reference cycles with ``EN``  assumed
                               high and ``DIV`` steady (model)
=============================  ===============================  ===========

7 Clock tree
============

7.1 Structure
-------------

The core clock tree starts at the ``clock_mux`` in the column west of the
PLL ring, next to the PLL's ``CLK_OUT`` pin. A trunk runs north in the
column to the spine and west along the spine. At each channel and at the
west margin a tap feeds the clock pins of the two slices on that channel
and the spine registers that talk to them, so both ends of every path
between a slice and the spine share the trunk down to the tap. A branch in
the east strip clocks the lane output registers. The path to the farthest
slice clock pin is given in the following table.

=========================================  =====  ===========
Segment                                    Layer  Length (um)
=========================================  =====  ===========
Root north to the spine                    M7     240
Along the spine to the west margin tap     M6     750
Tap to the clock pin of a north-row slice  M7     130
Root to the farthest slice clock pin                1,120
=========================================  =====  ===========

In ``shift`` mode ``scan_clk`` enters through the same ``clock_mux`` and
uses the same tree. The ``ref_clk`` and ``cfg_clk`` trees are small and
have a ``clock_mux`` of their own.

7.2 Insertion budget
--------------------

The tree starts at a corner of the die, so the specification limits the
insertion from the PLL pin to any flop, slices included, to 595 ps. The
limit is split between the levels as in the following table, each part
checked at its own level at SS.

==============================================  ============  ======
Part                                            Level         Budget
==============================================  ============  ======
PLL ``CLK_OUT`` pin to every slice ``clk`` pin  ``bf_top``    370 ps
Slice ``clk`` pin to its flops                  ``bf_slice``  225 ps
PLL ``CLK_OUT`` pin to any flop                 flat          595 ps
==============================================  ============  ======

With RVT buffers the trunk reaches the farthest slice pin in about 445 ps,
and the slice's own tree needs at least 170 ps, which gives about 615 ps
(Bananaquit-BF design review, case R6). The trunk and the channel
branches therefore use LVT or SLVT buffers on M6 and M7 with double-width,
double-spacing rules. They are a few tens of cells, so they do not move
the SLVT share of section 10.

7.3 Balance and forwarded clocks
--------------------------------

The spine registers at each tap are balanced against the slice flops behind
that tap, whose insertion the slice's timing view gives. The paths between
them then see on-chip variation only on the branches below the tap. The
scatter's port registers and the lane output registers are balanced to the
same arrival, although the lane registers lie next to the root.

``west_clk`` is taken from the tree where it clocks the scatter's port
registers, and ``east_clk`` where it clocks the lane output registers, so
each neighbour receives the clock at the phase of the registers that it
exchanges data with. The stream ports are timed against ``core_clk`` at the
mean arrival at those registers.

8 Timing budgets
================

8.1 Clocks and corners
----------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% derates, early and late, on cells and nets, and 10% on the macros
that have only a typical view. The clocks are given in the following
table. They are mutually asynchronous.

=============  ==================  ==========  ======  =====  =====
Clock          Source              Period      Setup   Hold   Mode
=============  ==================  ==========  ======  =====  =====
``core_clk``   ``u_pll/CLK_OUT``   941.18 ps   30 ps   8 ps   func
``ref_clk``    port                8.138 ns    30 ps   8 ps   func
``cfg_clk``    port                10 ns       30 ps   8 ps   func
``scan_clk``   port                10 ns       30 ps   8 ps   shift
=============  ==================  ==========  ======  =====  =====

The 30 ps setup uncertainty of ``core_clk`` includes the PLL's jitter.

8.2 Register stage
------------------

Multipliers and other long logic are pipelined so that no stage exceeds
about 600 ps of logic at SS after placement. The rule follows from the
period as in the following table, with the kit's RVT flop at SS (about
90 ps clock-to-output and 20 ps setup) and estimated figures for the
clock tree.

====================================================  ========
Item                                                  ps
====================================================  ========
Period of ``core_clk``                                941
Setup uncertainty                                     -30
Flop clock-to-output and setup, with 5% derate        -116
Logic of one stage after placement                    -600
5% late derate on that logic                          -30
On-chip variation on 300 ps of unshared clock tree    -30
Left for routing after placement                      135
====================================================  ========

8.3 SRAM read path
------------------

The read is the longest of the SRAM paths. It runs from the macro's clock
to the wrapper's read data register, as in the following table (estimate).

====================================================  ========
Item                                                  ps
====================================================  ========
Period of ``core_clk``                                941
Setup uncertainty                                     -30
Macro clock to read data, 218 ps with 10% derate      -240
Register setup, with 5% derate                        -21
On-chip variation on the unshared clock tree          -30
Left for the wire to the register                     620
====================================================  ========

The margin is large, so one register after the macro is enough. Because
the macro's view ignores its load (section 5.2), the margin is spent on
placing the register close, not on a long wire.

8.4 Port budgets
----------------

The specification gives the delay outside the block at each port. The
budgets count from the mean arrival of the clock at the port registers,
which are the registers that launch or capture the port. The rest of the
period, less the setup uncertainty, is left inside the block, as in the
following table.

===============================================  =========  =======  =======
Ports                                            Clock      Outside  Inside
===============================================  =========  =======  =======
``lyr_*`` and ``wgt_*`` inputs                   core_clk   380 ps   531 ps
``lyr_tready``, ``wgt_tready``                   core_clk   380 ps   531 ps
``laneN_tvalid``, ``laneN_tdata``,               core_clk   470 ps   441 ps
``laneN_tlast``
``laneN_tready``                                 core_clk   470 ps   441 ps
``reg_req``, ``reg_we``, ``reg_addr``,           cfg_clk    4 ns     5.97 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                       cfg_clk    4 ns     5.97 ns
===============================================  =========  =======  =======

The least delay outside is 0 at every port, so the path inside must also
cover the register's hold and the 8 ps hold uncertainty. Every port is
registered next to its pin. Every slice port is registered inside the
slice. The slice's own port budgets are set from the first placed slice.

8.5 Register stages between units
---------------------------------

The buses between the spine and the slices get a register stage at least
every 150 um. Each spine interface register sits at its slice's channel,
about 125 um from the slice pins (22 um to the spine's edge and 103 um to
mid-height), so the last stage of every bus is one channel hop. The
fewest stages that the floorplan of section 6 allows are given in the
following table (estimate). A stage count is the number of registers from
the source unit up to and including the destination's port register. The
RTL may use more stages, and the pass and latency figures of the workload
run include the stages it uses.

=========================================  ============  ============
Path                                       Length (um)   Least stages
=========================================  ============  ============
Scatter to the slices of column 0          140           1
Scatter to the slices of column 3          605           5
Lanes of column 0 to the east strip        655           5
Lanes of column 3 to the east strip        50            1
``pass_start`` to the slices of column 0   450           3
``pass_start`` to the slices of column 2   125           1
Energy of column 3 to ``power_ctl``        450           3
Energy of column 1 to ``power_ctl``        125           1
=========================================  ============  ============

The ``pass_start`` and energy paths are padded to the depth of the deepest
one for every slice, so the four energy streams reach ``power_ctl`` in the
same cycle. Slice-to-spine paths share the clock trunk down to their tap
(section 7.1).

The grid bus needs enough credits to cover its round trip at the layer
stream's full rate of half a grid word a cycle. In the RTL the round trip
is 17 cycles to the slices of column 2 and 19 to those of column 3 (4
scatter stages, 4 or 5 bus stages out, 4 in the slice, 4 or 5 back and
the credit count), so the 8 credits carry 8/19 = 0.42 words a cycle to
column 3. With the two beats of the layer stream's input register, a
burst to one slice of columns 2 and 3 waits for credits from its 20th beat
on, one cycle in 17 to column 2 and three in 19 to column 3
(Bananaquit-BF interface, section 5.1).
Columns 0 and 1, at 12 and 14 cycles, do not wait. The weight bus, whose
round trip lacks the scatter's stages, runs below one weight a cycle to
the far columns, which is harmless because a set has a whole slot to
arrive.

8.6 Power pass
--------------

A pass streams 128 words of 64 bits, two energies each, from every slice.
The spine register at each channel adds the entries of the north and south
slices, so four streams reach ``power_ctl``. The pass is counted from the
cycle its energy streams are started to the cycle its gains are updated
(Bananaquit-BF interface, section 7.2). Its budget is given in the
following table (estimate). The workload run measures 165 cycles
(``FIGURE power_pass_cycles``, section 11.7).

======================================================  ======
Step                                                    Cycles
======================================================  ======
``pass_start`` to every slice, padded                   3
Slice start to its first energy word at the port        6
Energy words                                            128
Channel sum and spine to ``power_ctl``, padded          4
Sum of four streams, gain squared and layer terms       5
Antenna total, overload and eighth tests of antenna 31  5
Logarithm of the overload and largest per layer         4
Cut factor and gain update                              5
Pass                                                    160
Specification's limit                                   272
======================================================  ======

Every step but the word stream handles the last word only, because the
earlier words flow through behind it. With one 32-bit entry a cycle the
stream alone takes 256 cycles, and the same steps give at least 273
(Bananaquit-BF design review, case R1). A slot runs up to eight passes,
at most 8 x 272 = 2,176 cycles.

8.7 Symbol latency
------------------

``lyr_in`` holds a symbol's ``tlast`` beat until every slice has computed
the previous symbol, so the latency from the last beat of a symbol to its
last output sample is one compute time of slice 0 plus the pipeline, at any
input rate. The latency is given in the following table (estimate), with
every lane ready. The workload run measures 22,744 cycles with three
lanes (``FIGURE symbol_latency_cycles``, section 11.7).

================================================  ==========  ===========
Item                                              Four lanes  Three lanes
================================================  ==========  ===========
Subcarriers of slice 0                            264         264
Cycles a subcarrier                               64          86
Compute time                                      16,896      22,704
Symbol end to the slices and first x load         about 25    about 25
MAC, rounding, ``lane_fmt`` and ``lane_out``      about 30    about 30
Latency                                           16,950      22,760
Specification's limit                             18,900      26,000
================================================  ==========  ===========

Without the hold, a full-rate burst of three symbols gives symbol 1 a
latency of about 26,000 cycles (Bananaquit-BF design review, case R4).

9 Power and IR
==============

9.1 Supplies
------------

The block has two supplies, given in the following table. The PLL's
VDDA and VSSA come from their own bumps above it.

===============  =======  ========================  ===========================
Supply           Nominal  Load                      Grid
===============  =======  ========================  ===========================
VDD, VSS         0.7 V    cells, SRAMs              slice M6 straps, top M8 and
                                                    M9 straps
VDDA, VSSA       0.7 V    ``u_pll``, 6 mA (4.2 mW)  PLL pins, fed from the
                                                    bumps
===============  =======  ========================  ===========================

No digital strap crosses the PLL or its ring.

9.2 Static drop
---------------

The specification allows a static drop of 2% on each rail. The drops of the
two levels add, so the limit is split evenly between them: 1% from the
slice's M6 straps to its cells, and 1% from the block's supply pins to the
slice straps and the top's cells. VDDA has its own limit of 1% at 6 mA. The
limits at 0.7 V are given in the following table.

===========  =====  ======  ===============================================
Rail         Level  Limit   At 0.7 V
===========  =====  ======  ===============================================
VDD, VSS     slice  1%      7 mV
VDD, VSS     top    1%      7 mV
VDDA, VSSA   top    1%      7 mV at 6 mA, at most 1.17 ohm from the bump to
                            the PLL pin
===========  =====  ======  ===============================================

The SRAMs are counted at the figures of section 5.3, 25 mW (36 mA) a slice
(estimate), and the cells at the power of the workload run. The measured
drops are given in section 11.3.

10 Targets
==========

Every target of the specification is listed in the following table with
the place where it is checked. Sign-off is the installed ``signoff``
command, with its check named. The project's own scripts cover what it does
not measure, and the testbench prints its figures as ``FIGURE`` lines. The
floorplan check also runs in CI on the placed design. The measured figures
against these targets are given in section 11.

========================  ==============================  ======================
Target                    Value                           Checked by
========================  ==============================  ======================
Setup corner              SS, 0.63 V, 100 C, 5% OCV       sign-off (corners,
                                                          slack)
Hold corners              SS and FF                       sign-off (slack)
Core clock                1.0625 GHz (941.18 ps)          sign-off (sdc, slack)
Core clock uncertainty    30 ps setup including PLL       sign-off (sdc)
                          jitter, 8 ps hold
Other clocks              ``ref_clk`` 122.88 MHz,         sign-off (sdc,
                          ``cfg_clk`` and ``scan_clk``    constrained,
                          100 MHz, all asynchronous       crossings)
Modes                     func, and shift at 100 MHz      sign-off (slack in
                          with the PLL bypassed           both modes), own scan
                                                          shift simulation
West ports                380 ps outside, inputs and      sign-off (sdc, clocks)
                          ready
East lanes                470 ps outside                  sign-off (sdc, clocks)
Register port             4 ns outside                    sign-off (sdc)
Flat timing               both levels, extracted          own flat timing script
                          parasitics
Slice utilization         52%                             own floorplan check
Slice routing             M1 to M6                        sign-off (routing),
                                                          own floorplan check
Top routing               M1 to M7, M8 and M9 power       sign-off (routing),
                                                          own floorplan check
Channels                  at most 12 um                   own floorplan check
PLL ring                  10 um, free of cells, signal    own floorplan check
                          routes and digital straps
SLVT share                at most 35% of cells at each    own script
                          level
Clock insertion           595 ps from the PLL pin, split  own clock insertion
                          370 ps top and 225 ps slice     script, flat
Static IR drop            2% per rail, 1% slice and 1%    sign-off (ir) at each
                          top                             level
VDDA drop                 1% at 6 mA                      sign-off (ir)
Symbol latency            18,900 cycles (26,000 with      testbench (workload),
                          three lanes)                    sign-off (goals)
Subcarrier time           64 cycles (86 with three        testbench (workload),
                          lanes)                          sign-off (goals)
Lanes per slice           3 or 4                          testbench (workload),
                                                          sign-off (goals)
Power pass                272 cycles                      testbench (workload),
                                                          sign-off (goals)
Cells                     planned 39,700 a slice and      sign-off (size)
                          39,800 for the top's own logic
                          (section 6)
Slice outline             die area at most 36,300 um2     sign-off (goals)
                          (172.7 x 207.9 um)
Block outline             die area at most 432,000 um2    sign-off (goals)
                          (828.2 x 515.7 um, 1.6:1)
Reset lengths and port    Bananaquit-BF interface,        testbench (reset_min,
behaviour in reset        section 6                       core_reset,
                                                          cfg_reset)
Control outputs after     never unknown                   own four-state
reset                                                     simulation
Scan                      28 chains, every register       own scan shift
                                                          simulation
Function                  Bananaquit-BF interface         testbench, sign-off
                                                          (bench, gatesim,
                                                          coverage, mutants)
Logic, layout and decks   sign-off's bars                 sign-off (equiv,
                                                          crossings, electrical,
                                                          grid, drc, lvs and
                                                          the rest)
========================  ==============================  ======================

11 Measured figures
===================

The figures of this section are not those of a release. They come from
the slice of run r11, the top of run t15 with the slices of r11, and the
project's own checks on those layouts, except where a later top is named
(static drop, routing, DRC and LVS). The later runs, among them the
slice's r17, whose whole sign-off run passes, and the tops up to t32e,
are given in the README and the run records. The block is not signed off,
and the release run's figures will replace these. Each figure names its
run: "r11 sign-off" and "t15 sign-off" are the whole sign-off runs on
those layouts, "t26 sign-off" and "t30e sign-off" partial ones, "t15
final" is the top's final stage on its own extraction (and "r11 final"
the slice's), "t32e ECO" the ECO stage's route, "t15 tree stage" the
top's clock tree stage, and "t15 own" the project's own checks on t15
with the slices of r11. Figures that rest on an SRAM or PLL view are
estimates (sections 5.2 and 5.3).

11.1 Timing
-----------

The worst setup and hold slack in each mode and at each corner are given in
the following table, in ps, with extracted parasitics, 5% OCV and the
uncertainties of section 8.1. Every slack must be at least 0. Sign-off
times the top with the slices' Liberty views, and the own flat timing
script times both levels as one netlist.

==========  =====  ======  ==========  ==========  ==============
Level       Mode   Corner  Setup (ps)  Hold (ps)   Run
==========  =====  ======  ==========  ==========  ==============
bf_slice    func   SS      +5.2        +5.3        r11 sign-off
bf_slice    func   TT      +53.5       +7.6        r11 sign-off
bf_slice    func   FF      +75.3       +2.4        r11 sign-off
bf_slice    shift  SS      +4,578.6    +5.3        r11 sign-off
bf_slice    shift  TT      +4,696.3    +7.6        r11 sign-off
bf_slice    shift  FF      +4,757.4    +2.4        r11 sign-off
bf_top      func   SS      -467.2      -133.8      t15 sign-off
bf_top      func   TT      -205.4      -192.2      t15 sign-off
bf_top      func   FF      -63.7       -248.6      t15 sign-off
bf_top      shift  SS      -44.4       -837.0      t15 sign-off
bf_top      shift  TT      +133.8      -584.3      t15 sign-off
bf_top      shift  FF      +217.1      -454.9      t15 sign-off
flat        func   SS      -521.7      -133.8      t15 own
flat        func   FF      -130.3      -248.6      t15 own
flat        shift  SS      -66.9       -576.1      t15 own
flat        shift  FF      +145.0      -322.5      t15 own
==========  =====  ======  ==========  ==========  ==============

The top's final stage reads -467.2 ps of setup and -271.5 ps of hold at SS
and -126.4 ps and -248.6 ps at FF on its own extraction (t15 final). Paths
through the slice pins miss hold by 64.3 ps at FF in both modes in the
flat timing (t15 own). The top's misses stand under the pending rows
``bf_top:slack`` and ``flat_timing``.

11.2 Clock insertion
--------------------

The insertion of the core clock at SS is given in the following table
against the budgets of section 7.2.

==============================  ======  ====================  ==============
Part                            Budget  Measured              Run
==============================  ======  ====================  ==============
PLL pin to the slice clock      370 ps  409.7 to 410.7 ps     t15 tree stage
pins, tree stage's estimate
PLL pin to the slice clock      370 ps  608.0 to 634.5 ps     t15 final
pins
PLL pin to the slice clock      370 ps  624.9 to 651.4 ps     t15 own
pins, flat
Slice clock pin to its flops    225 ps  211.0 to 288.6 ps     r11 final
Slice clock pin to its flops,   225 ps  262.4 ps              r11 sign-off
sign-off's arrival
Slice clock pin to its flops,   225 ps  293.7 to 294.3 ps     t15 own
flat
PLL pin to any flop, flat       595 ps  524.0 to 991.4 ps     t15 own
PLL pin to the top's flops      --      612.8 to 991.4 ps     t15 final
==============================  ======  ====================  ==============

The slice's tree reaches its flops at 198.4 ps at TT and 166.0 ps at FF
(r11 sign-off). The top's misses stand under the pending rows
``bf_top:clocks`` and ``clock_insertion``.

11.3 Static drop
----------------

The static drops in sign-off's ir, with each rail fed at the block's pad
points, are given in the following table against the limits of section
9.2.

===========  ========  ======  =================  ==============
Rail         Level     Limit   Measured           Run
===========  ========  ======  =================  ==============
VDD, VSS     bf_slice  1%      0.69% (4.9 mV)     r11 sign-off
VDD          bf_top    1%      0.68% (4.76 mV)    t30e sign-off
VSS          bf_top    1%      0.75% (5.27 mV)    t30e sign-off
VDDA         bf_top    1%      1.0023% (7.02 mV)  t30e sign-off
VSSA         bf_top    1%      0.72% (5.03 mV)    t30e sign-off
===========  ========  ======  =================  ==============

The slice's figure is the worse of its two rails, with every M6 strap fed
ideally. VDDA misses its limit on t30e and stands under the pending row
``bf_top:ir`` until a top built with the PLL's M8 straps passes.

11.4 Layout
-----------

The layout figures of both levels are given in the following table.

=====================  ========  ==============  ======================  ==============
Figure                 Level     Target          Measured                Run
=====================  ========  ==============  ======================  ==============
SLVT share             bf_slice  at most 35%     12.5% (6,219 of         t15 own
                                                 49,821 cells)
SLVT share             bf_top    at most 35%     7.4% (4,698 of          t15 own
                                                 63,494 cells)
Utilization, routed    bf_slice  52%             54.3%                   t15 own
Utilization, placed    bf_slice  52%             51.7%                   r06
Channels               bf_top    at most 12 um   11.77 um                t15 own
Die area               bf_slice  at most         35,903 um2              r11 sign-off
                                 36,300 um2      (172.7 x 207.9 um)
Die area               bf_top    at most         427,102 um2             t15 final
                                 432,000 um2     (828.2 x 515.7 um)
Routing layers         bf_slice  M1 to M6        M1 to M6, 0 markers     r11 sign-off
Routing layers         bf_top    M1 to M7        M1 to M7, 0 markers     t32e ECO
DRC                    bf_slice  sign-off's bar  pass                    r11 sign-off
DRC                    bf_top    sign-off's bar  pass, 864 windows       t30e sign-off
LVS                    bf_slice  sign-off's bar  pass                    r11 sign-off
LVS                    bf_top    sign-off's bar  pass                    t26 sign-off
=====================  ========  ==============  ======================  ==============

The top's die area is that of its layout, and sign-off had not judged it
against the goal when run t15's record was taken. The slice's DRC ran on
76 of its 378 windows. The top's DRC and LVS results are of older tops:
no top after t30e has a DRC run and none after t26 an LVS verdict (t30e's
stopped for memory), so both stand under the pending rows ``bf_top:drc``
and ``bf_top:lvs``.

11.5 Cells
----------

The cell counts are given in the following table against the planned size
of section 6.

===========================  =============  ==================  ==============
Figure                       Planned        Measured            Run
===========================  =============  ==================  ==============
Slice, synthesised           about 39,700   39,685              r11 sign-off
Slice, registers             --             7,722               r11 sign-off
Slice, placed and routed     --             49,821              r11 sign-off
                                            (7,622.7 um2)
Top's own logic,             about 39,800   39,817              t13 sign-off
synthesised
Top, routed                  --             63,494              t15 final
                                            (8,886.1 um2)
Top, registers               --             8,570               t15 own
Block, flops in scan chains  --             71,019              t15 own
===========================  =============  ==================  ==============

The top's synthesised count is that of run t13, because run t15's record
holds none. The RTL and the synthesis script have not changed between the
two runs.

11.6 Power
----------

The power at TT with the activity of the testbench's workload run is given
in the following table. The activity comes from a simulation without cell
delays, so glitch power is left out. The memories' figure holds the
specification's 25 mW a slice (section 5.3) and, besides it, 29.8 mW from
the kit's typical-only views, so every figure is an estimate.

===========================  ==========  ==============
Figure                       Power       Run
===========================  ==========  ==============
Slice                        76.5 mW     r11 sign-off
Slice, memories              54.8 mW     r11 sign-off
Slice, clock tree            6.0 mW      r11 sign-off
Slice, registers             7.5 mW      r11 sign-off
Slice, other logic           8.2 mW      r11 sign-off
Block, eight slices, top     632.5 mW    t13 sign-off
cells and PLL
PLL                          4.2 mW      specification
===========================  ==========  ==============

Run t15's sign-off passed its power check, but its block figure is not in
the run's record, so the block figure is that of run t13. The PLL counts
at its 6 mA from 0.7 V.

11.7 Workload
-------------

The figures of the testbench's workload run are given in the following
table against the specification's bounds for three lanes.

=====================  ================  ==========  ==============
Figure                 Bound             Measured    Run
=====================  ================  ==========  ==============
Symbol latency         26,000 cycles     22,744      r11 sign-off
Subcarrier time        86 cycles         86          r11 sign-off
Lanes per slice        3 or 4            3           r11 sign-off
Power pass             272 cycles        165         r11 sign-off
Bench runs in all      40 s              34.3 s      r11 sign-off
=====================  ================  ==========  ==============

The whole sign-off run of run t13 gave the same four workload figures. The
bench runs once took 42 s, in that run on a loaded machine, against 40 s
(pending row ``bench_time``).
