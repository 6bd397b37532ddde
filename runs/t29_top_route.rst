======================================================================
Runs t29 and t29e: the chain hold mend to a routed top, and the ECO
with the port registers' balance
======================================================================

Run t29 takes the tree database of run t27 (t25's placement, the tree
stage of commit 83637d4, copied with its stamps carried over) through
the global route stage of commit f4dd78c: the register groups only
reported (``TOP_BALANCE_GROUPS=0``), the shift trees balanced, and hold
mended in chains sized to each endpoint's shortfall. Four threads in the
global route, twelve in the detailed route (``TOP_GROUTE_THREADS`` of
commit 6366eb4 keeps the two apart). Slice views: r17's.

Run t29e takes t29's routed database through the ECO and the final
stage of commit 6366eb4 (flow files of the earlier stages as t29's; the
global route stage's inputs differ from t29's only by procedures that
stage does not call, so its stamp was written anew for the folder). Its
first final stage stopped since the fresh folder had no work folder for
the SPEF; ``final.tcl`` now makes it (commit e59138b), and the final
stage ran again with that file.

Global route (t29)
==================

The stage took 8,357 s, of which the hold mend about an hour. Its log
and ``groute.rpt`` were overwritten a minute into a restart of the stage
that was stopped at once (the make's stamp had changed with the thread
count); the figures below were read from the log's end before that, and
``work/route/repaired_paths.rpt`` (the 20 worst paths of each kind) is
the stage's own::

   after repair   SS setup -59.0 (TNS -6.72 ns)  SS hold -1.4
                  FF setup +92.9                 FF hold -36.7 (TNS -1.42 ns)
   hold mend      round 1: 2,081 endpoints under 15 ps, 1,833 buffered
                  round 2:   415, 139 buffered;  round 3: 327, 28 buffered
                  4,115 hold buffers at endpoints; 66,983 cells, 9,387.2 um2

Against t28 (same tree, one buffer a round): setup the same, FF hold
-36.7 ps against -97.9 ps. The worst setup paths after repair are the
clock gate enable of ``u_scatter.u_gains`` from ``u_lyr_in.pending[3]``
(-59.0 ps; the gate's clock pin sees the clock 258 ps before the flops
behind it) and ``lane7_tready`` into lane 7's first stage (-52.6 ps).

Detailed route (t29): 0 markers, 36 minutes at twelve threads.

Extraction
==========

The ECO's first extraction of t29's routed database (``eco_in``)::

   SS setup -208.4 ps (TNS -23.59 ns)   SS hold -11.3 ps
   FF setup  +91.1 ps                   FF hold -31.2 ps (TNS -2.18 ns)

Setup loses 149 ps from the global routes to the extraction. The worst
path, ``u_scatter.g_bus[4]`` stage to ``u_slice7/grid_data[107]``, reads
-3.3 ps on t29's global routes and -208.4 ps extracted: its data path
grows from 720.7 to 892.4 ps and the slice's clock pin comes 69.4 ps
earlier (427.4 against 496.8 ps), the launch 42.8 ps earlier. The path
runs through seven nets of 58 to 144 um, four of them mostly on M3, and
turns back: a shared inverter (``_56178_``, two loads) stands in the
south channel at y 124 um, between the spine repeater at y 267 um and
slice 7's pin at y 305 um. The routed layers follow the guides (read
from both databases). The nets' capacitance is about 30% higher
extracted than estimated (for example 37.7 against 26.6 fF), and the
slews at the inverter and the pin grow from 88.5 and 151.6 ps to
134.2 and 250.6 ps. ``flow/scripts/layer_rc_fit.py`` on t26's sign-off
SPEF (10,364 signal nets) gives 29.8, 31.4, 18.0, 18.9, 11.5 and
12.2 ohm/um on M2 to M7 and 17.5 ohm a via, and 0.137, 0.181, 0.163,
0.201, 0.159 and 0.188 fF/um, against the platform's 46.2, 36.3, 20.3,
19.3, 11.9 and 12.5 ohm/um and 0.185, 0.154, 0.189, 0.172, 0.176 and
0.147 fF/um that the flow's estimates take: M3, M5 and M7 carry 17 to
28% more capacitance extracted; resistance is not underestimated. Not
yet changed in the flow.

ECO (t29e)
==========

``eco.rpt``::

   eco      462 slew drivers sized up
   eco_bal  slice pins SS 563.3 FF 398.8 ps, flop target SS 799.0 FF 563.8 ps
   eco_bal  groups: largest offset 62.1 ps, 0 stages moved (reported only)
   eco_bal  shift trees: cfg -2.7 ps, ref +38.6 ps from the core tree, 0 moved
   eco_port port registers: 616, mean SS 769.6 FF 481.5 ps, stage 40.3/20.6 ps;
            largest offset 84.5 ps, planned 84.5 ps; 0 registers to delay
   eco      310 hold buffers at endpoints
   eco      772 cells new or changed, 1204 nets rerouted, every signal wire cleared
   eco      drc markers 0
   eco_out  SS setup -186.8  SS hold +6.1  FF setup +91.3  FF hold -22.0 ps
   eco_out  67,293 cells, 9,422.2 um2

