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

Routed top (run t13, left) and routed slice (run r08, right): the eight
slices in two rows of four with the spine between them and the PLL in the
southeast corner, the top's wires in blue and magenta; in the slice, the
SRAM tiers, the energy register file in the band, flops in blue and logic
in green.

<img src="doc/images/bf_top_route.png" alt="routed bf_top" height="260"> <img src="doc/images/bf_slice_route.png" alt="routed bf_slice" height="260">

## Status

The RTL, the reference model, the testbench and the constraints of both
levels are complete, and RTL freeze is declared at commit eeea4a0, the
last change to `rtl/`. Later RTL changes need a reason from a report, a
review or a failing test. Both levels now have a routed GDS and a whole
sign-off run in both modes (func and shift); the top's layout is a first
pass whose misses stand, each listed. Every figure below comes from the
run named beside it (records in `runs/`). The layout and sign-off figures
come from runs r08 (slice) and t13 (top) with the flow of commit 1a52965,
and the testbench figures from the top's whole sign-off run t13. CI
(`.ci/run` in a clean clone with an empty HOME) passed all eight steps on
commit 249b03b; the commit after it changes this paragraph only.

Closed:
- all testbench runs pass on the RTL and on the synthesised and final
  netlists of both levels (gate simulation in the whole sign-off runs r08
  and t13), with the workload figures below;
- line and branch coverage with the bench alone: 99.6% and 96.8% (run
  m03); the slice's mutant draws pass (26 of 30, 15 of 20);
- both levels are placed at 1.0625 GHz within the 5% setup target: slice
  -23.1 ps (run r06), top -37.8 ps (run t09);
- the slice is routed on M1 to M6 with 0 DRC markers, with its GDS and
  abstract views (run r08); its whole sign-off run passes every check but
  hold at FF (-3.6 ps on 11 grid_data registers) and slew (8 pins over 320
  ps), both listed, and record, whose rows `runs/signoff.csv` took from
  that run afterwards (`runs/r08_slice_signoff.txt`);
- the top is routed on M1 to M7 and streamed to GDS with the eight slices
  merged (run t13), and its whole sign-off run is on record
  (`runs/t13_top_signoff.txt`): it passes lock, size, structure, bench,
  equiv, design, coverage, gatesim, rtl, placement, grid, macros,
  parasitics, corners, power, constrained, exceptions, sdc and goals;
- the project's own checks run in `make own-checks` and `make signoff`,
  each seen to fail on a planted fault (`make own-checks-faults`). On the
  routed layouts the SLVT share is 12.4% (slice) and 8.8% (top), slice
  utilization 54.3%, channels 11.77 um and VDDA drop 1.10 mV (0.16%); the
  four-state simulations pass, and all 28 scan chains of the top (71,019
  flops with the slices') shift clean. Flat timing and flat clock
  insertion run and fail (see Open);
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs
  sign-off on each and then the own checks.

Open (each row in `signoff/pending`):
- the top's first-pass layout (run t13): 10,178 global-route overflow left
  after ten iterations and 1,392 DRC markers after nine detailed passes,
  nearly all in the south row's two middle channels, where the placer put
  about 5,000 of the top's cells each (power control's multipliers, lane
  stages, the scatter); no repair ran after global routing. Its whole
  sign-off run fails routing (1,419 router-rule violations), drc (16 items
  in the sampled windows), lvs (41 shorts, VDD to VSS among them), slack
  (setup -497.1 ps at SS, hold -292.8 ps at FF), clocks, electrical (769
  pins over the slew limit), ir (static drop VDD 42.6%, VSS 19.8%, VDDA
  1.03% against 1%) and levels, each listed. It also failed crossings,
  whose entries named registers without their bus; corrected, they pass 13
  of 13 on the same netlist (`signoff run --only crossings`), and record,
  whose rows were written from the run afterwards. The project's flat
  timing reads setup -594.1 ps at SS and hold -292.8 ps at FF in func mode
  and -535.0 ps in shift mode. The fix lies in the floorplan and
  placement: keep the channels for the slices' pins and their buffers, and
  the top's logic in the spine and the east strip;
- clock budgets (R6): on the routed layouts the trunk reaches the slice
  pins at 650 to 701 ps against 370 ps, the slice's own tree adds 289 to
  292 ps against 225 ps, and the latest flop is 1,179.9 ps from the PLL
  pin against 595 ps (`make check-clock-insertion`, runs t13 and r08; the
  trunk read 412 to 413 ps before routing, run t09). The first-pass route
  dropped the trunk's double-width rule, and the trunk crosses the
  congested channel mouths;
- the slice's ECO stage (`make slice-eco`, run r09) places 31 hold buffers
  and sizes up the two flops behind the slew misses, but its detailed
  route was stopped for memory, so the slice's layout is still r08's;
- the top's mutant draw over all modules catches 25 of 30 against a bar of
  26 (runs m03 and m04); no legal stimulus at the ports reaches the five
  survivors;
- the bench runs took 42 s in the top's whole sign-off run on a loaded
  machine, against 40 s;
- the die is 828.2 x 476.8 um (1.74:1) against about 1.6:1, because the
  slice came out 172.7 um wide for its cell count.

## Targets and measured results

The targets of the specification against the measured results are given
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 941.18 ps, SS, 5% OCV, 30 ps uncertainty, within 5% | slice -23.1 ps; top -37.8 ps | r06, t09 |
| Setup after the clock tree or routing | met at SS | slice routed: +5.1 ps (sign-off); top routed: -497.1 ps at SS (sign-off, no repair after global routing) | r08, t13 |
| Hold | met at every corner | slice routed: +2.4 ps SS, -3.6 ps FF on 11 endpoints (sign-off); top routed: -175.3 ps SS, -292.8 ps FF (sign-off) | r08, t13 |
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
| SLVT share | at most 35% at each level | slice 12.4%, top 8.8% of cells, routed | r08, t13 (`make check-slvt-share`) |
| Clock insertion | 370 ps to slice pins, 225 ps in the slice, 595 ps flat | slice pins 650 to 701 ps; in the slice 289 to 292 ps; flat 1,179.9 ps (all at SS, flat netlists and parasitics) | t13 with r08 (`make check-clock-insertion`) |
| Slice workload power | -- | 76.5 mW at TT, IR drop 0.69% | r08 sign-off |
| VDDA drop | 1% at 6 mA | 1.10 mV (0.16%) on the routed top's grid | t13 (`make check-vdda-drop`) |
| Routing layers | slice M1-M6, top M1-M7 | slice M1-M6 with 0 DRC markers; top M1-M7 with 1,392 markers left by the router | r08, t13 |
| Coverage | 90% of lines and branches | 99.6% lines, 96.8% branches | m03 |
| Mutants | 85% of 30, 70% of 20 | top 83% (25 of 30), 80% (16 of 20); slice 87%, 75% | m04, slice sign-off |
| Bench run time | all runs under 40 s | 42 s for the eleven runs in the top's whole sign-off (loaded machine); 29.3 to 39.4 s earlier | t13 sign-off, `signoff run ... --only bench` |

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
| `make slice-eco` | hold and slew ECO on the routed slice (read by the final stage with `SLICE_FINAL_FROM=eco`) |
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
