=============================================
Bananaquit-BF integration notes
=============================================

1 Block
=======

``bf_top`` is the downlink beamformer of one 60 MHz carrier. The radio
unit carries three of them, one per carrier. Each is a complete hardened
block in ASAP7 with eight ``bf_slice`` partitions, 72 SRAMs and its own
fractional-N PLL, which makes the block's 1.0625 GHz core clock from
``ref_clk``. The three blocks share no core clock and no logic. The ports,
registers and arithmetic are specified in the Bananaquit-BF interface, and
the floorplan and budgets in the Bananaquit-BF specification. These notes
give what a block needs from the chip and from its neighbours.

The block is not signed off. Every measured figure below names the run
that gave it, as listed in the project's table of runs. The layout is that
of run t15 (top) with the slices of run r11. A figure that no run has
measured yet is given as the specification's target, or is marked open.

2 Placement
===========

2.1 Outline
-----------

The outline of the routed block is given in the following table.
Coordinates are in um in the block's own frame, with the origin at its
southwest corner. Every figure is for the block placed in R0, the only
orientation that has been built.

=================  ==================================================  =====
Item               Value                                               Run
=================  ==================================================  =====
Die                828.2 x 515.7 um (1.61:1)                           t15
Die area           427,102 um2, against the specification's goal of    t15
                   at most 432,000 um2
Slices             two rows of four in R0, 172.7 x 207.9 um each,      t15
                   with 11.8 um channels and an 85.9 um spine
                   between the rows
PLL                40 x 30 um, x 778.0 to 818.0, y 10.8 to 40.8        t15
PLL ring           x 768.0 to 828.0, y 0.8 to 50.8                     t15
Signal routing     M1 to M7                                            t15
Power grid         M8 and M9 over the whole die, slices on M6          t15
=================  ==================================================  =====

The block's signals use M1 to M7 and its power mesh M8 and M9 over the
whole die, so chip wires go around a block rather than over it. The
streams enter on the west edge and leave on the east edge, so three blocks
stacked from south to north each face their layer and weight sources on
the west and their IFFT array on the east. The south pins of a block then
need a routing channel between it and the block below, whose north margin
is 1.1 um and holds no pins.

2.2 Pins
--------

Every signal pin lies on a die edge, as given in the following table (run
t15).

=====  ======================================  ======================  ======
Edge   Ports                                   Position (um)           Layer
=====  ======================================  ======================  ======
West   ``lyr_*``, ``wgt_*``                    y 253.0 to 304.7        M4
West   ``west_clk``                            y 258.1                 M4
East   ``lane0_*`` to ``lane3_*``              y 240.6 to 266.1        M6, M4
East   ``lane4_*`` to ``lane7_*``              y 241.0 to 260.5        M4
East   ``east_clk``                            y 163.8                 M4
South  ``reg_*``, ``cfg_clk``, ``cfg_rst_n``   x 409.0 to 419.3        M7
South  ``scan_in``, ``scan_out``, ``scan_en``  x 295.2 to 455.1        M5, M7
South  ``ref_clk``, ``rst_n``, ``scan_clk``,   x 740.1 to 740.4        M5
       ``scan_mode``
=====  ======================================  ======================  ======

The west pins stand at the west end of the spine and the lane pins in the
east strip above the PLL ring. ``ref_clk`` and ``rst_n`` enter in the
column west of the ring, next to the PLL and the clock mux. The
``east_clk`` pin lies 77 um south of the lane pins (section 3.3).

2.3 Bumps
---------

The block is fed from flip-chip bumps on its M9 mesh. The bumps that the
static drop of section 9 assumes (run t15) are given in the following
table. Each pad is 16 um square and feeds every M9 strap of its net under
it at three points 6 um apart.

=====  ====  ==========================================  ===================
Rail   Pads  Pad centres (um)                            M9 straps a pad
=====  ====  ==========================================  ===================
VDD    169   x 3.1 + 50 i (i = 0 to 16), y 25 + 50 j     1
             (j = 0 to 9)
VSS    159   x 28.1 + 50 i (i = 0 to 15), y 50 + 50 j    1
             (j = 0 to 9)
VDDA   1     (786.0, 25.8), over the west half of the    3
             PLL
VSSA   1     (810.0, 25.8), over the east half of the    4
             PLL
=====  ====  ==========================================  ===================