The port registers' balance found no register whose larger offset of
the two corners a delay stage reduces by over 10 ps: a stage adds about
twice as much at SS as at FF (40.3 and 20.6 ps), and the registers
that are early at FF are not early at SS. The port skew is a matter of
the trees' ratio between the corners, not of a lag that delay mends.
The slew step could not size the ``cfg_clk`` mux (``AO22x2``, the
largest of its family), which drives the ``cfg_clk`` tree's root.

Final stage (t29e, from the ECO)::

   final    SS setup -186.8 (TNS -39.1 ns)  SS hold +25.0
            FF setup +46.9                  FF hold -17.1 (TNS -0.07 ns)
   final    insertion at 8 slice pins 523.5 to 575.3 ps (budget 370 ps)
   final    insertion at 8570 flops 732.4 to 868.8 ps, spread 136.5 ps

Sign-off on t29e (partial run)
==============================

``signoff run signoff/bf_top.toml -D top=build/work/top_t29e/out -j 4
--only parasitics,slack,clocks,electrical,crossings`` (signoff 1.6d),
verdict PARTIAL::

   PASS  crossings    12 of 12
   PASS  parasitics   3 of 3
   OPEN  slack        24 of 30
     setup/func/SS  -186.8 ps  u_scatter.g_bus[4] q[107] to u_slice7/grid_data[107]; 399 of 20117 miss
     hold/func/TT     -5.9 ps  lane3_tready to lane 3's first stage; 16 miss
     hold/func/FF    -22.2 ps  lane2_tready to lane 2's third stage skid_valid; 106 miss
     hold/shift/SS  -196.1 ps  u_reg_port.u_status_shadow q[146] to u_mirror q[146]; 241 miss
     hold/shift/TT  -131.2 ps  u_reg_port.u_config_shadow q[71] to u_config_core q[71]; 295 miss
     hold/shift/FF  -188.3 ps  the same path; 507 miss
   OPEN  clocks
     port_skew/func/SS/core_clk  60.0 ps (at most 47.1), 1 of 616 over:
                                 lane 0's last stage in_ready, late (t26: 54 over)
     port_skew/func/TT/core_clk  51.2 ps, 1 of 616 over (the same register)
     port_skew/func/FF/core_clk  46.3 ps, passes (t26: 78.6 ps, 157 over)
     slew/func/TT  767.9 ps at u_pll_ctl.u_cfg_reset_sync.stage1/CLK, 13 of 9247 pins over
     cfg_clk and scan_clk port skew pass
   OPEN  electrical   7 of 13
     slew/func/SS  136 pins over, worst clkbuf_leaf_11_cfg_tree_clk_regs/A 787.9 ps
     slew/func/TT  106 over; slew/func/FF 88 over (the same pins in shift)

The worst slews lie on one net of the ``cfg_clk`` tree,
``clknet_1_1_0_cfg_tree_clk_regs`` (read on sign-off's final database):
a BUFx10 at (563.6, 101.8) um drives five leaf buffers and two flops,
``u_reg_port.reg_rdata[3]`` at (477.0, 11.6) and the cfg reset
synchroniser at (739.3, 13.2), and the net runs 415 um, 274 um on M2
and 142 um on M3, where the clock nets belong on M6 and M7. The global
router keeps a clock net on the clock layers only when no register's
clock pin hangs on it (OpenROAD's global router, pull request 1001,
"grt: layer restrictions"), and two flops do here. On t29's global
routes five clock nets over 40 um drive registers among buffers. The ECO
now gives each cluster of such registers a buffer of its own
(``split_clock_leaves`` in ``flow/top/clock_balance.tcl``, commit
28f9e3f), first run on t30.

Shift hold between ``u_reg_port``'s shadow and core registers stands at
-188 to -196 ps although the ECO's balance reads the register tree
within 2.7 ps of the core tree's mean. Traced in sign-off's final
netlist: ``u_config_shadow.q[71]`` hangs on the ``cfg_clk`` tree's
macro branch (``cfg_tree_clk``, a leaf buffer, its clock gate) and
``u_config_core.q[71]`` on the core trunk (tap 045 and three delay
stages, its clock gate); ``u_status_shadow.q[146]`` hangs on the core
trunk (tap 041) and its capture ``u_mirror`` on the register tree. The
misses lie between particular branches of the two trees, which the
balance of the trees' means does not see.

Own checks on t29e (``runs/t29e_own_checks.txt``): flat func setup
-310.5 ps at SS (sign-off's worst path, with the slice flat), func hold
-20.8 ps at FF, shift setup -8.5 ps at SS and shift hold -15.1 ps at FF
on the chains; ``west_clk`` and ``east_clk`` leave 59.5 and 86.9 ps
after the port registers' mean at SS and 55.2 and 56.3 ps at FF. The
tree stage (t27's, the same database) already put them late and could
only delay: ``west_clk`` at 744.3 ps and ``east_clk`` at 807.5 ps
against the port registers' 734.6 ps, each taken from a leaf net of the
core trunk (``east_clk``'s nearest register 104.6 um away), with no
delay stage. A forwarded clock has to leave the tree above its leaves
to be delayed to the mean; not yet changed. Clock insertion: 877.3 ps
to the latest flop flat against 595 ps, the slice pins at 548.3 to
600.4 ps against 370 ps, 293.4 to 295.7 ps inside the slices against
225 ps.

Sign-off's lvs on t29e was started and stopped after about an hour,
before its end, to give its cores to t30e's sign-off; it has no result.
