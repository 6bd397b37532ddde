=============================================
Bananaquit-BF design review
=============================================

1 Review
========

The implementation plan was checked before design work against the
requirements alone. Concrete cases were worked through it step by step:
area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards in normal operation, at limits, on errors and on mode changes.
Only faults that could be shown with a failing case were kept. Cases R1 to
R10 come from the review of the plan, and cases S1 to S5 from a second
review of the plan together with the Bananaquit-BF interface. Each fix is
part of the Bananaquit-BF specification or interface.

A covering test is a run of the top-level testbench (``test=NAME``), and a
covering run is a layout or timing check. All eleven testbench runs pass on
the RTL. Layout and timing runs are named in the table with what they have
shown so far.

2 Cases
=======

The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pass that streams one 32-bit energy a cycle spends 256 cycles on
       the stream alone. The register stages across the spine and back and
       the arithmetic after the last entry bring it to 273 to 278 cycles
       against 272.
     - high
     - Slices stream 64-bit words, two energies a cycle, in 128 cycles.
       The spine register at each channel adds the north and south slices'
       words, so ``power_ctl`` sums four streams. A pass takes about 160
       cycles (specification, section 8.6).
     - ``test=workload``, ``FIGURE power_pass_cycles`` over sets that need
       three or more cutting passes. ``test=set_order`` runs all eight
       passes.
   * - R2
     - Gains and weight halves changed on one slot start event. At full
       input rate symbol 0 of slot n+1 arrives while symbol 13 of slot n is
       computed, so one of them is computed with the other slot's weights
       or scaled with its gains. The slot start came with PRB 0 and reached
       slice 0 only.
     - high
     - Slot starts and symbol ends go to every slice. The scatter switches
       gains on the slot start beat. Each symbol carries the tag of its
       weight half, the MAC reads weights by the tag, and a half is freed
       after the last symbol that carries it (specification, section 2.2).
     - ``test=workload`` (slot boundary at full rate, two sets with other
       weights and gains), ``test=slot_gain``.
   * - R3
     - Passes started at the top's last weight beat. Slice 0 could still
       hold the last words of group 40 in its write buffer, behind up to
       6,144 cycles of compute reads on weight bank 1, so
       antennas 30 and 31 missed part of their energy. The passes also
       took the energy file's only read port, which the accumulation needs.
     - medium
     - Energies are accumulated by read-modify-write until the slice's last
       energy write. Passes start only when all eight slices have raised
       ``set_done`` (specification, sections 2.2 and 3.5).
     - ``test=set_order`` (a set ending while the slices compute, whose
       overload comes from its last sixteen beats).
   * - R4
     - With input at one beat a cycle, symbol 1 ends at cycle 15,552 but
       waits for symbol 0 and is computed from 24,672 to 41,568. Its
       latency is 26,016 cycles against 18,900 (37,632 against 26,000 with
       three lanes).
     - high
     - ``lyr_in`` holds a symbol's ``tlast`` beat until every slice has
       computed the previous symbol. The latency is one compute time,
       about 16,950 cycles (specification, section 8.7).
     - ``test=workload``, ``FIGURE symbol_latency_cycles`` as the maximum
       over a full-rate burst.
   * - R5
     - With a 60 um east strip the PLL ring reaches the east slice of the
       south row. The clock mux west of the ring lands inside that slice,
       and the 36 pins on the PLL's west face cannot escape, because the
       top has no M1 to M6 over a slice, M7 runs north to south and the
       ring forbids routes.
     - high
     - East strip of 90 um with a 30 um column west of the ring for the
       clock mux, ``pll_ctl``, the lock synchronisers and the pin escape.
       Die 828.2 x 515.7 um (specification, sections 6.3 and 6.4).
     - Top floorplan with placement and routing blockages over the ring,
       checked by the flow's global placement stage (runs t02f to t06),
       with the PLL on the track grid (run t06). The routed tops of runs
       t13 and t15 escape all 36 PLL pins through the opened west side of
       the ring; t15 is routed with no marker, and the 1,392 markers of
       t13 all lay in the south row's middle channels, none at the PLL.
   * - R6
     - The clock path from the PLL pin to the clock pin of the west slice
       of the north row is about 990 um. With RVT buffers it arrives after
       about 445 ps, and the slice's own tree adds at least 170 ps, about
       615 ps against 595.
     - medium
     - LVT or SLVT trunk buffers on M6 and M7 with double-width rules. The
       budget is 370 ps to every slice clock pin and 225 ps inside the
       slice, each checked at its own level (specification, section 7.2).
     - The project's clock insertion script, flat, on the routed top and
       slices at SS (``make check-clock-insertion``), seen to fail on a
       planted fault. The top's tree stage reports the insertion to each
       slice pin: 445 to 569 ps with the tree builder's own tree (records
       t06 and t07), and 412 to 413 ps with the placed trunk that is now
       the flow's tree (run t09), against 370 ps. On the first routed
       top (run t13) the trunk lost its double-width rule and crossed the
       congested channel mouths: 633 to 684 ps to the slice pins. With
       the rule kept and no congestion (run t15) the final stage reads
       608 to 635 ps. The routed slice alone measured 262 ps in its
       sign-off run (run r11) against its 225 ps share. The flat check on
       the routed top and slices (runs t15 and r11) reads 625 to 651 ps at
       the slice pins, 294 ps inside and 991.4 ps to the latest flop
       against 595 ps. Open.
   * - R7
     - The energy register file is 33.6 um tall, but the logic band
       between the SRAM tiers was 33 um, so the macro overlapped a tier.
     - medium
     - Band of 38 um, slice 152 x 206 um (specification, section 6.2).
     - Slice floorplan and the project's floorplan check on the placed
       slice (run r06, PASS: band of 36.96 um holds the 33.6 um register
       file clear of both tiers). The sign-off ``macros`` and
       ``placement`` checks pass on the routed slice (run r07).
   * - R8
     - The passes used gains copied at the previous slot boundary. A gain
       raised from 0.5 to 1.0 for the next slot escaped the check, and an
       antenna at 90% of its limit then ran at 2.25 times it. Passes that
       start from cut gains never let a cut recover.
     - high
     - The nominal gains are copied after a set's last beat, the passes
       run from them and the result is installed at the next slot start.
       A gain write reaches the first slot whose set ends after it
       (interface, section 5.1).
     - ``test=slot_gain`` (a gain raised for the second of three slots,
       cut there and back in the third), ``test=workload``.
   * - R9
     - A core reset, or a lock loss, which asserts it, in the middle of a
       weight set or a PRB restarts the counters. The next beats are taken
       as group 0 of slice 0, or shifted within the PRB.
     - high
     - The first beat of a set and of a PRB are marked in ``tuser``. After
       a core reset the block discards beats up to the next start, holds
       no weight set and drops slots until a slot start finds a complete
       set with its passes ended (interface, section 5.3).
     - ``test=core_reset`` (resets at three beats of a set, inside a PRB,
       during the passes and while the lanes send, and a lock loss, each
       with the first access after the reset).
   * - R10
     - A configuration copy by toggle depends on the write history. After
       two writes a core reset alone leaves the core on reset gains while
       the register reads back the written value. A write can also meet a
       copy and be taken half old and half new.
     - medium
     - The core requests each copy with a request/acknowledge pair, and
       ``cfg_clk`` holds a shadow steady from request to acknowledge
       (specification, section 4). The copies are those of case S5.
     - ``test=cfg_reset``, ``test=reset_min``.
   * - S1
     - The stream neighbours have no clock synchronous with ``core_clk``,
       which the PLL makes inside the block. A neighbour on its own PLL
       has an arbitrary phase, so the stream ports cannot be timed.
     - high
     - Forwarded clocks ``west_clk`` and ``east_clk``, taken from the core
       tree at the phase of the port registers. The stream ports are timed
       against ``core_clk`` at that mean arrival (specification, section
       7.3).
     - The ``bf_top`` SDC declares generated clocks on both ports, and
       ``signoff run --early`` passes on it (run t02f). The tree stage
       hangs each forwarded clock on the leaf of its port registers (run
       t07). The project's flat timing of the routed top with eight routed
       slices (runs t15 and r11) ran with the top's SDC, forwarded
       clocks included, on a layout that misses setup by 521.7 ps and
       hold by 248.6 ps; the paths from the port registers
       to the forwarded clock ports were not read out of it yet. Open.
   * - S2
     - A slice that receives no grid word in a slot never frees its old
       weight half, because a half was tagged at its first grid word.
     - high
     - Every symbol is tagged at its ``tlast`` with the half in use, and
       the tag goes to every slice with the symbol end event
       (specification, section 2.2).
     - ``test=sparse`` (symbols with PRBs 0 to 3 only).
   * - S3
     - After one dropped slot, every later slot uses the weights of the
       slot before it.
     - high
     - Both streams carry a slot number in ``tuser``. A slot start
       installs only the set with its own number and discards older sets
       (interface, section 5.2).
     - ``test=slot_number``.
   * - S4
     - A second set sent early overwrites the energies and pending gains
       of the first.
     - high
     - ``wgt_tready`` stays low after a set's last beat until the set is
       installed or discarded (interface, section 5.1).
     - ``test=set_order``.
   * - S5
     - The first slot after a core reset uses reset gains.
     - medium
     - The whole configuration is copied as soon as both domains are out
       of reset and again after each set's last beat, and the passes wait
       for the copy (interface, section 6).
     - ``test=cfg_reset``, ``test=core_reset``.