The digital pads stand on a 50 um grid for each rail, VSS 25 um east and
north of VDD, and the one pad of each rail that would overlap the PLL ring
is left out. The analog pair belongs to the block's own PLL, so the
package must place one VDDA and VSSA pair over each of the three PLL
corners.

2.4 PLL ring
------------

The PLL stands about 10 um inside the south and east die edges with a 10 um
ring around it (section 2.1), which reaches to within 1 um of both edges.
The specification keeps the ring free of cells, signal routes and digital
straps, and this holds at chip level too, so no chip wire, strap or cell
may enter it. Inside the block, the route stage of run t15 opens the
ring's west side on M4 and M5 over the PLL's height for every net, not
only for the PLL's own pins, and no check yet looks at the routes and
straps in the ring (Bananaquit-BF design review, case F6). Open.

3 Clocks
========

3.1 Clock ports
---------------

The clocks of the block are given in the following table.

==============  ===  ===========  ============================================
Clock           Dir  Frequency    Connection
==============  ===  ===========  ============================================
``ref_clk``     in   122.88 MHz   chip reference, feeds the PLL
``cfg_clk``     in   100 MHz      register port clock
``scan_clk``    in   100 MHz      scan shift clock, shift mode only
``west_clk``    out  1.0625 GHz   to the layer and weight sources
``east_clk``    out  1.0625 GHz   to the IFFT array
==============  ===  ===========  ============================================

The three blocks can share ``ref_clk`` and ``cfg_clk``. Each block's PLL
locks on its own, so the core clocks of the three blocks are mutually
asynchronous, and no signal may pass between two blocks on them.

3.2 Reference and divider
-------------------------

The PLL multiplies ``ref_clk`` by PLL_DIV, an unsigned 8.24 ratio. The
reset value 0x08A5_8AAB is 8.646647, which gives 1,062.500002 MHz from
122.88 MHz (2.3 ppb high, the rounding of the 24-bit fraction). PLL_CTRL
resets with the enable set, so the PLL starts at 1.0625 GHz without
software. A write that changes PLL_DIV or PLL_CTRL relocks the PLL and
holds the core in reset until it has locked (Bananaquit-BF interface,
section 7.2). The PLL's data sheet gives no lock time. The project's
simulation model locks after 32 reference cycles, which is a figure of the
model only, so software must wait for STATUS bit 0.

3.3 Forwarded clocks
--------------------

No clock of the chip is synchronous with the core clock, so a neighbour on
a clock of its own cannot meet the port budgets. The layer and weight
sources must therefore clock the registers that drive and receive
``lyr_*`` and ``wgt_*`` from ``west_clk``, and the IFFT array the
registers on ``lane0_*`` to ``lane7_*`` from ``east_clk``. Each forwarded
clock leaves through a port buffer that joins the leaf net of the core
tree with a register nearest to that buffer, so that it carries the phase
of the port registers on that edge. In run t15 ``west_clk`` hangs on a
leaf with a register 4.0 um from its buffer, and ``east_clk`` on a leaf
whose nearest register is 73.5 um away.

Every port budget counts from the mean arrival of the core clock at the
block's port registers, which the forwarded clock is meant to match at
its pin. For a neighbour whose registers receive the forwarded clock a
delay c after the block's pin, with a wire delay d between its register
and the block's pin, the budgets of section 4 give the conditions in the
following table.

===================  ======================================  =================
Path                 Setup                                   Hold
===================  ======================================  =================
Into the block       c + clock to output + d, at most the    always met,
                     budget                                  because c is
                                                             positive
Out of the block     d + setup - c, at most the budget       c + hold, at most
                                                             the shortest d
===================  ======================================  =================

The neighbour's own clock insertion c helps its setup on the block's
outputs and works against its hold, which the block leaves to the
neighbour (section 5).

Two parts of this are open. The delay from the forwarded clock's leaf to
its pin and its phase against the port registers' mean have not been read
out of any run (Bananaquit-BF design review, case S1). The port registers
themselves do not share one arrival yet. In run t15 they lie up to 172 ps
from their mean, against 47 ps (case F3), so a budget is only as good as
that spread. Both stand under the pending row ``bf_top:clocks``.

The forwarded clocks stop while the PLL is disabled and change frequency
while it relocks. The core is in reset during both, and the stream ports
accept nothing. The neighbours' stream logic should be held in reset until
STATUS bit 0 (PLL locked) is set. In shift mode the forwarded clocks carry
``scan_clk``.

4 Port budgets
==============

