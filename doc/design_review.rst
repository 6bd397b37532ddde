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

Cases F1 to F11 come from a review of the first full pass, and cases F12
to F14 from the reading of later runs' paths. The landed
design (slice run r11, top run t15 and their sign-off records) was read,
without a flow run, for the faults that a block owner would find before
hand-off. None of their fixes has been made yet. Each row gives the fix to
try first and the row of the project's list of open sign-off items under
which the miss stands today.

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
       The ring's west side is opened for every net, not only for the
       PLL's pins (case F6).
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
       against 595 ps. Open, with its causes in cases F1, F2 and F11.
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
       A gain write acknowledged before a set's last beat reaches that
       set's slot (interface, section 5.1).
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
       to the forwarded clock ports were not read out of it yet. Open,
       and the port registers' spread of case F3 stands in the way.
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
   * - F1
     - The top's tree stage estimates the slice clock pins at 410 ps, and
       the final extraction reads 608 to 635 ps (run t15). The stage sets
       one wire RC, half the M6 resistance, for every clock net, leaf and
       ``cfg_clk`` trees included. The router may put clock nets on M4 to
       M7, the double-width rule covers M6 and M7 only and its capacitance
       is not modelled, and the stage prints FAIL on its budget and goes
       on.
     - high
     - Made in part. Segment by segment, t15's trunk lay on M3 to M5 at
       single width, 85.4 kohm extracted against 21.8 kohm estimated
       (run t18); the clock nets are now held to M6 and M7, the route
       stage reads the insertion on the global routes, and the tree stage
       stops on a failed budget unless a trial lifts it. The branches from
       the taps to the slice pins route without the trunk's rule, which
       had kept run t22's global route from converging. Run t24 takes the
       trunk's resistance and capacitance from t23's extraction
       (``flow/scripts/trunk_rc.py``, ``flow/scripts/layer_rc_fit.py``),
       gives the trunk no rule, which neither estimate can follow, and
       keeps its run north 8 um from the PLL's ring. The register groups
       are still balanced on placement estimates (finding F2).
     - The tree stage's estimate within about 10% of the final extraction
       at the slice pins, and the project's clock insertion script. Run
       t20: 426 to 433 ps estimated, 454 to 464 ps on the global routes
       (7%); run t22: 393 to 404 ps estimated, 431 to 460 ps on the
       global routes (14%, the branches at single width); run t15: 608 to
       635 ps extracted. Run t23: 382 to 394 ps at the tree stage, 430 to
       459 ps on the global routes, 494 to 528 ps extracted (25% and 13%
       early): the extraction takes the trunk at 11.87 ohm/um whatever its
       width, the global router's estimate halved it for the double-width
       rule, and one trunk run lay 112 um on M3 along the PLL's ring. Run
       t24 (trunk RC from t23's extraction, no rule on the trunk, the run
       north clear of the ring): 497 to 513 ps at the tree stage, 579 to
       627 ps on the global routes, 535 to 574 ps extracted (10% early and
       8% late, means). The flops still spread 107 ps at the tree stage
       and 215 ps extracted (finding F2). Open, pending rows
       ``bf_top:clocks``, ``bf_top:slack`` and ``clock_insertion``.
   * - F2
     - The top's flops spread from 563 to 945 ps in the tree stage and
       from 613 to 991 ps routed (run t15). Register groups are formed by
       x alone and span the die height. The balance moves only a group's
       mean and pads only early gates, its target is the slice pin mean
       plus a fixed 250 ps where the slice measures 262 to 294 ps inside,
       and it reads SS alone while hold fails at FF. Delay chains stacked
       at one point are moved up to 100 um after it. The latest flops, a
       scatter bus stage of slice 7 at 991 ps, launch the worst setup
       path, -467 ps into slice 7.
     - high
     - Made in part (runs t18 to t21). Clock gates whose registers spread
       over 80 um are split into one copy a region, each group is balanced
       to the slice pins plus the midpoint of the clock tree paths in the
       slice's SS view, a gate group's stages follow its latest gate, the
       delay stages are legalised before each balance round, and the tree
       builder's copies of clock drivers lose their registers to the
       original's tree. The tree stage's balance reads SS alone. The
       route stage balances the groups again on the global routes, at the
       mean of SS and FF, in two rounds with an incremental global route
       each, and the ECO once on the extraction
       (``flow/top/clock_balance.tcl``, run t25). On t24's flops the
       global routes' estimate per group differs from the extraction by a
       standard deviation of 23.4 ps once the common offset is taken out
       (placement estimate: 26.7 ps), so the balance on the global routes
       narrows the spread only in part, and the ECO's on the extraction
       is the one that must hold. Trial t24e
       (``runs/t24e_eco_balance_trial.rst``): on t24's extraction every
       group is early against the slice flops by 4 to 153 ps; the LVT
       delay stages run near 1.9 times slower at SS than at FF, the
       slices' and trunk's paths 1.42 times, so a group behind many
       stages cannot meet both corners. The east strip's groups now hang
       on the east tap's net and not on the trunk's corner (7 and 2
       stages at the tree stage against 16 and 4), and the stages of a
       chain stand 3 um apart along the spine (run t27). On t25's
       placement, the groups' balance on the global routes cost 47 ps of
       setup after repair with hold unchanged (runs t27 and t28,
       ``runs/t27_top_route.rst``): the slice flops' mean is not what the
       paths into the slices see, since the view's input setup arcs put
       the capture about 100 ps after the pin, not 236 ps. The route
       stage and the ECO now only report the groups
       (``TOP_BALANCE_GROUPS=0``) and balance the shift trees; a target
       taken from the paths at the ports is not yet made.
     - Sign-off slack at SS and FF on the routed top, and the project's
       flat timing. Tree stage of t21: flops 604 to 711 ps (t15: 563 to
       945 ps), setup -169.6 ps at SS on an RTL path of about 1 ns in
       ``u_lyr_in``. Tree stage of t22 (counter mended): flops 547 to
       719 ps, setup -138.4 ps at SS on the column sum of slices 3 and 7
       in ``u_power_ctl``, -132.0 ps after repair on the global routes.
       Run t23 (carry-tree sums): flops 584 to 660 ps and setup -26.2 ps
       at the tree stage, but 620 to 768 ps on the global routes, where
       setup reads -376.3 ps before repair and -19.5 ps after it; the
       tree stage's clock wire estimate falls short of the global routes.
       Run t24 (trunk estimate from the extraction): flops 690 to 797 ps
       at the tree stage, 702 to 926 ps on the global routes and 650 to
       864 ps extracted; setup -214.0 ps and hold -85.1 ps extracted. The
       groups are balanced on placement estimates of their own trees,
       which the routed leaves do not keep; they need balancing on
       global-routed clock nets. Run t25 (balance on the global routes,
       ``runs/t25_top_route.rst``): groups within 12.9 ps of their
       target in the mean of SS and FF, flops 825 to 966 ps there, but
       after repair setup -107.8 ps at SS and hold -136.2 ps at FF
       (t24: -72.3 and -65.3 ps), with the two long-chain groups 87 to
       96 ps early at FF. Run t26 (t25 routed, ``runs/t26_top_route.rst``):
       flops 785 to 897 ps extracted (spread 112 ps, t24: 215 ps), setup
       -217.9 ps at SS and hold -87.5 ps at FF (sign-off), -194.4 and
       -70.6 ps after the ECO (run t26e, not through sign-off). Tree stage
       of t27: hold at FF -76.4 ps against t25's -122.5 ps; global routes
       after repair, t28 (no group balance): setup -59.0 ps at SS, hold
       -97.9 ps at FF. Run t29 (t27's tree routed, hold mended in
       chains, ``runs/t29_top_route.rst``): FF hold -36.7 ps on the
       global routes after repair; extracted, setup -208.4 ps at SS on
       the scatter bus into slice 7, which read -3.3 ps on the global
       routes (the extraction reads about 30% more capacitance on its
       long nets than the estimate). Run t29e (the ECO on it, sign-off's
       partial run): setup -186.8 ps at SS, func hold -22.2 ps at FF. Run
       t15: setup -467.2 ps at SS and hold -248.6 ps at FF. Open,
       pending rows ``bf_top:slack`` and ``flat_timing``.
   * - F3
     - The ``core_clk`` port registers lie up to 172 ps from their mean
       arrival, 226 of 618 over 47 ps, and the lane registers next to the
       root are early (run t15). The port budgets and the forwarded clocks
       hold only while the port registers share one arrival. The slice's
       port budgets take a hold budget of 0, and the flat timing finds
       -64 ps of hold through the slice pins at FF.
     - high
     - Made in part. The tree stage measures the port registers and the
       forwarded clocks and delays a forwarded clock that leaves early;
       the flat timing check reports each forwarded clock against the
       port registers' mean and fails beyond 47 ps. The slice's hold
       budgets still take 0 outside, to be set from the next routed top.
       The top's ECO stage (``make top-eco``) ran on a routed top for the
       first time in run t26e: 468 slew drivers sized, 445 hold buffers,
       a new detailed route with 0 markers.
     - Sign-off clocks (port skew), the flat timing through the slice
       pins at FF, and the forwarded clocks against the port registers'
       mean. Tree stage of t21: 616 port registers at 630 to 683 ps
       (mean 662 ps), ``west_clk`` 656 ps and ``east_clk`` 688 ps. Run
       t15, flat: ``west_clk`` +97.1 ps and ``east_clk`` -46.2 ps from
       the mean at SS, -64.3 ps through the slice pins at FF. Run t24,
       flat with r14's slice (``runs/t24_own_checks.txt``): ``west_clk``
       +15.4 ps and ``east_clk`` -15.7 ps at SS, +44.3 and -86.8 ps at
       FF, -26.2 ps of hold through the slice pins at FF. Run t26
       (sign-off, ``runs/t26_top_route.rst``): port registers up to
       60.0 ps from their mean at SS (54 of 616 over) and 78.6 ps at FF
       (157 over), output hold on the lane ports passes (t24: -33.6 ps);
       flat with r17's slice (``runs/t26_own_checks.txt``): ``east_clk``
       +84.8 ps at SS and ``west_clk`` +78.2 ps at FF from the port
       registers' mean, -9.4 ps of hold through the slice pins at FF.
       Run t29e (sign-off, ``runs/t29_top_route.rst``): 1 of 616 port
       registers over at SS (60.0 ps, lane 0's last stage in_ready,
       late) and none at FF (46.3 ps). The ECO's port register balance
       (``balance_ports_round``) found no register that delay stages
       bring nearer the mean at both corners: a stage adds about twice
       as much at SS as at FF. Run t30e (sign-off): every port register
       within 29.5 ps of the mean at SS, TT and FF, passes. Open for the
       forwarded clocks, pending rows ``bf_top:clocks`` and
       ``flat_timing``.
   * - F4
     - An input port drives a clock-gate enable. ``lane7_tready`` reaches
       the gate of the port register of lane 7's skid buffer, -334 ps on
       the global routes and -64 ps at FF routed (run t15).
       ``lyr_tlast`` reaches ``lyr_tready`` through logic alone, -94 ps
       at SS, which leaves 181 ps inside the block between the
       neighbours' two 380 ps budgets.
     - high
     - Made (run m06). The lane port stages keep their data through a mux
       on D, ``lyr_tready`` and ``wgt_tready`` leave flops, and the tlast
       beat is still refused at the pin while a symbol computes, one beat
       in two cycles meanwhile. The PLL settings' gate in the register
       port opens on its own flops too. The 16-bit slot status counters,
       whose increment was the top's worst path on the global routes of
       run t21 (-180.3 ps), count in two bytes behind a registered carry
       flag (run m09). The energy sums of ``power_ctl``, rippled chains
       of about 800 ps that t22's setup repair could not mend, are carry
       trees mapped alone for delay (run m11).
     - ``scripts/checks/port_paths.py`` on the synthesised netlist: no
       input to an output port or a gate enable (the old RTL: 1 and 32
       paths), now in the own checks with a planted fault. Workload
       figures unchanged (22,744 cycles, 86 a subcarrier, 165 a pass,
       runs m08 and m09). The counters' proof (``make
       check-status-count``) passes and fails on its planted fault. The
       slot counter is gone from the worst paths of run t22. With the
       carry trees the placed top meets setup (+0.4 ps against -41.8 ps,
       run t23); bench, coverage and both mutant draws are unchanged
       (runs m11 and m12). Sign-off slack waits for a routed top, pending
       row ``bf_top:slack``.
   * - F5
     - The top flow reads the functional SDC alone at every stage, so hold
       in shift mode is never repaired: -576 ps flat at SS (run t15).
       Every top scan chain ends on ``cfg_clk`` or ``ref_clk`` flops,
       clocked at about 150 ps against a mean of 828 ps, so ``scan_out``
       hold and the ``scan_clk`` port skew fail.
     - high
     - Made in part. The chains return to the core tree for their last
       eight flops through a lock-up latch on the early tree's clock, and
       a session after the tree stage repairs hold in shift mode at SS
       and FF (runs t19 to t21). Sign-off times a chain flop's D as well
       as its SI in shift mode: t23's shift hold misses (-320.2 ps at SS)
       were D inputs between the trees, whose scan_clk arrivals were
       about 80 ps (reference), 400 ps (register) and 800 ps (core). The
       shift session now takes the register and reference trees' scan_clk
       through delay chains at their muxes, balanced to the core tree's
       mean, and repairs every data input (run t24). The project's flat
       timing check still searches the chains alone in shift mode, which
       is weaker than sign-off. The route stage's repair_design buffers
       the long scan_clk wires (the functional mode does not time them):
       the register tree's flops saw scan_clk about 90 ps earlier on t24's
       extraction than at its tree stage, with the repair's buffers ahead
       of the delay chain on the worst path; the route
       stage now balances the shift trees again on the global routes after
       that repair, and the ECO once on the extraction (run t25; trial
       t24e: the register tree 118 ps early on t24's extraction). Repair on the global routes reads the
       functional mode alone; there hold is mended in bounded rounds of
       buffers at endpoints, scan inputs included, since
       ``repair_timing -hold`` did not end on the top (runs t21 to t23).
     - Sign-off slack and clocks in shift mode, the project's scan shift
       simulation and the flat timing in shift at SS and FF. Run t15:
       sign-off hold -837.0 ps at SS, flat -284.6 ps at FF on the chains,
       ``scan_clk`` port skew 675 ps against 500 ps. Run t23 (routed):
       sign-off shift hold -320.2 ps at SS, -270.2 ps at FF. Tree stage
       of t24: the chains took 9 and 38 cells, shift hold -126.4 ps at FF
       before its repair, +15.1 ps after it (-13.1 ps at SS, one
       endpoint); routed and extracted (sign-off), shift hold -255.4 ps at
       FF from ``u_config_shadow`` to ``u_config_core``, since the balance
       holds at the tree stage only. Run t26 (sign-off, shift trees
       balanced on the global routes): shift hold -178.4 ps at FF and
       -202.1 ps at SS extracted, between ``u_reg_port``'s shadow and
       core registers; the balance on the global routes does not hold
       to the extraction there. Open, pending rows
       ``bf_top:slack``, ``bf_top:clocks`` and ``flat_timing``.
   * - F6
     - The route stage opens the PLL ring's west side on M4 and M5 over
       the PLL's height for every net, though the specification keeps the
       ring free of cells, signal routes and digital straps. No check
       looks at routes or straps in the ring, which case R5 named.
     - high
     - Made (run t16). The ring's west face is split into one M4
       corridor a pin with a fin between neighbours, every other layer
       stays closed, and the route stage no longer opens the ring. The
       global route of t15's tree database converges with no other net in
       the ring.
     - The project's PLL ring check in ``make signoff``, seen failing on
       t15 and on four planted faults. It waits for a routed top, pending
       row ``pll_ring``.
   * - F7
     - The top's copy of the slice abstract clears 0.1 um around every
       pin on M3 to M5. At the 0.192 um pin pitch the clearances merge
       into one open strip over the slice's own pin wiring, and LVS finds
       two shorts among neighbouring slice output pins (run t15, and 41
       in run t13).
     - high
     - Made (run t17). The abstract covers the slice and clears each pin
       on its own layer by 0.072 um, checked against the slice's own
       metal; the route stage no longer notches, and stops on a macro pin
       off the top's tracks. The pins were already on the top's grid.
     - Sign-off lvs with no short. Pin access on t15's tree database finds
       every pin. Run t15: 2 shorts. Run t24 (sign-off's lvs,
       ``runs/t24_top_signoff_pv.txt``): the shorts among slice pins are
       gone; one short stands, a net that drops from M7 to M6 64 nm inside
       slice 5's west edge onto the slice's VSS strap, the detailed
       route's one standing marker in t23 and t24. The route stage now
       blocks M7 in a 0.15 um strip inside each slice's west and east
       edges. Run t26 (``runs/t26_top_signoff.txt``): 0 markers after the
       detailed route, and sign-off's lvs passes every item. Closed.
   * - F8
     - Static drop of 2.25% on VDD and 3.06% on VSS at the top against its
       1% share (run t15). The worst VDD point is about 15 um from a VDD
       bump, so the loss lies in the via stacks from M9 down to the
       slice's M6 straps and in the slice grid. That grid is the kit's
       stock strategy and is signed off with every M6 strap fed ideally.
       VSS has fewer feed points than VDD.
     - high
     - Made in the flow (run p01), in the slice of run r14 and in the
       floorplan and global route of the top of run t22. The split puts two thirds
       of the drop along the slices' M6 pin straps and 0.9 mV in the via
       stacks. The slice's straps carry pin shapes where the top lands,
       M8 straps stand over the slices, M9 follows the slice's landing
       pitch, VDD and VSS pads share columns, and the slice is signed off
       at its 663 landings a net.
     - Sign-off ir at both levels. Run r14: 0.66% on VDD and 0.74% on
       VSS with the slice fed at its 663 landings a net, passes. Run r13:
       passes at its landings. Run
       p01's estimate: 0.84% and 0.86% at the top. Run t15: 2.25% and
       3.06%. Run t24 (sign-off's ir, ``runs/t24_top_signoff_pv.txt``):
       VDD 0.86%, passes; VSS 1.24%, the worst point at a register
       group's tap in a channel, where 17 delay stages of one tap and 90
       flops stand within 10 um and the M1 and M2 rails between the M5
       straps carry their current. The tree stage now stands a chain's
       stages 3 um apart along the spine (run t27); IR has not run on a
       top built so. Run t26 (sign-off's ir, ``runs/t26_top_signoff.txt``):
       VDD 1.48% and VSS 1.28%, both worst at a buffer of the clock tree
       below the west tap's clock gate group, in the channel beside it.
       The top's grid now has its M5 pairs every 2.7 um (was 5.4 um) and
       via stacks bounded for the deck's M6 and M7 width rules (run t30,
       ``runs/t30_top_route.rst``). Run t30e (sign-off's ir): VDD 0.68%
       and VSS 0.75%, both pass; VDDA 1.0023% at the PLL. Open, pending
       row ``bf_top:ir`` (VDDA).
   * - F9
     - Setup repair in the tree stage cloned the root of the ``cfg_clk``
       tree onto an unbuffered net of 159 clock pins at 2 ns of slew
       (runs t13 and t15). It gives 457 pins over the slew limit, pulse
       width misses and hold misses at the register port.
     - medium
     - Made (runs t18 to t21). The cause was the tree builder, which
       copies drivers of clock nets and leaves the copies without a tree,
       not the repair. The copies' registers now join the original's tree,
       and repair runs without gate cloning.
     - Sign-off electrical and clocks. Run t15: 457 pins over 320 ps
       (worst 2,006 ps), clock slew 1,753 ps at TT against 60 ps, pulse
       width -332.5 ps. Run t29e: 136 pins over at SS, the worst 787.9 ps
       on one ``cfg_clk`` tree net that drives five leaf buffers and two
       flops; the global router keeps a clock net on the clock layers
       only when no register pin hangs on it, and this one ran 415 um on
       M2 and M3. The ECO now buffers the registers of such nets apart
       (commit 28f9e3f, run t30e). Open, pending rows
       ``bf_top:electrical``, ``bf_top:clocks`` and ``bf_top:slack``.
   * - F10
     - Two survivors of the top's mutant draw look reachable. In the draw
       over all modules, slice 4's weight credit count is read from slice
       0's, and the two counts differ once one slice's lanes stall for
       long. In the control draw, slice 6 counts its subcarriers as slice
       0 does (264) and computes a precoding group that does not exist,
       which adds lane beats after the last expected sample. Run m05 examined the first
       and found no legal stimulus for it in the bench's own runs.
     - medium
     - Made (runs m07, m08 and m10). Long stalls on one slice's lanes, a
       set resumed after a core reset, a drain period with idle lanes at
       the end, the symbol latency judged, and lane 4 paced to a sample
       every third cycle while slice 4 takes its weights. The latency check
       catches the mutant that the ready registers added, and the paced
       lane the credit count read from slice 0. The four other survivors
       change no output in any run.
     - Sign-off mutants at 26 of 30 or better, or the survivors listed
       with the stimulus tried. Run m10: 26 of 30 over all modules, 16 of
       20 in the control draw.
   * - F11
     - The slice's clock pin lies where ``clk`` sorts among the input
       names, not at the root of the slice's tree. In the abstract of run
       r11 it is the southmost west pin, at y 86.8 um, 17.1 um below
       mid-height. The slice's tree reaches its flops at 262 to 294 ps
       against 225 ps.
     - medium
     - Made (run r14). The clock pin stands on the east face, the one
       nearer the PLL, at mid-height amid the outputs, and the top's taps
       stand outside that face. The farthest tap moved one slice nearer
       the PLL. The slice's own tree is unchanged, since the pin's side
       does not change the distance to its farthest flop.
     - The project's clock insertion script at both levels. Tree stage of
       run t22: slice pins at 393 to 404 ps (t21: 426 to 433 ps), still
       over 370 ps; inside the slice 222 to 288 ps (r14). Runs r11 and
       t15: 262.4 ps in the slice's sign-off, 293.7 to 294.3 ps flat.
       Open, pending row ``clock_insertion``.
   * - F12
     - The bus stages of ``scatter`` and ``wgt_dist`` stand one column west
       of the slices they feed. In run t30 global placement put stage 4,
       which feeds slices 3 and 7, at the channel of slices 2 and 6 in the
       south row's pin band, and stages 2 and 3 at the channel of slices 1
       and 5; the last hop to slice 3's ``grid_data`` ran about 730 um
       through five repeaters, and 221 endpoints missed setup at SS, 158
       of them bus bits into slices 3, 6 and 7 (-217.0 ps, t30e).
     - high
     - Made (commit 04cf680). The flow places each stage's registers by
       design before global placement, fixed while it runs: a block in
       the middle of the spine at the channel west of the slices that the
       stage reaches through at most three combinational cells, stage 2
       between stages 1 and 3 (``flow/top/bus_place.tcl``), as the
       specification's floorplan section asks.
     - Sign-off slack at SS on the routed top. Run t31b (t31's
       placement): on the global routes after repair, setup -116.1 ps
       at SS with 106 endpoints under 0 and no bus bit into a slice
       among them (t30: the repair's worst path a bus bit into slice 7
       through most of it); the worst is the first stage of a credit
       line from slice 7, one bit of it at the slice's pin and the other
       at the west end. The slices' return lines are placed by design too
       from run t32 on (commit aea4fc0). Extracted and signed-off
       figures of t31b: ``runs/t31_top_route.rst``.
   * - F13
     - The shift session of the tree stage read the shift SDC with
       ``scan_en`` held at 1, so the scan flops' D checks were not timed
       there nor anywhere after it, while sign-off times them in shift
       mode. On t30e sign-off read -158.9 ps at FF on the 164 D pins of
       ``u_reg_port``'s config_core registers, each fed by its
       ``cfg_clk`` shadow register, and -106.9 ps at SS on its mirror
       registers; the flow's own session read those paths as
       unconstrained, and -158.9 ps once ``scan_en`` was freed.
     - high
     - Made in part (commits ee3d6bc, 56fd462). The shift session frees
       ``scan_en`` from its case analysis as the functional one does, and
       the ECO lists the shift endpoints under its margin in a process of
       its own and gives each a chain of hold buffers as far as its
       functional setup allows. On t30's routed database: 690 endpoints
       under 5 ps, 591 mended with 3,018 buffers; the others (in
       ``power_ctl``'s multiplier and at lane inputs) have under 40 ps of
       functional setup. The tree stage rerun alone on t30's tree found
       the same 49 endpoints as before, so these misses arise after it.
     - Sign-off hold in shift mode at SS and FF. Run t31b's ECO (t31be):
       645 shift endpoints under 5 ps, 508 mended with 6,239 buffers;
       ``reg_rdata`` outputs (ports, up to -197.2 ps at FF in shift
       mode) not mended. Sign-off's partial run on t31be: shift hold
       -34.2 ps at FF on 142 endpoints, all of them the functional
       misses at scan inputs and lane port registers; none between
       ``u_reg_port``'s shadow, core and mirror registers, and the 33
       ``reg_rdata`` and ``reg_ack`` outputs pass (+135.6 ps and more at
       FF). The ECO's own shift session reads those outputs 112 to
       189 ps short on t32; the cause of the difference was not found, and the ECO
       leaves ports as they are.
   * - F14
     - The tree builder left 213 of ``cfg_tree_clk``'s registers on one
       of its leaves, and the tree stage's fanout tree over them stopped
       at the level where its buffers stood apart: that leaf net drove
       six buffers across the die. On t31be's extraction the scan clock
       took 311 ps at SS over that one net, the register tree stood
       143 ps after the core tree in shift mode and sign-off's worst
       slew pin was at one of those buffers (865.1 ps at SS); the tree
       stage's placement estimate did not show it, so its shift
       balance put the register tree on the core tree there.
     - high
     - Made (commit 455db9a). Where a level's buffers stand apart, the
       next level groups them within twice the cluster diameter, up to
       32 times it, so that no level's net spans the whole spread.
     - The tree stage and global routes of run t33 (t32's placement).
       Tree stage: 46 buffers under that leaf, FF hold -102.6 ps after
       repair (t32: -173.4 ps); global routes: the register tree
       31.5 ps after the core tree in shift mode (t32: 180.3 ps). Not
       yet routed or signed off.
