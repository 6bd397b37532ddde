=============================================
Bananaquit-BF interface
=============================================

1 Overview
==========

``bf_top`` is seen from outside through two AXI4-Stream inputs on the west
edge (layers and weights), eight AXI4-Stream output lanes on the east edge,
a request/acknowledge register port, clock and reset inputs and the scan
ports on the south edge. All stream ports and the forwarded clocks
``west_clk`` and ``east_clk`` belong to the core clock, which the block
makes itself from ``ref_clk``. The register port belongs to ``cfg_clk``.

Every figure in this document is normative for the testbench and the
reference model. Numbers are decimal unless written with ``0x``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

================  =====  =====  =============================================
Port              Dir    Width  Function
================  =====  =====  =============================================
``ref_clk``       in     1      PLL reference, 122.88 MHz
``cfg_clk``       in     1      register port clock, 100 MHz
``cfg_rst_n``     in     1      reset of the register and reference domains,
                                active low, asynchronous
``rst_n``         in     1      reset of the core domain, active low,
                                asynchronous
``west_clk``      out    1      core clock forwarded to the west neighbours
``east_clk``      out    1      core clock forwarded to the east neighbours
``scan_clk``      in     1      scan shift clock, 100 MHz
``scan_mode``     in     1      high in test: every register takes
                                ``scan_clk``
``scan_en``       in     1      high while shifting
``scan_in``       in     28     scan chain inputs
``scan_out``      out    28     scan chain outputs
================  =====  =====  =============================================

2.2 Layer stream (west)
-----------------------

One beat carries two neighbouring subcarriers of one layer and one PRB.
The six beats of a PRB follow one another in subcarrier order, with no
beat of another PRB between them, and ``lyr_tvalid`` may be low between
them. PRBs and layers may come in any order within a symbol.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
``lyr_tvalid``     in     1      beat valid
``lyr_tready``     out    1      beat accepted when both are high
``lyr_tdata``      in     64     two elements, see below
``lyr_tuser``      in     17     layer, PRB and framing, see below
``lyr_tlast``      in     1      last beat of a symbol
=================  =====  =====  ============================================

The fields of a layer beat are given in the following table. I and Q are
12-bit two's complement; bits outside the fields are ignored.

==================  ====================================================
Field               Meaning
==================  ====================================================
``tdata[11:0]``     I of subcarrier 2b of the PRB (b is the beat number)
``tdata[27:16]``    Q of subcarrier 2b
``tdata[43:32]``    I of subcarrier 2b+1
``tdata[59:48]``    Q of subcarrier 2b+1
``tuser[2:0]``      layer, 0 to 7
``tuser[10:3]``     PRB, 0 to 161
``tuser[11]``       first beat of a PRB (beat 0)
``tuser[12]``       slot start: first beat of the first symbol of a slot
``tuser[16:13]``    slot number, modulo 16, read on slot start beats
==================  ====================================================

``tlast`` is set on the last beat of a PRB that ends a symbol. A slot
start beat is also the first beat of a PRB.

2.3 Weight stream (west)
------------------------

One beat carries one complex weight. A set holds the 10,496 weights of one
slot, in the order group (0 to 40), antenna (0 to 31), layer (0 to 7), with
the layer changing fastest.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
``wgt_tvalid``     in     1      beat valid
``wgt_tready``     out    1      beat accepted when both are high
``wgt_tdata``      in     32     one weight
``wgt_tuser``      in     5      framing
``wgt_tlast``      in     1      last beat of a set
=================  =====  =====  ============================================

The fields of a weight beat are given in the following table.

==================  ====================================================
Field               Meaning
==================  ====================================================
``tdata[11:0]``     I, 12-bit two's complement, 1.0 is 2048
``tdata[27:16]``    Q
``tuser[0]``        first beat of a set
``tuser[4:1]``      slot number of the set, modulo 16, read on the first
                    beat
==================  ====================================================

2.4 Output lanes (east)
-----------------------

Lane s (``lane0_*`` to ``lane7_*``) carries the antenna samples of the
subcarriers that slice s owns.