4.1 Functional mode
-------------------

The port budgets are the specification's. They count from the mean
arrival of the clock at the block's port registers, which for the stream
ports is also the phase of the forwarded clock on that edge. The delays
outside the block are given in the following table.

===============================================  =========  =======  =====
Ports                                            Clock      Max      Min
===============================================  =========  =======  =====
``lyr_tvalid``, ``lyr_tdata``, ``lyr_tuser``,    west_clk   380 ps   0
``lyr_tlast``, ``wgt_tvalid``, ``wgt_tdata``,
``wgt_tuser``, ``wgt_tlast``
``lyr_tready``, ``wgt_tready``                   west_clk   380 ps   0
``laneN_tvalid``, ``laneN_tdata``,               east_clk   470 ps   0
``laneN_tlast``
``laneN_tready``                                 east_clk   470 ps   0
``reg_req``, ``reg_we``, ``reg_addr``,           cfg_clk    4 ns     0
``reg_wdata``
``reg_ack``, ``reg_rdata``                       cfg_clk    4 ns     0
===============================================  =========  =======  =====

The outside delay holds the neighbour's register, its wire and the delay
of the forwarded clock from the block's pin to the neighbour's registers.
The east budget is the larger because the IFFT array is the farther
neighbour. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and
every output with a 4 fF load, so a chip wire that is slower or heavier
than that takes its difference out of the budget.

The other ports carry no synchronous budget, as in the following table.

===========================  =================================================
Ports                        Timing in functional mode
===========================  =================================================
``rst_n``                    asynchronous, at most one core period (941.18 ps)
                             from the pin to the first synchroniser stage
``cfg_rst_n``                asynchronous, at most one reference period
                             (8,138.1 ps) to the first synchroniser stages
``scan_mode``, ``scan_en``   held low by the chip
``scan_in``, ``scan_out``    no function, bounded to one scan period
===========================  =================================================

The register port's handshake is that of the Bananaquit-BF interface,
section 7.1. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be held until
``reg_ack``.

4.2 Shift mode
--------------

In shift mode ``scan_mode`` and ``scan_en`` are high, the tester holds
``ref_clk`` low, and every port other than the clocks has at most 4 ns and
at least 0 outside, against ``scan_clk``.

4.3 Slice port budgets
----------------------

The slice is handed off as a hardened partition with budgets of its own.
They count from the mean arrival of ``clk`` at the slice's port registers,
and each is the period less the setup uncertainty, the slice's own part of
the path measured on a placed slice and a 40 ps margin, rounded down to
10 ps (``make slice-budgets``). The delays outside the slice are given in
the following table. Every least delay is 0, and the ports without a
functional path (``scan_en``, ``scan_in``, ``scan_out``) keep half the
period.

==============================================  =========  ==========
Slice ports                                     Direction  Max
==============================================  =========  ==========
``grid_end``, ``grid_tag``, ``slice_id``        in         740 ps
``grid_addr``, ``grid_data``, ``pass_start``,   in         710 ps
``wgt_half``, ``wgt_start``, ``wgt_valid``
``grid_valid``                                  in         700 ps
``rst_n``                                       in         690 ps
``wgt_data``                                    in         680 ps
``lane_ready``                                  in         480 ps
``energy_data``                                 out        690 ps
``energy_valid``                                out        660 ps
``lane_last``                                   out        650 ps
``lane_valid``, ``sym_done``                    out        630 ps
``grid_credit``, ``wgt_credit``, ``set_done``,  out        620 ps
``lane_data``
==============================================  =========  ==========

The top's timing with the slices' Liberty views checks the paths to and
from the slice pins. In run t15 the worst setup path ends at a slice pin
(``u_slice7/grid_data``, -467.2 ps at SS). The least delay of 0 leaves the
slices' hold to the top's skew at the slice pins, and flat timing finds
those paths 64.3 ps short of hold at FF (run t15 with r11, Bananaquit-BF
design review, case F3).

4.4 Measured at the ports
-------------------------

The budgets are not met yet. The port figures of the whole sign-off run of
run t15 are given in the following table. Each stands under a pending row.

