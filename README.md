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

Routed top (run t15, left) and routed slice (run r14, right): the top's
own cells and wires in the spine between the two slice rows, in the east
strip and in the channels at the slice pins, with the slices left blank
and the PLL in the southeast corner; in the slice, the SRAM tiers, the
energy register file in the band, flops in blue and logic in green.

<img src="doc/images/bf_top_route.png" alt="routed bf_top" height="260"> <img src="doc/images/bf_slice_route.png" alt="routed bf_slice" height="260">

## Status

The RTL, the reference model, the testbench and the constraints of both
levels are complete. RTL freeze was declared at commit eeea4a0. The top's
RTL was reopened twice since, each time for a path that a top report
names: the readies now leave flops and no port reaches a clock gate
enable (t15's slack report, run m06), and the 16-bit slot status counters
count in two bytes behind a registered carry flag (the worst path of
t21's global routes, run m09). The slice's RTL is unchanged.

Every figure below comes from the run named beside it (records in
`runs/`). The slice's figures are from run r14 and its whole sign-off
run, the top's last routed layout is still run t15, and run t22 builds
the top on the current RTL, flow and slice to the route stage. The
testbench figures are from runs m09 and m10. The slice of r14 was built
with the flow of commit bb3cded to its detailed route and of 8cb4e2c for
its ECO and views; the top of t22 with that of f7e7e73 to its tree stage
and of 8ca5c99 for its route stage. CI (`.ci/run` in a clean clone with
an empty HOME) passed all eight steps on 3bbeca6; the commits after it
change documents and one comment.

Closed:
- the slice's rebuild (run r14) with its clock pin on the east face and
  power pins at the top's landings: every check of its whole sign-off
  run passes but slack, which stays open below (`runs/r14_slice_signoff.txt`, figures recorded in
  `runs/signoff.csv`): setup +1.3 ps at SS, 76.4 mW at the workload,
  static drop 0.66% on VDD and 0.74% on VSS fed at the 663 landings a
  net, drc, lvs, gate simulation and mutants passed, die area 35,903 um2
  against the goal's 36,300 um2. Run r13 remains the last slice with
  SIGNOFF PASS;
- all bench runs pass on the RTL (runs m09, m10); the eleven runs take
  28.8 to 36.3 s against 40 s on the loaded machine; line and branch
  coverage 99.45% and 96.69%; the top's mutant draw catches 26 of 30
  (87%, bar 85%) and 16 of 20 in control logic, after a run that paces
  one lane while its slice takes weights (run m10);
- the top's RTL has no path from an input port to a clock gate enable or
  an output port, and the ready outputs leave flops (`make
  check-port-paths`); the two-byte counters are proved equal to plain
  16-bit counters (`make check-status-count`); both checks fail on their
  planted faults;
- the slice's clock pin stands on its east face at mid-height, the face
  nearer the PLL, and the top's taps stand outside it: the tree stage of
  t22 reaches the slice pins at 393 to 404 ps (t21: 426 to 433 ps);
- the top's global route converges with the new power grid, the true
  slice abstract and the PLL ring's corridors (run t22, 0 overflow), once
  the branches from the taps to the slice pins route without the trunk's
  double-width rule, which had kept it from converging;
- the top has a scripted ECO stage on its routed database (`make
  top-eco`), as the slice has;
- the top's tree stage (runs t18 to t22): clock nets on M6 and M7, split
  clock gates, mended copies of clock drivers, port registers within
  41 ps of their mean, lock-up latches at the chain ends and a shift-mode
  hold session;
- the project's own checks include the PLL ring (run t16) and the hand-off
  views (run h01), each seen failing on planted faults; `make handoff`
  writes the top's views (run h01 on t15).

Open (each row in `signoff/pending`; the top has no routed layout on the
current flow yet):
- the top's timing: on t22's global routes setup reads -299.5 ps at SS
  and hold -43.2 ps at FF before repair, and setup repair stops at
  -132.0 ps on the column sum of slices 3 and 7 in `u_power_ctl`, a
  32-bit addition between two registers whose logic takes about 920 ps
  and which the tree's skew between their groups decides. Neither
  `-max_passes` nor `-max_iterations` bounded the stalled setup repair,
  and hold repair stalls at -28.2 ps on a scan input of the register
  port, past its bound too; both were stopped by hand, and t22's route
  stage was started a third time with electrical repair alone, to give a
  routed top for the physical checks;
- the slice's hold (run r14): -0.8 ps at FF on `slice_id[0]` to
  `slice_id_q[0]`, a strap that the top ties to constants; the ECO's
  hold buffer at the flop sharpened the edge at D and raised the flop's
  hold time by 10.3 ps, and three ECO variants were tried (see
  `runs/r14_slice_clock_pin.rst`). The slice's constraints do not yet
  declare the strap, which needs a new slice from global placement;
- clock insertion (R6): the slice pins at 393 to 404 ps in the tree stage
  and 431 to 460 ps on the global routes of t22 against 370 ps, after
  four attempts (t18 to t20, and t22 with the clock pin on the slice's
  east face), limited by the trunk from the PLL corner to the farthest
  tap; the slice's own tree reaches its flops at 288 ps against 225 ps
  (r14);
- the new power grid is in the top's floorplan of t22 and its global
  route; the top's IR, lvs, the PLL ring on a routed top, clocks,
  electrical, levels and the flat timing and insertion checks wait for a
  routed top on the current flow;
- the slice's hold budgets still take 0 outside, to be set from the skew
  that a routed top measures at the slice pins; the top's ECO stage has
  not run on a routed top;
- the hand-off views in `views/bf_top/` and the integration notes' figures
  are those of t15 (run h01); the release run and release 1.0 wait for a
  signed-off top.

## Targets and measured results

The targets of the specification against the measured results are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 941.18 ps, SS, 5% OCV, 30 ps uncertainty, within 5% | slice -23.1 ps; top -41.8 ps | r06, t22 |
| Setup after the clock tree or routing | met at SS | slice routed: +1.3 ps (sign-off); top: -138.4 ps at the tree stage, -299.5 ps on the global routes before repair (t22), -467.2 ps routed (t15) | r14, t22, t15 |
| Hold | met at every corner | slice routed: -0.8 ps at FF on one static input (sign-off; r13: +2.1 ps); top routed: -248.6 ps at FF (final stage's extraction) | r14, t15 |
| Lanes per slice | 3 or 4, nearest 27,000 cells | 3 (37,093 cells with 4, 35,621 with 3) | r01 |
| Symbol latency | at most 26,000 cycles with 3 lanes | 22,744 cycles, judged by the bench | m08 `test=workload` |
| Subcarrier cycles | at most 86 with 3 lanes | 86 | bench `test=workload` |
| Power pass | at most 272 cycles | 165 | bench `test=workload` |
| Slice size | about 39,700 cells (the measured count, which replaced the plan's 27,000) | 39,685 after synthesis | r14 sign-off |
| Top size | about 39,800 cells for the top's own logic (measured; the plan said 16,000) | 40,592 after synthesis with the two-byte counters | t22 |
| Die area | goal: slice at most 36,300 um2, top at most 432,000 um2 | slice 172.7 x 207.9 um (35,903 um2, goal passed); top 828.2 x 515.7 um (427,103 um2) | r13 sign-off, t15 |
| Slice utilization | 52% | 51.7% placed, 54.3% routed | r06 (`make check-utilization`), r11 |
| Channels between slices | at most 12 um | 11.77 um | t15 (`make check-utilization`) |
| Outline | about 1.6:1 | 828.2 x 515.7 um, 1.61:1 | t15 |
| SLVT share | at most 35% at each level | slice 12.5%, top 7.4% of cells, routed | r11, t15 (`make check-slvt-share`) |
| Clock insertion | 370 ps to slice pins, 225 ps in the slice, 595 ps flat | tree stage 393 to 404 ps, global routes 431 to 460 ps to the slice pins (t22); in the slice 288 ps (r14); routed flat 991.4 ps (t15) | t22, r14, t15 |
| Slice workload power | -- | 76.4 mW at TT, IR drop 0.66% (VDD) and 0.74% (VSS) at the top's landings | r14 sign-off |
| VDDA drop | 1% at 6 mA | 0.84 mV (0.12%) on the routed top's grid | t15 (`make check-vdda-drop`) |
| Routing layers | slice M1-M6, top M1-M7 | slice M1-M6, top M1-M7, each with 0 markers left by the router | r13, t15 |
| Coverage | 90% of lines and branches | 99.45% lines, 96.69% branches | m09, m10 |
| Mutants | 85% of 30, 70% of 20 | top 87% (26 of 30), 80% (16 of 20); slice 87%, 75% | m10, r13 sign-off |
| Bench run time | all runs under 40 s | 28.8 to 36.3 s for the eleven runs in five checks on a machine loaded to 9 to 12.5 | m10 |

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
| `make slice-groute` | the slice's global route and its repair, before the long detailed route |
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

## Documents

The documents are in `doc/`: the specification (the plan, with its
floorplan, clocking and budgets), the interface (ports, registers,
arithmetic, framing and resets), integration notes, the verification plan
and the design review table. `runs/` keeps the table of runs and a record
of each run that decided something.
