=============================================
Run m05: mutants, checks inside the design
=============================================

The five survivors of run m04 were taken up again with checks that look
inside the design, as a chip team would write them for the protocol
between the top and the slices: the top's weight credit count for a slice
against that slice's buffer fill, ``set_done`` only after the set's last
energy write, ``set_open`` low after reset, a weight bank enabled only
with an access, and ``set_done`` low while a start waits. None of them
was added, because the sign-off command rules such checks out in two
ways. The bench is unchanged.

The design check fails a bench that reaches inside the design. It counts
every ``bind`` and every name below ``dut``. A scratch copy of the
repository whose testbench bound one checker onto ``wgt_wr`` gave::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside
            the design: tb/bf_top_tb.sv:2020 bind wgt_wr

The mutants check does not simulate the RTL hierarchy either. It
flattens ``bf_top`` with Yosys into one module (``mutated.v``), renames
the RTL top, and builds the bench on that netlist, in which only about 80
memories keep their names. The top's credit counts are among them, but
``set_done``, ``set_open``, the buffer counts and the bank enables are
not. With the mutant build's own Verilator command, a checker bound onto
``wgt_wr`` leaves no instance in the elaborated design, because the RTL
``wgt_wr`` is no longer used, while the same bind gives its instances in
the RTL build. A checker bound onto ``bf_top`` that names
``u_slice4.u_wgt_wr.set_done`` stops the build::

    %Error: probe_top.sv:3:35: Can't find definition of scope/variable: 'u_slice4'

A check inside the design could therefore catch no mutant even where it
were allowed. Verilator accepts a ``bind`` onto a module that is absent
without a message, so the netlists of ``gatesim`` were not the obstacle.

The survivors were then measured on the RTL with watch modules bound in
the scratch copy, over all eleven runs and with no mutant. The results
and the reason that no legal stimulus reaches each survivor are given in
the following table.

===  ============================  ============================  ==============================
No.  Mutant                        Measured in the eleven runs   Reason
===  ============================  ============================  ==============================
0    slice 5 ``set_done`` ignores  after reset, a start waited   the top reads ``set_done``
     starts waiting                with the previous set's done  only in SET_WAIT with every
                                   flags set for up to 6 cycles  credit back, when no start
                                   a run in each slice, every    can wait in a slice
                                   time with the top in
                                   SET_LOADING
11   slice 1 weight bank 0         not measured                  the only word taken without a
     enable held on                                              read is at cycle 85, and the
                                                                 lanes it reaches are past
                                                                 weight 255 and take a zero
                                                                 weight
13   slice 4 credit count taken    the lowest credit count was   slices 0 and 4 share the first
     from slice 0                  1 for slices 0 and 4, and 0   tap and the two-stage return,
                                   for the six others            so their loop of about seven
                                                                 cycles never runs dry at one
                                                                 beat a cycle, and bank
                                                                 sharing delays slice 4 by at
                                                                 most one beat
30   slice 7 ``set_open`` reset    no beat other than a set      a beat routed before a core
     value                         start reached the head of     reset reaches slice 7 after
                                   any slice's buffer outside    its reset ends only if the
                                   an open set                   reset lasts a few cycles,
                                                                 against the 32-cycle minimum
31   slice 3 ``square_last``       slice 3's ``set_done`` rose   only slice 0, which owns group
     inverted                      at least 1,730 cycles before  40, can finish last, and the
                                   the passes started (slice 0:  credit loop keeps every other
                                   20 cycles)                    slice within eight beats of
                                                                 the stream
===  ============================  ============================  ==============================

``signoff run signoff/bf_top.toml --only bench,mutants -j 4`` on the
unchanged RTL and bench gave::

    PASS  bench        16 of 16 items passed, 88 s
    OPEN  mutants      1 of 2 items passed, 977 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
          proved equivalent, 1 set aside)

The draw and every verdict are those of m04. The runs took 32.7 s in all.
The results before and after are given in the following table.

===========================  ==========  ==========  =====
Figure                       m04         m05         Bar
===========================  ==========  ==========  =====
``bf_top``, all modules      25 of 30    25 of 30    26
``bf_top``, control logic    16 of 20    16 of 20    14
Bench runs in all            40 s        32.7 s      40 s
===========================  ==========  ==========  =====

No survivor was shown equivalent by a proof. The reason for mutant 11
and the reset length that would expose mutant 30 rest on the RTL alone,
and the measurements cover only the bench's own stimulus. Gate
simulation and coverage were not run, since the bench did not change.
The draw over all modules stays one short of its bar.