============================================  ===========  =========  ==============
Figure                                        Limit        t15        Pending row
============================================  ===========  =========  ==============
``core_clk`` port registers from their mean   47 ps        172 ps     bf_top:clocks
arrival, SS (226 of 618 over)
``cfg_clk`` port registers from their mean    500 ps       526 ps     bf_top:clocks
arrival, SS
``scan_clk`` port registers from their mean   500 ps       675 ps     bf_top:clocks
arrival, shift, SS
``lyr_tlast`` to ``lyr_tready`` setup, SS     0            -93.8 ps   bf_top:slack
``lane7_tready`` to a clock-gate enable,      0            -63.7 ps   bf_top:slack
setup, FF
``reg_rdata`` output hold, SS                 0            -133.8 ps  bf_top:slack
============================================  ===========  =========  ==============

``lyr_tready`` depends on ``lyr_tlast`` through logic alone in run t15,
which leaves 181 ps inside the block between two 380 ps budgets, and
``lane7_tready`` reaches a clock-gate enable without a register
(Bananaquit-BF design review, case F4). The ``scan_clk`` figure comes
from chain ends on the register and reference trees (case F5).

5 What the neighbours provide
=============================

5.1 Crossings
-------------

The block makes every crossing between its own clocks inside. It leaves
the following to the chip and its neighbours.

- The layer and weight streams and the lanes are synchronous to the
  forwarded clocks. A source or IFFT array that runs on another clock
  crosses into ``west_clk`` or out of ``east_clk`` in its own logic, for
  example through an asynchronous FIFO.
- The register port is synchronous to ``cfg_clk`` at the pins. The
  chip's register bus drives it from that clock.
- ``rst_n`` and ``cfg_rst_n`` may be asserted at any time, and the block
  synchronises them. Their release must keep the minimum low times of
  section 6.
- Nothing passes between the three blocks on their core clocks
  (section 3.1).

5.2 Hold at the ports
---------------------

Every least delay outside the block is 0. On an input this means that the
block meets hold with data that changes at its pin at the clock edge,
which every neighbour clocked from the forwarded clock satisfies. On an
output it means that the block's data may change at its pin at the clock
edge, so a neighbour register that captures it must meet its own hold
against its clock insertion c (section 3.3), and add delay on every path
whose shortest wire is shorter than c plus its hold time. The same holds for a ``cfg_clk`` register that takes
``reg_ack`` or ``reg_rdata``. The block's own hold check on ``reg_rdata``
misses by 133.8 ps at SS (run t15, section 4.4), so until it is mended
those outputs change earlier than the budget allows.

5.3 Back pressure
-----------------

The lanes are valid/ready. The symbol latency of section 8 holds with
every lane ready, so the IFFT array should keep ``laneN_tready`` high and
take a sample in every cycle that a lane offers one. A stalled lane holds
the compute of its slice, which holds ``lyr_tready`` low on the next
symbol's ``tlast`` beat.

6 Resets
========

The block has two resets. Their minimum low times and effects are those of
the Bananaquit-BF interface, section 6, summarised in the following table.

===============  ===========================  ================================
Reset            Minimum low time             Clears
===============  ===========================  ================================
``cfg_rst_n``    4 ``cfg_clk`` periods        registers, PLL divider and
                 (40 ns)                      enable
``rst_n``        32 core clock periods        streams, sets, passes and lanes
                 (30.2 ns at 1.0625 GHz)
===============  ===========================  ================================

The core clock period follows the PLL divider, so a divider other than the
reset value changes the length of 32 core periods. At power-up the
following sequence is used:

1. Hold ``cfg_rst_n`` and ``rst_n`` low, and start ``ref_clk`` and
   ``cfg_clk``.
2. Release ``cfg_rst_n`` after at least four ``cfg_clk`` periods. PLL_DIV
   and PLL_CTRL take their reset values, so the PLL starts at 1.0625 GHz
   without software.
3. Release ``rst_n``. The core stays in reset until the PLL has locked,
   and leaves it two core clock edges later.
4. Wait until STATUS bit 0 is set and bit 1 is clear. The stream ports
   accept transfers from the first cycle after the core reset ends.

Either reset can be asserted alone. After a core reset the registers keep
their values and are copied to the core again. A ``cfg_rst_n`` also
returns the PLL divider and enable to their reset values. If they had been
changed, the PLL relocks and the core is held in reset until it has. A
write that changes PLL_DIV or PLL_CTRL has the same effect, so it loses
every pending set and the slot in progress.

7 Configuration
===============

A slot is prepared by programming its configuration, sending its weight
set and then starting it on the layer stream. The steps for slot n are:

