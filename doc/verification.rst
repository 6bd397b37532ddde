=============================================
Bananaquit-BF verification
=============================================

1 Case files
============

The reference model (``model/``) writes each test case into its own folder
under ``tests/cases/``. A case holds three text files, read by the
testbench line by line. Numbers are hexadecimal without a prefix unless
stated. Every file starts with comment lines beginning with ``#`` that name
the generator.

1.1 Layer stream, ``lyr.txt``
-----------------------------

The commands of the layer stream file are listed in the following table.

=======================  =====================================================
Command                  Meaning
=======================  =====================================================
``B tuser tlast tdata``  send one beat (tuser 17 bits, tlast 0 or 1, tdata
                         64 bits)
``I n``                  hold ``lyr_tvalid`` low for n core cycles (decimal)
``R``                    poll STATUS until bit 3 (the pending set's passes
                         have ended) is set
``A k``                  wait until the weight stream has passed marker k
                         (decimal)
``C addr mask value``    read a register and compare the masked value
=======================  =====================================================

1.2 Weight stream, ``wgt.txt``
------------------------------

The weight stream file takes ``B`` (tuser 5 bits, tdata 32 bits), ``I`` and
``C`` as above, and the following commands.

=======================  =====================================================
Command                  Meaning
=======================  =====================================================
``W addr value``         write a register and wait for its acknowledge
``M k``                  marker k (decimal) has been passed
=======================  =====================================================

1.3 Expected results, ``expect.txt``
------------------------------------

The expected results are listed in the following table.

=======================  =====================================================
Line                     Meaning
=======================  =====================================================
``L lane tdata tlast``   the next sample on lane ``lane`` (decimal), tdata 48
                         bits, tlast 0 or 1
``C addr mask value``    a register compare made once every lane has sent
                         all its expected samples
``S n``                  the case carries n computed symbols (decimal)
=======================  =====================================================

The samples of each lane come in the order of that lane; the lanes are
independent of each other.

2 Cases
=======

The cases are written by ``model/gen_cases.py`` with the reference model
``model/bfmodel.py``, which gives every lane sample and register bit for
bit as the Bananaquit-BF interface, sections 3 to 5, defines them. Each
case draws its data from a fixed seed of its own, so its files change only
with the generator. Every case first writes the configuration registers it
depends on, so it can follow any reset or earlier case. The model runs the
two streams in the order that the block enforces, fills in the register
compares and reads its own files back before it accepts a case.

