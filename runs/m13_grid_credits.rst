=============================================
Run m13: grid credit bursts at the layer port
=============================================

The Bananaquit-BF interface, section 5.1, and the specification, section
8.5, give the layer stream's rate while nothing is computed: a burst to
one slice of columns 2 and 3 waits for grid credits from its 20th beat
on, one cycle in 17 to column 2 and three in 19 to column 3, and the
slices of columns 0 and 1 never wait. No run timed ``lyr_tready``
against the credits. With the credit count of every slice reloaded to
eight in every cycle (the reset condition of the count in ``scatter``
inverted), the top never waited for a credit, and all eleven runs still
passed.

The ``bank_sharing`` run now sends symbol A, which follows the passes of
the run's first set, as one burst of whole PRBs for each slice: group s
of each slice s but 3, then every group of slice 3, all eight layers.
Each burst follows 40 idle cycles and holds ``lyr_tvalid`` high to its
last beat. The bench counts for each beat the rising edges at which it
waited and compares them with a model of the two-beat input register and
the eight credits of the slice, spent by the second beat of each word
and back after 17 cycles (slices 2 and 6) or 19 cycles (slices 3 and 7).
The samples of A are checked as before, on every lane. The RTL and the
mutant draw are unchanged.

Check seen failing
==================

Each fault was written into ``rtl/top/scatter.sv`` of a scratch copy of
the repository (``git worktree add --detach``, with this run's bench),
on the credit count of the ``g_credit`` loop, and the eleven runs were
built with Verilator 5.046 from the files of ``design.json`` and the
macro models of the sign-off configuration. The faults are given in the
following table.

===================================================  ==========================================
Fault, line 294 or 295                               ``bank_sharing`` output
===================================================  ==========================================
``if (!(!rst_n)) begin``, every slice                BENCH FAIL grid credit bursts of symbol A:
                                                     grid credits, slice 2: beat 20 of the burst
                                                     waited 0 cycles, expected 1 (0 in all,
                                                     expected 11) (15743.458 ns, core cycle
                                                     16699)
``if ((s == 2) ? !(!rst_n) : !rst_n) begin``         the same line
``if ((s == 3) ? !(!rst_n) : !rst_n) begin``         ... grid credits, slice 3: beat 20 of the
                                                     burst waited 0 cycles, expected 3 (0 in all,
                                                     expected 177) (17174.356 ns, core cycle
                                                     18218)
``if ((s == 6) ? !(!rst_n) : !rst_n) begin``         ... grid credits, slice 6: beat 20 of the
                                                     burst waited 0 cycles, expected 1 (0 in all,
                                                     expected 11) (15972.364 ns, core cycle
                                                     16942)
``if ((s == 7) ? !(!rst_n) : !rst_n) begin``         ... grid credits, slice 7: beat 20 of the
                                                     burst waited 0 cycles, expected 3 (0 in all,
                                                     expected 33) (16201.270 ns, core cycle
                                                     17185)
``credits[s] <= 4'(s == 5 ? 6 : GRID_CREDITS);``     ... grid credits, slice 5: beat 16 of the
                                                     burst waited 2 cycles, expected 0 (30 in
                                                     all, expected 0) (15553.174 ns, core cycle
                                                     16497)
===================================================  ==========================================

With each of the first five faults the other ten runs passed, and the
bench of run m12 passed all eleven runs with the fault on every slice.
The last fault, six credits for slice 5 from reset, shows the check of a
column 1 slice failing.

Results
=======

``signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants -j 8``
on the unchanged RTL gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 542 s
    figures: bench_symbol_latency_cycles=22744 bench_subcarrier_cycles=86
             bench_lanes=3 bench_power_pass_cycles=165

The draw over all modules caught 26 of 30 (2 others proved equivalent, 1
set aside) and the control draw 16 of 20 (1 proved equivalent). The
survivors are m12's, 0, 11, 31 and 32 and control 101, 104, 107 and 109.
No drawn mutant lies in the grid credit counts, so the new check moves
neither figure. The ``bank_sharing`` run printed::

    grid credits, slice 0 (column 0): 192 beats waited 0 cycles (expected 0), first waiting beat none (expected none)
    grid credits, slice 1 (column 1): 192 beats waited 0 cycles (expected 0), first waiting beat none (expected none)
    grid credits, slice 4 (column 0): 192 beats waited 0 cycles (expected 0), first waiting beat none (expected none)
    grid credits, slice 5 (column 1): 192 beats waited 0 cycles (expected 0), first waiting beat none (expected none)
    grid credits, slice 2 (column 2): 192 beats waited 11 cycles (expected 11), first waiting beat 20 (expected 20)
    grid credits, slice 6 (column 2): 192 beats waited 11 cycles (expected 11), first waiting beat 20 (expected 20)
    grid credits, slice 7 (column 3): 192 beats waited 33 cycles (expected 33), first waiting beat 20 (expected 20)
    grid credits, slice 3 (column 3): 960 beats waited 177 cycles (expected 177), first waiting beat 20 (expected 20)

The CPU time of each run is given in the following table: in the run
above, at ``-j 8`` and a load average of about 9, and the least of two
checks with ``--only design,bench -j 1`` at a load of 1 to 3, in the
same scratch copy and alternated with two checks of run m12's bench.

==========================  ==============  ==========  ==========
Run                         Simulated (us)  ``-j 8``    ``-j 1``
==========================  ==============  ==========  ==========
``workload``                109.9           6.9 s       4.0 s
``slot_gain``               80.9            4.4 s       2.7 s
``sparse``                  84.8            2.9 s       3.1 s
``backpressure +seed=1``    47.8            2.8 s       1.5 s
``set_order``               61.0            2.6 s       1.9 s
``slot_number``             88.5            2.8 s       2.9 s
``core_reset``              141.9           4.5 s       4.1 s
``cfg_reset``               68.2            2.5 s       1.9 s
``reset_min +seed=2``       125.2           4.3 s       3.8 s
``registers``               31.9            1.6 s       1.1 s
``bank_sharing``            71.4            2.7 s       2.2 s
Total                       911.5           37.9 s      29.3 s
==========================  ==============  ==========  ==========

The results before and after are given in the following table.

==============================  ==================  ==================  ======
Figure                          Before              m13                 Bar
==============================  ==================  ==================  ======
``bf_top``, all modules         26 of 30            26 of 30            26
``bf_top``, control logic       16 of 20            16 of 20            14
``bf_slice``, all modules       26 of 30            26 of 30            26
``bf_slice``, control logic     15 of 20            15 of 20            14
Lines covered                   99.45%              99.45%              90%
Branches covered                96.69%              96.69%              90%
``bank_sharing`` simulated      69.8 us             71.4 us             --
Bench runs, ``-j 1``            32.4 and 31.7 s     30.7 and 31.6 s     40 s
Bench runs, whole check         34.6 s              37.9 s              40 s
==============================  ==================  ==================  ======

Before is run m12 for the top's draws and whole check (at a load of
about 8), run m11 for coverage and the verification plan's earlier
figures for the slice's draw. The ``-j 1`` times before are run m12's
bench in the same two checks as m13's.
The bursts add 1.6 us to ``bank_sharing``, which the CPU times do not
resolve. At ``-j 8`` with coverage and the draw beside it, the bench came
within 2.1 s of its bar, so the margin rests on the machine's load. The
slice's draw was run with
``signoff run signoff/bf_slice.toml --only lock,design,bench,mutants -j 8``
(31.1 s of simulation) and its survivors are those of the verification
plan.

Not checked
===========

The model holds only for bursts from rest. Beats sent while a symbol is
computed are not timed, and a credit of column 0 or 1 that came back
after up to 16 cycles would not stop a beat, so the check cannot tell it
from the specified 12 and 14 cycles. Gate simulation was not run.