1. Write GAIN0 to GAIN7, PASS_CTRL and PWR_LIMIT as needed. A write
   acknowledged before the last beat of slot n's set reaches slot n
   (Bananaquit-BF interface, section 5.1).
2. Send the weight set of slot n, 10,496 beats in the order group,
   antenna, layer. The first beat has ``wgt_tuser[0]`` high and n in
   ``wgt_tuser[4:1]``, and the last beat has ``wgt_tlast`` high.
3. The block copies the configuration, waits until every slice has
   written the set and runs up to PASS_MAX power passes. STATUS bit 2 is
   set while a set is pending, and bit 3 once its passes have ended.
4. Send the slot start beat, the first beat of the slot's first symbol,
   with ``lyr_tuser[12]`` high and n in ``lyr_tuser[16:13]``. It must come
   after STATUS bit 3 is set, or the slot is dropped.
5. Read APPLIED0 to APPLIED7, PASS_STATUS and SLOT_STATUS for the gains
   installed, the passes run and the slots installed and dropped.

After its last beat a set holds ``wgt_tready`` low until it is installed or
discarded, so the set of slot n+1 is sent during slot n. The rules for
dropped slots and discarded sets are those of the Bananaquit-BF interface,
section 5.2.

Where STATUS is not polled, the slot start must leave time for the set's
last words to be written and for the passes. With three lanes the writes
can wait behind compute reads for up to 8,256 cycles, the copy takes a few
``cfg_clk`` cycles, and eight passes take at most 2,176 cycles at the
specification's 272-cycle limit. The slot start should therefore follow
the set's last beat by at least 10,500 core cycles (9.9 us). This margin
is derived from the specification's figures and has not been run at its
edge.

8 Output lanes and the IFFT input buffer
========================================

Lane s carries the samples of the subcarriers that slice s owns, 32
antennas for each subcarrier in ascending order (Bananaquit-BF
interface, section 3). The symbol latency, from the last element of a
symbol taken in to its last sample sent, is the figure from which the
IFFT array sizes its input buffer. The figures with three lanes are given
in the following table.

=========================================  ===============  ================
Figure                                     Value            Run
=========================================  ===============  ================
Symbol latency, specification's bound      26,000 cycles    --
                                           (24.47 us)
Symbol latency, measured                   22,744 cycles    r11 sign-off
                                           (21.41 us)
Margin against the bound                   3,256 cycles     r11 sign-off
Cycles a subcarrier, bound and measured    86               r11 sign-off
Samples a symbol, lane 0                   8,448            --
Samples a symbol, lanes 1 to 7             7,680            --
Sample width                               48 bits, 32 of   --
                                           them I and Q
=========================================  ===============  ================

The latency is the largest over the symbols of the testbench's workload
run, with every lane ready. An IFFT array that starts a symbol at the bound
after the symbol's last input beat must hold, on each lane, the whole
symbol and the samples of the next symbol that arrive before the bound. The next symbol's compute starts as soon as
the slices have finished the current one, so its samples can come up to
the margin early, 3,256 cycles or 38 subcarriers, which is 1,216 samples a
lane. Lane 0 then needs room for 9,664 samples. These sizes follow from
the figures above and have not been measured at the IFFT side.

9 Power
=======

9.1 Supplies
------------

The block's supplies are given in the following table.

===============  =======  ==========================  ========================
Supply           Nominal  Load                        Connection
===============  =======  ==========================  ========================
VDD, VSS         0.7 V    cells and SRAMs             M9 mesh of the block,
                                                      bumps of section 2.3
VDDA, VSSA       0.7 V    PLL, 6 mA                   own analog pair over the
                                                      PLL
===============  =======  ==========================  ========================

9.2 Power at the workload
-------------------------

The power of one block at TT with the activity of the workload run is
given in the following table. The activity comes from a simulation
without cell delays, so glitch power is left out. The memories' figure
holds the specification's 25 mW a slice and, besides it, 29.8 mW from the
kit's typical-only views, so every figure is an estimate.

=================================  =============  ==============
Item                               Power          Run
=================================  =============  ==============
One slice                          76.5 mW        r11 sign-off
Of it, the nine memories           54.8 mW        r11 sign-off
Eight slices                       611.7 mW       r11 sign-off
Top cells and PLL                  20.8 mW        t13 sign-off
Block                              632.5 mW       t13 sign-off
Block current from VDD at 0.7 V    0.90 A         t13 sign-off
Three blocks                       about 1.9 W    t13 sign-off
=================================  =============  ==============

