==============================================================
Runs r16 and r17: the slice's port registers mended in the ECO
==============================================================

Runs r16 and r17 take the routed database of run r15 (route stage, before
its ECO) through the ECO, final and view stages of the current flow. Only
the ECO stage changed; every stage before it is r15's, built by the flow
of commit e1a3ce1. Threads: seven. Figures are the stages' own extraction
at SS and FF unless a sign-off run is named.

Cause
=====

r15's whole sign-off run missed hold by 1.0 ps at FF on
``grid_data_q[22]``. On r15's sign-off parasitics the 24 ``grid_data``
port registers sit on ``clkbuf_leaf_21_clk_regs``, which a BUFx8
(``clkbuf_4_8_0_clk_regs``) drives among ten leaf buffers over a long
net: the leaves see a 103 ps edge at FF and the wire takes 30 ps. Wire
delay does not speed up from SS to FF as the cells around it do, so these
registers were 44 ps after the port reference at FF and 27 ps before it
at SS, and a hold buffer that fitted FF did not fit setup at SS.

What-if on r15's sign-off parasitics (the BUFx8 replaced, the SDC read
again): BUFx12f, worst hold +3.4 ps at FF and worst setup +9.5 ps at SS;
BUFx16f +3.1 and +8.2 ps; the original -1.0 and +8.1 ps.

Run r16
=======

The ECO sizes up the tree buffer ahead of the leaf of each endpoint that
misses the hold margin without setup room for a buffer, where that
buffer's loads see an edge slower than 60 ps at FF
(``ECO_CLOCK_SLEW_PS``, ``ECO_CLOCK_BUFFER``): ``clkbuf_4_8_0_clk_regs``
(112 ps, for 23 endpoints) and ``clkbuf_4_10_0_clk_regs`` (78 ps, for
``grid_end_q``). No hold buffer was then needed. The ECO's new detailed
route (every signal net again) moved the port paths by a few ps:

======================  ==========  ==========
Figure (ps)             ECO input   r16 final
======================  ==========  ==========
Setup, SS               +7.6        -1.5
Hold, SS                +2.5        +6.0
Hold, FF                -2.7        +4.1
======================  ==========  ==========

The setup miss is ``grid_data[68]`` to ``grid_data_q[68]``: the port
buffer, a BUFx4f, drives 22 fF with a 105 ps edge at D (53.6 ps of setup
time) behind a hold buffer of the global-route stage (BUFx2, 28.6 ps),
while the path's hold at FF reads +44 ps.

Run r17
=======

Two setup steps join the ECO, both on endpoints under 10 ps of setup at
SS (``ECO_SETUP_MARGIN_PS``), taken on the ECO's input:

* the driver at D is sized up one step where D sees an edge over 60 ps
  (``ECO_SETUP_SLEW_PS``): four, the ``grid_data[68]`` port buffer and
  the reset port buffer three times over (BUFx4f to BUFx8);
* a hold buffer of the global-route stage on the path goes where the
  endpoint's hold keeps 25 ps without it (``ECO_UNHOLD_MARGIN_PS``): six,
  on ``grid_data_q`` 68, 58, 73, 76, 95 and one more, each with 35 to
  42 ps of hold at FF.

======================  ==========  ==========
Figure (ps)             ECO input   r17 final
======================  ==========  ==========
Setup, SS               +7.6        +10.7
Hold, SS                +2.5        +7.5
Hold, FF                -2.7        +3.4
Setup, FF               +83.9       +82.5
======================  ==========  ==========

The detailed route ended with 0 markers; no pin is over the slew target.
The slice's own tree reaches its flops at 221 to 290 ps (budget 225 ps).
