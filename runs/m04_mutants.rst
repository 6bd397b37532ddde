=============================================
Run m04: mutants, survivors examined again
=============================================

The five survivors of the top's draw over all modules were worked
through again from the interface and the specification, to find a legal
stimulus that reaches any of them. None was found, so the bench is
unchanged and the draw stays one short of its bar.

Mutants 13 and 31 were also run on a copy of the RTL that carried each
mutant under a plusarg and displayed the fill of every slice's weight
buffer and the times at which slice 3 completed its set. With mutant 13
the top never limits slice 4, but slice 4's buffer held at most two
entries in all eleven runs, the same as without the mutant. Slice 0's
buffer reached six entries in ``slot_number``, where a set follows right
behind one that a slot start discarded, and slice 0's credits are
correct under this mutant. In the workload run slice 3's ``set_done``
rose at 13,389 ns, the top took the set's last beat at 14,987 ns and the
passes started at 15,022 ns. Mutant 31 moved the first edge to
13,382 ns.

``signoff run signoff/bf_top.toml --only bench,mutants -j 4`` on the RTL
of commit "Record the slice's sign-off figures" gave::

    PASS  bench        16 of 16 items passed, 40 s
    OPEN  mutants      1 of 2 items passed, 987 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
          proved equivalent, 1 set aside)

The survivors and the reasons that no port-level test reaches them are
given in the following table.

===  ========================================  ==============================
No.  Mutant                                    Reason
===  ========================================  ==============================
0    slice 5 set_done ignores starts waiting   the top reads set_done only in
                                               SET_WAIT with every credit
                                               back, when no start waits
11   slice 1 weight bank 0 enable held on      the gearbox takes read data
                                               only from issued reads, and
                                               the word taken at cycle 85 is
                                               shifted out unused
13   slice 4 credit count taken from slice 0   a compute read leaves the bank
                                               free one cycle in four, so
                                               slice 4 falls at most one
                                               cycle behind a group, and no
                                               energy stream runs while a
                                               set loads
30   slice 7 set_open reset value              the top forwards no beat to a
                                               slice before a set start
31   slice 3 square_last inverted              set_done rises 7 cycles early,
                                               about 1,700 cycles before the
                                               top reads it
===  ========================================  ==============================

The results before and after are given in the following table.

===========================  ==========  ==========  =====
Draw                         m03         m04         Bar
===========================  ==========  ==========  =====
``bf_top``, all modules      25 of 30    25 of 30    26
``bf_top``, control logic    16 of 20    16 of 20    14
===========================  ==========  ==========  =====

The reasons for mutants 0, 11 and 30 rest on the RTL alone, and none of
the five was shown by a proof. The runs with the displays show only the
bench's own stimulus. Coverage was not run again.