The whole sign-off run of run t15 passed its power check with the same
slices, but its block figure is not in the run's record, so the block
figure is that of run t13.

9.3 Static drop
---------------

The specification allows a static drop of 2% on each rail, of which the
block takes 1% inside its slices and 1% at its top level. The drop of the
chip's grid up to the block's bumps is outside both. VDDA and VSSA are
limited to 1% at 6 mA, that is 7 mV, so the path from each bump to the PLL
pin must stay below 1.17 ohm. The drops in sign-off's ir, with each rail
fed at the pad points of section 2.3, are given in the following table.

===========  =====  ======  =================  =================
Rail         Level  Limit   Measured           Run
===========  =====  ======  =================  =================
VDD, VSS     slice  1%      0.69% (4.9 mV)     r11 sign-off
VDD          top    1%      0.68% (4.76 mV)    t30e sign-off
VSS          top    1%      0.75% (5.27 mV)    t30e sign-off
VDDA         top    1%      1.0023% (7.02 mV)  t30e sign-off
VSSA         top    1%      0.72% (5.03 mV)    t30e sign-off
===========  =====  ======  =================  =================

VDDA misses its limit on t30e, where the PLL's current runs from the
straps under the pad along the PLL's M6 pin bars. The top now also has M8
straps of both analog nets across the PLL. Added to a copy of t30e's
database they give VDDA 0.47% and VSSA 0.36% in sign-off's ir (run t31),
but no top built with them has an ir figure yet (pending row
``bf_top:ir``). The slice's own figure was computed with every one of its
M6 straps fed ideally, not only those where the top connects.

10 Hand-off views
=================

``make handoff`` writes the views of ``bf_top`` into ``build/handoff/``
from the routed top and the slice views that it was built with, together
with a SHA-256 manifest (``manifest.sha256``). The abstract, the timing
models and the constraints are also kept in ``views/bf_top/``, and sign-off
fails when they differ from the ones built. The views are given in the
following table.

=============  ============================  =================================
View           File                          Content
=============  ============================  =================================
LEF            ``bf_top.lef``                abstract, see section 10.1
Liberty        ``bf_top_ss.lib``,            functional timing model at SS
               ``bf_top_tt.lib``,            (0.63 V, 100 C), TT (0.7 V,
               ``bf_top_ff.lib``             25 C) and FF (0.77 V, 0 C)
SDC            ``bf_top_func.sdc``,          constraints of each mode as read
               ``bf_top_shift.sdc``          on the layout, see section 11
Netlist        ``bf_top.v``                  final netlist, Verilog
SPEF           ``bf_top_ss.spef``,           extracted parasitics; the kit
               ``bf_top_tt.spef``,           has one RC corner, so the three
               ``bf_top_ff.spef``            files hold one extraction
GDS            ``bf_top.gds``                layout with the slices merged
=============  ============================  =================================

The ``bf_top`` netlist instantiates ``bf_slice`` and ``fracn_pll`` as
cells, so a flat run needs the ``bf_slice`` views and the PLL's views from
``views/fracn_pll/`` as well. The slice's own views are written by
``make slice-views`` into ``build/bf_slice/views/``.

10.1 Abstract
-------------

The signal pins stand where the top placed them, on M4 to M7 at the die
edges. VDD and VSS are pins on the M9 straps of the bump grid, and VDDA and
VSSA are pins on the M9 straps over the PLL. The whole die is obstructed
on M1 to M7, and on M8, which holds the via landings of the block's mesh
everywhere. On M9 the PLL ring (section 5) is obstructed, so that no strap
of the chip crosses it, together with any supply wire that is not a pin.

10.2 Timing model
-----------------

The core clock starts at the PLL inside the block, so the model refers the
stream ports to the forwarded clock pins, and the register port to
``cfg_clk``, as given in the following table. In the chip's constraints one
clock of 941.18 ps is created on both forwarded clock pins of each
instance, and the clocks are propagated.

=============================  ============  ================================
Ports                          Referred to   Arcs
=============================  ============  ================================
``lyr_*``, ``wgt_*``           ``west_clk``  setup and hold of the inputs,
                                             clock to output of the ready
                                             outputs
``lane0_*`` to ``lane7_*``     ``east_clk``  setup and hold of the ready
                                             inputs, clock to output of the
                                             lanes
``reg_*``                      ``cfg_clk``   setup, hold and clock to output,
                                             with the insertion of the
                                             ``cfg_clk`` tree as clock tree
                                             arcs