===================  =====  =====  ==========================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================
``laneN_tvalid``     out    1      sample valid
``laneN_tready``     in     1      sample accepted when both are high
``laneN_tdata``      out    48     sample, see below
``laneN_tlast``      out    1      last sample of the symbol on this lane
===================  =====  =====  ==========================================

The fields of an output sample are given in the following table.

==================  ====================================================
Field               Meaning
==================  ====================================================
``tdata[15:0]``     I, 16-bit two's complement
``tdata[31:16]``    Q
``tdata[36:32]``    antenna, 0 to 31
``tdata[47:37]``    subcarrier, 0 to 1943
==================  ====================================================

2.5 Register port (south)
-------------------------

The register port runs on ``cfg_clk``.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
``reg_req``        in     1      request
``reg_we``         in     1      write when high, read when low
``reg_addr``       in     8      word address
``reg_wdata``      in     32     write data
``reg_ack``        out    1      one-cycle acknowledge
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is high
=================  =====  =====  ============================================

3 Data placement and stream order
=================================

PRB p belongs to precoding group g = p / 4 (integer division), and group g
belongs to slice g mod 8. Group 40 holds PRBs 160 and 161 only. Slice 0
therefore owns 264 subcarriers and slices 1 to 7 own 240.

A slice numbers its subcarriers locally. Local subcarrier k lies in the
slice's local group k / 48, and its global subcarrier is
48 x (s + 8 x (k / 48)) + k mod 48.

Lane s sends its subcarriers in ascending order. For each subcarrier it
sends the 32 antennas in ascending order. ``tlast`` is set on antenna 31 of
the last subcarrier of the symbol.

4 Arithmetic
============

4.1 Layer gain
--------------

Each element x (I or Q separately) of layer l is scaled by the gain G[l]
in use, an unsigned 16-bit value in which 1.0 is 0x4000:

    y = sat16((x * G[l] + 2^11) >> 12)

``>>`` is an arithmetic shift and ``sat16`` limits to -32768 .. 32767.

4.2 Antenna samples
-------------------

For subcarrier k and antenna a, with the scaled elements y[l] of the eight
layers and the weights w[a][l] of the subcarrier's group:

    accI = sum over l of (wI * yI - wQ * yQ)
    accQ = sum over l of (wI * yQ + wQ * yI)

    outI = sat16((accI + 2^10) >> 11),  outQ likewise

The sums are exact (32-bit). A layer/PRB pair that was not sent in the
symbol reads as zero.

4.3 Energies and power passes
-----------------------------

The energy of antenna a and layer l is

    E[a][l] = sum over groups g of n(g) * (wI^2 + wQ^2)

where n(g) is 48, or 24 for group 40. Each slice holds its own groups'
share as a 32-bit unsigned value; the total over the slices is 35 bits.

A power pass computes, with the gains G[l] of the pass:

    Q[l]    = (G[l] * G[l]) >> 16
    C[a][l] = (E[a][l] * Q[l]) >> 12
    P[a]    = sum over l of C[a][l]
    Lf      = max(PWR_LIMIT, 1) * 2^10

Antenna a is overloaded when P[a] > Lf. Layer l carries an eighth or more
of antenna a when 8 * C[a][l] >= P[a]. For every overloaded antenna, the
overload is measured in logarithm units (1/256 of a power of two):

    LOG(v)  = (b - 1) * 256 + LOGTAB[F]
    d[a]    = LOG(P[a]) - LOG(Lf)

where b is the bit length of v and F the eight bits below its leading one
(padded with zeros when v has fewer). Each layer takes the largest d[a] of
the overloaded antennas it carries an eighth of, D[l]. A layer with such an
antenna is cut by the reciprocal square root of the overload:

    h     = max(1, (D[l] + 1) >> 1)
    f     = EXPTAB[h mod 256] >> (h / 256)
    G'[l] = (G[l] * f) >> 15

Other layers keep their gain. The tables are

    LOGTAB[F] = round(256 * log2(1 + F / 256)),   F = 0 .. 255
    EXPTAB[j] = round(32768 * 2^(-j / 256)),      j = 0 .. 255

