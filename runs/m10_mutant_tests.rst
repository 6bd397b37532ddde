=============================================
Run m10: a paced lane and the weight credits
=============================================

The top's draw over all modules stood at 25 of 30 against a bar of 26
(runs m07 and m08), and a run of commit f7e7e73 at the start of this work
gave the same five survivors. Each survivor's effect was followed from the
mutated signal to the ports, cycle by cycle. Each mutant was then written
into a scratch copy of the RTL, and the outputs of the eleven bench runs
were compared with those of the unchanged RTL in every core cycle. Four of
the five change no output in any run. Mutant 13, whose slice 4 credit
count takes slice 0's as its base, changed ``wgt_tready`` in one cycle of
``bank_sharing``. That cycle led to the stimulus that now catches it, lane
4 paced to a sample every third cycle while slice 4 takes its groups, and
the draw over all modules now catches 26 of 30, its bar.

The bench also reads each case's files once a run and reads sample lines
by position, which takes about 1.1 s of CPU off the eleven runs, far more
than the new stimulus costs. The RTL and the draw are unchanged.

Bench changes
=============

The changes to ``tb/bf_top_tb.sv`` are given in the following table. No
run was added, so the bench keeps eleven runs.

=================  ==========================================================
Run                Change
=================  ==========================================================
``bank_sharing``   While groups 4 to 12 of the next set are sent, lane 4
                   takes a sample only in every third core cycle (lane 0
                   is held, as before). The run takes 74,071 core cycles
                   instead of 74,048.
every case run     ``load_case`` keeps the commands and expected samples of
                   the last case read and restores them when the same case
                   is asked for again. Sample lines in the generator's own
                   layout are read by position, and any other line goes
                   through ``$sscanf`` with the same checks as before.
=================  ==========================================================

Mutant 13
=========

Slice 4's credit count is computed from slice 0's. While slice 4's groups
are sent, slice 0 has nothing outstanding, so slice 4 always shows seven
to nine credits and the top never stops for it. A beat is lost only when
slice 4's buffer falls about eight beats behind the stream. Its buffer
stops for a word write that waits for compute reads of the same bank, and
those reads leave every fourth cycle free. With lane 4 always ready the
MAC reads in a steady rhythm, the writes settle on the free cycles, and
the buffer head waits at most a cycle or two in a whole group. With the
bench before this run the mutant showed in one cycle of ``bank_sharing``.
The RTL dropped ``wgt_tready`` at core cycle 35,130, when slice 4's eight
credits were all out, while the mutant kept it high, ran one cycle ahead
and ended at 74,047 cycles instead of 74,048, with every sample the same.

A lane that takes a sample only every third cycle makes the MAC stall at
its antenna ends, which moves the free cycles against the writes again and
again. A probe in a scratch copy of the RTL (not committed) counted the
cycles in which the head of slice 4's buffer held a beat that it could not
pass on, over the 512 beats of groups 4 and 12, as given in the following
table.

========================  ================  ================
Lane 4                    Head waits        Run, RTL
========================  ================  ================
always ready              2                 passes
one sample in 3 cycles    25                passes
========================  ================  ================

With the mutant written into the RTL of the scratch copy, ``bank_sharing``
with the paced lane fails, and it fails alike when the pacing is moved by
one or two cycles (the RTL passes all three, in 74,068 to 74,071 cycles)::

    BENCH FAIL writes into the shared banks: watchdog: no transfer for 50 us
    (1920 layer beats, 20992 weight beats, 124416 samples taken; tready 1 0)

The whole set was taken, but slice 4 lost weight beats, never reported
the set complete, and no pass started. Pacing at one sample in four cycles
did not make the mutant fail. The failure comes from the bench's existing
watchdog, so the new stimulus has no check of its own to be seen failing.

Other survivors
===============

The scratch bench folded every output of ``bf_top`` into a 64-bit hash at
each falling edge of ``west_clk`` (all ``laneN_tvalid``, ``laneN_tlast``
and ``laneN_tdata``, ``lyr_tready``, ``wgt_tready``, ``reg_ack`` and
``reg_rdata``) and printed it every 5,000 core cycles. Each mutant was
written into the RTL for the one instance that the draw names, selected by
the tied ``slice_id``. The comparison was made with the bench before the
paced lane and again with the bench of this run, and gave the same result
for these four mutants both times. The results and the reason that no
check at the ports sees them are given in the following table.

===  ==============================  ============  ===================================
No.  Mutant                          Outputs       Reason
===  ==============================  ============  ===================================
0    slice 5 ``set_done`` ignores    equal in      ``wgt_dist`` reads ``set_done``
     starts still waiting            every cycle   only in SET_WAIT, once every credit
                                     of the        of the set has been back for seven
                                     eleven runs   cycles. The credit of a start entry
                                                   returns only after the slice has
                                                   popped it, so no start waits
                                                   whenever the top looks, for any
                                                   input.
11   slice 1 weight bank 0 enabled   equal         The extra reads reload the
     in every cycle                                wrapper's held read data only after
                                                   a write with no read behind it. The
                                                   MAC takes a word without a read only
                                                   in cycle 85 of a subcarrier, where
                                                   lanes 1 and 2 are past weight 255
                                                   and take zero, and lane 0 takes
                                                   weight 255 from the older word.