``ref_clk``                    --            clock tree arcs
``lyr_tlast`` to               --            combinational arc in the views
``lyr_tready``                               of run t15; the RTL since run
                                             m06 registers the ready, so the
                                             next views will not have it
``rst_n``, ``cfg_rst_n``,      --            none: the resets are
``scan_*``                                   asynchronous, and the chains
                                             carry data in shift mode only
=============================  ============  ================================

The model does not carry the following, which the chip's analysis must
take from elsewhere:

- Power. The models hold no power groups, so the block's workload power at
  TT comes from its sign-off power figure, not from ``bf_top_tt.lib``.
- On-chip variation. The arcs are written without the 5% derates of the
  block's constraints, so the chip's derates apply to them as to a cell.
- Shortest output paths. Each output has one clock to output table, from
  its latest path, which also serves hold at the neighbour.
- The forwarded clocks' latency from the PLL pin. A clock tree arc on an
  output pin would be taken by OpenSTA as a tree inside the block, so the
  latency is given in each model's header comment only. It is needed only
  to relate ``west_clk`` and ``east_clk`` to each other.
- Shift mode. The chains are timed on the netlist with
  ``bf_top_shift.sdc``.

With an ideal clock at the chip level, OpenSTA removes the ``cfg_clk``
insertion that the clock tree arcs state from the register port's checks.
The input arcs include the driving cell of the block's constraints
(``BUFx4_ASAP7_75t_R``) at each data input.

11 Timing constraints
=====================

The constraints are in ``constraints/``, one file for each level and mode,
in ps and fF. The files are given in the following table.

============================  =====  ==========================================
File                          Mode   Clocks
============================  =====  ==========================================
``bf_top.func.sdc``           func   ``core_clk`` (941.18 ps) on the PLL pin
                                     ``u_pll/CLK_OUT``, ``ref_clk``
                                     (8138.1 ps), ``cfg_clk`` (10 ns)
``bf_top.shift.sdc``          shift  ``scan_clk`` (10 ns) on every register
``bf_slice.func.sdc``         func   ``core_clk`` on the port ``clk``
``bf_slice.shift.sdc``        shift  ``scan_clk`` on the port ``clk``
============================  =====  ==========================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5% early and late, the SRAMs and the PLL by 10%
because their views are typical only. In both modes ``west_clk`` and
``east_clk`` are generated clocks on their output ports, with the clock of
the mode as master. The stream ports are timed against ``core_clk`` from
the mean arrival at the port registers, which the forwarded clocks are
meant to share, so a neighbour that clocks its registers from the
forwarded clock sees the budgets of section 4.

The clocks of the functional mode are asynchronous to each other. Each
crossing between them is bounded by a maximum delay, without clock
latency, of the shorter period of the two clocks, and its hold check is
dropped. ``rst_n`` and ``LOCK`` are bounded to one core period on their way
to the first synchroniser stage, and ``cfg_rst_n`` to one reference period.

The port delays count from the mean clock arrival, which exists only once
the clock tree is built. A flow must therefore source each file again after
clock tree synthesis, with the Tcl variable ``::clock_tree_built`` set
to 1. The slice's port budgets come from its first placed slice
(``bf_slice.budgets.sdc``) with a least delay of 0 outside, which the top's
measured skew at the slice pins is to replace (Bananaquit-BF design
review, case F3).

The hand-off SDC files of ``bf_top`` (section 10) are these files as read
on the routed layout at SS, TT and FF and written back by the tool. Each
port delay there names the register clock pin nearest the mean arrival
(``-reference_pin``), so the files are read as they stand, with no
procedure of their own and no second pass after the clock tree.

12 Estimates and open items
===========================

The kit's SRAM views are typical only, so every SRAM timing and power
figure, and every figure of the Liberty views that includes an SRAM path,
is an estimate. The PLL's views are written from its data sheet and carry
the same figures at every corner.

The items of these notes that are open are the port register spread and
the forwarded clocks' phase (section 3.3), the port figures of section
4.4, the PLL ring (section 2.4), the top's static drop (section 9.3) and
the top's LEF and Liberty (section 10). The project's flat timing of run
t15 with the slices of run r11 reads setup -521.7 ps at SS and hold
-248.6 ps at FF in functional mode and -576.1 ps of hold in shift mode
(pending row ``flat_timing``), so every interface figure above will move
when the top's timing is closed.
