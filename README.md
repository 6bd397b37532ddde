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

Placed top (run t06, left) and routed slice (run r08, right): the eight
slices in two rows of four with the spine between them and the PLL in the
southeast corner; in the slice, the SRAM tiers, the energy register file
in the band, flops in blue and logic in green.

<img src="doc/images/bf_top_place.png" alt="placed bf_top" height="260"> <img src="doc/images/bf_slice_route.png" alt="routed bf_slice" height="260">

## Status

The RTL, the reference model, the testbench and the constraints of both
levels are complete, and RTL freeze is declared at commit eeea4a0, the
last change to `rtl/`. Later RTL changes need a reason from a report, a
review or a failing test. Every figure below comes from the run named
beside it (records in `runs/`). The testbench figures come from commit
539e234 (`signoff run signoff/bf_top.toml --only lock,design,bench`);
the CI run of commit d8664a4 passed all eight steps.

Closed:
- all eleven testbench runs pass on the RTL and on the synthesised
  netlists of both levels from four starts each (gate simulation), with
  the workload figures below;
- line and branch coverage with the bench alone: 99.6% and 96.8% (run
  m03); the slice's mutant draws pass (26 of 30, 15 of 20);
- both levels are placed at 1.0625 GHz within the 5% setup target: slice
  -23.1 ps (run r06), top -37.8 ps (run t09), with the one path from pin
  to pin (`lyr_tlast` to `lyr_tready`) placed between its pins;
- the slice is routed on M1 to M6 with 0 DRC markers, its GDS and
  abstract views (run r08, the committed flow); sign-off's logic, layout
  and timing checks on it pass in both modes (func and shift) but for
  hold at FF and slew (see Open). Run r07's whole sign-off run, on the
  earlier flow, passed every check but slack, clocks, electrical and
  record;
- the top's 9,243 flops are stitched into chains 24 to 27 of 2,311 flops,
  and the slice's three chains of 2,574 flops shift clean in the
  project's scan shift simulation of the routed netlist;
- the top's clock trunk reaches the eight slice pins within 1.4 ps of
  each other (run t09), and the top's global route reaches zero overflow
  (run t11);
- the bump sources of the top's sign-off are generated from its power
  grid (`make top-power-sources`, checked by `top-power-sources-check`);
- the project's own checks run on final netlists (`make own-checks`),
  each seen to fail on a planted fault (`make own-checks-faults`), and
  `make signoff` rebuilds both levels and runs sign-off and the checks.

Open:
- the top is not routed, so it has no GDS, no whole sign-off run and no
  flat timing, flat clock insertion, VDDA drop or top scan shift on a
  final netlist (each listed in `signoff/pending`). Its global route
  reaches zero overflow only after 43 congestion iterations, with
  timing of -8.9 ns setup and -3.5 ns hold on those routes (run t11),
  and the stage then stopped in repair. A trial detailed route of a
  ten-iteration global route (10,141 overflow, no repair) was still
  running when these figures were taken (run t12);
- clock budgets (R6): the top's trunk reaches the slice pins at 412 to
  413 ps against 370 ps (run t09), and the slice's own tree inserts
  up to 287 ps against 225 ps (run r08); 595 ps from the PLL pin to every flop
  cannot be met from the southeast corner with the slice as it is;
- the top after its clock tree misses setup by 136.6 ps (TNS -3.7 ns) on
  clock gate enables and power control's sums (run t09);
- the floorplan leaves the slices' pins only the 12 um channels, and
  the slices block every horizontal layer: nets between channels detour
  through the spine, so the top's global route needs 43 congestion
  iterations (1 h 19 min) and its routes come out 57% longer than the
  placement estimate (run t11). Wider channels, or mirrored slices whose
  pins face each other, are the floorplan's fix;