30   slice 7 ``set_open`` high       equal         After a core reset the top discards
     after reset                                   beats until a set start, and beat 0
                                                   of groups 0 to 7 is marked as a
                                                   start, so slice 7's first entry is
                                                   always a start. Entries on the bus
                                                   at the reset reach slice 7 within
                                                   six cycles, while it is still in
                                                   reset (it enters one cycle after
                                                   ``wgt_dist`` and stays for at least
                                                   the 32 cycles of the minimum
                                                   ``rst_n``).
31   slice 3 ``square_last``         equal         ``square_last`` only marks a set's
     inverted                                      last energy pair, so the energies
                                                   and every pass result are
                                                   unchanged. Slice 3's ``set_done``
                                                   rises seven cycles early, at the end
                                                   of group 35, 1,280 beats before
                                                   group 40 ends the set in slice 0,
                                                   and the top reads it only after
                                                   that beat.
===  ==============================  ============  ===================================

Mutants 0 and 31 sit in logic that the top's wait in SET_WAIT makes
redundant. Mutant 11 is of the kind that the mutants check sets aside by
rule (reads that no output uses), but that analysis does not finish on
this design.

Case files
==========

Most of the bench's time goes into weight sets. The top takes a set's
10,496 beats in 14,835 core cycles, because the credit loops of the far
slices are longer than their eight credits, and ``core_reset`` alone
loads ten sets. Beside that, the bench read every case file again at each
``load_case``, and ``core_reset`` and ``reset_min`` load the case
``small`` (73,000 lines) ten and four times. The cost of reading cases,
measured with a scratch bench that only loads them (the least of five
runs on one core, at a load average of about 11), is given in the
following table.

================================  ===========  ===========
Reading                           Before (s)   After (s)
================================  ===========  ===========
``small`` ten times               0.532        0.028
each of the six cases once        0.885        0.445
the eleven runs' loads            1.63         0.50
================================  ===========  ===========

The last row adds up the loads of the runs, one for each case run, ten of
``small`` in ``core_reset`` and four in ``reset_min``. Each change was
seen to fail on a bad input, given to the bench with ``+cases`` from a
scratch copy of the case ``small``, as given in the following table.

==================================  =============  ====================================
Bad input                           Run            Bench output
==================================  =============  ====================================
lane 8 in the eleventh sample line  backpressure,  BENCH FAIL case small: ...
                                    core_reset     expect.txt line 14 not understood:
                                                   L 8 000a372d24e0 0
eleventh sample one bit off         core_reset     BENCH FAIL case small, first
                                                   samples: lane 0 sample 10: got ...
                                                   I 9440 ..., expected ... I 9441
                                                   ... (from the kept copy, at the
                                                   run's second load)
the same line in capitals           backpressure   BENCH PASS (read by ``$sscanf``)
the same line in capitals, one bit  backpressure   BENCH FAIL case small: lane 0 sample
off                                                10: got ... I 9440 ..., expected ...
                                                   I 9441 ...
==================================  =============  ====================================

Results
=======

``signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants
-j 4`` under ``taskset -c 11-14``, on commit f7e7e73 and on the bench of
this run, each with its own ``--out``, gave::

    before  PASS  bench        16 of 16 items passed, 106 s
                    note: the runs took 42 s in all; over 40 s makes
                    gatesim and mutants slow
            OPEN  mutants      1 of 2 items passed, 1011 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (2
                  others proved equivalent, 1 set aside)

    after   PASS  bench        16 of 16 items passed, 89 s
            FAIL  mutants      2 of 3 items passed, 948 s
                  fail pending/*: nothing fails under the pending row
                  bf_top:mutants: remove the row

After the change the draw over all modules passes at 86.667 % (26 of 30
caught, 2 others proved equivalent, 1 set aside), with mutant 13 failing
``test=bank_sharing`` on the watchdog line above, and the control draw at
80 % (16 of 20). The check fails only on the row ``bf_top:mutants`` of
``signoff/pending``, which names a miss that no longer occurs.

The bench figure (``rtl_simulation_s``, the CPU time of the eleven runs
added up) follows the machine's load more than the bench: 41.6 s before at
a load average of 4 to 7, and 35.7 s after at about 12. Five bench checks
of the bench before this run and five of this bench, run in turn at a load
average of 9 to 12.5, gave 30.5 to 35.4 s and 28.8 to 36.3 s. The least time
of each run over its five checks adds up to 29.9 s before and 28.2 s
after. The results before and after are given in the following table.

====================================  ===============  ===============  ======
Figure                                Before           After            Bar
====================================  ===============  ===============  ======
``bf_top``, all modules               25 of 30         26 of 30         26
``bf_top``, control logic             16 of 20         16 of 20         14
Bench runs in all, whole check        41.6 s           35.7 s           40 s
Bench runs in all, least of five      29.9 s           28.2 s           40 s
Reading case files, eleven runs       1.63 s           0.50 s           --
Runs simulated                        909.9 us         909.9 us         --
Lines covered                         99.45%           99.45%           90%
Branches covered                      96.69%           96.69%           90%
====================================  ===============  ===============  ======

Coverage is 1,273 of 1,280 lines and 526 of 544 branches in both runs.
``bank_sharing`` runs 23 core cycles longer, which the simulated total
does not show at its precision. The control draw's survivors are 101,
104, 107 and 109 in this draw, the mutants 100, 103, 106 and 108 of run
m08, and none was tried again. Mutants 0, 11, 30 and 31 of the draw over
all modules stay, for the reasons given above. Gate simulation was not
run, since the RTL did not change.
