# Bananaquit-BF

Bananaquit-BF is the downlink beamformer of one 60 MHz carrier of a 32T32R
massive-MIMO radio unit. For each 30 kHz symbol (162 PRBs, 1,944
subcarriers) it scales up to eight user layers by their gains, multiplies
every subcarrier by a 32 x 8 precoding matrix and sends 32 antenna samples
per subcarrier to the IFFT array. Before each slot it runs up to eight
power passes that cut the gain of users that overload an antenna.

The block is built in ASAP7 at 1.0625 GHz: a top level `bf_top` with eight
copies of the hardened slice `bf_slice` (nine SRAMs each, 72 in all) and
the fractional-N PLL `fracn_pll`, whose views are written here from its
data sheet.

Routed top (run t32e, left; written by the top's final stage,
`flow/top/image.tcl`) and routed slice (run r17, right): the top's own
cells and wires in the spine between the two slice rows, in the east
strip and in the channels at the slice pins, with the slices as plain
blocks and the PLL in the southeast corner; in the slice, the SRAM tiers, the
energy register file in the band, flops in blue and logic in green.

<img src="doc/images/bf_top_route.png" alt="routed bf_top" height="260"> <img src="doc/images/bf_slice_route.png" alt="routed bf_slice" height="260">

## Status

The RTL, the reference model, the testbench and the constraints of both
levels are complete. RTL freeze was declared at commit eeea4a0. The top's
RTL was reopened three times since, each time for a path that a top
report names: the readies now leave flops and no port reaches a clock
gate enable (t15's slack report, run m06), the 16-bit slot status
counters count in two bytes behind a registered carry flag (the worst
path of t21's global routes, run m09), and the energy sums of
`power_ctl` are `carry_tree_adder` modules that synthesis maps on their
own for delay (the worst paths of t22, run m11). The slice's RTL is
unchanged.

Every figure below comes from the run named beside it (records in
`runs/`). The slice's figures are from run r17 and its whole sign-off
run, built by the flow of commit 6857ffa (its stages up to the route
stage are r15's, whose flow for them is unchanged since e1a3ce1); run
r18 builds the slice anew on the flow of commit 86cba9f and repeats
r17's stage figures (`runs/r18_slice_eco_wires.rst`). Run
t30 builds the top anew from the floorplan with the grid of commit
6366eb4, and t30e takes it through the ECO of commit 28f9e3f; it is the
last top through sign-off's partial run, drc and ir
(`runs/t30_top_route.rst`). Run t31b places the bus stages by design
(commit 04cf680, t31's placement on t30's floorplan) and builds the
tree with commit 4ef1966; it is routed with 0 markers, and its ECO
(run t31be, the flow of commits 9221f36 and 911de53, after two stopped
attempts) ended with 0 markers and went through the final stage to GDS;
sign-off's partial run on it is in `runs/t31_top_route.rst`. Run t32
adds the PLL's M8 straps and the return lines placed by design; its
routed database (0 markers) reads the best extracted timing of the top
so far; its ECO (run t32e, the flow of commit 8f536df) ended with
0 markers and went through the final stage to GDS, the last top to do
so. Sign-off's partial run and ir on t32e, and t33's ECO, did not end
with a kept result, so t32e has no sign-off figure. Run t33 is t32's
placement with the tree stage of commit 455db9a, routed
(`runs/t32_top_route.rst`). The testbench figures are from runs m11 to
m13. CI (`.ci/run` in a clean clone with an empty HOME) is given below
the lists.

Closed:
- the slice is signed off on the current flow: the whole sign-off run of
  r17 gives SIGNOFF PASS (setup +10.7 ps at SS, hold +2.8 ps at FF, drc,
  lvs, gate simulation, mutants, IR at the 663 landings, 76.3 mW at the
  workload; `runs/r17_slice_signoff.txt`, figures in
  `runs/signoff.csv`). The ECO sizes up the tree buffer that drove the
  `grid_data` port registers' leaf with a 103 ps edge (the cause of r15's
  hold miss), sizes up the port buffer at D of paths short of setup, and
  takes off hold buffers of the global route where hold keeps 25 ps
  without them (`runs/r17_slice_eco.rst`);
- the energy sums no longer ripple: the placed top meets setup (+0.4 ps
  against -41.8 ps in t22) and bench, coverage (99.45% lines, 96.69%
  branches) and both mutant draws (26 of 30, 16 of 20) are unchanged on
  the new RTL (runs m11, m12), and the draw's four survivors change no
  output in any cycle of the eleven runs (run m12);
- the grid credits are timed at the layer port: `bank_sharing` sends a
  burst to each slice while nothing is computed and compares every
  beat's waits at `lyr_tready` with a model of the input register and
  the credits of the interface, section 5.1 (run m13,
  `runs/m13_grid_credits.rst`). A credit count reloaded in every cycle,
  in all slices or in any one of slices 2, 3, 6 and 7, fails the run;
  the bench before it passed with that fault. Bursts sent while a symbol
  is computed are not timed, and a late credit of columns 0 and 1 (up to
  16 cycles) cannot be seen at the ports;
- the top's route stage ends on its own: setup repair on the global
  routes ends, and hold there is mended in three bounded rounds of
  buffer chains sized to each endpoint's shortfall, in place of
  `repair_timing -hold` (runs t23 to t29): t29's global routes read
  -36.7 ps of hold at FF after repair against t28's -97.9 ps with one
  buffer a round, in a stage of 8,357 s at four threads;
- the top's trunk estimate follows the extraction in resistance and
  capacitance (review finding F1, `runs/t24_top_route.rst`): t23's
  extraction shows the trunk at 11.87 ohm/um whatever its width and one
  112 um run on M3 along the PLL's ring; the tree stage now takes
  14 ohm/um and 0.165 fF/um (`flow/scripts/trunk_rc.py`,
  `flow/scripts/layer_rc_fit.py`), the trunk has no non-default rule,
  whose width and spacing the global router's estimate cannot follow, and
  its run north keeps 8 um from the ring;
- shift mode's trees: the register and reference trees take scan_clk
  through delay chains balanced to the core tree (t24's tree stage:
  +15.1 ps of shift hold at FF after repair, -13.1 ps at SS on one
  endpoint). Until commit 56fd462 the shift session held scan_en at 1
  and so did not time the scan flops' D pins, which sign-off times in
  shift mode (design review F13); it now frees scan_en, and the ECO
  mends shift hold as well (below);
- crossings: the stale entry for `scan_out` is gone (the chains end on
  the core tree), and every crossing passes in sign-off's partial runs on
  t24 and t31be (12 of 12); the route stage buffers the clock mux
  selects, t23's worst slews;
- the slice's clock pin stands on its east face at mid-height and the
  top's global route converges with the new power grid, the true slice
  abstract and the PLL ring's corridors (runs r14, t22 to t24);
- the true slice abstract (review finding F7): sign-off's lvs on t24
  and t26 finds none of t15's shorts among slice pins;
- the clock balance follows the global routes (part of findings F2 and
  F5): the route stage balances shift mode's trees against the core
  tree again on the global routes, and the ECO once on the extraction
  (`flow/top/clock_balance.tcl`; t25: the register tree from 184 ps
  early to within 6.3 ps). The same code balances the register groups
  against the slice flops' mean, but on t25's placement that cost 47 ps
  of setup after repair with hold unchanged (runs t27 and t28), so it
  only reports them now (`TOP_BALANCE_GROUPS=0`); `make top-group-slack`
  lists each group's offsets and worst slacks;
- the top's detailed route leaves no marker: t26 ends with 0 after 18
  iterations, the M7 strips inside the slice edges having taken away
  t23's and t24's one marker, and the ECO's new detailed route on it
  (t26e) also ends with 0, as do t32, its ECO t32e and t33. The route
  stage is split in two
  (`make top-groute`, then the detailed route from its database);
- the lane ports' output hold passes in sign-off on t26 (t24: -33.6 ps),
  the hold mend delaying the ports at their drivers, and every crossing
  passes (12 of 12);
- the project's own checks include the PLL ring (run t16), the hand-off
  views (run h01), the port paths and the status counters' proof, each
  seen failing on planted faults; `make handoff` writes the top's views
  (run h01 on t15).

Open (each row in `signoff/pending`):
- the top's timing. Sign-off's partial run on t31be (t31b's ECO and
  final stage) reads setup -171.7 ps at SS on 234 endpoints, 202 of them
  input port paths (`lane*_tready` into the lane port registers, and
  `lyr_tdata`/`lyr_tuser` into `u_lyr_in`), the worst a credit line's
  first stage from slice 7; func hold -34.2 ps at FF on 128 endpoints,
  97 of them lane port registers fed by `lane*_tready` and 21 scan
  inputs; shift hold the same paths (142 endpoints), with none of t30e's
  misses between `u_reg_port`'s shadow, core and mirror registers left
  after the ECO's shift mend. A lane port register that fails hold
  stands 64 ps before the core_clk mean at SS and 45 ps after it at FF:
  its clock path changes less between the corners than the mean does,
  and port budgets count from the register nearest the mean at each
  corner. Run t32 (return lines placed by design, commit aea4fc0), routed
  with 0 markers and extracted: setup -22.4 ps at SS with TNS -0.36 ns,
  FF hold -26.0 ps (t31b: -149.7 ps, -4.63 ns, -15.5 ps). Its ECO's
  second attempt left 192 repeater nets unrouted, on which the final
  stage's own check stopped (mended, commit 8f536df); the third (t32e)
  reads setup -57.7 ps with TNS -1.09 ns and FF hold -15.8 ps on its own
  extraction, and -68.2 ps (TNS -2.93 ns) and -10.9 ps in the final
  stage, with the slice pins at 455.7 to 510.4 ps and the flops at 658.1
  to 766.1 ps (t31be: 525.5 to 547.9 and 675.9 to 837.7 ps). The ECO worsens setup after its edits (t31be: -149.7 to
  -171.7 ps, t32e: -22.4 to -57.7 ps): it times its edits on its input
  extraction and then routes every wire anew, the clock nets' too. The
  extraction drops the router's patches from the wires it reads (run
  r18), so the ECO now extracts its input in a session of its own
  (commit 118ae79); an ECO that keeps the untouched wires on r18's slice
  (run r18k, `ECO_CLEAR_ALL=0`) still stopped on 173 markers that the
  router leaves on kept wires, and a routed database read again shows
  456 markers to the router's own check where its route stage reported
  0 (`runs/r18_slice_eco_wires.rst`). Run
  t33 (t32's placement, the tree stage of commit 455db9a): global routes
  after repair setup -34.5 ps and FF hold -56.9 ps, the register tree
  31.5 ps after the core tree in shift mode (t32: 180.3 ps), then routed
  with 0 markers. Each
  register group stays up to 68 ps off the slice flops' mean, reported
  only (findings F2, F3, F5);
- electrical: 68 pins over the slew limit at SS on t31be (sign-off's
  partial run), the worst 865.1 ps on `cfg_tree_clk`'s fanout buffers,
  where one leaf net of the tree builder drove six buffers across the die
  (design review F14; the tree stage now groups such buffers level upon
  level, commit 455db9a), the others at the far ends of long signal
  wires, to which the ECO now adds a repeater halfway (commit 934a8fe).
  On t32e's ECO output 80 pins are over, the worst on the `cfg_tree_clk`
  leaf that t32's tree stage left with 34 registers (1.30 ns; the
  current tree stage clusters nets over the cluster size) and at three
  repeaters still too far from their drivers;
- clocks: on t31be the core_clk port registers pass at TT and FF
  (38.6 and 31.4 ps) and 101 of 616 are over 47 ps at SS (56.2 ps);
  clock slew at TT passes (40.9 ps);
- the forwarded clocks leave 55 to 87 ps after the port registers' mean
  (t29e, flat): the tree stage takes them from leaf nets that are
  already late and can only delay;
- IR: t30e is the last top through sign-off's ir, which feeds each
  rail at the pad points of `signoff/bf_top.toml`, three on each M9
  strap under a pad. VDD (0.68%) and VSS (0.75%) pass with the grid's M5 pairs every
  2.7 um (t26: 1.48% and 1.28%); VDDA reads 1.0023% (7.02 mV) against 1%
  at the PLL and VSSA 0.718%, the current running from the pad along the
  M9 straps and the PLL's 0.544 um M6 pin bars. The grid now draws M8
  straps of both analog nets across the PLL (commit 54bea05,
  `flow/top/pll_straps.tcl`); with them added to a copy of t30e's final
  database, sign-off's ir reads VDDA 0.472% and VSSA 0.356%
  (`runs/t31_top_route.rst`). t32e, the first top built with them, has
  no ir figure. Sign-off's ir is the project's only check of the VDDA
  drop;
- lvs: no top since t26 has a verdict. t26 passed every item
  (`runs/t26_top_signoff.txt`); t30e's run was stopped by the kernel for
  want of memory at 24.2 GB, and the grid's via stacks, the PLL's M8
  straps, the return lines placed by design and every ECO's new route
  came after t26;
- drc: sign-off's drc passed every rule that it judges on t30e's 864
  windows (`runs/t30_top_route.rst`); the PLL's M8 straps and the return
  lines came after it, and no later top has a drc run;
- clock insertion (R6): the slice pins at 455.7 to 510.4 ps in t32e's
  final stage (548 to 600 ps extracted in t29e) against 370 ps, after four attempts (t18 to t20, t22), limited
  by the trunk from the PLL corner to the farthest tap; the slice's own
  tree reaches its flops at 290 ps against 225 ps (r17). The tree stage
  lists the miss as a MISS line and the build goes on, and `make signoff`
  fails on it;
- `make signoff` end to end: since the tree stage goes on past the
  missed budget (commit bcd14da), no machine has yet run the whole target
  from a clean checkout. Run t35 built the slice to its scan views and
  the top through `make top-cts` in a clean build folder with make's
  settings: the tree stage wrote its MISS line (505.7 to 528.0 ps) and
  went on, and the target ended with exit status 0; `make top-route`
  then routed it with 0 overflow and 0 markers
  (`runs/t35_tree_budget_miss.rst`). The stages after the route ran with the same
  setting in earlier runs (t32e to GDS, t34 to the ECO's detailed route,
  whose build is gone), `make handoff` last ran on t15 (run h01), and
  sign-off's whole run last ran on the top of run t13, whose figures
  `runs/signoff.csv` holds;
- the top's sign-off: partial runs only. The project's flat timing and
  clock insertion checks on t29e with r17's slice
  (`runs/t29e_own_checks.txt`): func setup -310.5 ps at SS, func hold
  -20.8 ps at FF, shift setup -8.5 ps at SS and shift hold -15.1 ps at
  FF on the chains, and 877.3 ps to the latest flop against 595 ps
  flat;
- the hand-off views in `views/bf_top/` and the integration notes'
  figures are those of t15 (run h01), and the release run and release
  1.0 wait for a signed-off top. t15's views still carry a combinational
  arc from `lyr_tlast` to `lyr_tready`, which the RTL no longer has
  since the readies leave flops (run m06).

CI passed all nine steps on 23c7f06 in a clean clone with an empty
HOME (995 s, 534 s of it for lock, design, bench, coverage and mutants);
the commits after it change documents only.

## Targets and measured results

The targets of the specification against the measured results are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 941.18 ps, SS, 5% OCV, 30 ps uncertainty, within 5% | slice -23.1 ps; top +0.4 ps | r06, t23 |
| Setup after the clock tree or routing | met at SS | slice routed: +10.7 ps (sign-off); top: -42.2 ps on the global routes after repair (t32), -22.4 ps routed and extracted (t32), -57.7 ps after its ECO (t32e, the ECO's extraction), -171.7 ps on t31be (sign-off) | r17, t32, t32e, t31be |
| Hold | met at every corner | slice routed: +2.8 ps at FF (sign-off); top routed: -34.2 ps at FF in the functional mode and in shift (t31be, sign-off), -15.8 ps at FF after t32e's ECO (the ECO's extraction) | r17, t31be, t32e |
| Lanes per slice | 3 or 4, nearest 27,000 cells | 3 (37,093 cells with 4, 35,621 with 3) | r01 |
| Symbol latency | at most 26,000 cycles with 3 lanes | 22,744 cycles, judged by the bench | m08 `test=workload` |
| Subcarrier cycles | at most 86 with 3 lanes | 86 | bench `test=workload` |
| Power pass | at most 272 cycles | 165 | bench `test=workload` |
| Slice size | about 39,700 cells (the measured count, which replaced the plan's 27,000) | 39,685 after synthesis | r17 sign-off |
| Top size | about 39,800 cells for the top's own logic (measured; the plan said 16,000) | 42,776 after synthesis with the carry-tree sums | t23 |
| Die area | goal: slice at most 36,300 um2, top at most 432,000 um2 | slice 172.7 x 207.9 um (35,903 um2, goal passed); top 828.2 x 515.7 um (427,103 um2) | r17 sign-off, t15 |
| Slice utilization | 52% | 51.7% placed, 54.3% routed | r06 (`make check-utilization`), r11 |
| Channels between slices | at most 12 um | 11.77 um | t15 (`make check-utilization`) |
| Outline | about 1.6:1 | 828.2 x 515.7 um, 1.61:1 | t15 |
| SLVT share | at most 35% at each level | slice 12.5%, top 7.4% of cells, routed | r11, t15 (`make check-slvt-share`) |
| Clock insertion | 370 ps to slice pins, 225 ps in the slice, 595 ps flat | routed 455.7 to 510.4 ps to the slice pins, flops up to 766.1 ps (t32e, final stage); in the slice 290 ps (r17); routed flat 896.7 ps (t26 with r17's slice, `make check-clock-insertion`) | t32e, r17, t26 |
| Slice workload power | -- | 76.3 mW at TT, IR within the sign-off's 1% at the top's landings | r17 sign-off |
| VDDA drop | 1% at 6 mA | 1.0023% (7.02 mV) at the PLL, fed at the pad (sign-off's ir); 0.472% with the M8 straps added to a copy of t30e | t30e, t31 |
| Routing layers | slice M1-M6, top M1-M7 | slice M1-M6 and top M1-M7, each with 0 markers left by the router | r17, t26 |
| Coverage | 90% of lines and branches | 99.45% lines, 96.69% branches | m13 |
| Mutants | 85% of 30, 70% of 20 | top 87% (26 of 30), 80% (16 of 20); slice 87% (26 of 30), 75% (15 of 20) | m13 |
| Bench run time | all runs under 40 s | 30.7 and 31.6 s for the eleven runs together at `-j 1`, 37.9 s beside coverage and the draw at `-j 8` and a load of about 9, the longest run 6.9 s | m13 |

SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that depends on them is an estimate.

## Using the repository

The test command, which CI runs on every landing (`.ci/run`), is

    signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants

followed by the tree stage's budget gate check and its fault, the slice
flow through placement with its checks, the floorplan check and
`signoff run --early` on both levels. The installed
`signoff` command is the project's sign-off tool and is needed for these
runs; so are Yosys (with `read_slang`), OpenROAD, Verilator and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `make slice-place` | slice synthesis, floorplan, placement, in `build/bf_slice/` |
| `make slice-check` | floorplan and scan targets of the placed slice |
| `make slice-route slice-final slice-views` | clock tree, routing, ECO, GDS and abstract views of the slice |
| `make top-place` | top synthesis, floorplan, placement, in `build/bf_top/` |
| `make top-scan top-cts top-route top-final` | top scan chains, clock tree (`TOP_TREE=trunk`, the default, or `stock`), routing on M1 to M7, ECO, GDS with the slices merged |
| `make slice-groute`, `make top-groute` | the slice's or the top's global route and its repair (on the top also the clock balance), before the long detailed route, which starts from its database |
| `make top-eco` | hold and slew ECO on the routed top, with a new detailed route (`TOP_FINAL_FROM=route` skips it and the flavour swaps) |
| `make top-vt` | flavour swaps (R, L, SL) on the ECO's routed database for the setup paths left at SS and the hold paths at FF, no cell moved and no wire changed; the top's final stage reads its database (`TOP_FINAL_FROM=eco` skips it) |
| `make slice-eco` | hold and slew ECO on the routed slice, with a new detailed route; the final stage reads its database (`SLICE_FINAL_FROM=route` skips it) |
| `make handoff` | hand-off views of the top (LEF, Liberty at SS, TT and FF, SDC of each mode, netlist, SPEF, GDS) with their checksums, in `build/handoff/` |
| `make handoff-views` | copies the hand-off LEF, Liberty and SDC into `views/bf_top/`, where sign-off holds them equal to the ones built |
| `make top-power-sources` | writes the bump sources of `signoff/bf_top.toml` from the top's power grid (`top-power-sources-check` compares) |
| `make signoff` | both levels to GDS and the top's hand-off views, `signoff run` on each level, the own checks, then the stages' MISS lines |
| `make check-budget-gate` | the tree stage's verdict on a missed insertion budget, under the settings that `make signoff` builds with (`budget-gate-faults`: the same with the stop set) |
| `make own-checks` | the project's own checks (SLVT share, utilization, clock insertion, flat timing, PLL ring, four-state and scan shift simulation, hand-off views, port paths, the status counters' proof) |
| `make own-checks-faults` | each own check on its planted fault |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

`build/` is best a link to a folder outside the checkout. A stage is
rerun only when the content of its inputs changes. A trial top built in
another folder (`TOP_OUT=...`) is signed off from there with
`signoff run signoff/bf_top.toml -D top=FOLDER`. `TOP_GROUTE_THREADS`
sets the global route's thread count apart from the detailed route's
(`TOP_ROUTE_THREADS`); each stage repeats exactly at a fixed count.

When the slice pins miss their 370 ps insertion budget, as every top
since t15 does (see the open items), the top's tree stage writes a MISS
line with the figures into its report (`build/bf_top/reports/cts.rpt`)
and the build goes on. `make signoff` lists the stages' MISS lines after
the sign-off runs and the own checks, and fails while any is listed.
`TOP_CTS_BUDGET_STOP=1` on make's command line stops the tree stage at
the miss instead, for a trial of the tree alone. `make check-budget-gate`
checks the stage's verdict under make's settings, and
`make budget-gate-faults` shows it failing with the stop set.

## Documents

The documents are in `doc/`: the specification (the plan, with its
floorplan, clocking and budgets), the interface (ports, registers,
arithmetic, framing and resets), integration notes, the verification plan
and the design review table. `runs/` keeps the table of runs and a record
of each run that decided something.
