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

Routed top (run t24, left) and routed slice (run r17, right): the top's
own cells and wires in the spine between the two slice rows, in the east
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
stage are r15's, whose flow for them is unchanged since e1a3ce1). Run
t24 is the last top built to GDS (commit c789f86, r14's routed slice
views); sign-off's lvs and IR ran on it this time
(`runs/t24_top_signoff_pv.txt`). Run t25 builds the top on r17's views
with the flow of commit 3fbad7f; its figures here are those of its tree
stage and of its route stage on the global routes, balance and repair
(`runs/t25_top_route.rst`): its detailed route and final stage had not
ended when these figures were written. The testbench figures
are from runs m11 and m12. CI (`.ci/run` in a clean clone with an
empty HOME) is given below the lists.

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
- the top's route stage ends on its own: setup repair on the global
  routes ends, and hold there is mended in three bounded rounds of
  buffers at endpoints in place of `repair_timing -hold` (runs t23, t24);
- the top's trunk estimate follows the extraction in resistance and
  capacitance (review finding F1, `runs/t24_top_route.rst`): t23's
  extraction shows the trunk at 11.87 ohm/um whatever its width and one
  112 um run on M3 along the PLL's ring; the tree stage now takes
  14 ohm/um and 0.165 fF/um (`flow/scripts/trunk_rc.py`,
  `flow/scripts/layer_rc_fit.py`), the trunk has no non-default rule,
  whose width and spacing the global router's estimate cannot follow, and
  its run north keeps 8 um from the ring;
- shift mode's trees: the register and reference trees take scan_clk
  through delay chains balanced to the core tree, and the shift session
  repairs D as well as SI, as sign-off times both (t24's tree stage:
  +15.1 ps of shift hold at FF after repair, -13.1 ps at SS on one
  endpoint);
- crossings: the stale entry for `scan_out` is gone (the chains end on
  the core tree), and every crossing passes in t24's partial sign-off
  run; the route stage buffers the clock mux selects, t23's worst slews;
- the slice's clock pin stands on its east face at mid-height and the
  top's global route converges with the new power grid, the true slice
  abstract and the PLL ring's corridors (runs r14, t22 to t24);
- the true slice abstract (review finding F7): sign-off's lvs on t24
  finds none of t15's shorts among slice pins (one other short stands,
  see below); VDD's static drop at the top passes at 0.86% (t24);
- the clock balance follows the global routes (part of findings F2 and
  F5; the extraction's balance is open, below): the route stage
  balances the register groups against the slice flops and shift
  mode's trees against the core tree again on the global routes, and
  the ECO does so once on the extraction (`flow/top/clock_balance.tcl`).
  In t25 the groups went from up to 133.1 ps off their target to
  12.9 ps, the shift trees to within 6.3 ps of the core tree (the
  register tree had been 184 ps early once repair_design buffered its
  scan_clk wire), and the flops' spread on the global routes from 189
  to 141 ps, though the repair there came out worse than t24's (open,
  below). Trial t24e ran the ECO's balance on t24's extraction without
  routing (`runs/t24e_eco_balance_trial.rst`);
- the project's own checks include the PLL ring (run t16), the hand-off
  views (run h01), the port paths and the status counters' proof, each
  seen failing on planted faults; `make handoff` writes the top's views
  (run h01 on t15).

Open (each row in `signoff/pending`):
- the top's timing. Routed and extracted, t24 reads setup -214.0 ps at
  SS, hold -85.1 ps at FF, output hold -33.6 ps on lane outputs and
  shift hold -255.4 ps at FF (`runs/t24_top_signoff.txt`). t25's route
  stage balances the trees on the global routes, but after its repair
  there setup reads -107.8 ps at SS and hold -136.2 ps at FF (t24:
  -72.3 and -65.3 ps): the balance at the mean of the two corners did
  not help the repair; its detailed route, extraction and sign-off had
  not ended when these figures were written. On t24's flops the global routes' estimate per register group
  differs from the extraction by 23.4 ps (standard deviation), so the
  balance that must hold is the ECO's on the extraction, which has not
  yet run with its detailed route (`make top-eco`). Two groups with long
  LVT delay chains cannot meet both corners (t25: 70 ps late at SS and
  87 to 96 ps early at FF), since the chains slow down twice from FF to
  SS and the slices' paths 1.42 times; they must hang further down the
  trunk (review finding F2);