- the routed slice (run r08) misses hold at FF by 3.6 ps on 11 grid_data
  input registers (21 ps in all) and has 8 pins over the 320 ps slew
  limit (worst 348.9 ps); its function checks (bench, coverage, mutants,
  gate simulation, rtl) and the record were not rerun on that layout, and
  the top's trial routes still read the views of run r07;
- the top's mutant draw over all modules catches 25 of 30 against a bar
  of 26 (runs m03 and m04); no legal stimulus at the ports reaches the
  five survivors;
- the die is 828.2 x 476.8 um (1.74:1) against about 1.6:1, because the
  slice came out 172.7 um wide for its cell count.

## Targets and measured results

The targets of the specification against the measured results are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 941.18 ps, SS, 5% OCV, 30 ps uncertainty, within 5% | slice -23.1 ps; top -37.8 ps | r06, t09 |
| Setup after the clock tree or routing | met at SS | slice routed: met (sign-off); top after tree -136.6 ps | r08, t09 |
| Hold | met at every corner | slice routed: met at SS, -3.6 ps at FF on 11 endpoints (sign-off); top after tree +15.1 ps SS, +14.8 ps FF | r08, t09 |
| Lanes per slice | 3 or 4, nearest 27,000 cells | 3 (37,093 cells with 4, 35,621 with 3) | r01 |
| Symbol latency | at most 26,000 cycles with 3 lanes | 22,744 cycles | bench `test=workload` |
| Subcarrier cycles | at most 86 with 3 lanes | 86 | bench `test=workload` |
| Power pass | at most 272 cycles | 165 | bench `test=workload` |
| Slice size | about 27,000 cells (estimate) | 39,685 after synthesis | r06 |
| Top size | about 16,000 cells (estimate) | 39,826 after synthesis | t05 |
| Slice outline | 152 x 206 um (estimate) | 172.7 x 207.9 um | r07 |
| Slice utilization | 52% | 51.7% placed, 54.3% routed | r06 (`make check-utilization`), r08 sign-off |
| Channels between slices | at most 12 um | 11.77 um | t06 |
| Outline | about 1.6:1 | 828.2 x 476.8 um, 1.74:1 | t06 |
| SLVT share | at most 35% at each level | slice 12.1%, top 2.6% after synthesis | r06, t05 |
| Clock insertion | 370 ps to slice pins, 225 ps in the slice, 595 ps flat | top 412 to 413 ps; slice 287 ps max; flat not measured | t09, r08 |
| Slice workload power | -- | 76.5 mW at TT, IR drop 0.69% | r08 sign-off |
| VDDA drop | 1% at 6 mA | 1.10 mV (0.16%) on the floorplan grid, not routed | `make check-vdda-drop` on the t02f floorplan |
| Routing layers | slice M1-M6, top M1-M7 | slice M1-M6 with 0 DRC markers; top global route on M1-M7 with 0 overflow, not detail-routed | r07, r08, t11 |
| Coverage | 90% of lines and branches | 99.6% lines, 96.8% branches | m03 |
| Mutants | 85% of 30, 70% of 20 | top 83% (25 of 30), 80% (16 of 20); slice 87%, 75% | m04, slice sign-off |
| Bench run time | all runs under 40 s | 29.3 to 39.4 s (11 runs, loaded machine) | `signoff run ... --only bench` |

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
| `make slice-route slice-final slice-views` | clock tree, routing, GDS and abstract views of the slice |
| `make top-place` | top synthesis, floorplan, placement, in `build/bf_top/` |
| `make top-scan top-cts top-route top-final` | top scan chains, clock tree (`TOP_TREE=trunk`, the default, or `stock`), routing on M1 to M7, GDS with the slices merged |
| `make slice-groute` | the slice's global route and its repair, before the long detailed route |
| `make top-power-sources` | writes the bump sources of `signoff/bf_top.toml` from the top's power grid (`top-power-sources-check` compares) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks |
| `make own-checks` | the project's own checks (SLVT share, utilization, clock insertion, flat timing, VDDA drop, four-state and scan shift simulation) |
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
