=============================================
Run t22: the top on the new slice and grid
=============================================

Run t22 builds the top from synthesis with the two-byte slot counters of
run m09, the slice of run r14 (clock pin on the east face, power pins at
the top's landings) and the power grid of run p01, which no top had used
before. The slice's abstract and timing models were written from r14's
tree database, in one session a corner, so that the top could start
while the slice was routed. That abstract is identical to the one of the
routed slice (the obstructions cover M1 to M6 whether used or not); the
timing models carry the tree stage's clock latency, not the routed one.
The tree stage went on past its insertion budget
(``TOP_CTS_BUDGET_STOP=0``). Threads: four, twelve for the route stage.

Placement and tree
==================

The figures of each stage (SS, placement parasitics) are given in the
following table, with those of run t21 on the old slice and RTL.

==============================  ==============  ==============
Figure                          t21             t22
==============================  ==============  ==============
Cells after synthesis           40,526          40,592
Setup after placement (ps)      --              -41.8
Slice pins at the tree (ps)     426-433         393-404
Flops at the tree (ps)          604-711         547-719
Setup before repair, SS (ps)    -397.2          -567.1
Setup after repair, SS (ps)     -169.6          -138.4
Hold after repair, FF (ps)      +14.9           +14.0
Shift hold after its stage      +15.1 (FF)      +15.1 (FF)
==============================  ==============  ==============

The slot counter is gone from the worst paths. The tree stage's repair
stops at -138.4 ps (TNS -1.46 ns) on the column sum of slices 3 and 7 in
``u_power_ctl``, a 32-bit addition between the pin register at the
channel and the first stage register
(``u_power_ctl.g_column[3].g_stage[0].u_stage.u_data.q[31]``), which
already missed by 41.8 ps after placement.

The clock pin on the east face brings the slice pins 33 ps earlier at the
tree stage (393 to 404 ps against 426 to 433 ps), still over the
specification's 370 ps. The farthest tap now stands in the channel east of
slices 0 and 4, and the taps of slices 3 and 7 in the east strip.

Global route
============

The first global route did not converge: after 50 congestion iterations
the router began dropping the trunk's non-default rule one net at a time
(GRT-0273), and the stage was stopped. Trial global routes of the tree
database at four threads, each with 40 iterations, found the cause:

=========================================  ==========  ==========
Non-default rule kept on                   Iterations  Overflow
=========================================  ==========  ==========
no clock net                               40          0
all 34 trunk nets                          40          not converged
the 26 trunk nets that do not end at a     18          0
slice pin
=========================================  ==========  ==========

The eight branches from the taps to the slice clock pins run about 100 um
along a 12 um channel into the band of slice pins, where the clock pin
now stands amid the outputs. At double width and spacing they left no
room there. The route stage now takes the rule off those branches alone,
and the global route converged with 0 overflow::

    groute   insertion at 8 block pins  min 431.0  mean 451.9  max 459.7 ps  budget 370 ps  FAIL
    groute   insertion at 8570 flops  min 599.7  mean 697.7  max 773.4 ps
    groute   SS  setup  wns   -299.5 ps  tns   -36356.6 ps
    groute   SS  hold   wns     -3.7 ps  tns       -8.6 ps
    groute   FF  setup  wns     34.5 ps  tns        0.0 ps
    groute   FF  hold   wns    -43.2 ps  tns    -3413.3 ps
    groute   overflow 0

Repair on the global routes
===========================

Setup repair on the global routes reached -132.0 ps at SS (TNS -28.0 ns)
and held there, on the column sum named above, for over 2,000
iterations. The ``-max_passes`` bound that the stage first set does not
bound them. Hold repair then reached -28.2 ps at FF (TNS -0.98 ns) on the
scan input of ``u_reg_port.pll_div_q[14]`` and held there for over 1,000
iterations, and the stage was stopped. The stage now passes
``-max_iterations`` to both repairs (1,000 for setup, 500 for hold) and
was started again on the same tree database, but the setup repair's
printed iteration count went past 1,500 there too, so the bound does not
hold the loop that stalls.

The column sum takes about 920 ps of logic between the pin register at
the channel and the first stage register, a ripple of MAJ cells that
synthesis chose. After placement it missed by 41.8 ps with ideal clocks.
With the tree, the slack also depends on the skew between the east
strip's register group, which launches it, and the spine group that
captures it. The fix belongs in the RTL or in synthesis (a registered
split of the 33-bit sum, as for the slot counters, or a carry tree that
synthesis keeps).

In the second attempt the setup repair again stopped at -132.0 ps, and
the hold repair held at -28.2 ps at FF (TNS -1.01 ns) on the same scan
input for over 550 iterations against a bound of 500, and was stopped.
To have a routed top for the physical checks (lvs, IR, the PLL ring),
the route stage was started a third time with repair on the global
routes limited to slew and capacitance (``TOP_GRT_REPAIR=design``). That
run, which keeps the setup and hold misses above, was in its global
route at the stop, and no figure of it is given here.

What failed or went unchecked
=============================

- No detailed route on the current flow: lvs, drc, IR, the PLL ring,
  flat timing and clock insertion on a routed top all wait.
- The top used the slice's timing models from its tree database, with
  the tree stage's clock latency, not the routed slice's.
- Neither repair bound took effect, so a stalled repair must still be
  stopped by hand.
- The hold stall on ``u_reg_port.pll_div_q[14]/SI`` was not analysed.