with round() to the nearest integer, halves away from zero. The tables are
generated, with the reference model, by ``model/tables.py``.

Passes repeat from the cut gains while an antenna is overloaded, up to
PASS_MAX passes. A PASS_MAX of 0 runs no pass and installs the nominal
gains.

5 Slots, weight sets and symbols
================================

5.1 Normal operation
--------------------

A slot starts with a slot start beat on the layer stream. Its weight set
must have been sent in full beforehand, with the same slot number, and its
power passes must have ended. At the slot start the block installs the
set: the gains that the passes produced are applied from the slot start
beat on, and every symbol of the slot is computed with the set's weights.

The nominal gains, PASS_MAX and PWR_LIMIT that a set's passes use are
copied from the registers after the set's last beat. A write acknowledged
before a set's last beat reaches that set, one acknowledged after STATUS
bit 3 is set for it does not, and one in between may. A cut never carries
into the next slot.

The block holds two weight sets: the one in use and one pending. After the
last beat of a set, ``wgt_tready`` stays low until that set is installed
at its slot start or discarded. After an install it also stays low until
the symbols of the set before it have been computed.

A symbol is computed once its ``tlast`` beat has been accepted.
``lyr_tready`` stays low on a ``tlast`` beat until the previous symbol has
been computed, so the latency from the last beat of a symbol to its last
output sample is one compute time (264 subcarriers at 64 cycles, plus the
pipeline) at any input rate.

``lyr_tready`` and ``wgt_tready`` leave registers, so neither depends on the
beat at its pin in the same cycle, and ``laneN_tready`` only reaches
registers. While the previous symbol is computed, ``lyr_tready`` is
therefore low in the cycle after each transfer and rises in the next cycle
only if the beat then waiting at the pin has ``tlast`` low: each beat of
the next symbol takes at least two cycles, and its ``tlast`` beat waits at
the pin until the previous symbol has been computed. At other times the
layer stream takes one beat a cycle, except that ``lyr_tready`` is low
from each ``tlast`` transfer until that beat has left the input register,
and while beats wait there for grid credits. Beats pass the two-beat
input register one a cycle, each at the earliest in the cycle after it
arrived, and ``lyr_tready`` is low while the register holds two beats.
The second beat of each grid word (beat 1, 3 or 5 of a PRB) leaves only
while the word's slice has one of its eight grid credits, and spends it.
A credit can be spent again 17 cycles later for slices 2 and 6 and 19
cycles later for slices 3 and 7, and those of the other slices are
always back in time.

5.2 Dropped slots and discarded sets
------------------------------------

A slot start whose pending set is not complete, has not finished its
passes, or carries another slot number drops the slot: the block accepts
and discards every layer beat up to the next slot start, and no output
is produced for the slot's symbols. At a dropped slot start with number n,
a pending set numbered n, or up to seven slots before n, is discarded,
complete or not; a set numbered one to eight slots after n is kept. The remaining beats
of a discarded set that is still being sent are accepted and ignored.

5.3 After a reset
-----------------

After a core reset, the block accepts and discards weight beats up to the
first beat of a set, holds no weight set, and drops every slot until a
slot start finds a complete set with its passes ended. Layer beats up to
that slot start are accepted and discarded.

6 Resets
========

The following table gives each reset's minimum length and its effect.

===============  ===================  ========================================
Reset            Minimum low time     Effect
===============  ===================  ========================================
``rst_n``        32 core clock        core domain: streams, sets, passes and
                 periods (30.2 ns)    lanes cleared; registers keep their
                                      values and are copied again
``cfg_rst_n``    4 ``cfg_clk``        registers to their reset values, PLL
                 periods (40 ns)      divider and enable to their reset
                                      values; the core keeps running and
                                      copies the registers again once the
                                      reset ends
===============  ===================  ========================================

Both resets are asynchronous and are taken into the block through
synchronisers, so each acts after a few cycles of its own clock. The bounds
are given in the following table (core cycles counted on ``west_clk``).