::

    python3 model/gen_cases.py [--out tests/cases] [case ...]
    python3 model/bfmodel.py --check tests/cases/*
    python3 model/bfmodel.py --self-test

The self-test compares the four-lane and three-lane orders of the
Bananaquit-BF specification, section 3.4, with the direct sums, and the
power passes with the same formulas in real arithmetic. It must also see a
corrupted table and a three-lane order with one accumulator fail.

2.1 Case list
-------------

The cases are listed in the following table, with the faults of the
Bananaquit-BF design review that they cover.

===============  ==========================================================  =======
Case             Content                                                     Faults
===============  ==========================================================  =======
``workload``     Two slots of two symbols of 162 PRBs and eight layers,      R1, R2,
                 sent at full rate. Set A (slot 0) is cut in three passes.   R4, R8
                 Set B (slot 1) is sent while slot 0 is computed, with
                 other weights and gains, and the gain of layer 1, raised
                 from 0x3800 to 0xA000, is cut.
``slot_gain``    Slots 1, 2 and 3 with one symbol of six PRBs each and the   R2, R8
                 same weights. The gain of layer 5 is raised to 0xFFFF
                 after set 1 and restored after set 2, so only slot 2 is
                 cut, by more than a factor of two in gain.
``sparse``       Five layers, a quarter of the layer/PRB pairs missing,      S2
                 pairs in shuffled order with idle gaps and the ignored
                 ``tdata`` bits set. Two later symbols, one in each slot,
                 carry PRBs 0 to 3 only, so slices 1 to 7 get no grid
                 word. PASS_MAX is 3 and both sets stay overloaded.
``set_order``    Sets 0 and 1 sent back to back after reset, with a pass     R1, R3,
                 limit of 12, which the block takes as 8. Set 0 runs eight   S4
                 passes and stays overloaded. Set 1 ends while slot 0 is
                 computed and is overloaded only through the energy of
                 its last sixteen beats (group 40, antennas 30 and 31).
``slot_number``  Slot 4 starts as soon as set 4 has ended (``M`` and         S3
                 ``A``), before its passes can start, and slot 5 while the
                 passes of set 5 run. Both slots are dropped and both sets
                 discarded. Slot 6 then uses set 6. Slot 3, which no set
                 carries, is dropped, set 7 is kept and slot 7 uses it.
                 Set 7 has a pass limit of 0, so it runs no pass and
                 installs the nominal gains.
``small``        One set and one symbol of PRBs 0, 9 and 161 in eight        --
                 layers, for the register, reset and back-pressure runs.
                 Antenna 0 carries layers 0 and 2 only, at unity gain,
                 with layer 2 at exactly one eighth of its power, so the
                 eighth rule of the interface, section 4.3, holds with
                 equality. Antenna 0 alone is overloaded and is cut once.
===============  ==========================================================  =======

2.2 Sizes
---------

The sizes of the cases are given in the following table, in lines without
the comment lines. Every computed symbol gives 62,208 samples, because a
layer/PRB pair that is not sent reads as zero.

===============  =======  ====  ===============  =======  =======  ==========
Case             Symbols  Sets  Slots installed  lyr.txt  wgt.txt  expect.txt
                                and dropped
===============  =======  ====  ===============  =======  =======  ==========
``workload``     4        2     2, 0             31,106   21,005   248,844
``slot_gain``    3        3     3, 0             903      31,502   186,636
``sparse``       3        2     2, 0             4,015    21,002   186,636
``set_order``    2        2     2, 0             1,542    21,002   124,428
``slot_number``  2        4     2, 3             837      41,998   124,428
``small``        1        1     1, 0             146      10,506   62,220
===============  =======  ====  ===============  =======  =======  ==========

2.3 Stream order
----------------

The two streams meet only through ``wgt_tready``, ``R`` and the markers.
A register write that follows a set on the weight stream comes after an
idle of 2,000 core cycles, or 8,000 where the set can end while the slices
compute, because the set's configuration copy waits for its last beat and
a slice can hold that beat for up to 6,144 cycles. An ``R`` or a status
compare less than 600 core cycles after a slot start is preceded by an
idle, so that the status mirror no longer shows the set just installed.

Layer elements are Gaussian, with a standard deviation of 800 to 1,700
for each layer and a spread of half an octave from PRB to PRB, saturated
to 12 bits. Weights have a standard deviation of 700 to 1,000, raised or
lowered for some antennas and layers to shape the overloads. About one in
5,000 output values of the workload saturates.

3 Testbench runs
================

The top-level testbench ``bf_top_tb`` (``tb/bf_top_tb.sv``) drives
``bf_top`` through its ports only and checks it against the cases of
section 2 and against its own bench-made streams. It is built by Verilator
with ``--binary --timing`` and a time scale of 1 ns/1 ps, and each run is
selected by ``+test=NAME``. The core clock comes from the PLL model, and
core cycles are counted on rising edges of ``west_clk``.

3.1 Clocks, drivers and monitors
--------------------------------

``ref_clk`` toggles at ``+period_ns`` (8.1381 ns by default) and
``cfg_clk`` at 10 ns. ``scan_mode`` and ``scan_en`` are held low and
``scan_clk`` does not toggle. ``cfg_rst_n`` is released at 50 ns and
``rst_n`` at 150 ns, and every run then waits until STATUS shows the PLL
locked and the core out of reset.

``ref_clk`` can also be set from the core clock's period. With
``+core_period`` the bench takes ``+period_ns`` as the period of the core
clock and derives the reference period through the reset value of
PLL_DIV (0x08A58AAB, a ratio of 8.6466), so 0.94118 ns gives a reference
period of 8.1380 ns. The slice's own sign-off needs this (section 3.11).

All stream and register inputs change at a falling edge of their clock.
Outputs that leave registers (``laneN_tvalid``, ``laneN_tdata``,
``laneN_tlast``, ``reg_ack`` and ``reg_rdata``) are read at the falling
edge, before the inputs driven there take effect. A sample is taken at the
next rising edge when ``laneN_tvalid`` was high at that read and the bench
drove ``laneN_tready`` high. The stream readies ``lyr_tready`` and
``wgt_tready`` are sampled at the rising edge, as the design samples them,
and a beat counts as taken when its ready was high at that edge.

The flops of a gate netlist start random, and the core resets are
synchronous, so the outputs are unknown until the first reset has acted.
The lanes are therefore judged only from the close bound of the first
core reset on (eight core edges, section 3.6). Every check applies after
that edge.

The bench steps are static tasks of a class. They never write an input of
``bf_top`` themselves. They write a bench variable of the same name and
trigger the event ``drive_ports``, and one process at module level copies
every such variable to the input in the same time step. Verilator 5.046
does not re-evaluate the design's combinational logic when a class method
writes a variable connected to an input, so that a request written by a
class task was answered one cycle late (``reg_ack`` depends on
``reg_req`` and ``reg_addr`` through the request logic and the read
multiplexer). ``laneN_tready`` is written by the lane monitor, which is a
module-level process.

The layer and weight drivers play the ``lyr.txt`` and ``wgt.txt`` commands
of a case in parallel, and one register master serves ``C``, ``W`` and
``R`` commands of both in the order they are issued. After every ``R`` the
bench reads PASS_STATUS. The lane monitor holds one queue of expected
samples per lane and compares every accepted sample with the head of its
lane's queue (``tdata`` and ``tlast``). A sample with no expected sample
left fails the run, and so does a run that ends with samples still
expected. The ``C`` lines of ``expect.txt`` are read once every lane has
sent all of its samples, and each lane must have ended exactly ``S``
symbols. SLOT_STATUS is compared as a count from the start of the case, so
that a case can run again after a reset of the register domain alone.

3.2 Checks in every run
-----------------------

The following checks run throughout every run. The drain is checked at
the end of every run, and the symbol latency at the end of the workload
run.

===========================  ================================================
Check                        Failing condition
===========================  ================================================
register timing              ``reg_ack`` not high in the cycle after the
                             request cycle, high in the request cycle, high
                             for two cycles, or high with no request in the
                             cycle before
lane hold                    ``laneN_tvalid`` falls, or ``tdata`` or
                             ``tlast`` change, before a sample is taken,
                             outside a reset
quiet ports                  ``lyr_tready``, ``wgt_tready`` or any
                             ``laneN_tvalid`` high from the eighth core edge
                             after ``rst_n`` falls until it rises (from the
                             eighth core edge of the run for the first
                             reset), or in a known unlocked window of the
                             PLL
quiet register port          ``reg_ack`` high from the third ``cfg_clk``
                             edge after ``cfg_rst_n`` falls until it rises
held read                    a read held through ``cfg_rst_n`` not
                             acknowledged by the fifth ``cfg_clk`` edge
                             after the release (in the runs that hold one)
watchdog                     no stream transfer for 50 us, or a run longer
                             than 2 ms of simulated time
drain                        a lane sample in the 430 core cycles (five
                             subcarriers, 320 cycles with four lanes) after
                             the last expected sample of a run, with every
                             lane ready, or any ``laneN_tvalid`` high at
                             their end
symbol latency               ``FIGURE symbol_latency_cycles`` (section 3.5)
                             above the specification's bound for the lane
                             count in ID[3:0], which is 18,900 core cycles
                             with four lanes and 26,000 with three, or ID
                             giving another lane count
===========================  ================================================

3.3 Bench-made streams
----------------------

Where a run must see which gains the core used, the bench makes its own
set and symbol. The set has identity weights: antenna a carries layer
(a + v) mod 8 with the weight -1.0 (0x800) and every other weight is 0, so
that each sample is the negated, gain-scaled layer element and the bench
predicts every sample with the formulas of the Bananaquit-BF interface,
section 4. The symbol carries random elements for PRBs 0, 4, 8, 12, 16,
20, 24, 28 and 160 (one PRB for each slice). With PWR_LIMIT at its reset
value no antenna can be overloaded, because the largest antenna power,
1944 x 2^22 x 65534 / 2^12 (about 2^37), is below 2^42, so the applied
gains equal the nominal gains.

A bench-made symbol may carry any list of PRBs and layers, and its beats
may be sent in several parts with idles between them, so that a run can
time the grid writes of one slice against the compute of the symbol
before. The identity set can likewise be sent in parts.

A bench-made slot is checked on the first 384 samples of lane 0 (PRB 0 of
every antenna), and then ended with a core reset of minimum length, which
saves the rest of the compute time. In the reset runs, case ``small`` is
checked the same way after most resets: its first 64 samples on every lane
and the register compares of its ``expect.txt``, then a core reset of
minimum length or the next reset of the run. A full symbol after a reset
is checked only by the runs that play a whole case.

3.4 Runs
--------

The runs are listed in the following table, in the order of
``design.json``, with the faults of the design review (R) and the second
review (S) that they answer.

===========================  ================================================  ========
Run                          Content                                           Faults
===========================  ================================================  ========
``+test=workload``           Case ``workload``, every sample checked, lanes    R1, R2,
                             always ready. Prints the figures of section 3.5   R4, R8
                             and checks the symbol latency against its bound
                             (section 3.2).
``+test=slot_gain``          Case ``slot_gain``.                               R2, R8
``+test=sparse``             Case ``sparse``.                                  S2
``+test=backpressure``       Case ``small`` with random ``laneN_tready`` on    --
``+seed=1``                  each lane (low one cycle in four, and stalls of
                             300 to 2,500 cycles), every sample checked.
``+test=set_order``          Case ``set_order``.                               R1, R3,
                                                                               S4
``+test=slot_number``        Case ``slot_number``.                             S3
``+test=core_reset``         ``rst_n`` alone in mid-traffic of ``small``: at   R9
                             weight beats 1, 4,100 and 10,495 of a set, at
                             beat 3 of a PRB, during the power passes
                             (PWR_LIMIT at 1, 300 cycles after the set's last
                             beat) and while the lanes send, with every lane
                             held not ready for 200 cycles before that reset
                             and through it, so that a sample left in a lane
                             stage after the reset shows as an unexpected
                             sample. Then a lock loss mid-symbol, by writing
                             PLL_DIV to 8.0 and back. After each: quiet
                             ports, beats offered during the reset taken
                             within eight core cycles of its end (mid-PRB and
                             mid-set beats, which must be discarded), a
                             register read in the first ``cfg_clk`` cycle, a
                             register written before the reset read back, and
                             ``small`` checked as in section 3.3. After the
                             reset at weight beat 4,100 the source sends the
                             rest of the cut set up to its ``tlast`` beat, as
                             a source that does not see the reset would.
                             These beats must be discarded. STATUS bits 2
                             and 3 must read 0 after 600 core cycles, and a
                             slot start with the set's number must be
                             dropped (SLOT_STATUS[31:16] up by one, [15:0]
                             unchanged). Each reset from weight beat
                             4,100 on hits the case that the step before left
                             running. The reset at weight beat 4,100 is
                             therefore followed only by the rest of the cut
                             set and a set taken to its last beat, and the
                             reset at beat 10,495 by a set, its passes and
                             the start of its symbol.
``+test=cfg_reset``          ``cfg_rst_n`` alone after zero, one and two       R10
                             writes of GAIN2, with a read held through the
                             reset: ``reg_ack`` low during it and every
                             register at its reset value after it. The first
                             slot below carries the reset gains of layers 0
                             to 3. Then GAIN4 and GAIN5 written back to back
                             from 60 beats before the end of a set for 240
                             cycles, in both phases of the port: APPLIED4 and
                             APPLIED5 must be one state of the written
                             sequence. Then ``rst_n`` alone after zero, one
                             and two writes of GAIN1: the register keeps its
                             value, and a bench-made slot after the third
                             uses it. Last, a set is held before its last
                             beat while ``cfg_rst_n`` is pulsed for 40 ns.
                             GAIN3 is written right after the held read,
                             and the last beat is taken within two core
                             cycles of the write's acknowledge, while the
                             copy that follows the reset is still open. The
                             set's slot must carry the written gain, on lane
                             0 and in APPLIED3.
``+test=reset_min``          Resets at their minimum length (section 3.6).     R9, R10
``+seed=2``                  Random framing, data, registers and lane ready
                             first, then ``rst_n``, ``cfg_rst_n`` and both at
                             a random point. A reset of each kind started at
                             each of six ``cfg_clk`` cycles after a reset
                             release, and at cycles 0, 2 and 4 after a set's
                             last beat, which start a configuration copy.
                             ``cfg_rst_n`` started at six consecutive cycles
                             of the status mirror, and at each of four cycles
                             of a read held through it. ``small`` is checked
                             as in section 3.3 after the random starts of
                             ``rst_n`` and of both resets, after the last
                             offset and at the end of the run. After
                             ``cfg_rst_n`` alone at a set's end, the set must
                             still run its passes and carry a bench-made
                             symbol, which also shows that the core recovered
                             from the resets at the two sets before.
``+test=registers``          Reset value of every register, reads of all       --
                             unmapped addresses, four patterns written to
                             every read/write register and read back with
                             their fields, writes to read-only and unmapped
                             addresses ignored, four back-to-back requests
                             with ``reg_req`` held high, PLL_DIV at 8.0
                             (STATUS shows the relock, the core clock
                             changes from 1,062 to 983 edges in 1 us), and
                             PLL_CTRL at 0 (core clock stopped, reads still
                             complete).
``+test=bank_sharing``       Grid and weight writes into the banks that        R3
                             compute reads (section 3.8). Symbol A carries
                             every layer of group s of each slice s but 3 and
                             of every group of slice 3, sent as one burst for
                             each slice while nothing is computed, and the
                             cycles that each beat waits are compared with
                             the credit model of section 3.9. The grid words
                             of symbol B for layers 0 to 3 are sent from
                             subcarrier 200 of A's compute. Lane 4 is held
                             until 2,000 core cycles after A's last beat, and
                             the next set's groups 4 to 12 are sent once lane
                             4 has sent 191 subcarriers of A, with lane 0
                             held and lane 4 paced to a sample every third
                             cycle meanwhile. B is checked whole, and symbol
                             C of the next slot up to subcarrier 96 of lane
                             4, then cut.
===========================  ================================================  ========

3.5 Figures
-----------

The workload run prints the following figures, on lines of their own.

===================================  ========================================
Line                                 Measure
===================================  ========================================
``FIGURE symbol_latency_cycles N``   maximum over symbols of the core cycles
                                     from the cycle the symbol's ``tlast``
                                     beat is taken to the cycle its last
                                     sample is taken on the last of the eight
                                     lanes; the n-th ``tlast`` beat is paired
                                     with the n-th symbol end, and the run
                                     fails unless both counts equal ``S``
``FIGURE subcarrier_cycles N``       on each lane and in each symbol, the
                                     cycles from the first sample of the
                                     second subcarrier to the first sample of
                                     the last, divided by the subcarriers in
                                     between and rounded up; maximum over
                                     lanes and symbols
``FIGURE lanes N``                   ID[3:0]
``FIGURE power_pass_cycles N``       PASS_STATUS[31:16] read after each
                                     ``R``, maximum over the sets of the run
===================================  ========================================

The first subcarrier of a symbol is left out of the pace, because it
includes the start of the pipeline. The run also prints the longest single
gap between subcarriers, for information.

3.6 Reset lengths and bounds
----------------------------

The bench applies the minimum lengths and the bounds of the Bananaquit-BF
interface, section 6, as given in the following table. A bound of n
cycles is met when the port shows the required state at the first read
after the n-th rising edge of its clock that follows the reset edge. The
unlocked window of the PLL is the bench's own reading of the PLL model and
of the interface, section 7.2.

===============================================  ===========================
Quantity                                         Value
===============================================  ===========================
minimum ``rst_n`` low time                       30.2 ns
minimum ``cfg_rst_n`` low time                   40 ns
core edges after ``rst_n`` falls before the      8
stream ports must be closed
core cycles after ``rst_n`` rises within which   8
a held beat must be taken
``cfg_clk`` edges after ``cfg_rst_n`` falls      3
before ``reg_ack`` must stay low
``cfg_clk`` edges after ``cfg_rst_n`` rises      5
within which a held read is acknowledged
unlocked window after a PLL_DIV write            from 10 reference cycles
                                                 after the first write to 32
                                                 reference cycles after the
                                                 second
===============================================  ===========================

3.7 Reading of the interface
----------------------------

The register port timing is read as follows: the request cycle is the
first cycle with ``reg_req`` high and ``reg_ack`` low, and ``reg_ack`` is
high in the next cycle. With ``reg_req`` held high, requests are therefore
taken every second cycle. The master holds ``reg_req`` and the request
fields through the acknowledge cycle.

Register bits outside the fields of the Bananaquit-BF interface,
section 7.2, are compared only at their reset value, which is given for
the whole word. After a write they are not compared. ID[3:0] is compared
with ``SLICE_LANES`` of the design's package ``bf_pkg``.

A weight set whose last beat is followed within a few ``cfg_clk`` cycles
by ``cfg_rst_n`` may take its gains from the registers before the reset or
from their reset values, because its passes use the copy acknowledged
last before they start, and that depends on where the reset falls. The
bench writes the reset values before such a set, so that both give the
same samples.

3.8 Shared banks
----------------

Grid bank 2 and weight bank 1 of every slice hold the end of half 0 and
the start of half 1 (Bananaquit-BF specification, section 3.3), and a
compute read wins the bank, so a write into the other half waits in the
slice's write buffer. A write let in beside a read is lost and shows as a
wrong element in the next symbol. The compute of a subcarrier takes
``SUBCARRIER_CYCLES`` (86 cycles with three lanes, 64 with four). The run
times its grid writes in those units after the ``tlast`` beat of symbol A,
and its weight writes by the subcarriers that lane 4 has sent, as given in
the following table.

================================  =============  ============================
Reads of the shared bank          Subcarriers    Writes sent into them
================================  =============  ============================
grid half 0, layer 7, local       200 to 239     symbol B, layers 0 to 3 of
quads 50 to 59 (slice 3)                         slice 3 (grid half 1)
grid half 1, layers 0 to 3        0 to 167       symbol B, layer 7 of PRBs
(slice 3)                                        140 to 143 (grid half 0),
                                                 sent 1,000 cycles after A
weight half 0, local group 4      192 to 239     next set, groups 4 to 12
(slice 4)                                        (weight half 1), sent once
                                                 lane 4 has sent subcarrier
                                                 191
================================  =============  ============================

After a core reset the first symbol takes grid half 0 and the first set
weight half 0, so the first and third rows meet their reads. The second
row covers the other grid half without a check of its own.

Lane 4 is held not ready from before symbol A until 2,000 core cycles
after A's last beat while the other lanes run, and slice 4's compute
stops once its lane is full, so it falls behind the other slices. The
weight writes are therefore timed at the port rather than from A's last
beat. Lane 0 is held while groups 4 to 12 are sent, so that slice 0 takes
group 8 at once while the writes of slice 4 wait for its compute reads.
The holds are the long stall of one slice's lane that case F10 of the
Bananaquit-BF design review asks for.

While groups 4 to 12 are sent, lane 4 takes a sample only in every third
core cycle. Slice 4's compute then stalls at the end of its antennas, so
the free cycles between its weight reads move against the word writes of
its buffer again and again, and the buffer falls behind a stream of one
beat a cycle (25 cycles in which its head waits, over groups 4 and 12,
against 2 with the lane always ready, run m10). The top must stop sending
to slice 4 when its eight credits are out, or beats are lost and the set
never completes. The samples of the run are checked by the comparison of
section 3.1, and the holds and the pacing add no check of their own.

3.9 Grid credits
----------------

While no symbol is computed, the layer stream's rate is set by the
two-beat input register and the grid credits of the Bananaquit-BF
interface, section 5.1. The bench models both cycle by cycle. Beats leave
the register one a cycle, each at the earliest in the cycle after it
arrived, and ``lyr_tready`` is low in every cycle that begins with two
beats in the register. The second beat of a grid word (beat 1, 3 or 5 of
its PRB) leaves only while its slice has one of its eight credits, and
takes that credit out for 17 cycles to slices 2 and 6 and for 19 cycles
to slices 3 and 7. The credits of the slices of columns 0 and 1 never
stop a beat.

In ``bank_sharing`` symbol A follows the passes of the run's first set,
so nothing is computed while it arrives. It is sent as one burst of whole
PRBs for each slice, with ``lyr_tvalid`` held high from the first beat of
a burst to its last, and each burst follows 40 idle cycles, so that it
starts from an empty register with every credit back. For each beat the
bench counts the rising edges of the core clock at which the beat waited
(``lyr_tvalid`` high and ``lyr_tready`` low). The run fails on the first
beat whose count differs from the model's, and each burst prints its
measured and expected totals and its first waiting beat. The bursts are
given in the following table, in the order sent, with the model's
figures.

=====  ======  ===========================  =====  ===============  =============
Slice  Column  PRBs, all eight layers       Beats  Waiting cycles   First waiting
                                                                    beat
=====  ======  ===========================  =====  ===============  =============
0      0       0 to 3 (slot start)          192    0                none
1      1       4 to 7                       192    0                none
4      0       16 to 19                     192    0                none
5      1       20 to 23                     192    0                none
2      2       8 to 11                      192    11               20
6      2       24 to 27                     192    11               20
7      3       28 to 31                     192    33               20
3      3       groups 3, 11, 19, 27 and 35  960    177              20
               (``tlast`` on the last)
=====  ======  ===========================  =====  ===============  =============

From the 20th beat on, the model lets a burst to column 2 wait one cycle
in 17 and a burst to column 3 three cycles in 19, which is the rate of
the Bananaquit-BF specification, section 8.5. A credit count that is
reloaded in every cycle, in any one of slices 2, 3, 6 and 7, makes that
slice's burst fail at beat 20 and passes every other run (run m13).

The model covers only bursts that start from rest. Beats sent while a
symbol is computed, such as those of symbol B, are not timed, because
the interface then states only that each beat takes at least two cycles.
Eight credits spent at most every second cycle last 16 cycles, so a
credit of column 0 or 1 that came back after up to 16 cycles would never
stop a beat, and the check cannot tell it from the 12 and 14 cycles of
the specification, section 8.5.

3.10 Results on the RTL
-----------------------

In run m13, ``signoff run signoff/bf_top.toml --only design,bench -j 1``
passed twice with the eleven runs of ``design.json``, built by Verilator
5.046 on a shared 15-core machine at a load average of 1 to 3. The
sign-off command measured 30.7 and 31.6 s of simulation for all runs
together, against its 40 s. With ``-j 8`` and coverage and mutants in
the same run, at a load of about 9, it measured 37.9 s. The times follow
the load of the machine more than the bench, so the table gives each
run's least CPU time over the two checks at ``-j 1``.

==========================  ==============  ==========  ===================
Run                         Simulated (us)  CPU (s)     Result
==========================  ==============  ==========  ===================
``workload``                109.9           4.0         pass
``slot_gain``               80.9            2.7         pass
``sparse``                  84.8            3.1         pass
``backpressure +seed=1``    47.8            1.5         pass
``set_order``               61.0            1.9         pass
``slot_number``             88.5            2.9         pass
``core_reset``              141.9           4.1         pass
``cfg_reset``               68.2            1.9         pass
``reset_min +seed=2``       125.2           3.8         pass
``registers``               31.9            1.1         pass
``bank_sharing``            71.4            2.2         pass
Total                       911.5           29.3
==========================  ==============  ==========  ===================

The workload run printed the following figures. The subcarrier time and
the latency meet the specification's bounds for three lanes (86 and
26,000 cycles), and the bench judges the latency (section 3.2).

===================================  ==========
Line                                 Value
===================================  ==========
``FIGURE symbol_latency_cycles``     22,744
``FIGURE subcarrier_cycles``         86
``FIGURE lanes``                     3
``FIGURE power_pass_cycles``         165
===================================  ==========

3.11 The slice's sign-off
-------------------------

``bf_slice`` has no bench of its own. Its sign-off configuration runs the
top-level testbench with the slice in place (``dut.u_slice0``, and all
eight copies are tested). The sign-off command adds the slice clock's
period (0.94118 ns) as ``+period_ns`` to every run, so each run of
``designs/bf_slice.json`` also carries ``+core_period`` (section 3.1).
The slice's runs then drive ``ref_clk`` at 8.138 ns and apply ``clk``
at 0.942 ns, and at 0.9451 ns while PLL_DIV is 8.0 in the ``registers``
run. Both are within 1% of the slice's period. The slice lists the same
eleven runs as the top, in the same order.

``signoff run signoff/bf_slice.toml --only lock,design,bench,mutants -j 8``
passed every run and the clock and reset items, with 31.1 s of
simulation for all runs together (run m13). With the core clock right,
``signoff run signoff/bf_slice.toml --only power,ir`` took the
workload's activity at 0.942 ns and gave 76.1 mW at TT for one slice
(438.8 mW at the 0.108 ns clock before), with static drops of 0.63% on
VDD and 0.69% on VSS against 1%. The SRAMs count only at their stated power, so these figures
are estimates.

3.12 Gate netlists
------------------

The gate-level runs start every flop and memory from three random states
and from all ones. The core resets are synchronous, so every output is
unknown until the first reset has acted, and the lanes are judged from
the eighth core edge of a run on (section 3.1). Every check after that
edge is the same as on the RTL.

The top was run with ``signoff run signoff/bf_top.toml --only gatesim``
and the slice with ``signoff run signoff/bf_slice.toml --only gatesim``.
Each netlist gets the eleven runs from each of the four starts, with the
results given in the following table.

==========================  =====  ================================
Netlist                     Runs   Result
==========================  =====  ================================
``bf_top``, synthesised     44     pass
``bf_top``, final           --     not run, no final netlist yet
``bf_slice``, synthesised   44     pass
``bf_slice``, routed        44     pass
==========================  =====  ================================

At the top the slices are simulated as RTL, and in the slice's runs the
rest of the top is RTL around the eight gate-level slices. The gate-level
slices simulate at about 1.8 us of simulated time a second, about 16
times slower than the RTL, and the slice's 88 runs took 976 s with three
cores. Before the lanes were judged from the close bound, every slice
run failed at core cycle 2 with a random lane sample.

3.13 Mutants and coverage
-------------------------

With the bench alone, coverage of the RTL reached 99.45% of lines (1,273
of 1,280) and 96.69% of branches (526 of 544) in run m13.

Mutants that a proof showed to be equivalent, or that were set aside by
the sign-off command's rules, are replaced in the draw and do not count.
The two draws gave the results in the following table.

==============================  ==========  ========  =====  ========  ======
Level and draw                  Run         Caught    Bar    Percent   Result
==============================  ==========  ========  =====  ========  ======
``bf_top``, all modules         m13         26 of 30  85%    86.7%     pass
``bf_top``, control logic       m13         16 of 20  70%    80.0%     pass
``bf_slice``, all modules       m13         26 of 30  85%    86.7%     pass
``bf_slice``, control logic     m13         15 of 20  70%    75.0%     pass
==============================  ==========  ========  =====  ========  ======

Top mutant 22 lets a ``tlast`` beat into ``lyr_in`` before the previous
symbol has been computed. Every sample is still right and only the
latency grows (37,258 cycles in the workload), so it survived until the
workload run judged the latency (run m08). Top mutant 13 computes slice
4's weight credits from slice 0's count, so the top never stops for slice
4. It survived until lane 4 was paced in ``bank_sharing`` (section 3.8),
which lets slice 4's buffer fall behind until beats are lost (run m10).
No mutant of the top's draw lies in the grid credit counts of the
scatter. A count that is reloaded in every cycle, in all slices or in one
of slices 2, 3, 6 and 7, passes the ten other runs and fails only the
credit bursts of ``bank_sharing`` (section 3.9, run m13).

The slice's draw was run on the present bench with
``signoff run signoff/bf_slice.toml --only lock,design,bench,mutants -j 8``
over the eleven runs (run m13). With the workload run alone it had
caught 25 of 30 and 13 of 20. Mutants 19 and 23 were proved equivalent,
and 11 and 101 were set aside. The survivors of both levels are listed
in the following table, none of which a test at the ports of ``bf_top`` can reach.

======================  ==================================  ============================================
Mutant                  Change                              Reason
======================  ==================================  ============================================
top 0                   slice 5 ``set_done`` ignores set    ``wgt_dist`` reads ``set_done`` only with
                        starts still waiting                every credit of the set back, when no start
                                                            waits in the slice
top 11                  slice 1 weight bank 0 enable held   the gearbox takes read data only from issued
                        on                                  reads, and the word it takes at cycle 85 of
                                                            a subcarrier is shifted out unused, so only
                                                            power changes
top 31                  slice 7 ``set_open`` reset value    the top forwards no weight beat to a slice
                                                            before a set start
top 32                  slice 3 ``square_last`` inverted    ``set_done`` rises about 7 cycles early.
                                                            Slice 3's last group is group 35, so its
                                                            ``set_done`` is settled about 1,700 cycles
                                                            before the set's last beat reaches the top,
                                                            which reads it only after that beat
slice 9                 ``reset_energy_n`` stuck at 1       after a core reset a stream left running
                                                            ends within 128 cycles, which only delays
                                                            the next set's first energy writes, and
                                                            ``power_ctl`` takes energy words only in its
                                                            own passes
slice 10                weight read select of bank 0        a later bank overrides it at selects 1 and
                        always true                         2, so it differs only at select 3, which no
                                                            weight address below 768 gives
slice 21, 90, 104, 110  hold path of ``square_short``,      these change ``wgt_wr`` only while it
                        ``beat_chunk_q_high`` and           stalls, that is while an energy pair waits
                        ``power_valid`` in ``wgt_wr``       for a running energy stream. The top opens
                                                            ``wgt_tready`` only when ``power_ctl`` is
                                                            idle, an aborted pass included, and a core
                                                            reset stops the slice's stream, so the stall
                                                            never occurs
slice 31                lane parity test of one             a lane takes layer 0 as the first weight of
                        accumulator start always true       a cycle only when the other accumulator
                                                            completed in the cycle before, so the extra
                                                            restart meets an idle accumulator
slice 91                weight bank 2 enable held on        bank 2 holds only weight half 1, which is
                                                            never written while compute reads it, so an
                                                            idle read between a read and its use returns
                                                            the same row
slice 108               lane FIFO credit test applied to    no two issue cycles in a row complete an
                        cycles that end no antenna          antenna, so the reads stop one or two cycles
                                                            earlier while the FIFO is full, and the same
                                                            samples leave in the same order
======================  ==================================  ============================================

The reasons for the slice's survivors were worked out from the RTL and
its three-lane build, and none was shown by a proof. For survivors 21,
90, 104 and 110, the eleven runs were repeated with a display of the
stall condition added to a copy of ``wgt_wr``, and ``wgt_wr`` never
stalled in any of them.

Top survivor 32 (31 before run m12) was checked the same way in run m04. A
copy of the RTL carried the mutant under a plusarg, with displays of the
set completion times. In the workload run, slice 3's ``set_done`` rose
1,598 ns before the top took the set's last beat and 1,633 ns before the
passes started. The mutant moved that edge about 7 cycles earlier and
changed nothing else that the top sees. In run m10 each of the top's
survivors 0, 11, 30 and 31 was written into a copy of the RTL, and the
outputs of ``bf_top`` were equal to the unchanged RTL's in every core
cycle of the eleven runs. The change of ``power_ctl`` before run m12
renumbered 30 and 31 as 31 and 32, and m12 repeated the comparison for
survivors 0, 11, 31 and 32, with the same result.