- electrical: 136 pins over the slew limit at SS on long signal nets
  (t24), which the global routes' estimate keeps under the limit; a slew
  margin or a wire length limit on repair_design there made it route
  again after every repeater and stall (t25's attempts), so they go to
  the ECO's driver sizing;
- lvs on t24: one short, a net that drops from M7 to M6 64 nm inside
  slice 5's west edge onto the slice's VSS strap, the detailed route's
  one standing marker in t23 and t24; t25's route stage blocks M7 in a
  0.15 um strip inside each slice edge, not yet routed;
- IR on t24: VSS 1.24% against 1%, at a register group's tap where 17
  delay stages and 90 flops stand within 10 um of each other and the M1
  and M2 rails between the M5 straps carry their current;
- clocks on t24: port registers up to 88.7 ps from their mean at SS
  against 47 ps, 28 clock pins over 60 ps of slew at TT;
- clock insertion (R6): the slice pins at 535 to 574 ps extracted in t24
  (494 to 528 ps in t23, whose trunk had double width and spacing)
  against 370 ps, after four attempts (t18 to t20, t22), limited by the
  trunk from the PLL corner to the farthest tap; the slice's own tree
  reaches its flops at 290 ps against 225 ps (r17);
- the top's sign-off: partial runs only (t23, t24); drc has not run on
  a current top. The project's flat timing and clock insertion checks
  ran on t24 with r14's slice (`runs/t24_own_checks.txt`): func setup
  -312.5 ps at SS on sign-off's worst path, into slice 7, whose flops
  see the clock 135 ps before the launching bus stage, func hold
  -85.1 ps at FF,
  shift hold -104.6 ps at FF, `east_clk` 86.8 ps before the port
  registers' mean at FF, and 870.5 ps to the latest flop against
  595 ps flat;
- the hand-off views in `views/bf_top/` and the integration notes'
  figures are those of t15 (run h01), and the release run and release
  1.0 wait for a signed-off top.

CI passed all eight steps on 08a0804; the commits after it change
documents and records only.

## Targets and measured results

The targets of the specification against the measured results are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 941.18 ps, SS, 5% OCV, 30 ps uncertainty, within 5% | slice -23.1 ps; top +0.4 ps | r06, t23 |
| Setup after the clock tree or routing | met at SS | slice routed: +10.7 ps (sign-off); top: -41.6 ps at the tree stage (t25), -72.3 ps on the global routes after repair and -214.0 ps routed (t24, final stage's extraction) | r17, t25, t24 |
| Hold | met at every corner | slice routed: +2.8 ps at FF (sign-off); top routed: -85.1 ps at FF (final stage's extraction) | r17, t24 |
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
| Clock insertion | 370 ps to slice pins, 225 ps in the slice, 595 ps flat | slice pins at 504 to 519 ps at the tree stage (t25); routed 535 to 574 ps to the slice pins, flops up to 864 ps (t24, final stage); in the slice 290 ps (r17); routed flat 870.5 ps (t24 with r14's slice, `make check-clock-insertion`) | t25, t24, r17 |
| Slice workload power | -- | 76.3 mW at TT, IR within the sign-off's 1% at the top's landings | r17 sign-off |
| VDDA drop | 1% at 6 mA | 0.84 mV (0.12%) on the routed top's grid | t15 (`make check-vdda-drop`) |
| Routing layers | slice M1-M6, top M1-M7 | slice M1-M6 with 0 markers left by the router; top M1-M7 with 2 (one short at slice 5's edge) | r17, t24 |
| Coverage | 90% of lines and branches | 99.45% lines, 96.69% branches | m11 |
| Mutants | 85% of 30, 70% of 20 | top 87% (26 of 30), 80% (16 of 20); slice passed in r17's sign-off run | m12, r17 sign-off |
| Bench run time | all runs under 40 s | 34.6 s for the eleven runs together, the longest 6.9 s | m12 |

SRAM timing and power rest on the kit's typical-only fakeram views, so
every figure that depends on them is an estimate.

## Using the repository

The test command, which CI runs on every landing (`.ci/run`), is

    signoff run signoff/bf_top.toml --only lock,design,bench,mutants

followed by the slice flow through placement with its checks, the
floorplan check and `signoff run --early` on both levels. The installed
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
| `make top-eco` | hold and slew ECO on the routed top, with a new detailed route; the top's final stage reads its database (`TOP_FINAL_FROM=route` skips it) |
| `make slice-eco` | hold and slew ECO on the routed slice, with a new detailed route; the final stage reads its database (`SLICE_FINAL_FROM=route` skips it) |
| `make handoff` | hand-off views of the top (LEF, Liberty at SS, TT and FF, SDC of each mode, netlist, SPEF, GDS) with their checksums, in `build/handoff/` |
| `make handoff-views` | copies the hand-off LEF, Liberty and SDC into `views/bf_top/`, where sign-off holds them equal to the ones built |
| `make top-power-sources` | writes the bump sources of `signoff/bf_top.toml` from the top's power grid (`top-power-sources-check` compares) |
| `make signoff` | both levels to GDS and the top's hand-off views, `signoff run` on each level, then the own checks |
| `make own-checks` | the project's own checks (SLVT share, utilization, clock insertion, flat timing, VDDA drop, PLL ring, four-state and scan shift simulation, hand-off views, port paths, the status counters' proof) |
| `make own-checks-faults` | each own check on its planted fault |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

`build/` is best a link to a folder outside the checkout. A stage is
rerun only when the content of its inputs changes.

The top's tree stage stops when the slice pins miss their 370 ps
insertion budget, which every top since t15 does (see the open items);
`TOP_CTS_BUDGET_STOP=0` on make's command line lets it go on, as runs
t18 to t24 did, and `make signoff` reaches the top's GDS only with it.

## Documents

The documents are in `doc/`: the specification (the plan, with its
floorplan, clocking and budgets), the interface (ports, registers,
arithmetic, framing and resets), integration notes, the verification plan
and the design review table. `runs/` keeps the table of runs and a record
of each run that decided something.