=======================================================  ==================
Event                                                    Bound
=======================================================  ==================
``rst_n`` falls, or LOCK falls, to ``lyr_tready``,       8 core cycles
``wgt_tready`` and every ``laneN_tvalid`` low
``rst_n`` rises (PLL locked) to the stream ports open    8 core cycles
``cfg_rst_n`` falls to ``reg_ack`` held low              3 ``cfg_clk``
                                                         cycles
``cfg_rst_n`` rises to a held request acknowledged       5 ``cfg_clk``
                                                         cycles
=======================================================  ==================

From the first bound on until the reset is released inside the block, the
ports stay closed: ``lyr_tready``, ``wgt_tready`` and every
``laneN_tvalid`` are low while the core is in reset or the PLL is
unlocked, and ``reg_ack`` stays low while the register domain is in reset.
A port accepts a transfer in the first cycle after its reset has been
released inside the block.

The core copies the whole configuration (gains, PASS_MAX, PWR_LIMIT) by a
request and acknowledge with the register domain: once both domains are
out of reset, and after the last beat of each weight set. The passes of a
set start only after its copy has been acknowledged. They use the last copy
acknowledged before they start.

7 Registers
===========

7.1 Register port timing
------------------------

A request is taken in the first ``cfg_clk`` cycle in which ``reg_req`` is
high and ``reg_ack`` is low. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must
be held until ``reg_ack``, which is high for exactly one cycle, one cycle
after the request is taken. ``reg_req`` may stay high for a further
request. A write takes effect with its acknowledge. Reads of unmapped
addresses return 0, and writes to them or to read-only registers are
ignored.

7.2 Register map
----------------

The registers are listed in the following table. Bits outside the fields
read as 0.

=========  ===============  ====  ============  ===============================
Address    Name             Type  Reset         Fields
=========  ===============  ====  ============  ===============================
0x00       ID               RO    0xBF01_010L   [31:16] 0xBF01, [15:8] 1,
                                                [3:0] lanes per slice (L)
0x01       PASS_CTRL        RW    0x0000_0008   [3:0] PASS_MAX, 0 to 8;
                                                larger values are kept and
                                                act as 8
0x02       PWR_LIMIT        RW    0xFFFF_FFFF   antenna power limit, units of
                                                2^10 (section 4.3)
0x08-0x0F  GAIN0-GAIN7      RW    0x0000_4000   [15:0] nominal gain of layer
                                                0 to 7, 1.0 is 0x4000
0x10       PLL_DIV          RW    0x08A5_8AAB   PLL divider, unsigned 8.24
0x11       PLL_CTRL         RW    0x0000_0001   [0] PLL enable
0x18       STATUS           RO    --            [0] PLL locked, [1] core in
                                                reset, [2] a set has been
                                                received in full and not yet
                                                installed or discarded, [3]
                                                the pending set's passes
                                                have ended
0x19       SLOT_STATUS      RO    0             [15:0] slots installed,
                                                [31:16] slots dropped, both
                                                wrapping
0x1A       PASS_STATUS      RO    0             [3:0] passes run for the
                                                last set, [4] the last pass
                                                found an antenna overloaded,
                                                [15:8] layers cut in any pass
                                                of the set, one bit a layer,
                                                [31:16] longest pass of the
                                                set in core cycles
0x20-0x27  APPLIED0-7       RO    0             [15:0] gain of layer 0 to 7
                                                installed at the last slot
                                                start
=========  ===============  ====  ============  ===============================

Core status (STATUS bits 1 to 3, SLOT_STATUS, PASS_STATUS and the applied
gains) is copied into ``cfg_clk`` registers continuously, so a read never
waits for the core clock. After a core reset these registers read 0.
After ``cfg_rst_n`` they also read 0, and STATUS bits 0 and 1 read 0 and 1,
until they refill, each field on its own, within 12 ``cfg_clk`` cycles of
``cfg_rst_n`` rising. PASS_STATUS is written when a set's passes end, and
not when a discard stops them. A pass is counted from the cycle its
energy streams are started to the cycle its gains are updated.

A write that changes PLL_DIV or PLL_CTRL reaches the PLL within eight
``ref_clk`` cycles. The PLL then relocks, and the core is held in reset
until it has. A write of the value a register holds has no effect.
